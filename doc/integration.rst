Integration notes
=================

``bpc_channel`` is delivered as a flat hard macro, to be placed sixteen
times on the data-path ASIC, one per stripe. This page is written for you as
the chip integrator: what the hand-off holds, how to place, power and clock
the macro, what its ports need from the chip, and where its models stop.
Figures come from the signed-off build of run 13 (commit ``e10a47d``),
which the release 1.0 run and the 1.0 GHz block of release 1.1 (commit
``a438336``, run 18) reproduced exactly. With the spare cells of release 1.2
(run 21, commit ``139f646``) the slack, clock, port, IR drop and power
figures stand as given. The 1.2 GHz grade, the spare cells and revision 1
(releases 1.3 and 1.3.1, run 24) have sections of their own at the end.

Views
-----

``make views`` builds every view from the signed-off layout of the same
build into ``build/checks/views/``. The abstract, the three timing models,
the two SDC files and the scan chain description are also committed in
``views/``, and the sign-off command's rebuilt check holds them equal to the
ones just built.
GDS, netlist and SPEF are never committed.

============================ ================================================
File                         Content
============================ ================================================
``bpc_channel.gds``          layout, kit cells as instances, the SRAM macros
                             as empty cells to be filled from their own GDS
``bpc_channel.lef``          abstract: outline, pins, obstructions
``bpc_channel_SS.lib``       timing model at SS (0.63 V, 100 C)
``bpc_channel_TT.lib``       timing model at TT
``bpc_channel_FF.lib``       timing model at FF
``bpc_channel.v``            final netlist, scan chains stitched, with tap,
                             fill and decap cells
``bpc_channel.spef``         parasitics of the final layout
``bpc_channel_func.sdc``     constraints of the functional mode
``bpc_channel_shift.sdc``    constraints of the scan shift mode
``bpc_channel_scan.txt``     scan chains in order: ``scan_in`` and
                             ``scan_out`` pins, clock, length, inversion
``clock_insertion_*.txt``    register clock arrival at each corner
============================ ================================================

Each timing model is written in a session with only its own corner's
libraries loaded, from the functional constraints without the ports'
driving cells, so that no driving cell's delay is counted into its arcs.
ASAP7 ships one set of extraction rules, with no minimum or maximum RC
corner, so all three models read the one SPEF of the final layout. The
models carry the block's 5% on-chip variation derate (10% on paths through
the SRAMs), so do not derate the macro's arcs again. The model writer
leaves out path exceptions given with ``-to`` or ``-through``. In the
functional constraints that is the false setup path to ``scan_out``, which
is timed in shift, so the models give ``scan_out`` an arc that the
functional mode does not need.

The two SDC files are written from the timing session and stand alone: the
port budgets appear in them as delays with a reference pin, and they read in
a plain timer with the final netlist. Use ``bpc_channel_func.sdc`` for
functional timing and ``bpc_channel_shift.sdc`` with ``scan_en`` and
``test_mode`` at 1.

``make check-views`` reads the views back: the abstract's size against the
frozen outline, each pin's edge and layer, the supply pins on M9, and each
timing model's ports, arcs and fit to the port budgets at SS.

Placement
---------

The macro is a 2:1 rectangle, 190.08 x 95.04 um (18,065 um2), whose long
edges run north and south, matching the channel's stripe. Place it in R0.
The abstract gives no symmetry, and the port budgets assume the neighbours
that R0 puts on each edge.

========== ==================================================== ====== ======
Edge       Pins                                                 Layer  Count
========== ==================================================== ====== ======
west       ``cov_valid``, ``cov_data``, ``cov_ready``, from the M4     82
           polygon rasterizer, which sits beside it
east       ``dose_valid``, ``dose_data``, ``dose_ready``,       M4     42
           towards the serializer by the bumps
south      ``clk``, ``rst_n``, ``rclk``, ``rrst_n``, ``reg_*``, M5     101
           ``scan_*``, ``test_mode``
========== ==================================================== ====== ======

Pins stay at least 5 um from each corner. The abstract obstructs every layer
from M1 to M9 over the whole outline, so route no signal over the macro.
The macro needs no keep-out outside its outline, but leave routing room
along its west, east and south edges for the pin wires.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the straps of the macro's own M9
mesh, 1.6 um wide at a 10.8 um pitch, running north to south. Connect the
chip's bumps or M9 grid onto them. The block's own static IR drop is
1.25% of the supply (8.75 mV) with the grid fed along the whole length of its
M9 straps. The requirements allow 3% per rail in all, and the drops of the
macro and of the chip's grid add, so the chip's grid up to the macro's M9
pins may drop at most 1.75%. The block's figure is pessimistic: the drop
analysis adds 3 mW to each SRAM on top of the SRAM's own Liberty power, and
the SRAM figures rest on a typical-only view, so they are estimates. The
testbench workload draws 43.4 mW at TT, an estimate for the same reason.
Section Workload power of revision 1 splits it by part.

Clocks
------

``clk`` runs at 1.0 GHz and ``rclk`` at 100 MHz, asynchronous to each other.
Balance the chip's clock to the macro's mean register arrival, which counts
from an ideal edge at the macro's pin:

========== ====================== ======================
Corner     ``clk`` mean (range)   ``rclk`` mean (range)
========== ====================== ======================
SS         212 (203-223) ps       77 (76-78) ps
TT         151 (144-159) ps       55 (53-55) ps
FF         116 (110-123) ps       42 (40-43) ps
========== ====================== ======================

The figures are over the 5,053 flops on ``clk`` and the 89 on ``rclk``; the
SRAMs' clock pins are not counted. The sign-off command's mean arrival at
SS is 228 ps; it times ``clk`` behind the BUFx4 driver that the constraints
put in front of the pin, which the figures above leave out. The
block's constraints carry 30 ps of setup and 8 ps of hold uncertainty on
each clock. The chip's clock at the registers that talk to the macro must
stay within that of the mean arrival.

Port budgets
------------

Each time below counts from the clock edge as it reaches the macro's
registers on average (the mean arrival above), for the chip's launching or
capturing register clocked at that same time.

================== ====== ===================================== ===================================
Ports              Dir    The chip must                         The macro
================== ====== ===================================== ===================================
``cov_valid``,     in     deliver the data by 450 ps after      captures it at the next edge
``cov_data``              the edge and hold it until 0 ps       (138 ps to spare at SS)
                          after the next
``cov_ready``      out    capture it within 450 ps of its       drives it by 520 ps after the edge
                          output time, setup included           (267 ps to spare at SS)
``dose_ready``     in     deliver it by 650 ps after the edge   captures it at the next edge
                                                                (151 ps to spare at SS)
``dose_valid``,    out    capture them within 650 ps of their   drives them by 320 ps after the
``dose_data``             output time, setup included           edge (146 ps to spare at SS)
``reg_*`` inputs   in     deliver them by 4 ns after the        captures them at the next edge
                          ``rclk`` edge
``reg_ack``,       out    capture them within 4 ns, setup       drives them by 5.97 ns after the
``reg_rdata``             included                              ``rclk`` edge
================== ====== ===================================== ===================================

The time left to the macro is the period less the outside delay and the
30 ps setup uncertainty. Outputs change no earlier than 8 ps after the edge
that launches them (the hold uncertainty), and inputs may change from the
edge on. The spare figures are those of the SS timing model against these
budgets, from ``make check-views``.

The register port's handshake is given in the interface description.

Resets and the first access
---------------------------

``rst_n`` resets the core and ``rrst_n`` the register front end. Each pin
may change at any time; the macro synchronizes each for both edges, so the
reset pins need no timing at the chip level.

- The core enters reset at the second ``clk`` edge after ``rst_n`` falls and
  leaves it at the fourth edge after ``rst_n`` rises. ``cov_ready`` is low
  from the second edge after the fall, and ``dose_valid`` from the third.
  The first transfer is taken at the first edge at which ``cov_ready`` is
  high again.
- ``reg_ack`` is held low from the third ``rclk`` edge after ``rst_n`` or
  ``rrst_n`` falls until the fifth ``rclk`` edge after it rises. The first
  access after a register reset, even in its first ``rclk`` cycle, is
  performed as requested and acknowledged once.

The interface description gives what happens to accesses that a reset
cuts.

Test
----

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to
6 on ``clk`` (721 or 722 flops each) and chain 7 on ``rclk`` (85 flops).
ASAP7's scan flops have only an inverted output, so chains 0, 2, 4 and 7
invert. ``bpc_channel_scan.txt`` gives each chain's length and inversion.

============ ============ ============== =====================================
Mode         ``scan_en``  ``test_mode``  Clocks
============ ============ ============== =====================================
function     0            0              ``clk`` 1.0 GHz (1.2 GHz in the
                                         grade), ``rclk`` 100 MHz
shift        1            1              ``clk`` and ``rclk`` at 100 MHz
============ ============ ============== =====================================

In shift, ``test_mode`` bypasses the asynchronous flops of the reset
synchronizers, so hold ``rst_n`` and ``rrst_n`` high. ``scan_en`` enables
every clock gate.

Limits of the models
--------------------

- The SRAMs have a typical-only abstract view. Every figure that rests on
  it (slack on paths through the SRAMs, their power and their share of the
  IR drop) is an estimate, and the constraints derate those paths by 10%.
- DRC is judged on the windows that the sign-off command draws on ASAP7,
  not on the whole layout. ASAP7 has no LVS deck: the GDS's metal and vias
  were traced to the cells' pins.
- One set of extraction rules serves every corner.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same channel with ``clk`` at 833 ps at SS, built
with ``make GRADE=1200``. Its function, ports, register map, resets, scan
chains (lengths and inversion) and port budgets in ns are those of the
1.0 GHz block, and so is its abstract, apart from an obstruction of the
SLVT implant layers over the whole outline. The views come from ``make
GRADE=1200 views`` into ``build/1200/checks/views/``, and the abstract,
timing models, SDC files at 833 ps and chain description are committed in
``views/1200/``. They
replace the 1.0 GHz views only where you place the grade. Figures come from
the grade's signed-off build of run 21 (commit ``139f646``), with the spare
cells. Those marked * rest on the SRAMs' typical-only view.

Port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The chip's side of each budget is the same as above. The macro's spare time
at SS, by the grade's SS model, is:

================== ====== ===================================== ===============
Ports              Dir    The macro                             Spare at SS
================== ====== ===================================== ===============
``cov_valid``,     in     captures at the next edge             55 ps
``cov_data``
``cov_ready``      out    drives it by 353 ps after the edge    140 ps
``dose_ready``     in     captures at the next edge             29 ps
``dose_valid``,    out    drives them by 153 ps after the edge  39 ps
``dose_data``
``reg_*``          in/out as for the 1.0 GHz block              5.5 ns
================== ====== ===================================== ===============

Sign-off times the ports behind the BUFx4 driver that the constraints put
in front of each input, which the model leaves out, and reads 3.7 ps of
setup and 8.2 ps of hold on ``dose_ready``, the narrowest path of the
grade (3.9 ps and 8.1 ps in release 1.1). Keep the chip's ``dose_ready``
path within its 650 ps and its hold at 0 ps or more.

Clocks
~~~~~~

``clk`` runs at 1.2 GHz (833 ps). The grade's tree is built with its skew
bounded at 20 ps, so it arrives later than the 1.0 GHz block's:

========== ====================== ======================
Corner     ``clk`` mean (range)   ``rclk`` mean (range)
========== ====================== ======================
SS         232 (221-247) ps       103 (102-104) ps
TT         165 (157-174) ps       73 (72-74) ps
FF         127 (121-133) ps       55 (55-56) ps
========== ====================== ======================

Sign-off's mean arrival at SS is 251 ps, with the BUFx4 driver in front of
the pin. The chip's clock at the registers that talk to the macro must stay
within 30 ps (setup) and 8 ps (hold) of the mean.

Power and leakage
~~~~~~~~~~~~~~~~~

The testbench workload draws 48.0 mW* at TT, against 43.4 mW* for the
1.0 GHz block. The grade's own static IR drop is 1.28%* of the supply
(8.93 mV) on the worst rail, so the chip's grid up to the macro's M9 pins
may drop at most 1.72% of the 3%. The figure is pessimistic for the same
reason as the 1.0 GHz block's.

The grade uses SLVT cells where the 1.0 GHz block has none. Counted by the
own utilization check on the final layouts of release 1.2, spares included:

=============== ================= =================
Figure          1.0 GHz block     1.2 GHz grade
=============== ================= =================
RVT cells       21,170 (74.6%)    21,752 (72.2%)
LVT cells       7,204 (25.4%)     5,006 (16.6%)
SLVT cells      0                 3,383 (11.2%)
=============== ================= =================

The SLVT share stays under the requirements' 28%. The chip's leakage budget
is taken hot, so leakage is given at SS (0.63 V, 100 C) beside TT.
``make report-leakage`` sums each cell's leakage by flavor with the timer's
own state probabilities (run 19):

=================== =========== =========== =========== =========== ===========
Leakage             1.0 GHz TT  1.0 GHz SS  1.2 GHz TT  1.2 GHz SS  16 grades SS
=================== =========== =========== =========== =========== ===========
logic cells         8.5 uW      92.4 uW     30.7 uW     223.0 uW    3.57 mW
spare and tie cells 0.07 uW     0.78 uW     1.6 uW      9.0 uW      0.14 mW
SRAMs               0.90 mW*    0.90 mW*    0.90 mW*    0.90 mW*    14.4 mW*
=================== =========== =========== =========== =========== ===========

The cells leak about eleven times more at SS than at TT in the 1.0 GHz
block and seven times more in the grade. The sign-off command's power check
computes leakage at TT with the workload's state probabilities and gives
more for the cells (12.8 uW and 49.4 uW in run 18), so take the SS figures
above as about two thirds of the cells' hot leakage under traffic. The
SRAMs have a typical view only, so their leakage at SS is not known and the
typical figure stands in. In the grade, the 168 SLVT spares of the east
modules leak 8.4 uW at SS, 3.8% of its cells.

Spare cells
-----------

Both grades hold 592 spare cells and 54 tie cells in their base layers, so
that a functional fix found after the chip's base masks are made needs new
metal masks only. The spares are unconnected logic with every input on a
tie-low cell, so they change no function, timing arc or pin. The picture
of the 1.0 GHz block marks each spare with a white dot; the grade's spares
stand at the same points of the plan.

.. image:: layout.png
   :alt: Layout of the 1.0 GHz block with its spare cells marked

============= ======= ===== ====== ===== ====== ====== ===== ===== ===== =========
Region        Modules INV   NAND2  NOR2  AOI21  OAI21  XOR2  BUF   SDF   Flavor
============= ======= ===== ====== ===== ====== ====== ===== ===== ===== =========
east          8       40    40     40    0      0      40    0     0     RVT, SLVT
register port 1       4     2      2     2      2      2     2     2     RVT
calibration   1       4     2      2     2      2      2     2     2     RVT
grid          44      88    44     44    44     44     44    44    44    RVT
all           54      136   88     88    48     48     88    48    48
============= ======= ===== ====== ===== ====== ====== ===== ===== ===== =========

The east modules stand beside the dose output registers and are SLVT in the
1.2 GHz grade, RVT in the 1.0 GHz block. Every point of the standard-cell
rows has each kind of the grid within 20 um (Manhattan), and each of the 40
dose output registers has its own NAND2, NOR2, XOR2 and INV within 20 um
(``make check-spares``). Their leakage at TT and SS is in the leakage
table of the 1.2 GHz grade's section Power and leakage.

A metal-only fix is a patch in ``eco/`` that the ECO stage maps onto the
nearest free spares of the released base (``make eco``, described in the
plan's section on the metal-only ECO). It rewires on M1 to M7 and leaves the
M8 and M9 supplies, every cell and its place, the pins and the outline as
they are, which its sign-off holds with ``[frozen]``. The stage first
rebuilds the base from the release commit and stops unless the base's hash
equals the one committed with the release. For you this means that a
metal-only fix of the channel changes the macro's GDS in its metal and via
layers only, that its LEF stays the same, and that its timing models,
netlist and scan chain description are delivered again with the fix.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

Against release 1.1, the abstract, the SDC files and the scan chain
description of each grade are unchanged, since the spares add no pin, no
obstruction and no chain. The timing models changed a little, because the
router wired the tie nets among the cells near the ports. In the 1.0 GHz
block the capacitance of up to 62 pins moved by up to 0.058 fF
(``dose_data[15]``) and the arcs by up to 1.8 ps (``dose_data[26]``) where
a table kept its index points. Two tables, on ``dose_data[15]`` at SS and
``dose_data[39]`` at FF, were written with other index points. In the grade
up to 86 pin capacitances moved by up to 0.052 fF (``cov_data[54]``) and the arcs
by up to 1.3 ps (the hold check of ``scan_in[2]``). Read the new models and
time the chip again; the port spare times at SS above did not change at the
precision given.


Revision 1 (releases 1.3 and 1.3.1)
------------------------------------

Revision 1 of the channel is the layout of releases 1.3 and 1.3.1 in both
grades. Release 1.3.1 signs it off (run 28) and release 1.3 was not signed
off, so take release 1.3.1; its views are the same. Revision 1 adds the
``BLANK`` register at ``0x003``, which sets the dose of every beat to 0
while the stream keeps running, and ``INFO.REV`` in bits 23:16, which reads
1. Releases 1.0 to 1.2 are revision 0 and read ``REV`` as 0; there
``0x003`` is an unmapped word. Read ``INFO`` to tell the two apart before
you write ``BLANK``. The register and the switch point of a write against
the running stream are specified in the interface description, sections
Register map, Revisions and Blanking. ``dose_valid``, the beat timing and
the stall behavior are the same in both revisions, so the serializer needs
no change.

The change was made in metal only, on the base layers of release 1.2, so a
chip that already has release 1.2's base masks needs new metal and via
masks only. Every cell, its place and its threshold, the pins, the outline
and the M8 and M9 supplies are those of release 1.2, which the ECO's
sign-off holds with ``[frozen]``. For you this means:

- The GDS differs from release 1.2's in the metal and via layers of M1 to
  M7.
- The LEF and both SDC files are unchanged.
- The scan chain description changed in one line. Chain 4 gained
  ``blank_q``'s flop and holds 722 flops, and its inversion flag changed
  from 1 to 0. Generate the patterns again from the new description.
- The timing models were written again from the changed layout. Up to 44
  output pins changed capacitance, by up to 0.085 fF (``dose_data[33]``
  and ``dose_data[18]``), because new wires run beside the output wires.
  Where a table kept its index points its values moved by up to 0.5 ps,
  and most tables were written with index points that moved by under 1 ps
  at the slow end. Read the new models and time the chip again.
- The port margins of the grade moved by tenths of a ps (run 23): its
  ``dose_ready`` setup margin at SS is +3.46 ps (release 1.2: +3.67 ps),
  and its dose outputs keep over 37 ps.

The ECO used 99 of the 592 spares in each grade, and 493 are left for a
later fix:

============= ======== ===== ====== ===== ====== ====== ===== ===== =====
Region        Spares   INV   NAND2  NOR2  AOI21  OAI21  XOR2  BUF   SDF
============= ======== ===== ====== ===== ====== ====== ===== ===== =====
east          used     40    40     0     0      0      0     0     0
east          left     0     0      40    0      0      40    0     0
register port used     1     2      2     2      0      0     1     1
register port left     3     0      0     0      2      2     1     1
calibration   left     4     2      2     2      2      2     2     2
grid          used     2     1      4     1      0      0     2     0
grid          left     86    43     40    43     44     44    42    44
all           used     43    43     6     3      0      0     3     1
all           left     93    45     82    45     48     88    45     47
============= ======== ===== ====== ===== ====== ====== ===== ===== =====

The east modules have no NAND2 or inverter left, so a later fix of the
dose outputs has the 40 NOR2 and 40 XOR2 there, with inverters from the
grid. The pictures mark the spares in use in yellow:

.. image:: layout_1200.png
   :alt: Layout of the 1.2 GHz grade with the spares in use marked

Workload power of revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload power given above (43.4 mW and 48.0 mW) is the sign-off
command's figure, which adds an allowance of 3 mW to each SRAM's Liberty
power. ``make checks`` splits the same power with the layout tool's power
report (``report-power-split``): the workload run on the final netlist of
revision 1, every net's activity from that run, the extracted parasitics and
the TT Liberty. Every connected pin was annotated. In mW (run 27):

=================================== =========== ========== =========== ==========
Part                                1.0 GHz     of it      1.2 GHz     of it
                                    total       leakage    total       leakage
=================================== =========== ========== =========== ==========
clock network (buffers, gates)      0.974       0.000      1.681       0.003
registers                           1.243       0.003      1.371       0.006
logic, window and line buffers      0.018       0.000      0.021       0.000
logic, calibration store            0.005       0.000      0.005       0.000
logic, resampler                    0.126       0.002      0.135       0.006
logic, deconvolution                0.149       0.006      0.181       0.028
logic, quantizer                    0.014       0.000      0.015       0.001
logic, output and control           0.003       0.000      0.004       0.000
cells without a unit name           0.101       0.001      0.140       0.006
SRAMs, Liberty                      19.757      0.902      23.533      0.902
**total, Liberty**                  **22.390**  **0.915**  **27.086**  **0.953**
SRAM allowance, 7 x 3 mW            21.0                   21.0
total with the allowance            43.39                  48.09
=================================== =========== ========== =========== ==========

Synthesis leaves most logic gates without a unit name, so each is counted
with the unit that holds most of the registers, SRAM pins and ports in its
fan-out. Cells without a unit name are the buffers of timing repair, the
spares (the 99 in use among them) and the tie cells. The SRAMs' typical-only view charges about 2.7 mW of internal power
to each macro whether it is accessed or not, so the SRAM rows, 88% of the
total, are estimates. The totals with the allowance are within 0.09 mW of
the sign-off figures. The rest comes from the sign-off command's own
extraction and, in the grade, from a simulated clock period of 834 ps, since
the testbench's half period rounds to 1 ps.
