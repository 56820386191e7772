# BPC rasterizer channel

`bpc_channel` is one channel of the blur and placement compensation
rasterizer of a multi-beam mask writer's data-path ASIC. It takes exact-area
coverage for a 1,024-column stripe, ten lines a column, resamples each pixel
at its beamlet's placement offset, deblurs it with the beamlet's 3x3 kernel
and quantizes it to a 4-bit dose with error diffusion. It is a flat hard
macro on ASAP7 with seven 256x64 SRAM macros, built in two speed grades from
the same RTL, outline and pins: the 1.0 GHz block and a 1.2 GHz grade. Both
grades carry 592 spare cells in their base layers for metal-only fixes.

Release 2.0 is revision 2, a full-mask build of both grades. It holds
revision 1's `BLANK` register and `INFO.REV` = 1 in its sources, and lowers
the power of a streaming channel: each SRAM's clock passes through a clock
gate of its own, opened only in a cycle that reads or writes that SRAM, and
registers whose value changes once a beamlet are clocked only then. The
function, register map, outline, pins, macro places, lane count, clocks and
limits are revision 1's.

![Layout of bpc_channel](doc/layout.png)

The routed 1.0 GHz block of revision 2 (run 30), drawn by `make picture`
(`scripts/picture.tcl`): line banks along the north edge, the error row in
the north-east corner, the calibration pair on the south edge. White dots
mark the 592 free spare cells. The 1.2 GHz grade has the same floorplan and
spares (`doc/layout_1200.png`).

## Status

Release 2.0 (revision 2) is signed off: on clean checkouts of its commit,
`37bcd37`, `make release` and `make GRADE=1200 release` each gave SIGNOFF
PASS with the release bars, 31 checks passed, lock and record among them,
three not applicable (frozen, antenna, levels), nothing pending, and the
project's own checks passed on each build (run 32,
`runs/32_release_2_0.rst`). In the workload's throughput window it draws
43.934 mW at 1.0 GHz and 49.422 mW in the grade, 9.85 mW and 12.27 mW below
revision 1, against goals of 8.0 mW and 9.5 mW. Both ECO rehearsals gave
SIGNOFF PASS on revision 2's base in both grades (run 31). Release 1.3.1
(commit `d18986d`) stays signed off and is rebuilt from its own commit.

What is open is listed under Open items. The figures in this file come from
run 30 (commit `f642103`, the layouts of both grades) and runs 31 and 32,
whose layouts are the same (the release's bases equal the committed
hashes).

## Release

Releases are named by their commit; the repository carries no tags. A
release is rebuilt from a clean checkout of its commit with `make release`
and `make GRADE=1200 release`.

| Release | Commit | Content | Verdict with the release bars | Run |
|---|---|---|---|---|
| 1.0 | `a98a6a3` | the 1.0 GHz block | SIGNOFF PASS | 14 |
| 1.1 | `a438336` | both grades | SIGNOFF PASS | 18 |
| 1.2 | `a0304a3` | both grades with spare cells and the metal-only ECO stage | SIGNOFF PASS | 22 |
| 1.3 | `4dd844b` | revision 1 (`BLANK`, `INFO.REV`) as a metal-only ECO on release 1.2 | SIGNOFF FAIL, on the design check's limit of twelve bench runs | 25 |
| 1.3.1 | `d18986d` | release 1.3's layout, signed off with a twelve-run testbench | SIGNOFF PASS | 28 |
| 2.0 | `37bcd37` | revision 2, a full-mask build of both grades | SIGNOFF PASS | 32 |

Earlier releases gave 43.4 mW and 48.0 mW from the sign-off command's power
check over the whole workload run. That run loads 256 calibration words in
512 register writes at 100 MHz before its 4,096 transfers, and the load
takes 87% of the run (89% in the grade), so that figure mostly averaged an
idle stream. Release 2.0 is judged in the workload's throughput window, from
beat 256 to beat 2,304, where every cycle carries a transfer and a beat
(`make check-stream-window`).

| Power at TT, with the SRAM allowance of 21 mW | 1.0 GHz, revision 1 | 1.0 GHz, revision 2 | 1.2 GHz, revision 1 | 1.2 GHz, revision 2 |
|---|---|---|---|---|
| throughput window, sign-off power check | 53.786 mW* | **43.934 mW*** (goal at most 45.786) | 61.693 mW* | **49.422 mW*** (goal at most 52.193) |
| whole workload run, sign-off power check | 43.371 mW* | 25.591 mW* | 48.034 mW* | 26.318 mW* |
| calibration load (stream idle), sign-off power check | 41.902 mW* | 23.132 mW* | 46.424 mW* | 23.729 mW* |

Revision 1's figures are release 1.3.1's (run 29); revision 2's come from
runs 30 and 31. The saving in the window is 9.85 mW at 1.0 GHz and
12.27 mW in the grade, against goals of 8.0 mW and 9.5 mW.

What release 2.0 changes against 1.3.1:

- Revision 1 is in `rtl/`, `tb/`, `model/` and `tests/cases/`; its patches,
  its ECO configurations and the build of release 1.2's base are gone. The
  testbench and its cases are the locked twelve-run testbench, which reads
  its cases from `build/eco/blank/source/tests/cases`, a link that make
  sets to `tests/cases`.
- Each SRAM's clock passes through its own gate, enabled by the register
  that drives its `ce_in` and opened by `scan_en` in shift. The read hold
  registers are gone: read data holds until the macro's next clock edge
  (`doc/plan.rst`, section Memories).
- Five groups of registers that load a value that changes once a beamlet
  or once an access are clocked only then: the calibration capture (whose
  four-advance delay became one register), the resampler's offsets, the
  deconvolution's coefficients and its edge and corner weights, and the
  register block's command and read data registers.
- The clock tree stage stands each macro gate where the macro's tap buffer
  stood, sizes it, keeps the macro's own buffer at the pin, prints each
  macro clock pin's arrival against its input and output registers, and
  fails on a macro clock slew over 60 ps at TT (20.3 ps routed).
- The floorplan keeps the frozen outline, and both grades copy their pins
  from the committed abstract. The abstract is unchanged; the timing
  models, SDC views and scan description were written again.
- Power is judged in the throughput window (`[power]` `from_ns` and
  `to_ns`), with a goal on `power_mw` in each grade. New own checks: the
  stream window check, the power split in the window with each SRAM's
  accesses, and the hold buffers ahead of the macro inputs.
- The planted fault `macro_gate_open` (every macro gate stuck open) joins
  the three of revision 1 and the model fault of R1.
- `INFO` stays `0x0001150a`: `REV` counts revisions of the register map and
  function, which revision 2 does not change.
- Revision 2's RTL is not proved equal to revision 1's, since the hold
  registers and the calibration delay differ. The locked testbench and its
  cases are the evidence that the function is unchanged.

## Targets and results

Figures are revision 2's, from run 30 and the record runs (commit
`f642103`'s layouts), against revision 1's (release 1.3.1, runs 28 and 29)
where both are given. `runs/signoff.csv` holds the recorded
figures of both grades and their ECO rehearsals. Figures that rest on the
SRAMs' typical-only view are estimates (marked *).

| Target | Limit | 1.0 GHz block | 1.2 GHz grade | Source |
|---|---|---|---|---|
| Clock | 1.0 GHz, or 833 ps for the grade, at SS, 0.63 V, 100 C | met | met | sign-off slack |
| Setup slack, SS (func) | >= 0 with 30 ps uncertainty, 5% OCV | +31.8 ps* (revision 1: +28.8) | +16.2 ps* (revision 1: +3.5, `dose_ready`) | sign-off slack |
| Hold slack, SS/TT/FF | >= 0 with 8 ps uncertainty | +10.2 ps at FF* (revision 1: +10.2) | +9.3 ps at FF* (revision 1: +8.9) | sign-off slack |
| Shift mode (100 MHz) | setup and hold met | +788 ps / +10.2 ps | +624 ps / +11.8 ps | sign-off slack |
| Port budgets | 450 / 650 ps / 4 ns from the mean arrival | met | met | sign-off sdc, slack |
| Port register skew | within 5% of the period of the mean (50 / 41.7 ps) | 18.9 ps (revision 1: 11.4); the flow holds 15 ps at the tree | 15.6 ps (revision 1: 12.1) | sign-off clocks, clock tree stage |
| Clock skew, insertion (clk) | none stated | 27.1 ps, 231 ps | 30.1 ps, 261 ps | sign-off clocks |
| Clock slew at TT | 60 ps | 28.7 ps | 30.5 ps | sign-off clocks |
| Macro clock pin slew at TT | 60 ps | 20.3 ps on all seven | 20.3 ps on all seven | tree and route stages |
| Macro clock pin arrival | revision 1's | within 4.9 ps at FF; -15.2 to +1.3 ps at SS (missed, `tb/pending`) | within 4.9 ps at FF; +3.3 to +10.2 ps at SS (missed) | `make report-macro-clocks` after the release (run 32) |
| Macro gate enable, SS | a full cycle from its register | 455 to 667 ps of slack | 302 to 404 ps | route stage |
| Hold buffers ahead of the 518 macro inputs | no more than revision 1's | 56 (revision 1: 119) | 794 (revision 1: 950) | `make report-macro-hold` |
| Power in the throughput window | 8.0 / 9.5 mW below revision 1's | 43.934 mW* (9.85 mW below) | 49.422 mW* (12.27 mW below) | sign-off power and goals |
| Throughput | 10 pixels a cycle (one per lane) | 10 pixels a cycle | 10 pixels a cycle | bench `test=workload`, sign-off goals |
| Pixel rate | 12.0 Gpixel/s for the grade | 10.0 Gpixel/s | 12.0 Gpixel/s | sign-off goals |
| Stalled run | bit-identical, no beat after t+2 | passes | passes | bench `test=stalls` (2 seeds) |
| Cells | 25,000 planned (first estimate 50,000); at most 37,500 | 23,910 synthesized, 28,000 placed | 24,601 synthesized, 29,743 placed | sign-off size, placement |
| Spare cells | about 2% of placed cells, 550 to 600 | 592 (2.2%) and 54 tie cells, all free | the same (2.0%) | own spare report |
| Spare reach | each grid kind within 20 um of every row point | 18.1 um at most | 18.7 um at most | own spare report |
| Spares at the dose outputs | 40 each of NAND2, NOR2, XOR2, INV within 20 um | 42, 42, 42, 44; each register its own | the same, SLVT | own spare report |
| Outline | 2:1, long edges north and south, frozen | 190.08 x 95.04 um | the same | floorplan |
| Die area | 18,065 to 18,066 um2 | 18,065.2 um2 | 18,065.2 um2 | sign-off goals |
| Pins, macro places | revision 1's | copied from the committed abstract; macros at revision 1's places | the same | floorplan, rebuilt abstract equal to the committed one |
| Utilization | 54% starting figure | 52.3% as sized; 54.7% final | 55.7% final | own floorplan and utilization checks |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7 | signals M2-M7 | sign-off routing |
| SLVT share | at most 28% of cells | 0% | 20.0% (5,957 cells) | own utilization check |
| Static IR drop | at most 3% per rail, SRAMs at 3 mW | 1.06% (7.44 mV)*, pessimistic | 1.09% (7.60 mV)*, pessimistic | sign-off ir |
| Cell leakage, TT / SS | no limit; set by the chip's budget | 9.2 / 99.1 uW | 63.8 / 422.6 uW (SLVT 350 uW at SS) | own leakage report on release 2.0's layouts (run 32) |
| DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| Router violations | 0 | 0 | 0 | sign-off routing |
| Equivalence | netlist equal to RTL | final netlist equal to the synthesized one; RTL check passed | the same | sign-off equiv, rtl; equivalence check in CI |
| Blanking and `REV` | interface specification, section Blanking | the blank part of `test=swap_boundary,then=blank` passes (2,340 beats blanked); `INFO` reads `0x0001150a` | passes (2,355 beats blanked) | bench, sign-off goals, own four-state run |
| Planted faults | R1, B2 and P3 caught | 5 of 5 | 5 of 5 | sign-off faults |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Gate-level simulation | synthesized and final netlists, random starts and all ones | 24 of 24 | 24 of 24 | sign-off gatesim |
| Scan | 8 chains, 7 on clk, 1 on rclk | 7 x 678-679 and 85 flops, all shift; 48 spare flops off the chains | the same | own scan shift run, final scan check |
| ECO base | rebuilt base equal to the committed hash | equal | equal | own base hash check |
| ECO rehearsal | frozen base layers, pins, outline; full sign-off | two inverters: 0 cells changed, 4 nets rerouted, SIGNOFF PASS; with a spare flop, 9 nets, SIGNOFF PASS | the same | sign-off with the ECO configuration, run 31 |
| Hand-off views | LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS | committed in `views/`, equal to the build | committed in `views/1200/`, equal to the build | `make views`, own views check, sign-off rebuilt |
| Four-state after reset | no unknown control output; known dose data after a calibration load, swap and frame start; `BLANK` 0 and `REV` 1 | none unknown; 2,048 of 2,048 frame beats known | the same | own reset run |
| Reset assertion | synchronous logic sees no asynchronous edge | only the two plain flops behind each synchronizer | the same | own reset assertion check |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, pipeline, memories and their clock gates, clocks, floorplan, budgets, speed grades, spare cells, the metal-only ECO, and channel blanking |
| `doc/interface.rst` | ports, register map, revisions, blanking, handshakes, resets |
| `doc/design_review.rst` | review findings and the runs that cover them, P1 to P3 for revision 2 |
| `doc/integration.rst` | for chip integration: views, placement, power in the stream and idle with the split, clocks, port budgets, resets, test, the grade, spare cells |
| `flow/spare_plan.txt` | the spare plan, written by `scripts/spare_plan.py` (`make spare-plan`) |
| `eco/` | the rehearsal patches and the hashes of both grades' bases (`make eco-hash-commit`) |
| `views/` | committed abstract, timing models, SDC of each mode and scan chain description of the 1.0 GHz block, generated by `make views-commit`; the 1.2 GHz grade's in `views/1200/` |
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
changed) and build folder (`build/1200/`).

| Command | Result |
|---|---|
| `make` | the layout to GDS, hand-off views, layout picture and the project's own checks |
| `make signoff` / `make release` | everything above, then the sign-off command with the grade's configuration, with the release bars for `release` |
| `make base` | the routed layout, held to the committed base hash |
| `make eco ECO_PATCH=eco/NAME.patch` | a metal-only patch that keeps the function, on the checked base, into `build/eco/NAME/`; `make eco-signoff ECO_PATCH=...` judges it with the grade's `_eco` configuration |
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` / `make check-cases` | regenerate the test cases from the model, or check that they are current |
| `make check-stream-window` | the throughput window holds a transfer and a beat in every cycle of the final netlist's workload run |
| `make report-power-split`, `make report-power-windows` | the workload power at TT by clock network, registers, each unit's logic and SRAMs, over the whole run and in the throughput and load windows, with each SRAM's accesses |
| `make report-macro-hold` | the hold buffers ahead of the SRAM inputs |
| `make report-macro-clocks` | each SRAM clock pin's arrival at SS and FF on the extracted layout; `MACRO_CLOCK_DEF` and `MACRO_CLOCK_SPEF` point it at another build |
| `make views` / `make check-views` | the hand-off views into `build/checks/views/`, and their check |
| `make GRADE=compact check-view-library` | the 1.0 GHz block's abstract and timing models beside the compact derivative's in one library, with no name read twice |
| `make report-paths` | worst paths of each mode and the watched paths into `build/checks/paths/` |
| `make report-budget` | every setup endpoint under `BUDGET_LIMIT_PS` at the grade's period, by path class and unit |
| `make check-grade-design` | the grade's design description equals `design.json` but for the core period |
| `make check-compact-design` | the compact derivative's design description equals `design.json` but for its RTL define and SRAM masters |
| `make check-spares` | the spare report: spares against their plan, reach, and the spares at the dose outputs |
| `make report-leakage` | leakage of the final netlist by flavor at TT and SS |
| `make ci`, `make GRADE=1200 ci-grade` | what CI runs (see Testing) |

## Testing

CI runs `.ci/run`, which calls `make ci` and then `make GRADE=1200
ci-grade`. `make ci` covers the 1.0 GHz block: the model's cases are
current; the grade's design description equals `design.json` but for the
period, and the compact derivative's but for its RTL define and SRAM
masters; the sign-off command's lock, design, bench, coverage and mutant
checks; the flow through global placement; the equivalence check of the
placed netlist against the RTL; the floorplan and scan target check; the
reset assertion check of the synthesized netlist; and `signoff run --early`
on the placed DEF. `make GRADE=1200 ci-grade` runs the same flow steps,
equivalence and early check for the grade, and the sign-off command's lock,
design and bench checks with the grade's description, whose bench runs at
833 ps.

The own checks are `make checks`: scan shift through every chain, the
four-state reset run with `INFO.REV` and `BLANK` after reset, the reset
assertion check, utilization and SLVT share, clock skew and insertion, the
floorplan and scan targets on the placed and the final layout, the spare
report, the base hash, the stream window check and the configurations'
power window against it (added after release 2.0), the power split over the
whole run and in the throughput window, the hold buffers ahead of the macro
inputs, each macro clock pin's arrival at SS and FF (added after release
2.0), the hand-off views, for the grade the abstract compare, and for the
compact derivative the view library check. Each has been seen to fail on a
deliberately bad input (`make checks-failing`),
and so have the design description comparison and the placement
comparison. The clock tree stage also stops when a port register lies more
than 15 ps from its clock's mean arrival, or a macro clock pin's slew at TT
exceeds 60 ps. Flat timing across a hierarchy does not apply, since the
block is a single level.

## Open items

- The SRAM clock pins arrive within 4.9 ps of revision 1's at FF in both
  grades, but from -15.2 to +10.2 ps off at SS (`make report-macro-clocks`
  on both releases' layouts, run 32), where the plan asks for revision 1's
  arrival. It stands in `tb/pending` (`macro-clock-arrival`). The tree is
  built anew on revision 2's netlist, and the gate is sized to a tap
  buffer's arrival at the tree stage only. What the rule protects holds:
  the macro inputs need 56 and 794 hold buffers against revision 1's 119
  and 950, and setup and hold are met.
- The port register skew rose from 11.4 and 12.1 ps to 18.9 and 15.6 ps,
  within the limit of 5% of the period. The tree stage holds the port
  registers to 15 ps with placement estimates (+4.7 ps at 1.0 GHz), and
  routing and repair move them by up to 14 ps more; nothing after the tree
  steers them.
- The throughput window's times are typed twice: in each grade's sign-off
  configurations (`[power]`) and in `tools/checks.mk`, whose copy
  `check-stream-window` holds to the sustained stream.
  `check-power-window` holds the configurations to that copy; it was added
  after release 2.0 and has run on the working checkout only. The sign-off
  figures that the power split prints beside its own are typed in
  `tools/checks.mk` too, and are only printed.
- The own power split reads the flow's parasitics and lies 0.13 mW
  (0.16 mW in the grade) above the sign-off command in the window; the
  cause was not traced. Its idle figure comes from the calibration load,
  which the workload run's register port keeps busy, not from a channel
  with nothing to do.
- The power items' saving was measured on one pair of 1.0 GHz layouts,
  with and without them (0.789 mW against an estimate of 0.464 mW); the
  layouts' own differences move single rows by tens of microwatts (run 31).
- The active calibration macro is read once a column, as the requirements
  state, though after the calibration capture change three of every four
  reads are never used; reading it once a beamlet would save about 2 mW
  more in the window.
- The locked testbench reads its cases from
  `build/eco/blank/source/tests/cases`, the folder of release 1.3's patched
  copy, which make links to `tests/cases`. A run of the testbench outside
  make needs that link.
- The block holds 23,910 synthesized cells, near the corrected plan of
  25,000 at 10 lanes, the largest lane count accepted. The first estimate of
  50,000 was about twice that, and no logic was added to reach a size
  (`runs/01_lane_count.rst`).
- No mutant survived the default draw on revision 2's RTL. Other seeds were
  not run.
- The bench changes the reset pins away from clock edges, so the extra edge
  that a pin in a setup window may take is never exercised, and the core
  reset races a register read at one timing point only. The reset assertion
  check reads the synthesized netlist, not the final one.
- The blank part lifts coverage to 128 and above, so it covers no low
  doses; the base runs do. After a core reset that cuts a `BLANK` write, the
  specification allows unblanked beats until the write is performed again,
  but the write was always performed before the first beat, so that case is
  never seen. Beats of the junk stream around a core reset are judged only
  as zero or not.
- After a swap, the register port waits a whole band longer than before
  (review finding R11), because the band that takes the swap still reads
  the old macro for lane 0.
- The 1.0 GHz block's setup margin (+31.8 ps) rests on the deconvolution's
  product stage, and it moves by several picoseconds from layout to layout.
  The grade's (+16.2 ps) is on the `dose_ready` input into `ready_q`, whose
  153 ps leave setup and hold about 25 ps together.
- Leakage at SS is computed by the own report with the timer's state
  probabilities, about two thirds of what the workload's give at TT. The
  SRAMs' view is typical only, so their leakage at SS is not known.
- The spare report on an ECO result counts the used spares towards the
  reach rule and the east modules' 40 of each kind, so it judges the plan,
  not what is left. The ECO stage's retry after a router pin-access error
  (DRT-1231) was never provoked.
- The four-state reset run drives unknown coverage in the band before its
  frame start, standing for any coverage, so it shows stored words of
  unknown value kept from the dose data, not words never written.
- The IR figure is pessimistic: the limits take each SRAM at 3 mW on top of
  the power that the macro's Liberty already gives.
- The kit ships one set of extraction rules, so the SS, TT and FF timing
  models read the same parasitics; only the cell libraries differ.
- DRC is judged on sampled windows (40 of 200 a run), as the sign-off
  command does on ASAP7. Undrawn windows are unchecked.
- The sign-off rtl check proves 4,103 of 4,849 registers' next states (4,090
  in the grade) and compares the rest on 64 random runs of 20,000 cycles;
  the equiv check and the equivalence check in CI passed.

## Tools

Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`; everything that names them lies in `tools/`. The
sign-off command `signoff` is needed for `make signoff` and CI. Pictures,
the GDS merge and the sign-off command's own runs use OpenROAD, KLayout and
the other open tools of the machine.
