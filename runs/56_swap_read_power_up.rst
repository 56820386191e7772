Run 56: the swap-read flag's reset and a power-up start
========================================================

The line ``swap_read_q <= 1'b0;`` removed from the reset branch of
``bpc_cal_store`` (line 64) is a fault that no test of ``38295d3`` could
catch, since every run started from zeros or unknowns (below). Here only
the testbench was run on it: ``make bench`` passed 12 of 12, and the
Verilator runs were made from all ones only. The own checks, coverage and
mutant checks were not run on the faulty RTL. This run adds the test that
catches that fault. No RTL, flow or constraint changed.

Why no run caught it
--------------------

``swap_read_q`` is 1 only in the cycle after the transfer that makes a
band's last dual read (column 0 of the band after a swap was taken). The
store's reset is the region reset copy of the calibration store, which
follows the flow control's pipeline reset by one edge, while the same
pipeline reset drops ``cov_ready`` at once. So a core reset or a memory
test start stops transfers one cycle before the store's reset rises, and
the flag is always 0 when the reset acts. From a start of zeros no input
sequence makes the faulty store differ from the right one.

From a power-up value of 1 the fault shows at the ports. The flag keeps its
1 through the power-up reset, sets ``swap_seen_q`` in the first cycle after
it, so ``STATUS`` reads ``SWAP_PENDING`` at 1 with no swap written, and
``ACTIVE`` toggles at the first advance, so the stream reads the shadow
macro's coefficients. A block may power up so.

Every run of the testbench starts from zeros under Verilator, the simulator
of the sign-off command, and from unknowns under Poppy (``make bench``). In
four states the region reset copy is unknown in the first cycles, before
the reset synchronizer's output reaches it, and an unknown reset takes the
flop's other branch, which loads the flag with 0 from the idle stream.

Test
----

The ``test=core_reset`` run now passes ``+verilator+rand+reset+1``, so
under Verilator every register and memory of that run, the testbench's own
variables too, starts at all ones (``tb/runs.txt``, ``design.json``).
Poppy does not read that plusarg. The sign-off configuration of every level
plants ``tests/faults/cal_swap_read_no_reset.patch`` and requires the bench
to fail on it.

What was run, all at 1.0 ns unless said:

* Verilator build of the testbench (``make bench-verilator-build``) with
  the fault, each of the twelve runs with ``+verilator+rand+reset+1``
  added: all twelve failed, each first at 302.3 ns with ``read of 0x001
  returned 00000001, expected 00000000``.
* The same on the unchanged RTL: all twelve passed.
* ``make bench-verilator`` with the new run list and the fault: 11 of 12
  passed, and ``test=core_reset,verilator+rand+reset+1`` failed::

    ERROR at 302.3 ns, test=core_reset base: read of 0x001 returned 00000001, expected 00000000 under mask ffffffff
    ERROR at 31114.5 ns, test=core_reset base: beat 0 mismatch: dose_data 0000000000, expected fffffffb00 (column 0 since core reset)

* ``make bench`` (Poppy) with the fault and the new run list: 12 of 12
  passed. Without the fault: 12 of 12 passed.
* The RTL half of the four-state reset check, by hand with the command line
  of ``make check-reset-x`` on the faulty RTL: it passed (no unknown control
  output, ``STATUS`` 0 before the load, known dose data on all 2,048 beats
  checked).
* ``signoff run signoff/bpc_channel.toml --only lock,design,bench,faults``
  on ``5106527``: PARTIAL with all four checks passed, 13 of 13 faults
  caught, the new one by the core reset run at 302.3 ns.

The sign-off command's gatesim check gives each run its own starts after
the run's plusargs (``... +test=core_reset +verilator+rand+reset+1
+period_ns=1 +verilator+rand+reset+2 +verilator+seed+2`` in its command
file), and Verilator takes the last ``+verilator+rand+reset+`` it reads,
which a one-line Verilator program here showed. So the core reset run's
three random gate-level starts stay random.

Sign-off
--------

Each level ran ``make [GRADE=...] signoff SIGNOFF_CORES=5`` on a clean
clone of ``5106527`` with an empty build folder, the three side by side:
layout, views, picture and own checks, then the full sign-off. All three
gave SIGNOFF PASS, 31 passed, with frozen, antenna and levels not
applicable, and the record check passed against ``runs/signoff.csv``
(``runs/excerpts/56_*_signoff.txt``). The faults check caught 13 of 13 in
the 1.0 GHz block and the grade and 14 of 14 in the derivative.

The layouts are those of run 55, since nothing that the flow reads changed:
the own checks' base hash check found each level's routed base equal to its
committed hash (``eco/base_*.sha256``), and the figures are run 55's:
power 43.776 / 48.127 / 44.047 mW*, setup at SS +39.7 / +8.0 / +32.5 ps*,
hold at FF +4.8 / +1.4 / +4.4 ps*, synthesized cells 26,045 / 26,410 /
25,818, mutants 29 of 30 and 20 of 20 in each level, line and branch
coverage 100%. Figures marked * rest on the SRAMs' typical-only view.

CI (``.ci/run`` in a bare environment with an empty home, on a clean clone
of ``2efad00``, which adds only this record and documents to ``5106527``)
passed after 407 s.

Left open
---------

* Only the Verilator run of ``test=core_reset`` catches this fault;
  ``make bench`` and the four-state reset check do not.
* No other flop was searched for a reset that only a power-up state can
  show. One run starts from all ones, and no run starts from random values.
* The release runs of the branch with the release bars were not made.
