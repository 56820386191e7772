Run 39: the ECO stage stops on a timing miss, and the 1.0 GHz rehearsals again
==============================================================================

The metal-only ECO stage (``flow/eco_patch.tcl``) extracts its result and
times it in the layout tool, setup at the slow corner and hold at the fast
one. Until this run it printed those figures and went on, so a result that
missed reached sign-off. The compact derivative's first spare-flop
rehearsal did so with a hold miss of 6.8 ps at FF, which the stage had read
as -6.0 ps (run 35). The 1.0 GHz block's two rehearsals had last been
signed off in run 31, before the stage kept each chain's first flop first.

Stop on a miss
--------------

From commit ``c338d0f`` the stage stops with an error once its timing shows
negative setup slack at the slow corner or negative hold slack at the fast
one. The message gives each missed figure, the worst endpoint and its
startpoint, and points to the stage's timing report. Before it stops, the
stage deletes the database, DEF and netlist that it wrote ahead of
extraction, so make does not take a missed result as built and runs the
stage again next time.

The fault patch ``tests/faults/eco_far_buffer.patch`` takes the D net of
``g_lane[3].u_deconv.scaled_q[10]`` (+27.1 ps of setup at SS in the stage's
timer on the base) through the free buffer nearest the die's south-west
corner, about 150 um away. ``make eco ECO_PATCH=tests/faults/eco_far_buffer.patch``
on the rebuilt 1.0 GHz base (equal to ``eco/base_1000.sha256``) routed it
without violations and stopped after 8 s (``excerpts/39_eco_stop.txt``)::

    eco: setup WNS -252.5 ps, TNS -252.5 ps at slow; hold WNS 10.3 ps at fast
    eco: used spare_g00_buf_0 for detour (BUF) at 10.77,10.66, 1.44 um from its anchor; setup slack -252.5 ps, hold slack 206.7 ps through spare_g00_buf_0/Y
    Error: eco_patch.tcl, 715 eco: FAIL: setup WNS -252.5 ps at slow, worst endpoint g_lane[3].u_deconv.scaled_q[10]$_DFF_P_/D from g_lane[3].u_deconv.edge_coefficient_q[2]$_DFF_P_/QN, paths in build/eco/eco_far_buffer/timing.rpt
    eco: eco_far_buffer ended with 1 after 8 s

make exited with 2, and the folder kept the timing report, parasitics, log
and spare and chain lists, but no database, DEF or netlist. The detour
loads the product's last XOR2 with 17.1 fF, so that stage takes 123.8 ps
instead of 41.0 ps, the buffer adds 143.6 ps, and the setup time of the
register grows from 20.7 ps to 56.2 ps with the slower slew.

``make check-eco-stop-failing`` (commit ``4a1f3e5``) is part of ``make
checks-failing``. It runs the stage on that patch in
``build/eco/bad/far_buffer`` and passes only if the stage fails with
``eco: FAIL: setup WNS -`` and leaves no database. It failed as it should
on each level's base, each rebuilt equal to its committed hash:

=================== ============================== ==========================================
Level               Stage's setup WNS at slow      Worst endpoint, from
=================== ============================== ==========================================
1.0 GHz block       -252.5 ps                      ``scaled_q[10]/D`` of lane 3, from
                                                   ``edge_coefficient_q[2]``
1.2 GHz grade       -256.0 ps                      the same
compact derivative  -211.4 ps                      ``scaled_q[10]/D`` of lane 3, from
                                                   ``edge_coefficient_q[1]``
=================== ============================== ==========================================

Rehearsals on the current stage
-------------------------------

At commit ``4a1f3e5`` the stage ran on both rehearsal patches, and ``make
eco-signoff ECO_PATCH=eco/rehearsal.patch SIGNOFF_CORES=3
SIGNOFF_FLAGS=--record`` and the same with ``eco/rehearsal_flop.patch`` ran
side by side, each in its own build folder (``build/eco/rehearsal``,
``build/eco/rehearsal_flop``):

==================== ========================== ========================== ======================
Rehearsal            ECO stage, own timing      Sign-off                   Setup SS / hold FF
==================== ========================== ========================== ======================
two inverters        +27.1 / +10.3 ps, 4 nets   SIGNOFF PASS, 30 passed,   +31.8 / +10.2 ps
                     rerouted                   36.2 min
inverters and flop   +27.1 / +9.9 ps, 9 nets    SIGNOFF PASS, 30 passed,   +31.8 / +10.2 ps
                     rerouted                   35.8 min
==================== ========================== ========================== ======================

Both verdicts read::

    SIGNOFF PASS bpc_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Frozen passed in each (base layers, pins and outline of the checked base),
and so did equivalence with the base's synthesized netlist. The spare flop
joins chain 7 (``rclk``, 85 flops) ahead of ``u_regs.front_wdata_q[20]``
with 0.54 um of scan wire, in the middle of the chain. The sign-off's worst
paths are the base's: setup from ``g_lane[2].u_deconv.edge_coefficient_q[3]``
to ``scaled_q[10]``, and hold into ``g_lane[4].u_resampler.lower_blend_q[1]/SI``.
The slack and power figures equal run 31's. Excerpts:
``excerpts/39_rehearsal.txt`` and ``excerpts/39_rehearsal_flop.txt``.

The ECO's own checks passed on each result (``make eco-checks``, the spare
report with the used spares), and ``make eco-checks-failing`` failed 3 of 3
bad inputs as it should on each. On the base, ``make checks-failing`` failed
40 of 40 bad inputs as it should (39 before the new check), in 376 s, and
``make checks`` passed in 129 s.

Both runs write the same rows of ``runs/signoff.csv``, those of
``bpc_channel-eco``. The flop rehearsal ended last, so its figures stand:
20,565 timed endpoints (four more, from the spare flop), 146,137 um of wire
and 43.9339 mW.

Not run
-------

The stage checks the functional mode only, at the slow and fast corners,
and its timer is not the sign-off's. It read 0.8 ps less hold miss than
sign-off on the derivative's first rehearsal, so a miss below about a
picosecond can pass the stage, and the ECO sign-off still judges every
result. No hold miss was provoked. The stop was seen through ``make eco``
on the 1.0 GHz base, and in the fault check on all three bases. The own
checks of the 1.2 GHz grade and the derivative were not run, apart from
that fault check. The 1.2 GHz grade's rehearsals were not signed off again,
and the derivative's flop rehearsal stays as run 35 signed it off, before
the stop.
