Run 46: release 2.3's layouts signed off
========================================

The three levels were built anew from their netlists with the SRAM clock
schedule of run 45 (flow of commit ``6554f35``), in the main build folder,
with the committed pins and macro places. New base hashes, views and
pictures were committed from these builds (``b0ab1f2``, ``7b1224a``,
``7c468e9``), and each level was signed off in full with ``make
[GRADE=...] signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record``, which also
ran every own check. All three gave SIGNOFF PASS, 30 passed, with frozen,
antenna, levels and record not applicable outside a release run. The
measurements of runs 42 and 44 (after columns) were made on the same
layouts, whose DEFs equal the committed hashes.

Results
-------

================================= ================== ================== ==================
Figure (release 2.2 / 2.3)        1.0 GHz block      1.2 GHz grade      compact derivative
================================= ================== ================== ==================
setup slack, SS, func             +31.8 / +29.4 ps*  +5.8 / +5.4 ps*    +22.9 / +25.3 ps*
hold slack, FF                    +10.2 / +9.7 ps*   +7.5 / +5.6 ps*    +9.3 / +9.0 ps*
power in the throughput window    43.934 / 43.907 mW 48.618 / 48.585 mW 43.943 / 43.876 mW
target (release 2.2 plus 0.5%)    44.154 mW          48.861 mW          44.163 mW
port register skew, SS            18.9 / 8.3 ps      11.9 / 12.3 ps     18.1 / 16.7 ps
clock skew, mean arrival (SS)     27.1, 231 /        19.1, 231 /        30.9, 257 /
                                  19.7, 247 ps       19.9, 256 ps       29.4, 263 ps
clock slew at TT                  28.7 / 28.7 ps     31.7 / 32.4 ps     31.7 / 31.1 ps
static IR drop, worst rail        1.06 / 1.00%*      1.21 / 1.14%*      1.43 / 1.43%*
hold buffers on SRAM input paths  876 / 24           1,173 / 3          937 / 23
other hold buffers                978 / 1,024        1,136 / 1,164      1,123 / 1,134
hold buffers in all               1,854 / 1,048      2,309 / 1,167      2,060 / 1,157
least SRAM lead over its need     -45.5 / +6.2 ps    -47.7 / +2.9 ps    -44.2 / +9.9 ps
cell area                         4,236.5 /          4,328.2 /          4,262.4 /
                                  4,178.5 um2        4,271.9 um2        4,188.1 um2
================================= ================== ================== ==================

Figures marked * rest on the SRAMs' typical-only view. The clock arrival is
sign-off's mean with the BUFx4 driver in front of the ``clk`` pin; the
registers come later than in release 2.2 because the SRAM feed buffers on
the pin's net load that driver (three in the 1.0 GHz block, seven in the
grade, one in the derivative). The grade's dose outputs keep +24.4 ps of
setup (at least 18 ps), timed in the layout tool on sign-off's SS
parasitics (``make GRADE=1200 report-paths`` with ``PATHS_SLOW_SPEF``;
release 2.2: +27.4 ps), and ``dose_ready`` reads +6.1 ps there.

Worst paths
-----------

================ ======================================= ==========================================================
Level, mode      Setup, SS                               Hold, FF
================ ======================================= ==========================================================
1.0 GHz, func    +29.4 ps, deconvolution product stage   +9.7 ps, resampler blend register into the next one's
                 (``coefficients_q`` to                  scan input
                 ``center_product_q``)
1.0 GHz, shift   +780 ps, register block write data      +9.7 ps, the same path
grade, func      +5.4 ps, ``cov_valid`` into the         +5.6 ps, ``dose_ready`` into ``ready_q``
                 calibration store's read select
grade, shift     +619 ps, register block write data      +7.6 ps, a corner coefficient register into the next
                                                         one's scan input
derivative, func +25.3 ps, deconvolution product stage   +9.0 ps, ``scan_in[7]`` into the register block's chain
derivative,      +769 ps, register block write           +9.0 ps, the same path
shift            register
================ ======================================= ==========================================================

The grade's ``dose_ready`` window (setup at SS plus hold at FF) is
+6.1 ps and +5.6 ps, against +5.8 ps and +7.5 ps in release 2.2. Excerpts:
``runs/excerpts/46_1000_signoff.txt``, ``46_1200_signoff.txt``,
``46_compact_signoff.txt`` and ``46_1200_paths.txt``.

ECO rehearsals
--------------

Both rehearsals (the buffer pair ``eco/rehearsal.patch`` and the spare
flop ``eco/rehearsal_flop.patch``) were signed off on each new base with
the level's ``_eco`` configuration (``make [GRADE=...] eco-signoff
ECO_PATCH=... SIGNOFF_FLAGS=--record``). All six gave SIGNOFF PASS, 30
passed each. The grade's spare flop rehearsal left setup at +4.5 ps, the
least of the six; its figures are in ``runs/signoff.csv`` under
``bpc_channel_1200-eco``.

Other figures
-------------

The grade keeps 1,040 SLVT cells (3.7%; release 2.2: 1,434, 4.9%) and
162.8 uW of logic leakage at SS (188.8 uW), within 11.2% and 223 uW; its 52
SLVT clock gates are release 2.2's (run 44). The own power split's rows,
with the clock network and the hold buffers, are in run 44; the SRAM
leads, hold classes and setup left at SS in run 42.

What was not checked
--------------------

- The sign-off runs here were not release runs; the release runs of 2.3
  (run 47) repeat them on clean checkouts.
- ``frozen`` compares against an earlier layout only in ECO runs and is
  not applicable here.
- The sign-off's DRC samples 40 of 200 windows.
