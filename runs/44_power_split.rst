Run 44: hold buffers and clock network in the power split
=========================================================

Release 2.3 moves every SRAM clock ahead of its launch registers and
removes most hold buffers, and its targets ask for the hold buffers' and
the clock tree's shares of the throughput window power, before and after,
from the own power split. The split put the hold buffers in the row
without a unit prefix, together with setup repair's buffers, the port
buffers and the spares in use, so their share could not be read. This run
gives them a row of their own and measures release 2.2's layouts, which
are the before column. The record is a draft until release 2.3's layouts
are measured.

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
after columns are filled from release 2.3's layouts.

Throughput window (2,049 cycles), each level:

====================== ======= ======== ======= ======= ======== =======
1.0 GHz block          before                   after
                       cells   mW       share   cells   mW       share
====================== ======= ======== ======= ======= ======== =======
clock network          414     3.068    13.30%
hold buffers           1,854   0.226    0.98%
registers              4,890   6.048    26.23%
logic                  20,842  2.939    12.75%
SRAM macros            7       10.780   46.75%
total                  28,007  23.060   100%
with the allowance             44.060
sign-off power check           43.934
====================== ======= ======== ======= ======= ======== =======

====================== ======= ======== ======= ======= ======== =======
1.2 GHz grade          before                   after
                       cells   mW       share   cells   mW       share
====================== ======= ======== ======= ======= ======== =======
clock network          440     3.814    13.73%
hold buffers           2,309   0.384    1.38%
registers              4,890   7.333    26.41%
logic                  21,449  3.495    12.58%
SRAM macros            7       12.746   45.90%
total                  29,095  27.771   100%
with the allowance             48.771
sign-off power check           48.618
====================== ======= ======== ======= ======= ======== =======

====================== ======= ======== ======= ======= ======== =======
derivative             before                   after
                       cells   mW       share   cells   mW       share
====================== ======= ======== ======= ======= ======== =======
clock network          377     3.048    13.21%
hold buffers           2,060   0.251    1.09%
registers              4,886   6.027    26.12%
logic                  20,794  2.965    12.85%
SRAM macros            7       10.779   46.72%
total                  28,124  23.070   100%
with the allowance             44.070
sign-off power check           43.943
====================== ======= ======== ======= ======= ======== =======

1.2 GHz grade, calibration load window and whole workload run (cell counts
as in the throughput window):

====================== ======== ======= ======== ======= ======== ======= ======== =======
                       load                              whole
                       before           after            before           after
                       mW       share   mW       share   mW       share   mW       share
====================== ======== ======= ======== ======= ======== ======= ======== =======
clock network          1.014    40.83%                   1.307    25.97%
hold buffers           0.012    0.49%                    0.049    0.97%
registers              0.450    18.14%                   1.197    23.79%
logic                  0.081    3.27%                    0.422    8.38%
SRAM macros            0.925    37.27%                   2.057    40.89%
total                  2.482    100%                     5.031    100%
with the allowance     23.482                            26.031
sign-off power check   not run                           26.318
====================== ======== ======= ======== ======= ======== ======= ======== =======

The whole run's sign-off figure is that of release 2.0's grade (run 31).

Of the total with the allowance, on which the target of release 2.3 is
set, the clock network takes 6.96%, 7.82% and 6.92% in the throughput
window (1.0 GHz block, grade, derivative) and the hold buffers 0.51%,
0.79% and 0.57%. In the grade's load window they take 4.32% and 0.05%,
and over its whole run 5.02% and 0.19%.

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
split. From a checkout of release 2.3, with ``B`` a build folder that holds
the three final layouts in ``B/flow/final``, ``B/1200/flow/final`` and
``B/compact/flow/final``::

    make GRADE=1000 FINAL_LAYOUT=B/flow/final CHECKS=build/after/1000 report-power-window-stream
    make GRADE=compact FINAL_LAYOUT=B/compact/flow/final CHECKS=build/after/compact report-power-window-stream
    make GRADE=1200 FINAL_LAYOUT=B/1200/flow/final CHECKS=build/after/1200 \
        report-power-window-stream report-power-window-load report-power-split

These simulate the workload again on the layout's netlist (about 2.5 min)
before the split. In a build that is current with its checkout, ``make
checks`` runs the whole run and the stream window on the default layout,
and ``make report-power-window-load`` adds the load window. The tables
print the sign-off figures of ``tools/checks.mk``, which are release 2.2's
in the stream window and release 2.0's over the grade's whole run. Until release 2.3's figures are entered there, pass them on the
command line (``POWER_WINDOW_SIGNOFF_MW_stream=...`` and
``POWER_SIGNOFF_MW=...``) or compare in the record. The classes of the
hold buffers come from ``make report-macro-hold`` with ``HOLD_CHAIN_DEF``
and ``HOLD_CHAIN_SPEF`` on the same layouts.

Not run
-------

No release 2.3 layout was measured, so the after columns are open. The
sign-off command was not run. The load window and the whole run were split
for the grade only, not for the 1.0 GHz block and the derivative. ``make
checks`` and ``make checks-failing`` were not run as wholes. The split
reads the flow's parasitics, and its gap to the sign-off check (+0.126,
+0.153 and +0.127 mW in the window) was not traced. The load that the hold
buffers add to their drivers was not separated from the drivers' power, and
the power by class rests on a join that is not part of the split.
