Run 23: the blanking ECO made on both grades
============================================

This run made the first functional change in metal only: the ``BLANK``
register and ``INFO.REV`` (specification, section Channel blanking and
metal revision) on the routed bases of release 1.2. The bases were rebuilt
from the release's sources and held to their committed hashes (both passed,
``eca5a227...`` and ``be1251d5...``), and the ECO stage ran on them with the
gate-level patches ``eco/blank_1000.patch`` and ``eco/blank_1200.patch``.
It covers review findings B1 to B4. The commits of this run end at
``505ff8c``; the candidate sign-off is run 24.

Patches and proof
-----------------

The register part of each gate-level patch was written by hand from the
base netlist, whose nets were identified by simulating their functions
over the address, step and write registers. It needs 17 cells: the flop,
two NAND2 and a NOR2 for the address decode, a NAND2, three NOR2 and an
AOI21 for the write, the reset and the hold, two NOR2, an AOI21 and an
inverter for the read back on bit 0, and an AOI21 and an inverter for
``REV`` on bit 16. Both read-back gates merge into the existing read-data
logic ahead of the load multiplexers of ``u_regs.rdata_q[0]`` and
``[16]``. The dose part (``scripts/dose_gates.py``) finds each bit's load
multiplexer in the netlist: 36 bits of the 1.0 GHz block and 17 of the
grade load through an AO21 and a NOR2, which take the inverted data, the
rest through an AO22. Each bit gets an east inverter and NAND2.

Each ECO netlist was proved equal to a synthesis of the patched RTL
(eqcheck, registers free, scan held off). Both gave::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

and the base netlist against the same patched RTL gave ``NOT-EQUIVALENT
(exit 1)``. The ECO sign-off's own ``equiv`` check agrees (run 24).

Test change
-----------

``eco/blank.test.patch`` was written from the specification and the
interface description without the RTL patch, and run on a copy laid out as
the build lays it out (``build/eco/blank/source``), with Verilator:

- On the base RTL every one of the 13 runs failed. The 12 base runs fail
  on the start-up read ``read of 0x002 returned 0000150a, expected
  0001150a under mask ffffffff``, and the blank run also on ``read of
  0x003 returned 00000000, expected 00000001`` and on beats 279 to 283.
- On the patched RTL all 13 passed in 4.1 s, the blank run in 0.38 s,
  which printed ``FIGURE blanked_beats 1297``.
- Against the base testbench the patch replaces 3 lines (the ``INFO``
  value with ``REV``, the unmapped probe moved from ``0x003`` to
  ``0x004``, and the case folder prefix) and adds the rest. The regenerated
  cases equal the committed ones but for ``registers`` and the new
  ``blank``.

The stage
---------

In both grades the stage moved no cell, routed with no router or antenna
violation, and used 99 spares. ``blank_q`` joined chain 4, the tie-break
of review finding B3::

    eco: spare_r0_sdf_0 candidate chain 0 on clk, 721 flops, 191.59 um of added scan wire ahead of u_window.coverage_q[3][58]$_DFF_P_
    eco: spare_r0_sdf_0 candidate chain 2 on clk, 721 flops, 62.96 um of added scan wire ahead of g_lane[0].u_resampler.lower_blend_q[1]$_DFF_P_
    eco: spare_r0_sdf_0 candidate chain 4 on clk, 721 flops, 0.54 um of added scan wire ahead of u_regs.rdata_q[31]$_DFFE_PP_
    eco: spare_r0_sdf_0 joins chain 4 on clk ahead of u_regs.rdata_q[31]$_DFFE_PP_, 0.54 um of detour, the least added wire of chains 0, 2, 4 at 721 flops

In the grade the added wire was 1.19 um. The path from ``blank_q`` to the
40 gates has 296 ps of setup slack at the slow corner in the 1.0 GHz block
and 210 ps in the grade, by the layout tool's timer.

Port margins
------------

The grade's ``dose_ready`` input and dose outputs are its tightest paths,
and the ECO must not take their margin. Sign-off's slack check (``--only
slack,clocks`` on each layout) gave, in ps, for the grade:

=================================== ========= ========= ========= =========
Margin at its corner                Base      Attempt 1 Attempt 2 Attempt 3
=================================== ========= ========= ========= =========
``dose_ready`` setup, SS            +3.67     +2.11     +3.46     +2.48
``dose_ready`` hold, FF             +8.19     +8.10     +8.86     +8.15
dose output setup, SS               +37.61    +38.96    +37.49    +38.59
dose output hold, FF                +40.87    +40.83    +39.94    +40.77
=================================== ========= ========= ========= =========

Attempt 1 is the stage as committed in ``110e110`` with the first patches,
whose dose spares were taken bit by bit nearest each register (up to 17 um
away). Attempt 2 routes every new net at twice the spacing and gives each
bit the east spares that make the total wire shortest (``2cf3dca`` and
``019a173``). Attempt 3 adds a spare buffer at the south-east corner, so
that the fan-out runs along the south edge instead of through the core.
A first trial before the B3 fix, with ``blank_q`` on chain 0, gave +3.87,
+8.89, +37.23 and +40.01.

No attempt kept all four. The cause is the reference of the port budgets:
they count from the register whose clock arrival is nearest the mean, and
the new wires couple to clock nets (0.1 to 0.3 fF on the east leaves and on
``clknet_3_4__f_clk``), which moves the arrivals by tenths of a ps and can
move the choice of that register. In attempt 1 the reference for
``dose_ready`` moved from ``u_line_buffer.error_above_left_q[3]`` (269.79
ps late arrival at SS) to ``g_lane[0].u_resampler.upper_blend_q[5]``
(271.58 ps), which alone takes 1.8 ps. ``dose_ready`` setup and the dose
output setup move against each other, because ``ready_q`` and the dose
registers share the east branch of the tree. Attempt 2 is kept: its largest
fall on ``dose_ready`` is 0.21 ps, and the dose outputs keep over 37 ps.
The shortfall stands in the pending list under ``eco-port-margins``
(``tb/pending``, since the testbench is locked).

In the 1.0 GHz block, attempt 2 leaves setup at +28.8 ps and the dose
outputs at +144.4 ps (setup) and +54.4 ps (hold). Its hold at FF fell from
+10.33 to +10.23 ps, on the new scan path from ``u_regs.rdata_q[27]`` into
``blank_q``'s flop.

What was not run here: the full sign-off (run 24) and the release (run 25).
