Run 32: release 2.0
===================

Release 2.0 is commit ``37bcd37``: revision 2 of both grades, with revision
1 in the sources, each SRAM's clock gated by its enable, the power items of
``d609e4a``, the record of run 31 and the sign-off figures that the power
tables print. Its layouts equal run 30's: the rebuilt bases equal the
committed hashes.

Two clean clones of the commit were made in the workplace, each with an
empty build folder under ``/var/cache``, and ``make release`` and ``make
GRADE=1200 release`` ran side by side (``SIGNOFF_CORES=7``)::

    SIGNOFF PASS bpc_channel: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bpc_channel_1200: 31 passed; not applicable: frozen, antenna, levels

Lock and record passed (record 17 of 17 and 18 of 18 items), with the
release bars and nothing pending. The runs took 35 and 37 minutes from an
empty build folder, beside the ECO rehearsals of run 31 for their first
quarter hour.

============================== ================= =================
Figure                         1.0 GHz           1.2 GHz grade
============================== ================= =================
setup slack, SS                +31.8 ps*         +16.2 ps*
hold slack, FF                 +10.2 ps*         +9.3 ps*
power in the throughput window 43.934 mW*        49.422 mW*
goal on that power             at most 45.786    at most 52.193
blanked beats                  2,340             2,355
throughput                     10 pixels/cycle   10 pixels/cycle
pixel rate                                       12.005 Gpixel/s
synthesized cells              23,910            24,601
cell area                      4,236.5 um2       4,412.0 um2
planted faults caught          5 of 5            5 of 5
============================== ================= =================

Figures marked * rest on the SRAMs' typical-only view.

``make release`` runs every own check before the sign-off command, and all
passed on each build: the base hash, the spare report, scan shift through
all eight chains, the views check, the stream window check (2,049 cycles,
each with a transfer and a beat), the power split over the whole run and
in the window (44.060 mW and 49.578 mW with the allowance, 0.13 mW and
0.16 mW above the sign-off command), the hold buffers ahead of the macro
inputs (56 and 794), the four-state reset run and, in the grade, the
abstract compare. ``make checks-failing`` then ran on each build, and 20 of
20 bad inputs failed as they should in each grade.

CI (``.ci/run`` with an empty ``HOME`` and a bare environment) passed on a
third clean clone of ``37bcd37`` in 830 s.

Excerpts: ``runs/excerpts/32_1000_release.txt`` and
``runs/excerpts/32_1200_release.txt``.

After the release
-----------------

``make report-leakage`` ran on the working checkout's builds, whose bases
equal the release's hashes. The logic cells leak 9.2 uW at TT and 99.1 uW
at SS in the 1.0 GHz block, and 63.8 uW and 422.6 uW in the grade, 350 uW
of the latter in its 5,789 SLVT logic cells (release 1.2: 223 uW at SS with
11.2% SLVT). The SRAMs' 0.90 mW* is their typical figure.

``check-power-window``, which holds each grade's sign-off and ECO
configurations to the stream window's times, was added after the release
(commit ``f88d756``). On the working checkout at ``931f23f``, ``make
checks`` passed in both grades, with it among them, and ``make
checks-failing`` gave 21 of 21 bad inputs failing in each grade. CI passed
on a clean clone of ``931f23f`` in 571 s. After the macro clock report and a
review of the change (commits up to ``d813742``, scripts and make rules
only, no layout change), ``make checks`` passed in both grades,
``make checks-failing`` gave 22 of 22, and CI passed on a clean clone of
``d813742`` in 572 s.

``make report-macro-clocks`` (added after the release, commit ``c7d8462``)
times each SRAM clock pin on the extracted layout, one session a corner.
Run on release 2.0's layouts and, with ``MACRO_CLOCK_DEF`` and
``MACRO_CLOCK_SPEF``, on release 1.3.1's rebuilt ones (run 29), in ps:

================= ============== ============== ============== ==============
Macro             1.0 GHz FF     1.0 GHz SS     1.2 GHz FF     1.2 GHz SS
                  r1 / r2        r1 / r2        r1 / r2        r1 / r2
================= ============== ============== ============== ==============
``u_cal0``        142.7 / 138.0  277.1 / 261.9  153.9 / 158.8  300.0 / 306.1
``u_cal1``        141.3 / 141.7  267.4 / 266.1  154.9 / 158.8  303.5 / 306.7
``u_bank0``       146.0 / 147.9  277.5 / 278.9  160.6 / 157.8  303.5 / 307.4
``u_bank1``       144.9 / 142.9  270.3 / 271.6  158.7 / 155.6  299.6 / 303.0
``u_bank2``       145.0 / 142.3  270.8 / 270.6  158.4 / 157.2  298.9 / 305.4
``u_bank3``       141.7 / 140.4  271.9 / 270.2  157.7 / 159.6  296.8 / 307.0
``u_error_row``   146.3 / 142.3  279.8 / 274.3  164.9 / 164.4  312.6 / 316.6
================= ============== ============== ============== ==============

At FF, where hold into the macro inputs is judged, every pin is within
4.9 ps of revision 1's. At SS they differ from -15.2 to +10.2 ps, so the
plan's rule that the arrival stays revision 1's is missed there; it stands
in ``tb/pending`` as ``macro-clock-arrival``.

Not checked
-----------

Antenna rules do not exist in the kit, and the block has no hardened
sub-block for the levels check. DRC was judged on 40 sampled windows of 200.
The commits after ``37bcd37`` change documents, run records and own checks only.
