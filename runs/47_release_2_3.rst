Run 47: release 2.3
===================

Release 2.3 is commit ``59d4c5c``. Three clean checkouts of it were made in
the workplace, each with an empty build folder, and released side by side
with ``SIGNOFF_CORES=5`` each. Each built its level anew: synthesis, the
flow to the final layout, the hand-off views, the own checks and then the
sign-off command with the release bars.

=================== ================================ ============================================= ========
Level               Command                          Verdict with the release bars                 Time
=================== ================================ ============================================= ========
1.0 GHz block       ``make release``                 SIGNOFF PASS, 31 passed; not applicable:       28.1 min
                                                     frozen, antenna, levels
1.2 GHz grade       ``make GRADE=1200 release``      SIGNOFF PASS, 31 passed; not applicable:       31.2 min
                                                     frozen, antenna, levels
compact derivative  ``make GRADE=compact release``   SIGNOFF PASS, 31 passed; not applicable:       28.2 min
                                                     frozen, antenna, levels
=================== ================================ ============================================= ========

The times are from the start of the three commands to the last line of
each log.

Lock passed in each, and record passed (17 of 17 figures in the 1.0 GHz
block, 18 of 18 in the grade and in the derivative). The own checks that
``make release`` runs before the sign-off command passed in each build:

- base hash: each level rebuilt equal to its new hash of release 2.3,
  ``eco/base_1000.sha256``, ``eco/base_1200.sha256`` and
  ``eco/base_compact.sha256`` (commits ``b0ab1f2``, ``7c468e9``,
  ``7b1224a``);
- SRAM clock lead (``check-sram-lead``): all seven SRAMs of each level lead
  their launch registers at FF by at least the level's need in
  ``flow/sram_lead_plan.txt``; least margins 6.2 ps (1.0 GHz ``u_bank0``),
  2.9 ps (grade ``u_bank0``) and 9.9 ps (derivative), the figures of run 46;
- hold buffers by class (``check-hold-buffers``), the same counts as run
  46:

  ============================= ============== ============== ==============
  Class                         1.0 GHz block  1.2 GHz grade  derivative
  ============================= ============== ============== ==============
  SRAM inputs' paths            24 (<= 100)    3 (<= 100)     23 (<= 100)
  scan stitches                 710            812            794
  ports                         206            229            193
  other register paths          108            123            147
  other classes together        1,024 (1,027)  1,164 (1,193)  1,134 (1,179)
  all                           1,048 (1,127)  1,167 (1,293)  1,157 (1,279)
  ============================= ============== ============== ==============

- views: views check passed in each, and the grade's abstract equals the
  1.0 GHz block's apart from its SLVT implants. After the runs, every
  committed view (``views/``, ``views/1200/``, ``views/compact/``: LEF,
  Liberty at SS, TT and FF, func and shift SDC, scan description) was
  compared by ``cmp`` with the one its release build wrote: all 21 equal
  byte for byte;
- the grade's utilization check read 1,040 SLVT cells, 3.7% (at most
  11.2%), and its leakage check 162.84 uW of logic leakage at SS, 171.82 uW
  with the spares (at most 223 uW).

Excerpts: ``excerpts/47_1000_release.txt``, ``excerpts/47_1200_release.txt``
and ``excerpts/47_compact_release.txt``.

======================= ============== ============== ==============
Figure                  1.0 GHz block  1.2 GHz grade  derivative
======================= ============== ============== ==============
``power_mw`` (window)   43.907         48.585         43.876
target                  at most 44.154 at most 48.861 at most 44.163
setup slack, SS         +29.4 ps       +5.4 ps        +25.3 ps
target                  at least +26.8 at least +3.5  at least +17.9
hold slack, FF          +9.7 ps        +5.6 ps        +9.0 ps
die area                18,065 um2     18,065 um2     14,930 um2
synthesized cells       23,910         24,601         23,976
======================= ============== ============== ==============

The figures equal run 46's, whose layouts these are (equal hashes).

``make -k checks-failing`` then ran in each checkout: 50 of 50 bad inputs
failed as they should in the 1.0 GHz block, 54 of 54 in the grade and 51
of 51 in the derivative, with no make error; among them the clock lead check on
release 2.2's paths, the hold buffer classes on their bad inputs and the
hold stops of the ECO stage and the grade's recovery on dose_ready's
chain, as in run 43.

CI (``.ci/run`` in a bare environment with an empty ``HOME``) passed on a
fourth clean checkout of ``59d4c5c`` after 590 s: ``make ci``, ``make
GRADE=1200 ci-grade`` and ``make GRADE=compact ci-grade``, with the
equivalence check EQUIVALENT in all three. It ran beside the three
checkouts' ``checks-failing``.

The commits after ``59d4c5c`` change records and the README only. CI passed
again on a clean clone of ``de29b45`` after 591 s.

Releases 2.2 (``8ef5c9b``), 2.1 (``6e76984``) and 2.0 (``37bcd37``) stay
signed off, and each is rebuilt from its own commit, which carries the base
hashes that its layouts equal. Release 2.3's hashes would not match their
layouts.

Not run here: the ECO rehearsals, which are not part of the release bars.
All six were signed off in run 46 on the same bases (equal hashes).
