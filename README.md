# BPC rasterizer channel

`bpc_channel` is one channel of the blur and placement compensation
rasterizer of a multi-beam mask writer's data-path ASIC. It takes exact-area
coverage for a 1,024-column stripe, ten lines a column, resamples each pixel
at its beamlet's placement offset, deblurs it with the beamlet's 3x3 kernel
and quantizes it to a 4-bit dose with error diffusion. It is a flat hard
macro on ASAP7 with seven 256x64 SRAM macros, built in two speed grades from
the same RTL, outline and pins: the 1.0 GHz block and a 1.2 GHz grade. Both
grades carry 592 spare cells in their base layers, so that a functional fix
after the chip's base masks are made needs new metal masks only. Release 1.3
is the first such fix: revision 1 adds a `BLANK` register, which zeroes the
dose of every beat while the stream keeps running, and `INFO.REV`, made in
metal on 99 spares of release 1.2's base layers in both grades.

![Layout of bpc_channel](doc/layout.png)

The routed 1.0 GHz block of revision 1 (release 1.3 and 1.3.1, run 24), drawn by `make picture`
(`scripts/picture.tcl`): line banks along the north edge, the error row in
the north-east corner, the calibration pair on the south edge. Dots mark the
spare cells, yellow where the blanking ECO uses them: the register cluster
on the south edge and the east modules beside the dose output registers.
White ones are free. The 1.2 GHz grade has the same floorplan and spares
(`doc/layout_1200.png`).

Release 1.3.1 (revision 1) is signed off: on clean checkouts of its
commit, `d18986d`, `make release` and `make GRADE=1200 release` each gave
SIGNOFF PASS with the release bars, 32 checks passed, and the project's own
checks passed on each build (run 28, `runs/28_release_1_3_1.rst`). It is
release 1.3's layout, hash for hash, signed off with a testbench that plays
the blank scenario within the sign-off command's twelve runs. Release 1.3
(commit `4dd844b`) was not signed off: its patched testbench had thirteen
runs, and its release runs failed the design check on that one item (run
25). `tb/pending` lists, under an own key, the grade's dose port margins,
three of which the ECO lowered by 0.1 to 0.9 ps (run 23). Release 1.2
(commit `a0304a3`) stays signed off, and `make base` and `make
base-signoff` still build and judge that layout, held to its hash.

The blanking change was made as a metal-only ECO on release 1.2's routed
base (`doc/plan.rst`, section Channel blanking and metal revision): the RTL,
testbench, model and cases stay as they are, and `eco/` holds the RTL patch,
the test patch and one gate-level patch a grade. No cell moved, and the base
layers, pins and outline equal release 1.2's (`[frozen]`, run 24). The
spares went in during the routed ECO stage of release 1.2, with every other
cell locked, so every cell of release 1.1 keeps its place in both grades
(`doc/plan.rst`, section Spare cells). The grade changes no RTL: it is
synthesized and repaired for 833 ps with SLVT cells allowed, keeps the
1.0 GHz block's pins, and bounds the tree's skew (`doc/plan.rst`, section
Speed grades). The RTL was frozen at commit `5b48916`, with the outline of
190.08 x 95.04 um (`doc/plan.rst`, section Frozen outline). It changed since
at commit `4876095`, for review findings R11 and R12
(`runs/07_review_fixes.rst`), and at `fdade3f`, which derives one register's
state from three others (runs 09 and 10), within the same outline. What is
open is listed under Open items.

## Release

Releases are named by their commit; the repository carries no tags.

Release 1.0 is commit `a98a6a3`: the 1.0 GHz block. `make release` on a
clean checkout of it, with an empty build folder, gave SIGNOFF PASS with the
sign-off command's release bars: 31 checks passed, three not applicable
(frozen, antenna, levels), nothing pending (run 14, `runs/14_release.rst`).
The project's own checks and the views check passed on the same build. Its
figures equal run 13's: setup +28.8 ps at SS, hold +10.3 ps at FF, port
register skew 11.5 ps, IR drop 1.25%*, 43.4 mW*, 27,728 placed cells at
54.9% utilization.

Release 1.1 is commit `a438336`: the 1.0 GHz block and the 1.2 GHz grade.
On two clean checkouts of it, each with an empty build folder, `make
release` and `make GRADE=1200 release` both gave SIGNOFF PASS with the
release bars, 31 checks passed, three not applicable (frozen, antenna,
levels), nothing pending, and records equal to runs 13 and 16 (run 18,
`runs/18_release_1_1.rst`). The own checks passed on both builds. An earlier
candidate, commit `7cf1fe4`, passed the same way (run 17) before the SDC
views joined the committed views.

| Grade | Setup SS | Hold FF | Port skew | Cells (synth / placed) | Utilization | SLVT | IR drop | Power |
|---|---|---|---|---|---|---|---|---|
| 1.0 GHz | +28.8 ps* | +10.3 ps* | 11.5 ps | 24,356 / 27,728 | 54.9% | 0% | 1.25%* | 43.4 mW* |
| 1.2 GHz | +3.9 ps* | +8.1 ps* | 12.2 ps | 24,987 / 29,495 | 55.9% | 10.9% | 1.28%* | 48.0 mW* |

The 1.0 GHz block of release 1.1 is the same layout as release 1.0's
(byte-identical synthesized netlist and DEF).

Release 1.2 is commit `a0304a3`: both grades with spare cells, and the
metal-only ECO stage that will use them. On two clean checkouts of it, each
with an empty build folder, `make release` and `make GRADE=1200 release`
both gave SIGNOFF PASS with the release bars, 31 checks passed, three not
applicable (frozen, antenna, levels), nothing pending, and records equal to
run 21's (run 22, `runs/22_release_1_2.rst`). The own checks passed on both
builds, and the ECO rehearsal on each passed its ECO configuration's
sign-off. Its candidate, commit `139f646`, passed the same checks without
the release bars (run 21).

| Grade | Setup SS | Hold FF | Port skew | Cells (synth / placed / spare) | Utilization | SLVT | IR drop | Power | Leakage TT / SS (cells) |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 GHz | +28.8 ps* | +10.3 ps* | 11.5 ps | 24,356 / 28,374 / 592 | 55.3% | 0% | 1.25%* | 43.4 mW* | 8.6 / 93.2 uW |
| 1.2 GHz | +3.7 ps* | +8.2 ps* | 12.2 ps | 24,987 / 30,141 / 592 | 56.3% | 11.2% | 1.28%* | 48.0 mW* | 32.3 / 232.0 uW |

What release 1.2 changes against 1.1:

- 592 spare cells and 54 tie cells in each grade (`flow/spare_plan.txt`),
  put in by the routed ECO stage with every other cell locked. Every cell
  of release 1.1 keeps its place, type and orientation (`make
  compare-placement`, run 19), so the clock tree, port register arrivals
  and routing of release 1.1 stand but for the tie nets. The grade's east
  spares are SLVT, all others RVT.
- The abstracts, SDC files and scan chain descriptions are unchanged. In
  the timing models, pin capacitances moved by up to 0.058 fF and arcs by
  up to 1.8 ps, from the rerouted neighbours of the tie nets.
- The metal-only ECO stage (`make eco`, `flow/eco_patch.tcl`) with its
  patch format, the ECO sign-off configurations, and the hashes of both
  bases in `eco/`, which `check-eco-base` holds every build to.
- The own checks gain the spare report, the scan check on the final layout
  and the base hash check. Leakage is reported at SS as well as TT
  (`make report-leakage`).
- The grade's setup slack on `dose_ready` moved from +3.9 to +3.7 ps and
  its hold from +8.1 to +8.2 ps; the 1.0 GHz block's figures are
  unchanged.

Commits after `a0304a3` add run 22's record and excerpts, the note in run 20
of the ECO stage stopping on a moved base, the spares' leakage in the plan's
section Spare cells, the spare picture in the integration notes, the flop
rehearsal's sign-off on both grades (run 22), and this section's references
to run 22. Four later commits change scripts but no base layout: the base
hash, placement compare and spare plan share one DEF component reader; the
ECO stage and the floorplan check share the scan tracing of
`flow/scan_trace.tcl` and the spare plan reader of `flow/spares.tcl`; and
the ECO stage now counts each spare flop that it splices into a chain
before it chooses the chain of the next, which a patch with two flops on
`clk` had shown unbalanced. The base hashes, the spare plan, the checks'
output and both rehearsals' results are unchanged by them.

Release 1.3 is commit `4dd844b`: revision 1 of both grades, the
base of release 1.2 with the blanking ECO made in metal. On two clean
checkouts of it, each with an empty build folder, `make release` and `make
GRADE=1200 release` both gave SIGNOFF FAIL with the release bars: 31 checks
passed, lock and record among them, and only the design check failed, on
its limit of twelve bench runs (run 25, `runs/25_release_1_3.rst`). Without
the release bars, its candidate `505ff8c` gave SIGNOFF OPEN, 29 passed,
with that item open as a tool row (run 24). Both runs' figures are equal.

| Grade | Setup SS | Hold FF | Port skew | Cells (synth / placed / spares used) | Utilization | SLVT | IR drop | Power |
|---|---|---|---|---|---|---|---|---|
| 1.0 GHz | +28.8 ps* | +10.2 ps* | 11.4 ps | 24,621 / 28,374 / 99 | 55.3% | 0% | 1.25%* | 43.4 mW* |
| 1.2 GHz | +3.5 ps* | +8.9 ps* | 12.1 ps | 25,157 / 30,141 / 99 | 56.3% | 11.2% | 1.28%* | 48.0 mW* |

What release 1.3 changes against 1.2:

- The `BLANK` register at `0x003` and `INFO.REV` = 1 (`doc/interface.rst`,
  sections Register map, Revisions and Blanking). The frozen RTL,
  testbench, model and cases are unchanged; the change is the patches
  `eco/blank.rtl.patch` and `eco/blank.test.patch`, applied to a copy in
  `build/eco/blank/source/`, whose bench has the base's twelve runs and
  `test=blank`.
- Each grade's gate-level patch (`eco/blank_1000.patch`,
  `eco/blank_1200.patch`) uses 99 spares: a flop, 16 cells of the register
  cluster and grid, 40 NAND2 and 40 inverters of the east modules, and
  four buffers. No cell moved; the base hashes still hold; the base
  layers, pins and outline equal release 1.2's (`[frozen]`).
- `make`, `make signoff` and `make release` build and judge the ECO's
  layout with the change's configurations; `make base` keeps the base.
- The views were written again from the ECO's layout: the abstract and
  SDC files are unchanged, chain 4 holds 722 flops, and in the timing
  models up to 44 output pin capacitances moved by up to 0.085 fF.
- The ECO stage takes, among equally short chains, the one that adds the
  least scan wire (review finding B3), writes the list of spares it used,
  and routes new nets at twice the spacing.
- The grade's `dose_ready` setup margin moved from +3.67 to +3.46 ps, and
  its hold from +8.19 to +8.86 ps (run 23).

Release 1.3 is not signed off. Its one failing item is the design check's
limit of twelve bench runs, which the plan's rule for the patched copy's
description broke by adding `test=blank` as a thirteenth run (review
finding B5).

Release 1.3.1 is commit `d18986d`: release 1.3's layout in both grades,
signed off with a twelve-run testbench. On two clean checkouts of it in the
workplace, each with an empty build folder, `make release` and `make
GRADE=1200 release` both gave SIGNOFF PASS with the release bars: 32 checks
passed, lock and record among them, two not applicable (antenna, levels),
nothing pending (run 28, `runs/28_release_1_3_1.rst`). Its candidate
`be25621` gave SIGNOFF PASS with 30 checks passed, outside the workplace
and with `--record`, which wrote the record (run 27). The figures are release 1.3's but the blanked beat count.

| Grade | Setup SS | Hold FF | Port skew | Bench runs | Blanked beats | Coverage | Mutants | Power (workload, TT) |
|---|---|---|---|---|---|---|---|---|
| 1.0 GHz | +28.8 ps* | +10.2 ps* | 11.4 ps | 12 | 2,340 | 100% / 100% | 30 of 30, 20 of 20 | 43.4 mW*: 22.4 mW from Liberty and the SRAM allowance of 21.0 mW |
| 1.2 GHz | +3.5 ps* | +8.9 ps* | 12.1 ps | 12 | 2,355 | 100% / 100% | 30 of 30, 20 of 20 | 48.0 mW*: 27.1 mW from Liberty and 21.0 mW |

What release 1.3.1 changes against 1.3:

- The layout does not change. The ECO's DEF, netlist, SPEF and GDS of each
  grade equal those of a build of `4dd844b` (the GDS with its record dates
  zeroed), the base hashes hold, and the committed views are release
  1.3's. `make check-eco-layout` holds every build to those hashes.
- The test patch plays the blank scenario as the second part of
  `+test=swap_boundary +then=blank`, after the base part's own end-of-case
  checks and both resets; every message names the run by all its plusargs
  and the part. The blank part also resets the core while the stream runs
  with `BLANK` set and cuts `BLANK` writes by both resets, whose outcomes
  the interface specification now states (section Blanking).
- The patched copy's description has design.json's twelve runs with
  `+then=blank` added to `+test=swap_boundary`, and `make check-eco-design`
  holds it to `design.json` itself (review findings B5 to B8).
- The record's blanked beat count rose from 1,297 and 1,315 to 2,340 and
  2,355; no other figure changed.
- The two pending rows that called the run limit a tool item are gone.
- New own checks: the merged run's base part against the base run alone,
  the layout hashes, and the workload power split by part
  (`doc/integration.rst`, section Workload power of revision 1).
- Both ECO rehearsals were signed off again on both grades with the ECO
  stage of release 1.3 (run 26).

## Targets and results

The figures are those of revision 1, the layout of releases 1.3 and 1.3.1,
from run 24 (commit `505ff8c`, `make signoff` and `make GRADE=1200 signoff`
on clean checkouts, judged by the blanking configurations), which runs 25,
27 and 28 reproduced. The rows on the patched testbench come from run 28
(commit `d18986d`).
`runs/signoff.csv` holds both grades' base, ECO rehearsal and blanking
configurations. Figures that rest on the SRAMs' typical-only view are
estimates (marked *); the sign-off command counts slack on paths that touch
the SRAMs among those.

| Target | Limit | 1.0 GHz block | 1.2 GHz grade | Source |
|---|---|---|---|---|
| Clock | 1.0 GHz, or 833 ps for the grade, at SS, 0.63 V, 100 C | met | met | sign-off slack |
| Setup slack, SS (func) | >= 0 with 30 ps uncertainty, 5% OCV | +28.8 ps* | +3.5 ps* (`dose_ready`) | sign-off slack |
| Hold slack, SS/TT/FF | >= 0 with 8 ps uncertainty | +10.2 ps at FF* | +8.9 ps at FF* | sign-off slack |
| Shift mode (100 MHz) | setup and hold met | +741 ps / +10.2 ps | +531 ps / +12.6 ps | sign-off slack |
| Port budgets | 450 / 650 ps / 4 ns from the mean arrival | met | met | sign-off sdc, slack |
| Port register skew | within 5% of the period of the mean (50 / 41.7 ps) | 11.4 ps; flow holds 15 ps at the tree | 12.1 ps; flow holds 15 ps at the tree | sign-off clocks, clock tree stage |
| Clock skew, insertion (clk) | none stated | 20.8 ps, 228 ps | 26.5 ps, 252 ps | sign-off clocks |
| Clock slew at TT | 60 ps | 29.4 ps | 24.6 ps | sign-off clocks |
| Throughput | 10 pixels a cycle (one per lane) | 10 pixels a cycle | 10 pixels a cycle | bench `test=workload`, sign-off goals |
| Pixel rate | 12.0 Gpixel/s for the grade | 10.0 Gpixel/s | 12.0 Gpixel/s | sign-off goals |
| Stalled run | bit-identical, no beat after t+2 | passes | passes | bench `test=stalls` (2 seeds) |
| Cells | 25,000 planned (first estimate 50,000); at most 37,500 | 24,621 synthesized from the patched RTL (base 24,356), 28,374 placed | 25,157 (base 24,987), 30,141 placed | sign-off size, placement |
| Spare cells | about 2% of placed cells, 550 to 600 | 592 (2.1%) and 54 tie cells; 99 used by revision 1, 493 left | the same | own spare report |
| Spare reach | each grid kind within 20 um of every row point | 18.6 um at most | 19.2 um at most | own spare report |
| Spares at the dose outputs | 40 each of NAND2, NOR2, XOR2, INV within 20 um | 42, 42, 42, 44; each register its own | the same, SLVT | own spare report |
| Release 1.1's placement | every cell kept | 29,993 of 29,993 (with taps and macros) | 31,760 of 31,760 | own placement compare, run 19 (`cbd04e4`); no cell moved since |
| Outline | 2:1, long edges north and south | 190.08 x 95.04 um | the same | floorplan |
| Die area | 18,065 to 18,066 um2 (frozen outline) | 18,065.2 um2 | 18,065.2 um2 | sign-off goals |
| Pins and abstract | the grade keeps the 1.0 GHz abstract | | equal but for the SLVT implant obstruction | own abstract compare |
| Utilization | 54% starting figure | 52.9% as frozen (plan, section Frozen outline); 55.3% final | 56.3% final | own floorplan and utilization checks |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7 | signals M2-M7 | sign-off routing |
| SLVT share | at most 28% of cells | 0% | 11.2% (3,383 cells) | own utilization check |
| Static IR drop | at most 3% per rail, SRAMs at 3 mW | 1.25% (8.75 mV)*, pessimistic | 1.28% (8.93 mV)*, pessimistic | sign-off ir |
| Power (workload, TT) | no limit (plan's estimate about 45 mW) | 43.4 mW*, leakage 0.92 mW*; 22.4 mW from Liberty, 19.8 of it in the SRAMs | 48.0 mW*, leakage 0.95 mW*; 27.1 mW from Liberty, 23.5 in the SRAMs | sign-off power; own power split, run 27 |
| Cell leakage, TT / SS | no limit; set by the chip's budget | 8.6 / 93.2 uW | 32.3 / 232.0 uW | own leakage report, run 21 (`139f646`); no cell changed since |
| DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| Router violations | 0 | 0 | 0 | sign-off routing |
| Equivalence | netlist equal to RTL | ECO netlist proved equal to the resynthesized patched RTL | the same | sign-off equiv, rtl; equivalence check in CI |
| Blanking and `REV` | specification, section Channel blanking and metal revision | the blank part of `test=swap_boundary,then=blank` passes (2,340 beats blanked); `INFO` reads `0x0001150a` | passes (2,355 beats blanked); the same | bench of the patched copy, sign-off goals, own four-state run |
| Patched bench | 12 runs at most; the base's runs, one with the blank part added | 12 runs pass on RTL and netlists; the merged run's base part equals the base run alone | the same | sign-off design, bench, gatesim; own merged run check |
| Planted faults (B2) | no gate, no reset of `BLANK`, `REV` at 0 caught | 4 of 4 with R1 | 4 of 4 | sign-off faults |
| Metal-only change | base layers, pins, outline of release 1.2 | 0 cells added, removed, resized or moved; 227 nets rerouted | 0; 223 nets rerouted | sign-off frozen |
| Grade's dose port margins | not below release 1.2's | | `dose_ready` setup +3.67 to +3.46 ps (missed), hold +8.19 to +8.86 ps; outputs setup +37.61 to +37.49 ps (missed), hold +40.87 to +39.94 ps (missed) | sign-off slack (run 23) |
| Coverage | 90% lines and branches | 100% / 100% on the patched RTL | 100% / 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 on the patched RTL | 30 of 30, 20 of 20 | sign-off mutants |
| Scan | 8 chains, 7 on clk, 1 on rclk | 7 x 721-722 and 85 flops, all shift; `blank_q` on chain 4; 47 spare flops off the chains | the same | own scan shift run, final scan check |
| ECO base | rebuilt base equal to the committed hash | equal | equal | own base hash check |
| ECO rehearsal | frozen base layers, pins, outline; full sign-off | 0 cells changed, 4 nets rerouted, SIGNOFF PASS; with a spare flop, 9 nets, SIGNOFF PASS | the same | sign-off with the ECO configuration, run 26 (`6eea187`), with the ECO stage of release 1.3 |
| Revision 1's layout | release 1.3.1 equals release 1.3 | DEF, netlist, SPEF, GDS equal | equal | own layout hash check, runs 26 to 28 |
| Hand-off views | LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS | committed in `views/`, equal to the build | committed in `views/1200/`, equal to the build | `make views`, own views check, sign-off rebuilt |
| Four-state after reset | no unknown control output; known dose data after a calibration load, swap and frame start; `BLANK` 0 and `REV` 1 | none unknown; 2,048 of 2,048 frame beats known; `BLANK` 0, `REV` 1; patched RTL and ECO netlist | the same | own reset run |
| Reset assertion | synchronous logic sees no asynchronous edge | only the two plain flops behind each synchronizer | the same | own reset assertion check |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, pipeline, memories, clocks, floorplan, budgets, speed grades, spare cells, the metal-only ECO, and channel blanking and the metal revision |
| `doc/interface.rst` | ports, register map of both revisions, blanking, handshakes, resets |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | for chip integration: views, placement, power, clocks, port budgets, resets, test, the grade, spare cells, revision 1 |
| `flow/spare_plan.txt` | the spare plan, written by `scripts/spare_plan.py` (`make spare-plan`) |
| `eco/` | the blanking change (`blank.rtl.patch`, `blank.test.patch`, `blank_1000.patch`, `blank_1200.patch`), the rehearsal patches, the hashes of both grades' bases, and the hashes of revision 1's layout in each grade (`blank_GRADE_layout.sha256`, written by `scripts/layout_hash.py`) |
| `views/` | committed abstract, timing models, SDC of each mode and scan chain description of the 1.0 GHz block, generated by `make views-commit`; the 1.2 GHz grade's in `views/1200/` (`make GRADE=1200 views-commit`) |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, sign-off excerpts |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building

You need the installed sign-off command `signoff`, the open tools and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. `build/`
holds every result and is never committed.

Every command builds the 1.0 GHz block unless `GRADE=1200` is given, which
builds the 1.2 GHz grade with its own settings (`flow/settings_1200.tcl`),
sign-off configuration (`signoff/bpc_channel_1200.toml`), design description
(`build/1200/design.json`, written from `design.json` with the core period
changed) and build folder (`build/1200/`), so that both layouts stand side
by side.

| Grade | Command | Core clock | Sign-off configuration | Build folder |
|---|---|---|---|---|
| 1.0 GHz | `make signoff` | 1,000 ps | `signoff/bpc_channel_blank.toml` (base: `signoff/bpc_channel.toml`) | `build/flow`, `build/eco/blank`, `build/checks` |
| 1.2 GHz | `make GRADE=1200 signoff` | 833 ps | `signoff/bpc_channel_1200_blank.toml` (base: `signoff/bpc_channel_1200.toml`) | `build/1200/flow`, `build/1200/eco/blank`, `build/1200/checks` |

| Command | Result |
|---|---|
| `make` | the base layout to GDS, the blanking ECO on it, hand-off views, layout picture and the project's own checks |
| `make base` / `make base-signoff` | the routed base of release 1.2 alone, held to its hash, and its sign-off with the base configuration |
| `make eco` (`ECO=blank`, the default) | the patched copy of the sources (`build/eco/blank/source/`), the patched RTL's synthesis and the metal-only ECO stage on the rebuilt and checked base, into `build/eco/blank/` |
| `make eco-signoff` | the change's sign-off configuration (`signoff/bpc_channel_blank.toml`, `signoff/bpc_channel_1200_blank.toml`) on that result |
| `make check-eco-design` | the patched copy's design description against `design.json`: the same runs in order, `+then=blank` on `+test=swap_boundary` only, the copy's files and the grade's period |
| `make check-eco-merged-run` | the merged run's base part against `+test=swap_boundary` alone on the patched copy |
| `make check-eco-layout` | the ECO's DEF, netlist, SPEF and GDS against `eco/blank_GRADE_layout.sha256`, release 1.3's |
| `make report-power-split` | the workload power of the final layout at TT by clock network, registers, each unit's logic, SRAMs and leakage |
| `make check-dose-gates` | the dose gate section of the grade's patch equals what `scripts/dose_gates.py` writes |
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` / `make check-cases` | regenerate the test cases from the model, or check that they are current |
| `make views` / `make check-views` | the hand-off views into `build/checks/views/`, and their check |
| `make report-paths` | worst paths of each mode and the watched paths into `build/checks/paths/` |
| `make report-budget` | every setup endpoint under `BUDGET_LIMIT_PS` at the grade's period, by path class and unit |
| `make check-grade-design` | the grade's design description equals `design.json` but for the core period |
| `make check-spares` | the spare report: spares against their plan, reach, and the spares at the dose outputs |
| `make report-leakage` | leakage of the final netlist by flavor at TT and SS |
| `make compare-placement PLACEMENT_REFERENCE=DEF` | every cell of an earlier build keeps its place, and only spares are new |
| `make eco ECO_PATCH=eco/NAME.patch` | a rehearsal patch that keeps the function, into `build/eco/NAME/`, judged by `make eco-signoff ECO_PATCH=eco/NAME.patch` with the grade's `_eco` configuration |
| `make signoff` | everything above from this checkout, then the sign-off command on the ECO's result |
| `make release` | the same with the sign-off command's release bars |
| `make ci`, `make GRADE=1200 ci-grade` | what CI runs (see Testing) |

## Testing

CI runs `.ci/run`, which calls `make ci` and then `make GRADE=1200
ci-grade`. `make ci` covers the 1.0 GHz block: the model's cases are
current; the grade's design description equals `design.json` but for the
period; the sign-off command's lock, design, bench and mutant checks; the flow through
global placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence
check of the placed netlist against the RTL; the floorplan and scan target
check; the reset assertion check of the synthesized netlist; and
`signoff run --early` on the placed DEF; and the blanking change (`make
ci-eco`): its patched copy, its description held to `design.json` (and seen
to fail with a run removed, the blank part missing, the blank part on the
workload run and a thirteenth run), and the sign-off command's design and
bench checks on the patched copy's twelve runs. `make GRADE=1200 ci-grade` runs the same flow steps,
equivalence and early check for the grade, both descriptions' comparisons,
and the sign-off command's lock, design and bench checks with the grade's
description, whose bench runs at 833 ps.

The own checks are `make checks` (scan shift through every chain, the
four-state reset run, the reset assertion check, utilization and SLVT share,
clock skew and insertion, the floorplan and scan targets on the placed and
the final layout, the spare report on the base and, with the ECO's list of
used spares, on the ECO's result, the four-state run's `INFO.REV` and
`BLANK` after reset on the ECO's netlist, the dose gate section of the
grade's patch, the base hash, the layout hashes of revision 1, the merged
run's base part, the workload power split, and the hand-off views, and for
the grade the abstract compare); each has been seen to fail on a
deliberately bad input (`make checks-failing`), and so have the design
description comparison and the placement comparison. The clock tree stage also stops when a port register lies
more than 15 ps from its clock's mean arrival. Flat timing across a
hierarchy does not apply, since the block is a single level.

## Open items

- The block holds 24,356 synthesized cells, near the corrected plan of
  25,000 at 10 lanes, the largest lane count accepted. The first estimate of
  50,000 was about twice that, and no logic was added to reach a size
  (`runs/01_lane_count.rst`).
- No mutant survived the draw of runs 07 to 13 (the default seed). Runs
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
- The 1.0 GHz block's setup margin (+28.8 ps) rests on the deconvolution's
  product stage, and it moves by several picoseconds from layout to layout
  (+24.6 to +35.7 ps over runs 08 to 13). Registering the products in
  carry-save form would widen it without changing `F`
  (`runs/13_closing_signoff.rst`).
- The 1.2 GHz grade's setup margin is +3.7 ps, on the `dose_ready` input
  into `ready_q`, whose 153 ps leave setup and hold about 12 ps together;
  hold buffers trade one for the other (run 16). It was +3.9 ps before the
  spares: the mean clock arrival that the port budget counts from moved by
  0.3 ps (run 21).
  A trial that kept the routed ECO's hold margin at 5 ps read +8.1 ps of
  setup in the layout tool and was not signed off. The grade's tree is
  built with its skew bounded, which adds about 25 ps of insertion delay
  against the 1.0 GHz block.
- Leakage at SS is computed by the own report with the timer's state
  probabilities, which gives about two thirds of what the sign-off
  command's power check gives at TT with the workload's. The SRAMs' view is
  typical only, so their leakage at SS is not known.
- The grade's dose outputs have 21 ps of setup slack in the layout tool's
  budget report. A two-input gate put in series there on an east SLVT
  spare read +0.1 ps, and -6.3 ps on the nearest RVT grid spare (run 19),
  so the blanking gates stand ahead of the load multiplexers, never between
  a dose register and its pin. They use every east NAND2 and inverter; the
  east NOR2 and XOR2 are left.
- The spare report on an ECO result still counts the used spares towards
  the reach rule and the east modules' 40 of each kind, so it judges the
  plan, not what is left; the free counts are printed but not judged. The
  ECO stage's retry after a router pin-access error (DRT-1231) was never
  provoked.
- The grade's `dose_ready` setup margin fell from +3.67 to +3.46 ps with
  the blanking ECO, its dose output setup margin from +37.61 to +37.49 ps
  and its dose output hold margin from +40.87 to +39.94 ps
  (`eco-port-margins` in `tb/pending`). Three attempts
  (run 23) each kept some of the four dose port margins and not the
  others: the port budgets count from the register nearest the mean clock
  arrival, and the new wires' coupling to clock nets moves the arrivals by
  tenths of a ps and can change that register.
- The blank part's case lifts coverage to 128 and above, so that no beat
  is zero but a blanked one, and so covers no low doses; the base runs do.
  After a core reset that cuts a `BLANK` write, the specification allows
  unblanked beats until the write is performed again, but the write was
  always performed before the first beat, so that case is never seen.
  Each period sees one outcome of that cut, at one timing and for a write
  of 1; the register reset cuts see both outcomes, at fixed times. Beats
  of the junk stream around a core reset are judged only as zero or not.
  The merged run check compares the project simulator's logs; the
  Verilator logs were compared once by hand (run 26).
- Several grid modules stand in empty rows at the corners and along the
  south edge, where the reach rule puts them but few fixes will need them.
- The four-state reset run drives unknown coverage in the band before its
  frame start, standing for any coverage. By then every word of the line
  banks and the error row has been written, since one calibration set can
  only be used after a swap, so the run shows stored words of unknown value
  kept from the dose data, not words never written.
- The IR figure is pessimistic: the limits take each SRAM at 3 mW on top of
  the power that the macro's Liberty already gives, so the SRAMs count at
  about 5.8 mW each in the drop analysis, where the specification takes
  3 mW.
- The kit ships one set of extraction rules, so the SS, TT and FF timing
  models read the same parasitics; only the cell libraries differ.
- DRC is judged on sampled windows (40 of 200 a run), as the sign-off
  command does on ASAP7. Undrawn windows are unchecked.
- The sign-off rtl check compares 737 of the final netlist's 16,026 compare
  points, the deconvolution's product registers among them, on 20,000
  random cycles rather than by proof; the equiv check and the equivalence
  check in CI passed.
- The clock tree stage holds the port registers to 15 ps with the placed
  wires' estimate; routing added up to 5 ps in runs 11 to 13, and nothing
  after the tree steers them.

## Tools

Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`; everything that names them lies in `tools/`. The
sign-off command `signoff` is needed for `make signoff` and CI. Pictures,
the GDS merge and the sign-off command's own runs use OpenROAD, KLayout and
the other open tools of the machine.
