Run 37: SLVT census of the 1.2 GHz grade
========================================

Revision 2 raised the grade's SLVT share from 11.2% to 20.0% of cells and
its logic leakage at SS from 223 uW to 422.6 uW. This run counts the SLVT
cells of release 2.0's grade layout by unit, by path class and by their
worst setup slack at SS, and finds the step of the flow that chose them.

The layout is release 2.0's, as release 2.1's run rebuilt it (its DEF
equals ``eco/base_1200.sha256``). Its final DEF, netlist, slow SPEF and SDC
were copied into a scratch build folder under ``/var/cache``, and ``make
GRADE=1200 report-slvt`` ran on the copy with ``SLVT_DEF``, ``SLVT_SPEF``
and ``SLVT_DIR`` pointing at it (9 s). The census times the layout in the
layout tool's timer with the flow's own parasitics, as ``report-paths``
does, so its slacks read a few picoseconds off sign-off's. Its leakage
agrees with ``report-leakage`` on the same layout (350.17 uW in 5,789 SLVT
cells and 41.33 uW in 4,602 LVT cells, spares apart)::

    slvt census: the layout holds 5957 SLVT, 4602 LVT and 19184 RVT cells, spares included
    slvt census: 5789 SLVT and 4602 LVT cells timed, spares apart (168 and 0 spares)
    slvt census: SLVT 5789 cells, 350.17 uW, 31 within 20 ps of failing
    slvt census: LVT 4602 cells, 41.33 uW, 25 within 20 ps of failing

Revision 1's grade layout was built again for comparison from a worktree
of release 1.2 (``a0304a3``, whose base layers release 1.3.1 kept) with
``make GRADE=1200 flow-final`` (101 s). Its DEF equals that commit's
``eco/base_1200.sha256``, so it is the released layout, and the census ran
on it the same way.

Unit and path class
-------------------

A cell that synthesis named after a register, clock gate or macro takes
that name's unit (``g_lane[3].u_deconv``, ``u_dose_out``). Most SLVT cells
carry a bare synthesis or repair name, and take the unit of the register or
macro that captures the worst path through the cell, or of the one that
launches it where a port captures it.

The class comes from the worst setup path through the cell's worst output
pin. The first rule that matches wins:

===================================== ========================================
Class                                 Worst path
===================================== ========================================
``dose_ready`` into ``ready_q``       starts at the port ``dose_ready``
dose outputs                          ends at a ``dose_*`` port
coverage input                        starts at a ``cov_*`` port
``ready_q`` to ``cov_ready``          ends at the port ``cov_ready``
register port                         launched or captured by ``rclk``
SRAM read                             starts at an SRAM output
SRAM inputs                           ends at an SRAM input
diffusion carry                       ends in a lane's ``u_quantizer``
kernel products                       ends in a lane's ``u_deconv``
resampler interpolation               ends in a lane's ``u_resampler``
clock gate enables                    ends at a clock gate's enable
other register logic                  any other path
clock gates                           a clock gate cell, whose output carries
                                      a clock and no data path
===================================== ========================================

Kernel products, resampler interpolation, coverage input, dose outputs,
``dose_ready`` into ``ready_q`` and diffusion carry are the classes of the
budget table in the plan (section Speed grades), and the others follow its
watched paths. None of the SLVT cells fell into
the register port, SRAM or clock gate enable classes.

Release 2.0's grade
-------------------

============================== ====== ========== ======== ====== ========
Unit (lanes together)          SLVT   leakage    under    SLVT   leakage
                               r2     r2 (uW)    20 ps r2 r1     r1 (uW)
============================== ====== ========== ======== ====== ========
``g_lane[*].u_deconv``         3,764  208.11     12       2,544  98.89
``g_lane[*].u_resampler``      1,420  80.16      1        405    20.82
``u_window``                   142    24.05      1        24     3.26
``g_lane[*].u_quantizer``      237    17.47      0        56     4.35
``u_dose_out``                 115    10.80      14       94     8.33
``u_line_buffer``              51     3.87       0        39     3.54
``u_cal_store``                30     2.29       0        34     3.54
``u_flow_ctrl``                24     1.70       3        11     0.61
``u_regs``                     4      1.54       0        5      0.46
``u_core_reset_sync``          2      0.19       0        2      0.19
unconstrained                                             1      0.02
total                          5,789  350.17     31       3,215  144.01
============================== ====== ========== ======== ====== ========

================================ ====== ========== ======== ====== ========
Path class                       SLVT   leakage    under    SLVT   under
                                 r2     r2 (uW)    20 ps r2 r1     20 ps r1
================================ ====== ========== ======== ====== ========
kernel products                  3,822  218.98     11       2,545  202
resampler interpolation          1,387  71.26      1        397    0
clock gates                      61     24.92      2        30     7
diffusion carry                  227    13.52      0        51     0
dose outputs                     113    10.26      14       93     55
coverage input                   96     6.03       0        22     0
other register logic             73     4.40       0        70     0
``ready_q`` to ``cov_ready``     7      0.62       0        6      0
``dose_ready`` into ``ready_q``  3      0.18       3        0      0
unconstrained                                               1      0
================================ ====== ========== ======== ====== ========

Worst setup slack through each cell at SS, cells (r1 is revision 1's
layout):

================ ========= ============== ========= ========= =========
Slack (ps)       SLVT r2   SLVT r2 (uW)   LVT r2    SLVT r1   LVT r1
================ ========= ============== ========= ========= =========
below 0          0         0.00           0         0         0
0 to 5           0         0.00           0         0         0
5 to 10          0         0.00           0         8         0
10 to 15         24        1.86           23        31        14
15 to 20         7         1.21           2         225       149
20 to 25         123       9.03           93        329       250
25 to 30         224       16.95          101       358       347
30 to 35         215       16.75          154       333       451
35 to 40         271       19.70          172       307       432
40 to 60         1,195     67.29          873       649       1,349
60 to 100        1,444     76.99          1,290     686       1,032
100 to 200       1,799     107.58         1,292     191       587
over 200         487       32.80          602       97        395
unconstrained    0         0.00           0         1         0
total            5,789     350.17         4,602     3,215     5,006
================ ========= ============== ========= ========= =========

Only 31 of release 2.0's 5,789 SLVT cells lie within 20 ps of failing,
14 of them in the dose outputs and 11 in the kernel products. 4,925 cells
(284.7 uW of the 350.17 uW) have 40 ps or more to spare, 3,730 of them
60 ps or more. Revision 1's layout holds fewer SLVT cells but more of them
on tight paths: 264 within 20 ps, 202 of them in the kernel products. Every
SLVT cell of both layouts has an LVT and an RVT twin of the same footprint.
The 61 SLVT clock gates leak 24.92 uW, 0.41 uW each, 7% of the SLVT
leakage.

Where the SLVT cells were chosen
--------------------------------

Revision 1's release is release 1.2 (``a0304a3``) and revision 2's is
release 2.0 (``37bcd37``). The synthesis script, the functional constraints
and the synthesis tool's version are the same at both commits. Between them
``flow/settings.tcl`` and ``flow/settings_1200.tcl`` change the floorplan,
pins and tree stage only, and ``rtl/`` changes in three commits. The grade
was synthesized at each of them, and twice across, each run in a worktree
with ``make GRADE=1200 flow-synth`` into its own folder (7 to 11 s each):

=========================================== ======== ====== ====== ===========
Synthesis                                   cells    SLVT   share  worst slack
=========================================== ======== ====== ====== ===========
``a0304a3``, release 1.2 (revision 1)       24,987   2,857  11.4%  -129.2 ps
``275eff3``, revision 1 in the sources      25,157   3,133  12.5%  -161.7 ps
``e25c7dd``, macro clock gates              24,840   3,209  12.9%  -48.7 ps
``d609e4a``, power items                    24,601   3,119  12.7%  -120.8 ps
``37bcd37``, release 2.0 (revision 2)       24,601   3,119  12.7%  -120.8 ps
``4d62f30``, current                        24,601   3,119  12.7%  -120.8 ps
revision 1's RTL, current script            24,987   2,857  11.4%  -129.2 ps
current RTL, revision 1's script            24,601   3,119  12.7%  -120.8 ps
=========================================== ======== ====== ====== ===========

Cells are standard cells without the SRAMs; the worst slack is the
synthesis report's, with ideal clocks and no wires. Rows with the same figures
have identical netlists, and the current one is identical to release 2.1's. The RTL moved the share by 1.3
points, and the scripts and the tool by none. By unit, synthesis put
2,262 and 2,350 SLVT cells into the kernel products of revision 1 and 2,
452 and 615 into the resampler, and at most 62 into any other unit
(the census script on the synthesized netlists, timed without wires).

The doubling comes after synthesis. Revision 2 was built again from
``37bcd37`` the same way (152 s, DEF equal to ``eco/base_1200.sha256``),
and each stage's netlist was counted, spares apart:

=========== =============== =============== =============== ===============
Stage       SLVT r1         LVT r1          SLVT r2         LVT r2
=========== =============== =============== =============== ===============
synthesis   2,857 (11.4%)   5,252           3,119 (12.7%)   5,485
placement   3,215 (12.2%)   5,074           2,478 (9.6%)    7,392
clock tree  3,219 (11.4%)   5,010           2,861 (10.4%)   7,337
routing     3,217 (11.1%)   5,006           5,795 (20.4%)   4,602
final       3,215 (11.2%)   5,006           5,789 (20.0%)   4,602
=========== =============== =============== =============== ===============

The final shares count the 168 SLVT spares, as the utilization check does.
Between the clock tree and routing, revision 2's layout turned 2,758 LVT
and 650 RVT cells into SLVT (304 and 139 the other way); revision 1's
turned 4 LVT cells into SLVT.

Cause
-----

The routing stage repairs setup and hold on the global route's estimate
before detailed routing. In revision 2 its hold repair could not lift
``dose_ready`` into ``ready_q`` to its 10 ps margin and left it at
-0.45 ps. The repair then spent that endpoint's setup slack on a last hold
buffer, and the setup repair that follows started from -18.7 ps on
``ready_q``. Its first sizing pass resized 7,419 cells and brought the
design to +15.9 ps; by the stage's end it had resized 9,493 cells, 6,727 of
them by threshold alone:

========================== ======= ========= ======= ====================================
Setup repair step          resized inserted  WNS     worst endpoint
                                             (ps)
========================== ======= ========= ======= ====================================
start                      0       0         -18.7   ``u_flow_ctrl.ready_q``
first sizing pass          7,419   0         +15.9   ``dose_data[1]``
buffering pass             9,493   84        +7.8    ``g_lane[6].u_resampler.lower_blend_q[10]``
end of the stage           9,493   84        +6.8    ``u_flow_ctrl.ready_q``
========================== ======= ========= ======= ====================================

One failing endpoint was thus mended by a threshold swap across the whole
design, mostly in the kernel products and the resampler, which is why so
few of the SLVT cells sit near failing. In revision 1 the same hold repair
left ``ready_q`` at +7.8 ps, took no setup slack, and the stage's setup
repair changed four thresholds. The RTL of revision 2 (its macro and
register clock gates change the tree and the arrival at ``ready_q``) moved
that hold figure, but synthesis did not choose the extra SLVT cells.

Leakage price in synthesis
--------------------------

Synthesis prices the leakiest threshold twin of a cell as larger by a
share, 0.04 by default. The current commit was synthesized with that
share raised, each time in a worktree whose synthesis script had one line
added ahead of synthesis (the line is given in the tools notes, section
Leakage price trial). The committed script was not changed.

============ ======== ====== ====== ====== ============ =========== ===========
Price        cells    SLVT   share  LVT    area (um2)   worst slack total neg.
============ ======== ====== ====== ====== ============ =========== ===========
0.04         24,601   3,119  12.7%  5,485  8,344.0      -120.8 ps   -11,466.6
0.5          25,744   152    0.6%   7,085  8,453.0      -117.0 ps   -14,042.4
1            26,219   49     0.2%   5,198  8,503.5      -98.2 ps    -9,944.5
2            26,433   24     0.1%   3,890  8,524.9      -92.0 ps    -12,229.2
============ ======== ====== ====== ====== ============ =========== ===========

Area counts the SRAMs; slacks are the synthesis report's, with ideal
clocks and no wires, in ps. At 0.04 set explicitly the netlist is identical
to the committed script's. Synthesis's own estimate of the layout missed
the 833 ps clock by 76 ps at 0.04 and 73 ps at the other prices, on the
dose outputs in each case. A higher price removes SLVT from synthesis, but
synthesis put only 3,119 of the 5,789 final SLVT cells in place, and the
routing stage's repair chooses its own.

Not checked
-----------

No layout was built from the raised leakage prices, and no sign-off ran
in this run. The route stage was not run again with a changed hold margin
or a floor on SLVT, so the cause rests on the repair's logs and the stage
counts, not on a repaired layout. The census reads the flow's parasitics
at SS, not sign-off's. Leakage rests on the timer's state probabilities at
SS, 100 C. The unit of a cell with a bare name follows its worst path, so
a cell shared by two units counts once, in the unit of that path's end.
