Run 21: both grades signed off with their spare cells
=====================================================

This run is release 1.2's candidate. Commit ``139f646`` holds the spares,
the ECO stage, the base hashes and both grades' views rebuilt with the
spares. It was cloned twice, each clone with an empty build folder under
``/var/cache``, and each ran ``make signoff`` (``GRADE=1200`` for the grade)
with ``SIGNOFF_FLAGS=--record`` and seven sign-off cores, then ``make
checks-failing``, ``make report-leakage``, ``make compare-placement``
against the build of release 1.1's commit from run 18, ``make
report-paths`` and ``make eco-signoff`` on the rehearsal patch. The two
clones ran side by side. ``--record`` wrote the figures into
``runs/signoff.csv`` in place of comparing them, so the record check was
not applicable; the release run compares them.

Verdicts
--------

::

    SIGNOFF PASS bpc_channel: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS bpc_channel_1200: 30 passed; not applicable: frozen, antenna, levels, record

``make signoff`` took 18.7 minutes for the 1.0 GHz block and 18.3 for the
grade, layout included. The verdict lines are in ``runs/excerpts/21_signoff_1000.txt`` and
``21_signoff_1200.txt``, the own checks of each build in
``21_own_checks_1000.txt`` and ``21_own_checks_1200.txt``, and the worst
paths of each mode in ``21_paths_1000.txt`` and ``21_paths_1200.txt``.
Every own check passed on both builds, and each of the 15 bad inputs of
``checks-failing`` failed as it should on both.

============================== ============ ============ ============ ============
Figure                         1.0 GHz 1.1  1.0 GHz 1.2  1.2 GHz 1.1  1.2 GHz 1.2
============================== ============ ============ ============ ============
setup at SS                    +28.8 ps*    +28.8 ps*    +3.9 ps*     +3.7 ps*
hold at FF                     +10.3 ps*    +10.3 ps*    +8.1 ps*     +8.2 ps*
shift setup / hold             +742 / +10.3 +742 / +10.3 +531 / +12.6 +531 / +12.6
port register skew             11.5 ps      11.5 ps      12.2 ps      12.2 ps
clock latency at SS            228 ps       228 ps       251 ps       251 ps
placed cells                   27,728       28,374       29,495       30,141
cell area                      4,274.3 um2  4,345.6 um2  4,441.9 um2  4,513.2 um2
utilization                    54.9%        55.3%        55.9%        56.3%
SLVT share                     0%           0%           10.9%        11.2%
wire length                    144,746 um   145,072 um   147,085 um   147,438 um
IR drop                        1.25%*       1.25%*       1.28%*       1.28%*
power (workload, TT)           43.4 mW*     43.4 mW*     48.0 mW*     48.0 mW*
DRC markers beyond stock       0            0            0            0
============================== ============ ============ ============ ============

The 1.1 columns are run 18's.

The grade's ``dose_ready``
--------------------------

The plan watches the grade's narrowest path. Its setup slack fell by
0.2 ps. The data path is the same in both releases, cell for cell and to
the tenth of a picosecond (``dose_ready`` through ``hold3145``,
``hold3146`` and ``input1371`` to ``ready_q``, arriving at 1.0311 ns
against 1.0308 ns). The input delay counts from the mean register arrival,
whose reference register moved from ``u_line_buffer.bank_capture_q[50]``
at 269.5 ps to ``u_line_buffer.error_above_left_q[3]`` at 269.8 ps::

    release 1.1:  0.6500    0.9195 v input external delay   ...   0.0039   slack (MET)
    release 1.2:  0.6500    0.9198 v input external delay   ...   0.0037   slack (MET)

The rerouted tie nets changed the clock wires' parasitics slightly, which
moved the mean arrival by 0.3 ps. Hold rose by as much. No setting was
changed for it.

Spares and placement
--------------------

::

    placement compare: 29993 cells kept in place, 646 spares added          (1.0 GHz, against run 18's build)
    placement compare: 31760 cells kept in place, 646 spares added          (1.2 GHz, against run 18's build)
    spare report: 592 spares against 27728 placed cells, 2.14%
    floorplan check: 48 spare scan flops left out and 0 in use, of 48 in the plan

The spare report gave the figures of run 19 on both builds. The layout
pictures, ``doc/layout.png`` and ``doc/layout_1200.png``, come from these
builds and mark each spare with a white dot.

Leakage
-------

``make report-leakage`` gave run 19's figures on both builds. Cells leak
8.5 uW at TT and 92.4 uW at SS in the 1.0 GHz block, and 30.7 uW and
223.0 uW in the grade, with the spares adding 0.07 and 0.78 uW, and 1.63
and 8.98 uW. The sign-off command's power check gave 12.8 uW for the
1.0 GHz block's cells at TT with the workload's state probabilities, and
0.07 uW for its spares.

ECO base
--------

The base hash check passed on both builds::

    base hash: build/flow/final/bpc_channel.def: 68710 components, sha256 eca5a227f15cbb1e7bb293b5d548818319017a809c017cdbc7a01a7f38e63104
    base hash: build/1200/flow/final/bpc_channel.def: 69901 components, sha256 be1251d50189f25aabd68f599500744623b86fe709475ee8425f7b3c9e49ef36

The bases were built with the synthesis and layout tools of
``tools/README.rst`` (synthesis 0.19.0, source ``058d8684d804``; layout
0.25.0, source ``a6fef608b6be``; KLayout 0.30.8 for the GDS merge) at eight
threads, and the ASAP7 platform of OpenROAD-flow-scripts in
``$FLOW_HOME/platforms/asap7``: cell LEF and GDS of release ``220121a``,
technology LEF ``201209``, NLDM Liberty of releases ``211120``, ``220122``
and ``220123``, and the SRAM views ``fakeram_256x64``. The sha256 of the
sorted ``sha256sum`` list of its LEF, GDS, NLDM Liberty, extraction rules
and ``setRC.tcl`` files is
``1f1531633b611d6825f18d8ab58b72e9f03f8a51550bad4af549e5df6d13ddd5``::

    cd $FLOW_HOME/platforms/asap7
    sha256sum lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef lef/fakeram_256x64.lef \
        gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_{SS,TT,FF}_*.lib* \
        lib/NLDM/fakeram_256x64.lib rcx_patterns.rules setRC.tcl | sort -k2 | sha256sum

ECO rehearsal
-------------

After the sign-off, each clone ran ``make eco-signoff`` on
``eco/rehearsal.patch`` (run 20) with the grade's ECO configuration and
``--record``, which wrote the rows ``bpc_channel-eco`` and
``bpc_channel_1200-eco`` of ``runs/signoff.csv``::

    SIGNOFF PASS bpc_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS bpc_channel_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` passed with no cell added, removed, resized or moved, 4 nets
rerouted, and no change to the base layers, pins or outline, against the
checked base. ``equiv``, ``routing``, ``drc`` (0 markers beyond the stock
block's), ``lvs`` and ``slack`` passed, with the base's slack (+28.8 and
+10.3 ps; +3.7 and +8.2 ps in the grade). Each took about 15 minutes. The
verdict lines are in ``runs/excerpts/21_eco_rehearsal_1000.txt`` and
``21_eco_rehearsal_1200.txt``.

Not checked
-----------

The release bars were not applied here; the release run does that. The
SRAMs' figures rest on their typical-only view, and DRC is judged on the
sign-off command's sampled windows, as in every earlier run.
