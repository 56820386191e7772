# Flow settings of the 1.2 GHz grade

# SLVT cells on short paths hold less, so hold repair keeps more in hand.
set hold_margin 10.0

# Bound the tree's skew: left free, the tree builder spent up to 16 ps of it
# on port registers, outside the 15 ps window that the 153 ps east budget
# leaves room for.
set clock_max_skew 20.0

# A two-input gate put in series on a dose output costs 26 ps at SS in RVT,
# 21 ps in LVT and 18 ps in SLVT, against the grade's 21 ps of output slack,
# so the east spares are SLVT. Elsewhere 54 of 10,583 core endpoints have
# less than 26 ps, so the other spares stay RVT.
set spare_flavors {east SL register R calibration R grid R}
