Run 18: release 1.1
===================

Release 1.1 is commit ``a438336``: the 1.0 GHz block and the 1.2 GHz grade.
It differs from run 17's commit in the committed views and the sign-off
configurations alone. The functional and shift SDC of each grade are now
committed beside its abstract, timing models and chain description, and the
rebuilt check holds all seven files of each grade to the build.

Two fresh clones of ``a438336``, beside the locked limits and each with an
empty build folder, ran side by side at 7 cores each: ``make release`` in
18 minutes 7 seconds and ``make GRADE=1200 release`` in 18 minutes
9 seconds::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bpc_channel: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bpc_channel_1200: 31 passed; not applicable: frozen, antenna, levels

Nothing was pending. The record check found both grades' figures equal to
runs 13 and 16. The own checks passed on both builds before the sign-off
command ran, with the same lines as in run 17. The final DEFs are
byte-identical to release 1.0's (1.0 GHz) and to run 16's (1.2 GHz), so
every figure of run 17's table stands:

=========================== ================= =================
Figure                      1.0 GHz block     1.2 GHz grade
=========================== ================= =================
setup slack, SS (func)      +28.8 ps          +3.9 ps
hold slack, FF (func)       +10.3 ps          +8.1 ps
port register skew, SS      11.5 ps           12.2 ps
synthesized / placed cells  24,356 / 27,728   24,987 / 29,495
utilization                 54.9%             55.9%
SLVT share                  0%                10.9%
IR drop (worst rail)        1.25%*            1.28%*
power (workload, TT)        43.4 mW*          48.0 mW*
=========================== ================= =================

Figures marked * rest on the SRAMs' typical-only view and are estimates.
The verdict lines are in ``runs/excerpts/18_release_1000.txt`` and
``18_release_1200.txt``, the own checks' lines in
``18_own_checks_1000.txt`` and ``18_own_checks_1200.txt``.

For chip integration, the 1.0 GHz block's layout and views equal release
1.0's; its SDC views, now committed, are the ones release 1.0's build wrote.
The grade's views in ``views/1200/`` are new.
