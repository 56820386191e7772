Run 52: stream survivors of the seed-4 mutant draw
===================================================

A second mutant draw (``signoff run signoff/bpc_channel.toml --only mutants
--seed 4``) passed both bars and left nine survivors. Five of them are in the
stream logic and are treated here: each was repeated on its last run, traced
through the RTL to the ports and compared cycle by cycle with the unmutated
design. None of the five can change an output that the specification
defines, so they stand as known weaknesses, each with its reason below. The
``edges`` case gained the raw offsets that the first of them acts on, and its
run still passes with that mutant on. The other four survivors of the draw
are in the memory test and are treated in run 53.

Survivors
---------

====== ================================================================ ==============================
Mutant Change                                                           Verdict
====== ================================================================ ==============================
7      ``raw_y[1]`` stuck at 0 in ``|raw_y[4:0]``, the y offset's       no output changes
       saturation in ``bpc_cal_store``
15     bit 6 of ``u_bank0``'s address inverted at every stream read     no output changes
       and write
90     ``offset_load_q`` loaded at every transfer instead of column     changes ``dose_data`` only
       phase 3                                                          while ``dose_valid`` is low
92     ``u_bank1``'s chip enable with the read term inverted            no output changes
105    ``beamlet_q`` loaded at every transfer instead of column         changes ``dose_data`` only
       phase 2                                                          while ``dose_valid`` is low
====== ================================================================ ==============================

Mutant 7
~~~~~~~~

The mutant acts only on a raw ``oy`` of 34 (bits 5 and 1), which the
specification allows and which must saturate to +32. The mutant passes 34 to
the resamplers instead. In each lane, bits 6:4 of the offset choose the upper
and the lower line and bits 3:0 give the fraction. Both 34 and 32 have bits
6:4 at ``010``, which selects window line 4 as the upper line and also as the
lower line, because after saturation an integer part of +2 comes only with a
zero fraction and the lower line is taken from lines 1 to 4. With both lines
the same, each vertical tap is the upper blend, the sum is 16 times the upper
blend for any fraction, and ``res`` is that of +32. The offset has no other
load. The ``edges`` case now holds raw offsets of 34, 36 and 48 in both axes
(y at beamlets 66, 98 and 126, x at 64, 96 and 128), and
``test=edges`` passes with mutant 7 on, as the argument says.

Mutant 15
~~~~~~~~~

The write of a column's record and its read in the next band both take their
address from ``bank_address_q[0]``, so the mutant stores bank 0's word ``w``
at ``w`` XOR 64. This is one permutation of the 256 words applied to every
read and every write of the stream. The memory test reaches the macro through
the wrapper's own address register, which the mutant does not touch. A read
of a word that the stream has not written since the last core reset or test
start belongs to a frame-start band, whose stored lines are zeroed. Every
other read returns the record that the band before wrote for the same column,
as without the mutant, since between that write and the read no other write
reaches the word.

Mutant 92
~~~~~~~~~

The read and write banks of a transfer are always two apart, so the mutant
enables ``u_bank1`` at every transfer whose read is not in bank 1. The bank
loses its read at transfer ``n`` (column ``n+2``, with ``n`` = 3 mod 4) and
is read instead at transfer ``n-1``, where it is neither the read nor the
write bank and is therefore addressed with that transfer's read word,
``(n+1) >> 2``. That is the same word, because ``n+1`` is a multiple of 4.
Bank 1 is written at neither transfer (the write banks are ``n-1`` and ``n``
mod 4, that is 2 and 3), and it gets no clock edge at transfer ``n``, so its
read data at the capture, the advance of transfer ``n+1``, is the same
record. After a core reset or a test start, the first read of bank 1 is at
transfer 3, after transfer 2. All that changes is a third clock edge of bank
1 in every four advances, which no port shows.

Mutant 90
~~~~~~~~~

The offset copies in every resampler lane now load at every advance instead
of the advance of a column-phase-3 transfer. ``capture_q`` changes only at a
phase-2 advance and during a reset, and at a phase-2 advance the copies take
the value from before that edge, which they already hold. From the advance of
transfer 3 after a core reset or a test start the copies are therefore the
same. Before it, at the advances of transfers 0 to 2, the mutant loads the
capture taken during the reset, where the unmutated design keeps what the
copies held before the reset. These offsets serve the samples of columns
1021 to 1023 of the band before band 0, which gives no beat. Their ``res`` is
masked at band 0's column 0 by the window, the quantizer cuts their errors at
the first column, and band 0 is a frame start, so their stored lines and
error row are read as zero. What remains is the output register's load at
the first ``F`` advances after the reset, which changes ``dose_data`` while
``dose_valid`` is low. The interface description gives no beat and no value
for those cycles, so no check of a defined output can catch the mutant.

Mutant 105
~~~~~~~~~~

The capture registers now load at every advance instead of the advance of a
column-phase-2 transfer. The four reads of beamlet ``b`` are made at the
advances of transfers ``4b+1`` to ``4b+4`` and read one word of one macro,
because the read select, the dual read flag and ``band_frame`` change only
between the read of column 1023 (at a column-0 transfer) and the read of
column 0 (at the next transfer). Neither macro is written between the four
reads, because the register port writes only the shadow macro and is refused
while a swap is pending. The capture therefore takes the
same value again. The delay registers behind it (``coefficient_previous_q``
and ``lane0_previous_q``) take the new word one advance after the capture
instead of four, but only the deconvolution's coefficient copies read them,
at phase-3 advances, where they take the value from before that edge, the
word of the previous beamlet as without the mutant. The edge and corner
weights come from those copies. After a core reset or a test start, the
capture at the advance of transfer 1 takes the read of transfer 0 where the
unmutated design keeps the capture of the reset, and the coefficient copies
at transfer 3 take it. They serve the deconvolution of columns 1020 to 1023
of the band before band 0, which reach the ports only as in mutant 90.

Comparison
----------

A scratch testbench outside the project drove the unmutated RTL and the sign-off
command's mutated netlist in Verilator with the same stimulus and compared
every port in every cycle. It loaded calibration sets whose offsets spread over
the whole 7-bit range (with 33, 34, 36, 40, 48 and their negatives), swapped
them, ran the stream with ready low on 20% and valid low on 10% of cycles, reset
the core and started the memory test four times each in the running stream, and
ended with a swap and a frame command written 300 columns apart: 298,874 cycles
and 20,735 beats.

====== ================================ ================================
Mutant Cycles that differ               Of those, with ``dose_valid`` low
====== ================================ ================================
7      0                                0
15     0                                0
90     7                                7
92     0                                0
105    16                               16
====== ================================ ================================

Every difference of mutants 90 and 105 falls in the last advances of a fill
after a core reset or a start. The comparison is a search, not a proof, and
the arguments above rest on a reading of the RTL. The sign-off command's
prover left all five undecided.

Sign-off and bench
------------------

The sign-off command's design, bench, coverage and mutant checks ran on the
changed case with the default draw and with ``--seed 4``, each into its own
folder, and the grade's and the derivative's benches ran on their own
descriptions::

    default draw:  PASS  mutants      2 of 2 items passed, 116 s
                   SIGNOFF PARTIAL bpc_channel (not signed off): 4 passed; not run: ...
    --seed 4:      PASS  mutants      2 of 2 items passed, 261 s
                   SIGNOFF PARTIAL bpc_channel (not signed off): 4 passed; not run: ...
    1.2 GHz grade: SIGNOFF PARTIAL bpc_channel_1200 (not signed off): 2 passed; not run: ...
    derivative:    SIGNOFF PARTIAL bpc_channel_compact (not signed off): 2 passed; not run: ...

Design, bench and coverage passed in every run that made them. The default
draw before the change ran on a clone of the commit before, and the seed-4
figures before are those of the draw that found the survivors. The seed-4 draw
lists the same nine survivors as before, as the five reasons above lead you to
expect.

=============================== ==================== ====================
Figure                          Before               After
=============================== ==================== ====================
default draw, all / control     30 of 30, 20 of 20   30 of 30, 20 of 20
seed 4, all / control           27 of 30, 14 of 20   27 of 30, 14 of 20
seed 4, stream survivors        5, without reason    5, each with reason
``edges``, beats changed                             32 of 3,072
=============================== ==================== ====================

Bench time per run in seconds, ``make bench`` in the simulator and the
Verilator build that sign-off runs (the Verilator figures before are the same
bench on the case files of the commit before):

========================================== ========= ========= ========= =========
Run                                        Simulator Simulator Verilator Verilator
                                           before    after     before    after
========================================== ========= ========= ========= =========
``test=workload``                          0.37      0.41      0.28      0.31
``test=stalls +seed=1``                    0.25      0.30      0.32      0.32
``test=stalls +seed=2``                    0.17      0.32      0.21      0.23
``test=gaps``                              0.17      0.32      0.26      0.33
``test=calibration``                       0.22      0.49      0.82      0.92
``test=reload``                            0.43      0.50      1.29      0.96
``test=edges`` with the planted fault      0.37      0.15      0.34      0.28
``test=core_reset``                        0.55      0.53      0.76      1.10
``test=register_reset``                    0.47      0.33      0.37      0.58
``test=registers``                         0.50      0.42      0.67      0.93
``test=frames``                            0.42      0.44      0.76      0.93
``test=swap_boundary +then=blank``         0.49      0.48      1.08      1.29
all twelve                                 4.6       4.9       7.2       8.4
========================================== ========= ========= ========= =========

The runs and their checks are as before, and the edges case keeps its size, so
the differences are the spread from one run to the next.

What was not checked
--------------------

- The five survivors are not proved equivalent. Mutants 90 and 105 are not
  equivalent in every cycle, since they change ``dose_data`` in the fill.
- The Blanking section of the interface description said that ``dose_data``
  keeps the last beat's value while no beat is loaded. The RTL loads the
  output register at every advance, so ``dose_data`` also changes in the
  fill after a core reset or a start, before the first beat. The interface
  description now says that ``dose_data`` keeps its value between advances
  and carries no defined value in the fill, with ``dose_valid`` low. The
  testbench checks only that ``dose_data`` changes at advances.
