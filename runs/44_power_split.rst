Run 44: hold buffers and clock network in the power split
=========================================================

Release 2.3 moves every SRAM clock ahead of its launch registers and
removes most hold buffers, and its targets ask for the hold buffers' and
the clock tree's shares of the throughput window power, before and after,
from the own power split. The split put the hold buffers in the row
without a unit prefix, together with setup repair's buffers, the port
buffers and the spares in use, so their share could not be read. This run
gives them a row of their own and measures release 2.2's layouts, which
are the before column, and then release 2.3's layouts, the after column.

Change
------

``scripts/power_split.py`` (commit ``7a0b426``) adds the row "Hold
buffers" below "Clock network". It holds every combinational cell that
hold repair named ``hold<N>``, and these cells are left out of the logic
rows. The row "Logic, no unit prefix" therefore keeps setup repair's
buffers (``rebuffer<N>``), the port buffers, the spares in use and the tie
cells. Every other row is unchanged. A hold buffer that drove a clock would
stay in the clock network, whose row holds every cell that drives one. The
table's notes give the hold row's cell count and the count of ``hold<N>``
cells left in the clock network (none in any level). The existing checks
cover the new row: the rows must hold every instance once and sum to the
layout tool's total. Synthesized gates behind a hold buffer still take the
unit of their fanout through it. The log prints the clock network's and
the hold buffers' power with their shares.

The clock network row holds the tree's buffers and the clock gates, the
SRAMs' gates included. The clock pin power of the registers stays in the
registers' row and that of the SRAMs in the SRAM row. The hold buffers'
row holds their own internal, switching and leakage power. The load that
they add to their drivers is counted with the drivers.

What was run
------------

The build held copies of release 2.2's three final layouts, byte for byte
equal to the release builds' DEF, netlist and parasitics. The flow's
stages hash their inputs, and this branch's clock tree stage differs from
release 2.2's, so make on the default final layout would have rebuilt the
layout from the tree stage. ``FINAL_LAYOUT`` therefore pointed at release
2.2's final folders, which were only read, and ``CHECKS`` at a report
folder of the build. The workload dumps were copied from release 2.2's
builds, and ``-o`` kept make from running the workload again::

    make GRADE=1000 FINAL_LAYOUT=<release 2.2>/flow/final CHECKS=build/before/1000 \
        -o build/before/1000/power_split/workload.vcd report-power-window-stream
    make GRADE=compact FINAL_LAYOUT=<release 2.2>/compact/flow/final CHECKS=build/before/compact \
        -o build/before/compact/power_split/workload.vcd report-power-window-stream
    make GRADE=1200 FINAL_LAYOUT=<release 2.2>/1200/flow/final CHECKS=build/before/1200 \
        -o build/before/1200/power_split/workload.vcd \
        report-power-window-stream report-power-window-load report-power-split

Each split took 16 to 50 s, and every connected pin was annotated
(113,271, 113,552 and 113,057 pins). Each instance's power equals that of
release 2.2's own split in the stream window of all three levels and over
the grade's whole run, so only the grouping changed. As a check of the
reuse, the 1.0 GHz block's workload was also simulated again on release
2.2's netlist without ``-o`` (156 s), which gave a dump equal to the
release build's byte for byte and the same table. ``report-power-split-failing``,
``report-power-window-failing``, ``check-stream-window``,
``check-stream-window-failing``, ``check-power-window`` and
``check-power-window-failing`` passed in all three levels with the same
settings, each bad input failing as it should.

The sign-off figures in the tables (43.934, 48.618 and 43.943 mW in the
stream window) come from the sign-off power check on these layouts (runs
30, 40 and 35, unchanged in release 2.2, run 41). This run did not run the
sign-off command, and the tables only compare with those figures. The
grade's whole-run table compares with 26.318 mW, which is release 2.0's
grade (run 31), so its difference of -0.287 mW is not between equal
layouts. The grade's load window has no sign-off figure.

Excerpts: ``excerpts/44_power_1000_before.txt``,
``excerpts/44_power_1200_before.txt`` and
``excerpts/44_power_compact_before.txt``.

Results
-------

Liberty power at TT in mW, without the sign-off's allowance of 7 x 3 mW for
the SRAMs. The logic row sums the seven logic rows of the split. A share is
of the Liberty total. Every figure is an estimate, because the SRAM view is
typical-only and the sign-off check adds the allowance for the SRAMs. The
after columns come from release 2.3's layouts, as the last sections
describe.

Throughput window (2,049 cycles), each level:

====================== ======= ======== ======= ======= ======== =======
1.0 GHz block          before                   after
                       cells   mW       share   cells   mW       share
====================== ======= ======== ======= ======= ======== =======
clock network          414     3.068    13.30%  421     3.138    13.62%
hold buffers           1,854   0.226    0.98%   1,048   0.107    0.46%
registers              4,890   6.048    26.23%  4,890   6.040    26.23%
logic                  20,842  2.939    12.75%  20,951  2.965    12.87%
SRAM macros            7       10.780   46.75%  7       10.782   46.81%
total                  28,007  23.060   100%    27,317  23.031   100%
with the allowance             44.060                   44.031
sign-off power check           43.934                   not run
====================== ======= ======== ======= ======= ======== =======

====================== ======= ======== ======= ======= ======== =======
1.2 GHz grade          before                   after
                       cells   mW       share   cells   mW       share
====================== ======= ======== ======= ======= ======== =======
clock network          440     3.814    13.73%  447     3.894    14.04%
hold buffers           2,309   0.384    1.38%   1,167   0.146    0.53%
registers              4,890   7.333    26.41%  4,890   7.393    26.66%
logic                  21,449  3.495    12.58%  21,435  3.556    12.82%
SRAM macros            7       12.746   45.90%  7       12.744   45.95%
total                  29,095  27.771   100%    27,946  27.733   100%
with the allowance             48.771                   48.733
sign-off power check           48.618                   not run
====================== ======= ======== ======= ======= ======== =======

====================== ======= ======== ======= ======= ======== =======
derivative             before                   after
                       cells   mW       share   cells   mW       share
====================== ======= ======== ======= ======= ======== =======
clock network          377     3.048    13.21%  384     3.108    13.51%
hold buffers           2,060   0.251    1.09%   1,157   0.129    0.56%
registers              4,886   6.027    26.12%  4,886   6.026    26.20%
logic                  20,794  2.965    12.85%  20,772  2.960    12.87%
SRAM macros            7       10.779   46.72%  7       10.778   46.86%
total                  28,124  23.070   100%    27,206  23.001   100%
with the allowance             44.070                   44.001
sign-off power check           43.943                   not run
====================== ======= ======== ======= ======= ======== =======

1.2 GHz grade, calibration load window and whole workload run (cell counts
as in the throughput window):

====================== ======== ======= ======== ======= ======== ======= ======== =======
                       load                              whole
                       before           after            before           after
                       mW       share   mW       share   mW       share   mW       share
====================== ======== ======= ======== ======= ======== ======= ======== =======
clock network          1.014    40.83%  1.099    42.60%  1.307    25.97%  1.391    27.20%
hold buffers           0.012    0.49%   0.030    1.16%   0.049    0.97%   0.041    0.81%
registers              0.450    18.14%  0.447    17.33%  1.197    23.79%  1.200    23.46%
logic                  0.081    3.27%   0.078    3.04%   0.422    8.38%   0.426    8.32%
SRAM macros            0.925    37.27%  0.925    35.87%  2.057    40.89%  2.057    40.21%
total                  2.482    100%    2.579    100%    5.031    100%    5.115    100%
with the allowance     23.482           23.579           26.031           26.115
sign-off power check   not run          not run          26.318           not run
====================== ======== ======= ======== ======= ======== ======= ======== =======

The whole run's sign-off figure is that of release 2.0's grade (run 31).

Of the total with the allowance, on which the target of release 2.3 is
set, the clock network takes 6.96%, 7.82% and 6.92% in the throughput
window (1.0 GHz block, grade, derivative) and the hold buffers 0.51%,
0.79% and 0.57%. In the grade's load window they take 4.32% and 0.05%,
and over its whole run 5.02% and 0.19%. On release 2.3's layouts the clock
network takes 7.13%, 7.99% and 7.06% in the throughput window and the hold
buffers 0.24%, 0.30% and 0.29%, and in the grade's load window 4.66% and
0.13%, over its whole run 5.33% and 0.16%.

The hold buffers draw little: 0.226, 0.384 and 0.251 mW in the throughput
window, or 0.12 to 0.17 uW per buffer, mostly internal power. Each is a
``BUFx2`` or ``BUFx4`` RVT cell on a data net that toggles with its
register. The hold buffer report of run 42 (``make report-macro-hold``,
run again here on the same layouts) classes each buffer, and a join of
its buffer list with the split's instances, not committed, gives each
class's power (``excerpts/44_power_hold_classes.txt``):

===================== ============== ============== ==============
Class, mW (buffers)   1.0 GHz block  1.2 GHz grade  derivative
===================== ============== ============== ==============
SRAM inputs           0.127 (876)    0.243 (1,173)  0.132 (937)
scan stitches         0.067 (699)    0.093 (790)    0.079 (778)
ports                 0.024 (185)    0.031 (211)    0.025 (191)
other register paths  0.008 (94)     0.017 (135)    0.015 (154)
all                   0.226 (1,854)  0.384 (2,309)  0.251 (2,060)
===================== ============== ============== ==============

Removing every buffer on the SRAM inputs' paths would thus save 0.13 to
0.24 mW in the window, 0.3% to 0.5% of the figure with the allowance.
Moving the SRAM clocks changes the clock network, which draws 10 to 14
times as much as the hold buffers, so the window power of release 2.3
depends more on its tree than on the buffers removed. In the 1.0 GHz
block the tree's 338 buffers draw 2.749 mW and its 76 clock gates
0.319 mW (grade 364 and 76, 3.302 and 0.512 mW; derivative 301 and 76,
2.637 and 0.411 mW).

After
-----

The after columns come from release 2.3's final layouts with the same
split (``scripts/power_split.py`` of commit ``7a0b426``, unchanged at
``8f77fed``). The DEF, netlist and parasitics of each level were copied
byte for byte from the main build's final folders, built by the flow of
``8f77fed``, and each copy's base hash equals the one committed in
``7c468e9``. SHA-256 of the DEFs measured: ``ed8873dd80b5...``
(1.0 GHz block), ``20fce49023a0...`` (grade) and ``3191942debc0...``
(derivative), given in full in the hold buffer classes of run 42. With
``B`` the copies' folder::

    make GRADE=1000 FINAL_LAYOUT=B/1000 CHECKS=build/after/1000 report-power-window-stream
    make GRADE=compact FINAL_LAYOUT=B/compact CHECKS=build/after/compact report-power-window-stream
    make GRADE=1200 FINAL_LAYOUT=B/1200 CHECKS=build/after/1200 \
        report-power-window-stream report-power-window-load report-power-split

Each simulated the workload again on the layout's netlist at four threads
(128, 146 and 116 s, each ``BENCH PASS``), and each split took 15 to 56 s
with every connected pin annotated (111,891, 111,254 and 111,221 pins in
the stream window). The tables printed release 2.2's sign-off figures from
``tools/checks.mk``, and the after columns leave them out, because the
sign-off command was not run on these layouts here. Excerpts:
``excerpts/44_power_1000_after.txt``, ``excerpts/44_power_1200_after.txt``
and ``excerpts/44_power_compact_after.txt``.

In the throughput window the hold buffers fall by 0.119, 0.238 and
0.122 mW (1.0 GHz block, grade, derivative), and the clock network rises
by 0.070, 0.080 and 0.060 mW, so the Liberty total falls by 0.029, 0.038
and 0.069 mW::

    power split: clock network 3.894 mW, 14.04% of 27.733 mW
    power split: hold buffers 0.146 mW, 0.53% of 27.733 mW
    power split: total 27.733 mW, 48.733 mW with the sign-off's 21.0 mW macro allowance, against 48.618 mW (+0.115 mW)

With the allowance that gives 44.031, 48.733 and 44.001 mW against
release 2.2's 44.060, 48.771 and 44.070 mW from the same split. The
targets of release 2.3 (43.934, 48.618 and 43.943 mW plus 0.5%, so
44.154, 48.861 and 44.163 mW) are set on the sign-off power check, which
read 0.126, 0.153 and 0.127 mW less than this split on release 2.2, so
they stand to be judged by sign-off. The other rows move by about
0.06 mW at most (the grade's registers and logic).

The clock network's growth is in the tree's buffers. In the 1.0 GHz block
its 345 buffers draw 2.824 mW and its 76 clock gates 0.314 mW (338 and
2.749 mW, 76 and 0.319 mW before), in the grade 371 and 76, 3.386 and
0.507 mW, and in the derivative 308 and 76, 2.705 and 0.404 mW. The 7
more buffers in each level are the SRAM branches' feed buffers
(``sram_clock_feed<N>``), which draw 0.081, 0.095 and 0.073 mW, a little
more than the clock network's rise. The SRAMs' own buffers at the clock
pins draw what they drew in release 2.2.

The same join of ``make report-macro-hold``'s buffer list (run 42, release
2.3 layouts) with the split's instances gives each class's power in the
throughput window after (``excerpts/44_power_hold_classes.txt``):

===================== ============== ============== ==============
Class, mW (buffers)   1.0 GHz block  1.2 GHz grade  derivative
===================== ============== ============== ==============
SRAM inputs           0.004 (24)     0.000 (3)      0.003 (23)
scan stitches         0.068 (710)    0.094 (812)    0.081 (794)
ports                 0.026 (206)    0.036 (229)    0.030 (193)
other register paths  0.009 (108)    0.016 (123)    0.015 (147)
all                   0.107 (1,048)  0.146 (1,167)  0.129 (1,157)
===================== ============== ============== ==============

The SRAM class's saving is 0.123, 0.242 and 0.128 mW, and the other
classes add 0.005, 0.005 and 0.006 mW. In the grade's load window the
hold buffers rise from 0.012 to 0.030 mW: the coverage input's port
buffers (180 against 167) draw 0.029 mW there against 0.010 mW. Why they
draw three times as much in that window was not traced.

The grade's leakage at SS
-------------------------

The grade's threshold targets were measured on the same layout, with the
flow's slow parasitics (``excerpts/44_1200_slvt_leakage.txt``)::

    make GRADE=1200 FINAL_LAYOUT=B/1200 CHECKS=build/after/1200 check-utilization check-leakage
    make GRADE=1200 CHECKS=build/after/1200 report-slvt \
        SLVT_DEF=B/1200/bpc_channel.def SLVT_SPEF=B/1200/bpc_channel.slow.spef

========================================= ============= ============= =======
Grade                                     release 2.2   release 2.3   target
========================================= ============= ============= =======
SLVT cells, spares included (share)       1,434 (4.9%)  1,040 (3.7%)  11.2%
logic leakage at SS, uW                   188.75        162.84        223
logic leakage with spares, uW             197.73        171.82
SLVT cells outside spares (census), uW    1,266, 115.49 872, 86.53
clock gates among them, uW                52, 20.26     52, 20.26
SLVT cells within 20 ps of failing        1,116         742
========================================= ============= ============= =======

Both checks pass. The 394 fewer SLVT cells are mostly in the kernel
products (646 against 993), the resampler's interpolation (41 against 74)
and the dose outputs (110 against 123). The clock gates are the same 52
SLVT gates of release 2.2, the same instances and cells, sized by the
tree builder as run 45 decided,
and their 20.26 uW is 23% of the remaining SLVT leakage and 12% of the
logic leakage. Finding U3 of the review of release 2.2 therefore stands.
The release 2.2 column is run 40's, whose layout release 2.2 signed off
(run 41).

Not run
-------

Release 2.3 was measured on copies of its final layouts, not in a build
current with its checkout. The sign-off command was not run, so the after
columns have no sign-off figure. The load window and the whole run were
split for the grade only, not for the 1.0 GHz block and the derivative.
``make checks`` and ``make checks-failing`` were not run as wholes. The
split reads the flow's parasitics, and its gap to the sign-off check
(+0.126, +0.153 and +0.127 mW in the window) was not traced. The load that
the hold buffers add to their drivers was not separated from the drivers'
power, and the power by class rests on a join that is not part of the
split.
