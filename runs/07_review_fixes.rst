Run 07: one calibration set per line and timed reset assertion
===============================================================

A second reading of the plan found three cases (review findings R11 to R13
in the design review). Each got a test first, which was run on the design
as it stood at commit ``79266f7``.

R11, lane 0 after a swap
------------------------

Band ``k`` outputs line ``Bk-4`` in lane 0, which band ``k-1`` resampled.
After a swap the line took the old set's offsets and the new set's
coefficients. The new case ``swap_boundary`` loads an old set (``ox`` 0,
``C`` 64) and a new one (``ox`` +16, ``C`` 32) over a step from 0 to 255 at
column 100, and swaps at band 2. On the design before the change the bench
failed at the first pixel that mixes the two sets::

    beat 2148 (band 2, column 100): dose_data 8888888888, expected 888888888f

Lane 0 showed level 8 (``dec`` 510) where the old set gives 15 (``dec``
1020). The model had copied the same structure, so it was changed first:
lane 0 now keeps the previous band's set, except in a frame-start band,
where its resampled neighbours are all zero. The calibration store now
reads both macros in the band that takes a swap, and lane 0's
deconvolution takes the old macro's coefficients through its own hold,
capture and delay registers (144 flops). The swap ends for the register
port one advance after that band's last read, a band later than before.
The cases ``calibration``, ``reload`` and ``registers`` moved their swap
checks a band later.

R12, asynchronous reset assertion
---------------------------------

The reset synchronizers' outputs fell asynchronously into synchronous reset
logic. No simulation at zero delay can show this, so the project's netlist
check ``check-reset-assertion`` was written. It follows the fan-out of every
asynchronously cleared flop in the synthesized netlist. On the netlist of
commit ``79266f7``::

    reset assertion: violations by unit: cov_ready 1, u_cal_store 5, u_dose_out 1,
      u_flow_ctrl 27, u_line_buffer 6, u_regs 34, u_window 80
    reset assertion: FAIL (154 endpoints reached without two plain flops)

Each reset synchronizer now ends in two plain flops on its own clock. The
check then passes (three first stages, three synchronizer stages). The
interface gives the new latencies: a domain enters reset at the second edge
after its pin falls and leaves it at the fourth after the pin rises. The
bench checks both edges exactly; with the older, looser ``reg_ack`` check a
register block that ignored the core reset passed, and now it fails.

R13, lines above a frame
------------------------

The RTL and the model already computed the lines above a frame from zero
coverage, so the specification now states that rule alone. The ``frames``
case ends with full coverage from a frame's first line at ``oy`` = +16, once
after a zero band and once after a full one, and the model's self-test
gives the figures (resampled line -1 is 1020, ``dec`` of line 0 is 510).
Nothing in the design changed for it.

Layout and sign-off
-------------------

The change adds 170 synthesized cells (24,716) and moves utilization from
54.8% to 55.2%. The outline stays as frozen. A fresh clone of ``688a858``
ran ``make signoff`` in 18 minutes 35 seconds::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    FAIL  record       14 of 16 items passed
            fail excepted_endpoints: 595, recorded as 893 (within 0.02)
            fail timed_endpoints: 21693, recorded as 21077 (within 422)
    SIGNOFF FAIL bpc_channel (not signed off): 28 passed; failed: design, record

============================ ========== ==========
Figure                       Run 06     Run 07
============================ ========== ==========
setup slack, SS              +39.8 ps   +25.0 ps
hold slack, FF               +9.9 ps    +10.0 ps
synthesized cells            24,546     24,716
placed cells                 28,003     28,282
cell area                    4,261.3    4,326.6 um2
utilization                  54.8%      55.2%
IR drop                      1.08%      1.08%
power (workload)             43.3 mW    43.4 mW
mutants caught               29 of 30,  30 of 30,
                             20 of 20   20 of 20
============================ ========== ==========

The setup figure rests on the deconvolution's product stage, as before. The
sign-off command allows a bench twelve runs, so the frame-top case was
folded into ``frames``. The reference figures in ``runs/signoff.csv`` were
taken from this run. Its chain list showed that chain 7 ended on
``u_register_reset_sync.first_timed``, the flop that samples a reset
synchronizer, which the floorplan check had passed. The stitch and the
floorplan check now count an asynchronously cleared flop as a source of its
own, and the check fails on this run's placed design and passes on the new
stitch.
