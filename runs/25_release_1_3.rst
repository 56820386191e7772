Run 25: release 1.3
===================

Release 1.3 is commit ``4dd844b``: revision 1 of both grades, the base of
release 1.2 with the blanking ECO made in metal. The commit was cloned twice
into the workplace, each clone with an empty build folder under
``/var/cache``, and each ran ``make release`` (``GRADE=1200`` for the grade)
with seven sign-off cores, side by side, then ``make checks-failing``.
Against run 24's commit, ``4dd844b`` adds the recorded figures in
``runs/signoff.csv``, the run records 23 and 24, the fix of the final scan
check's bad input, and documents.

Verdicts
--------

::

    SIGNOFF FAIL bpc_channel_blank (not signed off): 31 passed; failed: design; not applicable: antenna, levels
    SIGNOFF FAIL bpc_channel_1200_blank (not signed off): 31 passed; failed: design; not applicable: antenna, levels

Release 1.3 is not signed off. The one failing item in each grade is the
design check's limit of bench runs::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12) [open: tool: ...]

The release bars accept no pending row, so the tool row that lets run 24
end SIGNOFF OPEN fails here. The patched copy's description keeps the base's
twelve runs and adds ``test=blank``, as the specification asks, and the
bench, gate-level, coverage, mutant and fault checks ran all thirteen and
passed. Every other check passed in both grades, lock and record included:
the record check found every figure equal to run 24's rows (17 of 17 and 18
of 18 items), the rebuilt check found the seven committed views of each
grade equal to the build, and ``frozen`` found 0 changes to the base
layers, pins and outline. ``make release`` took 24.4 minutes for the
1.0 GHz block and 25.7 for the grade, layout included.

The own checks passed on both builds, the same as in run 24, and all 20 bad
inputs of ``make checks-failing`` failed as they should in each grade, the
final scan check's among them.

Excerpts: ``runs/excerpts/25_1000_signoff.txt``, ``25_1200_signoff.txt``,
``25_1000_own_checks.txt`` and ``25_1200_own_checks.txt``.

Not run: the ECO rehearsals on the changed ECO stage, the own leakage
report (no cell changed), ``make report-paths``.

Cause and fix
-------------

The failing item was not a fault of the sign-off command. Its limit of
twelve bench runs is documented, and the plan's rule for the patched
copy's description, which added ``test=blank`` to the base's twelve runs,
broke it (review finding B5). Release 1.3.1 keeps release 1.3's layout and
plays the blank scenario as the second part of ``+test=swap_boundary
+then=blank``, so the patched copy has twelve runs (runs 26 to 28).
