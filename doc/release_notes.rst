Release notes
=============

Releases of the BPC rasterizer channel are named by their commit, and the
repository carries no tags. You rebuild a release from a clean checkout of
its commit with ``make release``, ``make GRADE=1200 release`` and, from
release 2.1 on, ``make GRADE=compact release``. A release is signed off
only when every level gives SIGNOFF PASS with the release bars. Each
section below gives what the release changed against the one before it,
its figures and the runs that made them. Figures marked * rest on the
SRAMs' typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 24 8

   * - Release
     - Commit
     - Content
     - Verdict with the release bars
     - Run
   * - 3.0.1
     - ``154c70d``
     - release 3.0's layouts with the testbench's fault sets in every SRAM
       model
     - SIGNOFF PASS, all three levels
     - 54
   * - 3.0
     - ``7e58af4``
     - revision 3, the memory built-in self-test, in all three levels
     - SIGNOFF PASS, all three levels
     - 51
   * - 2.3
     - ``59d4c5c``
     - all three levels rebuilt with each SRAM clock scheduled ahead of its
       launch registers
     - SIGNOFF PASS, all three levels
     - 47
   * - 2.2
     - ``8ef5c9b``
     - the 1.2 GHz grade rebuilt with its leakage recovered, beside release
       2.0's 1.0 GHz block and release 2.1's derivative
     - SIGNOFF PASS, all three levels
     - 41
   * - 2.1
     - ``6e76984``
     - the compact derivative beside release 2.0's two grades
     - SIGNOFF PASS, all three levels
     - 36
   * - 2.0
     - ``37bcd37``
     - revision 2, a full-mask build of both grades
     - SIGNOFF PASS
     - 32
   * - 1.3.1
     - ``d18986d``
     - release 1.3's layout, signed off with a twelve-run testbench
     - SIGNOFF PASS
     - 28
   * - 1.3
     - ``4dd844b``
     - revision 1 (``BLANK``, ``INFO.REV``) as a metal-only ECO on release
       1.2
     - SIGNOFF FAIL, on the design check's limit of twelve bench runs
     - 25
   * - 1.2
     - ``a0304a3``
     - both grades with spare cells and the metal-only ECO stage
     - SIGNOFF PASS
     - 22
   * - 1.1
     - ``a438336``
     - both grades
     - SIGNOFF PASS
     - 18
   * - 1.0
     - ``a98a6a3``
     - the 1.0 GHz block
     - SIGNOFF PASS
     - 14

After release 3.0.1
-------------------

The main branch after release 3.0.1 mends one fault of the register block:
a calibration access whose first step falls in the two ``clk`` cycles after
the memory test sets ``DONE`` is now refused with ``CAL_ERROR``, where it was
acknowledged and dropped by the still held calibration store. The ``registers``
run sweeps a calibration write and read across ``DONE`` in every level, and
the grade's repairs hold its inputs 8 ps further in than their budgets (4 ps
before). All three levels were laid out again and gave SIGNOFF PASS on the
main checkout's builds of ``095503a`` (run 55): power 43.776 / 48.127 /
44.047 mW*, setup +39.7 / +8.0 / +32.5 ps*, hold +4.8 / +1.4 / +4.4 ps*. It
is not a release until the release runs on clean checkouts are made.

The ``test=core_reset`` run then started from all ones under Verilator, and
each level's sign-off faults gained a calibration store that keeps its
swap-read flag through the core reset, which only a power-up state other
than zeros shows (run 56). The RTL is unchanged. On clean clones of
``5106527`` every level gave SIGNOFF PASS, 31 passed, with run 55's layouts
and figures.

Release 3.0.1
-------------

Release 3.0.1 is commit ``154c70d``. It keeps release 3.0's RTL, flow,
constraints and layouts, and signs them off with a stronger testbench.
Further mutant draws of the sign-off command (``--seed 2``, ``3`` and ``4``)
had passed their bars with survivors in the memory test, because only one
run planted an SRAM fault and only in ``u_cal1`` (run 53).

- The SRAM simulation models plant a fault set with ``+sram_fault_set=N``,
  which holds stuck cells and coupling faults in several macros, always in
  bits that the stream never reads. The reference model gives each set's
  report.
- The gaps run plants a coupling fault in each of the seven macros, first
  seen in ``u_error_row`` at element 4, and the second stalls run stuck
  cells on one word of three macros, so that the lowest index is the first
  miscompare. Both runs test the memories before their case, check the
  whole report and read back the shadow words that the faults leave.
- The runs that plant faults reset the core with the test idle after
  ``DONE`` and read ``MBIST`` as 0.
- The edges case holds raw offsets of 34, 36 and 48 in both axes, so each
  low offset bit alone must saturate (run 52).
- The interface description now says that ``dose_data`` keeps its value
  between advances and carries no defined value in the fill after a core
  reset or a test start.

On three clean checkouts, each with an empty build folder, all three levels
gave SIGNOFF PASS with the release bars, 31 checks passed, with their bases
equal to release 3.0's hashes and the 21 committed view files and three
pictures unchanged (run 54). Timing and the hold buffers are release 3.0's.
Power reads 0.002 mW more in every level (43.626 / 48.481 / 44.044 mW), from
the activity of the sign-off command's simulation, and the default mutant
draw catches 29 of 30 and 20 of 20, its survivor explained in run 53.

Release 3.0
-----------

Release 3.0 is revision 3 of the RTL, built in all three levels. It adds a
memory built-in self-test (MBIST) that writes and reads every word of all
seven SRAM macros at the core clock. Scan reaches the logic around the
macros but not their arrays, so without the test a stuck bit or a decoder
fault in a line bank, the error row or a calibration macro would pass
production test and show only as wrong doses. The test runs in the
functional mode, and no mode is added. Its layouts were signed off from the
main build in run 50, whose figures are given below, and the release runs
on three clean checkouts of commit ``7e58af4`` reproduced them and gave
SIGNOFF PASS with the release bars in all three levels (run 51).

What release 3.0 adds against 2.3:

- The register ``MBIST`` at ``0x008``, which a write of bit 0 starts and
  whose reads give ``RUNNING``, ``DONE``, ``PASS``, one ``FAIL`` bit for
  each macro and the first miscompare (macro, background, word address and
  element). ``INFO.REV`` reads 2. The interface description gives the
  fields and the outcomes in its section Memory built-in self-test.
- March C- with ten operations a word, one operation a ``clk`` cycle, run
  first on the solid background (all zeros and all ones) and then on the
  alternating one (``0x5555_5555_5555_5555`` and its inverse). Each read
  compares all 64 bits, the unused bits of every macro included. All seven
  macros run in parallel from one sequence of 2 x 10 x 256 = 5,120
  operations, and the derivative's 128-word error row takes only the
  operations on words 0 to 127.
- The test finds stuck-at cells, transition faults, the address-decoder
  faults that March C- covers and coupling faults between cells of
  different words. The alternating background adds faults between
  neighbouring bits of one word.
- One controller, ``bpc_mbist`` (``u_mbist``), in the ``clk`` domain, behind
  a clock gate of its own. Each SRAM wrapper gains a test select register,
  a stage that registers the controller's operation, a multiplexer in front
  of ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``, a compare with one
  fail register whose read data pass AND gates opened by the test select,
  and a clock gate for its test registers. Every test path is a
  single-cycle path with a register at both ends of the long wires.
- The test takes 5,125 ``clk`` cycles from ``RUNNING`` to ``DONE``,
  5,120 operations and five cycles of pipeline (5.1 us at 1.0 GHz, 4.3 us
  in the 1.2 GHz grade). While it runs, the flow control holds the pipeline
  as a core reset does and ``cov_ready`` is low.
- The test overwrites every word of all seven macros and leaves
  ``0x5555_5555_5555_5555`` in each word it tests. A start clears
  ``SWAP_PENDING`` and ``FRAME_PENDING`` and selects ``u_cal0``, so the
  calibration sets are lost and a calibration load and a swap are needed
  before doses are valid. ``BLANK``, ``CAL_ERROR``, the staging register
  and the register front end keep their state.
- ``u_mbist`` is placed near the centroid of the seven macros, and each
  wrapper's test logic beside its macro's pins. Every macro input now
  passes a multiplexer after its register, which adds to the setup path
  into the macro and to its bare hold slack, so the SRAM clock lead plan is
  made again from revision 3's first routed layouts.

The flow and the checks changed with it (runs 48 to 50):

- The SRAM clock lead plan was written again from revision 3's first final
  layouts (needs -9.8 to +11.4 ps, against -6.0 to +18.2 ps).
- Hold repair mends only the ends that miss its 5 ps margin, which cut the
  hold buffers from 1,048 / 1,167 / 1,157 to 424 / 432 / 394.
- Setup repair aims 10 ps past the period in the 1.0 GHz block and the
  derivative. The grade's tree is built with its skew free, and its repairs
  hold the input ports 4 ps further in than their budgets.
- The routed ECO resizes the buffers of a path that still misses hold at
  FF, where one more hold buffer would cost more setup than the path has.
- Each memory test clock gate is placed amid its registers, the wrappers'
  test registers beside their macros' pins and the controller at the free
  place nearest the centroid of the macros' pin edges.
- New own checks: the planted SRAM faults' reports
  (``check-mbist-faults``), the test's cells by part
  (``report-test-cells``), the compares' stillness in the stream
  (``check-compare-still``), and ``MBIST`` read as 0 after reset in the
  four-state run. The testbench is no longer locked and reads its cases
  from ``tests/cases``.

The targets of release 3.0 are given by level (1.0 GHz block / 1.2 GHz
grade / compact derivative):

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Target
     - Limit
     - Result
   * - Power in the throughput window at TT, with the 21 mW SRAM allowance
     - at most 44.346 / 49.071 / 44.315 mW
     - 43.624 / 48.479 / 44.042 mW*
   * - Setup slack at SS (func)
     - at least +24.4 / +3.5 / +20.3 ps, and 18 ps on the grade's dose
       outputs
     - +40.2 / +6.5 / +33.2 ps*, dose outputs +52.6 ps
   * - Hold slack at FF
     - met
     - +5.2 / +5.2 / +4.0 ps*
   * - Hold buffers along the SRAM inputs' worst hold paths at FF
     - at most 100 in each level
     - 12 / 11 / 3
   * - All other hold buffers
     - at most 1,106 / 1,257 / 1,225
     - 412 / 421 / 391
   * - SRAM clock lead over its launch registers at FF
     - at least its need
     - every SRAM, least margins 12.5 / 10.2 / 10.3 ps
   * - SRAM clock pin slew at TT
     - at most 60 ps
     - 20.3 ps in every level
   * - The grade's SLVT share and logic leakage at SS
     - at most 11.2% and 223 uW
     - 2.8%, 149.0 uW
   * - Port register skew
     - within 5% of the period
     - 11.5 / 13.1 / 11.8 ps
   * - Static IR drop
     - at most 3% per rail
     - 0.99 / 1.18 / 1.43%*
   * - Memory test cells in synthesis
     - at most 2,500
     - 1,922 / 1,919 / 1,918 by part
   * - Memory test time
     - at most 5,400 ``clk`` cycles
     - 5,125 cycles
   * - Verdict
     - SIGNOFF PASS with the release bars in all three levels
     - SIGNOFF PASS, 31 passed with the release bars, in all three levels (run 51)

Release 2.3
-----------

Release 2.3 is commit ``59d4c5c``. It schedules each SRAM's clock ahead of
the registers that launch into it, so that the SRAM inputs need no hold
buffers, and rebuilds the base layers of all three levels from their
netlists. Each SRAM's branch leaves the clock tree at the deepest net that
gives the clock lead over its launch registers that the specification asks
for, which is the clock port's net or a net near the root. The hold
buffers along the SRAM inputs' worst hold paths fell from 876, 1,173 and
937 to 24, 3 and 23, and the hold buffers in all from 1,854, 2,309 and
2,060 to 1,048, 1,167 and 1,157 (1.0 GHz block, 1.2 GHz grade, compact
derivative). RTL, function, outline, pins, macro places, clocks and limits
are release 2.2's, and the grade keeps its leakage recovery.

On three clean checkouts, each with an empty build folder, all three
levels gave SIGNOFF PASS with the release bars, 31 checks passed, lock and
record among them, and frozen, antenna and levels not applicable. Each base
equalled its new hash, the own checks passed, ``make -k checks-failing``
failed 50, 54 and 51 bad inputs as it should, and CI passed on a fourth
clean checkout in 590 s (run 47). Both ECO rehearsals of each level were
signed off on the new bases (run 46). The layouts are those of the flow of
``6554f35``.

What release 2.3 changes against 2.2:

- The tree stage (``flow/cts.tcl``) schedules each SRAM clock ahead of the
  registers that launch into it. It walks each SRAM's path from its nearest
  leaf-feeding buffer up to the clock port and hangs the branch on the
  deepest net at which the worst input keeps 15 ps of hold slack without a
  hold buffer and the clock lead exceeds the planned need by 10 ps. Above
  the leaf level a buffer beside the net's driver feeds a trunk to the
  gate, which stands beside the macro's own buffer. A trunk that falls
  short at the normal width is routed at twice the width and spacing. The
  trials are in run 45.
- The need per SRAM, planned from release 2.2's layouts
  (``flow/sram_lead_plan.txt``, ``make sram-lead-plan`` from the committed
  reports in ``runs/excerpts/``), and the own check that holds each SRAM's
  lead at FF to it (``make check-sram-lead``), which replaces the revision 1
  arrival rule and ``make report-macro-clocks`` (run 42).
- Hold buffers counted by class (SRAM inputs along each input's worst hold
  path, once a buffer, scan stitches, ports and other register paths) in
  ``make report-macro-hold``, which counted at the pin before, and held to
  the level's limits by ``make check-hold-buffers`` (run 42). The own power
  split gives the hold buffers a row of their own (run 44).
- The stops on a hold miss in the ECO stage and in the grade's recovery
  stage are seen failing in ``checks-failing``
  (``check-eco-hold-stop-failing``, ``check-recover-hold-failing``, run 43).
- All three levels built anew from their netlists, with pins and macro
  places as released. All three have new base hashes
  (``eco/base_*.sha256``), so releases 2.2 and earlier are rebuilt from
  their own commits, whose hash files they carry. The views were written
  again (abstracts unchanged) and the three layout pictures drawn again.

Figures of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

The figures are release 2.3's, from run 46 (whose layouts the release runs
rebuilt equal to their hashes) and runs 42 and 44, with release 2.2's in
parentheses where both are given. Rows that name another run keep that
run's figures.

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 18 18 12

   * - Target
     - Limit
     - 1.0 GHz block
     - 1.2 GHz grade
     - Compact derivative
     - Source
   * - Clock
     - 1.0 GHz, or 833 ps for the grade, at SS, 0.63 V, 100 C
     - met
     - met
     - met
     - sign-off slack
   * - Setup slack, SS (func)
     - >= 0 with 30 ps uncertainty, 5% OCV; at least +26.8 / +3.5 / +17.9 ps (release 2.3); dose outputs at least 18 ps
     - +29.4 ps* on the product stage (release 2.2: +31.8)
     - +5.4 ps* on ``cov_valid``, ``dose_ready`` +6.1 ps, dose outputs +24.4 ps (+5.8, +27.4)
     - +25.3 ps* on the product stage (+22.9)
     - sign-off slack; dose outputs and ``dose_ready`` in the layout tool on sign-off's parasitics
   * - Hold slack, SS/TT/FF
     - >= 0 with 8 ps uncertainty
     - +9.7 ps at FF* (+10.2)
     - +5.6 ps at FF* on ``dose_ready`` (+7.5)
     - +9.0 ps at FF* (+9.3)
     - sign-off slack
   * - Shift mode (100 MHz)
     - setup and hold met
     - +780 ps / +9.7 ps
     - +619 ps / +7.6 ps
     - +769 ps / +9.0 ps
     - sign-off slack
   * - Port budgets
     - 450 / 650 ps / 4 ns from the mean arrival
     - met
     - met
     - met
     - sign-off sdc, slack
   * - Port register skew
     - within 5% of the period of the mean (50 / 41.7 ps)
     - 8.3 ps (release 2.2: 18.9); the flow holds 15 ps at the tree
     - 12.3 ps (11.9)
     - 16.7 ps (18.1)
     - sign-off clocks, clock tree stage
   * - Clock skew, insertion (clk)
     - none stated
     - 19.7 ps, 247 ps (27.1, 231)
     - 19.9 ps, 256 ps (19.1, 231)
     - 29.4 ps, 263 ps (30.9, 257; tree bounded at 30 ps)
     - sign-off clocks
   * - Clock slew at TT
     - 60 ps
     - 28.7 ps (28.7)
     - 32.4 ps (31.7)
     - 31.1 ps (31.7)
     - sign-off clocks
   * - Macro clock pin slew at TT
     - 60 ps
     - 20.3 ps on all seven
     - 20.3 ps on all seven
     - 20.3 ps on all seven
     - route stage
   * - SRAM clock lead over its launch registers, FF
     - at least the need planned from release 2.2 (``flow/sram_lead_plan.txt``)
     - 10.5 to 32.8 ps against needs of -4.3 to +16.7 ps, at least 6.2 ps over (release 2.2: 19.6 to 45.5 ps short)
     - 19.1 to 40.1 ps against +8.4 to +18.2 ps, at least 2.9 ps over (release 2.2: 38.7 to 47.7 ps short)
     - 6.6 to 39.3 ps against -6.0 to +10.3 ps, at least 9.9 ps over (release 2.2: 22.5 to 44.2 ps short)
     - ``make check-sram-lead`` (runs 42 and 46)
   * - Macro gate enable, SS
     - a full cycle from its register
     - 440 to 599 ps of slack (release 2.2: 455 to 667)
     - 200 to 347 ps (release 2.2: 288 to 429)
     - 396 to 589 ps (release 2.2: 482 to 634)
     - route stage
   * - Hold buffers along the SRAM inputs' worst hold paths at FF, once a buffer
     - at most 100 in each level
     - 24 (release 2.2: 876)
     - 3 (1,173)
     - 23 (937)
     - ``make check-hold-buffers`` (runs 42 and 46)
   * - All other hold buffers (scan stitches, ports, other register paths)
     - at most 1,027 / 1,193 / 1,179 (release 2.2's plus 5%)
     - 1,024: 710, 206, 108 (978: 699, 185, 94)
     - 1,164: 812, 229, 123 (1,136: 790, 211, 135)
     - 1,134: 794, 193, 147 (1,123: 778, 191, 154)
     - ``make check-hold-buffers``
   * - Hold buffers in all
     - at most 1,127 / 1,293 / 1,279
     - 1,048 (1,854)
     - 1,167 (2,309), all RVT
     - 1,157 (2,060)
     - ``make check-hold-buffers``
   * - Power in the throughput window
     - 8.0 / 9.5 mW below revision 1's; release 2.3 at most 44.154 / 48.861 / 44.163 mW (release 2.2's plus 0.5%); the configurations' goals
     - 43.907 mW* (43.934; goal at most 45.786)
     - 48.585 mW* (48.618; goal at most 52.193)
     - 43.876 mW* (43.943; goal at most 44.4)
     - sign-off power and goals
   * - Throughput
     - 10 pixels a cycle (one per lane)
     - 10 pixels a cycle
     - 10 pixels a cycle
     - 10 pixels a cycle
     - bench ``test=workload``, sign-off goals
   * - Pixel rate
     - 12.0 Gpixel/s for the grade
     - 10.0 Gpixel/s
     - 12.0 Gpixel/s
     - 10.0 Gpixel/s
     - sign-off goals
   * - Stalled run
     - bit-identical, no beat after t+2
     - passes
     - passes
     - passes
     - bench ``test=stalls`` (2 seeds)
   * - Cells
     - 25,000 planned (first estimate 50,000); at most 37,500
     - 23,910 synthesized, 27,310 placed
     - 24,601 synthesized, 27,939 placed
     - 23,976 synthesized, 27,199 placed
     - sign-off size, own utilization check
   * - Spare cells
     - about 2% of placed cells, 550 to 600
     - 592 (2.2%) and 54 tie cells, all free
     - the same (2.2% of 27,293 placed)
     - 556 (2.1%) and 50 tie cells, all free
     - own spare report
   * - Spare reach
     - each grid kind within 20 um of every row point
     - 18.0 um at most
     - 18.7 um at most
     - 18.5 um at most
     - own spare report
   * - Spares at the dose outputs
     - 40 each of NAND2, NOR2, XOR2, INV within 20 um
     - 42, 42, 42, 44; each register its own
     - the same, SLVT
     - 42, 43, 42, 46
     - own spare report
   * - Outline
     - 2:1, long edges north and south, frozen
     - 190.08 x 95.04 um
     - the same
     - 172.8 x 86.4 um, held from its first layout
     - floorplan
   * - Die area
     - 18,065 to 18,066 um2; the derivative's slot 14,929 to 14,931 um2
     - 18,065.2 um2
     - 18,065.2 um2
     - 14,930 um2, width over height 2.0
     - sign-off goals
   * - Pins, macro places
     - revision 1's
     - copied from the committed abstract; macros at revision 1's places
     - the same
     - the 1.0 GHz block's edges and order, scaled to the slot, then copied from its own committed abstract; macros as the plan's section Compact derivative
     - floorplan, rebuilt abstract equal to the committed one
   * - Utilization
     - 54% starting figure; 64% for the derivative's slot
     - 54.4% final
     - 54.9% final
     - 63.8% final
     - own utilization check
   * - Routing layers
     - signals M1-M7, power M8-M9
     - signals M2-M7
     - signals M2-M7
     - signals M2-M7
     - sign-off routing
   * - SLVT share
     - at most 28% of cells; the grade at most 11.2%
     - 0%
     - 3.7% (1,040 cells; release 2.2: 4.9%)
     - 0%
     - own utilization check
   * - Static IR drop
     - at most 3% per rail, SRAMs at 3 mW
     - 1.00% (6.98 mV)*, pessimistic
     - 1.14% (8.0 mV)*, pessimistic
     - 1.43% (10.0 mV)*
     - sign-off ir
   * - Cell leakage, TT / SS
     - the grade's logic at most 223 uW at SS; otherwise set by the chip's budget
     - 99.1 uW at SS (TT not measured again; release 2.0: 9.2 / 99.1)
     - 162.8 uW at SS, SLVT 86.5 uW (release 2.2: 188.8, SLVT 115.5); TT not measured again
     - 8.7 / 94.7 uW (run 35; not measured again)
     - own leakage report (runs 32, 40 and 46)
   * - DRC, LVS
     - no class beyond a stock block's
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - sign-off drc, lvs
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - sign-off routing
   * - Equivalence
     - netlist equal to RTL
     - final netlist equal to the synthesized one; RTL check passed
     - the same
     - the same
     - sign-off equiv, rtl; equivalence check in CI
   * - Blanking and ``REV``
     - interface specification, section Blanking
     - the blank part of ``test=swap_boundary,then=blank`` passes (2,340 beats blanked); ``INFO`` reads ``0x0001150a``
     - passes (2,355 beats blanked)
     - passes (2,340 beats blanked)
     - bench, sign-off goals, own four-state run
   * - Planted faults
     - R1, B2, P3 and the 128-word model's caught
     - 5 of 5
     - 5 of 5
     - 6 of 6, with the 128-word model's
     - sign-off faults
   * - Coverage
     - 90% lines and branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - sign-off coverage
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - sign-off mutants
   * - Gate-level simulation
     - synthesized and final netlists, random starts and all ones
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - sign-off gatesim
   * - Scan
     - 8 chains, 7 on clk, 1 on rclk
     - 7 x 678-679 and 85 flops, all shift; 48 spare flops off the chains
     - the same
     - the same; 44 spare flops off the chains
     - own scan shift run, final scan check
   * - ECO base
     - rebuilt base equal to the committed hash
     - equal (new hash of release 2.3)
     - equal (new hash)
     - equal (new hash)
     - own base hash check
   * - ECO rehearsal
     - frozen base layers, pins, outline; full sign-off
     - on release 2.3's base: two inverters, 4 nets rerouted, SIGNOFF PASS; with a spare flop, 9 nets, SIGNOFF PASS (run 46)
     - buffer pair 4 nets and spare flop 9 nets rerouted, SIGNOFF PASS each, setup +5.4 and +4.5 ps
     - buffer pair 4 nets and spare flop 9 nets rerouted, SIGNOFF PASS each
     - sign-off with the ECO configuration (run 46)
   * - Hand-off views
     - LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS
     - committed in ``views/``, equal to the build
     - committed in ``views/1200/``, equal to the build
     - committed in ``views/compact/``, named ``bpc_channel_compact``, equal to the build
     - ``make views``, own views check, sign-off rebuilt
   * - Four-state after reset
     - no unknown control output; known dose data after a calibration load, swap and frame start; ``BLANK`` 0 and ``REV`` 1
     - none unknown; 2,048 of 2,048 frame beats known
     - the same
     - the same
     - own reset run
   * - Reset assertion
     - synchronous logic sees no asynchronous edge
     - only the two plain flops behind each synchronizer
     - the same
     - the same
     - own reset assertion check

Power of release 2.3 beside release 2.2, with the own power split's clock
network and hold buffer rows (Liberty power at TT without the SRAM
allowance, run 44):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Release 2.3 (release 2.2)
     - 1.0 GHz block
     - 1.2 GHz grade
     - compact derivative
   * - throughput window, sign-off power check
     - 43.907 mW* (43.934, target at most 44.154)
     - 48.585 mW* (48.618, target at most 48.861)
     - 43.876 mW* (43.943, target at most 44.163)
   * - clock network in the window, own split
     - 3.138 mW, 13.6% (3.068, 13.3%)
     - 3.894 mW, 14.0% (3.814, 13.7%)
     - 3.108 mW, 13.5% (3.048, 13.2%)
   * - hold buffers in the window, own split
     - 0.107 mW, 0.46% (0.226, 0.98%)
     - 0.146 mW, 0.53% (0.384, 1.38%)
     - 0.129 mW, 0.56% (0.251, 1.09%)
   * - whole workload run, own split with the allowance
     - not run
     - 26.115 mW* (26.031)
     - not run
   * - calibration load window, own split with the allowance
     - not run
     - 23.579 mW* (23.482)
     - not run

The clock network draws more because of the SRAM branches' feed buffers
and trunks (0.073 to 0.095 mW). The grade's load window rose by 0.097 mW.
Of that, the clock network took 0.085 mW, about what it rose in the
throughput window, and the hold buffers 0.018 mW, nearly all in the
coverage input's port buffers (0.029 against 0.010 mW), whose higher draw
in that window was not traced further (rows of the two splits in run 44's
excerpts).

Runs: 42 (the clock lead plan and the hold buffer classes), 43 (the hold
stops on bad inputs), 44 (the power split), 45 (the tree stage's trials),
46 (the three layouts signed off in full, with the ECO rehearsals) and 47
(the release).

Release 2.2
-----------

Release 2.2 is commit ``8ef5c9b``. It rebuilds the 1.2 GHz grade with SLVT
cells only where setup needs them, beside release 2.0's 1.0 GHz block and
release 2.1's compact derivative. On three clean checkouts all three
levels gave SIGNOFF PASS with the release bars, 31 checks passed, lock and
record among them (run 41). The 1.0 GHz block rebuilt equal to release
2.0's base hash, the derivative to release 2.1's and the grade to its new
hash. ``make checks-failing`` failed 43, 45 and 44 bad inputs as it should,
and CI passed on a fourth clean checkout in 957 s, with the four jobs side
by side.

What release 2.2 changes against 2.1:

- The grade's flow (``flow/settings_1200.tcl``) takes a setup margin of
  5 ps in every repair and in the recovery and a hold margin of 5 ps (was
  10). It puts the dose interface in SLVT from the place stage on, with the
  dose outputs repaired to 18 ps of setup slack, and adds the leakage
  recovery stage (``flow/recover.tcl``, ``make GRADE=1200 flow-recover``),
  which the final stage reads (``FINAL_SOURCE``). Hold repair bars SLVT in
  every level. Run 37 found the cause of release 2.0's share, and run 40
  has three attempts and the released layout.
- New own checks hold the grade's logic leakage at SS to at most 223 uW
  (``make GRADE=1200 check-leakage``) and its SLVT share to at most 11.2%
  (``check-utilization``), and each fails on release 2.0's layout. The SLVT
  census (``make report-slvt``, run 37) and the hold chain trace (``make
  report-hold-chains``, run 38) were added.
- The ECO stage stops on a negative setup slack at SS or hold slack at FF
  in its own timing, with the figure, and leaves no database. A fault patch
  shows it (``check-eco-stop-failing``, run 39). The 1.0 GHz block's
  rehearsals were signed off again on it (run 39), the grade's on its new
  base (run 40).
- A new grade base hash (``eco/base_1200.sha256``), views in
  ``views/1200/`` (abstract unchanged) and layout picture. Release 2.1 and
  earlier are rebuilt from their own commits, whose hash files they carry.
- The constraints name the dose output budget once
  (``dose_output_budget``), with the same constraint, and the path report
  watches the dose outputs and ``dose_ready``'s path.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (run 41)
     - 1.0 GHz block
     - 1.2 GHz grade
     - compact derivative
   * - power in the throughput window
     - 43.934 mW*
     - 48.618 mW*
     - 43.943 mW*
   * - goal on that power
     - at most 45.786 mW
     - at most 52.193 mW
     - at most 44.4 mW
   * - setup slack at SS
     - +31.8 ps*
     - +5.8 ps*
     - +22.9 ps*
   * - hold slack at FF
     - +10.2 ps*
     - +7.5 ps*
     - +9.3 ps*
   * - die area
     - 18,065 um2
     - 18,065 um2
     - 14,930 um2
   * - synthesized cells
     - 23,910
     - 24,601
     - 23,976

The 1.0 GHz block's and the derivative's figures equal releases 2.0's and
2.1's. Against release 2.0's grade, the grade draws 0.804 mW less in the
window (target at most 49.92 mW), with setup at +5.8 ps (target at least
+3.5 ps). Its leakage check read 188.75 uW of logic leakage at SS and its
utilization check 4.9% SLVT.

Runs: 37 (the SLVT census), 38 (the hold chains ahead of the SRAM inputs),
39 (the ECO stage's stop and rehearsals), 40 (the grade's leakage
recovery) and 41 (the release).

Release 2.1
-----------

Release 2.1 is commit ``6e76984``. It adds the compact derivative beside
release 2.0's two grades. On three clean checkouts all three levels gave
SIGNOFF PASS with the release bars, 31 checks passed, lock and record
among them (run 36). The 1.0 GHz block and the grade rebuilt equal to
their release 2.0 hashes and the derivative to its own.
``make checks-failing`` failed 39, 39 and 40 bad inputs as it should, and
CI passed on a fourth clean checkout in 785 s.

What release 2.1 changes against 2.0:

- The compact derivative (``make GRADE=compact``, ``build/compact/``,
  ``signoff/bpc_channel_compact.toml`` and its ``_eco`` configuration,
  locked limits ``signoff/bpc_channel_compact.limits.toml``). Its design
  description is written from ``design.json`` with the define
  ``BPC_ERROR_ROW_128X64``, the master ``fakeram7_128x64`` and the wrapper
  ``rtl/bpc_sram_128x64.v`` added, and held to it by ``make
  check-compact-design``.
- The line buffer instantiates the 128-word wrapper as ``u_error_row`` when
  that define is set. The wrapper has its own clock gate, and
  ``rtl/fakeram7_128x64_model.v`` gives the kit's macro the behaviour of
  the 256-word model. A write that ORs into the old word is planted in it
  and fails the testbench. Without the define the sources elaborate as
  before.
- The constraints, power grid, floorplan, tree stage and every own check
  that lists macros find the SRAMs by class and stop unless they find
  seven (review finding C1). The floorplan reads each macro's size from its
  own master, and can carry a larger abstract's pins to a new die, edge by
  edge and in order.
- The derivative's floorplan (run 34), its tree bounded at 30 ps of skew,
  its spare plan filled up to 550 spares, its base hash, and its views in
  ``views/compact/`` under the cell name ``bpc_channel_compact`` (C3), with
  a check that reads them beside the 1.0 GHz block's into one library.
- The ECO stage keeps each scan chain's first flop first when it splices a
  spare flop in (run 35). The released grades' rehearsal flops join the
  middle of their chain, as before.
- CI runs the derivative's description check, lock, design and bench with
  its description, its flow through placement, the equivalence check and
  the early check, and prints its time.
- Worst-path excerpts of release 2.0's layouts (run 33) and of the
  derivative's (run 35).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (run 36)
     - 1.0 GHz block
     - 1.2 GHz grade
     - compact derivative
   * - power in the throughput window
     - 43.934 mW*
     - 49.422 mW*
     - 43.943 mW*
   * - goal on that power
     - at most 45.786 mW
     - at most 52.193 mW
     - at most 44.4 mW
   * - setup slack at SS
     - +31.8 ps*
     - +16.2 ps*
     - +22.9 ps*
   * - hold slack at FF
     - +10.2 ps*
     - +9.3 ps*
     - +9.3 ps*
   * - die area
     - 18,065 um2
     - 18,065 um2
     - 14,930 um2
   * - synthesized cells
     - 23,910
     - 24,601
     - 23,976

The released levels' figures equal release 2.0's. The derivative's are
those of its sign-off in run 35, whose tree was bounded at 30 ps of skew to
keep the window power under its goal.

Runs: 34 (the derivative's floorplans), 35 (its sign-off, window power and
spares) and 36 (the release).

Release 2.0
-----------

Release 2.0 (commit ``37bcd37``) is revision 2 of both grades, a full-mask
build with each SRAM's clock gated by its enable and the power items that
came with it. On two clean checkouts both grades gave SIGNOFF PASS with the
release bars, 31 checks passed, lock and record among them (run 32). Their
layouts equal run 30's. ``make checks-failing`` failed 20 of 20 bad inputs
in each grade, and CI passed on a third clean checkout in 830 s.

What release 2.0 changes against 1.3.1:

- Revision 1 is in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``. Its
  patches, its ECO configurations and the build of release 1.2's base are
  gone. The testbench and its cases are the locked twelve-run testbench,
  which reads its cases from ``build/eco/blank/source/tests/cases``, a link
  that make sets to ``tests/cases``.
- Each SRAM's clock passes through its own gate, enabled by the register
  that drives its ``ce_in`` and opened by ``scan_en`` in shift. The read
  hold registers are gone, and read data hold until the macro's next clock
  edge (specification, section Memories).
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
  from the committed abstract. The abstract is unchanged, and the timing
  models, SDC views and scan description were written again.
- Power is judged in the throughput window (``[power]`` ``from_ns`` and
  ``to_ns``), with a goal on ``power_mw`` in each grade. New own checks are
  the stream window check, the power split in the window with each SRAM's
  accesses, and the hold buffers ahead of the macro inputs.
- The planted fault ``macro_gate_open`` (every macro gate stuck open) joins
  the three of revision 1 and the model fault of R1.
- ``INFO`` stays ``0x0001150a``, because ``REV`` counts revisions of the
  register map and function, which revision 2 does not change.
- Revision 2's RTL is not proved equal to revision 1's, since the hold
  registers and the calibration delay differ. The locked testbench and its
  cases are the evidence that the function is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 32)
     - 1.0 GHz block
     - 1.2 GHz grade
   * - power in the throughput window
     - 43.934 mW*
     - 49.422 mW*
   * - goal on that power
     - at most 45.786 mW
     - at most 52.193 mW
   * - setup slack at SS
     - +31.8 ps*
     - +16.2 ps*
   * - hold slack at FF
     - +10.2 ps*
     - +9.3 ps*
   * - blanked beats
     - 2,340
     - 2,355
   * - pixel rate
     - 10 pixels a cycle
     - 12.005 Gpixel/s
   * - synthesized cells
     - 23,910
     - 24,601
   * - cell area
     - 4,236.5 um2
     - 4,412.0 um2
   * - planted faults caught
     - 5 of 5
     - 5 of 5

Power in the throughput window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases up to 1.3.1 gave 43.4 mW and 48.0 mW from the sign-off command's
power check over the whole workload run. That run loads 256 calibration
words in 512 register writes at 100 MHz before its 4,096 transfers, and
the load takes 87% of the run (89% in the grade), so that figure mostly
averaged an idle stream. From release 2.0 power is judged in the
workload's throughput window, from beat 256 to beat 2,304, where every
cycle carries a transfer and a beat (``make check-stream-window``). The
figures below are at TT with the SRAM allowance of 21 mW:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Window, sign-off power check
     - 1.0 GHz, revision 1
     - 1.0 GHz, revision 2
     - 1.2 GHz, revision 1
     - 1.2 GHz, release 2.0
     - 1.2 GHz, release 2.2
     - compact derivative
   * - throughput window
     - 53.786 mW*
     - 43.934 mW* (goal at most 45.786)
     - 61.693 mW*
     - 49.422 mW* (goal at most 52.193)
     - 48.618 mW* (goal at most 52.193, target at most 49.92)
     - 43.943 mW* (goal at most 44.4)
   * - whole workload run
     - 43.371 mW*
     - 25.591 mW*
     - 48.034 mW*
     - 26.318 mW*
     - not run
     - 25.547 mW*, own power split
   * - calibration load (stream idle)
     - 41.902 mW*
     - 23.132 mW*
     - 46.424 mW*
     - 23.729 mW*
     - not run
     - 23.064 mW*, own power split

Revision 1's figures are release 1.3.1's (run 29). Revision 2's come from
runs 30 and 31, release 2.2's grade from run 40 and the derivative's from
run 35. The derivative's limits fix its power window, so its whole-run and
idle figures are the own power split's, which reads 0.13 mW above the
sign-off command in the stream window. The saving in the window is
9.85 mW at 1.0 GHz and 12.27 mW in release 2.0's grade (13.08 mW in
release 2.2's), against goals of 8.0 mW and 9.5 mW.

Runs: 29 (the power baseline of release 1.3.1), 30 (revision 2's layouts),
31 (the rehearsals and the power items' saving), 32 (the release) and 33
(release 2.0's worst paths).

Release 1.3.1
-------------

Release 1.3.1 (commit ``d18986d``) is revision 1 of both grades, with
release 1.3's layout and a testbench of twelve runs, which plays the blank
scenario as the second part of ``+test=swap_boundary +then=blank``. Both
grades gave SIGNOFF PASS with the release bars, 32 checks passed, with
lock, design (twelve bench runs), faults (4 of 4) and frozen (0 changes to
the base layers, pins and outline) among them (run 28). The ECO's DEF,
netlist, SPEF and GDS of each grade equalled release 1.3's, and 27 bad
inputs of ``make checks-failing`` failed as they should in each grade. CI
passed in 464 s on ``5a9d1da``, the commit that records the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 28)
     - 1.0 GHz block
     - 1.2 GHz grade
   * - setup slack at SS
     - +28.8 ps
     - +3.46 ps
   * - hold slack at FF
     - +10.2 ps
     - +8.86 ps
   * - power over the whole workload run at TT
     - 43.37 mW*
     - 48.03 mW*
   * - blanked beats
     - 2,340
     - 2,355
   * - pixels a cycle
     - 10
     - 10
   * - synthesized cells
     - 24,621
     - 25,157

Runs: 26 (the bench within twelve runs), 27 (the candidate) and 28 (the
release).

Release 1.3
-----------

Release 1.3 (commit ``4dd844b``) is revision 1 of both grades, which adds
the ``BLANK`` register at ``0x003`` and reads ``INFO.REV`` as 1, made as a
metal-only ECO on release 1.2's base layers. Both grades gave SIGNOFF FAIL
with 31 checks passed, so release 1.3 is not signed off (run 25). The one
failing item in each grade was the design check's limit of twelve bench
runs, because the patched copy's description added ``test=blank`` to the
base's twelve runs (review finding B5). Every other check passed, lock,
record and frozen (0 changes) included, and the record found every figure
equal to run 24's. Release 1.3.1 keeps this layout, so its figures are
those of release 1.3.1.

Runs: 23 (the blanking ECO), 24 (its sign-off) and 25 (the release).

Release 1.2
-----------

Release 1.2 (commit ``a0304a3``) holds both grades with 592 spare cells and 54
tie cells in their base layers and the metal-only ECO stage. Both grades
gave SIGNOFF PASS with the release bars, 31 checks passed, with the record
equal to run 21's (run 22). The ECO rehearsals with two spare inverters
and with a spare flop joined to chain 7 gave SIGNOFF PASS in both grades.
The placement compare found every cell of release 1.1 in place and only
the 646 spare and tie cells new, and 15 bad inputs failed as they should in
each grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 22)
     - 1.0 GHz block
     - 1.2 GHz grade
   * - setup slack at SS
     - +28.8 ps*
     - +3.7 ps*
   * - hold slack at FF
     - +10.3 ps*
     - +8.2 ps*
   * - port register skew
     - 11.5 ps
     - 12.2 ps
   * - synthesized / placed cells
     - 24,356 / 28,374
     - 24,987 / 30,141
   * - utilization
     - 55.3%
     - 56.3%
   * - SLVT share
     - 0%
     - 11.2%
   * - IR drop
     - 1.25%* (8.76 mV)
     - 1.28%* (8.93 mV)
   * - power over the whole workload run at TT
     - 43.4 mW*
     - 48.0 mW*
   * - cell leakage at TT / SS
     - 8.6 / 93.2 uW
     - 32.3 / 232.0 uW

Runs: 19 (the spare cells), 20 (the first ECO rehearsal), 21 (the
candidate) and 22 (the release).

Release 1.1
-----------

Release 1.1 (commit ``a438336``) holds the 1.0 GHz block and the 1.2 GHz
grade. Both gave SIGNOFF PASS with the release bars, 31 checks passed (run
18). The functional and shift SDC of each grade are committed beside its
abstract, timing models and chain description. The 1.0 GHz block's layout
and views equal release 1.0's, and the grade's views in ``views/1200/`` are
new.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 18)
     - 1.0 GHz block
     - 1.2 GHz grade
   * - setup slack at SS
     - +28.8 ps
     - +3.9 ps
   * - hold slack at FF
     - +10.3 ps
     - +8.1 ps
   * - port register skew
     - 11.5 ps
     - 12.2 ps
   * - synthesized / placed cells
     - 24,356 / 27,728
     - 24,987 / 29,495
   * - utilization
     - 54.9%
     - 55.9%
   * - SLVT share
     - 0%
     - 10.9%
   * - IR drop
     - 1.25%*
     - 1.28%*
   * - power over the whole workload run at TT
     - 43.4 mW*
     - 48.0 mW*

Runs: 15 (the grade's budget at 833 ps), 16 (the grade's closing), 17 (the
candidate) and 18 (the release).

Release 1.0
-----------

Release 1.0 (commit ``a98a6a3``) holds the 1.0 GHz block. It gave SIGNOFF PASS
with the release bars, 31 checks passed, and its record equalled run 13's,
so the layout rebuilt exactly from the committed files (run 14).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (run 14)
     - 1.0 GHz block
   * - setup slack at SS
     - +28.8 ps
   * - hold slack at FF
     - +10.3 ps
   * - port register skew
     - 11.5 ps
   * - synthesized / placed cells
     - 24,356 / 27,728
   * - utilization
     - 54.9%
   * - IR drop
     - 1.25%
   * - power over the whole workload run at TT
     - 43.4 mW

Runs: 1 (the lane count) to 14 (the release), with the flow's bring-up.
