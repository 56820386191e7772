Run 08: release sign-off after findings R11 to R13
===================================================

After run 07 the frame-top case was folded into ``frames`` (twelve bench
runs), the reference figures were taken from run 07, and the scan stitch
kept the flop that samples a reset synchronizer off the chain ends. A fresh
clone of commit ``30fbec6``, beside the locked limits, then ran
``make signoff`` in 18 minutes 59 seconds at 8 cores::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bpc_channel: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

The project's own checks passed on the same build: the reset assertion
check (three first stages, three synchronizer stages), the floorplan and
scan targets (chain 7 now ends on ``second_timed``), the scan shift through
all 8 chains (7 x 721-722 flops on ``clk``, 85 on ``rclk``), the four-state
reset run on the RTL and the netlist, utilization 55.2% with 0% SLVT, and
the clock report (217 port registers within -7.5..+8.9 ps of the mean).

=========================== ============ ============
Figure                      Run 07       Run 08
=========================== ============ ============
setup slack, SS             +25.0 ps     +24.6 ps
hold slack, FF              +10.0 ps     +10.1 ps
placed cells                28,282       28,332
cell area                   4,326.6 um2  4,320.4 um2
IR drop                     1.08%        1.08%
power (workload)            43.4 mW      43.4 mW
mutants caught              30/30, 20/20 30/30, 20/20
=========================== ============ ============

The verdict lines are in ``runs/excerpts/08_release_signoff.txt`` and the
own checks' lines in ``runs/excerpts/08_own_checks.txt``. What was not
checked is as before: DRC on the windows that this run drew, and SRAM
figures that rest on a typical-only view.
