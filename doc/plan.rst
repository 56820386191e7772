BPC rasterizer channel specification
====================================

The BPC rasterizer channel (``bpc_channel``) turns exact-area coverage for one
1,024-column stripe of the beam field into 4-bit dose levels for the
blanking-array serializer. Each output pixel is resampled at its beamlet's
placement offset, deblurred by its beamlet's 3x3 kernel and quantized with
error diffusion. The block is one flat hard macro on ASAP7 at 1.0 GHz with
seven ``fakeram_256x64`` macros, and is also built as a 1.2 GHz speed grade
(see `Speed grades`_). Sixteen channels sit side by side on the
data-path ASIC.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench follow. The ports and registers are given in the
interface description (``doc/interface.rst``).

Stream format
-------------

The block has one sizing parameter, ``LANES``, the band height in lines. It is
10. The requirements plan 8 and accept 6 to 10 after trial synthesis, and the
lane count is chosen to come nearest the first estimate of 50,000 cells. The
first synthesis gave 16,000 cells at 6 lanes, 20,000 at 8 and 24,400 at 10, so
even 10 lanes stay at about half of that estimate (see the run record of the
first synthesis). The planned size was then corrected to 25,000 cells at 10
lanes, with 1.5 times that as the ceiling. At 10 lanes the channel writes one
pixel per lane per cycle, 10 Gpixel/s.

A band is ``LANES`` lines of 1,024 columns. The coverage stream brings one
column of a band per transfer, in column order 0 to 1023, and bands follow each
other with no marker. The block counts transfers from core reset, so transfer
``n`` carries column ``n mod 1024`` of band ``n div 1024``. Lane ``i`` of band
``k`` is line ``LANES*k + i`` of the stripe. ``cov_data`` carries lane ``i`` in
bits ``8i+7:8i`` as unsigned coverage, 0 to 255.

The dose stream carries one column per beat. Output lines trail input lines by
four, so the beat for column ``c`` of band ``k`` holds lines ``LANES*k - 4``
to ``LANES*k + LANES - 5``, lane ``i`` in bits ``4i+3:4i``.

Frames
------

A frame is a run of whole bands. The first band after core reset starts a
frame, and so does the first band whose column 0 is transferred after a frame
command (``CONTROL.FRAME``). A frame-start band reads the previous band's stored
coverage lines, stored resampled lines and stored error row as zero. The macros
are not cleared. The zeroing follows the band that each column belongs to, so a
frame-start flag travels with every column through the pipeline.

Because output lines trail input by four and output columns trail input by
``F`` columns (see `Column lag`_), the upstream ends every frame with one band
of zero coverage, and the next band (the next frame's first, or another zero
band) pushes out the last ``F`` columns. The output beats of a frame's last
band therefore carry that frame's last four lines in lanes 0 to 3. The beats of
the first band of a frame carry, in lanes 0 to 3, lines above the frame.

Above a frame's first line only coverage is zero. Resampled lines -3 to -1
and output lines -4 to -1 of the frame are computed from it by the function
below, like any other line, and the errors of output line -1 diffuse into
line 0. They are not zero in general, because positive y offsets reach
coverage line 0 from resampled line -2, and the kernel reaches resampled
line -1 from output line 0. Taking the stored lines and errors of a
frame-start band as zero gives exactly this result, because resampled lines
-5 and -4 read only coverage lines -7 to -1, and output line -5 and every
error above it then come out zero. For example, with full coverage from
line 0, ``oy`` = +16, ``C`` = 64, ``E`` = -8 and ``K`` = 0, resampled line -1
is 1020, and ``dec`` of an inner pixel of line 0 is 510 where a reading with
zero resampled samples above the frame would give 638. The testbench compares
these lines bit for bit.

Function
--------

Every sample outside the stripe (column below 0 or above 1023) is zero. Let
``cov(x, y)`` be coverage at column ``x`` and line ``y``, ``res(x, y)`` the
resampled value, ``dec(x, y)`` the deconvolved value and ``err(x, y)`` the
diffusion error. All shifts of signed values are arithmetic (toward minus
infinity).

Calibration
~~~~~~~~~~~

Beamlet ``b`` covers columns ``4b`` to ``4b+3``, so column ``x`` uses
calibration word ``b = x >> 2``. The word holds the offsets ``ox`` and ``oy``
(signed 7-bit, in 1/16 pixel) and the kernel coefficients ``C`` (center),
``E`` (edge) and ``K`` (corner), signed 8-bit in 1/64 units. The layout of the
word is in the interface description.

Each offset is saturated to -32 to +32 before use. Its integer part is
``i = o >> 4`` (-2 to +2) and its fraction ``f = o & 15``.

Every pixel is processed with one calibration word. Line ``y`` takes the
calibration set of the band that resamples it (see `Band boundaries`_), and
both ``res(x, y)`` and ``dec(x, y)`` use word ``x >> 2`` of that set. A set
changes only at a swap, so this matters only in the band that takes a swap.

Placement resampler
~~~~~~~~~~~~~~~~~~~

With ``ix, fx`` from ``ox`` and ``iy, fy`` from ``oy`` of column ``x``'s
beamlet::

    a = cov(x+ix,   y+iy)      b = cov(x+ix+1, y+iy)
    c = cov(x+ix,   y+iy+1)    d = cov(x+ix+1, y+iy+1)
    s = a*(16-fx)*(16-fy) + b*fx*(16-fy) + c*(16-fx)*fy + d*fx*fy
    res(x, y) = (s + 32) >> 6

``res`` is 0 to 1020, in quarter coverage units. The offsets reach two pixels,
so ``res(x, y)`` reads columns ``x-2`` to ``x+3`` and lines ``y-2`` to ``y+3``.

Blur deconvolution
~~~~~~~~~~~~~~~~~~

With ``C``, ``E`` and ``K`` of column ``x``'s own beamlet::

    v = C*res(x, y)
      + E*(res(x-1, y) + res(x+1, y) + res(x, y-1) + res(x, y+1))
      + K*(res(x-1, y-1) + res(x+1, y-1) + res(x-1, y+1) + res(x+1, y+1))
    dec(x, y) = min(max((v + 32) >> 6, 0), 1023)

``res`` outside the stripe is zero. Note that the neighbours ``res(x-1, .)``
and ``res(x+1, .)`` were resampled with their own beamlets' offsets, while the
coefficients are always those of column ``x``.

Error-diffusion quantizer
~~~~~~~~~~~~~~~~~~~~~~~~~

Half of a pixel's error goes to its right neighbour and a quarter to each of
the pixels below and below-right. A pixel therefore takes::

    q = dec(x, y) + (err(x-1, y) >> 1) + (err(x, y-1) >> 2) + (err(x-1, y-1) >> 2)
    level(x, y) = min(max((q + 32) >> 6, 0), 15)
    err(x, y)   = min(max(q - 64*level(x, y), -32), 31)

The dose of the pixel is ``level``. ``err`` of a column outside the stripe is
zero. The upper error limit is part of the function. Without it the error in a
saturated area grows without bound, since a run of 1023 adds 63 a pixel. With
every stored error in range, ``q`` is never below -32, so the lower limits of
``level`` and ``err`` never act, and an implementation may leave them out.

Band boundaries
~~~~~~~~~~~~~~~

The window sees only the current band and what the macros keep of the previous
one. With ``B = LANES``, band ``k`` receives coverage lines ``Bk`` to
``Bk+B-1``, computes resampled lines ``Bk-3`` to ``Bk+B-4`` and emits output
lines ``Bk-4`` to ``Bk+B-5``. For this it uses, from the previous band:

- coverage lines ``Bk-5`` to ``Bk-1``,
- resampled lines ``Bk-5`` and ``Bk-4``,
- ``err(x, Bk-5)``, the error row of the previous band's last output line.

In a frame-start band all three read as zero. Otherwise they are exactly the
values that the previous band received or computed. Lines below the band's
last coverage line are never read.

Output line ``Bk-4`` (lane 0) was resampled in band ``k-1``, so its
deconvolution takes the coefficients of band ``k-1``'s calibration set. Every
other output line of band ``k`` takes band ``k``'s set. In the band that
takes a swap the two sets differ. For example, with coverage 0 below column
100 and 255 from there on, an old set with ``ox`` = 0 and ``C`` = 64 and a new
set with ``ox`` = +16 and ``C`` = 32 (``E`` = ``K`` = 0 in both), ``dec`` of line
``Bk-4`` at columns 99 and 100 is 0 and 1020, as in the old set. Taking the
new coefficients there would give 0 and 510, which belongs to neither set.

Pipeline
--------

Data flows west to east through these units, each one module:

==================== ===================== ==============================================
Unit                 Module                Work
==================== ===================== ==============================================
Flow control         ``bpc_flow_ctrl``     ready register, ``cov_ready``, advance register
                                           and its copies
Line buffer          ``bpc_line_buffer``   four column banks and the error row, their
                                           schedules and capture registers
Window               ``bpc_window``        coverage window of ``B+5`` lines by 6 columns,
                                           resampled window of ``B+2`` lines by 3 columns
Calibration store    ``bpc_cal_store``     active and shadow macros, swap, capture and
                                           fan-out registers
Resampler            ``bpc_resampler``     one a lane, bilinear interpolation
Deconvolution        ``bpc_deconv``        one a lane, 3x3 kernel
Quantizer            ``bpc_quantizer``     one a lane, lane skew and error diffusion
Dose output          ``bpc_dose_out``      deskew and output register
Register block       ``bpc_regs``          ``rclk`` front end, handshake crossing,
                                           core-side registers
==================== ===================== ==============================================

The wrappers ``bpc_sram_256x64``, ``bpc_clock_gate``, ``bpc_sync`` and
``bpc_reset_sync`` hold the macro, the ICG cell, the two-flop synchronizer and
the reset synchronizer.

Advance
~~~~~~~

The pipeline moves as a whole, one column per advance. A transfer on the
coverage port in cycle ``t`` sets the advance register, and in cycle ``t+1``
the advance enables every pipeline register, the diffusion carry and the macro
enables. So each transfer gives exactly one advance, one cycle later, and
pipeline state depends only on the sequence of transfers, never on their
timing.

Column lag
~~~~~~~~~~

The resampler runs three columns behind the input, since ``res(x, .)`` reads
column ``x+3``. The deconvolution runs one column plus the resampler's stages
behind the resampler, because it reads ``res(x+1, .)``. Lane ``i`` of the
quantizer works on a column one advance after lane ``i-1``, which is when lane
``i-1``'s error for that column exists, and the dose output removes that skew.

The beat for stream column ``j`` (``j = 1024k + c``) is loaded into the output
register at the advance of transfer ``j + F``, with ``F = 21``. After core
reset the first ``F`` transfers give no beat, and every later transfer gives
exactly one. A band's last ``F`` beats are pushed out by the first ``F``
columns of the next band.

The 21 advances are three columns of look-ahead for the resampler, three
resampler stages, one column of look-ahead for the deconvolution, three
deconvolution stages, ``LANES`` quantizer stages for the lane skew and the
diffusion loop, and the output register, so ``F = 11 + LANES``.

Flow control
~~~~~~~~~~~~

``dose_ready`` is registered at the east edge (``ready_q``). ``cov_ready`` is
``ready_q`` ANDed with the synchronized core reset, so it falls at the second
``clk`` edge after ``rst_n`` falls, and a transfer takes place in a cycle in
which ``cov_valid`` and ``cov_ready`` are both high. ``dose_valid`` is a
register loaded every cycle with the advance bit and the last stage's valid
bit, and cleared one edge after ``cov_ready`` falls. A beat
is transferred in every cycle in which ``dose_valid`` is high, whatever
``dose_ready`` is.

When ``dose_ready`` falls in cycle ``t``, ``ready_q`` is low from ``t+1``, so
the last transfer is in ``t``, its advance in ``t+1`` and its beat in ``t+2``.
Beats can therefore appear in cycles ``t``, ``t+1`` and ``t+2`` and never later,
which is the serializer's limit of three. No register may be added on the path
from ``dose_ready`` through ``cov_ready`` to the advance register, and the
block keeps no elastic storage.

The advance register is duplicated, one copy a region (window and line
buffer, calibration store, resampler, deconvolution, quantizer, dose output),
and each copy drives its region's clock-gate enables. A macro must see its
enable in the cycle that ends with the advance, so the macro enable registers
load the transfer bit, gated by the access schedule, at the same edge as the
advance copies. The enable of every clock gate is the region's advance copy ORed with the region's
copy of the synchronized core reset, because registers reset synchronously and
a gated register must see a clock edge during reset.

Only pipeline register groups sit behind advance-enabled clock gates. The
ready register, the advance copies, ``dose_valid``, the macro enable registers
and the register block clock every cycle or on their own enables. The input
register loads on a transfer. The port registers (ready, input and output) use
load-enable multiplexers rather than clock gates and are placed at their pins,
so that their clock arrives near the mean arrival that the port budgets count
from.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Content
     - Access
   * - ``u_bank0`` to ``u_bank3``
     - previous band, column ``c`` in bank ``c mod 4`` at word ``c >> 2``:
       five coverage lines (40 bits) and two resampled lines (20 bits)
     - one read and one write every four columns
   * - ``u_error_row``
     - previous band's last-line errors, eight columns of 6 bits a word at
       word ``c >> 3``
     - one read and one write every eight columns
   * - ``u_cal0``, ``u_cal1``
     - calibration, one active and one shadow
     - active read once a column, shadow through the register port

A single-port macro cannot read and write in one cycle. Each advance reads the
record of one column and writes the record of an earlier column, and the
distance between the two is not a multiple of four, so the two accesses always
fall in different banks. The coverage part of a record exists as the column
enters and the resampled part only after the resampler, so the coverage part is
delayed to meet it, and each record holds exactly one column. Each advance reads column ``n+2``'s record and writes column ``n-8``'s,
a distance of ten. The extra column over the least distance gives the write
data its own register beside the banks. The error row reads and writes on
different phases of the column count modulo eight. It stores 6-bit errors,
but lane 0 takes only a quarter of each, so only the upper four bits of a
stored error are read.

Every macro input is driven straight from a register, through the test
multiplexer of the section `Memory built-in self-test`_, and every read goes into
a capture register beside the macros. The four banks share one capture
register behind a multiplexer with a registered bank select.

Each macro takes ``clk`` through a clock gate of its own (``u_clock_gate`` in
``bpc_sram_256x64``). The gate's enable is the macro enable register that also
drives ``ce_in``, so a macro sees a clock edge only in a cycle in which it is
read or written. A macro enable register is set only by a transfer or by a
register-port access to the shadow calibration macro, so stalls, input gaps
and an idle stream give the macros no clock edge.

The read path relies on one property of the macro: read data holds from the
edge of the read until the macro's next clock edge. Each read is therefore
captured straight from the macro's read data at or before that edge, as
follows (transfer ``n`` is the transfer that sets the macro enable):

======================== ======================== ========================= ==========================
Read                     Read edge                Captured at               Next edge of that macro,
                                                                            at the earliest
======================== ======================== ========================= ==========================
bank record, column      advance of transfer      next advance, into        advance of transfer
``n+2``                  ``n``                    ``bank_capture_q``        ``n+2`` (a write)
error row word ``w``     advance of transfer      next advance, into        advance of transfer
                         ``8w+8``                 ``error_shift_q``         ``8w+13`` (a write)
calibration word,        advance of transfer      next advance, into        advance of transfer
pipeline                 ``n``                    ``capture_q`` and         ``n+1``
                                                  ``lane0_capture_q``, when
                                                  the word is new
calibration word,        end of the cycle after   next ``clk`` edge, into   the next register-port
register port            the access's first step  ``port_capture_q``        access
======================== ======================== ========================= ==========================

A capture at the same edge as the macro's next edge takes the data of the
earlier read. Writes take place only on an advance, so a stall never repeats
a write.

The kit's simulation model of ``fakeram_256x64`` ORs each write into the old
word, so the project's own model (``rtl/fakeram_256x64_model.v``) replaces the
word on a write, starts unknown, and drives unknown read data after a write
and after an edge with ``ce_in`` low. It stands behind ``bpc_sram_256x64`` in
every simulation, so a clock gate that opens when its macro is not accessed
spoils the read data and fails the testbench.

Calibration store
-----------------

The active macro is read once a column, two columns ahead of the resampler.
The word is captured next to the macro and copied into a register in each
lane's resampler before use, so no single register drives every lane's
multipliers. The coefficients are used later, at the deconvolution, so they
pass through a delay equal to the distance between the resampler and the
deconvolution before each lane's deconvolution copies them. The macro select is registered
with each pipeline read, and register-port reads of the shadow macro have
their own capture register.

A word serves the four columns of its beamlet, so the capture register loads
only at the advance that brings a new word (of a transfer in column phase 2),
and the lane copies one advance later. The resampler and the deconvolution
are four advances apart, one beamlet, so the delay is a register that keeps
the previous beamlet's word.

The read of column ``c`` of band ``k`` is made at the advance of transfer
``1024k + c + 1``. A swap request (``CONTROL.SWAP``) is taken at the next
band-boundary read, the read of column 0, so every column of a band reads
the same macro for its offsets and for the coefficients of lanes 1 to
``B-1``.

Lane 0's deconvolution needs the previous band's set (see `Band
boundaries`_), which after a swap is in the other macro. In the band that
takes a swap, every column is therefore read from both macros at the same
word. The old macro's coefficients pass through a capture register and a
delay of their own to lane 0's deconvolution, which takes
them in place of the new ones while the select bit that travels with the
read is set. In every other band this path carries the active macro's
coefficients. The swap counts as done for the register port
(``STATUS.SWAP_PENDING`` falls and ``STATUS.ACTIVE`` toggles) at the first
advance after the band's last dual read, the read of column 1023 made at the
advance of transfer ``1024(k+1)``. Until then the old macro is still read, so
the register port must not reach it. A calibration access made while a swap
is pending is acknowledged at once, has no effect and sets the sticky
``STATUS.CAL_ERROR`` bit, so an idle stream can never hold the register port.

The active macro is read once a column, so its clock gate closes only in
stalls, input gaps and while the stream is idle. The shadow macro is clocked
only for register-port accesses, and in the band that takes a swap for the
dual reads of the old macro. Because the register port is refused from the
swap request until the first advance after the last dual read, and that
advance captures the last dual read, a register-port access never gives a
clock edge to a macro whose pipeline read is still to be captured.

Clocks and resets
-----------------

========== ========= =========================================================
Clock      Period    Clocks
========== ========= =========================================================
``clk``    1.0 ns    everything but the register block's front end
``rclk``   10 ns     register block front end, asynchronous to ``clk``
========== ========= =========================================================

A register access crosses with a four-phase level handshake through two-flop
synchronizers (``bpc_sync``). Address, data and direction are held stable
across it. The front end raises its request only while its synchronized
acknowledge is low, and the core copies address, data and direction when it
takes a request and completes every access within a fixed number of cycles.

Each reset pin is taken into its own domain by ``bpc_reset_sync``. Two flops
with an asynchronous clear release it at the second clock edge after the pin
rises, and two plain flops behind them delay both edges by two more, so the
reset that the logic sees is asserted and released at clock edges and is
timed like any other signal. All other registers reset synchronously, because
ASAP7's scan flops have no reset pin. An asynchronous assertion must never
reach synchronous reset logic, since it would arrive at the registers of one
access on either side of a clock edge. A request flop could then miss the
reset while address flops take it, and the core would write a wrong word. A
third synchronizer carries the core reset into the ``rclk`` domain, where it
holds back an acknowledge that was still crossing when the core reset began. The outcomes of a reset of one domain alone are
given in the interface description. In short, a core reset empties the
pipeline and leaves the register front end waiting, and a register reset
leaves the stream running.

A core reset clears the macro enable registers, so no macro sees a clock
edge during it and every macro keeps its contents. The capture registers
load during the reset like every other gated register, and what they take
belongs to no column that gives a beat.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked through its own clock gate on a branch of its own,
scheduled ahead of the registers that launch into it (from release 2.3).
The macro's view asks for 50 ps of hold at every corner, the clock carries
8 ps of hold uncertainty, and a register's clock-to-output at FF is about
36 ps, so an SRAM clocked at the registers' depth needs a chain of hold
buffers on every input. The inputs have hundreds of picoseconds of setup
slack and the read side 218 ps of clock-to-output, so the SRAM clock can
move earlier without cost to either.

The clock lead of an SRAM is the early clock arrival at FF of the registers that
launch into its timed inputs less the late arrival at its clock pin, with
the common path's credit, least over the inputs. The need is the clock lead at
which the worst input keeps the 5 ps hold repair margin without a hold
buffer. It was planned from release 2.2's layouts, in which every SRAM
lagged its launch registers, by moving each SRAM clock alone
(``flow/sram_lead_plan.txt``, written by ``scripts/sram_lead_plan.py``).
``make check-sram-lead`` holds every SRAM's lead in a routed layout to its
need. The SRAM view is typical only, so every figure that rests on it is
an estimate.

The tree stage builds the register tree without the SRAM gates. For each
SRAM it then walks from the nearest leaf-feeding buffer up to the clock
port and hangs the branch on the deepest net at which, in the stage's
placement estimates, the worst input keeps 15 ps of hold slack without a
hold buffer and the clock lead exceeds the need by 10 ps. Above the leaf level a
BUFx12 beside the net's driver feeds a trunk to the gate, which stands
beside the macro's own BUFx12 at the clock pin. A trunk that misses the
target at the normal width is routed at twice the width and spacing. The
final layouts read the clock lead 7 to 12 ps below the tree stage's figure.

Release 2.3's branches and leads at FF (``make check-sram-lead``, run 46),
in ps. The branch leaves the tree at the clock port's net (port), at the
root buffer's net (root) or one level below it (depth 2); a trunk marked w
is routed wide.

================ ====================== ====================== ======================
SRAM             1.0 GHz: need, lead    grade: need, lead      derivative: need,
                 (branch)               (branch)               lead (branch)
================ ====================== ====================== ======================
``u_cal0``       6.6, 20.7 (root)       18.1, 40.1 (port)      4.7, 14.6 (depth 2)
``u_cal1``       4.2, 13.8 (root w)     16.1, 33.8 (port)      8.8, 27.9 (root)
``u_bank0``      16.7, 22.9 (port w)    16.2, 19.1 (port w)    7.2, 39.3 (port)
``u_bank1``      -4.3, 32.8 (port)      16.7, 27.4 (port w)    -6.0, 6.6 (depth 2 w)
``u_bank2``      -3.6, 10.5 (root w)    18.0, 28.4 (port w)    -3.8, 7.1 (depth 2 w)
``u_bank3``      6.7, 13.2 (root w)     18.2, 31.9 (port)      6.8, 28.1 (root)
``u_error_row``  8.2, 27.9 (port w)     8.4, 25.4 (port w)     10.3, 24.7 (root w)
================ ====================== ====================== ======================

Setup left at SS on release 2.3's layouts (``make report-sram-setup``,
run 42), in ps: into the SRAM's inputs, into its gate's enable and on its
read side, the least of each.

================ ==================== ==================== ====================
SRAM             1.0 GHz              1.2 GHz grade        derivative
================ ==================== ==================== ====================
``u_cal0``       621 / 569 / 578      411 / 310 / 464      606 / 592 / 524
``u_cal1``       604 / 497 / 563      397 / 319 / 452      598 / 490 / 606
``u_bank0``      460 / 536 / 639      425 / 344 / 457      478 / 424 / 671
``u_bank1``      452 / 528 / 653      336 / 340 / 468      570 / 552 / 604
``u_bank2``      503 / 565 / 663      333 / 363 / 517      539 / 575 / 657
``u_bank3``      496 / 613 / 668      326 / 226 / 523      488 / 487 / 694
``u_error_row``  586 / 472 / 701      418 / 321 / 532      616 / 543 / 674
================ ==================== ==================== ====================

The least is 326 ps into an SRAM's inputs and 226 ps into a gate's enable,
both at the grade's ``u_bank3``, so setup does not bound the schedule.

Test
----

Every register is a scan flop except the reset synchronizers, which
``test_mode`` bypasses. There are eight chains, seven on ``clk`` and one on
``rclk``, so no chain crosses a domain, and none ends on a synchronizer's first
stage. The flow swaps flops for scan flops after the floorplan and stitches the
chains by location after global placement. Every clock gate's test enable is
``scan_en``, the macros' gates included. In the functional mode ``scan_en`` and
``test_mode`` are 0, and in the shift mode both are 1, with both clocks at
100 MHz.

In the shift mode every macro is clocked in every cycle with whatever enable,
write enable and address the chains hold, so the macros' contents are lost.
Load the calibration store again after scan.

Memory built-in self-test
-------------------------

Revision 3 (release 3.0) adds a memory built-in self-test (MBIST) that writes
and reads every word of all seven macros at the core clock. Scan reaches the
logic around the macros, but only the test reaches their arrays: a stuck bit
or a decoder fault in a line bank, the error row or a calibration macro would
otherwise pass production test and show only as wrong doses. The test is
started and read through the register port (``MBIST``, ``0x008``, in the
interface description). It runs in the functional mode; no mode is added.

Algorithm
~~~~~~~~~

March C-, ten operations a word, one operation a ``clk`` cycle, run twice,
first on the solid background and then on the alternating one. Every element
runs over every word of every macro before the next element starts:

======= =========== ============== ===========================================
Element Direction   Operations     Pass
======= =========== ============== ===========================================
0       up          w0             writes the background
1       up          r0, w1         reads it, writes its inverse
2       up          r1, w0         reads the inverse, writes the background
3       down        r0, w1
4       down        r1, w0
5       up          r0             last read
======= =========== ============== ===========================================

"0" is the background word and "1" its inverse. On the solid background
(background 0) "0" is all zeros and "1" all ones. On the alternating
background (background 1) "0" is ``0x5555_5555_5555_5555`` (even bits 1, odd
bits 0) and "1" is ``0xAAAA_AAAA_AAAA_AAAA``. Up runs from word 0 to word 255,
down from 255 to 0. Each read compares all 64 bits with the word that the
element expects, so the unused bits of every macro are tested too.

All seven macros run in parallel from one sequence of 2 x 10 x 256 = 5,120
operations. Each macro is tested over its own depth: the compact derivative's
128-word error row (``fakeram7_128x64``) takes only the operations on words 0
to 127, since its address 128 would reach word 0, and is idle on the others.
The order of its words within each element is still March C-'s.

The test finds every stuck-at cell, every transition fault, every
address-decoder fault of the kinds March C- covers (a word reached by no
address, an address that reaches two words, two addresses that reach one
word) and every coupling fault between two cells of different words, on the
bits of each background. The alternating background adds faults between
neighbouring bits of one word that the solid background writes alike.

Structure
~~~~~~~~~

One controller, ``bpc_mbist`` (instance ``u_mbist``), in the ``clk`` domain
holds the background, the element, the operation within the element and the
word address, and registers each operation into five outputs sent to every
macro: enable, write enable, an 8-bit address, the data bit ("0" or "1") and
the background. Each macro wrapper (``bpc_sram_256x64``, ``bpc_sram_128x64``)
has, beside its macro:

* a test select register and a stage that registers the controller's
  operation;
* a multiplexer in front of ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``
  whose select is the test select register: the stream's registers while the
  select is 0, the test stage while it is 1. The test stage forms the 64-bit
  write word from the data bit and the background;
* a compare that, in the cycle after a test read, compares the read data with
  the expected word and loads one fail register. The read data enter the
  compare through AND gates that the test select opens, so that the stream's
  reads do not toggle the compare;
* a clock gate of its own for the test registers, enabled by the controller's
  select, the wrapper's own select register or the unit's region reset
  (which a core reset and the test assert), so the test registers see no
  edge in the stream and take the controller's reset values from any start
  state.

Each macro's clock gate is enabled by the multiplexed ``ce_in``, so the gate's
enable still comes from a register through the static select, and the macro
is clocked only on a test access while the test runs and only on a stream
access otherwise.

The controller's registers sit behind a clock gate of their own, enabled
while the test runs, in the cycle of a start and during core reset; like
every other gate's in the block, its enable is ORed with the synchronized
core reset, so every test register and the select take their reset values
from any power-up state and after scan. The controller returns its running
flag to the register block and to the flow control, and takes the seven fail
registers through a register stage of its own. A four-stage delay line of the
address, element and background of each operation meets the fail bits of the
same operation, so the first miscompare is recorded with its own address.

Every path of the test is a single-cycle path. The long wires, from the
controller to the macros on the north edge, the north-east corner and the
south edge, have a register at both ends: the controller's operation
registers and the wrappers' test stages going out, the wrappers' fail
registers and the controller's input stage coming back.

Timing
~~~~~~

The start write acts in the first step of its access (as every write does),
and the controller sets ``RUNNING`` at the next ``clk`` edge, called edge
``S`` here. Operation ``k`` (0 to 5,119) is registered at edge ``S+1+k``,
reaches the wrapper stages one edge later and the macros at edge ``S+3+k``.
A read's compare loads the wrapper's fail register at edge ``S+4+k`` and the
controller's input stage at ``S+5+k``. The last operation is a read, so
``DONE`` sets and ``RUNNING`` clears at edge ``S+5,125``, with ``PASS``, the
fail bits and the first miscompare final at the same edge. The test takes
5,125 ``clk`` cycles from ``RUNNING`` to ``DONE``: 5,120 operations and five
cycles of the pipeline, 5.1 us at 1.0 GHz and 4.3 us in the 1.2 GHz grade.

The flow control copies ``RUNNING`` into a register of its own one edge after
the controller. From edge ``S+1`` until edge ``S+5,126`` that copy holds the
pipeline exactly as a core reset does: ``cov_ready`` is low for 5,125 cycles,
``dose_valid`` falls at edge ``S+2``, the region reset copies clear the
pipeline and the macro enables, and the column count goes to 0. The wrappers'
select registers follow the controller's select one edge later, at ``S+1``
and ``S+5,126``. The register block refuses calibration accesses from edge
``S`` until the calibration store's region reset copy releases at edge
``S+5,127``, so it never accepts an access that the held store would drop.

Floorplan
~~~~~~~~~

``u_mbist`` stands near the centroid of the seven macros. Each wrapper's test
stage, select, multiplexer and compare stand beside its macro's pins. Every
macro input now passes a multiplexer after its register, which adds to the
setup path into the macro and to its bare hold slack; the SRAM clock lead plan
is made again from revision 3's first routed layouts by the method of the
section `SRAM clocks`_.

What the test destroys
~~~~~~~~~~~~~~~~~~~~~~

The test overwrites every word of all seven macros and leaves the
alternating background's word, ``0x5555_5555_5555_5555``, in every word it
tests. A start empties the pipeline
and sets the column count to 0 as a core reset does, and clears
``SWAP_PENDING`` and ``FRAME_PENDING`` and selects ``u_cal0`` as active; the
calibration sets are lost. ``BLANK``, ``CAL_ERROR``, the staging register and
the register front end keep their state. After ``DONE`` the next band starts
a frame, and a calibration load and a swap are needed before doses are valid,
as after a core reset. A core reset in mid-test stops the test, clears its
status and leaves the macros' contents undefined.

Floorplan
---------

The outline is a 2:1 rectangle with the long edges north and south, matching
the channel's stripe. It is sized at 54% utilization from the cell area after
the scan swap with the SRAM hold buffers counted, and frozen at RTL freeze.

The first estimate, before synthesis, was 6,500 um2 of cells after the tree
and repair, about 500 um2 more for scan flops and 1,000 hold buffers on the
SRAM inputs, and 4,916 um2 of macros (seven of 16.72 by 42.0 um). At 54% this
gives 22,000 um2 of core, about 210 by 105 um. The frozen outline is stated in
the section `Frozen outline`_.

===================================== ==========================================
Object                                Place
===================================== ==========================================
``u_bank0`` to ``u_bank3``            a row along the north edge over the window
                                      and resampler, flush with the core edge
``u_error_row``                       north edge over the quantizer
``u_cal0``, ``u_cal1``                south edge under the resampler and
                                      deconvolution
``cov_`` pins, input and advance      west edge
registers
``dose_`` pins, ready and output      east edge
registers
``reg_``, ``scan_``, ``test_mode``,   south edge
``rclk``, ``rrst_n``, ``clk``,
``rst_n``
===================================== ==========================================

Macros stay in R0 or MY, so their M4 pins stay on a vertical edge, and the pin
edge faces open core with a wider halo than the other edges. Signals route on
M1 to M7. The power grid has M1 and M2 rails, M5 straps that also reach the
macros' M4 supply pins, and an M8 and M9 mesh with the block's supply pins on
M9. RVT and LVT cells are free, and SLVT stays under 28% of cells.

Frozen outline
~~~~~~~~~~~~~~

The outline was frozen with the RTL at commit ``5b48916``. The netlist at
10 lanes holds 3,921.5 um2 of cells once every flop is counted as its scan
flop, 1,000 hold buffers (BUFx2) add 72.9 um2, and the seven macros take
4,915.7 um2. At 54% that asks for 16,500 um2 of core. The core edges sit on
a common step of rows and M4 tracks so that the macros' pins land on
tracks, which rounds the core up:

============ ==========================================
Item         Size
============ ==========================================
die          190.080 x 95.040 um (18,065 um2), 2:1
core         185.760 x 90.720 um (16,852 um2), 2.16 um
             inside the die on every side
utilization  52.9% as sized, 54.8% after the tree,
             repair and routing (cells, taps, macros)
============ ==========================================

The plan's estimate of 22,000 um2 of core assumed 6,500 um2 of cells, about
1.6 times what the RTL needs. The changes for review findings R11 and R12
added 170 cells. In the same outline the design then sits at 54.0% as sized
and 55.2% after routing (run 07).

Budgets
-------

Timing is closed at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold
uncertainty, 5% OCV on cells and nets, and 10% on the SRAMs, whose view is
typical only. Hold is also met at FF.

Port budgets count from the mean clock arrival at the registers. With 1,000 ps
of period:

==================== ============= =============== ===========================
Path                 Outside delay Left in block   Note
==================== ============= =============== ===========================
``cov_*`` in         450 ps        520 ps          input register at the pins
``cov_ready`` out    450 ps        520 ps          ``ready_q`` is east, so this
                                                   path crosses the die
``dose_*`` out       650 ps        320 ps          output register at the pins
``dose_ready`` in    650 ps        320 ps          ``ready_q`` at the pin
``reg_*``            4 ns          6 ns of 10 ns   ``rclk`` registers
==================== ============= =============== ===========================

Each figure left in the block is the period less the outside delay and the
30 ps setup uncertainty. The paths to watch are ``ready_q`` to ``cov_ready``
across the die (about 200 ps of wire and buffers at 210 um), the advance
copies to every clock gate and macro enable, the one-cycle diffusion carry,
the kernel products, and hold into the 518 SRAM input pins.

Power is judged at TT in the workload's throughput window, from beat 256
to beat 2,304, where every cycle carries a transfer and a beat, with the
sign-off allowance of 3 mW for each SRAM. The window's times are set in
each grade's sign-off configuration, and ``check-stream-window`` holds them
to the sustained stream. Before revision 2 the SRAMs were clocked in every
cycle, and each drew about 2.7 mW of clock power at 1.0 GHz whether it was
accessed or not. Gating each SRAM's clock with its enable stops the edges
of 3.4 macros in the window (the four line banks in half the cycles, the
error row in three quarters, the old calibration macro outside the swap
band's dual reads), about 9.1 mW at 1.0 GHz and 10.9 mW in the grade before
the gates' own power. The goals are 8.0 mW and 9.5 mW below revision 1's
53.8 mW and 61.7 mW in the same window. The static IR drop is held to 3%
of the supply on each rail, with each SRAM taken at 3 mW. The grid is fed
through its M9 pins.

Speed grades
------------

The channel is built in two speed grades from the same RTL, memories,
outline, pins and macro places: the 1.0 GHz block and a 1.2 GHz grade whose
core clock runs at 833 ps at SS. The grade raises a channel from 10 to
12 Gpixel/s. ``shift`` and ``rclk`` stay at 100 MHz, the uncertainties stay
30 ps for setup and 8 ps for hold, and the port budgets stay in ns, because
the rasterizer beside the channel and the wires to the serializer do not
change with its clock. The make variable ``GRADE`` (``1000`` or ``1200``)
selects the period, the threshold flavors, the sign-off configuration and the
build folder.

At 833 ps the block keeps less of each port budget:

==================== ============= =============== ===========================
Path                 Outside delay Left in block   Register
==================== ============= =============== ===========================
``cov_*`` in         450 ps        353 ps          ``input_q`` and the
                                                   advance logic
``cov_ready`` out    450 ps        353 ps          ``ready_q``
``dose_*`` out       650 ps        153 ps          ``dose_data_q``,
                                                   ``dose_valid_q``
``dose_ready`` in    650 ps        153 ps          ``ready_q``
``reg_*``            4 ns          6 ns of 10 ns   ``rclk`` registers
==================== ============= =============== ===========================

Budget by path class
~~~~~~~~~~~~~~~~~~~~

Release 1.0's routed layout was timed again at 833 ps with its sign-off SS
parasitics, with no change to the layout (``make report-budget``; run 15).
485 setup endpoints fail, in 21 classes of start and end register. Grouped by
what limits them:

=========================== ========= ========= ==============================
Path class                  Endpoints Worst     Cause and fix
=========================== ========= ========= ==============================
kernel products             250       -139 ps   coefficient times window
(``u_deconv``, coefficients                     sample and the sums into
and window into the product                     ``scaled_q``, built for
and sum registers)                              1,000 ps. Synthesis for
                                                833 ps with SLVT allowed, and
                                                the repair's threshold swaps
resampler interpolation     101       -126 ps   fraction times sample into
(``u_resampler``)                               the blend and result
                                                registers; as above
coverage input              67        -51 ps    ``cov_valid`` enables the 80
(``cov_valid`` into                             input register bits; its
``input_q``)                                    buffer tree takes SLVT cells
dose outputs                41        -52 ps    clock to output of the
(``dose_data_q``,                               registers at the east pins;
``dose_valid_q``)                               SLVT registers and drivers
``dose_ready`` into         1         -42 ps    the register at the pin;
``ready_q``                                     SLVT register and buffer
diffusion carry             25        -44 ps    the one-cycle loop from
(``error_q`` into                               ``error_q`` back into
``level_q``, ``error_q``)                       ``error_q`` through the
                                                quantizer; lower-Vt cells on
                                                the loop, which stays one
                                                cycle on the flops that the
                                                stall holds
=========================== ========= ========= ==============================

Each class must gain its worst slack and keep a margin of 10 to 20 ps for
the difference between the layout tool's timer and sign-off's. The other
watched paths already meet 833 ps on release 1.0's layout: every SRAM read
path has more than 250 ps, the advance copies reach every clock gate with
206 ps, the transfer count reaches the macro enable registers with 18 ps and
those registers reach the macro enables with 446 ps. Hold at FF does not
depend on the period. It was 10.3 ps on release 1.0, and cells of a lower
threshold hold less, so the grade's hold repair keeps 10 ps in hand, twice
the 1.0 GHz block's.

Means
~~~~~

Every fix acts on threshold, size and structure chosen by synthesis and
repair, so the RTL is unchanged. The column lag ``F`` stays 21, the
diffusion carry stays a one-cycle loop, and the 1.0 GHz block's netlist stays
that of release 1.0. The grade's flow differs from the 1.0 GHz block's in
these settings:

- the period, 833 ps, which synthesis and every repair step target,
- SLVT cells allowed beside RVT and LVT in synthesis and the setup
  repairs, but not in hold repair,
- a setup margin of 5 ps in every repair, where the 1.0 GHz block keeps 10
  (0 before release 3.0),
- the dose interface in SLVT from the place stage on, with the dose
  outputs repaired to 18 ps of setup slack,
- a leakage recovery stage after the routed repair (from release 2.2),
- the pins copied from the 1.0 GHz block's committed abstract, so that both
  grades share it,
- the tree's skew left free from release 3.0 (bounded at 20 ps before).
  The tree builder keeps 44 ps of any bound for what routing adds, so a
  20 ps bound makes it build for no skew at all, which in revision 3's
  trials cost 331 to 539 tree buffers by chance of the sinks (release 2.3:
  350) and up to 0.9 mW of clock network. Left free, it can put a port
  register outside the 15 ps window that the clock tree stage holds, and
  the stage then stops,
- the input ports held 4 ps further in than their budget in the repairs
  from release 3.0, because the flow's two-corner timer and sign-off's
  one-corner sessions count the port budgets from different registers near
  the mean clock arrival (3.9 ps apart on ``dose_ready`` in revision 3's
  first grade layout).

Release 2.0 let SLVT be free to the tools, and its route stage's setup
repair, after a hold repair that took setup slack from ``dose_ready``,
turned some 3,400 LVT and RVT cells into SLVT (20.0% of cells, 422.6 uW of
logic leakage at SS). From release 2.2 the recovery stage returns every
SLVT cell to the RVT, else the LVT cell of the same outline, and every LVT
cell to RVT, wherever the cell's paths and the block keep the setup margin
in the flow's timer on extracted wires. Clock cells, spares and the dose
interface keep their cells. The own checks hold the grade's logic leakage
at SS to 223 uW and its SLVT share to 11.2%, revision 1's figures (run 40:
188.8 uW, 4.9%). The hold margin is 5 ps, as in the 1.0 GHz block: the
flow reads about 1.5 ps more hold than sign-off on the worst hold path
(run 33). The floorplan, the macros'
places and the clock tree stage (with the SRAMs' own taps) are those of the
1.0 GHz block. The
abstract differs only by the obstruction of the SLVT implant layers, which
``check-abstract`` allows and nothing else. Since these settings met every
class (run 16), the products were not rebuilt in carry-save form.

The ``dose_ready`` input into ``ready_q`` is the narrowest path of the grade.
Of its 153 ps, the port buffer, the scan flop's setup and hold and the hold
uncertainty leave setup and hold slack of about 12 ps together, so hold
buffers trade one for the other.

Spare cells
-----------

Both grades carry spare cells in their base layers. A functional fix found
after the chip's base masks are made can then be made in metal only: it
connects spares on M1 to M7 and leaves the M8 and M9 supplies as they are.
The spares have no function until an ECO connects them, so equivalence and
every check of the function are unchanged.

Sizing case
~~~~~~~~~~~

The spares are sized for an ECO of one new flop in the register logic and one
two-input gate on each of the 40 dose output bits. The dose output registers
stand within 6 um of each other at the east pins, so 40 gates of one kind
must lie within 20 um of them, together with inverters for the gates'
polarity. The rest of the core gets a grid whose mix follows the synthesized
netlist, in which inverters are 27% of the cells, flops 21%, AND-OR and
OR-AND gates 27% and adders 12%. AND-OR and OR-AND logic is built from AOI21
and OAI21 with an inverter, and adder logic from XOR2, NAND2 and NOR2.

============== ================================ =============================== =======
Module         Place                            Cells                           Count
============== ================================ =============================== =======
east           two columns beside the dose      5 each of INV, NAND2, NOR2 and  8
               output registers                 XOR2
register       at the register port's           2 of each grid kind, 4 INV      1
               registers (``u_regs``)
calibration    at the calibration store's       2 of each grid kind, 4 INV      1
               address and write registers
grid           diagonal lattice over the rows   2 INV, 1 each of NAND2, NOR2,   44
                                                AOI21, OAI21, XOR2, BUF and SDF
============== ================================ =============================== =======

Each module also has one tie-low cell (TIELOx1), which holds every input of
its spares, the flop's clock, data, scan input and scan enable included. The
flop (SDF) is SDFHx1, the scan flop that every register of the block
becomes, so that a flop that an ECO brings into use can join a scan chain in
metal. The cells are INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1 and
BUFx2.

In all there are 592 spares and 54 tie cells: 136 INV, 88 each of NAND2,
NOR2 and XOR2, and 48 each of AOI21, OAI21, BUF and SDF. That is 2.1% of the
1.0 GHz block's 27,728 placed cells and 2.0% of the grade's 29,495. They take
71.3 um2, and utilization rises from 54.9% to 55.3% in the 1.0 GHz block and
from 55.9% to 56.3% in the grade. The spares and ties leak 0.07 uW at TT and
0.78 uW at SS in the 1.0 GHz block, and 1.6 uW and 9.0 uW in the grade,
most of it in the 168 SLVT spares of its east modules (run 19).

Spread
~~~~~~

The grid is a diagonal lattice of 17 um Manhattan reach over the rows,
with points added where the macros cut the lattice, so that every point of
the rows has each grid kind within 20 um after legalization. The spares of a
module land up to 9 um from its point. ``scripts/spare_plan.py`` writes the
plan, ``flow/spare_plan.txt``, from the 1.0 GHz layout's rows and registers
(``make spare-plan``). Both grades use the same plan, since their rows and
register names are the same, and the dose output registers of both grades
lie between x = 180.8 and 186.0 um and y = 36.5 and 47.5 um.

Thresholds
~~~~~~~~~~

A threshold is a base layer, so the spares' flavor is chosen with the
grade. The 1.0 GHz block's dose outputs have 113 ps of setup slack and its
spares are RVT. At 833 ps the dose outputs have 21 ps. A two-input gate put
in series there costs 26 ps at SS in RVT, 21 ps in LVT and 18 ps in SLVT
(driving 1.5 fF), so the grade's east modules are SLVT. Elsewhere in the
grade only 54 of 10,583 core register endpoints have less than 26 ps, so
its other spares are RVT. The grade's SLVT share rises from 10.9% to 11.2%.

Insertion
~~~~~~~~~

The routed ECO stage (``flow/eco.tcl``, with ``flow/spares.tcl``) puts the
spares in after the repairs' detailed placement and before the fillers go
back. Each module's cells are created at its point with their inputs on the
tie net. The detailed placer then legalizes them alone while every other cell
is locked, and the stage stops if a placed cell moved. Only the tie nets are
routed as new nets. Each grade therefore keeps release 1.1's placement,
clock tree and port register arrivals. The combinational spares and the tie
cells are ``dont_touch``. The spare flops are left free, since a
``dont_touch`` flop stops the tree builder. The spare flops are on no chain,
and the floorplan and scan check leaves out only the flops that the plan
names as spares and reports their count.

Metal-only ECO
--------------

The base of a later metal-only ECO is each grade's final routed database of
the release. Databases, netlists and GDS are not kept in the repository, so
the base is rebuilt from the release commit's own sources at the flow's
pinned eight threads, which gives the same layout each time. A hash of the
base's components (name, cell, status, place and orientation, fill and taps
included) is committed with the release in ``eco/base_1000.sha256`` and
``eco/base_1200.sha256`` (``make eco-hash-commit``). ``check-eco-base`` is one
of the own checks and fails unless the rebuilt base equals it, so a tool or
kit update that changes the base stops the ECO before it starts.

An ECO is a patch file in ``eco/``, run with ``make eco ECO_PATCH=eco/NAME.patch``
(``GRADE=1200`` for the grade). The stage (``flow/eco_patch.tcl``) checks the
base, maps the patch onto the nearest free spares, lifts ``dont_touch`` from
each spare that it uses, rewires in the database and reroutes only the
touched nets. It places, moves and removes no cell, leaves the supplies as
they are and stops on any router or antenna violation. A spare flop that it
uses gets its clock and data from the patch, its scan enable from the
``scan_en`` tree and a place in the shortest chain of its clock, and the
chain description is written again. The stage then extracts the result and
times it, and stops on negative setup slack at SS or negative hold slack at
FF. It prints the figure and the worst endpoint and deletes the database,
DEF and netlist that it wrote, so that make does not take the result as
built. Its results go to ``build/eco/NAME`` or ``build/1200/eco/NAME``.
``make eco-signoff`` runs the grade's ECO sign-off configuration
(``signoff/bpc_channel_eco.toml``, ``signoff/bpc_channel_1200_eco.toml``).
It holds the grade's limits and adds
``[frozen]`` with the checked base as its start, keeping the base layers, the
pins and the outline. Equivalence holds the ECO's result to the base's
synthesized netlist, so a patch must keep the function. A change of the
function goes into the RTL and a new build.

A patch holds one edit a line, in the order given, with ``#`` comments:

================================== ===========================================
Line                               Meaning
================================== ===========================================
``spare H KIND near INSTANCE``     the free spare of ``KIND`` nearest to the
                                   instance, called ``H`` in the patch
``spare H KIND at X Y``            the same, nearest to a point in um
``... in REGION``                  only the spares of one region of the plan
                                   (``east``, ``register``, ``calibration``,
                                   ``grid``)
``net NAME``                       a new net
``connect PIN TARGET``             an open pin onto ``TARGET``
``move PIN TARGET``                a connected input pin off its net onto
                                   ``TARGET``
================================== ===========================================

``KIND`` is ``INV``, ``NAND2``, ``NOR2``, ``AOI21``, ``OAI21``, ``XOR2``,
``BUF`` or ``SDF``. ``PIN`` is ``INSTANCE/PIN``, where the instance is a
handle, a name as in the netlist, or ``driver:NET`` for the cell that drives
``NET`` (``driver:dose_data[3]`` is that port's buffer in either grade).
``TARGET`` is a net's name, or ``INSTANCE/PIN`` for the net that pin is on.
A spare is free while every input is on its tie net and its output is open.
Every pin of a used spare must end connected, except a flop's scan input and
scan enable, which the stage connects. The gate of the sizing case on one
dose output bit is written as follows:

.. code-block:: text

   spare gate NAND2 near driver:dose_data[3] in east
   net dose3_gated
   connect gate/A driver:dose_data[3]/A
   connect gate/B ENABLE_NET
   connect gate/Y dose3_gated
   move driver:dose_data[3]/A dose3_gated

Channel blanking
----------------

Release 1.3 adds two things to the channel of release 1.2, in metal only and
in both grades. The ``BLANK`` register (``0x003``) sets the dose of every
beat to 0 while the stream keeps running, so that the chip can blank a whole
channel while the stage settles or when a channel's beamlet group is found
faulty. ``INFO.REV`` (bits 23:16) counts revisions of the register map and
function: 0 in releases 1.0 to 1.2 and 1 from release 1.3 on, so that
software can tell the two apart. What
you see at the ports and registers is given in the interface description,
sections Register map, Revisions and Blanking.

Function
~~~~~~~~

``blank_q`` is a register of the register block on ``clk``. It is written in
the first step of an access, like ``CONTROL``, cleared by the core reset and
left as it is by a register reset, and it is read back in the last step, like
``STATUS``. The dose output gates the data input of its output registers
with it, ahead of their load-enable multiplexers::

   dose_data_q <= advance ? (blank_q ? 0 : aligned) : dose_data_q

So a beat is blanked exactly when ``blank_q`` is 1 at the advance that loads
it, and nothing upstream of the output registers changes. The error diffusion
runs on the unblanked levels, and ``dose_valid`` is not gated. No cell is put
between ``dose_data_q`` and its pin, because the grade's dose outputs keep
only 21 ps of their budget.

A write reaches ``blank_q`` a fixed number of ``clk`` cycles after the core
takes the synchronized request and before the core's acknowledge starts back,
so each beat is loaded either before or after the change, and the switch
point lies between the rise of ``reg_req`` and the rise of ``reg_ack``.

Build
~~~~~

Release 1.3 made this change in metal only, on the spare cells of release
1.2 in both grades, with the RTL and test changes kept as patches. From
release 2.0 it is part of ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``,
and both grades are built from it. Release 1.3.1 is rebuilt from a clean
checkout of its own commit.

The testbench plays the blank scenario as the second part of the run
``+test=swap_boundary +then=blank``, because the sign-off command allows at
most twelve testbench runs. The base part plays first and ends with its own
end-of-case checks and totals. Both resets are then applied and released as
at the start of a run, and the blank part plays its own case. It sets and
clears ``BLANK`` in the running stream, under stalls, across a band boundary
and a swap, and compares each beat with the model's unblanked stream before
and after the switch points. It also covers a core reset with ``BLANK`` set
while the stream runs, a ``BLANK`` write cut by a core reset and one cut by
a register reset, a register reset alone with ``BLANK`` set, and the read
back of ``BLANK`` and ``INFO``. Every message names the run by all its
plusargs and the part. The testbench reads its cases from
``tests/cases``. Three planted faults (no gate, no
reset of ``BLANK`` and ``REV`` at 0) must each fail it.

Verification
------------

The bit-exact Python model in ``model/`` implements this document. It writes
the test cases into ``tests/cases/``, and the self-checking testbench in
``tb/`` reads them. The testbench has twelve runs, listed in ``tb/runs.txt``
and ``design.json``:

======================== =====================================================
Run                      What it shows
======================== =====================================================
``test=workload``        sustained stream; prints the throughput figure and
                         gives the activity for power
``test=stalls`` (2)      ``dose_ready`` low on a random fifth of cycles,
                         output bit-identical, no beat after ``t+2``; the
                         second plants fault set 2 (``+sram_fault_set``),
                         with stuck cells on one word of three macros, so
                         that the lowest index is the first miscompare
``test=gaps``            random input gaps; fault set 1, a coupling fault
                         in each of the seven macros, first seen in
                         ``u_error_row`` at element 4, and the shadow word
                         that one leaves read back after the test
``test=calibration``     load and swap with stalls, neighbouring beamlets
                         that differ; memory test started with a shadow
                         load half done, calibration write and read during
                         the test
``test=reload``          records from ones to zeros, three calibration loads;
                         memory test started in mid-band
``test=edges``           saturation, stripe edges, offsets at two pixels;
                         a stuck cell planted in ``u_cal1`` (``+sram_fault``)
                         and the whole memory test report checked; a core
                         reset with the test idle then clears ``MBIST``
``test=core_reset``      core reset in traffic and in a stall, access in the
                         first cycle after; core reset in mid-test, start
                         writes cut by a core reset; under Verilator every
                         register and memory starts at all ones
                         (``+verilator+rand+reset+1``), so a state bit
                         that the power-up reset leaves at 1 fails the run
                         wherever its checks see that bit's effect
``test=register_reset``  register reset in mid-access, access in the first
                         ``rclk`` cycle after; register reset during the
                         test, start writes cut by a register reset
``test=registers``       register map, calibration access during a pending
                         swap with the stream idle; ``MBIST`` writes and
                         accesses during the test
``test=frames``          two frames back to back, then full coverage from a
                         frame's first line with ``oy`` = +16, once after a
                         zero band and once after a full one; memory test
                         between frames with a swap and a frame pending,
                         then a frame equal beat for beat to the same frame
                         after a core reset; prints the test time
``test=swap_boundary``   swap at a band boundary with a step at column 100,
                         lane 0 of the swap band against both sets; memory
                         test started during a stall
======================== =====================================================

The testbench reads ``INFO`` with ``REV`` = 2, probes the unmapped word
``0x004``, and plays the blank scenario after the base part of
``test=swap_boundary`` (``+then=blank``). Every memory test part compares
the whole ``MBIST`` value with the model's (``tests/cases/mbist/``), and
holds ``cov_ready`` low for the model's 5,125 cycles (``FIGURE
mbist_cycles``). The workload run has no memory test part.

The netlist check ``check-reset-assertion`` follows the fan-out of every
asynchronously cleared flop in the synthesized netlist and fails unless it
reaches synchronous logic only through two plain flops. Zero-delay simulation
resets every flop at once, so no testbench run can show this hazard.

Compact derivative
------------------

The compact derivative (``bpc_channel_compact``) places the 1.0 GHz channel
in the 172.8 x 86.4 um slot of a denser data-path die. Its function,
register map (``INFO`` reads ``0x0002150a``), lane count, clocks, port
budgets, pin names and pin edges are those of the 1.0 GHz block. It is built
with ``make GRADE=compact`` into ``build/compact/``, signed off with
``signoff/bpc_channel_compact.toml``, and leaves the 1.0 GHz block and the
1.2 GHz grade as released.

Error row macro
~~~~~~~~~~~~~~~

The error row uses words 0 to 127 of its macro (eight columns of 6 bits a
word, word ``c >> 3``), so the derivative holds it in the kit's
``fakeram7_128x64``: 16.72 x 21.6 um and 361 um2 in its LEF against
702 um2, the same pins with a 7-bit address, and the same Liberty timing
and power. The wrapper ``bpc_sram_128x64`` gives it its own clock gate,
and the line buffer keeps the enable register and the capture as for the
256-word macro. The line buffer instantiates this wrapper as
``u_error_row`` when ``BPC_ERROR_ROW_128X64`` is defined, and the 256-word
wrapper otherwise. Only the derivative's design description, written from
``design.json`` by ``make``, sets the define and adds the wrapper and the
second master. The kit has no simulation model of the 128-word macro, so
``rtl/fakeram7_128x64_model.v`` gives it the behaviour of the 256-word
model. The derivative has 517 macro input pins.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is 168.48 x 82.08 um (13,829 um2), 2.16 um inside the slot on
every side. Two 42 um macros cannot stack north over south in it, so the six
tall macros stand side by side along the data flow, as in the 1.0 GHz block
but with narrower channels:

===================== ======================= ===================================
Macro                 Place (um), orientation Reason
===================== ======================= ===================================
``u_bank0``,          16.146 and 34.884,      north edge over the window, pin
``u_bank1``           42.240; R0 and MY       edges facing the channels
``u_bank2``,          65.610 and 84.348,      north edge over the resampler
``u_bank3``           42.240; R0 and MY
``u_cal0``,           109.782 and 128.520,    south edge under the resampler and
``u_cal1``            2.160; R0 and MY        deconvolution, centered between
                                              the banks and the error row
``u_error_row``       153.900, 62.640; R0     north-east corner over the
                                              quantizer, pins facing west
===================== ======================= ===================================

The channels beside the bank pairs are 14 um wide, against 16 um in the
1.0 GHz block. Of 12, 14 and 16 um, 14 um gave the most setup and hold slack
with no overflow at global route, and 16 um crowded the calibration pair
against the error row (run 34). The pins keep the 1.0 GHz block's edges and
order. The first layout scaled their places between the 5 um corner
keep-outs to the slot's edges, at least two tracks apart, and every later
layout copies them from the derivative's committed abstract.

============ ==========================================
Item         Size
============ ==========================================
die          172.800 x 86.400 um (14,930 um2), 2:1
core         168.480 x 82.080 um (13,829 um2)
macros       4,574.6 um2 (six of 702.2 um2, one of 361.2 um2)
cells        3,833.9 um2 with scan, and 72.9 um2 for
             1,000 hold buffers
utilization  61.3% as sized, 64% after the tree
============ ==========================================

The slot is fixed: the derivative's flow holds the outline from its first
layout, and the limits hold the die area to 14,929 to 14,931 um2 and the
width over height to 2.0. Its spare plan is written from its own layout by
the same rules as the 1.0 GHz block's: each grid kind within 20 um of every
row point and 40 of each kind at the dose outputs. Its shorter rows need
fewer grid modules for that reach, so the plan adds grid modules where the
rows lie furthest from the grid until it holds 550 spares, about 2% of the
28,117 placed cells (556 spares and 50 tie cells).

The tree's skew is bounded at 30 ps. Left free, it put a port register
outside the tree stage's 15 ps window, and bounded at 20 ps its extra
buffers put the window power over the derivative's goal (run 35).

Hand-off name
~~~~~~~~~~~~~

The testbench instantiates ``bpc_channel``, so the derivative's RTL top and
layout keep that name. Its hand-off views (abstract, Liberty SS/TT/FF,
netlist, SPEF, GDS top cell, SDC of each mode and the scan description)
carry the cell name ``bpc_channel_compact``, so that a chip library or GDS
that holds both macros keeps them apart. The committed views are in
``views/compact/``.
