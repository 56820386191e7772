# Rehearsal: two spare inverters ahead of a register-port register
#
# One edit a line, '#' to the end of a line is a comment:
#   spare HANDLE KIND near INSTANCE   the free spare of KIND nearest to INSTANCE
#   spare HANDLE KIND at X Y          the same, nearest to a point in um
#   ... in REGION                     after either, only the spares of a region
#                                     of the spare plan (east, register, ...)
#   net NAME                          a new net
#   connect PIN TARGET                an open pin onto TARGET
#   move PIN TARGET                   a connected input pin off its net onto TARGET
# KIND is INV, NAND2, NOR2, AOI21, OAI21, XOR2, BUF or SDF. PIN is
# INSTANCE/PIN, where INSTANCE may be a handle, or driver:NET for the cell
# that drives NET (driver:dose_data[3] is that port's buffer). TARGET is a
# net's name, or INSTANCE/PIN for the net that pin is on now. Edits apply in
# their order.
# A used spare leaves its tie net; every pin of it must be connected by the
# patch, except SI and SE of a flop, which joins the shortest chain of its
# clock.

spare first INV near u_regs.front_wdata_q[5]$_DFFE_PP_
spare second INV near u_regs.front_wdata_q[5]$_DFFE_PP_

# first inverter on the D net
connect first/A u_regs.front_wdata_q[5]$_DFFE_PP_/D
net eco_wdata5_inverted
connect first/Y eco_wdata5_inverted

# second inverter into D
connect second/A eco_wdata5_inverted
net eco_wdata5
connect second/Y eco_wdata5
move u_regs.front_wdata_q[5]$_DFFE_PP_/D eco_wdata5
