Run 35: the compact derivative's sign-off, its window power and its spares
==========================================================================

The compact derivative was laid out with the floorplan of run 34 (14 um
channels beside the bank pairs) once the SRAM-by-class scripts of review
finding C1 had landed, and signed off twice with
``signoff run signoff/bpc_channel_compact.toml -j 7`` in the working
checkout. Both released bases were rebuilt equal to their hashes after the
shared scripts changed (``make base``, ``make GRADE=1200 base`` at commit
``2a94c21``, and again on the release checkouts of run 36).

First sign-off
--------------

At commit ``0c9c2ed`` (520 spares, the tree's skew bounded at 20 ps) 29
checks passed, and two failed (``excerpts/35_compact_first_signoff.txt``)::

    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 44.505 (at most 44.4)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bpc_channel_compact: run once with --record, and commit it

The power in the throughput window was 0.57 mW over release 2.0's
43.934 mW. The own power split in the window put all of it in the clock
network: 3.592 mW against 3.068 mW in release 2.0, every other row within
0.03 mW. The tree's skew had been bounded at 20 ps because the first
floorplan put a port register 15.1 ps after the mean arrival, outside the
tree stage's 15 ps window, and the bound cost 476 tree buffers against 331
in the 1.0 GHz block. Unbounded, the chosen floorplan again put one port
register at +15.2 ps. At 30 ps the tree takes 294 buffers and holds the
port registers between +2.0 and +10.2 ps:

====================== ============== ============== ==============
Clock tree             skew 20 ps     skew 30 ps     release 2.0
                       (``0c9c2ed``)  (``667ff1d``)  1.0 GHz
====================== ============== ============== ==============
tree buffers (final)   476            294            331
clock network, window  3.592 mW       3.048 mW       3.068 mW
own split, window      44.638 mW      44.070 mW      44.060 mW
sign-off ``power_mw``  44.505 mW      **43.943 mW**  43.934 mW
setup at sign-off, SS  +29.0 ps       +22.9 ps       +31.8 ps
hold at sign-off, FF   +7.9 ps        +9.3 ps        +10.2 ps
====================== ============== ============== ==============

The own split's figures include the 21 mW SRAM allowance. The bound of
30 ps keeps 0.46 mW under the goal of 44.4 mW and gives up 6.1 ps of setup
slack against the 20 ps tree.

The same sign-off's spare report, among the own checks, found 520 spares
against the 550 to 600 that about 2% of the placed cells asks for. The
derivative's rows are shorter, so the same 20 um reach needs fewer grid
modules. The spare plan now adds grid modules where the rows lie furthest
from the grid until it holds ``--min-spares`` (550 for the derivative):
four were added, for 556 spares and 50 tie cells (commit ``dbd8739``).

Second sign-off
---------------

At commit ``667ff1d`` (556 spares, skew bounded at 30 ps) with
``--record`` (``excerpts/35_compact_signoff.txt``)::

    SIGNOFF PASS bpc_channel_compact: 30 passed; not applicable: frozen, antenna, levels, record

with ``power_mw`` 43.943, setup slack +22.9 ps at SS, hold slack +9.3 ps at
FF, die area 14,930 um2 and width over height 2.0. The planted fault in the
128-word model (a write that ORs into the old word) failed the testbench,
as did the five faults of the released block (faults, 6 of 6).

Own checks
----------

``make GRADE=compact checks`` and ``checks-failing`` ran on a clean build
of the same commit in a scratch checkout, whose base equalled
``eco/base_compact.sha256``. Every check passed, and 40 of 40 bad inputs
failed as they should, among them the layouts and netlist without the
error row's SRAM for every script that counts the SRAMs, and the
derivative's views left under the released name for the view library
check.

==================================== =================================
Figure                               Derivative (``667ff1d``)
==================================== =================================
utilization, placed / final          62.2% / 64.3%
cells, synthesized / placed          23,976 / 28,117
threshold flavors                    74.9% RVT, 25.1% LVT, no SLVT
port register skew (sign-off)        18.1 ps (own report: +2.2 to +18.0)
clock skew, insertion (sign-off)     30.9 ps, 257 ps at SS
hold buffers ahead of macro inputs   201 of 517 (release 2.0: 56 of 518)
all hold buffers                     2,060 (release 2.0: 1,854)
macro clock pins at FF               152.8 to 162.5 ps
spares                               556 and 50 tie cells, reach
                                     18.5 um at most, 40 of each kind
                                     at the dose outputs
scan                                 7 x 678-679 and 85 flops, shift
                                     passed on all 8 chains
own split, whole run / load window   25.547 / 23.064 mW
leakage, TT / SS (logic and spares)  8.7 / 94.7 uW
==================================== =================================

The hold buffers ahead of the macro inputs rose from 56 to 201. The cause
was not traced: at FF the derivative's registers arrive 14 ps later on
average than the 1.0 GHz block's, and its macro clock pins 0.7 to 9.1 ps
later (``make report-macro-clocks`` against run 30's table).

Worst paths
-----------

``make GRADE=compact report-paths`` on the final layout
(``excerpts/35_compact_paths.txt``) puts the setup margin in the
deconvolution's product stage, as in the 1.0 GHz block: +16.9 ps from
``g_lane[3].u_deconv.edge_coefficient_q[1]`` to ``scaled_q[7]`` in the
layout tool's timer with the flow's parasitics. The worst hold path is the
register port's scan input, ``scan_in[7]`` into
``u_regs.reg_rdata_q[3]/SI``, +8.5 ps at FF.

Spare-flop rehearsal
--------------------

``make GRADE=compact eco-signoff ECO_PATCH=eco/rehearsal_flop.patch``
first missed hold by 6.8 ps at FF: the ECO stage spliced the spare flop
ahead of the register port chain's first flop, whose path from
``scan_in[7]`` holds only the hold repair's margin, and the spare took that
path without it::

    fail hold/func/FF: -0.006837 ns (at least 0), scan_in[7] to spare_g34_sdf_0/SI

The ECO stage now keeps each chain's first flop first (commit ``6e7860e``).
The flop then joins ahead of ``u_regs.front_wdata_q[16]``, 10.15 um of
detour, and the stage reads +8.1 ps of hold at FF. The released grades'
rehearsal flops join in the middle of the chain, as before.

The rehearsal then gave, with ``--record`` at commit ``3ce16f6``
(``excerpts/35_compact_rehearsal.txt``)::

    SIGNOFF PASS bpc_channel_compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

with frozen passed (base layers, pins and outline of the committed base),
9 nets rerouted, setup +22.9 ps and hold +9.3 ps. The ECO stage's own
timing of the first attempt already read a hold WNS of -6.0 ps at fast;
the stage prints it and goes on, and sign-off is what stops such a result.
