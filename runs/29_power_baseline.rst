Run 29: power baseline of release 1.3.1
=======================================

Release 1.3.1 gives 43.4 mW at 1.0 GHz and 48.0 mW in the 1.2 GHz grade
from the sign-off command's power check over the whole workload run, with
the allowance of 3 mW a SRAM. Before its first transfer that run loads 256
calibration words in 512 register writes on the 100 MHz register clock, so
most of its time passes with the stream idle. Revision 2 gates each SRAM's
clock and is judged in the throughput window of the workload, from beat 256
to beat 2,304, where every cycle carries a transfer and a beat. This run
measures release 1.3.1 in that window, in the load and over the whole run,
in both grades, so that revision 2's goals are set from the same check in
the same window.

Commit ``d18986d`` was cloned into the workplace with an empty build folder
under ``/var/cache``. ``make layout`` and ``make GRADE=1200 layout`` built
the two layouts one after the other (115 s and 119 s), and
``check-eco-layout`` found both equal to the release::

    base hash: pass, equal to eco/base_1000.sha256
    layout hash: pass, 4 files equal to eco/blank_1000_layout.sha256
    base hash: pass, equal to eco/base_1200.sha256
    layout hash: pass, 4 files equal to eco/blank_1200_layout.sha256

Times of the workload run
-------------------------

The times come from the workload dump of ``make checks`` (the final netlist
in the testbench at the grade's period, nets of the top level), read by
``scripts/workload_times.py``. The grade's testbench asks for 0.833 ns, but
its half period of 0.4165 ns rounds to 0.417 ns at the testbench's 1 ps
precision, so ``clk`` runs at 0.834 ns. The sign-off command's own activity
run shows the same (``SIGNOFF clock clk 0.834000``) and ends at 34,565.130 ns
as the dump does, and at 35,258.000 ns in the 1.0 GHz block, so the times
below hold for the sign-off command's run too.

A cycle is taken from one rising ``clk`` edge to the next and carries a
transfer or a beat when ``cov_valid`` and ``cov_ready``, or ``dose_valid``,
are high before the edge that ends it, as the testbench samples them.
Beats are counted from 0 after the power-up reset, as the testbench counts
them.

=================================== ===================== =====================
Event (ns)                          1.0 GHz               1.2 GHz grade
=================================== ===================== =====================
``clk`` period in the run           1.000                 0.834
calibration load, first request     312.300               312.300
calibration load, last write's      31,017.300            31,017.300
acknowledge falls
``CONTROL`` write, acknowledge      31,077.300            31,077.300
falls
first transfer (cycle ends)         31,083.500            31,082.763
last transfer, 4,096th              35,178.500            34,497.993
first beat                          31,106.500            31,101.945
last beat, 4,075th                  35,180.500            34,499.661
cycle of beat 256                   31,361.500-31,362.500 31,314.615-31,315.449
cycle of beat 2,304                 33,409.500-33,410.500 33,022.647-33,023.481
end of the run                      35,258.000            34,565.130
=================================== ===================== =====================

The load takes 30,705 ns in both grades, 87% and 89% of the run. The 4,096
transfers take 4,096 consecutive cycles (4,096 ns and 3,416.1 ns), 11.6% and
9.9% of the run.

Each window runs from a rising ``clk`` edge to another. The throughput
window starts at the edge that opens the cycle of beat 256 and ends at the
edge that closes the cycle of beat 2,304, so it holds 2,049 cycles. The
testbench's throughput figure counts the 2,048 cycles between the edges that
sample the two beats. The load window starts at the last edge before the
first calibration request and ends at the first edge after the last
calibration acknowledge falls. The pairs below are the configurations'
``from_ns`` and ``to_ns``.

=============== ================================ ================================
Window          1.0 GHz, ns                      1.2 GHz grade, ns
=============== ================================ ================================
whole run       none (0 to 35,258)               none (0 to 34,565.13)
load            311.5 to 31,017.5                311.499 to 31,017.711
                (30,706 cycles)                  (36,818 cycles)
throughput      31,361.5 to 33,410.5             31,314.615 to 33,023.481
                (2,049 cycles)                   (2,049 cycles)
=============== ================================ ================================

Stream window check
-------------------

``scripts/stream_window.py`` reads the dump and fails unless every cycle in
the window has a transfer and a beat, the window's ends lie on rising
``clk`` edges and the window lies inside the dump::

    stream window: PASS: 2049 cycles of clk (1.000 ns), first 31361.500 to 31362.500 ns, last 33409.500 to 33410.500 ns, 2049 transfers, 2049 beats
    stream window: PASS: 2049 cycles of clk (0.834 ns), first 31314.615 to 31315.449 ns, last 33022.647 to 33023.481 ns, 2049 transfers, 2049 beats

A window that starts at 30,000.5 ns (30,000.231 ns in the grade), in the
load, fails::

    stream window: FAIL: 1105 of 3410 cycles lack a transfer or a beat, ending at 30001.500 ns (no transfer, no beat), ...
    stream window: FAIL: 1320 of 3625 cycles lack a transfer or a beat, ending at 30001.065 ns (no transfer, no beat), ...

It also failed on a missing file, a file that is not a dump, a time that is
not a number, a missing signal, a window that ends after the dump and a
window that starts off a clock edge.

Power in the windows
--------------------

Each figure is the sign-off command's power check at TT with the release's
configuration, ``signoff run CONFIG --only power -j 7``. The load and
throughput runs use a configuration that includes the release's
configuration and adds only ``[power]`` ``from_ns`` and ``to_ns``, which
``signoff validate`` accepts, for example at 1.0 GHz::

    include = "signoff/bpc_channel_blank.toml"

    [power]
    from_ns = 31361.5
    to_ns = 33410.5

The included limits keep ``[power]`` ``macro_mw``, as the unchanged
whole-run figures show. The command's notes for the windows::

    note: activity is counted from 31361.5 to 33410.5 ns of the run's 35258
    note: activity is counted from 31314.6 to 33023.5 ns of the run's 34565.1

============================ ========= ========= ========= ========= ========= =========
Figure (mW, allowance in)    1.0 GHz   1.0 GHz   1.0 GHz   1.2 GHz   1.2 GHz   1.2 GHz
                             whole     load      stream    whole     load      stream
============================ ========= ========= ========= ========= ========= =========
``power_mw``                 43.371    41.902    53.786    48.034    46.424    61.693
``internal_power_mw``        20.590    19.582    27.569    25.012    23.881    34.377
``switching_power_mw``       0.865     0.404     4.306     1.068     0.584     5.378
``leakage_power_mw``         0.915     0.917     0.912     0.954     0.958     0.938
``clock_power_mw``           0.962     0.687     2.941     1.664     1.295     4.823
``sequential_power_mw``      1.245     0.429     6.834     1.372     0.534     8.214
``combinational_power_mw``   0.408     0.053     3.095     0.494     0.114     3.950
``macro_power_mw``           40.755    40.734    40.917    44.504    44.482    44.706
``workload_ns``              35,258    30,706    2,049     34,565.13 30,706.21 1,708.87
``workload_energy_nj``       1,529.2   1,286.6   110.2     1,660.3   1,425.5   105.4
============================ ========= ========= ========= ========= ========= =========

``macro_power_mw`` holds the 21 mW allowance. The whole-run figures equal
release 1.3.1's (43.3708 and 48.034 mW). In the throughput window the block
draws 10.4 and 13.7 mW more than over the whole run. The goals of
revision 2 in this window (8.0 mW and 9.5 mW below) are therefore
``power_mw`` at most 45.786 mW at 1.0 GHz and 52.193 mW in the grade.

Split in the throughput window
------------------------------

``make report-power-split`` and its window form split the same power by
class and unit from the dump cut to the window
(``scripts/vcd_window.py``). Every connected pin was annotated in each run
(115,123 and 117,085 pins). Liberty power without the allowance, in mW:

=================================== ======== ======== ======== ========
Row                                 1.0 GHz  1.0 GHz  1.2 GHz  1.2 GHz
                                    whole    stream   whole    stream
=================================== ======== ======== ======== ========
clock network                       0.974    2.999    1.681    4.902
registers                           1.243    6.854    1.371    8.235
logic, window and line buffers      0.018    0.151    0.021    0.202
logic, calibration store            0.005    0.024    0.005    0.029
logic, resampler                    0.126    1.052    0.135    1.290
logic, deconvolution                0.149    1.223    0.181    1.552
logic, quantizer                    0.014    0.115    0.015    0.142
logic, output and control           0.003    0.015    0.004    0.020
logic, no unit prefix               0.101    0.562    0.140    0.774
SRAM macros                         19.757   19.935   23.533   23.757
**total, Liberty**                  22.390   32.930   27.086   40.901
total with the allowance            43.390   53.930   48.086   61.901
sign-off power check                43.371   53.786   48.034   61.693
=================================== ======== ======== ======== ========

Cut to the whole run at 1.0 GHz (0 to 35,258 ns), the split gives every instance the
same power as the uncut dump, so the cut itself adds nothing. In the
throughput window the split lies 0.144 mW (0.27%) and 0.208 mW (0.34%)
above the sign-off command, almost all of it switching power (4.445 against
4.306 mW and 5.553 against 5.378 mW). The split reads the flow's SPEF and the
command its own extraction, which is the likely cause. It was not traced
further. In the load window at 1.0 GHz the split gives 20.909 mW, 41.909 mW
with the allowance, against the command's 41.902 mW.

SRAMs in the throughput window
------------------------------

An access is a rising edge at the macro's clock pin with ``ce_in`` high.

======================================= ================================ ======== ====== ========= =========
Instance                                Content                          Accesses Share  1.0 GHz   1.2 GHz
                                                                         of 2,049        total mW  total mW
======================================= ================================ ======== ====== ========= =========
``u_line_buffer.u_bank0.u_macro``       line records, columns 0 mod 4    1,025    50.0%  2.879     3.430
``u_line_buffer.u_bank1.u_macro``       line records, columns 1 mod 4    1,024    50.0%  2.845     3.389
``u_line_buffer.u_bank2.u_macro``       line records, columns 2 mod 4    1,025    50.0%  2.846     3.392
``u_line_buffer.u_bank3.u_macro``       line records, columns 3 mod 4    1,024    50.0%  2.882     3.438
``u_line_buffer.u_error_row.u_macro``   previous band's last-line errors 512      25.0%  2.833     3.376
``u_cal_store.u_cal0.u_macro``          calibration, old active          747      36.5%  2.819     3.358
``u_cal_store.u_cal1.u_macro``          calibration, loaded and active   2,049    100%   2.832     3.374
======================================= ================================ ======== ====== ========= =========

The workload loads ``u_cal1`` (256 accesses in the load window) and swaps it
in at the first band, so in the throughput window ``u_cal1`` is read every
cycle and ``u_cal0`` only in the 747 cycles of the swap band's dual reads.
The counts agree with the estimate of the revision 2 plan (half the cycles for the banks, a
quarter for the error row, 748 of 2,048 for the old calibration macro).

Every macro draws nearly the same power whatever its access count. The
kit's Liberty of ``fakeram_256x64`` charges 1.345 pJ on each rising and each
falling edge of ``clk``, whatever its slew and whether ``ce_in`` is high or
not, 2.690 pJ a cycle, and 0.013 pJ on each change of ``ce_in``, ``we_in``
and each address and data bit. Its leakage is 128.9 uW. A macro's internal
power is therefore 2.690 mW at 1.0 GHz and 3.229 mW at 0.833 ns, plus
0.02 mW for the banks, whose enable changes every cycle. In the grade the
own split takes the rate of the ungated clock pins from the constraints'
0.833 ns, not from the dump's 0.834 ns, which alone puts 0.027 mW more on
the seven macros than the sign-off command does.

With the accesses above, a macro clock gated by its enable stops the
edges of 3.385 macros in the window. That is 9.11 mW at 1.0 GHz, and
10.93 mW at 0.833 ns (10.92 mW at the simulated 0.834 ns), before the
gates' own power.

Sources
-------

==================================== ================================================
Figures                              Made by
==================================== ================================================
layout hashes                        ``make check-eco-layout``,
                                     ``make GRADE=1200 check-eco-layout``
times and windows                    ``python3 scripts/workload_times.py`` on each
                                     grade's ``workload.vcd``
stream window check                  ``python3 scripts/stream_window.py WORKLOAD.vcd
                                     --clock clk --from-ns F --to-ns T``
sign-off power, whole run            ``signoff run signoff/bpc_channel_blank.toml``
                                     and ``bpc_channel_1200_blank.toml``
sign-off power, load and throughput  ``signoff run`` with the window configurations
split, whole run                     ``make report-power-split`` (both grades)
split and SRAMs, throughput window   ``make report-power-window-stream`` (both grades)
split, load window                   ``make report-power-window-load`` (1.0 GHz)
==================================== ================================================

Excerpts: ``runs/excerpts/29_1000_power_windows.txt``,
``29_1200_power_windows.txt``, ``29_1000_power_split.txt`` and
``29_1200_power_split.txt``.

Not checked
-----------

Only the sign-off command's power check ran (``--only power``), so the runs
end SIGNOFF PARTIAL. The layouts were not signed off again; their hashes
equal release 1.3.1's. The split was not run for the grade's load window.
The SRAM power rests on the kit's Liberty and the 3 mW allowance and is an
estimate. The 0.14 mW to 0.21 mW between the split and the sign-off command
in the throughput window was not traced to its cause. Glitch power is left
out in both, as the sign-off command notes.
