Run 43: the hold stops of the ECO and recovery stages seen failing
===================================================================

The metal-only ECO stage (``flow/eco_patch.tcl``) stops on negative setup
slack at SS or hold slack at FF in its own timing, and the grade's leakage
recovery (``flow/recover.tcl``) stops on a hold miss at FF after its
changes. Until this run only the ECO stage's setup stop (run 39) and the
recovery's routing stop (run 40) had been seen on a bad input. Neither
stage was changed here. Each hold stop now has a bad input and a target
under ``make checks-failing``, run on release 2.2's bases, each equal to
its committed hash (``make base`` in every level).

Both faults take the same SRAM input. Write data bit 11 reaches
``u_line_buffer.u_bank0.u_macro/wd_in[11]`` from
``u_line_buffer.bank_write_data_q[11]`` through hold buffers and one
inverter. In the ECO stage's timer on the three bases that path takes
84.8, 92.3 and 90.3 ps at FF (1.0 GHz block, grade, derivative), with
35.7, 44.1 and 37.9 ps of hold slack.

ECO stage
---------

``tests/faults/eco_hold_bypass.patch`` takes the free spare inverter
nearest the launch register, connects it to the register's output and
moves the SRAM pin onto the inverter's output. The data keeps its sense,
and the hold buffers are left without that load. ``make
check-eco-hold-stop-failing`` (commit ``52019b9``) runs the stage on that
patch in ``eco/bad/hold_bypass`` of the level's build folder and passes
only if the stage fails with ``eco: FAIL: hold WNS -`` at the bypassed
pin and leaves no database. It failed as it should in every level, in
about 10 s. The 1.0 GHz block's lines::

    eco: bypass is spare_g13_inv_0 (INVx1_ASAP7_75t_R), 9.45 um from its anchor
    eco: moved u_line_buffer.u_bank0.u_macro/wd_in[11] from net607 to eco_wdata11_bypass
    eco: setup WNS 27.1 ps, TNS 0.0 ps at slow; hold WNS -12.5 ps at fast
    Error: eco_patch.tcl, 715 eco: FAIL: hold WNS -12.5 ps at fast, worst endpoint u_line_buffer.u_bank0.u_macro/wd_in[11] from u_line_buffer.bank_write_data_q[11]$_DFF_P_/QN, paths in build/eco/bad/hold_bypass/timing.rpt

The stage routed the four touched nets without violations, and every cell
of the base kept its master and place. The missed path in the 1.0 GHz
block, from the stage's timing report::

      0.0  111.3 ^ u_line_buffer.bank_write_data_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     43.6  154.9 ^ u_line_buffer.bank_write_data_q[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     24.0  178.9 v spare_g13_inv_0/Y (INVx1_ASAP7_75t_R)
      6.5  185.4 v u_line_buffer.u_bank0.u_macro/wd_in[11] (fakeram_256x64)
           185.4   data arrival time
    ...
           147.9 ^ u_line_buffer.u_bank0.u_macro/clk (fakeram_256x64)
     50.0  197.9   library hold time
    ...
           -12.5   slack (VIOLATED)

=================== ============ ============ ====================== ============
Level               Hold slack   Hold WNS     Spare inverter,        Setup WNS
                    at the pin,  with the     distance from the      at SS,
                    base         patch        register               unchanged
=================== ============ ============ ====================== ============
1.0 GHz block       +35.7 ps     -12.5 ps     ``spare_g13_inv_0``,   +27.1 ps
                                              9.45 um
1.2 GHz grade       +44.1 ps     -13.3 ps     ``spare_g19_inv_0``,   +4.8 ps
                                              11.83 um
compact derivative  +37.9 ps     -28.4 ps     ``spare_g18_inv_1``,   +16.9 ps
                                              3.35 um
=================== ============ ============ ====================== ============

The worst hold endpoint was the bypassed pin in every level. The miss is
smaller than the chain's delay because the spare inverter, an ``INVx1``,
drives the wire to the SRAM pin and adds 20 to 24 ps.

Recovery stage
--------------

The recovery reads the routed repair's layout, so its bad input is a copy
of that layout. ``tests/faults/recover_hold_bypass.tcl`` walks back from
the same SRAM pin through the buffers and inverters that drive it, finds
the longest run of buffers, moves the load after that run onto the net
ahead of it, and routes the two nets again. ``make GRADE=1200
check-recover-hold-failing`` (commit ``52019b9``) writes that layout into
``checks/bad/recover_hold_flow/eco`` of the grade's build, runs the stage
on it and passes only if the stage fails with ``recover: hold slack -... ps
at fast after the changes`` and saves no database. In the grade the run is
six hold buffers ahead of the inverter, 73.8 ps at FF on the released
layout, and the inverter also drives the other three banks' bit 11
through a buffer of its own. The
check failed as it should in the grade's ``make checks-failing``::

    fault: _28120_/A moves from net3821 to _04621_, past 6 buffers: hold4210, hold2447, hold2446, hold2445, hold2444, hold2443
    flow: 0 routing violations
    flow: recover fast setup WNS 69.3 ps, TNS 0.0 ps, hold WNS -22.2 ps
    recover: 2137 SLVT cells changed after 88 s
    recover: 3460 LVT cells changed after 266 s
    Error: recover.tcl, 164 recover: hold slack -22.2 ps at fast after the changes

The good input's figures are those of the released grade's own recovery
run.

=============================== ==================== ====================
Recovery input                  Hold WNS at FF,      Hold WNS at FF,
                                before the changes   after the changes
=============================== ==================== ====================
routed repair (good input)      +7.7 ps              +7.6 ps
the same, bit 11 bypassed       -22.2 ps             -22.2 ps
=============================== ==================== ====================

The worst hold path after the changes runs from the register (41.5 ps)
through ``_28120_`` (22.2 ps) and 1.9 ps of wire to ``wd_in[11]`` at
177.9 ps, against 200.1 ps required. The bypass moved no setup figure
(+4.9 ps at SS before the changes on both inputs), and the stage made the
same 2,137 SLVT and 3,460 LVT changes as on the good input before it
stopped.

Checks
------

``make checks-failing`` failed every bad input as it should, one level
after another on the tree of commit ``12c4f9a``:

=================== ================= ============ ==========
Level               Bad inputs        Before       Time
=================== ================= ============ ==========
1.0 GHz block       44 of 44          43           392 s
1.2 GHz grade       48 of 48          46           876 s
compact derivative  45 of 45          44           397 s
=================== ================= ============ ==========

Not checked
-----------

Sign-off was not run on any of these inputs, and the bypassed netlists
were not simulated. The ECO stage times the functional mode only, so a
hold miss in the scan shift mode would pass it. The recovery checks hold
only after all its changes, so a bad input costs the whole stage's run
time (about 4.5 minutes) before it stops. The figures above come from
release 2.2's layouts, since release 2.3's bases are not built yet.

On release 2.3's layouts
------------------------

Release 2.3 clocks every SRAM ahead of its launch registers, and
``u_bank0``'s write data bit 11 carries no hold buffer there, so the
bypass above missed nothing and ``check-eco-hold-stop-failing`` reported
the bad input passed on the 1.0 GHz block's new base. Both bad inputs now
take the one port path that still needs its chain in every level:
``dose_ready`` into ``u_flow_ctrl.ready_q``, whose budget counts from the
registers' mean arrival while ``ready_q``'s clock comes later at FF. The
ECO patch moves ``ready_q``'s data pin onto the port's own net, past the
port buffer and the hold buffers; the recovery fault walks back from the
same pin and moves it past the longest run of buffers, which is the same
four cells in the grade (``hold3480``, ``hold2384``, ``hold2383`` and the
port buffer ``input1163``).

====================================== ============ ============ ============
Stop on release 2.3's bases            1.0 GHz      grade        derivative
====================================== ============ ============ ============
ECO stage, hold WNS at FF              -32.0 ps     -37.0 ps     -38.0 ps
recovery stage, hold slack at fast     --           -37.0 ps     --
====================================== ============ ============ ============

Each stopped with the worst endpoint ``u_flow_ctrl.ready_q$_DFF_P_/D``
from ``dose_ready``, and neither kept a database.
