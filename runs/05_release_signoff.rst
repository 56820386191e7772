Run 05: make signoff from a clean checkout
==========================================

A fresh clone of commit ``8f26460``, placed beside the locked limits, ran
``make signoff``: synthesis, layout, GDS, hand-off views, picture and the
own checks, then the sign-off command on the result, in 15 minutes 34
seconds at 8 cores. This is the run that signs the block off::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bpc_channel: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The own checks passed on the same build: every chain shifted without error,
no control output was unknown after reset in the RTL or the netlist,
utilization 54.8% with no SLVT cell, clk skew 50.8 ps by the project's own
report with the 217 port registers within -14.2 to +12.7 ps of the mean
arrival, and the floorplan and scan targets held.

Run 06 repeated this run with one more check, and its excerpts are kept in
``runs/excerpts/``. Every figure equals run
04's, since the flow is deterministic at a fixed thread count and the commits
between the two changed only documents and records.

DRC is judged on 40 of the die's 200 windows a run. Two more draws on the
same layout, ``--only drc --seed 3`` and ``--seed 4``, passed too (3 of 3
items each, 13,799 and 13,800 stock markers not judged), so three draws of
40 windows have seen no marker; windows that none of them drew were not
checked. The rest of what was not checked is as in run 04: one mutant that
no test can reach, and SRAM figures that rest on a typical-only view.
