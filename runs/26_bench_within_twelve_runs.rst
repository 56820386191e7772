Run 26: revision 1's testbench within twelve runs
=================================================

Release 1.3's release runs failed only the sign-off command's design check,
on its limit of twelve bench runs (run 25, review finding B5). This run
covers the fix for release 1.3.1 and the evidence that goes with it. The
layout of revision 1 does not change: the RTL patch, both gate-level
patches, the ECO stage and the base stay as they are.

Testbench
---------

The test patch plays the blank scenario as the second part of
``+test=swap_boundary +then=blank``. The base part plays first exactly as in
the base testbench and ends with its own end-of-case checks and totals;
both resets are then applied and released as at the start of a run, and the
blank case plays with its own stalls, gaps and seeds. The run prints BENCH
PASS only after both parts pass, and its watchdog covers both. Every
message names the run by all its plusargs and the part (review finding
B8), for example::

    ERROR at 99956.5 ns, test=swap_boundary,then=blank blank: beat 279 mismatch: dose_data 6787883000, expected 0000000000 (column 279 since core reset)

The interface specification first got the outcomes of a core reset with
``BLANK`` set and of a ``BLANK`` write cut by either reset (section
Blanking). The blank part now also resets the core while the stream runs
with ``BLANK`` set, cuts a ``BLANK`` write of 1 by a core reset 8 ns after
the request, and cuts ``BLANK`` writes by register resets at 3, 6, 9 and
13 ns after the request, each followed by a read of ``BLANK`` whose value the
later beats must agree with. At 1.0 ns the write cut by the core reset was
performed before the reset and again after it; at 0.833 ns only after it.
At both periods the register reset at 3 ns came before the core took the
write, and the other three after.

Against the base testbench the patch replaces eight lines: the two
expectations of B1, the case folder, two lines of the run's name and the
totals line, which now counts the errors of each part. All twelve runs pass
on the patched RTL in the simulator and in Verilator at 1.0 and 0.833 ns,
and all twelve fail on the base RTL at their first ``INFO`` read. In
Verilator the twelve runs took 4.9 s at 1.0 ns and 5.4 s at 0.833 ns
together, the merged run 0.52 and 0.75 s. Throughput stays at 10 pixels a
cycle. ``FIGURE blanked_beats`` rose from 1,297 and 1,315 to 2,340 and 2,355,
because the added cases blank more beats, so the sign-off record is written
again in run 27.

The merged run's base part against the base run played alone by the
patched testbench (B7, ``make check-eco-merged-run``), at each grade's
period::

    merged run: the base part of test=swap_boundary,then=blank equals test=swap_boundary through its totals line (20 lines)
    merged run: test=swap_boundary,then=blank base: 3093 of 3093 transfers, 3072 of 3072 beats, 1049 of 1049 events, 1052 acknowledges for 1052 accesses, 0 errors

It fails on the base run's log with one beat fewer in its totals line, and
on a merged log cut before its totals line. The comparison runs in the
project's simulator; the same comparison of the two Verilator logs was made
by hand at both periods and found them equal.

The planted faults of the ECO configurations, first error of each, in the
simulator at 1.0 ns (the same at 0.833 ns but for the times)::

    blank_no_gate:  ERROR at 99956.5 ns, test=swap_boundary,then=blank blank: beat 279 mismatch: ...
    blank_no_reset: ERROR at 136742.3 ns, test=swap_boundary,then=blank blank: event 1043: read of 0x003 returned 00000001, expected 00000000 under mask ffffffff
    blank_rev_zero: ERROR at 182.3 ns, test=swap_boundary,then=blank base: read of 0x002 returned 0000150a, expected 0001150a under mask ffffffff

The first two fail in the blank part and name it; ``REV`` at 0 fails at the
first ``INFO`` read of the base part.

The sign-off command's design, bench, coverage and mutant checks on the
patched copy, run alone: design 14 of 14 (``bench/runs: 12 runs (at most
12)``), bench 16 of 16, coverage 425 of 425 lines and 187 of 187 branches,
mutants 30 of 30 and 20 of 20.

Design description
------------------

``scripts/grade_design.py`` writes the patched copy's description from
``design.json`` with the copy's files and ``+then=blank`` on
``+test=swap_boundary``, and refuses the workload run. The check is a
separate script, ``scripts/eco_design_check.py``, which reads ``design.json``
itself (B6). Its four bad inputs in ``make check-eco-design-failing``, in CI
and ``make checks-failing``, 1.0 GHz block::

    eco design check: FAIL: build/eco/bad/blank_run_removed.json: bench plusargs: '+test=gaps' of design.json is missing
    eco design check: FAIL: build/eco/bad/blank_part_missing.json: bench plusargs: the part +then=blank stands 0 times, expected once
    eco design check: FAIL: build/eco/bad/blank_part_on_workload.json: bench plusargs[0]: '+test=workload +then=blank', expected '+test=workload'; the workload run carries the part +then=blank, and it must equal its design.json text
    eco design check: FAIL: build/eco/bad/blank_thirteen_runs.json: bench plusargs: 13 runs, design.json has 12

The grade's fail the same way.

Layout
------

Release 1.3's commit ``4dd844b`` was built again on a clean clone with an
empty build folder (``make layout``, then ``make GRADE=1200 layout``), and
``scripts/layout_hash.py`` hashed the ECO's DEF, netlist, SPEF and GDS. The
stream writer dates every GDS it writes, so the GDS is hashed with the
dates of its library and structure records zeroed (162 and 197 records).
The hashes equal those of the build of the current commit, and are
committed as ``eco/blank_1000_layout.sha256`` and
``eco/blank_1200_layout.sha256``; ``make check-eco-layout`` holds every
build to them and fails on a DEF with one cell moved by a site::

    layout hash: build/eco/blank/bpc_channel.def: ede5a7b6ff7fc064e2f04827d196cace166a962ecc6802039afa29d1a50db94a (whole file)
    layout hash: build/eco/blank/bpc_channel.v: f238c0791f38c45f9c007e4f2ec7caac75747bf78022d0e83fbcc4828af88b0d (whole file)
    layout hash: build/eco/blank/bpc_channel.gds: 10ca7d9e4e0adde86b15cc2cd0f46446483039ddc19da3e8213c1ffd1f37dbdb (162 dates zeroed)
    layout hash: build/1200/eco/blank/bpc_channel.def: e024a15b793d0ad38d38d3da10f7189324c168f866b613bfc8a038e87f2e2fe4 (whole file)
    layout hash: build/1200/eco/blank/bpc_channel.v: 647ed9f6f3027ef33f82786b498ed74eb0b6245d6ac8d39542cea2e4158915f0 (whole file)
    layout hash: build/1200/eco/blank/bpc_channel.gds: 48195099bf500a48e18c73418ec09a17cadc3b0b6db5537f1ad2274c8ac9e260 (197 dates zeroed)

The base hashes held in both builds. The views in ``views/`` are not
changed by this release.

ECO rehearsals
--------------

Both rehearsals (the pair of inverters, and the same with a spare flop)
were last signed off in run 22, before release 1.3 changed the ECO stage
(chain choice, list of used spares, spacing rule for new nets). They ran
again on a clean clone of commit ``6eea187``, whose ECO stage is the
current one, in both grades, each judged by the grade's ECO configuration
with five sign-off cores::

    SIGNOFF PASS bpc_channel-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels         (rehearsal)
    SIGNOFF PASS bpc_channel-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels         (flop)
    SIGNOFF PASS bpc_channel_1200-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels    (rehearsal)
    SIGNOFF PASS bpc_channel_1200-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels    (flop)

``frozen``, ``equiv``, ``routing``, ``drc``, ``lvs``, ``slack`` and
``record`` passed in each. The stage rerouted 4 nets for the rehearsal and
9 for the flop, as in run 20, and the flop joined chain 7 as the only chain
at 85 flops. Scan shift through the flop rehearsals' netlists passed on all
8 chains, and the final scan check counted 47 spare flops left out and 1 in
use. The clone stood outside the workplace, so lock was not applicable.
Excerpt: ``runs/excerpts/26_eco_rehearsals.txt``.

Not closed
----------

- The specification's rule that beats after a core reset stay unblanked
  until the cut write is performed again is never observed: no beat
  appears for 21 transfers after a reset, and the write was always
  performed before then.
- Beats of the junk stream around a core reset are judged only as zero or
  not, because their unblanked values are not known to the testbench.
- Each period sees one outcome of the write cut by a core reset, at one
  timing and only for a write of 1. The register reset sweep shows both
  outcomes at both periods, but at fixed times.
- The run's name leaves out ``+period_ns``, as the sign-off command's run
  names do.
- ``check-eco-merged-run`` compares the simulator's logs only.
