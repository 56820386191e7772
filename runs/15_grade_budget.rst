Run 15: release 1.0's layout timed at 833 ps
============================================

Before any layout of the 1.2 GHz grade, the routed layout of release 1.0 was
timed again with the core clock at 833 ps. The layout and parasitics are
those that sign-off exported in run 14 (``layout/final.def`` and
``parasitics/SS.spef`` of the clean checkout of ``a98a6a3``). The constraints
are the committed ``func.sdc`` with ``CORE_PERIOD_PS=833``, so port budgets,
uncertainty and derates are unchanged. Nothing was placed or routed. The
timer is the layout tool's (``make report-budget``, which runs
``scripts/slack_budget.tcl``), which matched sign-off's worst slack within
0.2 ps on this layout at 1,000 ps::

    make report-budget CORE_PERIOD_PS=833 BUDGET_DEF=.../layout/final.def \
        BUDGET_SPEF=.../parasitics/SS.spef
    slack budget: func mode, SS corner, clk at 833 ps, read final.def with SS.spef
    slack budget: 485 endpoints below 0 ps
    slack budget: 485 failing endpoints in 21 classes

The script keeps the worst path to every setup endpoint below a slack limit
and groups it by start and end register, with lane and bit indexes removed.
By the endpoint's unit:

============================ ========= ===========
Unit                         Endpoints Worst slack
============================ ========= ===========
kernel (``u_deconv``)        250       -138.6 ps
resampler (``u_resampler``)  101       -125.5 ps
window (``cov_valid`` in)    67        -51.1 ps
output ports                 41        -51.5 ps
quantizer (diffusion carry)  25        -43.6 ps
flow control (``ready_q``)   1         -42.2 ps
============================ ========= ===========

The worst classes are the corner and edge coefficient products into
``scaled_q`` (-138.6 and -132.7 ps), the vertical fraction product into
``resampled_q`` (-125.5 ps) and the center product (-124.8 ps). They are
followed by ``dose_data_q`` to ``dose_data`` (-51.5 ps), ``cov_valid`` to
the 80 ``input_q`` enables (-51.1 ps), the diffusion carry ``error_q`` to
``level_q`` (-43.6 ps) and back to ``error_q`` (-32.0 ps), and
``dose_ready`` to ``ready_q`` (-42.2 ps). The full class list, the unit
table and the watched groups at 833 ps are in
``runs/excerpts/15_budget_833.txt``.

With the limit raised to 250 ps the same run shows the classes that pass.
No path that starts at an SRAM output is among the 1,482 endpoints under
250 ps. The transfer count reaches the macro enable registers with 17.9 ps,
and the advance copies reach the first clock gate with 206 ps. Hold at FF
does not move with the period. ``make report-paths`` at 833 ps gives the
same worst hold as run 14, 10.3 ps.

The specification's section on speed grades takes each class's gain and fix
from this run. The RTL was left as it is for a first attempt that changes
only threshold, synthesis period and hold margin (run 16).

What was not run: sign-off's own timing at 833 ps on this layout, and
hold at SS. The classes rest on the layout tool's timer, which read about
30 ps pessimistic on output ports at 1,000 ps (run 13).
