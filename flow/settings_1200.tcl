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

# Sign-off read 1.5 ps less hold than the flow on dose_ready, the worst
# hold path, and the 1.0 GHz block keeps 5 ps.
set hold_margin 5.0

# Bound the tree's skew: left free, the tree builder spent up to 16 ps of it
# on port registers, outside the 15 ps window that the 153 ps east budget
# leaves room for.
set clock_max_skew 20.0

# A two-input gate put in series on a dose output costs 26 ps at SS in RVT,
# 21 ps in LVT and 18 ps in SLVT, against the grade's 21 ps of output slack,
# so the east spares are SLVT. Elsewhere 54 of 10,583 core endpoints have
# less than 26 ps, so the other spares stay RVT.
set spare_flavors {east SL register R calibration R grid R}
