Run 38: hold buffer chains ahead of the SRAM inputs
===================================================

``make report-macro-hold`` counts the hold buffers that stand next to an
SRAM input pin, and counts each buffer once for every macro that it
drives. By that count the compact derivative has 201 ahead of its 517
macro inputs against 56 of 518 in release 2.0's 1.0 GHz block (review
finding T2). The records gave only mean clock arrivals, which would ease
hold rather than tighten it, so the cause was unknown. This run traces the
chains along each input's worst hold path at FF.

What was run
------------

``scripts/hold_chain_trace.tcl`` (``make report-hold-chains``) reads a
routed layout with its fast parasitics, the fast libraries alone and the
functional constraints. For every connected SRAM input it takes the worst
hold path, walks it from the launch register's output and collects the
buffers that hold repair inserted, which it finds by their names
(``hold<N>``). The buffers after the last cell of another kind are the
ones next to the pin, which is the rule of ``make report-macro-hold``. Each
pin's row gives the launch register, its distance to the pin, the launch
clock arrival at the register's clock pin (early), the capture arrival at
the macro's clock pin (late), the required time, the library hold time,
the uncertainty, the common path credit, the path without the chain, the
chain's delay and the slack with and without the chain. The summary groups
the pins by macro and by input class and counts distinct buffers. Inputs
tied to a constant have no hold path and are counted apart. The report
stops on a missing input, on a layout that does not hold seven SRAMs, and
on an input with no hold path that is not tied off; ``make
report-hold-chains-failing`` was seen to fail without the parasitics and on
the derivative without the error row's SRAM.

The final DEF and fast SPEF of release 2.0's 1.0 GHz block and 1.2 GHz
grade and of release 2.1's derivative were copied from complete builds into
a scratch build folder. All three DEFs equal ``eco/base_1000.sha256``,
``eco/base_1200.sha256`` and ``eco/base_compact.sha256``. Each trace took
about 4 s, for example::

    make GRADE=compact report-hold-chains HOLD_CHAIN_DEF=.../compact/bpc_channel.def \
        HOLD_CHAIN_SPEF=.../compact/bpc_channel.fast.spef HOLD_CHAIN_NAME="release 2.1, compact derivative"

The summaries are in ``runs/excerpts/38_hold_chains.txt``.

Chains by macro
---------------

Every timed macro input of all three layouts carries a chain, and 33 (32 in
the derivative) are tied off. Buffers on the paths are counted once, so a
chain that serves two macros appears in both rows and once in the total.
The next-to-pin column is the count of ``make report-macro-hold``. Skew is
the capture arrival less the launch arrival, and bare slack is the slack
without the chain, both as means in ps at FF.

=============== ================ ============= ================ ============= ================ =============
Macro           1.0 GHz block    1.0 GHz       derivative       derivative    1.2 GHz grade    1.2 GHz
                on paths /       skew /        on paths /       skew /        on paths /       skew /
                next to pins     bare slack    next to pins     bare slack    next to pins     bare slack
=============== ================ ============= ================ ============= ================ =============
``u_cal0``      217 / 12         26.3 / -6.3   179 / 73         27.0 / -9.6   275 / 192        28.4 / -28.8
``u_cal1``      214 / 11         29.7 / -6.5   222 / 104        32.8 / -15.5  240 / 165        28.4 / -24.3
``u_bank0``     254 / 23         34.4 / -4.7   316 / 3          35.7 / -17.9  253 / 175        27.0 / -24.8
``u_bank1``     222 / 6          29.3 / +10.9  313 / 1          35.7 / +11.6  158 / 59         24.8 / -13.8
``u_bank2``     213 / 2          28.7 / +20.1  311 / 6          34.6 / +13.8  170 / 69         26.3 / -15.1
``u_bank3``     231 / 2          27.7 / +8.9   309 / 7          26.8 / +4.6   234 / 134        28.6 / -26.6
``u_error_row`` 261 / 0          27.7 / -24.0  250 / 7          30.9 / -23.7  278 / 0          32.8 / -28.1
all, distinct   876 / 50         29.1 / +0.3   937 / 155        31.9 / -4.9   1195 / 624       27.9 / -23.0
per macro sum   56 next to pins                201 next to pins               794 next to pins
=============== ================ ============= ================ ============= ================ =============

By input class, distinct buffers on the paths (next to the pins in
brackets):

============== ============= ================== =============
Class          1.0 GHz block compact derivative 1.2 GHz grade
============== ============= ================== =============
address        159 (4)       158 (3)            178 (29)
write data     681 (43)      744 (144)          977 (595)
write enable   22 (0)        19 (0)             21 (0)
chip select    14 (3)        16 (8)             19 (0)
============== ============= ================== =============

The launch registers sit at the early mean of all registers on ``clk`` in
each layout (113.0 against 113.3 ps in the 1.0 GHz block, 126.7 against
125.5 ps in the derivative), so no input is launched early. The macro clock
pins arrive late, 142.2 ps against the registers' late mean of 132.4 ps in
the 1.0 GHz block and 158.6 against 146.6 ps in the derivative. With the
5% derate on both sides and 6.5 ps of common path credit, the macro's
50 ps hold time and the 8 ps uncertainty, a path of a register's clock to
output (38 ps) and a short wire falls short, so the report names late
capture as the term that makes the need in almost every group. The
derivative's launch registers lie no further from their pins (36.5 um mean
against 38.1 um).

Cause
-----

The derivative does not need three and a half times the buffers. Along the
paths it has 937 distinct hold buffers against 876, 7% more. The count of
201 against 56 comes from where the chains stand. 175 of the 201 are at the
calibration pair's write data. Each write-data bit feeds both calibration
macros through an inverter, two or three hold buffers and a rebuffer from
the setup repair. The tree stage's hold repair made most of each chain, and
the route stage's and the ECO stage's hold repair topped it up. In the
1.0 GHz block 59 of the 64 bits run from the inverter through the whole
chain to a rebuffer that drives both macro pins, so no hold buffer stands
next to a pin. In the derivative the rebuffer stands ahead of the whole
chain on 23 bits, so the chain drives the pins itself, and on 32 more bits
the buffer that topped the chain up went after the rebuffer, next to the
``u_cal1`` pin (20 bits) or to both pins (12 bits). Only 7 bits look like
the 1.0 GHz block's. That puts hold buffers next to 36 pins of ``u_cal0``
and 56 of ``u_cal1``, and 42 of them drive both macros and are counted
twice::

    1.0 GHz block  write_data_q[3]/QN -> _27151_ -> hold2994 -> hold2995 -> hold4000 -> rebuffer342 -> u_cal0, u_cal1 wd_in[3]
    derivative     write_data_q[2]/QN -> _27176_ -> rebuffer344 -> hold2642 -> hold2643 -> hold4204 -> u_cal0 wd_in[2]
                                                                                        -> hold3854 -> u_cal1 wd_in[2]

The 61 more buffers on the paths follow a bare slack 5.2 ps lower on average
(-4.9 against +0.3 ps): the macro clock pins are 2.8 ps later against their
launch registers, and the paths without the chains are 3.9 ps shorter.
Most of it is at the banks' write data (299 distinct buffers against 252),
where ``u_bank0`` to ``u_bank2`` capture 1.3 to 6.4 ps later against the
shared write-data registers than in the 1.0 GHz block. The ECO stage's
padding of endpoints that meet hold narrowly added 32 of them (none in the
1.0 GHz block), and 221 hold buffers in all against 93.

Three suspects were ruled out. The 128-word macro's Liberty view has the
256-word one's setup and hold tables (50 ps at every input) and clock pin,
and the error row's inputs carry 250 buffers against 261. Its launch
registers lie 14 um from it on average, against 11 um in the 1.0 GHz
block. The tree bound
of 30 ps moves every register, launch and capture alike, and the macro
clock pins hang on their own branches after the tree is built. The
records' "macro clock pins 0.7 to 9.1 ps later" compared the derivative's
extracted arrivals with run 30's route-stage estimates. Measured the same
way on both final layouts (``make report-macro-clocks``), they are 12.4 to
19.6 ps later, and the launch registers of the macro inputs 13.7 ps later.

The change that removes the difference is in the count:
``make report-macro-hold`` should count hold buffers along each input's
path, once each, as this trace does. No change to the derivative's layout
is called for by these figures. The calibration pair's separate chains
would go if every hold repair step buffered the write data ahead of the
rebuffer that feeds both macros, but that was not tried.
The chains themselves follow the macro's 50 ps hold time against a clock
that reaches the macro pin after its input registers: moving every macro
clock pin 10 ps earlier would still leave 275 of the derivative's 485
inputs below 5 ps of bare slack, and 191 at 20 ps.

Not run
-------

The derivative was not rebuilt, and neither the count's change nor the
repair order was tried. The trace uses the flow's own parasitics, not
those that the sign-off command extracts. Only the worst hold path into
each pin is traced, so a chain on another path into the same pin is not
counted. A copy of the trace with its library check removed, not
committed, read the slow libraries with the same parasitics: at SS the chains leave at least
+96 ps in the derivative, and without them its worst input would have
-16.6 ps (-16.2 ps in the 1.0 GHz block), so a few chains are needed at SS
too, while their length is set at FF. The chains are longer than FF
needs at the final layout (mean 59 ps against a mean need of 4.9 ps and a
5 ps margin in the derivative); they were sized on placement estimates at
the tree stage and padded at routing and in the ECO stage, which was not
traced further.
