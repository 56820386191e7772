Run 28: release 1.3.1
=====================

Release 1.3.1 is commit ``d18986d``: revision 1 of both grades, release
1.3's layout with the twelve-run testbench of run 26. Against the
candidate of run 27 it adds the renewed record, the run records 26 and 27,
the review findings B5 to B8 and the power split in the integration notes.
The commit was cloned twice into the workplace, each clone with an empty
build folder under ``/var/cache``, and each ran ``make release``
(``GRADE=1200`` for the grade) with seven sign-off cores, side by side, then
``make checks-failing``.

Verdicts
--------

::

    SIGNOFF PASS bpc_channel_blank: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bpc_channel_1200_blank: 32 passed; not applicable: antenna, levels

Release 1.3.1 is signed off in both grades. ``lock`` passed, ``design``
passed with twelve bench runs, and ``record`` found every figure equal to
run 27's rows (17 of 17 and 18 of 18 items), ``bench_blanked_beats`` 2,340
and 2,355 among them. ``bench``, ``gatesim``, ``coverage``, ``mutants``,
``faults`` (4 of 4), ``goals``, ``frozen`` (0 changes to the base layers,
pins and outline) and ``rebuilt`` (7 of 7 views) passed in each grade.
``make release`` took 25.5 minutes for the 1.0 GHz block and 26.0 for the
grade, layout included.

The own checks passed on both builds, with the same output as run 27's but
for run times. ``check-eco-layout`` found the ECO's DEF, netlist, SPEF and
GDS of each grade equal to release 1.3's. All 27 bad inputs of ``make
checks-failing`` failed as they should in each grade.

==================== ============== ==============
Figure               1.0 GHz block  1.2 GHz grade
==================== ============== ==============
setup slack, SS      +28.8 ps       +3.46 ps
hold slack, FF       +10.2 ps       +8.86 ps
power, workload, TT  43.37 mW       48.03 mW
blanked beats        2,340          2,355
pixels a cycle       10             10
synthesized cells    24,621         25,157
==================== ============== ==============

Excerpts: ``runs/excerpts/28_1000_signoff.txt``, ``28_1200_signoff.txt``,
``28_1000_own_checks.txt`` and ``28_1200_own_checks.txt``.

Not run: ``make report-paths`` and ``make report-leakage``; no cell
changed since release 1.3.

CI (``.ci/run`` without ``HOME``) on a fresh clone of ``5a9d1da``, the
commit that records this run, passed in 464 s: ``make ci`` with
``ci-eco``, whose description check failed its four bad inputs as it
should, then ``make GRADE=1200 ci-grade``.
