Run 55: calibration access at the end of the memory test
=========================================================

A ``CAL_HI`` write or a ``CAL_LO`` read whose first core step fell in the
``clk`` cycle beginning at edge ``S+5,125`` or ``S+5,126`` of a memory test
(the first two cycles in which ``MBIST`` reads ``DONE``) was acknowledged
with ``CAL_ERROR`` clear but never reached the macro. The write left the
test's ``0x5555_5555_5555_5555`` in the word, and the read returned the
previous register-port calibration read. The interface description allows
only two outcomes for such an access: refused with ``CAL_ERROR`` set, or
performed.

Cause
-----

The register block decided a calibration access on the memory test
controller's running flag, which clears at edge ``S+5,125``. The flow
control copies that flag one edge later, and the region reset copies
follow one edge after that, so the calibration store's reset stays high
until edge ``S+5,127``. While it is high, the store forces its macro select,
write and read registers to 0. The register block therefore accepted, in
two cycles, accesses that the held store then dropped.

Fix
---

The register block now refuses calibration accesses on the running flag
ORed with the calibration store's region reset copy (``cal_hold`` in
``bpc_channel``), so an access in those two cycles is refused with
``CAL_ERROR`` as during the test, and the first accepted access acts in the
cycle beginning at ``S+5,127``. Outside the test's end the OR changes
nothing, because the region reset copies and the register block's own core
reset copy rise and fall together. A ``CONTROL`` write taken in the same
two cycles still has no effect, which the interface description now allows
(an access that meets the end of the test is handled either as during the
test or as after ``DONE``, and ``STATUS`` tells which). The specification's
memory test Timing section gives the refusal's span. The change is the
same in all three levels, which share the RTL.

Tests
-----

The ``registers`` run now ends with sixteen memory tests, each met by one
calibration access: eight ``CAL_HI`` writes and eight ``CAL_LO`` reads whose
first core steps fall on every cycle from ``DONE-3`` to ``DONE+4``. Each
access must be refused (``CAL_ERROR`` set, the test's pattern left in the
word, a read returning 0) or performed (``CAL_ERROR`` clear, the word
``{wdata, staging}`` stored, a read returning ``0x5555_5555``). The bench
places each access by time from the ``clk`` edges it has seen, with the
sampling ``rclk`` edge a fifth of a ``clk`` period ahead of a ``clk`` edge,
so the sweep runs at the 1.0 GHz block's and the grade's periods alike.

On the register block before the mend, the sweep fails at ``DONE+0`` and
``DONE+1`` for both accesses, at 1.0 and 0.833 ns alike (at 1.0 ns)::

  ERROR at 128900.3 ns, test=registers base: CAL_HI write of 88dfcb04 to word 226 (staging 2da4e360) at DONE+0: CAL_ERROR 0 and the word reads 5555555555555555, expected 88dfcb042da4e360
  ERROR at 174312.3 ns, test=registers base: CAL_LO read of word 61 (last read 037a0137) at DONE+0 returned 037a0137 with CAL_ERROR 0, expected 55555555

With the mend it passes at 1.0, 0.833 and 0.9 ns, refusing the accesses at
``DONE-3`` to ``DONE+1`` and performing those at ``DONE+2`` to ``DONE+4``.
The ``registers`` run grew from 106,458 to 197,302 ``clk`` cycles at 1.0 ns,
and the other eleven runs' logs are unchanged. The first version of the sweep
counted an ``rclk`` period as a whole number of ``clk`` periods and failed
in the grade's bench (CI failed after 303 s with ``no rclk edge samples the
CAL_HI write ... at clk edge 125960``), which the timing by measured ``clk``
edges mended.

The sign-off configuration of every level also plants
``tests/faults/cal_hold_running_only.patch`` (the refusal on ``RUNNING``
alone) and requires the bench to fail on it (design review finding M6).

Layouts
-------

All three levels were laid out again from the mended RTL. The 1.0 GHz
block and the compact derivative met their targets at the first layout.
The grade's first layout met setup in the layout tool, but sign-off read
``cov_valid`` into ``u_flow_ctrl.frame_pending_q`` at +2.7 ps, under the
grade's +3.5 ps target, where the layout tool read +6.0 ps on sign-off's own
parasitics. Its input budget counts from a reference register that each
timer picks for itself. The grade's repairs held the inputs 4 ps further
in than the flow's timer required, and two more layouts tried 6 and 8 ps:

================ =========== =========== ================================
Input margin     Setup, SS   Hold, FF    Worst path
================ =========== =========== ================================
4 ps (release    +2.7 ps     +4.2 ps     setup: ``cov_valid`` into
3.0's)                                   ``frame_pending_q``
6 ps             +3.9 ps     +4.8 ps     setup: the same path
8 ps (kept)      +8.0 ps     +1.4 ps     hold: ``dose_ready`` into
                                         ``u_flow_ctrl.ready_q``
================ =========== =========== ================================

The margin of 8 ps was kept, since 6 ps met the target by 0.4 ps only. At
8 ps the worst hold path is ``dose_ready`` into ``u_flow_ctrl.ready_q``, the
input whose setup the margin tightens: the flow's own timer read +2.5 ps
there, under its 5 ps hold margin, and sign-off read +1.4 ps. The hold repair
adds no delay that would break a path's setup margin, and the same input's
setup is what the larger margin tightens, which most likely stopped it
short. That was not traced further. The hold
target (no negative slack) is met, with less margin than in the other
levels, and the README lists it as a weakness.

Sign-off
--------

Each level's sign-off configuration ran on the main checkout's builds of
``095503a`` with ``--record -j 5``, the three side by side. All three gave
SIGNOFF PASS, 30 passed, with frozen, antenna, levels and record not
applicable (the record is written by ``--record``, and ``runs/signoff.csv``
now holds these figures):

================================ ============ ============ ============ ============
Figure                           Run 54       1.0 GHz      1.2 GHz      compact
                                 (1.0 / 1.2 / block        grade        derivative
                                 compact)
================================ ============ ============ ============ ============
power in the throughput window   43.626 /     43.776 mW*   48.127 mW*   44.047 mW*
                                 48.481 /
                                 44.044 mW
setup slack, SS, func            +40.2 /      +39.7 ps*    +8.0 ps*     +32.5 ps*
                                 +6.5 /
                                 +33.2 ps
hold slack, FF                   +5.2 / +5.2  +4.8 ps*     +1.4 ps*     +4.4 ps*
                                 / +4.0 ps
hold buffers, SRAM inputs /      12 / 424,    6 / 474      0 / 361      5 / 434
total                            11 / 432,
                                 3 / 394
synthesized cells                \-           26,045       26,410       25,818
memory test time                 5,125        5,125        5,125        5,125
================================ ============ ============ ============ ============

Figures marked * rest on the SRAMs' typical-only view. The hold buffers and
the SRAM clock leads come from ``make [GRADE=...] check-hold-buffers
check-sram-lead`` on the same builds (every class within its limit, every
SRAM at its need). The grade's power fell 0.35 mW, most likely with its
hold buffers (361 against 432); the split was not run. The first layouts
of the 1.0 GHz block and the derivative are those signed off here; the
grade's is its third.

CI passed on a clean clone of ``095503a`` in a bare environment after
369 s.

Excerpts: ``excerpts/55_1000_signoff.txt``, ``55_1200_signoff.txt``,
``55_compact_signoff.txt`` and ``55_hold_buffers.txt``.

What was not run
----------------

The release runs on clean checkouts with the release bars, ``make -k
checks-failing``, the power split and the ECO rehearsals on the new bases
were not run. The own checks ran with each level's ``make all``, but of
their figures only the hold buffers and the SRAM clock leads were read, and
skew, IR drop, leakage and the test cells passed without their figures
being read. The sweep at 0.9 ns ran by hand only, and
the sign-off faults check ran the planted old refusal in the three
configurations of this run only.
