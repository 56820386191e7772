Run 50: release 3.0's layouts signed off
========================================

The three levels were built anew from their netlists with the flow of
``983b0fb`` (runs 48 and 49), in the main build folder, with the committed
pins and macro places. New base hashes, views and pictures were committed
from these builds (``cb768fd``, the grade's after ``983b0fb``), and each
level was signed off in full with ``signoff run CONFIG -j 5 --record``
after ``make [GRADE=...] checks`` had passed. The bases were then built
again in scratch checkouts of ``983b0fb`` (``make [GRADE=...] base``) and
equalled the committed hashes, so the release runs rebuild these layouts.

Results
-------

================================= ================== ================== ==================
Figure (release 2.3 / 3.0)        1.0 GHz block      1.2 GHz grade      compact derivative
================================= ================== ================== ==================
verdict                           SIGNOFF PASS, 30   SIGNOFF PASS, 30   SIGNOFF PASS, 30
                                  passed             passed
setup slack, SS, func             +29.4 / +40.2 ps*  +5.4 / +6.5 ps*    +25.3 / +33.2 ps*
hold slack, FF                    +9.7 / +5.2 ps*    +5.6 / +5.2 ps*    +9.0 / +4.0 ps*
power in the throughput window    43.907 / 43.624 mW 48.585 / 48.479 mW 43.876 / 44.042 mW
target (release 2.3 plus 1%)      44.346 mW          49.071 mW          44.315 mW
port register skew, SS            8.3 / 11.5 ps      12.3 / 13.1 ps     16.7 / 11.8 ps
clock skew, mean arrival (SS)     19.7, 247 /        19.9, 256 /        29.4, 263 /
                                  23.4, 255 ps       25.3, 250 ps       24.3, 259 ps
clock slew at TT                  28.7 / 32.1 ps     32.4 / 25.6 ps     31.1 / 29.6 ps
static IR drop, worst rail        1.00 / 0.99%*      1.14 / 1.18%*      1.43 / 1.43%*
hold buffers on SRAM input paths  24 / 12            3 / 11             23 / 3
other hold buffers                1,024 / 412        1,164 / 421        1,134 / 391
least SRAM lead over its need     +6.2 / +12.5 ps    +2.9 / +10.2 ps    +9.9 / +10.3 ps
cell area                         4,178.5 /          4,271.9 /          4,188.1 /
                                  4,380.8 um2        4,486.8 um2        4,379.8 um2
synthesized cells                 23,910 / 26,084    24,601 / 26,916    23,976 / 25,990
memory test cells by part         \- / 1,922         \- / 1,919         \- / 1,918
================================= ================== ================== ==================

Figures marked * rest on the SRAMs' typical-only view. The memory test
takes 5,125 cycles in every level (``FIGURE mbist_cycles``), and the five
planted SRAM faults were caught by the sign-off faults check and gave the
table's reports in ``make check-mbist-faults``. The grade's dose outputs
keep +52.6 ps of setup, timed in the layout tool on sign-off's SS
parasitics (``make GRADE=1200 report-paths`` with ``PATHS_SLOW_SPEF``,
``excerpts/50_1200_paths.txt``), and ``dose_ready`` reads +9.7 ps there.

Clock port net
--------------

``python3 scripts/clock_port_net.py`` on release 2.3's final DEFs (their
release builds) and this run's, with the committed TT views of each:

================== ===================================== ======================================
Level              release 2.3                           release 3.0
================== ===================================== ======================================
1.0 GHz block      4 loads (root buffer, 3 SRAM feeds),  4 loads (root buffer, 3 SRAM feeds),
                   7.89 fF                               8.03 fF
1.2 GHz grade      8 loads (root buffer, 7 SRAM feeds),                         6 loads (root buffer, 5 SRAM feeds),
derivative         2 loads (root buffer, 1 SRAM feed),   1 load (root buffer), 3.87 fF
                   5.17 fF
================== ===================================== ======================================

Memory test in the stream
-------------------------

In the throughput window the memory test's logic draws 0.2 to 0.6 uW
(the power split's memory test row: controller, wrapper registers and
gates, and the compares), since its registers' clocks are gated and no net
of a compare changes (``make check-compare-still``, every level). The
clock network draws 2.831 / 3.779 / 3.213 mW against release
2.3's 3.138 / 3.894 / 3.108 mW.

ECO rehearsals
--------------

Both rehearsals (the buffer pair ``eco/rehearsal.patch`` and the spare
flop ``eco/rehearsal_flop.patch``) run on each new base with the level's
``_eco`` configuration (``make [GRADE=...] eco-signoff ECO_PATCH=...
SIGNOFF_FLAGS=--record``), and all six gave SIGNOFF PASS, 30 passed
(run 51).
