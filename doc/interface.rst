BPC channel interface
=====================

This document gives what you see at the ports and registers of
``bpc_channel``, fully enough to verify the block from. The function itself is
in the specification (``doc/plan.rst``). ``LANES`` is 10, so ``cov_data`` is
80 bits and ``dose_data`` 40.

Ports
-----

================ ===== =========== ======== ====== ==================================
Port             Dir   Width       Clock    Edge   Budget outside the block
================ ===== =========== ======== ====== ==================================
``clk``          in    1                    south  1.0 ns
``rst_n``        in    1                    south  asserted asynchronously, low
``cov_valid``    in    1           clk      west   450 ps input delay
``cov_data``     in    8*LANES     clk      west   450 ps input delay
``cov_ready``    out   1           clk      west   450 ps output delay
``dose_valid``   out   1           clk      east   650 ps output delay
``dose_data``    out   4*LANES     clk      east   650 ps output delay
``dose_ready``   in    1           clk      east   650 ps input delay
``rclk``         in    1                    south  10 ns
``rrst_n``       in    1                    south  asserted asynchronously, low
``reg_req``      in    1           rclk     south  4 ns input delay
``reg_write``    in    1           rclk     south  4 ns input delay
``reg_addr``     in    12          rclk     south  4 ns input delay
``reg_wdata``    in    32          rclk     south  4 ns input delay
``reg_ack``      out   1           rclk     south  4 ns output delay
``reg_rdata``    out   32          rclk     south  4 ns output delay
``scan_en``      in    1           static   south  0 in function, 1 in shift
``test_mode``    in    1           static   south  0 in function, 1 in shift
``scan_in``      in    8           shift    south  4 ns input delay in shift
``scan_out``     out   8           shift    south  4 ns output delay in shift
================ ===== =========== ======== ====== ==================================

Every output but ``cov_ready`` is driven straight from a register.
``cov_ready`` is the registered ``dose_ready`` (``ready_q``) ANDed with the
core reset synchronizer's output and with the inverse of the flow control's
copy of the memory test's ``RUNNING``, so that it falls while the core is in
reset or the test runs. All three inputs of that gate are registers on
``clk``.

Coverage input
--------------

A transfer takes place at a rising ``clk`` edge at which ``cov_valid`` and
``cov_ready`` are both high. ``cov_data`` carries one column of a band, lane
``i`` (line ``LANES*k + i``) in bits ``8i+7:8i``, unsigned. Transfer ``n``
after core reset carries column ``n mod 1024`` of band ``n div 1024``.

``cov_ready`` is ``dose_ready`` delayed by one cycle, and low during core
reset (see `Resets`_). The upstream may hold ``cov_valid`` low in any cycle
(an input gap), and a gap changes no output value, only when beats appear.

Dose output
-----------

A beat is transferred in every cycle in which ``dose_valid`` is high.
``dose_data`` carries one column, lane ``i`` in bits ``4i+3:4i``: the dose
level (0 to 15) of line ``LANES*k - 4 + i`` of column ``c``, for the beat of
stream column ``j = 1024k + c``.

- The beat of stream column ``j`` appears two cycles after the transfer of
  stream column ``j + F`` (one cycle for the advance, one for the output
  register), with ``F = 21``. The first ``F`` transfers after core reset give
  no beat.
- The beat sequence depends only on the sequence of transferred columns, never
  on input gaps or on ``dose_ready``.
- ``dose_ready`` low in cycle ``t`` stops new transfers from cycle ``t+1``.
  Beats may still appear in cycles ``t``, ``t+1`` and ``t+2``, never later,
  until ``dose_ready`` has been high again.
- With ``cov_valid`` and ``dose_ready`` held high, one beat of ``LANES``
  pixels appears every cycle.

Blanking
~~~~~~~~

While ``BLANK`` is 1, every beat carries zero dose: ``dose_data`` is 0. A
beat is blanked exactly when ``BLANK`` is 1 at the advance that loads it into
the output register, which for the beat of stream column ``j`` is the
advance of transfer ``j + F``, one cycle before the beat appears. Blanking
changes nothing else. ``dose_valid``, the number and timing of beats, the
stall behavior and the quantizer's error diffusion are the same as without
it, so the first beat loaded after ``BLANK`` returns to 0 equals the beat of
the unblanked stream.

A ``BLANK`` write made while the stream runs takes effect at one beat. Beats
loaded before the write's ``reg_req`` rises keep their old state, beats
loaded after its ``reg_ack`` rises take the new one, and beats loaded in
between may take either, with one switch point: once a beat has the new
state, every later beat has it until the next write. Between advances,
``dose_data`` keeps its value, so a write made during a stall changes
``dose_data`` only at the next advance. In the first ``F`` advances after a
core reset or a memory test start, which load no beat, ``dose_data`` changes
with ``dose_valid`` low and carries no defined value.

The resets act on ``BLANK`` as follows:

- A core reset clears ``BLANK``. Every beat that still appears before
  ``dose_valid`` falls was loaded before the reset and follows the rule
  above. After the core reset, beats are unblanked until ``BLANK`` is
  written again.
- A ``BLANK`` write cut by a core reset is performed after the reset ends,
  as every cut access is. Beats loaded before the reset may take the old or
  the new state, with one switch point. Beats loaded after the reset are
  unblanked until the write is performed and take the written state from
  then on, with one switch point, and every beat loaded after ``reg_ack``
  rises has the written state.
- A register reset leaves ``BLANK`` as it is. A ``BLANK`` write cut by it
  was performed once or not at all. Beats loaded after its ``reg_req``
  rose may take the old or the new state, with one switch point, and every
  beat loaded after the register reset ends has the state that a read of
  ``BLANK`` then returns.

Frame sequence
--------------

Frames are whole bands. The upstream sends a frame's bands, then one band of
zero coverage. The next band, the first of the next frame or another zero
band, pushes out the last ``F`` beats. A new frame starts:

- with the first band after core reset, or
- with the first band whose column 0 is transferred after the core has taken
  a ``CONTROL`` write with ``FRAME`` set.

To start a frame other than after reset, write ``CONTROL.FRAME`` while the
stream is inside the band before, and read ``STATUS.FRAME_PENDING`` as 1
before column 0 of the new band is sent. If the write meets the transfer of
column 0 of a band, either that band or the next one starts the frame. The
order is free, and ``FRAME_PENDING`` falls at the transfer that took it.

Register port
-------------

Handshake
~~~~~~~~~

The register port runs on ``rclk``. You start an access by raising
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and you hold
all four until the ``rclk`` edge at which you see ``reg_ack`` high.
``reg_ack`` is high for exactly one ``rclk`` cycle for each access, and for a
read ``reg_rdata`` is valid in that cycle. ``reg_rdata`` then holds that value
until the next acknowledge. A write's acknowledge sets it to 0 in the
acknowledge cycle, and a register reset sets it to 0. You may start the next
access in the cycle right after ``reg_ack``. ``reg_addr`` is a word address.

With both clocks running and neither domain in reset, ``reg_ack`` follows the
request within 8 ``rclk`` cycles. A request that waited through a reset is
acknowledged within 8 ``rclk`` cycles of the fifth ``rclk`` edge after the
reset pin rises. ``rclk`` may stop between accesses. The stream runs on
``clk`` alone. The handshake is specified for ``clk`` running at least four
times as fast as ``rclk``, so that the core finishes an access before the
front end can raise the next request; at the block's clocks it runs ten times
as fast. Inside, the access crosses with a four-phase level handshake, so the
front end starts the next access on the core side only after the core's
acknowledge of the last one has fallen.

Register map
~~~~~~~~~~~~

================= ========== ======== ========================================
Address           Name       Access   Content
================= ========== ======== ========================================
``0x000``         CONTROL    W        bit 0 ``SWAP``: 1 requests a swap of the
                                      active and shadow calibration macros.
                                      bit 1 ``FRAME``: 1 makes the next band a
                                      frame start. Reads 0.
``0x001``         STATUS     R, W1C   bit 0 ``SWAP_PENDING``, bit 1
                                      ``FRAME_PENDING``, bit 2 ``ACTIVE`` (0:
                                      ``u_cal0`` is active), bit 3
                                      ``CAL_ERROR`` (sticky; writing 1 clears
                                      it)
``0x002``         INFO       R        bits 7:0 ``LANES``, bits 15:8 ``F``,
                                      bits 23:16 ``REV``
``0x003``         BLANK      R/W      bit 0 ``BLANK``: 1 sets the dose of
                                      every beat to 0 (``REV`` 1 and later)
``0x008``         MBIST      R/W      memory built-in self-test: a write with
                                      bit 0 set starts the test; reads give
                                      its status and first miscompare
                                      (``REV`` 2 and later)
``0x400 + 2b``    CAL_LO     R/W      low half of shadow word ``b`` (0 to 255)
``0x401 + 2b``    CAL_HI     R/W      high half of shadow word ``b``
other                        R/W      reads 0, writes are ignored
================= ========== ======== ========================================

Every access is acknowledged. Bits not listed read 0. A ``STATUS`` write
clears ``CAL_ERROR`` where bit 3 is 1 and changes nothing else, and an
``INFO`` write has no effect. A ``BLANK`` write sets ``BLANK`` to bit 0 of
the data, and a read returns it in bit 0.

Revisions
~~~~~~~~~

``INFO.REV`` counts revisions of the register map and function. A change of
the layout or of the power that keeps both leaves it as it is.

======== ============= ========================================================
``REV``  Releases      Difference
======== ============= ========================================================
0        1.0 to 1.2    ``0x003`` is unmapped: it reads 0, and a write is
                       ignored
1        1.3 to 2.3    ``0x003`` is ``BLANK``
2        3.0           ``0x008`` is ``MBIST``; ``BLANK`` as in revision 1
======== ============= ========================================================

Read ``INFO`` to learn which revision you have before you use ``BLANK`` or
``MBIST``. ``REV`` 1 or more has ``BLANK``; on revision 0 a ``BLANK`` write is
ignored and the stream is never blanked. ``REV`` 2 or more has ``MBIST``; on
revisions 0 and 1 ``0x008`` is unmapped, reads 0, and a write is ignored.

Calibration word
~~~~~~~~~~~~~~~~

A calibration word is 64 bits, ``{CAL_HI, CAL_LO}``, and the macro stores all
64 bits as written.

========== ======= ===========================================================
Half       Bits    Field
========== ======= ===========================================================
CAL_LO     6:0     ``ox``, x offset, signed, 1/16 pixel, saturated to +-32
CAL_LO     14:8    ``oy``, y offset, signed, 1/16 pixel, saturated to +-32
CAL_HI     7:0     ``C``, center coefficient, signed, 1/64
CAL_HI     15:8    ``E``, edge coefficient, signed, 1/64
CAL_HI     23:16   ``K``, corner coefficient, signed, 1/64
========== ======= ===========================================================

Other bits are stored and read back but not used. Every macro word is written
whole. A ``CAL_LO`` write goes into the staging register only. There is one
staging register for all words, and it keeps its value across ``CAL_HI``
writes and swaps. A ``CAL_HI``
write writes ``{wdata, staging register}`` into shadow word ``b`` in one macro
write. So you write ``CAL_LO`` and then ``CAL_HI`` of the same word. A
``CAL_HI`` write with no ``CAL_LO`` write since core reset stores an unknown
low half. A read of either half returns that half of the stored word, not the
staging register.

Swap
~~~~

Writing ``CONTROL.SWAP`` sets ``SWAP_PENDING``. The swap is taken at the next
band-boundary read of the calibration store, the read of column 0 of a band,
which is made at the advance of that band's column 1 transfer (stream column
``1024k + 1``). Every line is processed with the set of the band that
resamples it, so lane 0 of the band that takes the swap still uses the old
macro's coefficients, and that band reads both macros. ``SWAP_PENDING``
falls, and ``ACTIVE`` toggles, at the first advance after the band's last
read, which is made at the advance of the next band's column 0 transfer
(stream column ``1024(k+1)``). So ``SWAP_PENDING`` falls at the advance of
transfer ``1024(k+1) + 1``, a whole band after the swap was taken. A ``SWAP``
write while ``SWAP_PENDING`` is 1 has no effect.

The band is decided by the number of transfers made when the core takes the
write (transfers count from 0, so transfer ``1024k + 1`` is band ``k``'s
column 1). If ``1024k + 2`` to ``1024k + 1025`` transfers have been made, band
``k+1`` is the first to use the new macro. A write taken in the cycle of the
boundary read itself may apply to either band, so the order there is free.
With the stream idle, a swap stays pending until the stream runs, and after
core reset a swap requested before the first transfers applies from band 0.
With the stream running at full rate, the core takes a write up to about 80
``clk`` cycles after you raise ``reg_req``, so write ``CONTROL.SWAP`` at least
100 columns before the end of band ``k`` to make it apply from band ``k+1``.

Calibration access during a pending swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CAL_LO`` or ``CAL_HI`` access made while ``SWAP_PENDING`` is 1 is
acknowledged at once and has no effect: a write changes neither the macro nor
the staging register, and a read returns 0. It sets ``CAL_ERROR``. Read
``STATUS`` until ``SWAP_PENDING`` is 0 before loading the new shadow macro.
An access that meets the fall of ``SWAP_PENDING`` is either refused as above
or performed, and ``CAL_ERROR`` tells which.

Resets
------

``rst_n`` resets the core and ``rrst_n`` the register front end. Each pin may
fall and rise at any time. Inside, each is synchronized to its own domain for
both edges: the domain's reset is asserted at the second rising edge of its
clock after the pin falls, and the first cycle after reset begins at the
fourth rising edge after the pin rises. A pin that changes within a clock
edge's setup window may take one edge more. The logic and the ports of a
domain keep working normally until its reset is asserted.

Core reset
~~~~~~~~~~

A core reset alone empties the pipeline, holds ``cov_ready`` and
``dose_valid`` low (``cov_ready`` from the second ``clk`` edge after ``rst_n``
falls and ``dose_valid`` from the third, so transfers and beats may still
take place before that), clears ``SWAP_PENDING``, ``FRAME_PENDING``,
``CAL_ERROR`` and ``BLANK``, selects ``u_cal0`` as active and sets the column count to 0.
The band after a core reset starts a frame. The macros keep their contents.

``reg_ack`` stays low during a core reset, from the third ``rclk`` edge after
``rst_n`` falls until the fifth ``rclk`` edge after it rises. An access that
the core finished before its reset can still be acknowledged before the third
edge. Such an access may also be performed again after the reset, as a cut
access can. A register access made during a core reset
is performed after the core reset has ended and is then acknowledged. An access that a core reset cuts is performed after the core
reset ends and acknowledged once. It may also have been performed before the
reset, so a cut write can take effect twice: a cut ``CONTROL.SWAP`` write, for
example, leaves a swap pending after the reset. Read ``STATUS`` after a core
reset to learn the state.

Register reset
~~~~~~~~~~~~~~

A register reset alone holds ``reg_ack`` low from the third ``rclk`` edge
after ``rrst_n`` falls, clears the front end and leaves the stream running. It
leaves ``BLANK`` as it was. An access that a register reset cuts is never
acknowledged. It was performed exactly once if the core had taken it, and not
at all otherwise; which one depends on the timing, so read back to learn
which. You may drop ``reg_req`` at any time after ``rrst_n`` falls. A request
still high when the reset ends starts a new access. The first access after the
register reset, even in the first ``rclk`` cycle after it ends, is performed
exactly as requested and acknowledged once.

Memory built-in self-test
-------------------------

Release 3.0 (``REV`` 2) adds a memory built-in self-test of all seven macros,
started and read through ``MBIST`` at ``0x008``. The algorithm and the
structure are in the specification's section "Memory built-in self-test".

MBIST register
~~~~~~~~~~~~~~

======= ==================== =================================================
Bits    Field                Content
======= ==================== =================================================
0       ``RUNNING``          1 from the start until ``DONE``
1       ``DONE``             1 once the test has ended; cleared by a start and
                             by a core reset
2       ``PASS``             1 when ``DONE`` is 1 and no read miscompared
10:4    ``FAIL``             one bit a macro, 1 if any of its reads
                             miscompared: bit 4 ``u_cal0``, 5 ``u_cal1``, 6 to
                             9 ``u_bank0`` to ``u_bank3``, 10 ``u_error_row``
14:12   ``FIRST_SRAM``       index of the macro of the first miscompare, in
                             the order of ``FAIL`` (0 ``u_cal0`` to 6
                             ``u_error_row``)
15      ``FIRST_BACKGROUND`` background of the first miscompare: 0 solid, 1
                             alternating
23:16   ``FIRST_ADDRESS``    word address of the first miscompare
26:24   ``FIRST_ELEMENT``    March C- element of the first miscompare, 0 to 5
======= ==================== =================================================

Other bits read 0. ``FAIL`` and the ``FIRST_`` fields are set as the test
finds a miscompare, about five cycles after the read, so they may be read
before ``DONE``. The first miscompare is the first read, in the test's
order of operations, whose data differ from the expected word in any bit;
where several macros miscompare on that read, ``FIRST_SRAM`` is the lowest
index. With no miscompare the ``FIRST_`` fields read 0. A fault-free block
reads ``0x0000_0006`` after the test (``DONE`` and ``PASS``). The fields
keep their values until the next start or core reset; a register reset
leaves them as they are.

A write with bit 0 set starts the test when ``RUNNING`` is 0; other bits of
the data are ignored. A write with bit 0 clear, and any write while
``RUNNING`` is 1, has no effect.

Time
~~~~

The test takes 5,120 operations, one a ``clk`` cycle, and five cycles of its
pipeline: 5,125 ``clk`` cycles from the edge at which ``RUNNING`` sets to the
edge at which ``DONE`` sets (5.1 us at 1.0 GHz, 4.3 us in the 1.2 GHz grade).
``cov_ready`` is low for exactly those 5,125 cycles, one edge later: it falls
at the first ``clk`` edge after ``RUNNING`` sets and can rise again at the
first edge after ``DONE`` sets. ``dose_valid`` falls one edge after
``cov_ready``. Polled through the register port, ``RUNNING`` is seen for
about 500 ``rclk`` cycles.

Outcomes
~~~~~~~~

A start empties the pipeline and sets the column count to 0 as a core reset
does, whatever the stream is doing; the stream's state does not delay or
change the test. In every case below, the test then runs to ``DONE`` in
5,125 cycles with ``cov_ready`` and ``dose_valid`` low, and afterwards the
next band is a frame start, ``ACTIVE`` is 0 (``u_cal0`` active), and a
calibration load of the shadow macro and a swap are needed before doses are
valid, as after a core reset. ``BLANK``, ``CAL_ERROR``, the calibration
staging register and the register front end keep their state.

* **Stream idle between frames.** Nothing is lost but the frame's last ``F``
  (21) beats, which leave the block only when the next band pushes them out.
  Send a second zero band after the frame's last band before a start, so that
  those beats have left.
* **Mid-band.** The band is cut: the transfers already taken give no further
  beats, and transfers offered from the start on wait for ``cov_ready``. Send
  the frame again from its first band after ``DONE``.
* **During a stall** (``dose_ready`` low). As mid-band; the test does not
  wait for ``dose_ready``, and after ``DONE`` ``cov_ready`` follows
  ``dose_ready`` again.
* **Swap or frame pending.** ``SWAP_PENDING`` and ``FRAME_PENDING`` clear;
  the next band is a frame start anyway.
* **Test already running.** The write is acknowledged and has no effect; the
  test runs on to its end.
* **Calibration load half done.** The words already written are lost with
  the rest of the macro; load the whole shadow set again after ``DONE``.
* **Core reset in mid-test.** The test stops within three ``clk`` edges of
  the core reset's assertion, and every ``MBIST`` field reads 0 after the
  reset. The macros' contents are undefined. ``cov_ready`` can stay low until
  the fourth ``clk`` edge after the core reset's assertion, even where the
  reset has ended before. Everything else is as after any core reset.
* **Start write cut by a core reset.** As every access that a core reset
  cuts, it is performed after the reset ends and acknowledged once, so the
  test then runs in full. It may also have been performed before the reset,
  and that run was stopped by the reset.
* **Register reset alone.** The test runs on and its fields keep their
  values. A start write that the register reset cuts was performed once or
  not at all, as every cut access. Read ``MBIST`` at once after the reset:
  ``RUNNING`` at 1 shows that the start was performed, and with ``RUNNING``
  at 0 you write the start again. ``DONE`` alone cannot tell, since it may
  be left from an earlier test.

Register accesses during the test are acknowledged as usual. ``MBIST``,
``STATUS``, ``INFO`` and ``BLANK`` work as at any time; ``STATUS`` reads
``SWAP_PENDING``, ``FRAME_PENDING`` and ``ACTIVE`` as 0. A ``CONTROL`` write
has no effect, since the pipeline is held as in a core reset. A ``CAL_LO``
or ``CAL_HI`` access is acknowledged and has no effect, as during a pending
swap: a write changes neither a macro nor the staging register, a read
returns 0, and the access sets ``CAL_ERROR``. An access that meets the end
of the test is handled either as during the test or as after ``DONE``.
``CAL_ERROR`` tells which for a calibration access, and ``STATUS`` for a
``CONTROL`` write.

Test
----

``scan_en`` selects the scan path of every scan flop and enables every clock
gate. ``test_mode`` bypasses the flops with asynchronous clear in every reset
synchronizer, so ``rst_n`` and ``rrst_n`` reach the registers through the two
plain flops behind them, which are scan flops. There are eight chains:
``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk`` and chain 7 on
``rclk``. ASAP7's scan flops have only an inverted output, so a chain may
invert; the flow records each chain's length and inversion.

In the functional mode hold ``scan_en`` and ``test_mode`` at 0. ``scan_out``
is low in the RTL and is driven by the chains only in the netlist.
