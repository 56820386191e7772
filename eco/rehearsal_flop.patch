# Rehearsal: two spare inverters and a spare flop at the register port
#
# The format is that of the first rehearsal patch. The flop copies a
# register-port register on the same leaf of the rclk tree and feeds only
# the scan chain, which it joins on its own.

spare first INV near u_regs.front_wdata_q[5]$_DFFE_PP_
spare second INV near u_regs.front_wdata_q[5]$_DFFE_PP_
spare shadow SDF near u_regs.front_wdata_q[6]$_DFFE_PP_

# first inverter on the D net
connect first/A u_regs.front_wdata_q[5]$_DFFE_PP_/D
net eco_wdata5_inverted
connect first/Y eco_wdata5_inverted

# second inverter into D
connect second/A eco_wdata5_inverted
net eco_wdata5
connect second/Y eco_wdata5
move u_regs.front_wdata_q[5]$_DFFE_PP_/D eco_wdata5

# flop on the register's output and clock
connect shadow/D u_regs.front_wdata_q[6]$_DFFE_PP_/QN
connect shadow/CLK u_regs.front_wdata_q[6]$_DFFE_PP_/CLK
