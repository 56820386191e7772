Run 30: revision 2 layouts and their first sign-off
===================================================

Revision 2 gates each SRAM's clock with its own clock gate, removes the
read hold registers and clocks five groups of registers only when their
value changes (commits ``e25c7dd`` and ``d609e4a``). Both grades were built
anew from RTL at commit ``f642103`` and signed off with each grade's
configuration (``signoff run CONFIG -j 7``, both side by side, in the
working checkout's build folder).

Two faults of the flow showed on the way. The floorplan sized the die from
the netlist's area, and revision 2's smaller netlist shrank it to
185.76 x 92.88 um, which moved the grade's abstract pins off the die
(``GRT-0209`` at global route). The floorplan now keeps the frozen outline.
The 1.0 GHz floorplan then placed its pins by its own rules, which moved
them. Both grades now copy revision 1's pins from ``views/bpc_channel.lef``,
and the rebuilt abstract equals the committed one.

Tree stage
----------

Each gate stands beside a branch buffer of the register tree and drives the
macro's own BUFx12. The stage chooses the branch buffer within 20 um that
least delays the registers below it, and sizes the gate to the arrival of
a tap buffer at that place::

    cts: u_cal_store.u_cal0.u_macro clock beside clkbuf_4_10__f_clk through u_cal_store.u_cal0.u_clock_gate.u_cell (ICGx2_ASAP7_75t_R, -3.3 ps at slow, -3.9 ps at fast from a BUFx4_ASAP7_75t_R tap, +1.9 ps below, port registers within 5.4 ps) and sram_clock_buffer1841
    cts: clk port registers -0.1 to +4.7 ps from the mean arrival 286.6 ps of 4760 registers

After routing (global-route estimates), at FF, each macro clock pin against
its latest input register (ps), the gate enable's slack at SS and the pin's
slew at TT after detailed routing and extraction:

================= ============ ============ ============ ============ =========
Macro             1.0 GHz pin  after inputs 1.2 GHz pin  after inputs TT slew
                  at FF        at FF        at FF        at FF
================= ============ ============ ============ ============ =========
``u_cal0``        147.4        +1.3         171.0        +0.9         20.3
``u_cal1``        152.2        +4.2         172.7        +2.6         20.3
``u_bank0``       159.2        +7.4         172.8        +5.4         20.3
``u_bank1``       153.4        +1.6         166.4        -1.0         20.3
``u_bank2``       152.7        +0.9         167.8        +0.4         20.3
``u_bank3``       152.1        +1.7         173.9        +6.4         20.3
``u_error_row``   154.7        +8.4         180.6        +13.0        20.3
================= ============ ============ ============ ============ =========

The gate enables have 455 to 667 ps of slack at SS in the 1.0 GHz block and
302 to 404 ps in the grade, a full cycle from the enable register.

Hold buffers ahead of the 518 macro inputs (``make report-macro-hold``, on
each final DEF; revision 1 is release 1.3.1's base rebuilt in run 29):

========== ============ ============
Grade      revision 1   revision 2
========== ============ ============
1.0 GHz    119 of 1,856 56 of 1,854
1.2 GHz    950 of 2,773 794 of 2,821
========== ============ ============

Sign-off
--------

Both grades gave SIGNOFF FAIL with 30 checks passed and ``record`` failed,
since the record held revision 1's figures (cell area, timed endpoints and
the grade's power moved by more than 2%, and ``bench_blanked_beats`` was
not recorded for these configurations). Lock passed. Frozen, antenna and
levels do not apply.

=========================== ============ ============ ============ ============
Figure                      1.0 GHz r1   1.0 GHz r2   1.2 GHz r1   1.2 GHz r2
=========================== ============ ============ ============ ============
power in the window (mW)    53.786       **43.934**   61.693       **49.422**
goal                                     45.786                    52.193
setup slack SS (ps)         +28.8        +31.8        +3.5         +16.2
hold slack FF (ps)          +10.2        +10.2        +8.9         +9.3
port skew (ps)              11.4         18.9         12.1         15.6
IR drop                     1.25%        1.06%        1.28%        1.09%
synthesized cells (record)  24,356       23,910       24,987       24,601
placed cells                28,374       28,000       30,141       29,743
SLVT share                  0%           0%           11.2%        20.0%
=========================== ============ ============ ============ ============

Revision 1's figures are release 1.3.1's (runs 28 and 29). The window power
is 9.85 mW below revision 1's at 1.0 GHz and 12.27 mW below in the grade,
against goals of 8.0 and 9.5 mW. The planted fault ``macro_gate_open``
(every macro gate stuck open) failed the testbench in both grades, first
at ``test=stalls,seed=1 base: beat 24 mismatch`` and ``beat 0 mismatch``.
Coverage was 100% of lines and branches, and mutants were caught 30 of 30
and 20 of 20.

The port skew rose by 7.5 ps and 3.5 ps, within the sign-off command's
limit of 5% of the period (50 ps and 41.7 ps). The worst port register is a
bank select register, whose branch now also feeds a macro gate.

Own checks
----------

``make checks`` passed in both grades. The throughput window held a transfer
and a beat in each of its 2,049 cycles (``check-stream-window``). The own
split in the window, with the 21 mW allowance, gave 44.060 mW and 49.578 mW,
0.13 mW and 0.16 mW above the sign-off command. Each macro's power now
follows its accesses (1.0 GHz)::

    u_line_buffer.u_bank0.u_macro        line records, columns 0 mod 4    1025     1025   100.00    1.3645    1.5144    2.7277
    u_line_buffer.u_error_row.u_macro    error row                         512      512   100.00    0.6826    0.8124    2.7316
    u_cal_store.u_cal0.u_macro           calibration 0                     747      747   100.00    0.9814    1.1103    2.6918
    u_cal_store.u_cal1.u_macro           calibration 1                    2049     2049   100.00    2.6900    2.8318    2.6900

Every macro edge is an access, where every one of revision 1's 2,049 edges
a macro was counted before.

Not checked
-----------

The record was renewed by the next runs, not by this one. The macro timing
rests on the SRAM's typical-only view. The arrivals above are the flow's
estimates, and the sign-off command's own hold slack is the judged figure.
The ECO rehearsals and the release runs follow in runs 31 and 32.
