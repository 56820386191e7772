Runs 09 and 10: derived swap state and the release sign-off
============================================================

A reading of the calibration store after run 08 showed that ``swapping_q``
held exactly the OR of ``dual_q``, ``swap_read_q`` and ``swap_seen_q``: it
was set at the take and cleared at the finish, which is the span of those
three. It is now derived from them, and one flop goes. All twelve bench
runs passed, and a 30-cycle bounded check from reset with every input free
(a Yosys miter of the old and new module, with the macros and clock gates
replaced by the same stand-ins on both sides) found no difference. The
model lost a second decode of the same macro in bands without a swap; the
cases regenerated unchanged.

Run 09, ``make signoff`` on a fresh clone of ``3b082ad``, failed only the
record check::

    FAIL  record       15 of 16 items passed
            fail excepted_endpoints: 594, recorded as 595 (within 0.02)

Synthesis gave a different netlist (24,356 cells against 24,716), with one
excepted endpoint fewer. Its figures became the reference in
``runs/signoff.csv``, and run 10, on a fresh clone of ``73a5d80``, passed::

    SIGNOFF PASS bpc_channel: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

=========================== ============ ============
Figure                      Run 08       Run 10
=========================== ============ ============
setup slack, SS             +24.6 ps     +35.7 ps
hold slack, FF              +10.1 ps     +9.8 ps
synthesized cells           24,716       24,356
placed cells                28,332       27,690
cell area                   4,320.4 um2  4,275.9 um2
utilization                 55.2%        54.9%
IR drop                     1.08%        1.23%
power (workload)            43.4 mW      43.3 mW
port register skew          9.5 ps       25.1 ps
mutants caught              30/30, 20/20 30/30, 20/20
=========================== ============ ============

The own checks passed on run 10's build. The port registers now sit at
-0.3..+23.7 ps from the mean arrival in the own clock report and 25.1 ps in
the sign-off clocks check, within its 30 ps but with less room than run 08.
The verdict lines are in ``runs/excerpts/10_release_signoff.txt`` and the
own checks' lines in ``runs/excerpts/10_own_checks.txt``.
