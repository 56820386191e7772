Run 22: release 1.2
===================

Release 1.2 is commit ``a0304a3``: both grades with their spare cells and
the metal-only ECO stage. The commit was cloned twice, each clone with an
empty build folder under ``/var/cache``, and each ran ``make release``
(``GRADE=1200`` for the grade) with seven sign-off cores, side by side,
then ``make checks-failing``, ``make report-leakage``, ``make
compare-placement`` against the build of release 1.1's commit (run 18),
``make report-paths`` and ``make eco-signoff`` on the rehearsal patch.
Against run 21's commit, ``a0304a3`` adds only documents, run records, the
layout pictures and ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS bpc_channel: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bpc_channel_1200: 31 passed; not applicable: frozen, antenna, levels

Both ran with the release bars. Nothing was pending: neither
``signoff/pending`` nor ``tb/pending`` exists. The record check compared
every figure with run 21's row in ``runs/signoff.csv`` and found them equal
(16 of 16 and 17 of 17 items), and the rebuilt check found all seven
committed views of each grade equal to the build. ``make release`` took
17.4 minutes for the 1.0 GHz block and 18.5 for the grade, layout included.
The verdict lines are in ``runs/excerpts/22_release_1000.txt`` and
``22_release_1200.txt``, and the own checks in ``22_own_checks_1000.txt``
and ``22_own_checks_1200.txt``.

The own checks passed on both builds: the floorplan and scan check on the
placed and on the final layout (48 spare flops left out), the spare report,
the base hash, the reset assertion, scan shift through all 8 chains, the
four-state reset run on RTL and netlist, utilization and SLVT share, the
clock report, the views check and, for the grade, the abstract compare.
Each of the 15 bad inputs of ``checks-failing`` failed as it should on
both builds. The placement compare found every cell of release 1.1 in
place (29,993 and 31,760) and only the 646 spare cells new.

========================== ================= =================
Figure                     1.0 GHz block     1.2 GHz grade
========================== ================= =================
setup at SS                +28.8 ps*         +3.7 ps*
hold at FF                 +10.3 ps*         +8.2 ps*
port register skew         11.5 ps           12.2 ps
cells synthesized          24,356            24,987
cells placed               28,374            30,141
spares and tie cells       592 and 54        592 and 54
utilization                55.3%             56.3%
SLVT share                 0%                11.2%
IR drop                    1.25%* (8.76 mV)  1.28%* (8.93 mV)
power (workload, TT)       43.4 mW*          48.0 mW*
cell leakage TT / SS       8.6 / 93.2 uW     32.3 / 232.0 uW
SRAM leakage (typical)     0.90 mW*          0.90 mW*
========================== ================= =================

Cell leakage includes the spares and comes from ``make report-leakage``
with the timer's state probabilities. The figures equal run 21's.

ECO base
--------

::

    base hash: build/flow/final/bpc_channel.def: 68710 components, sha256 eca5a227f15cbb1e7bb293b5d548818319017a809c017cdbc7a01a7f38e63104
    base hash: pass, equal to eco/base_1000.sha256
    base hash: build/1200/flow/final/bpc_channel.def: 69901 components, sha256 be1251d50189f25aabd68f599500744623b86fe709475ee8425f7b3c9e49ef36
    base hash: pass, equal to eco/base_1200.sha256

These are the bases of a later metal-only ECO. They were built with the
synthesis and layout tools of ``tools/README.rst`` (synthesis 0.19.0,
source ``058d8684d804``; layout 0.25.0, source ``a6fef608b6be``; KLayout
0.30.8 for the GDS merge) at eight threads, the sign-off command 1.6d, and
the ASAP7 platform of OpenROAD-flow-scripts whose file digest run 21 gives
(``1f1531633b611d6825f18d8ab58b72e9f03f8a51550bad4af549e5df6d13ddd5``).

ECO rehearsal
-------------

After the release run, each clone ran ``make eco-signoff`` on
``eco/rehearsal.patch`` with the grade's ECO configuration, now with the
record check against run 21's rows::

    SIGNOFF PASS bpc_channel-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bpc_channel_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` held the base layers, pins and outline against the checked base
(0 cells changed, 4 nets rerouted), and ``equiv``, ``routing``, ``drc``,
``lvs`` and ``slack`` passed. The rehearsal is not part of the release. Its
verdict lines are in ``runs/excerpts/22_eco_rehearsal_1000.txt`` and
``22_eco_rehearsal_1200.txt``.

The flop rehearsal (``eco/rehearsal_flop.patch``, run 20) was then signed
off the same way on both checkouts::

    eco: spare_g04_sdf_0 joins chain 7 on rclk ahead of u_regs.front_wdata_q[7]$_DFFE_PP_, 2.70 um of detour
    SIGNOFF PASS bpc_channel-eco: 31 passed; not applicable: antenna, rebuilt, levels
    eco: spare_g04_sdf_0 joins chain 7 on rclk ahead of u_regs.front_wdata_q[19]$_DFFE_PP_, 1.30 um of detour
    SIGNOFF PASS bpc_channel_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` counted no cell changed and 9 nets rerouted, with the clock net
of the used flop among them, and slack equalled the base's (shift hold
+10.3 ps and +12.6 ps). On each result, scan shift with the rewritten chain
description passed through all 8 chains (``chain 7: 150 bits checked, 0
wrong``), and the final scan check found chain 7 at 86 flops with the used
spare flop on it (``47 spare scan flops left out and 1 in use, of 48 in the
plan``). The lines are in ``runs/excerpts/22_eco_flop_1000.txt`` and
``22_eco_flop_1200.txt``.

Not checked
-----------

As in every release, the SRAM figures rest on their typical-only view, DRC
is judged on the sign-off command's sampled windows, and one set of
extraction rules serves every corner.
