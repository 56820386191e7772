Run 04: sign-off of a clean clone
=================================

A fresh clone of commit ``96eb140`` ran ``make all`` (layout, GDS, views,
picture and the own checks) in 2 minutes 11 seconds, then ``signoff run
signoff/bpc_channel.toml -j 8 --record`` in 20 minutes. The clone stood
apart from the locked limits' home, so the lock comparison was not applicable
there; every other check passed::

    PASS  crossings    7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 40 of the die's 200 windows
    PASS  mutants      2 of 2 items passed
          note: survivor 10 (all): rtl/bpc_reset_sync.v:35:
          u_core_reset_rclk_sync.test_mode_n stuck at 1 at pin B1 of
          u_core_reset_rclk_sync.u_bypass
    SIGNOFF PASS bpc_channel: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures, and the own checks' lines
are in ``runs/excerpts/04_own_checks.txt``. Run 05 repeats the sign-off with
the lock compared.

Before and after
----------------

============================ ============ ============
Figure                       Run 02       Run 04
============================ ============ ============
setup slack, SS              +31.6 ps     +39.8 ps
hold slack, FF               +10.3 ps     +9.9 ps
IR drop                      2.99%        1.08%
crossings                    fail         pass
gatesim                      0 of 22      22 of 22
placed cells                 28,321       28,003
utilization                  55.0%        54.8%
============================ ============ ============

The IR drop fell when the M8 and M9 mesh pitch went from 21.6 to 10.8 um.
Gatesim passed once the bench judged no beat before reset had acted. The
flow between the two runs also limited the M5 to M8 via arrays to six rows,
which cleared the M6 width markers (M6.W.2, 49) and V7 enclosure markers
(V7.M7.EN.1, 2) of an earlier run at 8 lanes.

What was not checked
--------------------

- DRC is sampled by the sign-off command: 40 of 200 windows here, and
  another 40 in a separate run with ``--seed 2``.
- The mutant survivor is the bypass's inverted test_mode stuck at 1. It
  changes no output in either mode, since the second synchronizer stage is
  already 0 whenever ``rst_n`` is low, but the prover cuts out cell
  instances and cannot show it. No test can catch it, and it is listed as
  a known weakness.
- The SRAM timing and power rest on a typical-only abstract view, so the
  slack on SRAM paths, the power and the IR drop are estimates.
