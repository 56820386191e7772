Run 24: sign-off of revision 1 on clean checkouts
=================================================

Commit ``505ff8c`` was cloned twice, each clone with an empty build folder
under ``/var/cache``, and each ran ``make signoff SIGNOFF_FLAGS=--record``
(``GRADE=1200`` for the grade) with seven sign-off cores, side by side, then
``make checks-failing``. ``make signoff`` now rebuilds the base, holds it to
its hash, builds the patched copy, resynthesizes it, makes the blanking ECO
and judges it with the change's configuration
(``signoff/bpc_channel_blank.toml``, ``signoff/bpc_channel_1200_blank.toml``).
They took 24 and 27 minutes.

Verdicts
--------

::

    SIGNOFF OPEN bpc_channel_blank (not signed off): 29 passed; open: design; not applicable: lock, antenna, levels, record
    SIGNOFF OPEN bpc_channel_1200_blank (not signed off): 29 passed; open: design; not applicable: lock, antenna, levels, record

The open item is the design check's limit of bench runs, the tool row of
``signoff/pending``::

    OPEN  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)

Everything else passed: the bench's 13 runs on the patched copy (17 of 17
items, with the throughput of 10 pixels a cycle), gate-level simulation of
all 13 runs on the resynthesized and the final netlist, coverage, mutants,
the three planted faults of review finding B2 and the existing R1 fault
(4 of 4), ``equiv`` and ``rtl`` against the resynthesized patched RTL, and
``frozen`` with 0 changes to the base layers, pins and outline. Lock was not
applicable because the clones stand outside the project's workplace; record
was not applicable because ``--record`` wrote the figures, which
``runs/signoff.csv`` now holds for both configurations. The blank run saw
1,297 beats blanked at 1.0 GHz and 1,315 at 833 ps.

================================== =============== ===============
Figure                             1.0 GHz         1.2 GHz grade
================================== =============== ===============
Setup, SS                          +28.8 ps*       +3.46 ps* (``dose_ready``)
Hold, FF                           +10.2 ps*       +8.86 ps*
Port register window, clk          +0.6 to +11.8   +0.5 to +14.0 ps
Cells synthesized (patched RTL)    24,621          25,157
Power, workload at TT              43.4 mW*        48.0 mW*
Spares used / left                 99 / 493        99 / 493
================================== =============== ===============

Figures marked * touch the SRAMs' typical-only view and are estimates.

Own checks
----------

On both builds the base hash, the floorplan and scan check on the placed
base and on the final layout (47 spare flops left out, one in use), the spare
report on the base and on the ECO's result with its used list, the
four-state reset run on the patched RTL, the final netlist and the ECO's
netlist (``INFO 0x0001150a, REV 1``, ``BLANK 0x00000000``), scan shift
through all 8 chains, utilization and SLVT share, the clock report, the dose
gate section of the patch, both descriptions' comparisons and the views
check passed. In the 1.0 GHz block all 20 bad inputs of ``make
checks-failing`` failed as they should. In the grade the final scan check's
bad input, a plan one spare flop short in module ``r0``, passed: the grade's
``blank_q`` is ``spare_r0_sdf_1``, so the flop left out of the plan was the
one in use. The bad input now takes a module whose spare flops the ECO left
unused (``c0``), and fails in both grades; the checks after it in that run
were not reached, and run 25 runs them.

Excerpts: ``runs/excerpts/24_1000_signoff.txt``, ``24_1200_signoff.txt``,
``24_1000_own_checks.txt`` and ``24_1200_own_checks.txt``.

The pending rows have since moved to ``tb/pending``, the pending list of
the locked testbench; the verdicts are the same with them there.
