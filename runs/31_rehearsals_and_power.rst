Run 31: record, ECO rehearsals and power of revision 2
======================================================

Run 30 left the record with revision 1's figures. This run wrote revision
2's, signed off the metal-only ECO rehearsals on revision 2's base in both
grades, measured the sign-off command's power over the whole workload run
and in the calibration load, and measured what the five power items of
commit ``d609e4a`` save. The layouts are run 30's (commit ``f642103``); the
commits between change documents and scripts of the own checks only.

Record
------

``signoff run CONFIG -j 7 --record`` on both grades' layouts gave::

    SIGNOFF PASS bpc_channel: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS bpc_channel_1200: 30 passed; not applicable: frozen, antenna, levels, record

with the figures of run 30, and wrote them to ``runs/signoff.csv``. The rows
of revision 1's two ECO configurations were removed with them.

ECO rehearsals
--------------

``make eco ECO_PATCH=eco/rehearsal.patch`` and ``eco/rehearsal_flop.patch``
ran the metal-only ECO stage on each grade's checked base, and ``make
eco-signoff`` judged each result with the grade's ECO configuration
(``[frozen]`` base layers, pins and outline). The first rehearsal of each
grade ran with ``--record``, the flop rehearsal against that record.

=================== =============================== ========================================
Rehearsal           ECO stage                       Sign-off, each grade
=================== =============================== ========================================
two inverters       4 nets rerouted                 SIGNOFF PASS, 30 passed, record written
inverters and flop  9 nets rerouted, flop on        SIGNOFF PASS, 31 passed, record among
                    chain 7 (``rclk``, 85 flops)    them
=================== =============================== ========================================

Frozen passed in each: no cell was added, removed, resized or moved, and
the pins and outline are the base's. Antenna, rebuilt and levels do not
apply.

From the ECO stage's log (1.0 GHz)::

    eco: used spare_g04_inv_1 for first (INV) at 160.30,10.12, 2.48 um from its anchor; setup slack 5476.2 ps, hold slack 23.3 ps through spare_g04_inv_1/Y
    eco: rerouted 4 nets: _06141_, eco_wdata5, eco_wdata5_inverted, spare_g04_tie_lo
    eco: used spare_g04_sdf_0 for shadow (SDF) at 161.22,10.94, 5.67 um from its anchor; setup slack 9850.1 ps, hold slack 15.5 ps through spare_g04_sdf_0/QN

Power over the whole run and in the load
----------------------------------------

Configurations that include each grade's configuration without its window
(whole run), or with the calibration load's window (311.5 to 31,017.5 ns,
311.499 to 31,017.711 ns in the grade), were written into the build folder
and not committed, and run with ``--only power``:

============================ ============= ============= ============= =============
``power_mw`` at TT           1.0 GHz r1    1.0 GHz r2    1.2 GHz r1    1.2 GHz r2
============================ ============= ============= ============= =============
whole workload run           43.371        25.591        48.034        26.318
calibration load             41.902        23.132        46.424        23.729
throughput window            53.786        43.934        61.693        49.422
============================ ============= ============= ============= =============

Revision 1's figures are run 29's. With the macro clocks gated, the idle
channel of the calibration load draws about the SRAM allowance and leakage,
and the whole run's figure falls by 17.8 mW and 21.7 mW.

Power items
-----------

The five items of ``d609e4a`` were measured on two 1.0 GHz layouts built
from this commit's flow, one with the items and one with the commit
reverted, each split in the throughput window by ``make
report-power-window-stream``. Total Liberty power in the window fell from
23.849 mW to 23.060 mW, 0.789 mW, against an estimate of 0.464 mW. The
registers row carries the whole saving (0.815 mW); the clock network row
rose by 0.011 mW and the logic rows by 0.017 mW.

============================================ ========= ============== ==============
Item                                         Estimate  Measured, own  With the lane
                                             (uW)      cells (uW)     trees (uW)
============================================ ========= ============== ==============
calibration capture once a beamlet           165       384            384
resampler offsets behind a gate per lane     60        32             105
deconvolution coefficients, a gate per lane  115       115            234
edge and corner weights, a gate per lane     71        72             151
register block command and read data         53        103            103
============================================ ========= ============== ==============

An item's own cells are its registers, its gates, and the buffers and logic
that serve it alone. The lane tree column adds the fall of the existing
lane gates' trees once the item's registers left them; the deconvolution's
fall (198 uW) is divided between its two items by flop count, an estimate.
The calibration capture change also removes 144 flops. Each set of ten new
lane gates costs 31 to 32 uW, with 44 to 52 uW of buffers below them, which
eats most of the resampler item's own saving. The two layouts differ apart
from the items: the clock trees that no item touches moved by 66 uW, and
the root tree grew by 209 uW with 70 more cells, part of it driving the 32
new gates. One pair of layouts cannot separate those.

Not checked
-----------

The reverted layout was not timed or signed off; only its workload run
(BENCH PASS), its split and its stream window check ran. The items were
measured at 1.0 GHz only. The whole-run and load configurations are not
committed; they differ from the grade's configuration in their ``[power]``
window and goal alone.
