# BPC rasterizer channel

`bpc_channel` is one channel of the blur and placement compensation rasterizer of a multi-beam mask writer's data-path ASIC. It takes exact-area coverage for a 1,024-column stripe, ten lines a column, resamples each pixel at its beamlet's placement offset, deblurs it with the beamlet's 3x3 kernel and quantizes it to a 4-bit dose with error diffusion. Sixteen channels sit side by side on the chip.

The channel is a flat hard macro on ASAP7 with seven SRAM macros, built from the same RTL in three levels. The 1.0 GHz block and the 1.2 GHz grade share their outline (190.08 x 95.04 um) and pins. The compact derivative is the 1.0 GHz block for the 172.8 x 86.4 um slot of a denser die, with its error row in the kit's 128-word macro and its hand-off views named `bpc_channel_compact`. Every level carries about 2% spare cells in its base layers for metal-only fixes.

![Layout of bpc_channel](doc/layout.png)

The routed 1.0 GHz block of run 55 is drawn by `make picture` (`scripts/picture.tcl`). The line banks run along the north edge, the error row sits in the north-east corner and the calibration pair on the south edge, the memory test's controller stands between `u_bank3` and the error row, and white dots mark the 592 free spare cells. The grade has the same floorplan and spares (`doc/layout_1200.png`). The derivative (`make GRADE=compact picture`, `views/compact/layout.png`) keeps the order of the macros in a core of 168.5 x 82.1 um, with 14 um channels beside the bank pairs, the 21.6 um error row in the north-east corner and 556 free spare cells.

## Status

The main branch carries release 3.0.1 with one mend: the register block refuses a calibration access until the calibration store's region reset releases after the memory test, so an access whose first step falls in the two `clk` cycles after `DONE` is refused with `CAL_ERROR` instead of being acknowledged and lost (run 55). The testbench's `registers` run sweeps a `CAL_HI` write and a `CAL_LO` read across `DONE` at every level's period, and each level's sign-off configuration plants the old refusal and needs the bench to fail on it. All three levels were laid out again, and on the main checkout's builds of commit `095503a` the sign-off command gave SIGNOFF PASS in every level (30 passed, with the record written by `--record`; frozen, antenna and levels not applicable). The release runs on clean checkouts with the release bars, `make -k checks-failing` and the ECO rehearsals on the new bases were not run for this commit, so it is not a release yet. Since then the `test=core_reset` run starts from all ones under Verilator, and each level's sign-off configuration plants a calibration store that keeps its swap-read flag through the core reset, which no run that starts from zeros can show (run 56). No RTL changed. On clean clones of commit `5106527`, `make [GRADE=...] signoff` rebuilt layouts equal to the committed base hashes and gave SIGNOFF PASS in every level (31 passed, the record check among them; frozen, antenna and levels not applicable), with run 55's figures, and CI passed on a clean clone of `2efad00` in a bare environment after 407 s.

Release 3.0.1 (`154c70d`, run 54) stays the last release, signed off with the release bars in all three levels, and holds the calibration fault that run 55 mends. Each release is rebuilt from its own commit, which carries its own base hashes. The release notes give every release with its changes, figures and runs.

## Targets and results

The limits are release 3.0's, given by level as 1.0 GHz block / 1.2 GHz grade / compact derivative. The results are run 55's on commit `095503a` for power, slack, hold buffers, SRAM clock lead and the memory test, which run 56 read again from the sign-off command on `5106527` for power, slack and the memory test, and run 54's (release 3.0.1's layouts) for the rows marked run 54, whose checks passed again in run 55 but whose figures were not read from it. Figures marked * rest on the SRAMs' typical-only view and are estimates. Power is taken at TT in the workload's throughput window (beat 256 to beat 2,304, a transfer and a beat in every cycle) with the sign-off command's allowance of 3 mW for each SRAM. `runs/signoff.csv` holds the recorded figures of all three levels and their ECO rehearsals.

| Target | Limit (release 3.0) | 1.0 GHz block | 1.2 GHz grade | Compact derivative | Source |
|---|---|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 1.0 GHz, 833 ps for the grade | met | met | met | sign-off slack |
| Power in the throughput window | at most 44.346 / 49.071 / 44.315 mW | 43.776 mW* | 48.127 mW* | 44.047 mW* | sign-off power and goals |
| Setup slack at SS (func), 30 ps uncertainty, 5% OCV | at least +24.4 / +3.5 / +20.3 ps, and 18 ps on the grade's dose outputs | +39.7 ps* | +8.0 ps*, dose outputs +52.6 ps (run 54) | +32.5 ps* | sign-off slack and goals (dose outputs in the layout tool on sign-off's parasitics) |
| Hold slack at FF, 8 ps uncertainty | met | +4.8 ps* | +1.4 ps* | +4.4 ps* | sign-off slack |
| Hold buffers along the SRAM inputs' worst hold paths at FF | at most 100 in each level | 6 | 0 | 5 | `make check-hold-buffers` |
| All other hold buffers (scan stitches, ports, other register paths) | at most 1,106 / 1,257 / 1,225 | 468 | 361 | 429 | `make check-hold-buffers` |
| SRAM clock lead over its launch registers at FF | at least its need (`flow/sram_lead_plan.txt`) | every SRAM | every SRAM | every SRAM | `make check-sram-lead` |
| SRAM clock pin slew at TT | at most 60 ps | 20.3 ps | 20.3 ps | 20.3 ps | route stage, run 54 |
| SLVT share and logic leakage at SS | the grade at most 11.2% and 223 uW | 0% | 2.8%, 149.0 uW | 0% | own utilization and leakage checks, run 54 |
| Port register skew | within 5% of the period (50 / 41.7 / 50 ps) | 11.5 ps | 13.1 ps | 11.8 ps | sign-off clocks, run 54 |
| Static IR drop | at most 3% per rail, SRAMs at 3 mW | 0.99%* | 1.18%* | 1.43%* | sign-off ir, run 54 |
| Memory test cells in synthesis | at most 2,500 | 1,922 by part (whole netlist +2,174) | 1,919 by part (whole netlist +2,315) | 1,918 by part (whole netlist +2,014) | `make report-test-cells`, run 54 |
| Memory test time | at most 5,400 `clk` cycles | 5,125 | 5,125 | 5,125 | bench (`FIGURE mbist_cycles`) and goal |
| Memory test coverage | March C- on both backgrounds over every word of all seven macros, PASS on fault-free models | PASS (`0x0000_0006`) | PASS | PASS | bench |
| Planted SRAM faults | five, each reported with its SRAM, address and element and caught by sign-off | 5 of 5 | 5 of 5 | 5 of 5 | `make check-mbist-faults`, sign-off faults |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `make release` |

Every level writes 10 pixels a cycle (12.0 Gpixel/s in the grade) and passed DRC, LVS, equivalence, coverage, mutants, planted faults, gate-level simulation, scan and the hand-off views check. The memory test's share of the throughput window's power is under 1 uW of logic (its registers' clocks are gated and its compares are still in the stream, `make check-compare-still`), and the release notes hold release 2.3's and 3.0's full tables.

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
| `make sram-lead-plan` / `make check-sram-lead-plan` | write the SRAM clock lead plan of all three levels from the hold chain reports of revision 3's first final layouts in `runs/excerpts/`, or check the committed plan against them |
| `make check-mbist-faults` | the memory test's report on each of the five planted SRAM faults and on the fault-free models, against `tests/faults/mbist_faults.txt` |
| `make report-test-cells` | the memory test's cells by part, each part synthesized alone here and at release 2.3's commit |
| `make check-compare-still` | no net of a memory test compare may change in the throughput window |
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

The testbench's twelve runs run on Verilator in the sign-off command and with `make bench-verilator`, and on Poppy, in four states from unknown values, with `make bench`. The `test=core_reset` run passes `+verilator+rand+reset+1`, so under Verilator every register and memory of that run, the testbench's own variables too, starts at all ones; Poppy does not read that plusarg. The other eleven runs start from zeros under Verilator. The sign-off faults check of each level plants a calibration store that keeps its swap-read flag through the core reset (`tests/faults/cal_swap_read_no_reset.patch`), which only that start shows.

The own checks are `make checks`: scan shift through every chain, the four-state reset run with `INFO.REV`, `BLANK` and `MBIST` after reset, the memory test's reports of the planted SRAM faults, its cells by part, its compares' stillness in the stream, the reset assertion check, utilization and SLVT share, clock skew and insertion, the floorplan and scan targets on the placed and the final layout, the spare report, the base hash, the stream window and the configurations' power window against it, the power split over the whole run and in the windows, the hold buffers by class, each SRAM's clock lead and the SRAM clock lead plan, and the hand-off views. The grade adds its abstract compare and logic leakage at SS, the derivative its description and view library checks. Each check has been seen to fail on a deliberately bad input (`make -k checks-failing`), and so have the design description and placement comparisons. Every script that counts the SRAMs is also run without the error row's SRAM and must stop. The tree stage stops when a port register lies more than 15 ps from its clock's mean arrival or a macro clock pin's slew at TT exceeds 60 ps, and the ECO stage and the grade's recovery stop on a setup or hold miss. Flat timing across a hierarchy does not apply, since the block is a single level.

## Open items

- Hold repair mends only the ends that miss its 5 ps margin, so sign-off reads hold at FF of +4.8 / +1.4 / +4.4 ps (run 55), less than release 2.3's +9.7 / +5.6 / +9.0 ps, and the hold buffers fell from 1,048 / 1,167 / 1,157 to 474 / 361 / 434.
- The grade's worst hold path, `dose_ready` into `u_flow_ctrl.ready_q`, reads +1.4 ps at sign-off and +2.5 ps in the flow, under the flow's 5 ps hold margin. The hold repair adds no delay that would break the path's setup margin, and the input margin of 8 ps tightens that input's setup, which most likely stopped it; this was not traced further (run 55).
- With a skew bound under the 44 ps that it keeps for routing, the tree builder builds for no skew at all, and its size then changes by chance with small changes of the sinks (331 to 539 tree buffers in the grade's trials, up to 0.9 mW of clock network). The 1.0 GHz block and the grade build free trees, the derivative keeps its 30 ps bound, and a free tree relies on the tree stage's stop at the 15 ps port window, which one trial without the grade's input margin hit (run 49).
- The grade's repairs hold its input ports 8 ps further in than their budgets, because the flow's two-corner timer and sign-off's one-corner sessions count the budgets from different registers near the mean clock arrival. With 4 ps, run 55's first grade layout read `cov_valid` into `frame_pending_q` at +2.7 ps at sign-off, under the 3.5 ps target, and 6 ps gave +3.9 ps; each allowance was measured on one layout.
- The controller `u_mbist` stands at the free place nearest the centroid of the macros' pin edges, 18 um east of it, since the centroid lies in `u_bank3`'s halo, and its registers are FIRM through the incremental placement, where left free they drift 40 um south to the register block.
- The SRAM branches that leave the tree at the clock port put their feed buffers on the `clk` pin's net: three in the 1.0 GHz block (pin capacitance at TT 7.9 fF in release 2.3, 8.0 fF now), five in the grade (13.4 to 11.1 fF) in the grade and none in the derivative (5.2 to 3.9 fF), so size the chip's clock driver for the views' figure (integration notes, section Clocks).
- Each SRAM's lead at FF rests on the SRAM view's typical-only hold time and on needs planned by moving each SRAM clock alone on revision 3's first final layouts (run 48). Every SRAM of run 55's layouts meets its need (`make check-sram-lead`), and the least margins over the needs were 12.5 / 10.2 / 10.3 ps on run 54's layouts.
- The memory test's controller records a miscompare only when a fail bit is 1, so in four-state RTL simulation a read of unknown data gives an unknown fail bit that is not recorded; the sign-off simulations are two-state, and the OR-write model fault shows first at element 3 rather than 1 (tests/faults/mbist_faults.txt).
- The bench measures the test time on `cov_ready`, since `RUNNING` and `DONE` are seen only through the register port, observes the macros' contents after the test only in the shadow calibration words that the planted faults leave, does not observe the three-edge stop of a core reset beyond `cov_ready`, and times its cut starts (1.5 and 12 ns after a core reset, 3 to 27 ns after a register reset) to the RTL's timing, so a change of the register block's latency can make those parts fail without a fault.
- The default mutant draw catches 29 of 30 and 20 of 20 (run 53). Its survivor, `u_bank0.t_enable_q` stuck at 1, adds reads while the wrapper is selected and idle, which are never recorded and change no word. The draws with `--seed 2`, `3` and `4` pass their bars too, and their survivors that no run caught were either answered by better tests (fault sets in every macro and a core reset with the test idle, run 53) or stand with a reason why no port can show them: the same stuck enable in `u_bank1`, a register block flag that only a request falling and rising within three `clk` cycles could reach (the clocks' ratio of at least four rules that out), and five stream mutants that change no defined output (run 52). None of these reasons is a proof, and no other seed was run.
- The `registers` run's sweep across `DONE` places two `rclk` edges a trial (the start write's and the timed access's sampling edges, a fifth of a `clk` period ahead of a `clk` edge), and its other `rclk` edges fall at any phase against `clk` where 10 ns is no whole number of periods. Its run at 0.9 ns was made by hand only.
- The ECO rehearsals (`eco/rehearsal.patch`, `eco/rehearsal_flop.patch`) were last signed off on release 3.0's bases at commit `7e58af4` (run 51), where they run. They were not run on run 55's bases, which the committed hashes now describe.
- `check-compare-still` judges one window of the workload run; the compares' activity in the load window and in other streams is not measured.
- The tree stage holds the port registers to 15 ps with placement estimates, and routing and repair move them by several picoseconds more, since nothing after the tree steers them.
- The throughput window's times are typed twice, in each released level's sign-off configurations (`[power]`) or the derivative's locked limits and in `tools/checks.mk`, whose copy `check-stream-window` holds to the sustained stream and `check-power-window` holds the configurations to, the sign-off figures that the power split prints beside its own are typed there too and only printed, and the input ports' budgets are typed in the constraints and in `flow/settings.tcl`.
- The own power split reads the flow's parasitics and lies 0.13 to 0.16 mW above the sign-off command in the window for a reason not traced, and the grade's load-window and whole-run figures and the derivative's whole-run and idle figures exist only as the split's (run 44, not measured again on release 3.0's layouts).
- The power items' saving was measured on one pair of 1.0 GHz layouts, with and without them (0.789 mW against an estimate of 0.464 mW), while the layouts' own differences move single rows by tens of microwatts (run 31).
- The active calibration macro is read once a column, as the requirements state, though since the calibration capture change three of every four reads are unused, and reading it once a beamlet would save about 2 mW more in the window.
- The block holds 26,084 synthesized cells at 10 lanes (the corrected plan is 25,000, the largest lane count accepted); the first estimate of 50,000 was about twice that, and no logic was added to reach a size (run 1).
- A lost reset of the calibration store's swap-read flag changes no output from a start of zeros, since the flag is 1 only in the cycle after a transfer and a core reset or a memory test stops transfers one cycle before it resets the store. Only the Verilator run of `test=core_reset`, which starts from all ones, catches it. `make bench` does not, because Poppy starts from unknowns and an unknown region reset in the first cycles takes the flop's other branch and loads 0; the four-state reset check (`make check-reset-x`) is blind to it for the same reason. No other flop was searched for a reset that only a power-up state can show, and no run starts from random values.
- The bench changes the reset pins away from clock edges, so the extra edge that a pin in a setup window may take is never exercised and the core reset races a register read at one timing point only, and the reset assertion check reads the synthesized netlist, not the final one.
- The blank part lifts coverage to 128 and above and covers no low doses (the base runs do), the unblanked beats that the specification allows after a core reset that cuts a `BLANK` write are never seen because the write was always performed before the first beat, and beats of the junk stream around a core reset are judged only as zero or not.
- After a swap, the register port waits a whole band longer than before (review finding R11), because the band that takes the swap still reads the old macro for lane 0.
- The setup margins of the 1.0 GHz block and the derivative (+39.7 and +32.5 ps in run 55) rest on the deconvolution's product stage, reached with setup repair aiming 10 ps past the period, and move by several picoseconds from layout to layout.
- The grade's setup margin (+8.0 ps in run 55) rests on the leakage recovery, which takes every path that can give up SLVT down to the flow's 5 ps margin, and on the input margin above.
- The grade keeps 654 SLVT cells (69.4 uW of its 149.0 uW of logic leakage at SS) on the kernel products' paths, in the dose interface and in 68 clock gates that the tree builder sized (52 in release 2.3, finding U3), because carry-save partial sums wait for a later revision.
- The grade's dose outputs reach their 18 ps only because the flow's repairs time them 13 ps (18 ps less the setup margin) further in than their budget, while sign-off's parasitics give +52.6 ps in the layout tool.
- The grade's leakage check reads the logic cells alone, and with its spares the grade leaks 158.0 uW at SS, which also meets 223 uW, both figures resting on the timer's state probabilities.
- The derivative's tree is bounded at 30 ps of skew to keep its window power under its goal.
- The derivative's pins were scaled from the 1.0 GHz block's between the corner keep-outs and pushed two tracks apart where scaling packed them, and no chip-level route to them was tried.
- The derivative's spare plan reaches its 550 spares by four grid modules added where the rows lie furthest from the grid, which no demand placed.
- The grade's recovery stage stops on a routing violation and on a hold miss at FF (run 43) but checks hold only after all its changes, so a bad input costs the whole stage, and its twin cells are matched by name and outline, with the router's check standing for their pins.
- The ECO stage stops on negative setup slack at SS or hold slack at FF in its own timing of the functional mode only (runs 39 and 43), and the routed ECO's buffer resizing for hold (run 48) is judged on its estimate before the ECO's routing, so the ECO sign-off still judges every result.
- The SRAM count of seven is typed in the constraints, the Makefile and the flow settings.
- The testbench's file list takes every file in `rtl/`, so the 1.0 GHz block's and the grade's bench also compiles the 128-word wrapper and model, which nothing there instantiates.
- Leakage at SS is computed by the own report with the timer's state probabilities, about two thirds of what the workload's give at TT, and the SRAMs' leakage at SS is not known, because their view is typical only.
- The spare report on an ECO result counts the used spares towards the reach rule and the east modules' 40 of each kind, so it judges the plan, not what is left, and the ECO stage's retry after a router pin-access error was never provoked.
- The four-state reset run drives unknown coverage in the band before its frame start, so it shows stored words of unknown value kept from the dose data, not words never written.
- The IR figure is pessimistic, because the limits take each SRAM at 3 mW on top of the power that the macro's Liberty already gives.
- The kit ships one set of extraction rules, so the SS, TT and FF timing models read the same parasitics and only the cell libraries differ.
- DRC is judged on sampled windows (40 of 200 a run), as the sign-off command does on ASAP7, and undrawn windows are unchecked.
- The sign-off rtl check proves part of the registers' next states and compares the rest on random runs, while the equiv check and the equivalence check in CI passed.

## Tools

Synthesis, layout, simulation and equivalence run on the tools named in `tools/README.rst`. Pictures, the GDS merge and the sign-off command's own runs use OpenROAD, KLayout and the other open tools of the machine.
