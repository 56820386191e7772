Integration notes
=================

``bpc_channel`` is delivered as a flat hard macro, to be placed sixteen
times on the data-path ASIC, one per stripe. This page is written for you as
the chip integrator: what the hand-off holds, how to place, power and clock
the macro, what its ports need from the chip, and where its models stop.
It describes release 3.0 (commit ``7e58af4``), which rebuilds all three
levels with a memory built-in self-test of the seven SRAMs, described in
section Test. Each figure names the run that made it: release 3.0's come
from runs 50 and 51, and a figure that names an earlier run was not measured
again on release 3.0's layouts. The 1.2 GHz grade, the compact derivative,
the spare cells and revision 1 have sections of their own at the end.

Views
-----

``make views`` builds every view from the final layout of the same
build into ``build/checks/views/``. The abstract, the three timing models,
the two SDC files and the scan chain description are also committed in
``views/``, and the sign-off command's rebuilt check holds them equal to the
ones just built.
GDS, netlist and SPEF are never committed.

The compact derivative keeps ``bpc_channel`` as the name of its RTL top
and of its layout, because the testbench instantiates that module. Its
hand-off views carry the cell name ``bpc_channel_compact`` instead, so
that a library or GDS that holds both macros keeps them apart. The name
is given to the abstract's ``MACRO`` and ``FOREIGN``, the Liberty library
(``bpc_channel_compact_SS`` and so on) and its cell, ``current_design`` in
both SDC files, the netlist's top module, the SPEF's ``*DESIGN`` and the GDS
top cell. The files are named after it (``bpc_channel_compact.lef``,
``bpc_channel_compact_SS.lib`` and so on), and the committed ones go to
``views/compact/``. Instances and nets inside the macro keep their names.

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
frozen outline, each pin's edge and layer, the supply pins on M9, each
timing model's ports, arcs and fit to the port budgets at SS, and the cell
name in every view. ``make GRADE=compact check-view-library`` reads the
1.0 GHz block's abstract and timing models with the derivative's into one
session, as a chip library would hold them, and fails when a macro, library
or cell name is read twice or a reader warns.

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
1.06% of the supply (7.44 mV, on ``VSS``) with the grid fed along the whole
length of its M9 straps. The requirements allow 3% per rail in all, and the
drops of the macro and of the chip's grid add, so the chip's grid up to the
macro's M9 pins may drop at most 1.93%. The block's figure is pessimistic:
the drop analysis adds 3 mW to each SRAM on top of the SRAM's own Liberty
power, and the SRAM figures rest on a typical-only view, so they are
estimates.

The power of the channel depends on what its stream does. The testbench's
workload run first loads the calibration store through the register port,
with the stream idle, and then makes 4,096 transfers. Its throughput window,
from beat 256 to beat 2,304, carries a transfer and a beat in every cycle
and gives the power of a channel that writes. The load window gives the
power of a channel whose stream is idle while only the register port
works. Every figure below is at TT and includes the sign-off command's
allowance of 3 mW for each of the seven SRAMs (21 mW). The SRAM power rests
on that allowance and on the SRAMs' typical-only view, so the figures are
estimates:

====================== ============================= ============ ============
Window                 Source                        1.0 GHz      1.2 GHz
                                                     block, mW    grade, mW
====================== ============================= ============ ============
throughput window      sign-off power check          43.934       48.618
load window            sign-off power check          23.132       not run
whole workload run     sign-off power check          25.591       not run
====================== ============================= ============ ============

The load and whole-run figures come from run 31, the throughput window's
from run 30 (the grade's from run 40). The grade's load and whole-run
figures of release 2.0 were 23.729 and 26.318 mW; they were not measured
again on release 2.2's layout. The project's own power split (below) lies 0.13 mW (0.16 mW in
the grade) above the sign-off command in the throughput window.

Releases up to 1.3.1 gave 43.4 mW and 48.0 mW. That was the sign-off
command's figure over the whole workload run, whose calibration load takes
87% of the run (89% in the grade), so it mostly averaged an idle stream.
In the same throughput window, revision 1 (release 1.3.1) draws 53.786 mW
and 61.693 mW. Section Power of release 2.0 splits the figures by part.

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

Each SRAM takes ``clk`` through a clock gate of its own, enabled by the
register that also drives the macro's ``ce_in``. A macro therefore sees a
clock edge, and draws clock power, only in a cycle in which it is read or
written, and stalls, input gaps and an idle stream give it none.

``make checks`` splits the power by part with the layout tool's power report
(``report-power-split`` for the whole run, ``report-power-windows`` for the
throughput and load windows). It reads the workload run on the final
netlist, every net's activity from that run cut to each window, the
extracted parasitics and the TT Liberty, and every connected pin was
annotated. Liberty power in mW (run 30):

=================================== =========== =========== =========== ===========
Part                                1.0 GHz     1.0 GHz     1.2 GHz     1.2 GHz
                                    throughput  load        throughput  load
=================================== =========== =========== =========== ===========
clock network (buffers, gates)      3.068       0.801       4.126       1.234
registers                           6.048       0.341       7.516       0.435
logic, window and line buffers      0.147       0.000       0.212       0.002
logic, calibration store            0.017       0.001       0.023       0.002
logic, resampler                    1.082       0.003       1.379       0.021
logic, deconvolution                1.224       0.007       1.653       0.050
logic, quantizer                    0.117       0.000       0.149       0.003
logic, output and control           0.014       0.001       0.020       0.002
cells without a unit name           0.565       0.059       0.755       0.071
SRAMs, Liberty                      10.780      0.925       12.744      0.925
**total, Liberty**                  **23.060**  **2.139**   **28.578**  **2.744**
SRAM allowance, 7 x 3 mW            21.0        21.0        21.0        21.0
total with the allowance            44.060      23.139      49.578      23.744
sign-off power check                43.934                  49.422
=================================== =========== =========== =========== ===========

Synthesis leaves most logic gates without a unit name, so each is counted
with the unit that holds most of the registers, SRAM pins and ports in its
fan-out. Cells without a unit name are the buffers of timing repair, the
spares and the tie cells. In the load window the stream is idle and only
``u_cal1`` is written, so the SRAMs draw little more than their leakage and
the clock network and the registers draw most of the rest.

In the throughput window each SRAM's power follows its accesses. An access
is a rising edge at the macro's clock pin with ``ce_in`` high, and with the
gates every edge is an access:

======================================= ================================ ======== ====== ========= =========
Instance                                Content                          Accesses Share  1.0 GHz   1.2 GHz
                                                                         of 2,049        mW        mW
======================================= ================================ ======== ====== ========= =========
``u_line_buffer.u_bank0.u_macro``       line records, columns 0 mod 4    1,025    50.0%  1.514     1.789
``u_line_buffer.u_bank1.u_macro``       line records, columns 1 mod 4    1,024    50.0%  1.497     1.769
``u_line_buffer.u_bank2.u_macro``       line records, columns 2 mod 4    1,025    50.0%  1.498     1.770
``u_line_buffer.u_bank3.u_macro``       line records, columns 3 mod 4    1,024    50.0%  1.516     1.792
``u_line_buffer.u_error_row.u_macro``   previous band's last-line errors 512      25.0%  0.812     0.949
``u_cal_store.u_cal0.u_macro``          calibration, old active          747      36.5%  1.110     1.306
``u_cal_store.u_cal1.u_macro``          calibration, loaded and active   2,049    100%   2.832     3.370
======================================= ================================ ======== ====== ========= =========

The workload loads ``u_cal1`` (256 accesses in the load window) and swaps
it in at the first band, so in the throughput window ``u_cal1`` is read in
every cycle and ``u_cal0`` only in the swap band's dual reads. Each access
costs a macro 2.69 to 2.73 pJ of internal energy, and each macro leaks
0.129 mW whether it is accessed or not.

The SRAM figures rest on the kit's typical-only view and are estimates, and
so is every total that contains them. The allowance of 3 mW a macro is the
sign-off command's and does not follow the accesses. The split reads the
flow's parasitics and the sign-off command its own extraction, and in the
grade the testbench runs ``clk`` at 834 ps because its half period rounds to
1 ps. These are the likely causes of the small difference between the two
in the throughput window, which was not traced further.

Clocks
------

``clk`` runs at 1.0 GHz and ``rclk`` at 100 MHz, asynchronous to each other.
Balance the chip's clock to the macro's mean register arrival, which counts
from an ideal edge at the macro's pin:

========== ====================== ======================
Corner     ``clk`` mean (range)   ``rclk`` mean (range)
========== ====================== ======================
SS         219 (212-233) ps       78 (77-79) ps
TT         156 (151-163) ps       55 (54-57) ps
FF         120 (115-125) ps       43 (41-44) ps
========== ====================== ======================

The figures are over the 4,753 flops on ``clk`` and the 89 on ``rclk``
(release 2.3's views, ``clock_insertion_*.txt``). The SRAMs' clock pins are
not counted: from release 2.3 each SRAM is clocked ahead of the registers
that launch into it, on a branch that leaves the tree at the clock port or
the root buffer (specification, section SRAM clocks). The feed buffers of
the branches that leave at the port stand on the ``clk`` pin's net. In
release 3.0's TT views the pin's capacitance is 8.0 fF in the 1.0 GHz block
(three feeds; 7.9 fF in release 2.3), 11.1 fF in the 1.2 GHz grade (five;
13.4 fF) and 3.9 fF in the compact derivative (none; 5.2 fF), run 50. Size
the chip's clock driver at the macro for that load. The sign-off command's mean arrival at
SS is 231 ps, because it times ``clk`` behind the BUFx4 driver that the
constraints put in front of the pin, which the figures above leave out. By
the sign-off command, every port register of ``clk`` lies within 18.9 ps of
that mean at SS (a bank select register of the line buffer is the farthest).
The block's constraints carry 30 ps of setup and 8 ps of hold uncertainty on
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
``cov_data``              the edge and hold it until 0 ps       (155 ps to spare at SS)
                          after the next
``cov_ready``      out    capture it within 450 ps of its       drives it by 520 ps after the edge
                          output time, setup included           (233 ps to spare at SS)
``dose_ready``     in     deliver it by 650 ps after the edge   captures it at the next edge
                                                                (177 ps to spare at SS)
``dose_valid``,    out    capture them within 650 ps of their   drives them by 320 ps after the
``dose_data``             output time, setup included           edge (157 ps to spare at SS)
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
6 on ``clk`` (678 or 679 flops each) and chain 7 on ``rclk`` (85 flops).
ASAP7's scan flops have only an inverted output, so chains 1, 2, 4, 5, 6
and 7 invert. ``bpc_channel_scan.txt`` gives each chain's length and inversion.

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

Memory built-in self-test
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 3.0 (revision 3, ``INFO.REV`` 2) the macro tests its seven
SRAMs itself. Scan reaches the logic around the macros but not their
arrays, so the memory test is the only test of the arrays. It writes and
reads every word of every macro with March C-, on a solid and then on an
alternating background, at the core clock in the functional mode, and is
started and read through the register port. Read ``INFO`` before you start it,
because on ``REV`` 0 and 1 ``0x008`` is unmapped, reads 0 and ignores a
write.

The chip's test program starts the test in two steps:

1. Stop the coverage stream between frames. After the frame's last band,
   send a second zero band, so that the frame's last ``F`` (21) beats have
   left the block. A start empties the pipeline as a core reset does, and
   beats still inside it are lost.
2. Write 1 to ``MBIST`` (``0x008``) through the register port. A write
   with bit 0 set starts the test when ``RUNNING`` is 0, and the other data
   bits are ignored. A write with bit 0 clear, or any write while
   ``RUNNING`` is 1, has no effect.

Then poll ``MBIST`` until ``DONE`` is 1. ``RUNNING`` is seen for about 500
``rclk`` cycles. A fault-free block reads ``0x0000_0006`` (``DONE`` and
``PASS``). Any other value after ``DONE`` names the failing macros and the
first miscompare:

======= ==================== ================================================
Bits    Field                Content
======= ==================== ================================================
0       ``RUNNING``          1 from the start until ``DONE``
1       ``DONE``             1 once the test has ended
2       ``PASS``             1 when ``DONE`` is 1 and no read miscompared
10:4    ``FAIL``             one bit a macro: 4 ``u_cal0``, 5 ``u_cal1``, 6
                             to 9 ``u_bank0`` to ``u_bank3``, 10
                             ``u_error_row``
14:12   ``FIRST_SRAM``       macro of the first miscompare, 0 (``u_cal0``)
                             to 6 (``u_error_row``) in the order of ``FAIL``
15      ``FIRST_BACKGROUND`` 0 solid, 1 alternating
23:16   ``FIRST_ADDRESS``    word address of the first miscompare
26:24   ``FIRST_ELEMENT``    March C- element of the first miscompare, 0 to 5
======= ==================== ================================================

The first miscompare is the first read in the test's order whose data
differ from the expected word in any bit. Where several macros miscompare
on that read, ``FIRST_SRAM`` gives the lowest index, and with no
miscompare the ``FIRST_`` fields read 0. The fields keep their values until
the next start or core reset, and a register reset leaves them as they
are.

The test takes 5,125 ``clk`` cycles from the edge at which ``RUNNING`` sets
to the edge at which ``DONE`` sets, which is 5.1 us at 1.0 GHz and 4.3 us
in the 1.2 GHz grade. ``cov_ready`` is low for exactly those cycles, one
edge later, and ``dose_valid`` falls one edge after ``cov_ready``. Register
accesses are acknowledged as usual while the test runs. ``STATUS`` reads
``SWAP_PENDING``, ``FRAME_PENDING`` and ``ACTIVE`` as 0, and a ``CONTROL``
write has no effect. A ``CAL_LO`` or ``CAL_HI`` access changes nothing,
reads 0 and sets ``CAL_ERROR``, so do not load the calibration during the
test.

After ``DONE`` the block is in this state:

- Every word of all seven macros has been overwritten, and the calibration
  sets are lost.
- ``SWAP_PENDING`` and ``FRAME_PENDING`` are clear, ``ACTIVE`` is 0
  (``u_cal0`` active) and the next band is a frame start.
- A calibration load of the shadow macro and a swap are needed before
  doses are valid, as after a core reset.
- ``BLANK``, ``CAL_ERROR``, the calibration staging register and the
  register front end keep their state.

A chip that runs the test in the field, not only in production test, must
therefore load the calibration again and swap it in before it relies on
the doses. A core reset in mid-test stops the test within three ``clk``
edges of its assertion, every ``MBIST`` field reads 0 after the reset, and
the macros' contents are undefined. A register reset alone leaves the test running. The interface
description gives every other case (a start in mid-band, during a stall,
with a swap pending, or cut by a reset) in its section Memory built-in
self-test.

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
the grade's layout of run 40 (release 2.2), and release 2.0's are given
where they differ. Those marked * rest on the SRAMs' typical-only view.

Port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The chip's side of each budget is the same as above. The macro's setup
slack at SS on each port's worst path, with the BUFx4 driver that the
constraints put in front of each input, is (run 40; sign-off's report, or
the layout tool's timer on sign-off's parasitics where sign-off lists no
path of the port):

================== ====== ===================================== ===============
Ports              Dir    The macro                             Slack at SS
================== ====== ===================================== ===============
``cov_valid``,     in     captures at the next edge             7.8 ps
``cov_data``
``cov_ready``      out    drives it by 353 ps after the edge    25.8 ps
``dose_ready``     in     captures at the next edge             5.8 ps
``dose_valid``,    out    drives them by 153 ps after the edge  27.4 ps
``dose_data``
``reg_*``          in/out as for the 1.0 GHz block              more than 0.5 ns
================== ====== ===================================== ===============

Release 2.0's table gave the spare time by the SS timing model instead
(64, 142, 43 and 42 ps); it was not worked out again for release 2.2.
Sign-off reads 5.8 ps of setup at SS and 8.7 ps of hold at FF on
``dose_ready``, the narrowest path of the grade (release 2.0: 16.2 and
9.3 ps). The dose outputs keep at least 18 ps, so that a two-input gate can
be put in series on each in metal. Keep the chip's ``dose_ready`` path within its 650 ps and its
hold at 0 ps or more.

Clocks
~~~~~~

``clk`` runs at 1.2 GHz (833 ps). The grade's tree is built with its skew
bounded at 20 ps. Sign-off's mean arrivals, with the BUFx4 driver in front
of the clock pins (run 40), are:

========== ====================== ======================
Corner     ``clk`` mean           ``rclk`` mean
========== ====================== ======================
SS         231 ps                 91 ps
TT         162 ps                 64 ps
FF         124 ps                 49 ps
========== ====================== ======================

Sign-off finds every port register of ``clk`` within 11.9 ps of the mean at
SS (release 2.0: 261 ps mean, 15.6 ps). The chip's clock at the registers that talk to the macro must stay
within 30 ps (setup) and 8 ps (hold) of the mean.

Power and leakage
~~~~~~~~~~~~~~~~~

In the throughput window the grade draws 48.618 mW* at TT (release 2.0:
49.422 mW*), against 43.934 mW* for the 1.0 GHz block. The grade's own
static IR drop is 1.21%* of the supply (8.5 mV) on its worst rail, ``VDD``,
so the chip's grid up to the macro's M9 pins may drop at most 1.79% of the
3%. The figure is pessimistic for the same
reason as the 1.0 GHz block's.

The grade uses SLVT cells where the 1.0 GHz block has none. From release
2.2 a recovery stage returns every SLVT cell that setup does not need to
LVT or RVT. Counted by the own utilization check, spares included:

=============== ================= ================= =================
Figure          1.0 GHz block     grade, 2.0        grade, 2.2
=============== ================= ================= =================
RVT cells       20,228 (72.2%)    19,184 (64.5%)    23,449 (80.6%)
LVT cells       7,772 (27.8%)     4,602 (15.5%)     4,205 (14.5%)
SLVT cells      0                 5,957 (20.0%)     1,434 (4.9%)
=============== ================= ================= =================

The own checks hold the grade to 11.2% of cells in SLVT and 223 uW of
logic leakage at SS. The chip's leakage budget
is taken hot. ``make report-leakage`` sums the final netlist's leakage by
flavor at TT and SS (0.63 V, 100 C) with the timer's own state
probabilities, on the layouts of release 2.0 (run 32):

=================== =========== =========== =========== =========== ===========
Release 2.0         1.0 GHz TT  1.0 GHz SS  1.2 GHz TT  1.2 GHz SS  16 grades SS
=================== =========== =========== =========== =========== ===========
logic cells         9.2 uW      99.1 uW     63.8 uW     422.6 uW    6.76 mW
spare cells         0.07 uW     0.78 uW     1.6 uW      9.0 uW      0.14 mW
SRAMs               0.90 mW*    0.90 mW*    0.90 mW*    0.90 mW*    14.4 mW*
=================== =========== =========== =========== =========== ===========

Release 2.0's grade had 5,789 SLVT logic cells, which gave 350 uW of its
423 uW at SS. Release 2.2's grade (run 40) leaks 25.3 uW at TT and
188.8 uW at SS in its logic cells (3.02 mW for 16 channels at SS), 115.5 uW
of it in 1,266 SLVT cells, most of them on the kernel products' paths; its
spares add 1.6 and 9.0 uW. In release 1.2 the grade's logic cells leaked
223 uW at SS with 11.2% SLVT. The window table below is release 2.0's. The own
power split gives the cells' leakage at TT with the state probabilities of
each window of the workload run, apart from the SRAMs' 0.90 mW*:

=================== =========== ===========
Window              1.0 GHz TT  1.2 GHz TT
=================== =========== ===========
throughput window   9.8 uW      70.6 uW
load window         14.9 uW     107.0 uW
whole workload run  13.5 uW     97.8 uW
=================== =========== ===========

The workload's state probabilities give about one and a half times the
timer's figure at TT. The SRAMs have a typical view only, so their leakage
at SS is not known and the typical figure stands in. In the grade, the 168
SLVT spares of the east modules leak 8.4 uW at SS.

Compact derivative
------------------

The compact derivative is the 1.0 GHz channel for the 172.8 x 86.4 um slot
of a denser data-path die, built with ``make GRADE=compact``. Its function,
ports, register map, resets, scan chains (lengths and inversion), clocks
and port budgets are those of the 1.0 GHz block, and its error row sits in
the kit's 128-word macro. Its views carry the cell name
``bpc_channel_compact`` (section Views) and are committed in
``views/compact/`` with its layout picture. Place one or the other macro
in a stripe, never both. Figures come from the derivative's layout at
commit ``667ff1d``, signed off in run 35. Those marked * rest on the SRAMs'
typical-only view.

Slot and pins
~~~~~~~~~~~~~

The macro is a 2:1 rectangle, 172.8 x 86.4 um (14,930 um2), with its long
edges north and south. Place it in R0, as the 1.0 GHz block. Its pins are
on the same edges and layers, in the same order along each edge, with their
places scaled to the shorter edges:

========== ============================ ====== ====== ========================
Edge       Pins                         Layer  Count  Span along the edge
========== ============================ ====== ====== ========================
west       ``cov_*``                    M4     82     y 21.47 to 68.46 um
east       ``dose_*``                   M4     42     y 33.37 to 42.78 um
south      ``clk``, ``rst_n``,          M5     101    x 5.20 to 167.68 um
           ``rclk``, ``rrst_n``,
           ``reg_*``, ``scan_*``,
           ``test_mode``
========== ============================ ====== ====== ========================

The supply pins are M9 straps, as in the 1.0 GHz block. The macros inside
are placed as the plan's section Compact derivative gives: the four line
banks along the north edge in its west half, the calibration pair on the
south edge from x 109.8 to 145.2 um, and the error row in the north-east
corner.

Power
~~~~~

============================= ========================= ============ =============
Window                        Source                    Derivative   1.0 GHz block
============================= ========================= ============ =============
throughput window (stream)    sign-off power check      43.943 mW*   43.934 mW*
calibration load (stream      own power split, with the 23.064 mW*   23.132 mW*
idle)                         21 mW SRAM allowance                   (sign-off)
whole workload run            own power split, with the 25.547 mW*   25.591 mW*
                              allowance                              (sign-off)
============================= ========================= ============ =============

The derivative's limits fix its power window, so the sign-off command
judges only the stream there. The idle and whole-run figures are the own
power split's (``make GRADE=compact report-power-window-load`` and
``report-power-split``), which read 0.13 mW above the sign-off command in
the stream window. The static IR drop on the worst rail is 1.43%* of the
supply (10.0 mV), so the chip's grid may drop at most 1.57% of the 3%. The
derivative uses no SLVT cells (74.9% RVT, 25.1% LVT).

Clocks
~~~~~~

The derivative's tree is built with its skew bounded at 30 ps. Balance the
chip's clock to its mean register arrival:

========== ====================== ======================
Corner     ``clk`` mean (range)   ``rclk`` mean (range)
========== ====================== ======================
SS         244 (231-262) ps       77 (76-78) ps
TT         172 (162-186) ps       55 (53-55) ps
FF         131 (122-142) ps       42 (40-43) ps
========== ====================== ======================

The sign-off command's mean arrival at SS is 257 ps, with the BUFx4 driver
in front of the pin, and every port register of ``clk`` lies within
18.1 ps of that mean.

Port budgets
~~~~~~~~~~~~

The chip's side of each budget is that of the 1.0 GHz block. The macro's
spare time at SS, by the derivative's SS model (``make GRADE=compact
check-views``):

================== ====== =============================================
Ports              Dir    Spare at SS
================== ====== =============================================
``cov_valid``,     in     120 ps (1.0 GHz block: 155 ps)
``cov_data``
``cov_ready``      out    186 ps (233 ps)
``dose_ready``     in     142 ps (177 ps)
``dose_valid``,    out    133 ps (157 ps)
``dose_data``
``reg_*``          in/out 5.43 ns in, 5.75 ns out
================== ====== =============================================

The later tree takes 24 to 47 ps of each spare against the 1.0 GHz block.
Sign-off reads +22.9 ps of setup at SS (the deconvolution's product stage)
and +9.3 ps of hold at FF, against the 1.0 GHz block's +31.8 and +10.2 ps.

Spare cells
-----------

Both grades hold 592 spare cells and 54 tie cells in their base layers, so
that a functional fix found after the chip's base masks are made needs new
metal masks only. The spares are unconnected logic with every input on a
tie-low cell, so they change no function, timing arc or pin. The pictures
of the 1.0 GHz block and of the grade mark each spare with a white dot, and
the grade's spares stand at the same points of the plan.

.. image:: layout.png
   :alt: Layout of the 1.0 GHz block with its spare cells marked

.. image:: layout_1200.png
   :alt: Layout of the 1.2 GHz grade with its spare cells marked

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

Revision 1 (releases 1.3 and 1.3.1)
------------------------------------

Release 2.0 keeps revision 1's register map and function. Its RTL holds the
``BLANK`` register at ``0x003``, which sets the dose of every beat to 0 while
the stream keeps running, and ``INFO.REV`` reads 1, as in releases 1.3 and
1.3.1. Releases 1.0 to 1.2 read ``REV`` as 0, so read ``INFO`` before you
write ``BLANK``. The register and the switch point of a write against the
running stream are specified in the interface description, sections
Register map, Revisions and Blanking.

Release 2.0 is built anew from its RTL, not made in metal only on release
1.3.1's base layers, so a chip that takes it needs a full mask set. Its
outline, pins and abstract are those of release 1.3.1. Its timing models,
SDC files and scan chain description are new, so read them, time the chip
again and generate the scan patterns again. Release 1.3.1 is rebuilt from
its own commit, ``d18986d``, whose layouts equal the release's.
