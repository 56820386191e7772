Run 20: the metal-only ECO rehearsed on both grades
===================================================

The ECO stage (``make eco``, ``flow/eco_patch.tcl``) is what a later
metal-only fix will use on the base of release 1.2. This run rehearses it
on each grade with patches that keep the function, and judges the results
with the grades' ECO sign-off configurations, which add ``[frozen]`` with
the checked base as the start. It covers review findings S1, S3 and S4. The
rehearsal is not released.

Patches
-------

``eco/rehearsal.patch`` puts two spare inverters in front of the D pin of
the register port register ``u_regs.front_wdata_q[5]`` (``rclk``, 10 ns).
``eco/rehearsal_flop.patch`` does the same and also uses one spare flop,
with its data from ``u_regs.front_wdata_q[6]``'s output and its clock from
that register's leaf net, so that the stage must join it to the ``rclk``
chain. Neither changes what the ports see in the functional mode.

Stage
-----

Each run first held the rebuilt base to its committed hash::

    base hash: build/flow/final/bpc_channel.def: 68710 components, sha256 eca5a227f15cbb1e7bb293b5d548818319017a809c017cdbc7a01a7f38e63104
    base hash: pass, equal to eco/base_1000.sha256

and its bad input, the base with one cell moved by a site, fails the
comparison (``check-eco-base-failing``). The stage itself was also seen to
stop on such a base: with ``u_regs.ack_q`` moved by 54 nm in the built
base's DEF, ``make eco ECO_PATCH=eco/rehearsal.patch`` (into a fresh folder)
ended before the stage ran::

    base hash: build/flow/final/bpc_channel.def: 68710 components, sha256 f63d75ac3a65567d926cf9cef0a1a492b01d321821b52fea935978dc4fb81d8c
    base hash: FAIL: the components differ from eco/base_1000.sha256 in master, status, place or orientation (the file holds only the hash, so the cells that differ cannot be named)
    make: *** [tools/eco.mk:21: check-eco-base] Error 1

The stage then mapped and rewired, in the 1.0 GHz block::

    eco: first is spare_g04_inv_1 (INVx1_ASAP7_75t_R), 6.16 um from its anchor
    eco: second is spare_g04_inv_0 (INVx1_ASAP7_75t_R), 6.32 um from its anchor
    eco: moved u_regs.front_wdata_q[5]$_DFFE_PP_/D from _06489_ to eco_wdata5
    eco: 4 nets to route again

and for the flop::

    eco: shadow is spare_g04_sdf_0 (SDFHx1_ASAP7_75t_R), 8.37 um from its anchor
    eco: connected spare_g04_sdf_0/CLK to clknet_leaf_4_rclk
    eco: spare_g04_sdf_0 joins chain 7 on rclk ahead of u_regs.front_wdata_q[7]$_DFFE_PP_, 2.70 um of detour

The grade took the same spares. Every run lifted ``dont_touch`` from the
spares that it used before the first edit (review finding S4), routed with
no router or antenna violation, and moved no cell:

================= ============ ============= =========== ========== ==========
Run               Spares used  Nets rerouted Violations  Setup slow Hold fast
================= ============ ============= =========== ========== ==========
1.0 GHz base      none         none          0           +22.2 ps   +9.8 ps
1.0 GHz rehearsal 2 INV        4             0           +22.2 ps   +9.8 ps
1.0 GHz flop      2 INV, 1 SDF 9             0           +22.2 ps   +9.6 ps
1.2 GHz base      none         none          0           +2.8 ps    +11.5 ps
1.2 GHz rehearsal 2 INV        4             0           +2.8 ps    +11.5 ps
1.2 GHz flop      2 INV, 1 SDF 9             0           +2.8 ps    +11.5 ps
================= ============ ============= =========== ========== ==========

Setup and hold are the layout tool's, at the slow and fast corners.

Flop
----

The flop rehearsal's chain 7 grew from 85 to 86 flops and its parity from 1
to 0, and the chain description was written again. Scan shift through the
ECO's netlist with the new description passed (``chain 7: 150 bits checked,
0 wrong``, ``all 8 chains passed``), and failed with the old one (``chain 7: 149 bits checked, 68 wrong``).
The final scan check counts the flop as in use::

    floorplan check: 5137 of 5184 scan flops on 8 chains
    floorplan check: 47 spare scan flops left out and 1 in use, of 48 in the plan

A shift-mode session on the 1.0 GHz flop result read +18.8 ps of hold on
the spliced path into the next flop's scan input.

Sign-off
--------

The sign-off command's ``frozen`` and ``equiv`` checks passed on all four
results. ``frozen`` counted no cell added, removed, resized or moved, and 4
nets rerouted (9 with the flop). The full sign-off of the rehearsal with the
1.0 GHz ECO configuration (``make eco-signoff``, on the build of commit
``8eb5127``) passed 30 checks, with ``frozen``, ``equiv``, ``routing``,
``drc``, ``lvs`` and ``slack`` among them, and failed only ``record``,
since the configuration had no row in ``runs/signoff.csv`` yet::

    PASS  frozen       3 of 3 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  routing      6 of 6 items passed, 384 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bpc_channel-eco: run once with --record, and commit it
    SIGNOFF FAIL bpc_channel-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Both grades' rehearsals were then signed off with ``--record`` on the
clean checkouts of run 21, after their sign-off, and both gave SIGNOFF PASS
with 30 checks passed (run 21). On the release checkouts of run 22, both
rehearsals and both flop rehearsals passed the full sign-off of their ECO
configuration with the record check, 31 checks each, and the flop
rehearsals' netlists passed scan shift and the final scan check there too
(run 22).

Not checked
-----------

The stage's retry after a pin without access point (DRT-1231) was not
provoked and is untested. A spare report
on an ECO result would fail its rule that every spare input sits on its tie
net, because it has no list of spares in use, so it is not run on ECO
results.
