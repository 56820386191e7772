# Flow settings of the compact derivative

# The slot that chip integration wires to, held from the first layout.
set frozen_die {172.8 86.4}

# Six 42 um macros stand side by side in the 82 um core. Channels of 14 um
# beside the bank pairs gave the most setup slack of 12, 14 and 16 um; at
# 16 um the calibration pair crowds the error row.
set bank_pair_gap 14.0

# Pins come from the derivative's own abstract once it is committed, and
# until then from the 1.0 GHz block's, scaled to the slot.
set pin_abstract $root_dir/views/compact/bpc_channel_compact.lef
set pin_template $root_dir/views/bpc_channel.lef

# spare cells of the derivative's layout
set spare_plan $root_dir/flow/spare_plan_compact.txt

# Bound the tree's skew at 30 ps. Left free, it put a port register 15.2 ps
# after the mean arrival, outside the 15 ps window. Bounded at 20 ps, the
# tree took 476 buffers and drew 3.59 mW in the throughput window, 0.54 mW
# more than at 30 ps (294 buffers, port registers +2.0 to +10.2 ps), which
# put the window power over its goal.
set clock_max_skew 30.0

# The slot fixes the outline, so the floorplan check holds the placement to
# the utilization that the slot gives the release 2.0 netlist, not to the
# 54% that sized the 1.0 GHz block.
set target_utilization 0.64
