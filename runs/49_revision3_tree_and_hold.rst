Run 49: revision 3's clock tree, hold repair and compare
=========================================================

The layouts of run 48's flow, built with the new lead plan, met every SRAM
lead but missed three other targets: the grade's and the derivative's power
(49.589 and 44.51 mW at sign-off's power check, against 49.071 and
44.315 mW), and the 1.0 GHz block's hold buffers outside the SRAM input
paths (1,119 against 1,106). The four-state reset run of the final netlists
also failed. This run found the causes and changed the flow and the
wrappers. Trials were built in scratch checkouts of the main branch with
``make [GRADE=...] layout`` and judged on the final layout by the own
power split (``make report-power-window-stream``), ``make
check-hold-buffers`` and, for the chosen ones, sign-off's power and slack
checks (``signoff run ... --only power,slack``). Every figure names its
layout below.

Clock tree
----------

The power split put the growth in the clock network. Against release 2.3
(run 44, throughput window), the first revision 3 layouts drew:

==================== ================= ================= =================
Clock network        1.0 GHz block     1.2 GHz grade     derivative
==================== ================= ================= =================
release 2.3          3.138 mW (421)    3.894 mW (447)    3.108 mW (384)
first layouts        3.340 mW (453)    4.639 mW (579)    3.595 mW (555)
==================== ================= ================= =================

(cells of the clock network in brackets). The grade's tree stage built 472
tree buffers against 350, seven levels against five, and 325 to 335 ps of
latency against 260 to 277 ps; the derivative's 448 against 288. The
memory test's own gates were not the deepest branches (the window gate's
1,116 registers and the bank pipeline's 160 stayed deepest), and removing
one kind of gate or the other at the tree stage moved the count between
309 and 526 with no pattern. The tree builder keeps 44 ps of any skew
bound for what routing adds (CTS-0911), so the grade's 20 ps and the
derivative's 30 ps bounds make it build for no skew at all, and that
regime's cost changes by chance with small changes of the sinks:

========================================= ======= ============== ================
Trial at the tree stage                   Buffers Latency (ps)   Port registers
========================================= ======= ============== ================
grade, bound 20 (first layout)            472     325 to 335     +2.7 to +6.7 ps
grade, bound 30                           310     275 to 296     -5.8 to +8.3 ps
grade, no bound                           245     252 to 274     +8.6 to +13.8 ps
derivative, bound 30 (first layout)       448     295 to 307
derivative, controller's gate taken out   309     284 to 303
derivative, wrappers' gates taken out     502     321 to 332
derivative, test registers not guided     380     290 to 308
derivative, controller's gate amid its    361     277 to 306
registers
========================================= ======= ============== ================

Placing each test clock gate amid the registers it drives shortens its
branch, and ``flow/place.tcl`` now does so for the controller's gate and
each wrapper's. Bounds of 40 and 50 ps built the same tree as no bound.
A 30 ps bound for the grade was adopted first and taken back when, after
the wrappers' change below, it left a port register 18.6 ps from the mean
and the tree stage stopped. The grade's final settings are in the last
section.

Hold repair
-----------

Hold repair aims 5 ps past each end, and by default also pads ends that
meet the margin narrowly. Mending only the ends that miss it
(``-hold_missed_only``) changed the hold buffer counts of the same
layouts (controller and wrapper gates placed amid their registers) as
follows:

================================= ============== ============== ==============
Hold buffers, other classes       1.0 GHz block  1.2 GHz grade  derivative
================================= ============== ============== ==============
bar (release 2.3 plus 8%)         1,106          1,257          1,225
padding                           1,335          1,347          1,065
missed ends only                  496            390            269
================================= ============== ============== ==============

On these layouts sign-off's checks gave 43.731 / 48.499 / 44.200 mW,
setup +38.4 / +7.3 / +38.5 ps at SS and hold +4.9 / +2.9 / +4.6 ps at FF,
so the padding had bought sign-off hold of no use to any target. Both
changes were adopted in all three levels.

Wrapper gates from an unknown start
-----------------------------------

The four-state reset run (``make check-reset-x``) read ``CAL_LO`` word 255
back as unknown from the final netlist::

    FATAL: scripts/reset_x_tb.sv:325: reset x: FAILED, CAL_LO of word 255 reads 0xxxxxxxxx, written 0x00001315

Each wrapper's select register started unknown, its gate's enable (the
controller's select OR the register) stayed unknown, so the register never
loaded the controller's reset value, and the unknown select spoiled every
macro input. The wrappers' gates now also open on the unit's region reset,
which a core reset and the test assert, like every other gate in the
block. The run now also reads ``MBIST`` after reset and stops unless it
is 0, and expects ``INFO.REV`` 2.

Compare inputs in the stream
----------------------------

The wrapper gates the read data with its select before the compare, so
that the stream's reads leave the compare still. In the netlist only 9 to
11 cells a wrapper took the select: synthesis had reduced the read data
first and gated only the trees' results. In the 1.0 GHz block's throughput
window the read data changed 14,676 to 35,501 times a macro (``u_cal0``:
96), while the gated cells' outputs never changed, so the trees' inner
gates toggled with the stream (``/var/cache`` analysis of the window's
dump against the netlist's pins, not committed). The gated read data is now
kept as a net, which puts 64 gated inputs in front of each compare; the
standalone wrapper grows from 161 to 222 cells.

The grade's tree and input ports
--------------------------------

With the kept compare net the grade's 20 ps bound built 415 tree buffers,
and sign-off's power and slack checks read 48.996 mW and +1.1 ps of setup
on ``dose_ready`` into ``ready_q``, where the flow had read +4.1 ps. The
flow's two-corner timer counted that port's budget from
``g_lane[3].u_resampler.fraction_x_q[0]`` (284.3 ps at SS) and sign-off's
one-corner session from ``g_lane[6].u_deconv.center_product_q[14]``
(288.2 ps), each the register nearest its own mean clock arrival. The
repairs now hold the grade's input ports 4 ps further in than their
budgets (``port_input_margin``). Full layouts, sign-off's power and slack
checks:

======================================= ======= ========= ========= =============
Grade trial                             Tree    Power     Setup     Port registers
                                        buffers           at SS     from the mean
======================================= ======= ========= ========= =============
20 ps bound                             415     48.996 mW +1.1 ps   -1.0 to +10.0
20 ps bound, inputs 4 ps further in     539     49.397 mW +4.4 ps
free, inputs 4 ps further in            341     48.479 mW +6.5 ps   +0.0 to +11.1
free                                    305                         -4.8 to +17.4,
                                                                    tree stage
                                                                    stopped
======================================= ======= ========= ========= =============

The free tree with the input margin was adopted; its layout is run 50's.

