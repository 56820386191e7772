Runs 11 and 12: the port registers' clock arrival
==================================================

The port registers sat 9.5 ps from the mean clock arrival in run 08 and
25.1 ps in run 10, one flop of the calibration store apart. The sign-off
clocks check holds them within 50 ps of the mean at 1 GHz (5% of the
period, the bar that the check prints). Earlier records and the README gave
that bar as 30 ps, which was a misreading of the check's help.

Cause
-----

The routed layout of run 10 (rebuilt from ``73a5d80``, with the same
sign-off figures) was timed at SS with the flow's parasitics, and every port
register was traced up its clock tree. The tree builder had balanced the
tree to 12.0 ps (its own report, CTS-0912), with the free-running flops on
leaves at depth 5 and the gated flops behind clock gates at depth 3. The
late port registers all hung on leaves whose branch buffer also fed an SRAM:

=============================== ================ =========== =============
Port registers                  Branch buffer at Leaf mean   SRAM sibling
=============================== ================ =========== =============
``error_select_q``,             (171, 49)        270.1 ps    283.9 ps
``error_read_q``
``bank_select_q[0]``            (60, 90)         266.4 ps    277.5 ps
``select_q[1:0]`` (calibration) (112, 38)        262.6 ps    279.9 ps
``input_q[79:72]``              (6, 69)          262.1 ps    279.6 ps
=============================== ================ =========== =============

Against a mean of 246.5 ps, those leaves were 16 to 24 ps late. The clock
tree stage took the SRAMs off the net before the tree was built and then
tied each SRAM's buffer to the net that feeds its nearest leaf buffer. That
added a wire of 20 to 45 um and a buffer pin to six branch nets after
balancing, which delayed every other leaf on those nets. Which port
registers shared a branch with an SRAM depended on where placement put
them, so the figure moved with the netlist.

Fix
---

Each SRAM now gets a tap buffer beside the branch buffer above its nearest
leaf, fed from the same net as that branch buffer, and the macro's own
buffer behind it. No net of the built tree carries the macro's wire, and
the SRAM sits at the same depth as before. The stage then measures, with
the placed wires, every port register's arrival against the mean of all
registers on its clock and stops when one lies more than 15 ps
(``port_clock_window``) from it. With the old hook-up on run 10's netlist
the stage stops::

    cts: clk port registers -1.5 to +34.7 ps from the mean arrival 278.9 ps of 5060 registers
    Error: cts_old_scratch.tcl, 130 cts: clk port registers lie outside the window of 15.0 ps

With the new one it reports -1.3 to +7.2 ps on run 10's netlist and -4.4
to +12.8 ps on run 08's. The routed figures come out a few picoseconds
wider, because routing detours differ from the estimate.

Results
-------

Each netlist was laid out with the new flow (commit ``ab8b24d``) and judged
by ``signoff run --only slack,clocks``: run 11 on the RTL of ``73a5d80``,
run 12 on the RTL of ``30fbec6``. The own clock report (``make
check-clocks``) gives the port registers' range against the mean arrival of
all register clock pins, with the 5% late derate of the constraints, so its
figures run higher than the sign-off check's.

================== ========== ======================= ==================== =========== =========
Netlist            Flow       Port skew, sign-off SS  Own report, ports    Setup, SS   Hold, FF
================== ========== ======================= ==================== =========== =========
run 08 (30fbec6)   run 08     9.5 ps                  -7.5..+8.9 ps        +24.6 ps    +10.1 ps
run 10 (73a5d80)   run 10     25.1 ps                 -0.3..+23.7 ps       +35.7 ps    +9.8 ps
run 08 (30fbec6)   run 12     10.4 ps                 -10.3..+10.0 ps      +26.7 ps    +10.2 ps
run 10 (73a5d80)   run 11     11.5 ps                 +0.7..+11.9 ps       +28.8 ps    +10.3 ps
================== ========== ======================= ==================== =========== =========

The sign-off check's worst port register is now ``bank_select_q`` on both
netlists (11.5 and 10.4 ps at SS, 8.6 and 6.0 at TT, 6.9 and 4.7 at FF).
The register port clock is unchanged at under 2 ps.

The worst setup path of run 11 is still a kernel product
(``g_lane[8].u_deconv.corner_coefficient_q[1]`` to ``scaled_q[10]``, +28.8
ps). The 6.9 ps lost against run 10 comes from the new tree and the placement
around it, not from a port path.

Not checked here: the other sign-off checks, which the closing run covers.
The old hook-up was run only as a scratch copy of the stage, to show the
window fail.
