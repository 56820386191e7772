# BPC rasterizer channel

`bpc_channel` is one channel of the blur and placement compensation rasterizer of a multi-beam mask writer's data-path ASIC. It takes exact-area coverage for a 1,024-column stripe, ten lines a column, resamples each pixel at its beamlet's placement offset, deblurs it with the beamlet's 3x3 kernel and quantizes it to a 4-bit dose with error diffusion. Sixteen channels sit side by side on the chip.

The channel is a flat hard macro on ASAP7 with seven SRAM macros, built from the same RTL in three levels. The 1.0 GHz block and the 1.2 GHz grade share their outline (190.08 x 95.04 um) and pins. The compact derivative is the 1.0 GHz block for the 172.8 x 86.4 um slot of a denser die, with its error row in the kit's 128-word macro and its hand-off views named `bpc_channel_compact`. Every level carries about 2% spare cells in its base layers for metal-only fixes.

![Layout of bpc_channel](doc/layout.png)

The routed 1.0 GHz block of release 2.3 (run 46) is drawn by `make picture` (`scripts/picture.tcl`). The line banks run along the north edge, the error row sits in the north-east corner and the calibration pair on the south edge, and white dots mark the 592 free spare cells. The grade has the same floorplan and spares (`doc/layout_1200.png`). The derivative (`make GRADE=compact picture`, `views/compact/layout.png`) keeps the order of the macros in a core of 168.5 x 82.1 um, with 14 um channels beside the bank pairs, the 21.6 um error row in the north-east corner and 556 free spare cells.

## Status

The current release is 2.3, commit `59d4c5c`. On three clean checkouts of it, each with an empty build folder, `make release`, `make GRADE=1200 release` and `make GRADE=compact release` each gave SIGNOFF PASS with the release bars, with 31 checks passed, lock and record among them, frozen, antenna and levels not applicable, and nothing pending. Each base equalled its committed hash, the own checks passed, `make -k checks-failing` failed 50, 54 and 51 bad inputs as it should, and CI passed on a fourth clean checkout in 590 s (run 47). Both ECO rehearsals of each level were signed off on the new bases (run 46).

The figures in this file come from runs 42 to 47 on the layouts of `59d4c5c`'s flow (the flow of `6554f35`, which later commits leave unchanged), whose bases equal the committed hashes, and from earlier runs where an item says so. Releases 2.2 (`8ef5c9b`), 2.1 (`6e76984`) and 2.0 (`37bcd37`) stay signed off and are rebuilt from their own commits, which carry their own base hashes.

Revision 3 (release 3.0, MBIST) is in work. It adds a memory built-in self-test of the seven SRAM macros, started and read through the `MBIST` register at `0x008`, and `INFO.REV` reads 2. The RTL and the specification and interface sections are committed. The testbench still expects `REV` 1 and fails on this RTL until its revision 3 parts are in, and the layouts and sign-off of 3.0 are still running, so release 2.3's figures stand until 3.0's release runs are done. The release notes give every release with its changes, figures and runs.

## Targets and results

The limits are release 3.0's, given by level as 1.0 GHz block / 1.2 GHz grade / compact derivative. The results are release 2.3's (run 46, equal in run 47) until 3.0's release runs replace them. Figures marked * rest on the SRAMs' typical-only view and are estimates. Power is taken at TT in the workload's throughput window (beat 256 to beat 2,304, a transfer and a beat in every cycle) with the sign-off command's allowance of 3 mW for each SRAM. `runs/signoff.csv` holds the recorded figures of all three levels and their ECO rehearsals.

| Target | Limit (release 3.0) | 1.0 GHz block | 1.2 GHz grade | Compact derivative | Source |
|---|---|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 1.0 GHz, 833 ps for the grade | met | met | met | sign-off slack |
| Power in the throughput window | at most 44.346 / 49.071 / 44.315 mW | 43.907 mW* | 48.585 mW* | 43.876 mW* | sign-off power |
| Setup slack at SS (func), 30 ps uncertainty, 5% OCV | at least +24.4 / +3.5 / +20.3 ps, and 18 ps on the grade's dose outputs | +29.4 ps* | +5.4 ps*, dose outputs +24.4 ps | +25.3 ps* | sign-off slack (dose outputs in the layout tool on sign-off's parasitics) |
| Hold slack at FF, 8 ps uncertainty | met | +9.7 ps* | +5.6 ps* | +9.0 ps* | sign-off slack |
| Hold buffers along the SRAM inputs' worst hold paths at FF | at most 100 in each level | 24 | 3 | 23 | `make check-hold-buffers` |
| All other hold buffers (scan stitches, ports, other register paths) | at most 1,106 / 1,257 / 1,225 | 1,024 | 1,164 | 1,134 | `make check-hold-buffers` |
| SRAM clock lead over its launch registers at FF | at least its need (`flow/sram_lead_plan.txt`) | every SRAM, least margin 6.2 ps | every SRAM, least margin 2.9 ps | every SRAM, least margin 9.9 ps | `make check-sram-lead` |
| SRAM clock pin slew at TT | at most 60 ps | 20.3 ps | 20.3 ps | 20.3 ps | route stage |
| SLVT share and logic leakage at SS | the grade at most 11.2% and 223 uW | 0% | 3.7%, 162.8 uW | 0% | own utilization and leakage checks |
| Port register skew | within 5% of the period (50 / 41.7 / 50 ps) | 8.3 ps | 12.3 ps | 16.7 ps | sign-off clocks |
| Static IR drop | at most 3% per rail, SRAMs at 3 mW | 1.00%* | 1.14%* | 1.43%* | sign-off ir |
| Memory test cells in synthesis | at most 2,500 | no memory test | no memory test | no memory test | synthesis |
| Memory test time | at most 5,400 `clk` cycles | no memory test | no memory test | no memory test | bench |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `make release` |

Every level writes 10 pixels a cycle (12.0 Gpixel/s in the grade) and passed DRC, LVS, equivalence, coverage, mutants, planted faults, scan and the hand-off views check. The release notes hold release 2.3's full table.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, pipeline, memories and their clocks, memory built-in self-test, floorplan, budgets, speed grades, spare cells, the metal-only ECO, blanking, the compact derivative |
| `doc/interface.rst` | ports, register map, revisions, blanking, the memory test, handshakes, resets |
| `doc/integration.rst` | for chip integration: views, placement, power, clocks, port budgets, resets, test and the memory test, the grade, the derivative, spare cells |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/release_notes.rst` | each release's changes, figures and runs |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, sign-off excerpts |
| `views/` | committed abstract, timing models, SDC of each mode and scan chain description of the 1.0 GHz block, written by `make views-commit`, with the grade's in `views/1200/` and the derivative's and its picture in `views/compact/` |
| `eco/` | the rehearsal patches and the base hashes of the three levels (`make eco-hash-commit`) |
| `flow/spare_plan.txt`, `flow/spare_plan_compact.txt` | the spare plans, written by `scripts/spare_plan.py` (`make spare-plan`, `make GRADE=compact spare-plan`) |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building

You need the sign-off command `signoff`, the open tools and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which holds everything that names them. `build/` holds every result and is never committed. Only SIGNOFF PASS is signed off.

Every command builds the 1.0 GHz block unless `GRADE=1200` or `GRADE=compact` is given. The grade has its own settings (`flow/settings_1200.tcl`), sign-off configuration (`signoff/bpc_channel_1200.toml`), build folder (`build/1200/`) and design description (`build/1200/design.json`, written from `design.json` with the core period changed). The derivative has `flow/settings_compact.tcl`, `signoff/bpc_channel_compact.toml` with locked limits, `build/compact/` and `build/compact/design.json`, which adds the define `BPC_ERROR_ROW_128X64`, the master `fakeram7_128x64` and the 128-word wrapper, and its hand-off views come out as `bpc_channel_compact.*`. A release is rebuilt from a clean checkout of its commit with `make release` in each level.

| Command | Result |
|---|---|
| `make` | the layout to GDS, hand-off views, layout picture and the own checks |
| `make signoff` / `make release` | the same, then the sign-off command with the level's configuration, with the release bars for `release` |
| `make base` | the routed layout, held to the committed base hash |
| `make eco ECO_PATCH=eco/NAME.patch` | a metal-only patch that keeps the function, on the checked base, into `build/eco/NAME/`, judged by `make eco-signoff ECO_PATCH=...` with the level's `_eco` configuration |
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` / `make check-cases` | regenerate the test cases from the model, or check that they are current |
| `make checks` / `make -k checks-failing` | the own checks, and every check on its bad inputs |
| `make check-stream-window` | the throughput window holds a transfer and a beat in every cycle of the final netlist's workload run |
| `make report-power-split`, `make report-power-windows` | workload power at TT by clock network, hold buffers, registers, each unit's logic and SRAMs, over the whole run and in the throughput and load windows, with each SRAM's accesses (`FINAL_LAYOUT` and `CHECKS` point them at another build) |
| `make report-macro-hold`, `make check-hold-buffers` | every hold buffer at FF by class (along the SRAM inputs' worst hold paths, scan stitches, ports, other register paths), held to the level's limits |
| `make report-hold-chains` | each SRAM input's worst hold path at FF with its hold buffers, launch and capture arrivals and slack without the chain |
| `make check-sram-lead` | each SRAM clock's lead over its launch registers at FF against the level's need in `flow/sram_lead_plan.txt` |
| `make sram-lead-plan` / `make check-sram-lead-plan` | write the lead plan of all three levels from release 2.2's hold chain reports in `runs/excerpts/`, or check the committed plan against them |
| `make report-sram-setup` | setup at SS into each SRAM's inputs by class, into its clock gate's enable and from its read data, with its clock's arrival |
| `make views` / `make check-views` | the hand-off views into `build/checks/views/`, and their check |
| `make GRADE=compact check-view-library` | the 1.0 GHz block's abstract and timing models beside the derivative's in one library, with no name read twice |
| `make report-paths` / `make report-budget` | worst paths of each mode and the watched paths into `build/checks/paths/`, and every setup endpoint under `BUDGET_LIMIT_PS` at the grade's period by path class and unit |
| `make check-grade-design` / `make check-compact-design` | the grade's or the derivative's design description against `design.json` |
| `make GRADE=compact flow-route-trial` | global route of the tree stage's database, to judge a floorplan by overflow, the tightest cells and timing on the estimate |
| `make check-spares` / `make report-leakage` | the spare report (spares against their plan, reach, spares at the dose outputs), and leakage of the final netlist by flavor at TT and SS |
| `make ci`, `make GRADE=1200 ci-grade`, `make GRADE=compact ci-grade` | what CI runs |

`HOLD_CHAIN_DEF` and `HOLD_CHAIN_SPEF` point the hold buffer, hold chain and lead targets at another build, and `SRAM_SETUP_DEF` and `SRAM_SETUP_SPEF` do the same for the SRAM setup report.

## Testing

CI runs `.ci/run`, which calls `make ci`, `make GRADE=1200 ci-grade` and `make GRADE=compact ci-grade` and prints its time. `make ci` covers the 1.0 GHz block. It checks that the model's cases are current and that the grade's and the derivative's design descriptions equal `design.json` but for the period, or the RTL define and SRAM masters. It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement, the equivalence check of the placed netlist against the RTL, the floorplan and scan target check, the reset assertion check of the synthesized netlist and `signoff run --early` on the placed DEF. Each `ci-grade` runs the same flow steps, equivalence and early check for its level, and the lock, design and bench checks with its own description (the grade's bench runs at 833 ps, the derivative's with the 128-word wrapper and model).

The own checks are `make checks`: scan shift through every chain, the four-state reset run with `INFO.REV` and `BLANK` after reset, the reset assertion check, utilization and SLVT share, clock skew and insertion, the floorplan and scan targets on the placed and the final layout, the spare report, the base hash, the stream window and the configurations' power window against it, the power split over the whole run and in the windows, the hold buffers by class, each SRAM's clock lead and the lead plan, and the hand-off views. The grade adds its abstract compare and logic leakage at SS, the derivative its description and view library checks. Each check has been seen to fail on a deliberately bad input (`make -k checks-failing`), and so have the design description and placement comparisons. Every script that counts the SRAMs is also run without the error row's SRAM and must stop. The tree stage stops when a port register lies more than 15 ps from its clock's mean arrival or a macro clock pin's slew at TT exceeds 60 ps, and the ECO stage and the grade's recovery stop on a setup or hold miss. Flat timing across a hierarchy does not apply, since the block is a single level.

## Open items

- The other hold buffer classes stand at 1,024, 1,164 and 1,134 against release 2.3's limits of 1,027, 1,193 and 1,179, so the 1.0 GHz block had three buffers of margin, and because the router's hold padding of narrowly met endpoints now falls on other endpoints, the count moved by up to 40 between trial builds that differed only in the SRAM branches (run 45).
- The SRAM branches that leave the tree at the clock port put their feed buffers on the `clk` pin's net, which raised the pin's capacitance (4.1 to 7.9 fF, 4.5 to 13.4 fF and 3.9 to 5.2 fF at TT) and, behind the BUFx4 driver that the constraints model, made the registers' mean early arrival at FF 6.7, 11.5 and 2.4 ps later than in release 2.2, which narrows the grade's `dose_ready` window (integration notes, section Clocks).
- Each SRAM's lead at FF rests on the SRAM view's typical-only hold time and on needs planned by moving each SRAM clock alone on release 2.2's paths, and the tree stage reads the lead 7 to 12 ps above the routed layout's and keeps a 10 ps guard for it, leaving the grade's `u_bank0` 2.9 ps and the 1.0 GHz block's 6.2 ps over their needs.
- The tree stage holds the port registers to 15 ps with placement estimates, and routing and repair move them by several picoseconds more, since nothing after the tree steers them.
- The throughput window's times are typed twice, in each released level's sign-off configurations (`[power]`) or the derivative's locked limits and in `tools/checks.mk`, whose copy `check-stream-window` holds to the sustained stream and `check-power-window` holds the configurations to, and the sign-off figures that the power split prints beside its own are typed there too and only printed.
- The own power split reads the flow's parasitics and lies 0.13 mW (0.16 mW in the grade, 0.13 mW in the derivative) above the sign-off command in the window for a reason not traced, and the derivative's whole-run and idle figures exist only as the split's, its idle figure coming from the calibration load, which keeps the register port busy.
- The power items' saving was measured on one pair of 1.0 GHz layouts, with and without them (0.789 mW against an estimate of 0.464 mW), while the layouts' own differences move single rows by tens of microwatts (run 31).
- The active calibration macro is read once a column, as the requirements state, though since the calibration capture change three of every four reads are unused, and reading it once a beamlet would save about 2 mW more in the window.
- The locked testbench reads its cases from `build/eco/blank/source/tests/cases`, the folder of release 1.3's patched copy, which make links to `tests/cases`, so a run of the testbench outside make needs that link.
- The block holds 23,910 synthesized cells, near the corrected plan of 25,000 at 10 lanes, the largest lane count accepted, whereas the first estimate of 50,000 was about twice that and no logic was added to reach a size (run 1).
- No mutant survived the default draw on revision 2's RTL, and other seeds were not run.
- The bench changes the reset pins away from clock edges, so the extra edge that a pin in a setup window may take is never exercised and the core reset races a register read at one timing point only, and the reset assertion check reads the synthesized netlist, not the final one.
- The blank part lifts coverage to 128 and above and covers no low doses (the base runs do), the unblanked beats that the specification allows after a core reset that cuts a `BLANK` write are never seen because the write was always performed before the first beat, and beats of the junk stream around a core reset are judged only as zero or not.
- After a swap, the register port waits a whole band longer than before (review finding R11), because the band that takes the swap still reads the old macro for lane 0.
- The 1.0 GHz block's setup margin (+29.4 ps) rests on the deconvolution's product stage and moves by several picoseconds from layout to layout.
- The grade's setup margin of +5.4 ps is set by the leakage recovery, which takes every path that can give up SLVT down to the flow's 5 ps margin, and rests on `cov_valid` into the calibration store's read select, whose budget counts from a reference register that the flow's timer and sign-off each pick for themselves, and on `dose_ready` into `ready_q` (+6.1 ps on sign-off's parasitics, hold +5.6 ps).
- The grade keeps 872 SLVT logic cells (86.5 uW of its 162.8 uW at SS) on the kernel products' paths and in the dose interface, and 52 SLVT clock gates (20.3 uW), because carry-save partial sums wait for a later revision and both tree trials on the gates cost more than they saved, a deeper tree or 57 hold buffers and most of `dose_ready`'s hold (run 45, finding U3).
- The grade's dose outputs reach their 18 ps only because the flow's repairs time them 13 ps (18 ps less the setup margin) further in than their budget, while sign-off times the real budget and reads +24.4 ps.
- The grade's leakage check reads the logic cells alone, and with its spares the grade leaks 171.8 uW at SS, which also meets 223 uW, both figures resting on the timer's state probabilities.
- The grade's load-window and whole-run power (23.579 and 26.115 mW with the allowance, run 44) were measured by the own power split only, since its sign-off configuration judges the throughput window alone.
- The derivative's setup margin is +25.3 ps on the same product stage, and its tree is bounded at 30 ps of skew to keep the window power under its goal, where at 20 ps it had +29.0 ps and drew 44.505 mW (run 35).
- The derivative's pins were scaled from the 1.0 GHz block's between the corner keep-outs and pushed two tracks apart where scaling packed them, and no chip-level route to them was tried.
- The derivative's spare plan reaches its 550 spares by four grid modules added where the rows lie furthest from the grid, which no demand placed.
- The grade's recovery stage stops on a routing violation and on a hold miss at FF (run 43) but checks hold only after all its changes, so a bad input costs the whole stage, and its twin cells are matched by name and outline, with the router's check standing for their pins.
- The ECO stage stops on negative setup slack at SS or hold slack at FF in its own timing of the functional mode only (runs 39 and 43), and its timer read a hold miss 0.8 ps smaller than sign-off did on the derivative's first rehearsal (run 35), so the ECO sign-off still judges every result.
- The SRAM count of seven is typed in the constraints, the Makefile and the flow settings.
- The locked testbench's file list takes every file in `rtl/`, so the released levels' bench also compiles the 128-word wrapper and model, which nothing there instantiates.
- Leakage at SS is computed by the own report with the timer's state probabilities, about two thirds of what the workload's give at TT, and the SRAMs' leakage at SS is not known, because their view is typical only.
- The spare report on an ECO result counts the used spares towards the reach rule and the east modules' 40 of each kind, so it judges the plan, not what is left, and the ECO stage's retry after a router pin-access error was never provoked.
- The four-state reset run drives unknown coverage in the band before its frame start, so it shows stored words of unknown value kept from the dose data, not words never written.
- The IR figure is pessimistic, because the limits take each SRAM at 3 mW on top of the power that the macro's Liberty already gives.
- The kit ships one set of extraction rules, so the SS, TT and FF timing models read the same parasitics and only the cell libraries differ.
- DRC is judged on sampled windows (40 of 200 a run), as the sign-off command does on ASAP7, and undrawn windows are unchecked.
- The sign-off rtl check proves 4,103 of 4,849 registers' next states (4,090 in the grade) and compares the rest on 64 random runs of 20,000 cycles, while the equiv check and the equivalence check in CI passed.

## Tools

Synthesis, layout, simulation and equivalence run on the tools named in `tools/README.rst`. Pictures, the GDS merge and the sign-off command's own runs use OpenROAD, KLayout and the other open tools of the machine.
