# BPC rasterizer channel

`bpc_channel` is one channel of the blur and placement compensation
rasterizer of a multi-beam mask writer's data-path ASIC. It takes exact-area
coverage for a 1,024-column stripe, ten lines a column, resamples each pixel
at its beamlet's placement offset, deblurs it with the beamlet's 3x3 kernel
and quantizes it to a 4-bit dose with error diffusion. It is a flat hard
macro on ASAP7 with seven SRAM macros, built from the same RTL in three
levels: the 1.0 GHz block and a 1.2 GHz grade, which share their outline
and pins, and a compact derivative of the 1.0 GHz block for the
172.8 x 86.4 um slot of a denser die, whose error row sits in the kit's
128-word macro and whose hand-off views are named `bpc_channel_compact`.
Every level carries about 2% spare cells in its base layers for metal-only
fixes.

Release 2.3 schedules each SRAM's clock ahead of the registers that launch
into it, so that the SRAM inputs need no hold buffers, and rebuilds the
base layers of all three levels from their netlists. Each SRAM's branch
leaves the clock tree at the deepest net that gives the clock lead over its
launch registers that the plan asks for, which is the clock port's net or
a net near the root. The hold
buffers along the SRAM inputs' worst hold paths fell from 876, 1,173 and
937 to 24, 3 and 23, and the hold buffers in all from 1,854, 2,309 and
2,060 to 1,048, 1,167 and 1,157 (1.0 GHz block, 1.2 GHz grade, compact
derivative). RTL, function, outline, pins, macro places, clocks and limits
are release 2.2's; the grade keeps its leakage recovery (release 2.2).

![Layout of bpc_channel](doc/layout.png)

The routed 1.0 GHz block of release 2.3 (run 46), drawn by `make picture`
(`scripts/picture.tcl`): line banks along the north edge, the error row in
the north-east corner, the calibration pair on the south edge. White dots
mark the 592 free spare cells. The 1.2 GHz grade has the same floorplan and
spares; `doc/layout_1200.png` shows its release 2.3 layout (run 46).

![Layout of bpc_channel_compact](views/compact/layout.png)

The routed compact derivative of release 2.3 (run 46), drawn the same
way (`make GRADE=compact picture`): the same order of macros in a core of
168.5 x 82.1 um, with 14 um channels beside the bank pairs and the 21.6 um
error row in the north-east corner; 556 free spare cells.

## Status

Release 2.3 is commit `59d4c5c`. Its three layouts gave SIGNOFF PASS in
full in the main build (run 46): the 1.0 GHz block at +29.4 ps setup and
+9.7 ps hold with 43.907 mW in the throughput window, the 1.2 GHz grade at
+5.4 ps and +5.6 ps with 48.585 mW and +24.4 ps on its dose outputs, and
the compact derivative at +25.3 ps and +9.0 ps with 43.876 mW, each within
its target. Every SRAM leads its launch registers by at least its planned
need at FF, the hold buffers along the SRAM inputs' paths are 24, 3 and 23
(at most 100), the other classes together 1,024, 1,164 and 1,134 (at most
1,027, 1,193 and 1,179), and both ECO rehearsals of each level were signed
off on its new base. On three clean checkouts of `59d4c5c`, each with an
empty build folder, `make release`, `make GRADE=1200 release` and `make
GRADE=compact release` each gave SIGNOFF PASS with the release bars, 31
checks passed, lock and record among them, three not applicable (frozen,
antenna, levels), nothing pending; each base equalled its new hash, the own
checks passed, `make -k checks-failing` failed 50, 54 and 51 bad inputs as
it should, and CI passed on a fourth clean checkout (run 47,
`runs/47_release_2_3.rst`).

What is open is listed under Open items. The figures in this file come
from runs 42 to 47 on the layouts of commit `59d4c5c`'s flow (the flow of
`6554f35`, which later commits leave unchanged), whose bases equal the
committed hashes, and from earlier runs where a row says so. Releases 2.2
(`8ef5c9b`), 2.1 (`6e76984`) and 2.0 (`37bcd37`) stay signed off and are
rebuilt from their own commits, which carry their own base hashes.

## Release

Releases are named by their commit; the repository carries no tags. A
release is rebuilt from a clean checkout of its commit with `make release`,
`make GRADE=1200 release` and, from release 2.1 on, `make GRADE=compact
release`.

| Release | Commit | Content | Verdict with the release bars | Run |
|---|---|---|---|---|
| 1.0 | `a98a6a3` | the 1.0 GHz block | SIGNOFF PASS | 14 |
| 1.1 | `a438336` | both grades | SIGNOFF PASS | 18 |
| 1.2 | `a0304a3` | both grades with spare cells and the metal-only ECO stage | SIGNOFF PASS | 22 |
| 1.3 | `4dd844b` | revision 1 (`BLANK`, `INFO.REV`) as a metal-only ECO on release 1.2 | SIGNOFF FAIL, on the design check's limit of twelve bench runs | 25 |
| 1.3.1 | `d18986d` | release 1.3's layout, signed off with a twelve-run testbench | SIGNOFF PASS | 28 |
| 2.0 | `37bcd37` | revision 2, a full-mask build of both grades | SIGNOFF PASS | 32 |
| 2.1 | `6e76984` | the compact derivative beside release 2.0's two grades | SIGNOFF PASS, all three levels | 36 |
| 2.2 | `8ef5c9b` | the 1.2 GHz grade rebuilt with its leakage recovered, beside release 2.0's 1.0 GHz block and release 2.1's derivative | SIGNOFF PASS, all three levels | 41 |
| 2.3 | `59d4c5c` | all three levels rebuilt with each SRAM clock scheduled ahead of its launch registers | SIGNOFF PASS, all three levels | 47 |

Earlier releases gave 43.4 mW and 48.0 mW from the sign-off command's power
check over the whole workload run. That run loads 256 calibration words in
512 register writes at 100 MHz before its 4,096 transfers, and the load
takes 87% of the run (89% in the grade), so that figure mostly averaged an
idle stream. Release 2.0 is judged in the workload's throughput window, from
beat 256 to beat 2,304, where every cycle carries a transfer and a beat
(`make check-stream-window`).

| Power at TT, with the SRAM allowance of 21 mW | 1.0 GHz, revision 1 | 1.0 GHz, revision 2 | 1.2 GHz, revision 1 | 1.2 GHz, release 2.0 | 1.2 GHz, release 2.2 | compact derivative |
|---|---|---|---|---|---|---|
| throughput window, sign-off power check | 53.786 mW* | **43.934 mW*** (goal at most 45.786) | 61.693 mW* | 49.422 mW* (goal at most 52.193) | **48.618 mW*** (goal at most 52.193; target at most 49.92) | **43.943 mW*** (goal at most 44.4) |
| whole workload run, sign-off power check | 43.371 mW* | 25.591 mW* | 48.034 mW* | 26.318 mW* | not run | 25.547 mW*, own power split |
| calibration load (stream idle), sign-off power check | 41.902 mW* | 23.132 mW* | 46.424 mW* | 23.729 mW* | not run | 23.064 mW*, own power split |

Release 2.3's figures beside release 2.2's, with the own power split's
clock network and hold buffer rows (Liberty power at TT without the SRAM
allowance, run 44):

| Release 2.3 (release 2.2) | 1.0 GHz block | 1.2 GHz grade | compact derivative |
|---|---|---|---|
| throughput window, sign-off power check | **43.907 mW*** (43.934; target at most 44.154) | **48.585 mW*** (48.618; target at most 48.861) | **43.876 mW*** (43.943; target at most 44.163) |
| clock network in the window, own split | 3.138 mW, 13.6% (3.068, 13.3%) | 3.894 mW, 14.0% (3.814, 13.7%) | 3.108 mW, 13.5% (3.048, 13.2%) |
| hold buffers in the window, own split | 0.107 mW, 0.46% (0.226, 0.98%) | 0.146 mW, 0.53% (0.384, 1.38%) | 0.129 mW, 0.56% (0.251, 1.09%) |
| whole workload run, own split with the allowance | not run | 26.115 mW* (26.031) | not run |
| calibration load window, own split with the allowance | not run | 23.579 mW* (23.482) | not run |

The clock network draws more because of the SRAM branches' feed buffers
and trunks (0.073 to 0.095 mW). The grade's load window rose by 0.097 mW:
the clock network by 0.085 mW, about what it rose in the throughput window,
and the hold buffers by 0.018 mW, nearly all in the coverage input's port
buffers (0.029 against 0.010 mW), whose higher draw in that window was not
traced further (rows of the two splits in run 44's excerpts).

Revision 1's figures are release 1.3.1's (run 29); revision 2's come from
runs 30 and 31, release 2.2's grade from run 40, the derivative's from run
35. The derivative's limits fix
its power window, so its whole-run and idle figures are the own power
split's, which reads 0.13 mW above the sign-off command in the stream
window. The saving in the window is 9.85 mW at 1.0 GHz and
12.27 mW in release 2.0's grade (13.08 mW in release 2.2's), against goals
of 8.0 mW and 9.5 mW.

What release 2.3 changes against 2.2:

- The tree stage (`flow/cts.tcl`) schedules each SRAM clock ahead of the
  registers that launch into it. It walks each SRAM's path from its nearest
  leaf-feeding buffer up to the clock port and hangs the branch on the
  deepest net at which the worst input keeps 15 ps of hold slack without a
  hold buffer and the clock lead exceeds the plan's need by 10 ps. Above the leaf
  level a buffer beside the net's driver feeds a trunk to the gate, which
  stands beside the macro's own buffer; a trunk that falls short at the
  normal width is routed at twice the width and spacing. The trials are in
  run 45.
- The need per SRAM, planned from release 2.2's layouts
  (`flow/sram_lead_plan.txt`, `make sram-lead-plan` from the committed
  reports in `runs/excerpts/`), and the own check that holds each SRAM's
  lead at FF to it (`make check-sram-lead`), which replaces the revision 1
  arrival rule and `make report-macro-clocks` (run 42).
- Hold buffers counted by class (SRAM inputs along each input's worst hold
  path, once a buffer; scan stitches; ports; other register paths) in
  `make report-macro-hold`, which counted at the pin before, and held to
  the level's limits by `make check-hold-buffers` (run 42); the own power
  split gives the hold buffers a row of their own (run 44).
- The stops on a hold miss in the ECO stage and in the grade's recovery
  stage are seen failing in `checks-failing` (`check-eco-hold-stop-failing`,
  `check-recover-hold-failing`, run 43).
- All three levels built anew from their netlists, with pins and macro
  places as released: new base hashes for all three (`eco/base_*.sha256`),
  so releases 2.2 and earlier are rebuilt from their own commits, whose
  hash files they carry; views written again (abstracts unchanged) and the
  three layout pictures drawn again.

What release 2.2 changes against 2.1:

- The grade's flow (`flow/settings_1200.tcl`): a setup margin of 5 ps in
  every repair and in the recovery, a hold margin of 5 ps (was 10), the
  dose interface in SLVT from the place stage on with the dose outputs
  repaired to 18 ps of setup slack, and the leakage recovery stage
  (`flow/recover.tcl`, `make GRADE=1200 flow-recover`), which the final
  stage reads (`FINAL_SOURCE`). Hold repair bars SLVT in every level. Run
  37 found the cause of release 2.0's share, run 40 has three attempts and
  the released layout.
- Own checks: the grade's logic leakage at SS at most 223 uW
  (`make GRADE=1200 check-leakage`) and its SLVT share at most 11.2%
  (`check-utilization`), each failing on release 2.0's layout; the SLVT
  census (`make report-slvt`, run 37); the hold chain trace
  (`make report-hold-chains`, run 38).
- The ECO stage stops on a negative setup slack at SS or hold slack at FF
  in its own timing, with the figure, and leaves no database; a fault patch
  shows it (`check-eco-stop-failing`, run 39). The 1.0 GHz block's
  rehearsals were signed off again on it (run 39), the grade's on its new
  base (run 40).
- A new grade base hash (`eco/base_1200.sha256`), views in `views/1200/`
  (abstract unchanged) and layout picture. Release 2.1 and earlier are
  rebuilt from their own commits, whose hash files they carry.
- The constraints name the dose output budget once (`dose_output_budget`),
  with the same constraint, and the path report watches the dose outputs
  and `dose_ready`'s path.

What release 2.1 changes against 2.0:

- The compact derivative (`make GRADE=compact`, `build/compact/`,
  `signoff/bpc_channel_compact.toml` and its `_eco` configuration, locked
  limits `signoff/bpc_channel_compact.limits.toml`). Its design description
  is written from `design.json` with the define `BPC_ERROR_ROW_128X64`, the
  master `fakeram7_128x64` and the wrapper `rtl/bpc_sram_128x64.v` added,
  and held to it by `make check-compact-design`.
- The line buffer instantiates the 128-word wrapper as `u_error_row` when
  that define is set. The wrapper has its own clock gate, and
  `rtl/fakeram7_128x64_model.v` gives the kit's macro the behaviour of the
  256-word model; a write that ORs into the old word is planted in it and
  fails the testbench. Without the define the sources elaborate as before.
- The constraints, power grid, floorplan, tree stage and every own check
  that lists macros find the SRAMs by class and stop unless they find seven
  (review finding C1). The floorplan reads each macro's size from its own
  master, and can carry a larger abstract's pins to a new die, edge by
  edge and in order.
- The derivative's floorplan (run 34), its tree bounded at 30 ps of skew,
  its spare plan filled up to 550 spares, its base hash, and its views in
  `views/compact/` under the cell name `bpc_channel_compact` (C3), with a
  check that reads them beside the 1.0 GHz block's into one library.
- The ECO stage keeps each scan chain's first flop first when it splices a
  spare flop in (run 35). The released grades' rehearsal flops join the
  middle of their chain, as before.
- CI runs the derivative's description check, lock, design and bench with
  its description, its flow through placement, the equivalence check and
  the early check, and prints its time.
- Worst-path excerpts of release 2.0's layouts (run 33) and of the
  derivative's (run 35).

What release 2.0 changed against 1.3.1:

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

Figures are release 2.3's, from run 46 (the layouts of commit `59d4c5c`'s
flow, whose bases equal the committed hashes) and runs 42 and 44, with
release 2.2's in parentheses where both are given; rows that name another
run keep that run's figures. `runs/signoff.csv` holds the recorded figures
of all three levels and their ECO rehearsals. Figures that rest on the
SRAMs' typical-only view are estimates (marked *).

| Target | Limit | 1.0 GHz block | 1.2 GHz grade | Compact derivative | Source |
|---|---|---|---|---|---|
| Clock | 1.0 GHz, or 833 ps for the grade, at SS, 0.63 V, 100 C | met | met | met | sign-off slack |
| Setup slack, SS (func) | >= 0 with 30 ps uncertainty, 5% OCV; at least +26.8 / +3.5 / +17.9 ps (release 2.3); dose outputs at least 18 ps | +29.4 ps* on the product stage (release 2.2: +31.8) | +5.4 ps* on `cov_valid`, `dose_ready` +6.1 ps, dose outputs +24.4 ps (+5.8, +27.4) | +25.3 ps* on the product stage (+22.9) | sign-off slack; dose outputs and `dose_ready` in the layout tool on sign-off's parasitics |
| Hold slack, SS/TT/FF | >= 0 with 8 ps uncertainty | +9.7 ps at FF* (+10.2) | +5.6 ps at FF* on `dose_ready` (+7.5) | +9.0 ps at FF* (+9.3) | sign-off slack |
| Shift mode (100 MHz) | setup and hold met | +780 ps / +9.7 ps | +619 ps / +7.6 ps | +769 ps / +9.0 ps | sign-off slack |
| Port budgets | 450 / 650 ps / 4 ns from the mean arrival | met | met | met | sign-off sdc, slack |
| Port register skew | within 5% of the period of the mean (50 / 41.7 ps) | 8.3 ps (release 2.2: 18.9); the flow holds 15 ps at the tree | 12.3 ps (11.9) | 16.7 ps (18.1) | sign-off clocks, clock tree stage |
| Clock skew, insertion (clk) | none stated | 19.7 ps, 247 ps (27.1, 231) | 19.9 ps, 256 ps (19.1, 231) | 29.4 ps, 263 ps (30.9, 257; tree bounded at 30 ps) | sign-off clocks |
| Clock slew at TT | 60 ps | 28.7 ps (28.7) | 32.4 ps (31.7) | 31.1 ps (31.7) | sign-off clocks |
| Macro clock pin slew at TT | 60 ps | 20.3 ps on all seven | 20.3 ps on all seven | 20.3 ps on all seven | route stage |
| SRAM clock lead over its launch registers, FF | at least the need planned from release 2.2 (`flow/sram_lead_plan.txt`) | 10.5 to 32.8 ps against needs of -4.3 to +16.7 ps, at least 6.2 ps over (release 2.2: 19.6 to 45.5 ps short) | 19.1 to 40.1 ps against +8.4 to +18.2 ps, at least 2.9 ps over (release 2.2: 38.7 to 47.7 ps short) | 6.6 to 39.3 ps against -6.0 to +10.3 ps, at least 9.9 ps over (release 2.2: 22.5 to 44.2 ps short) | `make check-sram-lead` (runs 42 and 46) |
| Macro gate enable, SS | a full cycle from its register | 440 to 599 ps of slack (release 2.2: 455 to 667) | 200 to 347 ps (release 2.2: 288 to 429) | 396 to 589 ps (release 2.2: 482 to 634) | route stage |
| Hold buffers along the SRAM inputs' worst hold paths at FF, once a buffer | at most 100 in each level | 24 (release 2.2: 876) | 3 (1,173) | 23 (937) | `make check-hold-buffers` (runs 42 and 46) |
| All other hold buffers (scan stitches, ports, other register paths) | at most 1,027 / 1,193 / 1,179 (release 2.2's plus 5%) | 1,024: 710, 206, 108 (978: 699, 185, 94) | 1,164: 812, 229, 123 (1,136: 790, 211, 135) | 1,134: 794, 193, 147 (1,123: 778, 191, 154) | `make check-hold-buffers` |
| Hold buffers in all | at most 1,127 / 1,293 / 1,279 | 1,048 (1,854) | 1,167 (2,309), all RVT | 1,157 (2,060) | `make check-hold-buffers` |
| Power in the throughput window | 8.0 / 9.5 mW below revision 1's; release 2.3 at most 44.154 / 48.861 / 44.163 mW (release 2.2's plus 0.5%); the configurations' goals | 43.907 mW* (43.934; goal at most 45.786) | 48.585 mW* (48.618; goal at most 52.193) | 43.876 mW* (43.943; goal at most 44.4) | sign-off power and goals |
| Throughput | 10 pixels a cycle (one per lane) | 10 pixels a cycle | 10 pixels a cycle | 10 pixels a cycle | bench `test=workload`, sign-off goals |
| Pixel rate | 12.0 Gpixel/s for the grade | 10.0 Gpixel/s | 12.0 Gpixel/s | 10.0 Gpixel/s | sign-off goals |
| Stalled run | bit-identical, no beat after t+2 | passes | passes | passes | bench `test=stalls` (2 seeds) |
| Cells | 25,000 planned (first estimate 50,000); at most 37,500 | 23,910 synthesized, 27,310 placed | 24,601 synthesized, 27,939 placed | 23,976 synthesized, 27,199 placed | sign-off size, own utilization check |
| Spare cells | about 2% of placed cells, 550 to 600 | 592 (2.2%) and 54 tie cells, all free | the same (2.2% of 27,293 placed) | 556 (2.1%) and 50 tie cells, all free | own spare report |
| Spare reach | each grid kind within 20 um of every row point | 18.0 um at most | 18.7 um at most | 18.5 um at most | own spare report |
| Spares at the dose outputs | 40 each of NAND2, NOR2, XOR2, INV within 20 um | 42, 42, 42, 44; each register its own | the same, SLVT | 42, 43, 42, 46 | own spare report |
| Outline | 2:1, long edges north and south, frozen | 190.08 x 95.04 um | the same | 172.8 x 86.4 um, held from its first layout | floorplan |
| Die area | 18,065 to 18,066 um2; the derivative's slot 14,929 to 14,931 um2 | 18,065.2 um2 | 18,065.2 um2 | 14,930 um2, width over height 2.0 | sign-off goals |
| Pins, macro places | revision 1's | copied from the committed abstract; macros at revision 1's places | the same | the 1.0 GHz block's edges and order, scaled to the slot, then copied from its own committed abstract; macros as the plan's section Compact derivative | floorplan, rebuilt abstract equal to the committed one |
| Utilization | 54% starting figure; 64% for the derivative's slot | 54.4% final | 54.9% final | 63.8% final | own utilization check |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7 | signals M2-M7 | signals M2-M7 | sign-off routing |
| SLVT share | at most 28% of cells; the grade at most 11.2% | 0% | 3.7% (1,040 cells; release 2.2: 4.9%) | 0% | own utilization check |
| Static IR drop | at most 3% per rail, SRAMs at 3 mW | 1.00% (6.98 mV)*, pessimistic | 1.14% (8.0 mV)*, pessimistic | 1.43% (10.0 mV)* | sign-off ir |
| Cell leakage, TT / SS | the grade's logic at most 223 uW at SS; otherwise set by the chip's budget | 99.1 uW at SS (TT not measured again; release 2.0: 9.2 / 99.1) | 162.8 uW at SS, SLVT 86.5 uW (release 2.2: 188.8, SLVT 115.5); TT not measured again | 8.7 / 94.7 uW (run 35; not measured again) | own leakage report (runs 32, 40 and 46) |
| DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| Router violations | 0 | 0 | 0 | 0 | sign-off routing |
| Equivalence | netlist equal to RTL | final netlist equal to the synthesized one; RTL check passed | the same | the same | sign-off equiv, rtl; equivalence check in CI |
| Blanking and `REV` | interface specification, section Blanking | the blank part of `test=swap_boundary,then=blank` passes (2,340 beats blanked); `INFO` reads `0x0001150a` | passes (2,355 beats blanked) | passes (2,340 beats blanked) | bench, sign-off goals, own four-state run |
| Planted faults | R1, B2, P3 and the 128-word model's caught | 5 of 5 | 5 of 5 | 6 of 6, with the 128-word model's | sign-off faults |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Gate-level simulation | synthesized and final netlists, random starts and all ones | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim |
| Scan | 8 chains, 7 on clk, 1 on rclk | 7 x 678-679 and 85 flops, all shift; 48 spare flops off the chains | the same | the same; 44 spare flops off the chains | own scan shift run, final scan check |
| ECO base | rebuilt base equal to the committed hash | equal (new hash of release 2.3) | equal (new hash) | equal (new hash) | own base hash check |
| ECO rehearsal | frozen base layers, pins, outline; full sign-off | on release 2.3's base: two inverters, 4 nets rerouted, SIGNOFF PASS; with a spare flop, 9 nets, SIGNOFF PASS (run 46) | buffer pair 4 nets and spare flop 9 nets rerouted, SIGNOFF PASS each, setup +5.4 and +4.5 ps | buffer pair 4 nets and spare flop 9 nets rerouted, SIGNOFF PASS each | sign-off with the ECO configuration (run 46) |
| Hand-off views | LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS | committed in `views/`, equal to the build | committed in `views/1200/`, equal to the build | committed in `views/compact/`, named `bpc_channel_compact`, equal to the build | `make views`, own views check, sign-off rebuilt |
| Four-state after reset | no unknown control output; known dose data after a calibration load, swap and frame start; `BLANK` 0 and `REV` 1 | none unknown; 2,048 of 2,048 frame beats known | the same | the same | own reset run |
| Reset assertion | synchronous logic sees no asynchronous edge | only the two plain flops behind each synchronizer | the same | the same | own reset assertion check |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, pipeline, memories and their clock gates, clocks, floorplan, budgets, speed grades, spare cells, the metal-only ECO, channel blanking and the compact derivative |
| `doc/interface.rst` | ports, register map, revisions, blanking, handshakes, resets |
| `doc/design_review.rst` | review findings and the runs that cover them: P1 to P3 for revision 2, C1 to C3 for the compact derivative, Q1 and Q2 from the review of release 2.0, T1 to T3 and L1 to L5 for release 2.2, U1 to U3 and H1 to H3 for release 2.3 |
| `doc/integration.rst` | for chip integration: views and their names, placement, power in the stream and idle with the split, clocks, port budgets, resets, test, the grade, the compact derivative, spare cells |
| `flow/spare_plan.txt`, `flow/spare_plan_compact.txt` | the spare plans of the released levels and of the derivative, written by `scripts/spare_plan.py` (`make spare-plan`, `make GRADE=compact spare-plan`) |
| `eco/` | the rehearsal patches and the hashes of the three levels' bases (`make eco-hash-commit`) |
| `views/` | committed abstract, timing models, SDC of each mode and scan chain description of the 1.0 GHz block, generated by `make views-commit`; the 1.2 GHz grade's in `views/1200/`; the derivative's, named `bpc_channel_compact`, with its layout picture in `views/compact/` |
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
changed) and build folder (`build/1200/`). `GRADE=compact` builds the
compact derivative in the same way, with `flow/settings_compact.tcl`,
`signoff/bpc_channel_compact.toml`, `build/compact/design.json` (the RTL
define, the second SRAM master and the 128-word wrapper added) and
`build/compact/`; its hand-off views come out as `bpc_channel_compact.*`.

| Command | Result |
|---|---|
| `make` | the layout to GDS, hand-off views, layout picture and the project's own checks |
| `make signoff` / `make release` | everything above, then the sign-off command with the grade's configuration, with the release bars for `release` |
| `make base` | the routed layout, held to the committed base hash |
| `make eco ECO_PATCH=eco/NAME.patch` | a metal-only patch that keeps the function, on the checked base, into `build/eco/NAME/`; `make eco-signoff ECO_PATCH=...` judges it with the grade's `_eco` configuration |
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` / `make check-cases` | regenerate the test cases from the model, or check that they are current |
| `make check-stream-window` | the throughput window holds a transfer and a beat in every cycle of the final netlist's workload run |
| `make report-power-split`, `make report-power-windows` | the workload power at TT by clock network, hold buffers, registers, each unit's logic and SRAMs, over the whole run and in the throughput and load windows, with each SRAM's accesses; `FINAL_LAYOUT` points them at another build's final layout and `CHECKS` at another report folder |
| `make report-macro-hold`, `make check-hold-buffers` | every hold buffer by class at FF (along the SRAM inputs' worst hold paths, scan stitches, ports, other register paths), which the check holds to the level's limits; `HOLD_CHAIN_DEF` and `HOLD_CHAIN_SPEF` point them at another build |
| `make report-hold-chains` | each SRAM input's worst hold path at FF with its hold buffers, launch and capture arrivals and slack without the chain, by macro and input class; `HOLD_CHAIN_DEF` and `HOLD_CHAIN_SPEF` point it at another build |
| `make check-sram-lead` | each SRAM clock's lead over its own launch registers at FF against the level's need in `flow/sram_lead_plan.txt`, with the hold chain reports; `HOLD_CHAIN_DEF` and `HOLD_CHAIN_SPEF` point it at another build |
| `make sram-lead-plan` / `make check-sram-lead-plan` | write the clock lead plan of all three levels from release 2.2's hold chain reports in `runs/excerpts/`, or check that the committed plan equals it |
| `make report-sram-setup` | setup at SS into each SRAM's inputs by class, into its clock gate's enable and from its read data, with its clock's arrival; `SRAM_SETUP_DEF` and `SRAM_SETUP_SPEF` point it at another build |
| `make views` / `make check-views` | the hand-off views into `build/checks/views/`, and their check |
| `make GRADE=compact check-view-library` | the 1.0 GHz block's abstract and timing models beside the compact derivative's in one library, with no name read twice |
| `make report-paths` | worst paths of each mode and the watched paths into `build/checks/paths/` |
| `make report-budget` | every setup endpoint under `BUDGET_LIMIT_PS` at the grade's period, by path class and unit |
| `make check-grade-design` | the grade's design description equals `design.json` but for the core period |
| `make check-compact-design` | the compact derivative's design description equals `design.json` but for its RTL define, SRAM masters and the 128-word wrapper |
| `make GRADE=compact flow-route-trial` | global route of the tree stage's database, to judge a floorplan: overflow, the tightest cells and timing on the estimate |
| `make check-spares` | the spare report: spares against their plan, reach, and the spares at the dose outputs |
| `make report-leakage` | leakage of the final netlist by flavor at TT and SS |
| `make ci`, `make GRADE=1200 ci-grade`, `make GRADE=compact ci-grade` | what CI runs (see Testing) |

## Testing

CI runs `.ci/run`, which calls `make ci`, `make GRADE=1200 ci-grade` and
`make GRADE=compact ci-grade`, and prints its time. `make ci` covers the 1.0 GHz block: the model's cases are
current; the grade's design description equals `design.json` but for the
period, and the compact derivative's but for its RTL define and SRAM
masters; the sign-off command's lock, design, bench, coverage and mutant
checks; the flow through global placement; the equivalence check of the
placed netlist against the RTL; the floorplan and scan target check; the
reset assertion check of the synthesized netlist; and `signoff run --early`
on the placed DEF. `make GRADE=1200 ci-grade` runs the same flow steps,
equivalence and early check for the grade, and the sign-off command's lock,
design and bench checks with the grade's description, whose bench runs at
833 ps. `make GRADE=compact ci-grade` does the same for the compact
derivative, whose bench runs with its own description (the 128-word
wrapper and model). On release 2.2's commit CI passed in 957 s
(run 41), with the three release runs beside it.

The own checks are `make checks`: scan shift through every chain, the
four-state reset run with `INFO.REV` and `BLANK` after reset, the reset
assertion check, utilization and SLVT share, clock skew and insertion, the
floorplan and scan targets on the placed and the final layout, the spare
report, the base hash, the stream window check and the configurations'
power window against it (added after release 2.0), the power split over the
whole run and in the throughput window, the hold buffers ahead of the macro
inputs and their chains along each input's hold path (added in run 38),
each macro clock pin's arrival at SS and FF (added after release
2.0), the hand-off views, for the grade the abstract compare and its logic
leakage at SS (at most 223 uW; SLVT at most 11.2% in the utilization
check), and for the compact derivative its description check and the view
library check. The ECO stage is seen to stop on a fault patch in every
level (`check-eco-stop-failing`). Each
script that counts the SRAMs (the power grid and tree stages, the
constraints, the floorplan check, the SRAM setup, hold buffer, hold chain, spare and
leakage reports) is also run on a layout or netlist without the error
row's SRAM, and must stop. Each has been seen to fail on a
deliberately bad input (`make checks-failing`),
and so have the design description comparison and the placement
comparison. The clock tree stage also stops when a port register lies more
than 15 ps from its clock's mean arrival, or a macro clock pin's slew at TT
exceeds 60 ps. Flat timing across a hierarchy does not apply, since the
block is a single level.

## Open items

- The other classes of hold buffers (scan stitches, ports, other register
  paths) stand at 1,024, 1,164 and 1,134 against limits of 1,027, 1,193
  and 1,179 (run 46), so the 1.0 GHz block's margin is three buffers. With
  the SRAM inputs no longer narrow, the router's hold padding of endpoints
  that meet the 5 ps margin narrowly falls on other endpoints instead, and
  the count moved by up to 40 between trial builds that differed only in
  the SRAM branches (run 45).
- The SRAM clock branches that leave the tree at the clock port put their
  feed buffers on the `clk` pin's net, so the pin's capacitance rose from
  4.1 to 7.9 fF in the 1.0 GHz block, from 4.5 to 13.4 fF in the grade and
  from 3.9 to 5.2 fF in the derivative (TT views). The constraints model
  the pin's driver as a BUFx4, so each feed there also delays the whole
  register tree: the registers' mean early arrival at FF is 11.5 ps later
  than in release 2.2 in the grade (6.7 ps in the 1.0 GHz block, 2.4 ps in
  the derivative; hold chain reports), which narrows the grade's
  `dose_ready` window (integration notes, section Clocks).
- Each SRAM's lead at FF rests on the SRAM view's typical-only hold time,
  and the need was planned by moving each SRAM clock alone on release
  2.2's paths; the tree stage reads the clock lead 7 to 12 ps above the routed
  layout's and keeps a 10 ps guard for it. The 1.2 GHz grade's `u_bank0`
  leads by 2.9 ps over its need, the 1.0 GHz block's by 6.2 ps.
- The port register skew is 8.3 ps in the 1.0 GHz block, 12.3 ps in the
  grade and 16.7 ps in the derivative at sign-off (release 2.2: 18.9, 11.9
  and 18.1 ps), within 5% of the period. The tree stage holds the port
  registers to 15 ps with placement estimates, and routing and repair move
  them by several picoseconds more; nothing after the tree steers them.
- The throughput window's times are typed twice: in each released grade's
  sign-off configurations (`[power]`) or the derivative's locked limits,
  and in `tools/checks.mk`, whose copy `check-stream-window` holds to the
  sustained stream. `check-power-window` holds the configurations and the
  limits they include to that copy. The sign-off figures that the power
  split prints beside its own are typed in `tools/checks.mk` too, and are
  only printed.
- The own power split reads the flow's parasitics and lies 0.13 mW
  (0.16 mW in the grade, 0.13 mW in the derivative) above the sign-off
  command in the window; the cause was not traced. The derivative's limits
  fix its sign-off window, so its whole-run and idle figures exist only as
  the own split's. Its idle figure comes from the calibration load,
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
- The 1.0 GHz block's setup margin (+29.4 ps) rests on the deconvolution's
  product stage, and it moves by several picoseconds from layout to layout.
- The grade's setup margin is +5.4 ps at sign-off (release 2.2: +5.8 ps),
  by design of the leakage recovery, which takes every path down to the
  5 ps setup margin in the flow's timer where a cell can give up SLVT. It
  rests on `cov_valid` into the calibration store's read select, whose
  budget counts from a reference register that the flow's timer and
  sign-off each pick for themselves, and on `dose_ready` into `ready_q`
  (+6.1 ps in the layout tool on sign-off's parasitics, hold +5.6 ps).
- The grade keeps 872 SLVT logic cells (86.5 uW of its 162.8 uW at SS;
  release 2.2: 1,266, 115.5 uW), on the kernel products' paths, in the
  dose interface, which keeps SLVT by design, and 52 clock gates
  (20.3 uW), which the tree stage's repair sized and the recovery leaves
  alone because the tree was balanced with them (run 44). Putting the
  products' partial sums in carry-save form would free most of the product
  cells; that RTL change waits for a later revision. Barring SLVT from the
  clock gates at the tree stage made the tree builder build a deeper tree,
  and returning them to LVT after the tree cost 57 hold buffers on
  register paths and most of `dose_ready`'s hold (run 45, finding U3), so
  they stay.
- The grade's dose outputs reach their 18 ps because the flow's repairs
  time them 13 ps (18 ps less the setup margin) further in than their
  budget; sign-off times the real budget and reads more (+24.4 ps on
  sign-off's parasitics, release 2.2: +27.4 ps).
- The grade's leakage check reads the logic cells (the same figure as
  release 2.0's 422.6 uW); with its spares the grade leaks 171.8 uW at SS,
  which also meets 223 uW. Both rest on the timer's state probabilities.
- The grade's load-window and whole-run power were measured by the own
  power split only (23.579 and 26.115 mW with the allowance; release 2.2:
  23.482 and 26.031 mW, run 44); its sign-off configuration judges the
  throughput window only.
- The compact derivative's setup margin is +25.3 ps at sign-off, on the
  same product stage, against the 1.0 GHz block's +29.4 ps. Its tree is
  bounded at 30 ps of skew to keep the window power under its goal; at
  20 ps it had +29.0 ps and drew 44.505 mW (run 35).
- The derivative's pins were scaled from the 1.0 GHz block's between the
  corner keep-outs and pushed two tracks apart where scaling packed them;
  no chip-level route to them was tried.
- The derivative's spare plan reaches its 550 spares by four grid modules
  added where the rows lie furthest from the grid, which no demand placed.
- The grade's recovery stage stops on a routing violation, seen on a
  layout with one cell moved by a site, and on a hold miss at FF, seen on
  an input with a hold chain bypassed (run 43). It checks hold only after
  all its changes, so a bad input costs the whole stage. Its twin cells are matched by name and
  outline, and the router's check after the changes stands for their pins.
- The ECO stage stops on negative setup slack at SS or hold slack at FF in
  its own timing, functional mode only (run 39). Its timer read a hold miss
  0.8 ps smaller than sign-off did on the derivative's first rehearsal
  (run 35), so the ECO sign-off still judges every result. Both a setup miss
  and a hold miss were provoked (runs 39 and 43). The 1.0 GHz block's rehearsals were signed off again
  on the current stage (run 39), the grade's on its new base (run 40).
- The SRAM count of seven is typed in the constraints, the Makefile and
  the flow settings.
- The locked testbench's file list takes every file in `rtl/`, so the
  released levels' bench also compiles the 128-word wrapper and model,
  which nothing there instantiates.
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
