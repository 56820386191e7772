Run 48: revision 3's first layouts and the SRAM clock lead plan
===============================================================

Revision 3 adds the memory built-in self-test: the controller ``u_mbist``,
a test stage, multiplexer and compare in every SRAM wrapper, and the
``MBIST`` register. This run laid out the first revision 3 netlists of all
three levels with release 2.3's flow and lead plan, found what the new
logic changed, and wrote the SRAM clock lead plan again from the first
final layouts. Every layout here was built in the main build folder with
``make [GRADE=...] layout`` at 8 threads and judged by the flow's own
reports; none was signed off.

Test cells
----------

The first RTL compared all 64 read bits by XOR gates into an OR tree. Its
netlist had 26,482 cells against release 2.3's 23,917, so the test added
2,565 in the whole netlist, over the 2,500 that the plan allows. Every even
bit of a read expects one value and every odd bit the other, so the compare
was rewritten as an AND and an OR tree over each half, and the
controller's address, data and tag registers lost their reset and hold
(the enable and read flags qualify them). ``make report-test-cells``
synthesizes each part alone at the level's period, from this checkout and
from release 2.3's commit:

======================== ====== ======= ======= ========
Part                     Copies First   Now     Added
======================== ====== ======= ======= ========
controller ``bpc_mbist`` 1      401     371     371
wrapper, 256 words       7      263     161     7 x 159
register block           1      494     494     7
flow control             1      93      93      4
total                                           1,495
whole netlist            1      26,482  25,536  1,619
======================== ====== ======= ======= ========

The derivative's 128-word error row wrapper has 158 cells (156 added), so
its total is 1,492. The whole netlist's growth also holds the buffering
that the test's loads cause elsewhere.

Placement
---------

Left to the placer, the controller's registers stood at (99.4, 18.7) um,
39 um south of the centroid of the seven macros' pin edges, (99.1,
57.7) um, next to the register block that reads its status, and the
wrappers' stages up to 40 um from their macros. ``flow/place.tcl`` now
puts each wrapper's 17 test registers in a column beside its macro's pin
edge, and the controller's registers in a block at the free place nearest
the centroid, which lies inside ``u_bank3``'s halo: (109.6, 48.7) um in
the 1.0 GHz block and the grade, (105.4, 49.0) um in the derivative. Both
are FIRM through the incremental placement. The 1.0 GHz block's route
stage, one layout each:

======================================== =================== =====================
Controller registers                     Setup at SS, route  Where they ended
======================================== =================== =====================
FIRM block at the free place             +19.5 ps            (109.6, 48.7) um
placed there, then left free             +23.9 ps            (103.6, 16.6) um
not guided                               +18.5 ps            (103.5, 16.5) um
======================================== =================== =====================

Left free, the controller returns south, so the plan's place needs the
FIRM block. The three setup figures lie within the few picoseconds by which
any small change moves this layout. Run 49 adds the clock gates' places.

Setup and hold
--------------

With release 2.3's settings the 1.0 GHz block's routed ECO ended at
+16.7 ps of setup at SS, one deconvolution lane's corner coefficient path,
against a target of +24.4 ps at sign-off. Setup repair now aims 10 ps past
the period in the 1.0 GHz block and the derivative (the grade keeps its
5 ps): the stage then ended at +30.4 ps, for 0.3% more cell area (9,384
against 9,352 um2). A 20 ps aim gave +39.6 ps.

In the grade ``dose_ready`` missed hold into ``ready_q`` by 1.9 ps at FF
after the routed ECO, with 16.5 ps of setup at SS. A hold buffer costs
about 30 ps at SS there, so repair took each one back, and the leakage
recovery stopped on the miss::

    flow: eco fast setup WNS 72.6 ps, TNS 0.0 ps, hold WNS -1.9 ps
    Error: recover.tcl, 164 recover: hold slack -1.9 ps at fast after the changes

The routed ECO now resizes the buffers on each path that still misses
hold at FF, among the allowed buffer masters of RVT and LVT, keeping the
stage's setup margin, until hold reaches 2 ps::

    flow: u_flow_ctrl.ready_q$_DFF_P_/D misses hold by -1.9 ps at fast, setup 16.5 ps at slow
    flow: hold2585 set to BUFx24_ASAP7_75t_L, hold 4.2 ps, setup 7.0 ps
    flow: recover slow setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 4.8 ps

SRAM clock lead plan
--------------------

Every SRAM input now passes the test multiplexer after its register, which
adds to its bare hold slack. ``make report-hold-chains`` ran on the three
first final layouts (flow of ``c044374``, built with release 2.3's plan),
and their ``pins.txt`` reports are committed as
``excerpts/48_1000_hold_pins_rev3.txt``, ``48_1200_...`` and
``48_compact_...``. ``make sram-lead-plan`` wrote ``flow/sram_lead_plan.txt``
from them by release 2.3's method (need = lead + 5.0 - worst bare slack):

================ ============== ============== ==============
Need (ps at FF)  1.0 GHz block  1.2 GHz grade  derivative
================ ============== ============== ==============
``u_cal0``       1.5            4.5            11.0
``u_cal1``       8.2            -2.4           6.4
``u_bank0``      -9.8           10.4           -7.8
``u_bank1``      10.5           9.5            9.7
``u_bank2``      8.6            11.4           11.0
``u_bank3``      0.0            10.1           1.7
``u_error_row``  0.9            0.3            -5.9
release 2.3      -4.3 to 16.7   8.4 to 18.2    -6.0 to 10.3
================ ============== ============== ==============

The worst bare input is now an address bit in 16 of the 21 macros, where
release 2.2's were write data bits. The layouts built with this plan are
in run 49, and ``make check-sram-lead`` holds each SRAM's lead to its need
there.

Testbench
---------

The bench's memory test parts were written from the specification and the
interface description (commit ``be72456``), as parts of eight existing runs:
``frames`` (a start between frames after a second zero band, with a swap
and a frame pending, then a two-band frame compared beat for beat with the
same frame after a core reset), ``reload`` (a start in mid-band),
``swap_boundary`` (a start in a stall), ``calibration`` (a start with half
a shadow load, a ``CAL_LO`` write and a ``CAL_HI`` read during the test),
``core_reset`` (a core reset in mid-test with ``MBIST`` read in the first
cycle after, start writes cut by a core reset), ``register_reset`` (a
register reset during the test, start writes cut by register resets),
``registers`` (``MBIST`` writes, accesses during the test, a second start)
and ``edges`` (a stuck cell planted in ``u_cal1``'s unused bits with
``+sram_fault``, the whole report compared with the model's). The workload
run, the two stall runs and ``gaps`` are unchanged but for ``INFO.REV``.
Every start holds ``cov_ready`` low for the model's 5,125 cycles, and
every report read after ``DONE`` is compared in full with the model's.

The only expectation that changed is ``INFO.REV``, now 2 (``0x0002150a``)
wherever ``INFO`` is read: the power-up read of every run and of the blank
part, the read after reset, the ten reads of ``register_reset``, the
stalled core reset of ``core_reset``, the register map checks of
``registers`` and two case reads each in the ``registers`` and blank
cases. No run probed ``0x008`` before, and the unmapped-word probes do not
include it. The twelve runs took 5.8 s in Verilator and 3.1 s in the
project's simulator.

What was not done here
----------------------

No layout of this run was signed off, and the tree's growth in the grade
and the derivative (472 and 448 tree buffers against 350 and 288 in
release 2.3) was found here but is treated in run 49.
