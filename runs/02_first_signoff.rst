Run 02: first layout at 10 lanes and the first full sign-off
============================================================

The RTL at 10 lanes (commit 69d8142, with the flow scripts as they stood
then) went from synthesis to GDS in about three minutes, and the sign-off
command then ran every check on that layout in 20 minutes at 8 cores.

Figures
-------

=================================== ===========================
Figure                              Run 02
=================================== ===========================
synthesized cells                   24,358
placed cells (no fill or taps)      28,321
die, core                           190.08 x 95.04 um, 16,852 um2
utilization (cells, taps, macros)   55.0%
setup slack, SS                     +31.6 ps
hold slack, FF                      +10.3 ps
clock skew, latency                 23 ps, 234 ps
router violations, DRC markers      0, 0 (13,471 stock markers)
power (workload)                    43.3 mW, 40.8 mW of it in the macros
IR drop                             2.99% (20.9 mV)
=================================== ===========================

Failures
--------

Three checks failed, every other one passed (26 in all, five not
applicable)::

    FAIL  crossings    6 of 7 items passed
          fail reset/rst_n: rst_n to u_cal_store.read_select_q: stage 1 of 2
          (u_cal_store.read_select_q) must feed one flip-flop of its own clock
          and nothing else ...
    FAIL  gatesim      0 of 22 items passed
          fail synth/test=workload: fails from seed1, ones: BENCH FAIL, after:
          ERROR at 0.5 ns, test=workload: beat 0 mismatch ...
    ERROR record       runs/signoff.csv has no row for bpc_channel

- crossings: synthesis mapped the reset synchronizer's written test_mode
  mux into a glitch-free OA222 and merged it with the logic behind it. Its
  consensus term keeps ``rst_n`` in the structure of ``cov_ready``, the
  advance copies and the calibration selects, although with ``test_mode`` at
  0 it has no effect, and the check reads that as an unsynchronized reset.
  Fix: the bypass is now an instantiated inverter and AO22 in
  ``bpc_reset_sync``, kept by synthesis. A layout of that RTL passed the
  crossing check, 7 of 7.
- gatesim: from a random start the netlist's ``dose_valid`` register is
  high before reset has acted, and the bench counted a beat at 0.5 ns. The
  bench must judge no output before reset. Fix: in the bench.
- record: no recorded run yet; the release run records.

Notes
-----

The IR drop of 2.99% lies just under the limit of 3%. The sign-off command
adds ``macro_mw`` (3 mW, as the specification takes each SRAM) to the
power that the macro's Liberty already gives (about 2.8 mW each), so the
macros count at about 5.8 mW each, 40.8 mW in all, against the 21 mW that
the specification's budget names. The grid is being strengthened for margin
rather than relying on that reading.
