Run 40: leakage recovery of the 1.2 GHz grade
=============================================

Run 37 found that revision 2's synthesis chose 12.7% SLVT, close to
revision 1's 11.4%, and that the route stage's repair made the rest: its
hold repair left ``dose_ready`` into ``ready_q`` short of hold, took setup
slack there, and the setup repair that followed resized some 9,500 cells,
6,727 of them by threshold alone. Only 31 of release 2.0's 5,789 SLVT
cells lay within 20 ps of failing. The threshold policy was chosen from
that:

- Synthesis is unchanged (all three flavors, the synthesis tool's default
  leakage price). Raising the price removed SLVT from synthesis (0.6% at a
  price of 0.5, run 37) but would not stop a repair from choosing it
  again, and it changes the netlist that the rest of the flow starts from.
- Every repair step keeps the grade's ``setup_margin``, and hold repair
  runs with every SLVT cell barred (``repair_hold`` in ``flow/load.tcl``).
- A leakage recovery stage after the routed repair (``flow/recover.tcl``,
  ``make GRADE=1200 flow-recover``, database ``recover/``) returns SLVT
  cells to the RVT, else the LVT cell of the same outline and pins, then
  LVT cells to RVT, most slack first. A change stands when the cell's own
  paths keep ``setup_margin`` at slow and the block's worst slack does not
  fall below it (or below where it already was). Clock cells, spares and
  the dose interface are left alone. Changes that break a slew or
  capacitance limit, the scan enable and test mode trees included, are
  taken back. The stage stops on a hold miss at fast or on a routing
  violation (the router's DRC check on the changed database), and the
  final stage reads its database (``FINAL_SOURCE``) and extracts again.
- The dose interface (the cells from the dose output registers to the
  ports, and ``dose_ready``'s path to its registers) is SLVT, as in
  release 2.0, set in the place stage, and the repairs hold the dose
  outputs 18 ps less ``setup_margin`` further in than their 650 ps budget,
  so that they reach 18 ps in the flow's own timer.

Each layout was built with ``make GRADE=1200 flow-gds`` from synthesis on,
and judged with ``make GRADE=1200 signoff-quick`` (slack and electrical)
and the own leakage, utilization and path reports before anything else
ran.

Attempts
--------

============================================ ========= ========= ========= =========
Figure                                       1         2         3         release
                                                                           2.0
============================================ ========= ========= ========= =========
setup margin, hold margin (ps)               3.5, 5    3.5, 5    5, 5      0, 10
dose interface SLVT, outputs held in         no        yes       yes       no
SLVT share (utilization check)               3.4%      2.9%      4.9%      20.0%
logic leakage at SS (uW)                     132.3     158.8     188.8     422.6
with spares (uW)                             141.3     167.7     197.7     431.5
sign-off setup, SS (ps)                      +5.4      +3.2      +5.8      +16.2
sign-off hold, FF (ps)                       +5.7      +7.3      +7.5      +9.3
electrical                                   fail      pass      pass      pass
worst dose output, flow's timer (ps)         -0.3      +30.1     +27.5     +11.3
============================================ ========= ========= ========= =========

The dose output of attempt 1 was timed on sign-off's parasitics, the
others on the flow's. Release 2.0's column comes from runs 32, 33 and 37.

Attempt 1 (commit ``e3800df``) matched the dose interface by the timer's
names, which miss the database's escaped ones, so the recovery returned
the dose output registers to RVT and LVT, and the outputs fell to
-0.3 ps. It also changed buffers of the scan enable tree, whose slew the
flow's case analysis hid: sign-off failed 21 scan enable pins at up to
326 ps against 320 ps. Both were mended before attempt 2 (commit
``6caaafd``). Attempt 2 signed setup off at +3.2 ps on ``cov_valid`` into
``u_flow_ctrl.frame_pending_q``, where the flow had read +3.5 ps: the
budgets of the ports count from a reference register that each timer picks
near the mean clock arrival for itself, so a port path can read less in
sign-off than in the flow. Attempt 3 raises ``setup_margin`` to 5 ps for
every repair and the recovery, 1.5 ps above the target, and is the
released layout.

The recovered layout
--------------------

The recovery changed 5,590 cells of attempt 3 (2,137 SLVT and 3,460 LVT
cells, three taken back for slew) in about three minutes at 8 threads::

    recover: 2137 SLVT cells changed after 69 s
    recover: 3460 LVT cells changed after 180 s
    recover: 3 changes taken back for slew or capacitance limits
    recover: 5590 cells changed, setup 5.0 ps at slow, hold 7.6 ps at fast
    flow: 0 routing violations

The own checks on the final layout::

    utilization: R    23449 cells,  80.6%
    utilization: L     4205 cells,  14.5%
    utilization: SL    1434 cells,   4.9%

RVT, LVT and SLVT are counted as the utilization check counts them,
spares included. The leakage report (timer state probabilities, SS)::

    leakage: SS logic 188.75 uW, with spares 197.73 uW
    leakage: pass, logic at most 223 uW

The SLVT census of the final layout (``make GRADE=1200 report-slvt``)
finds 1,266 SLVT cells outside the spares, 115.5 uW, of which 1,116 lie
within 20 ps of failing (release 2.0: 31 of 5,789):

========================= ======= ========== ===========
Path class                Cells   uW at SS   Under 20 ps
========================= ======= ========== ===========
kernel products           993     67.50      983
clock gates               52      20.26      38
dose outputs              123     18.49      0
resampler interpolation   74      7.62       74
diffusion carry           15      0.84       14
others                    9       0.78       7
========================= ======= ========== ===========

By unit, the ten lanes' ``u_deconv`` hold 1,005 of them (74.3 uW), on
the paths into ``center_product_q`` and ``scaled_q``. The scaled stage
multiplies the edge and corner sums by their weights and adds both
products, the registered center product and the rounding half in one
cycle. Keeping the products' partial sums in carry-save form into one
final adder would free most of these cells, but that RTL change would
rebuild every level, so it waits for a later revision. The clock gates were sized by the tree stage's
repair and are left alone by the recovery, since the tree was balanced
with their delay. The dose outputs keep theirs by design.

Both own checks fail on release 2.0's layout, run by hand::

    leakage: FAIL: logic leakage 422.55 uW at SS is over 223 uW
    utilization: FAIL: SLVT share 20.0% is over 11.2%

and ``make GRADE=1200 check-leakage-failing`` fails the leakage limit on
the final netlist with every cell in SLVT (1,879.67 uW).

Hold
----

Run 33 read +10.8 ps of hold on ``dose_ready`` into ``ready_q`` in the
flow's timer and sign-off read +9.3 ps, so the flow reads 1.5 ps more hold
than sign-off on the worst hold path. The grade's hold margin is 5 ps, the
1.0 GHz block's, which leaves 3.5 ps above that difference. Sign-off read
+7.5 ps at FF. Every one of the 2,309 hold buffers is RVT (release 2.0:
2,819 RVT and 2 SLVT).

========================================== =========== ===========
Hold buffers                               release 2.0 this layout
========================================== =========== ===========
next to the 518 macro inputs               794         855
along each macro input's worst hold path   1,195       1,173
in the layout                              2,821       2,309
========================================== =========== ===========

``make GRADE=1200 report-hold-chains`` traces each macro input's worst
hold path at FF (run 38's method). The need comes from late capture in
every macro: the macro clock pins arrive 142 ps after the clock source on
average against the launch registers' 114 ps, and the macros' 50 ps hold
time and 8 ps of uncertainty come on top, so every timed macro input
carries a chain, 23.0 ps short on average without it (release 2.0:
23.0 ps as well). The lower margin took 512 hold buffers out elsewhere;
more of the remaining macro-input chains stand next to the pins.

Spares
------

The grade reads the 1.0 GHz block's plan, ``flow/spare_plan.txt``, which
is unchanged. All 646 planned cells were placed (592 spares, 54 ties), the
farthest 5.8 um from its plan point, every grid kind within 18.7 um of
every row point, and 40 to 44 of each east kind within 20 um of a dose
output register, each register matched to its own, all SLVT. The anchors
did not move far enough to need a plan of its own.

Sign-off and rehearsals
-----------------------

``make GRADE=1200 signoff SIGNOFF_FLAGS=--record`` on this layout (commit
``1cfa0e0``, base hash and views written from it) passed the own checks
and gave::

    SIGNOFF PASS bpc_channel_1200: 30 passed; not applicable: frozen, antenna, levels, record

============================================ =============== ===============
Figure (sign-off)                            release 2.0     run 40
============================================ =============== ===============
setup, SS, func                              +16.2 ps        +5.8 ps
hold, FF, func                               +9.3 ps         +7.5 ps
power in the throughput window, TT           49.422 mW*      48.618 mW*
port register skew, SS                       15.6 ps         11.9 ps
clock skew, insertion (clk, SS)              30.1 ps, 261 ps 19.1 ps, 231 ps
clock slew at TT                             30.5 ps         31.7 ps
static IR drop, worst rail                   1.09%*          1.21%* (8.5 mV)
cells placed                                 29,743          29,088
============================================ =============== ===============

The worst setup path is ``dose_ready`` into ``ready_q``, then the product
stage (+7.1 ps) and ``cov_valid`` into the window's input register
(+7.8 ps). The dose outputs do not reach sign-off's list of five; timed in
the layout tool on sign-off's own parasitics (``make GRADE=1200
report-paths`` with ``PATHS_SLOW_SPEF``), the worst is ``dose_data[33]`` at
+27.4 ps, and ``dose_ready`` reads +5.7 ps there against sign-off's
+5.8 ps. The window power stays under release 2.0's figure plus 1%
(49.92 mW) and the configuration's goal of 52.193 mW. Excerpts are in
``runs/excerpts/40_1200_signoff.txt``, ``40_1200_paths.txt`` and
``40_1200_leakage.txt``.

Both ECO rehearsals ran on the new base (``eco/base_1200.sha256``) through
the current ECO stage, with its first-flop rule and its stop on a miss
(run 39), and signed off with the grade's ECO configuration::

    SIGNOFF PASS bpc_channel_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The two inverters rerouted 4 nets; the spare flop joins chain 7 on
``rclk`` ahead of ``u_regs.front_wdata_q[26]`` and rerouted 9. Frozen and
equivalence passed in both, with the base's setup and hold
(``runs/excerpts/40_1200_rehearsals.txt``).

After the release
-----------------

The recovery stage now runs the router's check on its input as well as
after the changes (commit ``7f5f320``), so that its routing stop can be
seen on a bad input: ``make GRADE=1200 check-recover-failing`` runs the
stage on the routed repair's layout with one cell moved by a site, and it
stops with ``recover: routing violations in the routed repair's layout``
(five markers). Moved that way, the cell opens its nets, and the
extraction would otherwise stop first. The grade rebuilt equal to
``eco/base_1200.sha256`` after the change.

Not checked
-----------

The three attempts were judged on the quick sign-off and the own reports
only. The recovery's stop on a hold miss was not seen to fail on a bad
input. The leakage figures rest on the timer's state probabilities at SS,
as release 2.0's did. The flow's timer and sign-off pick their own
reference registers for the port budgets, so a port path's figure differs
between them by up to about a picosecond either way.
