Run 42: SRAM clock lead plan from release 2.2
=============================================

Every SRAM input of release 2.2 carries a hold buffer chain, because each
SRAM clock pin arrives at FF after the registers that launch into it.
Release 2.3 schedules each SRAM clock ahead of its own launch registers.
This run plans, from release 2.2's layouts, how far ahead each SRAM clock
must be, adds the own check that holds a rebuilt layout to that plan, and
measures the setup at SS that pays for the move. The last section measures
release 2.3's rebuilt layouts against the plan.

What was run
------------

The clock lead of an SRAM input is its launch register's early clock arrival at
FF, less the SRAM clock pin's late arrival, plus the common path credit of
that path. The clock lead of an SRAM is the least over its timed inputs. Its need
is the clock lead at which the worst input's hold slack without the chain (bare
slack) reaches the 5 ps repair margin, the SRAM clock moving alone, so
need = lead + 5.0 - worst bare slack. The move is need less lead.

The credit is the hold report's common path term with its sign turned. On
``u_bank0`` write data bit 1 of the 1.0 GHz block the timer gives::

    147.9 ^ u_line_buffer.u_bank0.u_macro/clk (fakeram_256x64)
      8.0  155.9   clock uncertainty
     -8.0  147.9   clock reconvergence pessimism
     50.0  197.9   library hold time
    197.9   data required time

so required = capture + hold + uncertainty - credit, and that pin's lead is
111.4 - 147.9 + 8.0 = -28.5 ps. ``scripts/sram_lead_plan.py`` holds every
row of the three reports to the same sum within the reports' rounding, and
stops on a row that misses it, on a credit of the wrong sign, on an
unparsed line and on a level without seven SRAMs.

The inputs are the hold chain reports that ``make report-hold-chains``
wrote on release 2.2's final layouts (run 41), committed as
``excerpts/42_1000_hold_pins_release22.txt``,
``excerpts/42_1200_hold_pins_release22.txt`` and
``excerpts/42_compact_hold_pins_release22.txt``. ``make sram-lead-plan``
writes ``flow/sram_lead_plan.txt`` from them, and ``make
check-sram-lead-plan`` holds the committed plan equal to a fresh one.

``make check-sram-lead`` runs the hold chain trace at FF on the level's
final layout and fast parasitics, prints for each SRAM its lead, the input
that sets it, the SRAM clock's late arrival, the launch registers' early
arrival range, the credit and the worst bare slack, and fails unless every
SRAM's lead is at least the need of the level (``GRADE``) in the plan. It
writes the trace's reports too, so it takes the place of
``report-hold-chains`` in ``checks`` in every level. It replaces the
revision 1 arrival rule. ``make report-macro-clocks`` and its script are
retired, because the clock lead report gives each SRAM clock's arrival at FF and
``make report-sram-setup`` gives it at SS. ``tb/pending`` has the row
``sram-clock-lead`` in place of ``macro-clock-arrival``.

``make report-sram-setup`` reads a layout at SS (slow parasitics, slow
libraries, one session) and gives, per SRAM, the worst setup slack into
each input class, into the enable of the clock gate that drives the SRAM
clock through the macro buffer, and from the read data into registers.
The kit's SRAM has no ``w_mask_in`` pin, so that class reads ``none``. Each
session took about 4 s. The scripts and targets are those of commit
``2c06e59``.

Plan
----

Lead, credit, worst bare slack and need in ps at FF, from the committed
plan. The credit is that of the input that sets the clock lead. The margin is the
lead less the need, as ``make check-sram-lead`` printed it on the same
layouts.

========== =============== ====================== ====== ====================== ==== ==== ======
Level      SRAM            Lead (input)           Credit Worst bare (input)     Need Move Margin
========== =============== ====================== ====== ====================== ==== ==== ======
1.0 GHz    ``u_cal0``      -24.3 (``wd_in[2]``)   3.1    -25.9 (``wd_in[2]``)   6.6  30.9 -30.9
1.0 GHz    ``u_cal1``      -25.8 (``ce_in``)      3.1    -25.0 (``wd_in[2]``)   4.2  30.0 -29.9
1.0 GHz    ``u_bank0``     -28.9 (``wd_in[47]``)  8.0    -40.6 (``wd_in[1]``)   16.7 45.6 -45.5
1.0 GHz    ``u_bank1``     -23.9 (``wd_in[47]``)  8.0    -14.6 (``addr_in[0]``) -4.3 19.6 -19.6
1.0 GHz    ``u_bank2``     -23.3 (``wd_in[47]``)  8.0    -14.7 (``addr_in[1]``) -3.6 19.7 -19.7
1.0 GHz    ``u_bank3``     -26.3 (``wd_in[47]``)  3.1    -28.0 (``wd_in[40]``)  6.7  33.0 -32.9
1.0 GHz    ``u_error_row`` -26.8 (``we_in``)      3.1    -30.0 (``wd_in[0]``)   8.2  35.0 -34.9
grade      ``u_cal0``      -22.8 (``wd_in[4]``)   3.3    -35.9 (``wd_in[48]``)  18.1 40.9 -41.0
grade      ``u_cal1``      -22.6 (``ce_in``)      3.3    -33.7 (``wd_in[48]``)  16.1 38.7 -38.7
grade      ``u_bank0``     -31.5 (``wd_in[10]``)  3.3    -42.7 (``wd_in[30]``)  16.2 47.7 -47.7
grade      ``u_bank1``     -26.0 (``wd_in[10]``)  3.3    -37.7 (``wd_in[10]``)  16.7 42.7 -42.7
grade      ``u_bank2``     -25.3 (``wd_in[10]``)  3.3    -38.3 (``wd_in[10]``)  18.0 43.3 -43.4
grade      ``u_bank3``     -27.6 (``wd_in[10]``)  3.3    -40.8 (``wd_in[10]``)  18.2 45.8 -45.9
grade      ``u_error_row`` -32.9 (``addr_in[0]``) 3.3    -36.3 (``wd_in[2]``)   8.4  41.3 -41.3
derivative ``u_cal0``      -22.2 (``wd_in[15]``)  6.5    -21.9 (``wd_in[42]``)  4.7  26.9 -26.9
derivative ``u_cal1``      -24.9 (``wd_in[15]``)  9.5    -28.7 (``addr_in[3]``) 8.8  33.7 -33.8
derivative ``u_bank0``     -37.0 (``wd_in[41]``)  3.1    -39.2 (``wd_in[32]``)  7.2  44.2 -44.2
derivative ``u_bank1``     -28.5 (``wd_in[41]``)  11.7   -17.5 (``addr_in[3]``) -6.0 22.5 -22.5
derivative ``u_bank2``     -27.3 (``wd_in[41]``)  11.7   -18.5 (``wd_in[42]``)  -3.8 23.5 -23.5
derivative ``u_bank3``     -27.4 (``wd_in[41]``)  3.1    -29.2 (``wd_in[40]``)  6.8  34.2 -34.2
derivative ``u_error_row`` -25.8 (``wd_in[0]``)   6.5    -31.1 (``wd_in[1]``)   10.3 36.1 -36.1
========== =============== ====================== ====== ====================== ==== ==== ======

The needs are -6.0 to +18.2 ps. The figure of about 45 ps in the plan for
release 2.3 is the move of the worst SRAM in each level (45.6, 47.7 and
44.2 ps on ``u_bank0``), not the clock lead. The other SRAMs need less: 19.6 ps
on ``u_bank1`` and ``u_bank2`` of the 1.0 GHz block, which may still lag
their launch registers by about 4 ps. The grade needs 38.7 to 47.7 ps on
every SRAM. In each level one write data bit sets the clock lead of all four
banks, whose write data registers they share, while the worst bare slack
is often on another input (``addr_in[0]`` of ``u_bank1``), so the two
columns name different pins.

The check fails on release 2.2
------------------------------

``make check-sram-lead`` with ``HOLD_CHAIN_DEF`` and ``HOLD_CHAIN_SPEF`` on
each level's released DEF and fast SPEF fails on all seven SRAMs, as it
should, since release 2.2 clocks every SRAM after its launch registers
(``excerpts/42_sram_lead_release22.txt``)::

    sram lead: macro                                   lead input         clock earliest   latest  credit    bare bare_input     need  margin
    sram lead: u_line_buffer.u_bank0.u_macro          -28.8 wd_in[47]     147.9    111.0    120.5     8.0   -40.6 wd_in[1]       16.7   -45.5
    sram lead: u_line_buffer.u_bank1.u_macro          -23.9 wd_in[47]     142.9    111.0    120.5     8.0   -14.6 addr_in[0]     -4.3   -19.6
    Error: sram lead: FAIL: 7 of 7 SRAMs lead their launch registers by less than the need of level 1000 in flow/sram_lead_plan.txt: ...

The margins are -19.6 to -45.5 ps in the 1.0 GHz block, -38.7 to -47.7 ps
in the grade and -22.5 to -44.2 ps in the derivative. The current build of
each level is release 2.2's layout, so ``make checks``, ``make``, ``make
signoff`` and ``make release`` stop at this check until release 2.3's
rebuild.

``make check-sram-lead-failing`` joins ``checks-failing`` in every level.
It adds 200 fF at each SRAM clock pin of the build's own fast SPEF
(``scripts/spef_clock_load.py``), which made the SRAM clocks 59.5 to
60.4 ps later on release 2.2's layouts, more than the largest move, and
expects all seven SRAMs to fail. It also expects a failure without
parasitics and on a plan without the error row's SRAM. ``make
check-sram-lead-plan-failing`` expects a plan with one need raised by
1 ps, and a report line cut to three fields, to fail. All of these failed
as they should in the three levels, and so did ``report-sram-setup-failing``
(no parasitics), ``report-hold-chains-failing`` and, in the 1.0 GHz block,
``check-sram-count-failing`` with the setup report in place of the retired
arrival report. The whole of ``make checks-failing`` was not run.

Setup at SS
-----------

An earlier SRAM clock takes setup from the SRAM inputs and from the enable
of its clock gate, whose clock pin moves with the SRAM's, and gives it to
the read side. The move at SS is the move at FF scaled by the clock's
insertion at SS over that at FF, taken for each SRAM clock pin from its
late arrival in the two sessions (1.88 to 1.98). The registers' mean late
arrival scales by about the same, 247.9 over 132.4 ps (1.87) in the
1.0 GHz block, 247.7 over 132.8 ps (1.87) in the grade and 276.8 over
146.6 ps (1.89) in the derivative. The inputs column is the worst of the
four classes, with its class. Slacks in ps at SS on release 2.2's layouts
(``excerpts/42_sram_setup_release22.txt``), the last three columns after
the move.

========== =============== ======= ===== ======= ================== ====== ===== ====== ====== =====
Level      SRAM            Move FF SS/FF Move SS Inputs (class)     Enable Read  Inputs Enable Read
                                                                                 after  after  after
========== =============== ======= ===== ======= ================== ====== ===== ====== ====== =====
1.0 GHz    ``u_cal0``      30.9    1.90  58.6    608.5 (write data) 555.0  505.7 549.9  496.4  564.3
1.0 GHz    ``u_cal1``      30.0    1.88  56.3    585.4 (address)    472.0  489.5 529.1  415.7  545.8
1.0 GHz    ``u_bank0``     45.6    1.89  86.0    479.9 (write data) 676.0  534.6 393.9  590.0  620.6
1.0 GHz    ``u_bank1``     19.6    1.90  37.3    472.9 (write data) 559.5  541.8 435.6  522.2  579.1
1.0 GHz    ``u_bank2``     19.7    1.90  37.5    476.4 (write data) 564.4  601.9 438.9  526.9  639.4
1.0 GHz    ``u_bank3``     33.0    1.92  63.5    470.6 (write data) 628.8  595.2 407.1  565.3  658.7
1.0 GHz    ``u_error_row`` 35.0    1.93  67.5    581.0 (write data) 552.4  589.2 513.5  484.9  656.7
grade      ``u_cal0``      40.9    1.98  80.9    400.1 (write data) 375.7  331.8 319.2  294.8  412.7
grade      ``u_cal1``      38.7    1.91  74.0    406.3 (address)    301.6  334.5 332.3  227.6  408.5
grade      ``u_bank0``     47.7    1.91  91.3    363.4 (write data) 370.9  357.6 272.1  279.6  448.9
grade      ``u_bank1``     42.7    1.91  81.7    247.0 (write data) 383.7  367.6 165.3  302.0  449.3
grade      ``u_bank2``     43.3    1.94  84.2    281.1 (write data) 407.0  412.2 196.9  322.8  496.4
grade      ``u_bank3``     45.8    1.95  89.3    283.1 (write data) 327.4  408.9 193.8  238.1  498.2
grade      ``u_error_row`` 41.3    1.91  79.0    400.6 (address)    449.9  421.6 321.6  370.9  500.6
derivative ``u_cal0``      26.9    1.91  51.4    468.3 (write data) 548.6  461.7 416.9  497.2  513.1
derivative ``u_cal1``      33.7    1.92  64.7    580.0 (address)    596.2  495.0 515.3  531.5  559.7
derivative ``u_bank0``     44.2    1.89  83.5    469.3 (write data) 558.3  525.2 385.8  474.8  608.7
derivative ``u_bank1``     22.5    1.91  43.0    474.1 (write data) 563.7  535.9 431.1  520.7  578.9
derivative ``u_bank2``     23.5    1.91  44.9    469.3 (write data) 564.0  589.2 424.4  519.1  634.1
derivative ``u_bank3``     34.2    1.91  65.3    434.8 (write data) 502.7  591.8 369.5  437.4  657.1
derivative ``u_error_row`` 36.1    1.91  69.0    585.9 (write data) 642.2  577.4 516.9  573.2  646.4
========== =============== ======= ===== ======= ================== ====== ===== ====== ====== =====

The least setup left is 165.3 ps, on the grade's ``u_bank1`` write data,
and 227.6 ps on a gate enable (the grade's ``u_cal1``). Setup does not bound
the move in any level. The figures rest on the SRAM's typical-only view
(50 ps setup and hold at every corner), so they are estimates.

Release 2.3
-----------

The same targets ran on release 2.3's final layouts, copies of the main
build's final folders, built by the flow of commit ``8f77fed`` and equal to
the base hashes of ``7c468e9``. The DEFs' SHA-256 begin ``ed8873dd80b5``
(1.0 GHz block), ``20fce49023a0`` (grade) and ``3191942debc0``
(derivative), and the hold buffer classes of this run list them in full.
For example::

    make GRADE=1200 CHECKS=build/after/1200 check-sram-lead \
        HOLD_CHAIN_DEF=<release 2.3>/1200/flow/final/bpc_channel.def \
        HOLD_CHAIN_SPEF=<release 2.3>/1200/flow/final/bpc_channel.fast.spef
    make GRADE=1200 CHECKS=build/after/1200 report-sram-setup \
        SRAM_SETUP_DEF=<release 2.3>/1200/flow/final/bpc_channel.def \
        SRAM_SETUP_SPEF=<release 2.3>/1200/flow/final/bpc_channel.slow.spef

``make check-sram-lead`` passes on all 21 SRAMs
(``excerpts/42_sram_lead_release23.txt``)::

    sram lead: all 7 SRAMs lead their launch registers by at least the need of level 1200 in flow/sram_lead_plan.txt

Lead at FF in ps, release 2.3. The clock is the SRAM clock pin's late
arrival and the launch the launch registers' earliest arrival. The need is
the plan's, and the margins are the clock lead less the need, release 2.2's from
the check above.

========== =============== ======= ======= ====== ====================== ====== ====================== ==== ====== ======
Level      SRAM            Clock   Clock   Launch Lead (input)           Credit Worst bare (input)     Need Margin Margin
                           2.2     2.3                                                                      2.2    2.3
========== =============== ======= ======= ====== ====================== ====== ====================== ==== ====== ======
1.0 GHz    ``u_cal0``      138.0   103.1   118.2  20.7 (``wd_in[2]``)    5.7    19.5 (``addr_in[0]``)  6.6  -30.9  14.1
1.0 GHz    ``u_cal1``      141.7   110.1   118.2  13.8 (``wd_in[2]``)    5.7    13.1 (``addr_in[2]``)  4.2  -29.9  9.6
1.0 GHz    ``u_bank0``     147.9   94.8    117.7  22.9 (``wd_in[47]``)   0.0    23.4 (``wd_in[1]``)    16.7 -45.5  6.2
1.0 GHz    ``u_bank1``     142.9   84.9    117.7  32.8 (``wd_in[47]``)   0.0    31.5 (``addr_in[0]``)  -4.3 -19.6  37.1
1.0 GHz    ``u_bank2``     142.3   113.0   117.7  10.5 (``wd_in[47]``)   5.7    7.5 (``addr_in[1]``)   -3.6 -19.7  14.1
1.0 GHz    ``u_bank3``     140.4   110.2   117.7  13.2 (``wd_in[47]``)   5.7    9.8 (``addr_in[7]``)   6.7  -32.9  6.5
1.0 GHz    ``u_error_row`` 142.3   91.3    119.3  27.9 (``we_in``)       0.0    27.4 (``wd_in[25]``)   8.2  -34.9  19.7
grade      ``u_cal0``      138.7   84.5    124.6  40.1 (``wd_in[38]``)   0.0    38.0 (``wd_in[0]``)    18.1 -41.0  22.0
grade      ``u_cal1``      141.6   90.8    124.6  33.8 (``wd_in[38]``)   0.0    32.3 (``addr_in[1]``)  16.1 -38.7  17.7
grade      ``u_bank0``     145.4   102.9   121.9  19.1 (``wd_in[10]``)   0.0    21.7 (``wd_in[14]``)   16.2 -47.7  2.9
grade      ``u_bank1``     139.9   94.5    121.9  27.4 (``wd_in[10]``)   0.0    30.2 (``addr_in[3]``)  16.7 -42.7  10.7
grade      ``u_bank2``     139.2   93.6    121.9  28.4 (``wd_in[10]``)   0.0    30.8 (``addr_in[1]``)  18.0 -43.4  10.4
grade      ``u_bank3``     141.5   90.1    121.9  31.9 (``wd_in[10]``)   0.0    35.2 (``addr_in[2]``)  18.2 -45.9  13.7
grade      ``u_error_row`` 152.0   98.6    124.0  25.4 (``wd_in[45]``)   0.0    23.3 (``wd_in[36]``)   8.4  -41.3  17.0
derivative ``u_cal0``      153.5   120.2   127.2  14.6 (``wd_in[13]``)   7.6    12.4 (``addr_in[1]``)  4.7  -26.9  9.9
derivative ``u_cal1``      159.2   103.6   127.2  27.9 (``wd_in[13]``)   4.2    30.2 (``wd_in[10]``)   8.8  -33.8  19.1
derivative ``u_bank0``     162.4   87.1    126.4  39.3 (``wd_in[41]``)   0.0    40.9 (``wd_in[32]``)   7.2  -44.2  32.1
derivative ``u_bank1``     162.5   127.7   126.4  6.6 (``wd_in[41]``)    7.9    12.5 (``addr_in[2]``)  -6.0 -22.5  12.6
derivative ``u_bank2``     161.3   127.2   126.4  7.1 (``wd_in[41]``)    7.9    11.9 (``we_in``)       -3.8 -23.5  10.9
derivative ``u_bank3``     152.8   102.6   126.4  28.1 (``wd_in[41]``)   4.2    28.0 (``addr_in[2]``)  6.8  -34.2  21.3
derivative ``u_error_row`` 159.0   108.5   129.0  24.7 (``wd_in[1]``)    4.2    22.5 (``wd_in[2]``)    10.3 -36.1  14.4
========== =============== ======= ======= ====== ====================== ====== ====================== ==== ====== ======

The least margins are 2.9 ps on the grade's ``u_bank0``, 6.2 and 6.5 ps
on the 1.0 GHz block's ``u_bank0`` and ``u_bank3``, and 9.9 ps on the
derivative's ``u_cal0``. The SRAM clocks now arrive at FF 84.5 to 127.7 ps
against 138.0 to 162.5 ps in release 2.2. The launch registers' earliest
arrival came 2 to 12 ps later, which adds to each lead. All seven SRAMs of
the grade, three of the 1.0 GHz block and one of the derivative share no
clock path with the launch registers of the input that sets their lead, as
a branch from the clock port's own net does, so their credit is 0 against
3.1 to 11.7 ps in release 2.2. The check counts that loss, as planned.

``make report-hold-chains`` on the same layouts, and on release 2.2's with
the current trace, summed over the 485 traced SRAM inputs of each level:

========== ======= ===== ======= ======= ====== ==========
Level      Release Pins  Chained Buffers At pin Worst bare
========== ======= ===== ======= ======= ====== ==========
1.0 GHz    2.2     485   482     876     50     -40.6
1.0 GHz    2.3     485   33      24      0      +7.5
grade      2.2     485   485     1,173   581    -42.7
grade      2.3     485   3       3       1      +21.7
derivative 2.2     485   485     937     155    -39.2
derivative 2.3     485   23      23      0      +11.9
========== ======= ===== ======= ======= ====== ==========

Buffers counts the distinct hold buffers on the paths, and at pin those
beside the SRAM pin. The trace marks every remaining chain as not needed
at FF, and the worst slack without a chain, +7.5, +21.7 and +11.9 ps, is
above the 5 ps repair margin.

``make check-sram-lead-failing`` passed on the release 2.3 copies in all
three levels. The 200 fF made the SRAM clocks 59.5 to 60.3 ps later, and
all 21 SRAMs failed with margins of -22.9 to -56.7 ps, so the bad input
now fails on layouts that pass.

Setup at SS on release 2.3 (``excerpts/42_sram_setup_release23.txt``), in
ps. The move at SS is the SRAM clock pin's late arrival in release 2.2 less
that in release 2.3, beside the planned move. The plan's columns repeat the
"after" estimates of the table above.

========== =============== ======= ======= ====================== ====== ===== ====== ====== =====
Level      SRAM            Move SS Move SS Inputs (class)         Enable Read  Inputs Enable Read
                           plan                                                plan   plan   plan
========== =============== ======= ======= ====================== ====== ===== ====== ====== =====
1.0 GHz    ``u_cal0``      58.6    57.7    621.2 (write data)     569.4  577.9 549.9  496.4  564.3
1.0 GHz    ``u_cal1``      56.3    50.7    603.8 (chip select)    496.6  563.0 529.1  415.7  545.8
1.0 GHz    ``u_bank0``     86.0    104.4   460.3 (write data)     535.5  639.0 393.9  590.0  620.6
1.0 GHz    ``u_bank1``     37.3    110.8   451.6 (write data)     527.5  652.8 435.6  522.2  579.1
1.0 GHz    ``u_bank2``     37.5    51.4    503.2 (write data)     564.8  662.7 438.9  526.9  639.4
1.0 GHz    ``u_bank3``     63.5    54.9    495.5 (write data)     613.0  668.1 407.1  565.3  658.7
1.0 GHz    ``u_error_row`` 67.5    104.5   585.5 (chip select)    472.4  700.8 513.5  484.9  656.7
grade      ``u_cal0``      80.9    109.1   410.8 (chip select)    309.7  464.1 319.2  294.8  412.7
grade      ``u_cal1``      74.0    95.7    396.7 (address)        318.5  451.5 332.3  227.6  408.5
grade      ``u_bank0``     91.3    87.3    424.8 (write data)     343.5  457.2 272.1  279.6  448.9
grade      ``u_bank1``     81.7    88.3    335.8 (write data)     339.8  468.3 165.3  302.0  449.3
grade      ``u_bank2``     84.2    91.6    332.6 (write data)     362.8  516.5 196.9  322.8  496.4
grade      ``u_bank3``     89.3    101.7   325.5 (write data)     225.9  523.1 193.8  238.1  498.2
grade      ``u_error_row`` 79.0    105.2   418.0 (address)        320.9  532.3 321.6  370.9  500.6
derivative ``u_cal0``      51.4    59.4    605.5 (write data)     591.9  524.0 416.9  497.2  513.1
derivative ``u_cal1``      64.7    103.8   598.3 (write data)     490.3  606.0 515.3  531.5  559.7
derivative ``u_bank0``     83.5    145.4   477.8 (write data)     423.5  670.8 385.8  474.8  608.7
derivative ``u_bank1``     43.0    66.2    569.5 (write data)     552.0  603.6 431.1  520.7  578.9
derivative ``u_bank2``     44.9    63.6    539.0 (write data)     575.0  656.9 424.4  519.1  634.1
derivative ``u_bank3``     65.3    92.8    488.0 (write data)     487.4  693.8 369.5  437.4  657.1
derivative ``u_error_row`` 69.0    95.6    615.8 (address)        543.3  674.1 516.9  573.2  646.4
========== =============== ======= ======= ====================== ====== ===== ====== ====== =====

The least setup left is 325.5 ps into the SRAM inputs (the grade's
``u_bank3`` write data) and 225.9 ps into a gate enable (the grade's
``u_bank3``), against 165.3 and 227.6 ps in the plan. The SRAM clocks moved
further at SS than planned in 17 of 21 SRAMs, up to 145.4 ps (the
derivative's ``u_bank0``). The plan's estimate kept release 2.2's data
paths with their chains. Without the chains the inputs kept 16 to 189 ps
more setup than estimated in every SRAM, although the registers' late
mean clock arrival at SS also came later (266.5, 278.1 and 284.7 ps
against 247.9, 247.7 and 276.8 ps). The gate enables have no chain to
lose, and seven of them kept less than estimated, by up to 54.5 ps (the
1.0 GHz block's ``u_bank0``). The read side gained 60.8 to 145.6 ps over
release 2.2. Setup at SS does not bound the schedule in any level. These
figures rest on the SRAM's typical-only view, so they are estimates.

Not checked
-----------

The need assumes that the paths into the SRAMs and their credit stay as
in release 2.2 and that only the SRAM clock moves. A branch that leaves the
tree nearer the root shares less of its path with the launch registers,
which lowers the credit, and the check counts that against the clock lead in the
rebuilt layout. A path that gets shorter in the rebuild is not in the plan
and is left to sign-off's hold at FF. Hold on the read side falls by the
move at FF. No make target reports it. A one-off query in the layout
tool's timer gave at least 187.8 ps of hold slack at FF from every SRAM's
read data on release 2.2's layouts, against a move of at most 47.7 ps, and
sign-off's hold at FF covers it. The scan shift mode, which opens every clock gate, was not
timed here. The bad SPEF makes every SRAM clock 60 ps later, so it fails
the check on any rebuilt layout whose SRAMs lead their need by less than
that. On release 2.3's layouts it made every SRAM fail by 22.9 ps or more.
Sign-off's own setup and hold were not run on release 2.3 for this record.
