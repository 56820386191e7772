Run 36: release 2.1
===================

Release 2.1 is commit ``6e76984``. Three clean checkouts of it were made in
the workplace, each with an empty build folder, and released side by side
with ``-j 5`` each:

=================== ================================ ============================================= ========
Level               Command                          Verdict with the release bars                 Time
=================== ================================ ============================================= ========
1.0 GHz block       ``make release``                 SIGNOFF PASS, 31 passed; not applicable:       33.1 min
                                                     frozen, antenna, levels
compact derivative  ``make GRADE=compact release``   SIGNOFF PASS, 31 passed; not applicable:       32.9 min
                                                     frozen, antenna, levels
1.2 GHz grade       ``make GRADE=1200 release``      SIGNOFF PASS, 31 passed; not applicable:       31.4 min
                                                     frozen, antenna, levels
=================== ================================ ============================================= ========

Lock passed in each, and record passed (17 of 17 figures in the 1.0 GHz
block, 18 of 18 in the grade and in the derivative). The own checks that
``make release`` runs before the sign-off command passed in each build, the
base hash among them: the 1.0 GHz block and the grade rebuilt equal to
``eco/base_1000.sha256`` and ``eco/base_1200.sha256``, their release 2.0
hashes, and the derivative equal to ``eco/base_compact.sha256``. ``make
checks-failing`` then ran in each checkout: 39 of 39 bad inputs failed as
they should in the 1.0 GHz block and in the grade, and 40 of 40 in the
derivative. Excerpts: ``excerpts/36_1000_release.txt``,
``excerpts/36_1200_release.txt`` and ``excerpts/36_compact_release.txt``.

======================= ============== ============== ==============
Figure                  1.0 GHz block  1.2 GHz grade  derivative
======================= ============== ============== ==============
``power_mw`` (window)   43.934         49.422         43.943
goal                    at most 45.786 at most 52.193 at most 44.4
setup slack, SS         +31.8 ps       +16.2 ps       +22.9 ps
hold slack, FF          +10.2 ps       +9.3 ps        +9.3 ps
die area                18,065 um2     18,065 um2     14,930 um2
synthesized cells       23,910         24,601         23,976
======================= ============== ============== ==============

The released levels' figures equal release 2.0's (run 32). ``tb/pending``
held its own-key row ``macro-clock-arrival`` through all three runs. The
verdicts count nothing as pending: the sign-off command reads rows keyed by
a level and a check, and the release bars left this row alone (review
finding Q2). The item stays in the README's open items.

CI (``.ci/run`` in a bare environment with an empty ``HOME``) passed on a
fourth clean checkout of ``6e76984`` after 785 s: ``make ci``, ``make
GRADE=1200 ci-grade`` and ``make GRADE=compact ci-grade``, the last with
the derivative's description checks, its lock, design and bench checks, its
flow through placement, the equivalence check and the early check.

Not run here: the ECO rehearsals, which are not part of the release bars;
the derivative's spare-flop rehearsal was signed off in run 35 on the same
base (equal hash), and the released grades' in run 31.
