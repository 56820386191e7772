# BPC rasterizer channel

`bpc_channel` is one channel of the blur and placement compensation
rasterizer of a multi-beam mask writer's data-path ASIC. It takes exact-area
coverage for a 1,024-column stripe, ten lines a column, resamples each pixel
at its beamlet's placement offset, deblurs it with the beamlet's 3x3 kernel
and quantizes it to a 4-bit dose with error diffusion. It is a flat hard
macro on ASAP7 at 1.0 GHz with seven 256x64 SRAM macros.

![Layout of bpc_channel](doc/layout.png)

The routed block of run 10, drawn by `make picture` (`scripts/picture.tcl`):
line banks along the north edge, the error row in the north-east corner,
the calibration pair on the south edge.

The block is signed off: `make signoff` on a clean checkout of commit
`73a5d80` gave SIGNOFF PASS, 30 checks passed and four not applicable
(run 10, `runs/09_derived_swap_state.rst`), and the project's own checks
passed on the same build. The RTL was frozen at commit `5b48916`, with the
outline of 190.08 x 95.04 um (`doc/plan.rst`, section Frozen outline). It
changed since at commit `4876095`, for review findings R11 and R12
(`runs/07_review_fixes.rst`), and at `fdade3f`, which derives one
register's state from three others (runs 09 and 10), within the same
outline. Nothing is pending, so `signoff/pending` does not exist. What is open is
listed under Open items.

## Targets and results

Figures come from run 10 (commit `73a5d80`, `make signoff` on a clean
checkout); `runs/signoff.csv` holds run 09's, which the record check holds
run 10 to. Later commits change only documents and records. Figures that rest on the SRAMs' typical-only view are
estimates (marked *); the sign-off command counts slack on paths that touch
the SRAMs among those.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | met | sign-off slack |
| Setup slack, SS (func) | >= 0 with 30 ps uncertainty, 5% OCV | +35.7 ps* | sign-off slack |
| Hold slack, SS/TT/FF | >= 0 with 8 ps uncertainty | +9.8 ps at FF* | sign-off slack |
| Shift mode (100 MHz) | setup and hold met | +744 ps / +9.8 ps | sign-off slack |
| Port budgets | 450 / 650 ps / 4 ns from the mean arrival | met | sign-off sdc, slack |
| Port register skew | within 30 ps of the mean | 25.1 ps | sign-off clocks |
| Clock skew, insertion (clk) | none stated | 33.8 ps setup skew, 227 ps (sign-off); 47.6 ps spread over 5,060 sinks, 236-284 ps (own report) | sign-off clocks, own clock report |
| Clock slew at TT | 60 ps | 29.4 ps | sign-off clocks |
| Throughput | 8 pixels a cycle | 10 pixels a cycle (10 lanes) | bench `test=workload` |
| Stalled run | bit-identical, no beat after t+2 | passes | bench `test=stalls` (2 seeds) |
| Cells | about 50,000 planned | 24,356 synthesized, 27,690 placed | sign-off size, placement |
| Outline | 2:1, long edges north and south | 190.08 x 95.04 um | floorplan |
| Utilization | 54% starting figure | 52.9% as frozen; 53.9% sized, 54.9% final now | own floorplan and utilization checks |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7 | sign-off routing |
| SLVT share | at most 28% of cells | 0% | own utilization check |
| Static IR drop | at most 3% per rail, SRAMs at 3 mW | 1.23% (8.6 mV)* | sign-off ir |
| Power (workload) | about 45 mW estimated | 43.3 mW* | sign-off power |
| DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | sign-off drc, lvs |
| Router violations | 0 | 0 | sign-off routing |
| Equivalence | netlist equal to RTL | proved | sign-off equiv, rtl; equivalence check in CI |
| Coverage | 90% lines and branches | 100% / 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants |
| Scan | 8 chains, 7 on clk, 1 on rclk | 7 x 721-722 and 85 flops, all shift | own scan shift run |
| Four-state after reset | no unknown control output | none, RTL and netlist | own reset run |
| Reset assertion | synchronous logic sees no asynchronous edge | only the two plain flops behind each synchronizer | own reset assertion check |


## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, pipeline, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, register map, handshakes, resets |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | hand-off views and how to place the macro |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, sign-off excerpts |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building

You need the installed sign-off command `signoff`, the open tools and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. `build/`
holds every result and is never committed.

| Command | Result |
|---|---|
| `make` | layout to GDS, hand-off views, layout picture and the project's own checks |
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` / `make check-cases` | regenerate the test cases from the model, or check that they are current |
| `make signoff` | everything above from this checkout, then the sign-off command on the result |
| `make ci` | what CI runs (see Testing) |

## Testing

CI runs `.ci/run`, which calls `make ci`: the model's cases are current; the
sign-off command's lock, design, bench and mutant checks; the flow through
global placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence
check of the placed netlist against the RTL; the floorplan and scan target
check; the reset assertion check of the synthesized netlist; and
`signoff run --early` on the placed DEF.

The own checks are `make checks` (scan shift through every chain, the
four-state reset run, the reset assertion check, utilization and SLVT share,
clock skew and insertion, and the floorplan and scan targets); each has been seen to fail on a
deliberately bad input (`make checks-failing`). Flat timing across a
hierarchy does not apply, since the block is a single level.

## Open items

- The block holds about half of the planned 50,000 cells. The lane count
  went to 10, the largest accepted, and no logic was added to reach a size
  (`runs/01_lane_count.rst`).
- No mutant survived the draw of runs 07 to 10 (the default seed). Runs
  04 to 06 left one, the reset bypass's inverted `test_mode` stuck at 1,
  which changes no output but which the prover cannot decide. Other seeds
  were not run on the current RTL.
- The bench changes the reset pins away from clock edges, so the extra edge
  that a pin in a setup window may take is never exercised, and the core
  reset races a register read at one timing point only. The reset assertion
  check reads the synthesized netlist, not the final one, and starts from
  the asynchronously cleared flops, so the test-mode path from the reset
  pins is not covered by it.
- After a swap, the register port waits a whole band longer than before
  (review finding R11), because the band that takes the swap still reads
  the old macro for lane 0.
- The port registers sit at 25.1 ps from the mean clock arrival in run 10
  (limit 30 ps), against 9.5 ps in run 08 on the same flow; the tree's
  placement of them varies from netlist to netlist.
- The setup margin (+35.7 ps) rests on the deconvolution's product stage.
  Registering the products in carry-save form would widen it without
  changing `F`.
- The locked limits take each SRAM at 3 mW by `macro_mw`, which the sign-off
  command adds to the power that the macro's Liberty already gives, so the
  SRAMs count at about 5.8 mW each in the IR analysis. The drop still lies
  well under the limit. The locked `cells = 100000` is read as the planned
  size, with 1.5 times that as the ceiling, where the requirements plan
  50,000.
- DRC is judged on sampled windows (40 of 200 a run), as the sign-off
  command does on ASAP7. Three draws on the release layout (the release
  run's, seeds 3 and 4) found no marker; undrawn windows are unchecked.

## Tools

Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`; everything that names them lies in `tools/`. The
sign-off command `signoff` is needed for `make signoff` and CI. Pictures,
the GDS merge and the sign-off command's own runs use OpenROAD, KLayout and
the other open tools of the machine.
