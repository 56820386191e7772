Run 13: sign-off under the corrected limits
===========================================

The limits changed after run 10: the planned size is 25,000 cells (the size
check allows 1.5 times that), the throughput goal is 10 pixels a cycle, and
a goal holds the die area to the frozen outline. Since run 10 the clock tree
stage hangs the SRAMs on taps of their own (runs 11 and 12), the hand-off
abstract, timing models and chain description are committed in ``views/``
and held to the build by the rebuilt check, and the specification,
``design.json`` and the documents follow the new limits. The RTL did not
change.

A fresh clone of commit ``e10a47d``, beside the locked limits, ran
``make signoff SIGNOFF_FLAGS=--record`` in 19 minutes 27 seconds at 8 cores::

    PASS  rebuilt      5 of 5 items passed
    PASS  size         2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpc_channel: 30 passed; not applicable: frozen, antenna,
    levels, record

``--record`` renewed ``runs/signoff.csv`` with this run's figures, so the
record check had nothing to compare here; against run 10's figures every
one lies inside its 2% (setup slack moved by 6.9 ps of the 20 ps allowed).
The own checks passed on the same build before the sign-off command ran:
floorplan and scan targets, reset assertion, scan shift through all 8
chains, the four-state reset run on RTL and netlist, utilization 54.9% with
0% SLVT, the clock report, and the new views check. All verdict lines are
in ``runs/excerpts/13_closing_signoff.txt`` and the own checks' lines in
``runs/excerpts/13_own_checks.txt``, with ``make checks-failing`` on the same
build, in which every own check, the views check included, failed on its bad
input as it should.

=========================== ============ ============
Figure                      Run 10       Run 13
=========================== ============ ============
setup slack, SS (func)      +35.7 ps     +28.8 ps
hold slack, FF (func)       +9.8 ps      +10.3 ps
port register skew, SS      25.1 ps      11.5 ps
synthesized cells           24,356       24,356
placed cells                27,690       27,728
cell area                   4,275.9 um2  4,274.3 um2
utilization                 54.9%        54.9%
IR drop (worst rail)        1.23%        1.25% (8.75 mV)
power (workload, TT)        43.3 mW      43.4 mW
=========================== ============ ============

IR drop and power are estimates, since the SRAMs have a typical-only view,
and the IR figure is pessimistic: the drop analysis adds 3 mW to each SRAM
on top of its own Liberty power.

Worst paths
-----------

From the sign-off command's own reports (``timing/func/SS/setup.rpt`` and
the others), slack first::

    setup, func, SS
        28.8 ps  g_lane[8].u_deconv.corner_coefficient_q[1] -> g_lane[8].u_deconv.scaled_q[10]
        29.5 ps  g_lane[8].u_deconv.corner_coefficient_q[1] -> g_lane[8].u_deconv.scaled_q[11]
        36.0 ps  g_lane[8].u_deconv.corner_coefficient_q[1] -> g_lane[8].u_deconv.scaled_q[13]
        36.7 ps  g_lane[9].u_deconv.edge_coefficient_q[2]   -> g_lane[9].u_deconv.scaled_q[7]
        36.8 ps  g_lane[4].u_deconv.corner_coefficient_q[3] -> g_lane[4].u_deconv.scaled_q[10]
    hold, func, FF
        10.3 ps  u_window.resampled_center_q[22] -> u_window.resampled_left_q[23]
        10.5 ps  u_window.resampled_center_q[20] -> u_window.resampled_left_q[20]
        10.8 ps  reg_wdata[11] (rclk)             -> u_regs.front_wdata_q[11]
        11.1 ps  g_lane[1].u_resampler.lower_right_q[1] -> g_lane[1].u_resampler.offset_x_q[1]
        11.4 ps  reg_wdata[22] (rclk)             -> u_regs.front_wdata_q[22]
    setup, shift, SS
       742.1 ps  u_regs.front_wdata_q[1] -> u_regs.wdata_q[1] (bounded crossing)
    hold, shift, FF
        10.3 ps  u_window.resampled_center_q[22] -> u_window.resampled_left_q[23]

Every setup path among the five is a kernel product: a coefficient register
through the signed multiply and the scaling sum into ``scaled_q`` in one
cycle. The multiplier's depth limits it. If the margin were needed, the
products would be registered in carry-save form and added in the next stage,
which leaves the pipeline's latency ``F`` as it is.

The hold paths are register-to-register shifts with no logic between
(window and resampler) and the register port's inputs, which the budget
lets change right at the clock edge. The 8 ps hold uncertainty and the
flow's 5 ps hold margin set them, with a few picoseconds of routing on
top. A larger margin in the clock tree stage's hold repair would widen
them at the cost of hold buffers.

The shift-mode setup path is the register port's write data crossing into
the core, bounded by its maximum delay. Shift-mode hold is the functional
hold path, since hold at FF does not depend on the mode's period.

Watched paths
-------------

The plan names the paths to watch. ``make report-paths``, run on the
sign-off command's exported DEF and its SS and FF parasitics, gives the
worst path of each group (``runs/excerpts/13_paths.txt``). Its timer is the
layout tool's. On the run 10 layout with the same inputs, its worst setup
and hold slacks were within 0.2 ps of the sign-off command's, and input
port paths within 0.3 ps. On output ports it read about 30 ps pessimistic
(220.4 ps against the sign-off timer's 250.2 for ``cov_ready``), because it
times the port budget from the reference register's early, derated clock
arrival. On the diffusion carry it read 6 ps below the sign-off timer
(173.8 against 180.0 ps), for a reason not found.

=================================== ====== ======== ==================================================================
Group                               Check  Slack    Start -> end
=================================== ====== ======== ==================================================================
``ready_q`` to ``cov_ready``        setup  226.4 ps ``u_flow_ctrl.ready_q`` -> ``cov_ready``
advance copies to clock gates       setup  373.1 ps ``u_flow_ctrl.advance_q[5]`` -> ``u_dose_out.u_gate.u_cell/ENA``
transfer to macro enable registers  setup  206.7 ps ``u_flow_ctrl.advance_count_q[0]`` -> ``u_cal_store.select_q[1]``
macro enable registers to macros    setup  613.0 ps ``u_cal_store.select_q[1]`` -> ``u_cal_store.u_cal1.u_macro/ce_in``
diffusion carry                     setup  135.0 ps ``g_lane[5].u_quantizer.error_q[2]`` -> ``g_lane[5].u_quantizer.error_q[1]``
kernel products                     setup  28.4 ps  ``g_lane[8].u_deconv.corner_coefficient_q[1]`` -> ``scaled_q[10]``
hold into the SRAM inputs           hold   20.9 ps  ``u_cal_store.address_q[0][7]`` -> ``u_cal_store.u_cal0.u_macro/addr_in[7]``
=================================== ====== ======== ==================================================================

- ``ready_q`` to ``cov_ready`` crosses the die from the east edge, where
  ``ready_q`` samples ``dose_ready``, to the west pin. Its wire and buffers
  limit it. A copy of the ready register at the west edge would shorten it.
- The advance copies reach every clock gate enable with room to spare. The
  calibration store's two port gates run on register-port enables and are
  not on this path.
- No path runs from the advance copies straight to a macro enable: every
  SRAM input comes from a register. The group is timed in two parts, into
  the enable registers (the transfer logic from ``advance_count_q`` limits
  it) and from them to ``ce_in``.
- The diffusion carry is limited by the quantizer's add, saturation and
  half-error feedback in one cycle. Computing both rounding outcomes ahead
  of the select would shorten it.
- The kernel products are the block's worst paths, as above.
- Hold into the SRAM inputs is limited by the SRAM's typical-only hold
  figure, derated by 10%. A hold margin of its own on the macro inputs
  would widen it.

Not run here: other seeds of the mutant draw, and DRC outside the windows
that the sign-off command draws.
