Run 17: release 1.1 candidate
=============================

This run was made on commit ``7cf1fe4`` as release 1.1. After it, the SDC
views of both grades joined the committed views, so release 1.1 moved to
commit ``a438336`` and was run again (run 18). The commit carries the
1.0 GHz block and the 1.2 GHz grade, built from the same RTL and scripts
with ``GRADE`` choosing between them. Two fresh clones of that commit, beside the locked limits and
each with an empty build folder, ran side by side at 7 cores each:
``make release`` in 21 minutes 26 seconds and ``make GRADE=1200 release`` in
21 minutes 6 seconds. Each builds the layout, the hand-off views, the picture
and the own checks, and then runs the sign-off command with its release bars::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bpc_channel: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bpc_channel_1200: 31 passed; not applicable: frozen, antenna, levels

Nothing was pending: neither ``signoff/pending`` nor ``tb/pending`` exists.
The record check held the 1.0 GHz block to run 13's figures and the grade to
run 16's, and both were equal. The rebuilt check found the committed views
in ``views/`` and ``views/1200/`` equal to the ones just built. The own
checks passed on both builds before the sign-off command ran: floorplan and
scan targets, reset assertion, scan shift through all 8 chains, the
four-state reset run with its frame-start phase on RTL and netlist, the
utilization and SLVT share, the clock report, the views check and, for the
grade, the abstract compare. The verdict lines are in
``runs/excerpts/17_release_1000.txt`` and ``17_release_1200.txt``, and the
own checks' lines in ``17_own_checks_1000.txt`` and
``17_own_checks_1200.txt``.

The 1.0 GHz block's final DEF is byte-identical to release 1.0's (run 14),
and the grade's to run 16's.

=========================== ================= =================
Figure                      1.0 GHz block     1.2 GHz grade
=========================== ================= =================
core clock                  1,000 ps          833 ps
setup slack, SS (func)      +28.8 ps          +3.9 ps
hold slack, FF (func)       +10.3 ps          +8.1 ps
port register skew, SS      11.5 ps           12.2 ps
synthesized cells           24,356            24,987
placed cells                27,728            29,495
utilization                 54.9%             55.9%
SLVT share                  0%                10.9%
IR drop (worst rail)        1.25%*            1.28%*
power (workload, TT)        43.4 mW*          48.0 mW*
pixel rate                  10.0 Gpixel/s     12.0 Gpixel/s
=========================== ================= =================

Figures marked * rest on the SRAMs' typical-only view and are estimates.

What differs from release 1.0 for chip integration: nothing in the 1.0 GHz
block, whose layout and views are unchanged. The constraints now take the
core period from ``CORE_PERIOD_PS``, which the sign-off configuration sets
to 1,000 ps, so the written SDC views are the same. The grade's views in
``views/1200/`` are new; its abstract equals the 1.0 GHz one apart from the
SLVT implant obstruction.

What was not run: a release on a third machine, and any flow or check after
the sign-off command on these builds.
