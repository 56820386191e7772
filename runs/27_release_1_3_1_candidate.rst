Run 27: release 1.3.1 candidate
===============================

Commit ``be25621`` holds run 26's testbench, description check, layout
hashes and the workload power split. It was cloned twice outside the
workplace, each clone with an empty build folder, and each ran ``make
signoff`` (``GRADE=1200`` for the grade) with ``SIGNOFF_FLAGS=--record`` and
seven sign-off cores, then ``make checks-failing``. The two ran side by side
with the ECO rehearsals of run 26, so the machine was oversubscribed for
about twenty minutes and the run times are long.

Verdicts
--------

::

    SIGNOFF PASS bpc_channel_blank: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS bpc_channel_1200_blank: 30 passed; not applicable: lock, antenna, levels, record

``design`` passed with twelve runs, and ``bench`` (16 of 16), ``gatesim``
(24 of 24, the twelve runs on the resynthesized patched RTL and on the ECO
netlist from random starts and all ones), ``coverage``, ``mutants``,
``faults`` (4 of 4), ``goals``, ``frozen`` and ``rebuilt`` (7 of 7) passed in
both grades. Lock was not applicable outside the workplace and record
because of ``--record``. ``make signoff`` took 33.3 and 30.7 minutes.

The planted faults fail in the sign-off command's own runs as in run 26,
and name the part::

    blank_no_gate:  ERROR at 99956.5 ns, test=swap_boundary,then=blank blank: beat 279 mismatch: dose_data 6787883000, expected 0000000000 (column 279 since core reset)
    blank_no_reset: ERROR at 136742.3 ns, test=swap_boundary,then=blank blank: event 1043: read of 0x003 returned 00000001, expected 00000000 under mask ffffffff
    blank_rev_zero: ERROR at 182.3 ns, test=swap_boundary,then=blank base: read of 0x002 returned 0000150a, expected 0001150a under mask ffffffff

Record
------

Every figure equals run 24's but the blanked beat count, which the added
cases of the blank part raise:

=========================== ============ ============ ============ ============
Figure                      1.0 GHz,     1.0 GHz,     1.2 GHz,     1.2 GHz,
                            run 24       run 27       run 24       run 27
=========================== ============ ============ ============ ============
``bench_blanked_beats``     1,297        2,340        1,315        2,355
``bench_pixels_per_cycle``  10           10           10           10
``setup_slack_ns``          0.028799     0.028799     0.003459     0.003459
``hold_slack_ns``           0.010234     0.010234     0.008856     0.008856
``power_mw``                43.3708      43.3708      48.0337      48.0337
=========================== ============ ============ ============ ============

The two ``bench_blanked_beats`` rows of ``runs/signoff.csv`` were written
again with run 27's values; every other row that the run wrote equals the
committed one.

Own checks
----------

``make checks`` passed on both builds, with the new checks of run 26:
``check-eco-layout`` (the layout equals release 1.3's), ``check-eco-merged-run``
and ``check-eco-design``. ``report-power-split`` split the workload power
at TT with every connected pin annotated (115,123 and 117,085 pins):
22.390 mW from Liberty in the 1.0 GHz block, 43.390 mW with the sign-off
command's allowance of 3 mW a SRAM, against its 43.4 mW, and 27.086 and
48.086 mW in the grade, against 48.0 mW. ``make checks-failing`` failed all
27 bad inputs in each grade as it should, the description check's four and
the power split's missing activity file among them.

Excerpts: ``runs/excerpts/27_1000_signoff.txt``, ``27_1200_signoff.txt``,
``27_1000_own_checks.txt`` and ``27_1200_own_checks.txt``.

Not run: ``make report-paths`` and ``make report-leakage``; no cell changed
since release 1.3.
