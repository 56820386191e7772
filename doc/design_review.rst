Design review
=============

The plan was reviewed against the requirements before design work began.
The review worked concrete cases through it and found ten faults, each shown
by a failing case (R1 to R10). A second reading of the plan and the
requirements, after the first full pass, found three more (R11 to R13).
Every fix below is part of the specification. The last column names the
testbench run (``+test=NAME``) or the flow run that covers the finding. A
high finding is covered by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's ``fakeram_256x64`` model ORs each write into the old word.
       Band 0 writes over an unknown array, so band 1 reads X; with a zeroed
       array a record rewritten from ones to zeros reads back ones, and a
       second calibration load reads old OR new.
     - high
     - The project's own macro model replaces the word, starts unknown and
       drives X after an idle edge; it is named as the macro's model in the
       sign-off configuration. Every word is written whole, and a calibration
       word is assembled from two register writes before one macro write.
     - ``reload`` (records from all ones to zeros across bands, three
       calibration loads with read-back), and the sign-off faults check,
       which plants the OR-write model and sees the bench fail
   * - R2
     - ``dose_ready`` low for one cycle zeros ``ready_q``, the advance loads
       0, and if every group were gated by the advance the ready register,
       the advance and ``dose_valid`` would never clock again.
     - high
     - Only pipeline groups are gated by the advance. Ready, advance,
       ``dose_valid``, macro enables and the register block clock every
       cycle or on their own enables; the input register loads on a
       transfer; hold registers load on a read with no advance.
     - ``stalls`` (seeds 1 and 2, single-cycle and long drops),
       ``registers`` (register load before any traffic)
   * - R3
     - ``rst_n`` falls during a stall. With synchronous reset behind clock
       gates, no gated register gets an edge, and after release the cut
       band's beats leave and the column count carries on.
     - high
     - Every clock-gate enable is the region's advance copy ORed with the
       region's copy of the synchronized core reset.
     - ``core_reset`` (in mid-traffic and in mid-stall, access in the first
       cycle after), the four-state run after power-up
   * - R4
     - The resampler and deconvolution copies load one word on one advance,
       so columns 4b+1 to 4b+3 are filtered with beamlet b+1's
       coefficients.
     - high
     - The coefficients pass through a delay equal to the
       resampler-to-deconvolution distance before the deconvolution copies.
       Output column c needs coverage columns c-3 to c+4.
     - ``calibration`` and ``workload`` (neighbouring beamlets with
       different coefficients, against the model)
   * - R5
     - Word 255 is read and a five-cycle stall follows. The swap releases a
       register read of the new shadow macro, which moves a shared hold
       select back to raw read data, so column 1023 takes another word or X.
     - medium
     - The macro select is registered with each pipeline read, the pipeline
       hold register follows pipeline reads only, register reads have their
       own capture register, and the swap is done for the register port
       only after the swap band's last read (at first after the boundary
       read, one band later since R11).
     - ``calibration`` with stalls, compared bit for bit with the model
   * - R6
     - After reset the stream is idle, the host loads the shadow macro,
       requests a swap and writes the next word. A write that waited for the
       swap would wait for a band boundary that never comes.
     - medium
     - A calibration access during a pending swap is acknowledged at once,
       has no effect and sets the sticky ``CAL_ERROR`` bit.
     - ``registers`` (that access with the stream idle)
   * - R7
     - A calibration write waits in the core, ``rrst_n`` pulses, and in the
       first ``rclk`` cycle after release the host reads status. The core
       performs the old write with the new address, or returns the old
       acknowledge for the read.
     - medium
     - The front end raises a request only while its synchronized
       acknowledge is low; the core copies address, data and direction when
       it takes a request and completes every access in a fixed number of
       cycles.
     - ``register_reset`` (reset in mid-access, access in the first ``rclk``
       cycle after)
   * - R8
     - If the upstream sends zeros only until the last output leaves, the
       next frame starts ``F`` columns into a band and every band of it is
       shifted.
     - medium
     - Frames are whole bands, the upstream ends a frame with one zero band,
       and the next band pushes out the last ``F`` columns. Frame-start
       zeroing follows each column's band.
     - ``frames`` (two frames back to back)
   * - R9
     - A port register behind a clock gate is clocked later than the mean
       arrival and fails the skew window at port registers.
     - medium
     - Port registers use load-enable multiplexers, not clock gates, and are
       placed at their pins.
     - sign-off clocks check (port registers within 30 ps of the mean) and
       the project's clock report, which puts the 217 port registers at
       -14.2 to +12.7 ps from the mean arrival, at the first full pass
   * - R10
     - The outline was sized from a netlist with plain flops; scan flops and
       about 1,000 SRAM hold buffers raise utilization from 54% to about
       56%.
     - medium
     - The outline is sized from the area after the scan swap with the hold
       buffers counted.
     - the floorplan check's utilization at the first full pass (53.5% as
       sized, target 54%), before the outline was frozen
   * - R11
     - Band ``k`` outputs line ``Bk-4`` in lane 0, but that line was
       resampled in band ``k-1``. After a swap at band ``k`` it took the old
       set's offsets and the new set's coefficients. With a step from 0 to
       255 at column 100, an old set (``ox`` 0, ``C`` 64) and a new one
       (``ox`` +16, ``C`` 32), columns 99 and 100 gave 0 and 510, which
       belongs to neither set (0 and 1020, or 510 and 510). The model had
       the same structure and agreed with the RTL.
     - high
     - Every line takes the set of the band that resamples it. The band
       that takes a swap reads both macros, and lane 0's deconvolution
       takes the old macro's coefficients through its own hold, capture and
       delay registers, except in a frame-start band, where lane 0 sees only
       zero resampled values. The swap ends for the register port one
       advance after that band's last read. The model keeps the previous
       band's set for lane 0.
     - ``swap_boundary`` (that step and those sets, with stalls), which
       fails on the design before the fix; ``calibration`` (random sets,
       lane 0 of band 2 on the first set, with stalls); the model's
       self-test
   * - R12
     - ``rrst_n`` falls just before the ``rclk`` edge that launches a
       calibration write. The synchronizer output falls at once and reaches
       the synchronous reset logic of the request and address flops on
       either side of the edge, so the request survives with a partly reset
       address and the core writes a wrong word. ``rst_n`` has the same
       hazard at the macro controls and clock gates. Zero-delay simulation
       resets every flop together and timing analysis has no launch edge
       for the fall, so neither shows it.
     - high
     - Each reset synchronizer ends in two plain flops on its own clock,
       and every synchronous reset and clock-gate reset term is driven from
       the second, so assertion also happens at a clock edge and is timed.
       The interface states the new reset latencies.
     - the netlist check ``check-reset-assertion``, which fails on the
       design before the fix and passes after it; ``core_reset`` and
       ``register_reset`` at the new latencies
   * - R13
     - The plan calls samples above a frame's first line zero, while the
       first band zeroes only stored lines and errors and still computes
       resampled lines -3 to -1. With full coverage from line 0, ``oy`` +16,
       ``C`` 64, ``E`` -8 and ``K`` 0, resampled line -1 is 1020 and line 0
       deconvolves to 510, where zero resampled samples above the frame give
       638. The readings also differ on whether errors of lines -4 to -1
       reach line 0.
     - medium
     - The specification states one rule: only coverage is zero above a
       frame, and resampled and output lines above it are computed normally,
       their errors diffusing into line 0. This equals the stored-line
       zeroing that the RTL and the model already did, so neither changed
       for it.
     - ``frames`` (that case, after a zero band and after a full band);
       the model's self-test

1.2 GHz speed grade
-------------------

The plan for the 1.2 GHz grade (the same channel at 833 ps beside the
1.0 GHz block, with the testbench locked) was reviewed the same way, for
faults in its budgets and in what the locked files allow. It found five
(G1 to G5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.0's records give only the five worst paths and the watched
       groups, so every endpoint with 37 to 167 ps of slack at 1,000 ps, the
       resampler's products and the SRAM read paths among them, would fail at
       833 ps with no budget.
     - high
     - Release 1.0's routed layout is timed again at 833 ps with its
       sign-off SS parasitics before any layout, and every failing endpoint
       is grouped by unit and path class. The specification's speed-grade
       section gives each class's gain and fix.
     - run 15 (``make report-budget``: 485 endpoints in 21 classes)
   * - G2
     - The grade's design description is not locked, so a bench run dropped
       from its plusargs would weaken the grade's bench without touching the
       locked bench.
     - high
     - The description is written from ``design.json`` by
       ``scripts/grade_design.py`` with only the core period changed, and
       ``check-grade-design`` in CI holds the two equal apart from it.
     - ``check-grade-design``; ``check-grade-design-failing`` (a copy with
       one run left out fails)
   * - G3
     - A carry-save product register adds flops in every lane, so the
       1.0 GHz block's committed scan description and timing models no
       longer match the rebuilt ones, and its sign-off fails the rebuilt
       check.
     - medium
     - Means that keep the 1.0 GHz netlist come first. The grade closed with
       threshold, synthesis period and hold margin alone, so the RTL did not
       change. The 1.0 GHz block's synthesized netlist and final DEF are
       byte-identical to release 1.0's, and its committed views stand.
     - the 1.0 GHz sign-off on release 1.1's commit (run 18)
   * - G4
     - If the grade still misses after three attempts, the release bars fail
       on any pending item, so a release of both grades cannot pass.
     - medium
     - Release 1.1 then needs SIGNOFF PASS for the 1.0 GHz block only, and
       delivers the grade with its open report, marked as not signed off.
     - run 18 (both grades passed, so the rule was not needed)
   * - G5
     - Switching power rises with the clock, so the block's own drop rises
       from 1.25% to about 1.5%, and the share of the 3% left to the chip's
       grid falls.
     - low
     - The limit stays the specification's 3% a rail. The integration notes
       give the grade's own drop and the share left to the chip.
     - the grade's sign-off ``ir`` figure (run 16)

Spare cells and metal-only ECO
------------------------------

The plan for release 1.2 (spare cells in both grades' base layers, and the
ECO stage that a later metal-only fix will use) was reviewed the same way,
for faults in ordinary operation, at limits and mode changes, and against
the budgets. It found five (S1 to S5). A reading of release 1.1 found one
more (Y1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A plain spare flop fails the floorplan and scan check on every build
       (no scan flop), and a flop that an ECO brings into use could never be
       scanned.
     - high
     - The spare flop is SDFHx1, the scan flop that every register becomes,
       with clock, data, scan input and scan enable tied low. The check
       leaves out only the unused flops that the spare plan names, and
       reports their count. The ECO stage puts a used spare flop's scan
       enable on the ``scan_en`` tree and joins it to the shortest chain of
       its clock, and writes the chain description again.
     - ``check-scan-final`` on each grade's release build (48 spare flops
       left out); its bad input, a plan one spare flop short, fails; the
       flop rehearsal (run 20) with scan shift through chain 7
   * - S2
     - Spares placed before legalization make the legalizer redo every row,
       so the tree, the hold repair and the routing start over, and the
       grade's margins on ``dose_ready`` (+3.9 ps setup, +8.1 ps hold) are
       likely lost.
     - high
     - The spares go in during the routed ECO stage, after the repairs'
       detailed placement and before the fillers, on free sites nearest each
       point of the plan, with every other cell locked. Only the tie nets
       are new. The stage stops if a placed cell moved.
     - ``make compare-placement`` against release 1.1's build (every cell in
       place in both grades, run 19); each grade's release 1.2 sign-off
       (run 21)
   * - S3
     - A recorded hash that nothing compares lets an ECO run on a rebuilt
       base that differs from the one whose masks were made, while
       ``[frozen]`` still passes against that rebuilt start.
     - high
     - The ECO stage stops unless the rebuilt base's hash equals the one
       committed with the release, and ``check-eco-base`` is one of the own
       checks of every build. The release record names the versions of the
       tools and the kit that built the base.
     - ``check-eco-base``; ``check-eco-base-failing`` (a base with one cell
       moved by a site fails); run 21
   * - S4
     - OpenDB refuses to connect or disconnect a ``dont_touch`` instance, so
       the ECO stage would stop at its first edit, and a ``dont_touch`` flop
       stops the tree builder.
     - medium
     - Only the combinational spares and the tie cells are ``dont_touch``.
       The spare flops stay free, and the ECO stage lifts ``dont_touch``
       from each spare that it uses.
     - the rehearsal on each grade (run 20)
   * - S5
     - Modules of one or two cells of each kind cannot carry the sizing case,
       which needs 40 two-input gates of one kind near the dose output
       registers, and a detour to a far spare costs the grade's dose paths
       their slack.
     - medium
     - Eight east modules hold 40 each of NAND2, NOR2, XOR2 and INV beside
       the dose output registers, SLVT in the grade, with the grid counted on
       top.
     - ``check-spares`` (42 to 44 of each kind in reach, each of the 40
       registers matched to its own); ``check-spares-failing`` (without east
       module e3, 37 NAND2 in reach fail)
   * - Y1
     - Leakage was computed at TT only, while the chip's leakage budget for
       sixteen channels is taken hot, where cell leakage is several times
       the TT figure.
     - medium
     - Each grade's leakage is computed at SS (0.63 V, 100 C) and at TT,
       with the spares in, and both stand in the integration notes.
     - ``make report-leakage`` (run 21)

Channel blanking and metal revision ECO
---------------------------------------

The plan for release 1.3 (the ``BLANK`` register and ``INFO.REV``, made in
metal only on the spares of release 1.2 in both grades, with the RTL and
test changes kept as patches that are applied to copies) was read for faults
in ordinary operation, at limits and mode changes, and against the budgets.
The function itself was worked through the RTL without a fault. It found
four (B1 to B4).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - No base run can pass unchanged on the patched RTL. Every run reads
       ``INFO`` whole at start-up, which ``REV`` = 1 changes, and the
       ``registers`` run writes all ones to ``0x003`` as an unmapped word,
       which now sets ``BLANK`` and blanks the rest of that run.
     - high
     - The test patch changes exactly these two expectations: ``INFO`` with
       ``REV`` = 1, still under the full mask, and the unmapped probe moved
       to ``0x004``. The ``registers`` case is written again by the patched
       model. Nothing else of the base testbench is removed or loosened.
     - every base run on the patched RTL (all 12 pass, and all 12 fail on
       the base RTL, release 1.3.1); the test patch's diff against the base
       testbench (8 lines replaced: these two, the case folder, the run's
       name and the totals line that counts each part's errors; the rest
       added)
   * - B2
     - The lock holds only the base testbench, so it passes whatever the
       test patch does. A patch that masked ``INFO`` bits 23:16, or a
       description of the patched copy that dropped a run, would pass every
       check.
     - high
     - The test patch is written from the specification apart from the RTL
       patch and is shown failing on the base RTL. The patched copy's
       description is written from ``design.json`` with only its file list
       changed and the blank part added to one run (B5, B6), and CI holds it
       to that. The ECO sign-off plants three faults in the patched copy.
     - ``check-eco-design`` and ``check-eco-design-failing`` in CI (B6);
       the faults no gate, no reset of ``BLANK`` and ``REV`` at 0 in each
       grade's ECO sign-off
   * - B3
     - The ECO stage took the first of the shortest chains, and chains 0, 2
       and 4 tie at 721 ``clk`` flops in both grades. Chain 0 holds the
       westmost flops, so ``blank_q`` got 192 um (198 um in the grade) of
       new scan wire and a western ``scan_en`` branch.
     - medium
     - Among equally short chains the stage takes the one with the least
       added wire, and logs every candidate with its length and wire.
     - the ECO stage's log on both grades (chain 4, 0.5 um and 1.2 um of
       added wire); the final scan check and scan shift on both ECO results
   * - B4
     - The make rules looked for ``eco/NAME.rtl.patch`` after the gate-level
       patch's name, so per-grade patch names found no RTL patch, used the
       base netlist as the resynthesized one and ran the base's ECO
       configuration. No rule applied a test patch.
     - high
     - One change name (``ECO=blank``) selects the RTL patch, the test
       patch, each grade's gate-level patch and each grade's ECO
       configuration, and a missing part stops the rules. A grade's
       gate-level patch given alone is refused.
     - ``make eco`` and ``make eco-signoff`` with ``ECO=blank`` on both
       grades; the rules stopping on a missing test patch

Found after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's own release runs showed a fault that the review above missed
(B5), and the fix opened three more (B6 to B8).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B5
     - B2's fix added ``test=blank`` to the base's twelve runs, and the
       sign-off command's design check allows twelve, so both grades'
       release runs ended SIGNOFF FAIL on ``design:bench/runs`` with 13
       runs. The limit is documented and the testbench can meet it.
     - high
     - The blank scenario is the second part of ``+test=swap_boundary
       +then=blank``, after the base part's own end-of-case checks and both
       resets. The workload run stays as it is. The two pending rows that
       called the limit a tool item are removed.
     - both grades' release runs of release 1.3.1 (run 28), with twelve
       runs
   * - B6
     - The description check compared the patched copy's description with
       the output of the script that writes it, so it passed whatever the
       writer did. A writer that replaced ``+test=swap_boundary`` by the
       blank run would have passed, and that run would have left revision
       1's sign-off unseen.
     - high
     - ``scripts/eco_design_check.py`` holds the description to
       ``design.json`` itself: the same runs in the same order, each equal
       to its text there, the blank part on the chosen run only and never
       on the workload run.
     - ``check-eco-design``, and ``check-eco-design-failing`` with a base
       run removed, the part missing, the part on the workload run and a
       thirteenth run, in CI and in ``make checks-failing``
   * - B7
     - Nothing showed that the merged run's base part is played and judged
       in full. Every patched run fails on the base RTL at its first
       ``INFO`` read, and two of the planted faults fail only in the blank
       part, so a base part cut short before its last beats and totals
       would have passed every listed check.
     - medium
     - The base part ends with the base testbench's end-of-case checks and
       totals before the resets.
     - ``check-eco-merged-run``: the merged run's log through the base
       part's totals line equals that of ``+test=swap_boundary`` alone on
       the patched copy, at each grade's period; its bad inputs (totals one
       beat short, a log cut before its totals) fail
   * - B8
     - The testbench named a run from ``test`` and ``seed`` only, so a
       failure in the blank part was printed under the base run's name,
       with beat numbers past the base case's end.
     - low
     - Every message carries the run's name from all its plusargs and the
       part (``test=swap_boundary,then=blank blank: ...``).
     - the planted faults without the gate and without ``BLANK``'s reset,
       whose first errors name the blank part (run 26)

With revision 1 in the sources from release 2.0, ``check-eco-design`` and
``check-eco-merged-run`` were retired with the patched copy they checked:
the testbench is the locked one and its description is ``design.json``
itself. B5 and B8 stand as the testbench's own behaviour.

Revision 2: power recovery
--------------------------

The plan for release 2.0 (revision 1 in the sources, each macro's clock
gated by its enable, power judged in the workload's throughput window, both
grades built anew in the same outline) was read for faults in ordinary
operation, at limits and mode changes, and against the budgets. The gating
was worked through the RTL for stalls, swap bands, register-port accesses
during streaming, both resets, scan shift, the stripe edges and frame starts
without a functional fault. It found three (P1 to P3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate at the macro's clock pin, an ICGx1 driving the pin's 25 fF,
       gives about 200 ps of slew at TT against the 60 ps limit, and moves
       the macro's edge about 70 ps later at FF, where hold into the macro
       inputs had 21 to 23 ps. All 518 macro inputs would miss hold, and
       their repair would add buffers that toggle in the power window. The
       tree stage also detached every macro clock pin into a branch of its
       own, which a gate at the pin breaks.
     - high
     - The gate stands where the macro's tap buffer stood, beside the
       branch buffer that least delays the registers below it, and the
       macro's own BUFx12 at the pin stays. The tree stage sizes the gate
       (ICGx1 to ICGx5) to the arrival a tap buffer gives at the same
       place, prints each macro clock pin's arrival against the registers
       that drive its inputs and capture its outputs, and fails on a pin
       slew over 60 ps at TT.
     - the tree and route stages of both grades (run 30): every macro
       clock pin 20.3 ps at TT routed (24.2 to 24.8 ps at the tree); the
       routed pin arrives 0.9 to 8.4 ps after its latest input register
       at FF in the 1.0 GHz block; ``report-macro-clocks``: each pin within
       4.9 ps of revision 1's at FF, but -15.2 to +10.2 ps off at SS (run 32,
       in ``tb/pending``); ``report-macro-hold``: 56 hold buffers
       ahead of the 518 inputs against revision 1's 119 at 1.0 GHz, and 794
       against 950 in the grade; hold slack +10.2 ps and +9.3 ps at
       sign-off
   * - P2
     - The planned saving took one swap band in four, but the throughput
       window runs from beat 256 to beat 2,304 of the workload, whose first
       band takes the swap, so the old calibration macro is clocked in 747
       of its 2,049 cycles. The saving is about 3.4 macros' clock power,
       9.1 mW at 1.0 GHz and 10.9 mW in the grade, and the gates' own power
       comes off it.
     - medium
     - The plan states the corrected estimate, and the goals on
       ``power_mw`` count the gates and any added buffers, since they are
       set on the sign-off command's whole figure in the window.
     - run 29 (revision 1 in the window, each SRAM against its accesses);
       run 30 (revision 2: 43.934 mW against 53.786 mW, and 49.422 mW
       against 61.693 mW; each SRAM's power in proportion to its accesses)
   * - P3
     - With the macro clocks gated, no edge with ``ce_in`` low reaches a
       macro between a read and the advance that captures it, so the read
       hold registers would change no output, and no test could tell them
       from their mutants.
     - medium
     - The read hold registers are removed, the specification states that
       read data holds until the macro's next clock edge, and the SRAM
       model still drives unknown data after an edge with ``ce_in`` low, so
       a gate that opens when it should not fails the testbench.
     - the planted fault ``macro_gate_open`` (every macro gate stuck open)
       in both grades' sign-off; its first errors are
       ``test=stalls,seed=1 base: beat 24 mismatch`` (1.0 GHz) and
       ``beat 0 mismatch`` (grade), run 30; mutants 30 of 30 and 20 of 20

The fixes of R2 and R5 named the read hold registers, which revision 2
removes: a stall gives a macro no edge, and a register-port access reaches
the shadow macro through its own gate, so the read data that R5's case
needs holds without them. The ``stalls`` and ``calibration`` runs that
cover R2 and R5 pass on revision 2. The gate's enable is the register that drives ``ce_in``, so a mutant of it
shows at the macro's pins and is never set aside as changing no output. The
register sets of the two revisions differ by the hold registers and the
calibration delay, so revision 2's RTL is not proved equal to revision 1's.
The locked testbench and its cases are the evidence that the function is
unchanged.

Compact derivative
------------------

The plan for release 2.1 (the 1.0 GHz block in a 172.8 x 86.4 um slot,
its error row in the kit's 128-word macro, level ``bpc_channel_compact``)
was read for faults in ordinary operation, at limits and mode changes, and
against the budgets, with the released sources, flow scripts, own checks
and the kit's macro views beside it. The error row's addressing, the macro
fit in the new core, the pin counts on the new edges and the locked clocks
and budgets held. It found three (C1 to C3), and corrected two figures of
the plan: the 128-word macro covers 361 um2 in its LEF (344 um2 in its
Liberty), and the derivative has 517 macro input pins, not 518.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The error row is ``bpc_sram_256x64 u_error_row``, and that wrapper
       also serves the banks and the calibration pair, so a swapped file
       would change all seven macros. The shared scripts named
       ``fakeram_256x64`` alone: the constraints' derate for the
       typical-only view would leave the error row without it, the power
       grid's macro straps would leave its M4 supply pins off the grid, the
       floorplan would put the 21.6 um macro 20.4 um below the north edge,
       and the macro clock and hold buffer reports would pass on six macros.
     - high
     - A wrapper ``bpc_sram_128x64`` with its own clock gate, chosen in the
       line buffer by ``BPC_ERROR_ROW_128X64``, which only the derivative's
       description sets. The constraints find the SRAM instances by their
       Liberty memory group and derate every master they use; the power
       grid, the floorplan, the tree stage, the macro clock and slew
       reports, the macro clock arrival, hold buffer, spare plan, spare
       and leakage reports and the floorplan check find the SRAMs by class
       and stop unless they find seven. The floorplan reads each macro's
       size from its own master.
     - both released bases rebuilt equal to their hashes after the edits,
       before the derivative's first layout, and again after every later
       change of the shared files (``make base``, ``GRADE=1200``); each
       changed script seen to fail on a layout or netlist without the error
       row's SRAM (``make checks-failing``, ``check-sram-count-failing``:
       ``6 SRAMs found, 7 expected`` and the like); the derivative's sign-off
       sdc and grid checks passed (run 35)
   * - C2
     - The limits held the die area only below 15,000 um2, so a netlist
       change could move the outline and every pin by a core step and still
       pass sign-off.
     - medium
     - The slot is 172.8 x 86.4 um, the locked limits hold the die area to
       14,929 to 14,931 um2 and width over height to 2.0, the derivative's
       flow holds the outline from its first layout, and its pins come
       from its own committed abstract once that exists.
     - the sign-off goals ``die_area_um2`` 14,930 and ``die_aspect`` 2.0
       (run 35); the layout with its pins copied from the committed
       abstract equal to the one with scaled pins (same base hash, run 35);
       the rebuilt abstract equal to the committed one (sign-off rebuilt)
   * - C3
     - The derivative's top keeps the name ``bpc_channel`` for the locked
       testbench, so its abstract, Liberty cell and GDS top cell would share
       the name of release 2.0's 190.08 x 95.04 um macro, and a library or
       GDS merge of both would keep one of them silently.
     - medium
     - The derivative's hand-off views carry the cell name
       ``bpc_channel_compact``: abstract, Liberty SS/TT/FF, netlist, SPEF,
       GDS top cell and ``current_design`` in the SDC. The integration
       notes state the mapping.
     - the own views check on the renamed views, which also holds every
       view to the name; ``check-view-library``, which reads both abstracts
       and both Liberty sets into one session and passes, and fails with
       ``macro bpc_channel is defined 2 times`` when the derivative's views
       keep the old name (run 35)

Review of release 2.0
---------------------

Two findings came from reading release 2.0's records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The newest worst-path excerpts were from release 1.2's layouts, so
       no excerpt showed where revision 2's margins rest.
     - low
     - Short ``make report-paths`` excerpts of each mode's worst paths for
       release 2.0's layouts in both grades and for the derivative.
     - run 33 (release 2.0: the 1.0 GHz block's setup margin is the
       deconvolution's product stage, +27.1 ps in the layout tool's timer;
       the grade's is the dose interface, ``dose_data[3]`` at +11.3 ps and
       ``dose_ready`` into ``ready_q`` at +14.8 ps, and the product stage
       at +14.7 ps); run 35 (the derivative: the product stage, +16.9 ps)
   * - Q2
     - ``tb/pending`` holds a row of the project's own key,
       ``macro-clock-arrival``, and the records did not say what the
       release bars do with it.
     - low
     - The sign-off command reads only rows keyed by a level and a check.
       A row of another key is the project's own, so the release bars
       neither count it as open nor fail on it, and the item stays listed
       in the README's open items.
     - the release runs of 2.1 (run 36), whose verdicts count nothing as
       pending while the row stands

Review of release 2.1 and the grade's leakage recovery
------------------------------------------------------

Release 2.1's records, layout pictures, worst paths and open items were
read, which gave three findings (T1 to T3). The plan for release 2.2 (the
1.2 GHz grade rebuilt with SLVT only where setup needs it, the other two
levels unchanged) was then read for faults in ordinary operation, at limits
and mode changes, and against the budgets, with the released flow
settings, spare plan and the grade's worst paths beside it (L1 to L5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Revision 2 raised the grade's SLVT share from 11.2% to 20.0% of
       cells and its logic leakage at SS from 223 uW to 422.6 uW, and no
       check held either: SLVT was free to synthesis and repair, and only
       the 28% ceiling was checked.
     - medium
     - The grade's leakage recovery after the routed repair, every repair
       held to the grade's setup margin, hold repair without SLVT; own
       checks hold the grade's logic leakage at SS to 223 uW
       (``check-leakage``) and its SLVT share to 11.2%
       (``check-utilization``).
     - run 37 (the cause: the route stage's setup repair after a hold
       repair on ``dose_ready``); run 40 (188.8 uW and 4.9% SLVT; both
       checks fail on release 2.0's layout, and the leakage limit on a
       netlist with every cell in SLVT); the release runs of 2.2
   * - T2
     - The derivative needs 201 hold buffers ahead of its 517 macro inputs
       against release 2.0's 56, and the records gave only mean arrivals.
     - low
     - A per-path trace of each macro input's worst hold path at FF
       (``make report-hold-chains``). The cause is where the repair put
       the calibration pair's write-data chains, after the rebuffer that
       feeds both macros; along the paths the derivative carries 937
       distinct hold buffers against 876. The derivative was not rebuilt.
     - run 38; the ``compact-macro-hold-buffers`` row of ``tb/pending``
   * - T3
     - The ECO stage printed its setup and hold but did not stop on a
       miss, and the 1.0 GHz block's rehearsals predated the stage's
       first-flop rule.
     - medium
     - The stage stops with the figure and the worst endpoint on a
       negative setup slack at SS or hold slack at FF, and leaves no
       database; ``check-eco-stop-failing`` runs it on a fault patch.
     - run 39 (the stop at -252.5 ps on the fault patch; both 1.0 GHz
       rehearsals SIGNOFF PASS); run 40 (both grade rehearsals on the new
       base)
   * - L1
     - The grade reads the 1.0 GHz block's spare plan, and writing it
       again from the grade's layout would move the 1.0 GHz block's spares
       and break its base hash.
     - medium
     - The 1.0 GHz block's plan stays as it is; the grade would get its
       own file if its anchors moved. They did not: all 646 planned cells
       were placed within 5.8 um of their plan points, and the reach and
       the east counts hold.
     - run 40 (the spare report); the 1.0 GHz block's and the
       derivative's bases equal to their hashes after every shared edit
       and in the release runs of 2.2
   * - L2
     - A recovery floor of -1.0 ps in the flow would have signed
       ``dose_ready`` off at +0.4 ps, and the repairs kept a setup margin
       of 0.
     - medium
     - The floor is the grade's ``setup_margin``, which binds every repair
       too. At 3.5 ps, sign-off read +3.2 ps on ``cov_valid``, whose
       budget counts from a reference register that each timer picks for
       itself, so the margin is 5 ps.
     - run 40 (attempts 2 and 3: +3.2 ps and +5.8 ps at sign-off); the
       release runs of 2.2 and the flow's report of the same paths
   * - L3
     - A recovery that moved the dose output registers and drivers towards
       the floor would leave less than the 18 ps that a gate in series on
       a dose output needs, and no metal change could give it back.
     - medium
     - The dose interface is found in one place, set to SLVT in the place
       stage as in release 2.0, repaired to 18 ps of setup slack in the
       flow's timer, and left out of the recovery. The east spares stay
       SLVT.
     - run 40 (attempt 1 lost it through a name mismatch: -0.3 ps; the
       released layout has +27.5 ps in the flow's timer); the spare report
       at the dose outputs
   * - L4
     - The whole SLVT leakage at TT is about 0.06 mW, while layout changes
       alone move the window power by tenths of a milliwatt, so a target of
       "not above 49.422 mW" could fail a correct recovery.
     - low
     - The target is release 2.0's figure plus 1%, 49.92 mW, beside the
       configuration's goal of 52.193 mW.
     - the sign-off power check in the window (run 40, release runs of
       2.2)
   * - L5
     - The plan tied the 10 ps hold margin and the 794 macro-input hold
       buffers to SLVT, but revision 1 needed 950 at 11.2% SLVT, and hold
       repair itself placed SLVT buffers.
     - medium
     - Hold repair runs with every SLVT cell barred, and the hold margin
       is 5 ps: the flow read 1.5 ps more hold than sign-off on the worst
       hold path (run 33), which leaves 3.5 ps in hand.
     - run 40 (sign-off hold +7.5 ps; 2,309 hold buffers, all RVT; 855
       next to the macro inputs against 794, 1,173 along their paths
       against 1,195)

Review of release 2.2 and the SRAM clock schedule
-------------------------------------------------

Release 2.2's records, the grade's layout picture, its worst paths of each
mode, the recovery stage and the open items were read, which gave three
findings (U1 to U3). The plan for release 2.3 (each SRAM clock scheduled
ahead of its launch registers, all three levels rebuilt) was then read for
faults in ordinary operation, at limits and mode changes, and against the
budgets, with the released tree stage, the hold chain trace and the SRAM
view beside it (H1 to H3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Every level spent about 8% of its cells on hold buffers, 876 to
       1,173 of them along the SRAM inputs' worst hold paths, because every
       SRAM clock pin arrived 25 to 37 ps after its launch registers at FF
       against the SRAM's 50 ps hold.
     - medium
     - The tree stage hangs each SRAM's branch as near the root as its
       lead needs, fed by its own buffer from beside the net's driver; all
       three levels rebuilt.
     - run 45 (trials); run 46 (hold buffers along the SRAM inputs' paths
       24 / 3 / 23, all others 1,024 / 1,164 / 1,134; SIGNOFF PASS); the
       release runs of 2.3
   * - U2
     - The stops on a hold miss in the ECO stage and in the grade's
       recovery stage had never been seen failing.
     - low
     - A metal-only patch that moves an SRAM input off its hold buffers
       onto a spare inverter, and a recovery input with a hold chain
       bypassed and routed again; both in ``checks-failing``
       (``check-eco-hold-stop-failing``, ``check-recover-hold-failing``).
     - run 43 (hold -12.5 / -13.3 / -28.4 ps at the ECO stage, -22.2 ps
       at the recovery)
   * - U3
     - The grade kept 52 SLVT clock gates (20.3 uW at SS), because the
       recovery leaves the cells that the tree was balanced with.
     - low
     - Tried at the tree stage twice: barring SLVT from the gates made the
       tree builder build a deeper tree (504 buffers against 350, 80 ps
       more insertion at SS); returning them to LVT after the tree met the
       skew bound but cost 57 hold buffers on register paths and closed
       ``dose_ready``'s window to 0.1 ps of hold. Neither was adopted; the
       gates stay as the tree builder sized them. Open.
     - run 45 (trials 2, 5, 6 and 8); run 46 (the SLVT census's clock gate
       class)
   * - H1
     - A window on each SRAM clock pin's absolute arrival would pass a
       rebuild whose registers came 10 ps earlier, with every input
       missing hold.
     - medium
     - The own check holds each SRAM's lead over its own launch registers
       at FF, in one layout and its parasitics, with that layout's common
       path credit, to the need planned from release 2.2's paths
       (``check-sram-lead``); it replaces the revision 1 arrival rule.
     - run 42 (the check fails on release 2.2's layouts, 19.6 to 47.7 ps
       short, and on the build's own parasitics with 200 fF on each SRAM
       clock pin); run 46 (every SRAM at or above its need)
   * - H2
     - The plan read the cause as the SRAM clock's lag behind the
       registers' mean, but most of the 25 to 37 ps was the registers'
       own early-late spread, so removing the lag would leave
       ``u_bank0``'s worst write data pin near -25 ps.
     - medium
     - The plan's need is a lead, derived per SRAM from the worst input's
       bare slack. The branches leave the tree at the port's net or the
       root buffer's net in most cases, and register skew, register hold
       and the port window were measured after hanging them.
     - run 42 (needs -6.0 to +18.2 ps); run 45 (where each branch left the
       tree, port registers within the window); run 46 (sign-off hold and
       port skew)
   * - H3
     - Totals alone would let the other classes of hold buffers grow by 18
       to 41% unnoticed.
     - medium
     - Hold buffers counted by class on the released layouts first and on
       every new one; the other classes together held to their released
       count plus 5% (``check-hold-buffers``).
     - run 42 (release 2.2: 978 / 1,136 / 1,123); run 45 (the trials that
       exceeded it and why); run 46 (1,024 / 1,164 / 1,134)

Review of release 2.3 and the memory built-in self-test
-------------------------------------------------------

Release 2.3's records, the 1.0 GHz block's layout picture, the grade's
worst paths of each mode, the tree stage and the open items were read,
which gave two findings (K1, K2). The plan for release 3.0 (a memory built-in self-test of all
seven macros, all three levels rebuilt) was then read for faults in
ordinary operation, at limits and mode changes, and against the budgets,
with the released testbench, the line buffer, the calibration store and the
SRAM wrapper beside it (M1 to M5). After release 3.0.1, a calibration
access timed against the end of the test showed one more fault (M6), found
by sweeping the access cycle by cycle across ``DONE`` and traced in the
register block and the flow control.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - No test reaches the SRAM arrays: scan covers the logic around the
       seven macros, the register port reaches only the shadow calibration
       macro, and a stuck bit or a decoder fault in a line bank or the
       error row passes production test.
     - high
     - Revision 3: March C- on a solid and an alternating background over
       every word of all seven macros at the core clock, started and read
       through ``MBIST`` (``0x008``); all three levels rebuilt.
     - the bench's memory test parts (runs 48 and 49); five planted SRAM
       faults, each caught by the bench and reported with its SRAM,
       address and element (``check-mbist-faults``, the sign-off faults
       check); the release runs of 3.0 (run 51)
   * - K2
     - The README had grown to 564 lines with two pictures, the history of
       nine releases and targets rows of two releases.
     - low
     - The README is a short page (design, one picture, status, targets,
       building, testing, open items); the history and each release's
       changes and figures moved to the release notes.
     - none; the README is read at release
   * - M1
     - With ``MBIST`` at ``0x004`` and ``REV`` 2 every bench run would fail
       its first check, and the unmapped-word probe would start the
       destructive test in mid-run.
     - medium
     - ``MBIST`` at ``0x008``, which no run probes; the changed
       expectations (``INFO.REV`` 2 in every run) listed; the interface
       description says that ``REV`` 1 or more has ``BLANK``.
     - all twelve runs on the revised bench (run 49)
   * - M2
     - A controller gate opened only by a running test or a write leaves
       the status, fail bits and select at random values after power-up
       and keeps an old result through a core reset.
     - medium
     - The controller's gate enable is its running flag, the start and
       the synchronized core reset; each wrapper's gate is enabled by the
       controller's select or its own copy, so the copy follows the
       controller's reset value.
     - gate-level simulation from three random starts and from all ones
       on both netlists (sign-off gatesim); the ``core_reset`` run's
       mid-test reset with the ``MBIST`` read in the first cycle after
   * - M3
     - Fault-free SRAM models let a wrapper whose fail bit is stuck at 0
       pass every run, and planted faults would be caught by the dose
       compare instead of by the test.
     - high
     - The SRAM models take a stuck cell chosen by a run
       (``+sram_fault``); the ``edges`` run plants one in ``u_cal1``'s
       unused bits and checks the whole report against the model; five
       planted model faults each checked on the report line.
     - run 49 (the ``edges`` run, mutants with the controller and wrappers
       in the draw, ``check-mbist-faults``, the sign-off faults check)
   * - M4
     - A start that kept the pipeline would read the overwritten error row
       into the previous frame's last lines; one that empties it loses the
       frame's last beats.
     - medium
     - A start empties the pipeline and zeroes the column count as a core
       reset does; the integration notes tell the chip to send a second
       zero band before a start.
     - the ``frames`` run: a start between frames, then a frame equal
       beat for beat to the same frame after a core reset
   * - M5
     - A ``CAL_HI`` write during the test would be acknowledged, lost or
       overwritten, and leave ``CAL_ERROR`` at 0.
     - medium
     - Calibration accesses while the test runs are acknowledged with no
       effect and set ``CAL_ERROR``, as during a pending swap.
     - the ``calibration`` run: a write and a read during the test
   * - M6
     - A ``CAL_HI`` write or a ``CAL_LO`` read whose first core step falls
       in the two ``clk`` cycles after ``DONE`` is acknowledged with
       ``CAL_ERROR`` clear, but the calibration store is still held by its
       region reset: the write never reaches the macro and the read returns
       the previous calibration read. Found after release 3.0.1.
     - high
     - The register block refuses calibration accesses until the calibration
       store's region reset copy releases (two edges after ``DONE``), not
       only while ``RUNNING`` is set; all three levels rebuilt.
     - the ``registers`` run's sweep of a write and a read from ``DONE-3``
       to ``DONE+4``, and the sign-off faults check, which plants the
       refusal on ``RUNNING`` alone and sees the bench fail (run 55)
