Run 51: release 3.0
===================

Release 3.0 is commit ``7e58af4``. Three clean clones of it, each with its
``build`` folder a link to an empty folder under ``/var/cache``, ran the
release of one level each, side by side (``make release``, ``make
GRADE=1200 release`` and ``make GRADE=compact release``, all with
``SIGNOFF_CORES=5``), while the ECO rehearsals of run 50's bases ran in the
main checkout. A fourth clean clone ran CI in a bare environment with an
empty ``HOME`` (``env -i PATH=... HOME= FLOW_HOME=... PDK_ROOT=...
./.ci/run``). Each release checkout then ran ``make [GRADE=...] -k
checks-failing``.

Results
-------

================================ ================== ================== ==================
Figure                           1.0 GHz block      1.2 GHz grade      compact derivative
================================ ================== ================== ==================
verdict with the release bars    SIGNOFF PASS, 31   SIGNOFF PASS, 31   SIGNOFF PASS, 31
                                 passed             passed             passed
lock, record, goals, faults      2, 18, 8, 11 of    2, 19, 9, 11 of    2, 19, 10, 12 of
(items passed)                   as many            as many            as many
base                             equal to           equal to           equal to
                                 ``base_1000``      ``base_1200``      ``base_compact``
power in the throughput window   43.624 mW*         48.479 mW*         44.042 mW*
setup slack, SS, func            +40.2 ps*          +6.5 ps*           +33.2 ps*
hold slack, FF                   +5.2 ps*           +5.2 ps*           +4.0 ps*
memory test time                 5,125 cycles       5,125 cycles       5,125 cycles
bad inputs that failed           54                 58            55
(``checks-failing``)
wall time of ``make release``    42.4 min           46.5 min           43.2 min
================================ ================== ================== ==================

Figures marked * rest on the SRAMs' typical-only view. Every figure equals
run 50's, since the release builds reproduced the main build's layouts:
each base equals its committed hash, the 21 committed view files equal the
release builds' byte for byte (``cmp``), and so do the three layout
pictures. The release runs took longer than release 2.3's 28 to 31 minutes
because the ECO rehearsals ran beside them.

Excerpts: ``excerpts/51_1000_release.txt``, ``51_1200_release.txt`` and
``51_compact_release.txt`` (the own checks' verdicts and the sign-off
lines of each release log), and ``excerpts/51_worst_paths.txt``.

Worst paths
-----------

================ ========================================= ==========================================
Level, mode      Setup, SS                                 Hold, FF
================ ========================================= ==========================================
1.0 GHz, func    +40.2 ps, deconvolution lane 0's edge     +5.2 ps, error row shift register into
                 coefficient into its scaled product       quantizer lane 6's skew register
1.0 GHz, shift   +773 ps, register block write data        +5.2 ps, the same path
grade, func      +6.5 ps, ``cov_valid`` into the frame     +5.2 ps, a corner coefficient register
                 pending flag                              into the next one
grade, shift     +608 ps, register block write data        +5.2 ps, the same path
derivative,      +33.2 ps, deconvolution lane 4's corner   +4.0 ps, the bank capture register into
func             coefficient into its scaled product       ``u_bank2``'s fail register (scan input)
derivative,      +792 ps, register block address           +4.0 ps, the same path
shift
================ ========================================= ==========================================

ECO rehearsals
--------------

Both rehearsals (the buffer pair ``eco/rehearsal.patch`` and the spare
flop ``eco/rehearsal_flop.patch``) ran on each of run 50's bases in the
main checkout with the level's ``_eco`` configuration (``make [GRADE=...]
eco-signoff ECO_PATCH=... SIGNOFF_CORES=3 SIGNOFF_FLAGS=--record``), after
``make [GRADE=...] base`` had rebuilt each base equal to its hash. All six
gave SIGNOFF PASS, 30 passed, with antenna, rebuilt, levels and record not
applicable in an ECO configuration:

=============== ============================== ==============================
Level           buffer pair                    spare flop
=============== ============================== ==============================
1.0 GHz block   +40.2 / +5.2 ps, 43.624 mW     +40.2 / +5.2 ps, 43.624 mW
1.2 GHz grade   +6.5 / +5.2 ps, 48.479 mW      +7.0 / +5.2 ps, 48.479 mW
derivative      +33.2 / +4.0 ps, 44.042 mW     +33.2 / +4.0 ps, 44.042 mW
=============== ============================== ==============================

(setup at SS / hold at FF, power in the window). The patches touch
register-port and spare paths with hundreds of picoseconds of slack, so
the worst paths and the power stay the base's. Excerpt:
``excerpts/51_eco_rehearsals.txt``; the figures of the last rehearsal of
each level are in ``runs/signoff.csv`` under ``NAME-eco``.

CI
--

CI passed on the fourth clone after 681 s (``ci: passed after 681 s``),
with the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement and equivalence of the placed
netlist (EQUIVALENT) in all three levels, the reset assertion check and
the early checks of the placed DEFs.

CI passed again on a clean clone of ``488a623`` (records and documents
only since the release commit) after 542 s.
