Run 06: make signoff with the planted fault
===========================================

After run 05 the sign-off configuration gained one ``[[fault]]``: the
kit's OR-write macro model, which review finding R1 named, planted as a
patch that the bench must catch. A fresh clone of commit ``0222073``,
beside the locked limits, then ran ``make signoff`` in 19 minutes 29
seconds at 8 cores::

    PASS  lock         2 of 2 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bpc_channel: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

Every figure equals runs 04 and 05 (setup +39.8 ps, hold +9.9 ps, IR drop
1.08%, 28,003 placed cells), since nothing that the layout reads changed.
The own checks passed on the same build. The verdict lines are in
``runs/excerpts/06_release_signoff.txt`` and the own checks' lines in
``runs/excerpts/06_own_checks.txt``.

What was not checked is as in run 05: DRC on sampled windows (this run's
draw and, on the same layout, seeds 3 and 4), the one mutant that no test
can reach, and SRAM figures that rest on a typical-only view.
