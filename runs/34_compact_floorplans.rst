Run 34: floorplans of the compact derivative
============================================

The compact derivative holds the 1.0 GHz channel in a 172.8 x 86.4 um slot
(core 168.48 x 82.08 um), with its error row in the kit's 128-word macro.
Two 42 um macros no longer stack north over south in the 82 um core, so the
six tall macros stand side by side along the data flow: the bank pairs on
the north edge over the window and resampler, the calibration pair on the
south edge under the resampler and deconvolution, and the 21.6 um error row
flush with the north-east corner over the quantizer, pins facing west. The
pins keep the 1.0 GHz block's edges and order, scaled between the corner
keep-outs (``flow/floorplan.tcl``). The floorplans differ only in the width
of the channels beside the bank pairs (``bank_pair_gap``), which carry the
banks' pin escapes; the calibration pair is centered between the banks and
the error row, so it moves east as the channels widen.

Each floorplan was taken from the netlist of commit ``80b98d7`` through
placement and the clock tree (``make GRADE=compact flow-cts``), judged at
global route with ``make GRADE=compact flow-route-trial`` (the routing
stage's layers and 25% adjustment, timing on the global-route estimate at
SS and FF with scan held off, clock gates, 5% OCV and the locked
uncertainties), and then routed and judged by
``signoff run signoff/bpc_channel_compact.toml --only slack,electrical``.
The 12 um floorplan ran in the working checkout, the 14 and 16 um ones in a
scratch copy with only ``bank_pair_gap`` changed; the 14 um one was then
rebuilt in the working checkout at commit ``9420e32`` with equal figures
up to global route.

================================= ============ ============ ============
Figure                            12 um        14 um        16 um
================================= ============ ============ ============
Calibration pair, x (um)          107.8-143.2  109.7-145.2  111.8-147.2
Utilization after placement       62%          62%          62%
Setup WNS after placement, SS     +27.5 ps     +36.3 ps     +66.2 ps
Utilization after the tree        63%          64%          64%
First global routes, overflow     435 tracks   496 tracks   757 tracks
                                  (288 edges)  (367 edges)  (586 edges)
Final global route, overflow      0            0            0
Global route usage, M2-M7         14.81%       15.04%       14.97%
Tightest global cells             88% at       89% at       88% at
                                  (29.6,12.5)  (21.7,12.5)  (22.8,16.0)
Setup WNS at global route, SS     +15.5 ps     +20.2 ps     +23.3 ps
Hold WNS at global route, FF      +5.0 ps      +4.1 ps      +5.6 ps
Router violations                 0            0            0
Flow's final setup / hold         +17.1 /      +20.7 /      +16.9 /
                                  +7.8 ps      +8.1 ps      +7.3 ps
Sign-off setup slack (func, SS)   +23.1 ps     **+25.9 ps** +23.5 ps
Sign-off hold slack (FF)          +8.5 ps      **+8.9 ps**  +7.8 ps
================================= ============ ============ ============

No floorplan overflowed at global route, and none leaves a global cell over
100%. The tightest cells lie under the west bank pair, where the window's
registers meet the banks' pin escapes. Widening the channels to 16 um
pushes the calibration pair to 2.7 um from the error row's keep-out, and
its first global routes overflow on 586 edges, against 367 at 14 um.

The worst setup paths of all three are the deconvolution's product stage
inside one lane (``u_deconv.corner_coefficient_q`` or
``edge_coefficient_q`` into ``scaled_q``), as in release 2.0, so the
floorplan moves them by a few picoseconds only. The worst hold paths are
the register port's inputs at FF (``reg_wdata[10]`` into
``u_regs.front_wdata_q[10]``, +8.5 ps at 12 um).

The derivative keeps 14 um channels (commit ``9420e32``): the most setup
and hold slack of the three, and no overflow. Its spare plan was written
again from that layout (``make GRADE=compact spare-plan``: 520 spares and
46 tie cells, reach 17.0 um at most).

Pictures of each floorplan after placement, without the cells:
``excerpts/34_floorplan_12um.png``, ``excerpts/34_floorplan_14um.png`` and
``excerpts/34_floorplan_16um.png``.

Not run here: the full sign-off, which follows in the release runs, and a
floorplan with the error row over the calibration pair, which would leave
an 18.5 um corridor between two macros for the quantizer's wires.
