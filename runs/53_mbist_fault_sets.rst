Run 53: memory test survivors of further mutant draws
======================================================

Release 3.0 passed the mutant bars with the default draw. Further draws of
the sign-off command (``signoff run ... --only mutants --seed N``, each into
its own folder) also passed their bars, but left survivors in the memory
test and the register block:

============================== ============ ================ ================
Draw                           All          Control          Survivors
============================== ============ ================ ================
1.0 GHz block, ``--seed 2``    28 of 30     18 of 20         4, memory test
1.0 GHz block, ``--seed 3``    28 of 30     19 of 20         3 (2 memory
                                                             test, 1 register
                                                             block)
1.0 GHz block, ``--seed 4``    27 of 30     14 of 20         9 (4 memory
                                                             test, 5 stream,
                                                             run 52)
derivative, ``--seed 2``       28 of 30     18 of 20         4, memory test
============================== ============ ================ ================

Cause
-----

Only one run planted a fault, a stuck cell in ``u_cal1`` that is first seen
at element 2. No run saw a miscompare in any other macro, a first
miscompare at element 4 or 5, a first macro with index bit 1 set, or a core
reset applied while the test was idle after ``DONE``. A dead compare in any
wrapper but ``u_cal1`` therefore passed (``t_write_q`` stuck or inverted,
``t_enable_q`` stuck at 0 or inverted, ``fail_q`` stuck at 0), and so did
bit 1 of ``FIRST_SRAM``, bit 2 of ``FIRST_ELEMENT`` and the core reset term
of the controller's clock gate enable. The error row's inverted write flag
escaped because its fail pulses fall on write slots, which the controller
does not record, and its writes on read slots store the words the test
leaves anyway.

Fix
---

The design is unchanged. The SRAM simulation models take a fault set with
``+sram_fault_set=N`` from ``tests/cases/mbist/fault_sets.hex``, which
``model/make_cases.py`` writes with each set's report. A set holds stuck
cells and coupling faults (a write that moves an aggressor bit sets, clears
or inverts a victim bit) in several macros, always in bits that the stream
never reads, and the reference model's ``march_test`` gives their report.
``+sram_fault`` and the eleven fault patches of the sign-off configuration
are unchanged and still apply.

============== ================================================================
Run            New part
============== ================================================================
gaps           ``+sram_fault_set=1``, a coupling fault in each of the seven
               macros; report ``0x0437_67F2``: ``FAIL`` all seven, first
               ``u_error_row``, solid background, word 55, element 4 (a 1-to-0
               write of bit 50 of word 100 clears bit 53 of word 55); word 1 of
               ``u_cal1``, which the test leaves corrupted, is read back
stalls, seed 2 ``+sram_fault_set=2``, stuck cells on word 90 of ``u_bank0``,
               ``u_bank2`` and ``u_error_row`` (three macros miscompare on one
               read, the lowest index is first) and faults in the other four;
               report ``0x015A_27F2``; word 130 of ``u_cal1`` read back
edges          after its test with the stuck cell, a core reset with the test
               idle, and ``MBIST`` read as 0 in the first cycle after it
============== ================================================================

Both fault-set runs test the memories before their case, compare the whole
``MBIST`` value with the model's, and then reset the core with the test idle.
``make_cases.py`` stops if a set's report or the words it leaves differ
between the levels or with the contents before the test (zeros, ones,
random). The read-back of ``u_cal1`` also catches a controller that issues
operations after the last one (``issue_q`` stuck at 1): its four extra writes
restore the corrupted word 1.

Results
-------

Design, bench, coverage, mutants and faults of the sign-off command, on the
RTL, each draw into its own folder (``SIGNOFF PARTIAL``, 5 passed, in every
one). The grade's design and bench checks passed as well, and ``make
check-cases`` and ``make check-mbist-faults`` passed in all three levels.

============================== ==================== ====================
Draw, all / control            Before               After
============================== ==================== ====================
default, 1.0 GHz block         30 / 20              29 / 20
``--seed 2``                   28 / 18              30 / 20
``--seed 3``                   28 / 19              29 / 19
``--seed 4``                   27 / 14              28 / 17
derivative, ``--seed 2``       28 / 18              30 / 20
============================== ==================== ====================

Every memory test survivor listed above is caught, by the second stalls run,
the gaps run or the edges run, except the three below. No input at the
block's ports can show them, by the reading of the RTL given here; none is
proved.

================================== ===============================================
Survivor                           Why no port can show it
================================== ===============================================
``u_bank0.t_enable_q`` stuck at 1  the wrapper then reads while it is selected and
(default draw; ``u_bank1`` in      no operation is issued, once in the first cycle
``--seed 3``)                      of the test and four times after the last
                                   operation. Their compares carry no read tag or
                                   arrive after ``DONE``, so none is recorded, and
                                   reads change no word. The sign-off command set
                                   this mutant aside by its rule for unused reads
                                   before the change and counts it as a survivor
                                   after it
``u_regs``: ``request_synced``     ``dropped_q`` is read three ``clk`` cycles after
stuck at 1 in the logic of         a request is taken, and matters only if the
``dropped_q`` (``--seed 3``)       synchronized request falls and rises again
                                   within them. ``request_q`` stays low for at
                                   least one ``rclk`` period after a register
                                   reset, 10 ``clk`` cycles at the block's clocks
                                   and at least 4 at the slowest allowed ratio
================================== ===============================================

Bench time per run (the sign-off command's simulator build, back to back) was
6.3 s for all twelve runs before and after, and 4.2 s before and 4.5 s after
in the project's simulator.

What was not run here
---------------------

Gate-level simulation and the own checks on netlists with the new runs are
part of the release runs (run 54). The survivors' arguments above are
readings of the RTL and a replay of each mutant on the twelve runs, not
proofs.
