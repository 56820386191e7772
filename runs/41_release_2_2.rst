Run 41: release 2.2
===================

Release 2.2 is commit ``8ef5c9b``. Three clean checkouts of it were made in
the workplace, each with an empty build folder, and released side by side
with ``-j 5`` each:

=================== ================================ ============================================= ========
Level               Command                          Verdict with the release bars                 Time
=================== ================================ ============================================= ========
1.0 GHz block       ``make release``                 SIGNOFF PASS, 31 passed; not applicable:       35.0 min
                                                     frozen, antenna, levels
1.2 GHz grade       ``make GRADE=1200 release``      SIGNOFF PASS, 31 passed; not applicable:       41.5 min
                                                     frozen, antenna, levels
compact derivative  ``make GRADE=compact release``   SIGNOFF PASS, 31 passed; not applicable:       34.9 min
                                                     frozen, antenna, levels
=================== ================================ ============================================= ========

Lock passed in each, and record passed (17 of 17 figures in the 1.0 GHz
block, 18 of 18 in the grade and in the derivative). The own checks that
``make release`` runs before the sign-off command passed in each build, the
base hash among them: the 1.0 GHz block rebuilt equal to
``eco/base_1000.sha256`` (release 2.0's), the derivative to
``eco/base_compact.sha256`` (release 2.1's) and the grade to the new
``eco/base_1200.sha256`` written in run 40. In the grade, the leakage check
read 188.75 uW of logic leakage at SS (at most 223 uW) and the utilization
check 4.9% SLVT (at most 11.2%). ``make
checks-failing`` then ran in each checkout: 43 of 43 bad inputs failed as
they should in the 1.0 GHz block, 45 of 45 in the grade (the leakage limit
and the SLVT census without its views among them) and 44 of 44 in the
derivative. Excerpts:
``excerpts/41_1000_release.txt``, ``excerpts/41_1200_release.txt`` and
``excerpts/41_compact_release.txt``.

======================= ============== ============== ==============
Figure                  1.0 GHz block  1.2 GHz grade  derivative
======================= ============== ============== ==============
``power_mw`` (window)   43.934         48.618         43.943
goal                    at most 45.786 at most 52.193 at most 44.4
setup slack, SS         +31.8 ps       +5.8 ps        +22.9 ps
hold slack, FF          +10.2 ps       +7.5 ps        +9.3 ps
die area                18,065 um2     18,065 um2     14,930 um2
synthesized cells       23,910         24,601         23,976
======================= ============== ============== ==============

The 1.0 GHz block's and the derivative's figures equal releases 2.0's and
2.1's (runs 32 and 36). The grade's equal run 40's, whose layout this is.
Against release 2.0's grade it draws 0.804 mW less in the window (target
at most 49.92 mW), with setup at +5.8 ps (target at least +3.5 ps) and hold
at +7.5 ps.

CI (``.ci/run`` in a bare environment with an empty ``HOME``) passed on a
fourth clean checkout of ``8ef5c9b`` after 957 s: ``make ci``, ``make
GRADE=1200 ci-grade`` and ``make GRADE=compact ci-grade``, with the
equivalence check EQUIVALENT in all three. The four jobs ran side by side,
which explains the longer times against run 36.

After the release, the recovery stage gained a routing check of its input
(run 40, commit ``7f5f320``). On commit ``a006337`` the grade rebuilt equal
to its hash, ``make GRADE=1200 checks-failing`` gave 46 of 46 with
``check-recover-failing``, and CI passed again on a clean clone after
887 s.

A cleanup then let the flow's dose flavor and recovery share one flavor
twin and one clock-cell test, the SLVT census and the hold chain trace
share the reports' input checks, and the recovery's failing case share
the base hash's cell move (commits ``3466212``, ``49f7870``,
``828fc25``). All three bases rebuilt equal to their hashes, the grade's
own checks passed with the same reports as before, checks-failing gave 43
of 43, 46 of 46 and 44 of 44, and CI passed on a clean clone of
``828fc25`` after 837 s.

Release 2.1 (``6e76984``) and earlier stay signed off, and each is rebuilt
from its own commit, which carries the base hashes that its layouts
equal. Release 2.2's new grade hash would not match release 2.1's grade.

Not run here: the ECO rehearsals, which are not part of the release bars.
The grade's two rehearsals were signed off in run 40 on the same base
(equal hash), the 1.0 GHz block's in run 39 and the derivative's spare-flop
rehearsal in run 35.
