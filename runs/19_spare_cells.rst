Run 19: spare cells in both grades
==================================

Release 1.1 had no spare cells. This run puts 592 spares and 54 tie cells
into both grades from one committed plan (``flow/spare_plan.txt``, written by
``scripts/spare_plan.py``), in the routed ECO stage, and shows that the
cells of release 1.1 keep their places. It covers review findings S1, S2,
S4 (in part) and S5. The layouts were built with ``make flow-gds`` and
``make GRADE=1200 flow-gds`` at commits ``436f78d`` to ``cbd04e4``, and the
sign-off command's slack, clocks and electrical checks ran on them with
``--only`` into folders of their own.

Insertion
---------

The ECO stage creates each module's cells at its point after the repairs'
detailed placement, ties every input to the module's tie cell, locks every
other cell and lets the detailed placer legalize the spares alone::

    spares: 646 cells inserted, 592 spares and 54 tie cells, 598 held, 29993 placed cells kept in place
    eco: 475 nets to route again
    flow: 0 routing violations

The grade printed the same with 31,760 placed cells. ``make
compare-placement`` then compared each final DEF with the build of release
1.1's commit ``a438336`` (run 18), fill left out::

    placement compare: 68326 components in .../bpc_rel11a/flow/final/bpc_channel.def, 68710 in build/flow/final/bpc_channel.def
    placement compare: 29993 cells kept in place, 646 spares added
    placement compare: pass
    placement compare: 31760 cells kept in place, 646 spares added        (1.2 GHz grade)

Its bad input, the layout against itself with one register moved by a site,
failed as it should.

Faults found
------------

The first build left the spare flops' clock pins open. The spare report
(``make check-spares``) failed on both grades::

    spare report: FAIL: 48 pins of spares are not on their module's tie net, such as spare_c0_sdf_0 CLK (open), spare_c0_sdf_1 CLK (open), spare_g00_sdf_0 CLK (open)

The insertion tied only pins of signal use, and SDFHx1's CLK is of clock
use. Both uses are tied now. The layout tool's figures did not move, and
the base hash, which covers places only, did not change.

The first grade build made its grid and calibration spares LVT. The grade's
endpoints were then counted by setup slack in the layout tool: of 10,583
core register endpoints, 54 have less than 26 ps (the cost of an RVT
two-input gate at SS) and 25 less than 21 ps, and every register port
endpoint has more than 100 ps. LVT would serve 29 more endpoints, for about
seven times the leakage, so those spares are RVT now. Only the east modules
stay SLVT, since the dose outputs have 21.0 ps. A trial of the sizing case
on ``dose_data[3]`` (a NAND2 put in series ahead of the port buffer, which
inverts the bit and served timing only) read +0.1 ps in the layout tool with
an east SLVT spare and -6.3 ps with the nearest RVT grid spare.

Results
-------

================================ ============ ============ ============ ============
Figure                           1.0 GHz 1.1  1.0 GHz      1.2 GHz 1.1  1.2 GHz
================================ ============ ============ ============ ============
placed cells                     27,728       28,374       29,495       30,141
utilization                      54.9%        55.3%        55.9%        56.3%
SLVT share                       0%           0%           10.9%        11.2%
layout tool setup at slow        +22.2 ps     +22.2 ps     +2.8 ps      +2.8 ps
layout tool hold at fast         +9.8 ps      +9.8 ps      +11.5 ps     +11.5 ps
sign-off setup at SS             +28.8 ps     +28.8 ps     +3.9 ps      +3.7 ps
sign-off hold at FF              +10.3 ps     +10.3 ps     +8.1 ps      +8.2 ps
================================ ============ ============ ============ ============

The 1.0 GHz sign-off figures are those of the final layout. The grade's
are those of the build with the clock pins tied and LVT grid spares; with
the clock pins still open it read +3.3 ps and +9.1 ps. The final grade
layout, with RVT grid spares, was signed off in run 21.

The spare report on both final layouts::

    spare report: all: INV 136 NAND2 88 NOR2 88 AOI21 48 OAI21 48 XOR2 88 BUF 48 SDF 48, 592 spares and 54 tie cells
    spare report: area 68.9 um2 of spares and 2.4 um2 of tie cells, 0.42% of the core (16852.1 um2, box of the rows)
    spare report: reach SDF: 48 spares, farthest sample 18.6 um away at (104.7, 36.85), nearest spare_g16_sdf_0
    spare report: east NAND2: 42 spares within 20 um of a dose output register, 40 of 40 registers matched to their own
    spare report: pass

The farthest reach of any kind was 18.6 um in the 1.0 GHz block and
19.2 um in the grade (SDF, near x = 104 um, y = 37 um, between two grid
modules). The cells of module g06, at the west edge beside the ``cov_``
pins, landed up to 6.1 um (1.0 GHz) and 8.9 um (grade) from its point.
Several grid modules stand in empty rows at the corners and the south edge,
far from logic, which the reach rule asks for but no ECO is likely to use.

The final scan check leaves out the 48 spare flops::

    floorplan check: 5136 of 5184 scan flops on 8 chains
    floorplan check: 48 spare scan flops left out and 0 in use, of 48 in the plan

Its bad input, a plan one spare flop short, failed with ``1 scan flops are
on no chain, such as spare_r0_sdf_1``, and the spare report failed on a
layout and plan without east module e3 (37 NAND2, NOR2 and XOR2 and 39 INV
in reach, under 40).

Leakage
-------

``make report-leakage`` sums each cell's leakage by flavor at TT and at SS
(0.63 V, 100 C) with the timer's own state probabilities:

=========================== ============ ============ ============ ============
Group                       1.0 GHz TT   1.0 GHz SS   1.2 GHz TT   1.2 GHz SS
=========================== ============ ============ ============ ============
logic cells                 8.51 uW      92.40 uW     30.69 uW     223.00 uW
spares and ties             0.07 uW      0.78 uW      1.63 uW      8.98 uW
SRAMs (typical view)        902.3 uW*    902.3 uW*    902.3 uW*    902.3 uW*
=========================== ============ ============ ============ ============

The grade's 168 SLVT east spares leak 8.4 uW at SS, 3.8% of its cells'
leakage. The sign-off command's power check, at TT with the workload's
state probabilities, gave 12.8 uW for the 1.0 GHz block's cells in run 18,
against 8.5 uW here, so the two methods differ by half. The SRAMs' view is
typical only, so their leakage is the same at every corner.

Not checked here
----------------

The full sign-off of the layouts with spares, the views and the own checks
other than the spare report, the scan check and the utilization check ran
in runs 20 and 21.
