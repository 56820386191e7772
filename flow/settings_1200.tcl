# Flow settings of the 1.2 GHz grade

# SLVT cells on short paths hold less, so hold repair keeps more in hand.
set hold_margin 10.0
