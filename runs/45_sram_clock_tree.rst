Run 45: SRAM clock schedule at the tree stage
=============================================

Release 2.3 schedules each SRAM clock ahead of the registers that launch
into it, so that the SRAM inputs need no hold buffers, and rebuilds the base
layers of all three levels. This record covers the tree stage's trials on
the three levels, judged after the full flow (route, ECO stage, the grade's
recovery) with the hold buffer classes (``make check-hold-buffers``), the
lead check (``make check-sram-lead``) and the flow's final setup and hold.
Every trial built the unchanged netlists from synthesis in a scratch build
folder at four threads. The layouts that release 2.3 signs off are those of
the last trial (commit ``6554f35``'s flow), built again in the main build.

Cause
-----

Release 2.2 hung each SRAM's gate beside a leaf-feeding buffer and sized it
to a tap buffer's arrival, so the SRAM clock pins came at the registers'
depth, 25 to 37 ps after their own launch registers' early arrival at FF
(run 38). The plan's need (``flow/sram_lead_plan.txt``, run 42) asks for a
lead of -6.0 to +18.2 ps, which is a move of 19.6 to 47.7 ps at FF. The
register tree has five levels in the 1.0 GHz block and the derivative and
reaches the registers at 113 to 131 ps at FF, so only the upper two levels
or the clock port's own net give that much.

What the stage does
-------------------

``flow/cts.tcl`` builds the register tree without the SRAM gates, as
before, and then takes each SRAM in turn:

1. It walks the SRAM's path from its nearest leaf-feeding buffer up to the
   clock port. Each net on the way is a candidate, deepest first.
2. At the leaf level the gate hangs on the branch net beside the branch
   buffer, as in release 2.2. Above it, a BUFx12 feed buffer stands beside
   the net's driver, where its 1.3 fF pin delays every sink of the net
   alike, and drives a trunk to the gate, which stands beside the macro's
   own BUFx12 at the clock pin.
3. The stage times the SRAM's inputs at the fast corner on placement
   estimates and keeps the first candidate at which the worst input has at
   least ``hold_margin`` plus ``sram_lead_guard`` (15 ps) of hold slack
   without a hold buffer and the clock lead is at least the plan's need plus
   10 ps. A trunk that falls short is tried once more at twice the width
   and spacing (a non-default rule) before the next net up.
4. The gate is then sized to the smallest that keeps the target.

The guard covers the tree stage's estimates: on the final layouts the clock lead
came out 7 to 12 ps below the tree stage's figure.

Trials
------

Counts are hold buffers along the SRAM inputs' worst hold paths (SRAM) and
all other hold buffers together (other), against limits of 100 and
1,027 / 1,193 / 1,179. Lead short means an SRAM whose lead at FF stayed
under its planned need.

============================================== ============ ============ ============ ==========================
Trial                                          1.0 GHz      grade        derivative   result
                                               SRAM/other   SRAM/other   SRAM/other
============================================== ============ ============ ============ ==========================
release 2.2 (before)                           876 / 978    1,173/1,136  937 / 1,123
1. feed beside the path's buffer, 5 ps guard   16 / 1,058   not built    29 / 1,258   other classes over
2. feed beside the driver, gate at the macro,  35 / 1,032   53 / 1,422   15 / 1,183   u_bank0 1.0 GHz 2.1 ps
   grade's clock gates barred from SLVT                                               short; grade tree deeper
3. trunk repeated every 60 um                  281 / 992    not built    91 / 1,182   two SRAMs 5 to 6 ps short
                                                                                      at the top; dropped
4. gate beside the driver, buffer after it     not built    not built    not built    u_bank0 -23.6 ps at the
                                                                                      tree stage; dropped
5. wide trunks on every SRAM, lead in the      3 / 1,014    3 / 1,218    6 / 1,213    grade and derivative
   criterion, grade's SLVT gates back to LVT                                          over; grade hold 1.1 ps
6. as 5, one shared root buffer on the port    14 / 1,027   6 / 1,208    6 / 1,213    grade setup -0.6 ps in
                                                                                      the flow
7. wide trunk only where it is needed          24 / 1,024   not built    23 / 1,134   met
8. as 7, grade's SLVT gates back to LVT        --           3 / 1,209    --           grade other over, hold
                                                                                      0.1 ps in the flow
9. as 7, grade's SLVT gates left (released)    --           3 / 1,164    --           met
============================================== ============ ============ ============ ==========================

Trial 2 in the grade barred SLVT from the clock gates at the tree stage.
The tree builder then built a deeper tree (504 buffers against 350, path
depth 7 against 5, 80 ps more insertion at SS), and the scan stitches
alone took 1,039 hold buffers (790).

In trial 2 the feed on the clock port's net and on the root buffer's net
stood beside the sink on the SRAM's path. That slowed the sink's subtree
against the others and cost the register paths hold buffers (trial 1); a
pin beside the net's driver delays every sink alike.

The gate at the driver with a buffer after it (trial 4) put the trunk's
slow edge on the macro's buffer, which took 50.7 ps to drive the pin
against 23.1 ps with the gate beside it. A repeated trunk (trial 3) added
more buffer delay than it saved in wire.

Wide trunks on every SRAM (trials 5 and 6) raised the derivative's other
classes by 62 (1,213 against 1,151 with the trunks at the normal width).
Only the trunks that miss the target at the normal width now get the wide
rule: in the 1.0 GHz block those of ``u_cal1``, ``u_bank0`` and
``u_error_row`` among others.

Every feed on the clock port's net adds its pin to the net that the port
drives, which the constraints model as a BUFx4. With all seven SRAMs fed
from the port, the root buffer's input came 10 ps later at FF and the
registers' mean arrival 11 to 12 ps later (126.3 ps early at FF against
113.8 ps in release 2.2). The grade's ``dose_ready`` path, whose budgets
count from the registers' mean arrival, then signed off with +7.7 ps of
setup and only +1.1 ps of hold (quick sign-off on trial 5). A shared root
buffer for the SRAMs that do not need the port's own edge (trial 6) kept
five of seven SRAMs on the port and moved the loss to setup.

Returning the grade's SLVT clock gates to LVT after the tree (trials 5, 6
and 8, finding U3) met the skew bound (register spread 18.0 ps against
18.3 ps as built, bound 20 ps) and kept four gates in SLVT, but it cost 57
more hold buffers on register paths (other register paths 180 against
123) and closed ``dose_ready``'s window to 0.1 ps of hold in the flow
(4.0 ps without it). The gates therefore stay as the tree builder sized
them, as in release 2.2.

What was not done
-----------------

- The tree stage's figures are placement estimates; the final figures are
  the flow's own timer on extracted wires, not sign-off, except where a
  quick sign-off is named.
- The derivative and the 1.0 GHz block were not built with the gates'
  flavor changed; only the grade has SLVT cells.
- No trial moved the register tree itself; the trials change only the SRAM
  branches.
- The trials were judged after the whole flow, not stopped at global
  route. Hold repair runs on the global route's estimate inside the route
  stage, which then routes in detail in the same script, so the class
  counts were read on each trial's final layout; the tree stage's lead and
  bare hold of each SRAM were read at the tree stage in every trial.
