# Flow settings of the 1.2 GHz grade

# Every repair that may choose SLVT, and the leakage recovery, keeps this
# much setup slack in the flow's own timer. Sign-off read up to 6.2 ps more
# than the flow on a product path, but 0.3 ps less on cov_valid, whose
# budget counts from a reference register that each timer picks for
# itself, so 1.5 ps are kept above the 3.5 ps target.
set setup_margin 5.0

# A two-input gate in series on a dose output costs 18 ps at SS in SLVT,
# so the dose outputs are repaired to that much setup slack, and the dose
# interface is SLVT as in release 2.0.
set dose_flavor SL
set dose_output_margin [expr {18.0 - $setup_margin}]

# The port budgets count from the register nearest the mean clock arrival,
# which the flow's two-corner timer and sign-off's one-corner sessions pick
# apart. Sign-off has read the inputs up to 3.3 ps worse than the flow, even
# on its own parasitics (cov_valid into frame_pending_q at +2.7 ps where
# the flow read +6.0 ps), so the repairs hold the inputs 8 ps further in.
set port_input_margin 8.0

# Sign-off read 1.5 ps less hold than the flow on dose_ready, the worst
# hold path, and the 1.0 GHz block keeps 5 ps.
set hold_margin 5.0

# The tree's skew is left free. A bound under the 44 ps that the tree
# builder keeps for routing makes it build for no skew at all, which in
# revision 3 cost 331 to 539 tree buffers by chance of the sinks, and up to
# 0.9 mW of clock network in the throughput window. Free, the builder can
# put a port register outside the 15 ps window that the 153 ps east budget
# leaves room for (16 ps in release 2.0), and the tree stage stops there.
set clock_max_skew ""

# A two-input gate put in series on a dose output costs 26 ps at SS in RVT,
# 21 ps in LVT and 18 ps in SLVT, against the grade's 21 ps of output slack,
# so the east spares are SLVT. Elsewhere 54 of 10,583 core endpoints have
# less than 26 ps, so the other spares stay RVT.
set spare_flavors {east SL register R calibration R grid R}
