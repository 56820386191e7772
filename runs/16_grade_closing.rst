Run 16: the 1.2 GHz grade closed
================================

Run 15 left 485 endpoints failing at 833 ps on release 1.0's layout, the
kernel and resampler products 126 to 139 ps short. This run is the grade's
first full sign-off. The trial layouts before it each changed one thing and
were judged by the sign-off command's slack check (and for A and C its
clocks and electrical checks) on the trial's own folder
(``-D layout=...``).

Trials
------

=========== ====================================== ======== ======= ========== =========
Trial       Change                                 Setup SS Hold FF Port skew  Result
=========== ====================================== ======== ======= ========== =========
A           synthesis and repair at 833 ps, SLVT   +20.0 ps +4.2 ps 12.4 ps    passed;
            allowed (RTL, floorplan and tree as                                internal
            for 1.0 GHz)                                                       hold 7.2
B           A with 10 ps of hold margin            +20.6 ps +3.2 ps not run    internal
                                                                               hold
                                                                               10.5 ps
C0          B with the pins of the 1.0 GHz         stopped at the clock tree:  pins of
            abstract                               a port register 16.2 ps     1.0
                                                   from the mean
C           C0 with the tree's skew bounded at     +3.9 ps  +8.1 ps 12.2 ps    slew
            20 ps, and the ECO's slew repair on                                failed
            the scan enable tree                                               first,
                                                                               then
                                                                               passed
=========== ====================================== ======== ======= ========== =========

Trial A needed no RTL change: synthesis at 833 ps with SLVT allowed builds
faster product trees, and the repair steps swapped 4,658 cells' thresholds
during placement. The layout tool read +9.1 ps at the end, sign-off +20.0
ps. Its internal register-to-register hold at FF was 7.2 ps, against 10.3 on
release 1.0, so trial B doubled the hold margin.

Trials A and B placed their pins for their own netlist, which moved 216 pin
rectangles of the abstract by up to 6 um. The grade must keep the 1.0 GHz
abstract, so the floorplan now copies every pin from ``views/bpc_channel.lef``
(``pin_abstract`` in ``flow/settings_1200.tcl``). With those pins the clock
tree stage stopped::

    cts: clk port registers -9.8 to +16.2 ps from the mean arrival 279.0 ps of 5060 registers
    Error: cts.tcl, 149 cts: clk port registers lie outside the window of 15.0 ps

The late register was ``u_core_reset_sync.second_timed``, which gates
``cov_ready``, on a leaf whose every register was 16 ps late. Moving single
registers to nearer leaves found none within 15 um near the mean, so that
attempt was dropped. Bounding the tree builder's skew at 20 ps
(``clock_max_skew``) left the port registers at -1.8..+6.8 ps, for 7.4 ps of
tree skew and about 25 ps more insertion delay.

Trial C then failed the electrical check::

    fail slew/func/SS: 11 pins over; worst rebuffer321/A 0.3274 ns (at most 0.32)

``rebuffer320``, an INVx1 in the scan enable tree, drove ten inverters. The
layout tool timed its net at no slew, because case analysis makes
``scan_en`` a constant, while sign-off judges slew on every net. The routed
ECO now takes ``scan_en`` and ``test_mode`` out of case analysis for one
``repair_design``, which swapped that inverter to SLVT. The 1.0 GHz block's
final DEF stayed byte-identical with this ECO, since its scan enable tree
has no such net.

Sign-off
--------

A fresh clone of commit ``162f551`` ran ``make GRADE=1200 signoff
SIGNOFF_FLAGS=--record`` in 18 minutes 34 seconds at 7 cores, beside a
``make signoff`` of the 1.0 GHz block on a second clone::

    SIGNOFF PASS bpc_channel_1200: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS bpc_channel: 31 passed; not applicable: frozen, antenna, levels

The 1.0 GHz block's record check compared its 16 figures with run 13's and
passed. Its synthesized netlist and final DEF are byte-identical to release
1.0's. The own checks passed on both builds before the sign-off command ran,
and on the grade's build also the abstract compare and the utilization
check's SLVT share. ``runs/excerpts/16_grade_signoff.txt`` holds the grade's
verdict lines, ``16_own_checks.txt`` the own checks and ``16_paths.txt`` the
worst paths of each mode. The layout picture is ``doc/layout_1200.png``.

=========================== ============== ==============
Figure                      1.0 GHz        1.2 GHz
                            (run 16, =13)  (run 16)
=========================== ============== ==============
setup slack, SS (func)      +28.8 ps       +3.9 ps
hold slack, FF (func)       +10.3 ps       +8.1 ps
port register skew, SS      11.5 ps        12.2 ps
clock insertion, SS (sign-  228 ps         251 ps
off, with BUFx4 driver)
synthesized cells           24,356         24,987
placed cells                27,728         29,495
SLVT share                  0%             10.9% (3,215)
utilization                 54.9%          55.9%
IR drop (worst rail)        1.25%*         1.28%* (8.93 mV)
power (workload, TT)        43.4 mW*       48.0 mW*
leakage, TT                 0.915 mW*      0.952 mW*
pixel rate                  10.0 Gpixel/s  12.0 Gpixel/s
=========================== ============== ==============

Figures marked * rest on the SRAMs' typical-only view and are estimates.
Of the leakage, the seven macros give 0.902 mW in both grades. The cells
give 12.8 uW at 1.0 GHz and 49.4 uW in the grade, 38.3 uW of it in SLVT.

Worst paths
-----------

setup, func, SS::

      3.9  dose_ready -> u_flow_ctrl.ready_q
     19.5  g_lane[1].u_deconv.edge_coefficient_q[2] -> g_lane[1].u_deconv.scaled_q[14]
     21.4  g_lane[6].u_deconv.edge_coefficient_q[2] -> g_lane[6].u_deconv.scaled_q[9]

hold, func, FF::

      8.1  dose_ready -> u_flow_ctrl.ready_q
     12.6  u_window.resampled_center_q[32] -> u_window.resampled_left_q[32]
     13.1  u_dose_out.dose_data_q[24] -> u_dose_out.dose_data_q[2]

Shift mode: setup 530.7 ps (the register port's crossing bound) and hold
12.6 ps.

The worst path in both checks is the ``dose_ready`` input into
``ready_q``. The 650 ps budget leaves 153 ps at 833 ps, and the path is the
port buffer and hold buffers into a scan flop at the pin. Setup and hold
slack together come to about 12 ps, so more hold buffer moves slack from one
to the other at nearly two picoseconds of setup for each of hold. Trial B,
with its own pins and a free tree, had 23.3 and 3.2 ps. A fourth trial that held the routed ECO's hold
margin to 5 ps read +8.1 ps of setup in the layout tool, but it was not
signed off, and this run's layout was kept. The kernel products, 139 ps
short on release 1.0's layout, now have 19.5 ps.

What was not run: the trial layouts' full sign-off, hold at TT in the
trials, and any RTL change (the carry-save products of the plan stayed
unbuilt).
