# Channel blanking and metal revision: gate-level patch of the 1.0 GHz block
#
# The register block gains blank_q on a spare flop of the register cluster,
# clocked from the leaf of u_regs.step_q[0], with its decode, reset and read
# back, and INFO.REV = 1 on read data bit 16. Each dose bit is gated ahead of
# its load multiplexer by an east NAND2 and inverter, fed with blank_q's
# inverted output through spare buffers. The format is that of the rehearsal
# patches (see the specification, section Metal-only ECO).
#
# Base nets that the patch reads:
#   _05963_                          address bits 11:4 zero
#   _05965_                          address bits 3:2 zero
#   _05972_                          address bit 1
#   net1012                          address bit 0
#   _05876_                          first step of an access (step_q[0])
#   _05875_                          access is a write (write_q)
#   _05968_                          last step of an access (step_q[3])
#   u_regs.step_q[3] QN              last step, inverted
#   _06260_                          write data bit 0
#   _05993_                          an INFO read (address 0x002, not a write)
#   u_flow_ctrl.register_reset_q     core reset of the register block

# flop, on the leaf of the step register
spare blank SDF near u_regs.step_q[0]$_DFF_P_ in register
connect blank/CLK u_regs.step_q[0]$_DFF_P_/CLK
net blank_n
connect blank/QN blank_n

# decode the BLANK address
spare upper_n NAND2 near u_regs.step_q[0]$_DFF_P_
spare low_n NAND2 near u_regs.step_q[0]$_DFF_P_
spare select NOR2 near u_regs.step_q[0]$_DFF_P_
spare select_n INV near u_regs.step_q[0]$_DFF_P_
net blank_upper_n
connect upper_n/A _05963_
connect upper_n/B _05965_
connect upper_n/Y blank_upper_n
net blank_low_n
connect low_n/A _05972_
connect low_n/B net1012
connect low_n/Y blank_low_n
net blank_select
connect select/A blank_upper_n
connect select/B blank_low_n
connect select/Y blank_select
net blank_select_n
connect select_n/A blank_select
connect select_n/Y blank_select_n

# write in the first step, clear on core reset
spare write_n NAND2 near u_regs.step_q[0]$_DFF_P_
spare enable NOR2 near u_regs.step_q[0]$_DFF_P_
spare keep NOR2 near u_regs.step_q[0]$_DFF_P_
spare next_n AOI21 near u_regs.step_q[0]$_DFF_P_
spare next NOR2 near u_regs.step_q[0]$_DFF_P_
net blank_write_n
connect write_n/A _05876_
connect write_n/B _05875_
connect write_n/Y blank_write_n
net blank_enable
connect enable/A blank_write_n
connect enable/B blank_select_n
connect enable/Y blank_enable
net blank_keep
connect keep/A blank_enable
connect keep/B blank_n
connect keep/Y blank_keep
net blank_next_n
connect next_n/A1 blank_enable
connect next_n/A2 _06260_
connect next_n/B blank_keep
connect next_n/Y blank_next_n
net blank_next
connect next/A u_flow_ctrl.register_reset_q
connect next/B blank_next_n
connect next/Y blank_next
connect blank/D blank_next

# read BLANK back on bit 0 in the last step
spare read NOR2 near u_regs.rdata_q[0]$_DFFE_PP_
spare held NOR2 near u_regs.rdata_q[0]$_DFFE_PP_
spare rdata0_n AOI21 near u_regs.rdata_q[0]$_DFFE_PP_
spare rdata0 INV near u_regs.rdata_q[0]$_DFFE_PP_
net blank_read
connect read/A u_regs.step_q[3]$_DFF_P_/QN
connect read/B _05875_
connect read/Y blank_read
net blank_held
connect held/A blank_select_n
connect held/B blank_n
connect held/Y blank_held
net rdata0_next_n
connect rdata0_n/A1 blank_read
connect rdata0_n/A2 blank_held
connect rdata0_n/B u_regs.rdata_q[0]$_DFFE_PP_/D
connect rdata0_n/Y rdata0_next_n
net rdata0_next
connect rdata0/A rdata0_next_n
connect rdata0/Y rdata0_next
move u_regs.rdata_q[0]$_DFFE_PP_/D rdata0_next

# read REV = 1 on bit 16 of INFO in the last step
spare rdata16_n AOI21 near u_regs.rdata_q[16]$_DFFE_PP_
spare rdata16 INV near u_regs.rdata_q[16]$_DFFE_PP_
net rdata16_next_n
connect rdata16_n/A1 _05968_
connect rdata16_n/A2 _05993_
connect rdata16_n/B u_regs.rdata_q[16]$_DFFE_PP_/D
connect rdata16_n/Y rdata16_next_n
net rdata16_next
connect rdata16/A rdata16_next_n
connect rdata16/Y rdata16_next
move u_regs.rdata_q[16]$_DFFE_PP_/D rdata16_next

# fan blank_q out to the east
spare trunk BUF near u_regs.step_q[0]$_DFF_P_ in register
spare leaf_north BUF at 181.5 44.5
spare leaf_south BUF at 181.5 39.0
net blank_trunk
connect trunk/A blank_n
connect trunk/Y blank_trunk
net blank_leaf_north
connect leaf_north/A blank_trunk
connect leaf_north/Y blank_leaf_north
net blank_leaf_south
connect leaf_south/A blank_trunk
connect leaf_south/Y blank_leaf_south

# Dose gates, written by scripts/dose_gates.py from the base's final netlist and DEF:
# 36 bits load through AO21 and NOR2, 4 through AO22.

# bit 0: AO21x1 _28493_, data on _28492_/A
spare gate0 NAND2 at 173.988 40.635 in east  # spare_e1_nand2_3, 10.3 um
spare inverter0 INV at 175.959 42.255 in east  # spare_e2_inv_4, 6.7 um
net dose0_level
connect inverter0/A _28492_/A
connect inverter0/Y dose0_level
connect gate0/A dose0_level
connect gate0/B blank_leaf_north
net dose0_shown_n
connect gate0/Y dose0_shown_n
move _28492_/A dose0_shown_n

# bit 1: AO21x1 _28495_, data on _28494_/B
spare gate1 NAND2 at 183.978 41.175 in east  # spare_e5_nand2_0, 1.4 um
spare inverter1 INV at 183.573 41.175 in east  # spare_e5_inv_1, 1.8 um
net dose1_level
connect inverter1/A _28494_/B
connect inverter1/Y dose1_level
connect gate1/A dose1_level
connect gate1/B blank_leaf_north
net dose1_shown_n
connect gate1/Y dose1_shown_n
move _28494_/B dose1_shown_n

# bit 2: AO21x1 _28497_, data on _28496_/A
spare gate2 NAND2 at 182.196 41.175 in east  # spare_e5_nand2_1, 3.7 um
spare inverter2 INV at 183.411 41.175 in east  # spare_e5_inv_2, 2.5 um
net dose2_level
connect inverter2/A _28496_/A
connect inverter2/Y dose2_level
connect gate2/A dose2_level
connect gate2/B blank_leaf_north
net dose2_shown_n
connect gate2/Y dose2_shown_n
move _28496_/A dose2_shown_n

# bit 3: AO21x1 _28499_, data on _28498_/B
spare gate3 NAND2 at 176.364 44.145 in east  # spare_e2_nand2_4, 6.6 um
spare inverter3 INV at 174.447 43.875 in east  # spare_e2_inv_1, 8.8 um
net dose3_level
connect inverter3/A _28498_/B
connect inverter3/Y dose3_level
connect gate3/A dose3_level
connect gate3/B blank_leaf_north
net dose3_shown_n
connect gate3/Y dose3_shown_n
move _28498_/B dose3_shown_n

# bit 4: AO21x1 _28501_, data on _28500_/A
spare gate4 NAND2 at 175.770 45.225 in east  # spare_e3_nand2_1, 7.6 um
spare inverter4 INV at 182.817 45.495 in east  # spare_e7_inv_0, 0.2 um
net dose4_level
connect inverter4/A _28500_/A
connect inverter4/Y dose4_level
connect gate4/A dose4_level
connect gate4/B blank_leaf_north
net dose4_shown_n
connect gate4/Y dose4_shown_n
move _28500_/A dose4_shown_n

# bit 5: AO21x1 _28503_, data on _28502_/A
spare gate5 NAND2 at 176.742 43.065 in east  # spare_e2_nand2_2, 7.3 um
spare inverter5 INV at 182.493 42.525 in east  # spare_e6_inv_3, 2.1 um
net dose5_level
connect inverter5/A _28502_/A
connect inverter5/Y dose5_level
connect gate5/A dose5_level
connect gate5/B blank_leaf_north
net dose5_shown_n
connect gate5/Y dose5_shown_n
move _28502_/A dose5_shown_n

# bit 6: AO21x1 _28505_, data on _28504_/A
spare gate6 NAND2 at 174.204 40.365 in east  # spare_e1_nand2_2, 14.8 um
spare inverter6 INV at 174.555 43.335 in east  # spare_e2_inv_2, 11.5 um
net dose6_level
connect inverter6/A _28504_/A
connect inverter6/Y dose6_level
connect gate6/A dose6_level
connect gate6/B blank_leaf_north
net dose6_shown_n
connect gate6/Y dose6_shown_n
move _28504_/A dose6_shown_n

# bit 7: AO21x1 _28507_, data on _28506_/A
spare gate7 NAND2 at 184.356 43.065 in east  # spare_e6_nand2_0, 0.8 um
spare inverter7 INV at 182.979 43.605 in east  # spare_e6_inv_1, 1.6 um
net dose7_level
connect inverter7/A _28506_/A
connect inverter7/Y dose7_level
connect gate7/A dose7_level
connect gate7/B blank_leaf_north
net dose7_shown_n
connect gate7/Y dose7_shown_n
move _28506_/A dose7_shown_n

# bit 8: AO21x1 _28509_, data on _28508_/A
spare gate8 NAND2 at 185.112 43.335 in east  # spare_e6_nand2_3, 1.2 um
spare inverter8 INV at 184.761 43.335 in east  # spare_e6_inv_0, 1.6 um
net dose8_level
connect inverter8/A _28508_/A
connect inverter8/Y dose8_level
connect gate8/A dose8_level
connect gate8/B blank_leaf_north
net dose8_shown_n
connect gate8/Y dose8_shown_n
move _28508_/A dose8_shown_n

# bit 9: AO21x1 _28511_, data on _28510_/A
spare gate9 NAND2 at 182.844 41.175 in east  # spare_e5_nand2_4, 2.3 um
spare inverter9 INV at 183.735 41.175 in east  # spare_e5_inv_0, 1.4 um
net dose9_level
connect inverter9/A _28510_/A
connect inverter9/Y dose9_level
connect gate9/A dose9_level
connect gate9/B blank_leaf_north
net dose9_shown_n
connect gate9/Y dose9_shown_n
move _28510_/A dose9_shown_n

# bit 10: AO21x1 _28513_, data on _28512_/A
spare gate10 NAND2 at 182.736 43.605 in east  # spare_e6_nand2_2, 2.2 um
spare inverter10 INV at 175.095 40.365 in east  # spare_e1_inv_4, 13.1 um
net dose10_level
connect inverter10/A _28512_/A
connect inverter10/Y dose10_level
connect gate10/A dose10_level
connect gate10/B blank_leaf_north
net dose10_shown_n
connect gate10/Y dose10_shown_n
move _28512_/A dose10_shown_n

# bit 11: AO21x1 _28515_, data on _28514_/A
spare gate11 NAND2 at 186.084 42.795 in east  # spare_e6_nand2_4, 2.7 um
spare inverter11 INV at 184.707 44.955 in east  # spare_e7_inv_1, 1.9 um
net dose11_level
connect inverter11/A _28514_/A
connect inverter11/Y dose11_level
connect gate11/A dose11_level
connect gate11/B blank_leaf_north
net dose11_shown_n
connect gate11/Y dose11_shown_n
move _28514_/A dose11_shown_n

# bit 12: AO21x1 _28517_, data on _28516_/A
spare gate12 NAND2 at 183.546 37.395 in east  # spare_e4_nand2_2, 1.2 um
spare inverter12 INV at 183.789 37.395 in east  # spare_e4_inv_0, 1.0 um
net dose12_level
connect inverter12/A _28516_/A
connect inverter12/Y dose12_level
connect gate12/A dose12_level
connect gate12/B blank_leaf_south
net dose12_shown_n
connect gate12/Y dose12_shown_n
move _28516_/A dose12_shown_n

# bit 13: AO21x1 _28519_, data on _28518_/A
spare gate13 NAND2 at 182.466 38.745 in east  # spare_e4_nand2_3, 1.8 um
spare inverter13 INV at 183.357 38.745 in east  # spare_e4_inv_2, 0.9 um
net dose13_level
connect inverter13/A _28518_/A
connect inverter13/Y dose13_level
connect gate13/A dose13_level
connect gate13/B blank_leaf_south
net dose13_shown_n
connect gate13/Y dose13_shown_n
move _28518_/A dose13_shown_n

# bit 14: AO21x1 _28521_, data on _28520_/A
spare gate14 NAND2 at 184.680 38.475 in east  # spare_e4_nand2_0, 3.2 um
spare inverter14 INV at 183.033 37.395 in east  # spare_e4_inv_4, 3.8 um
net dose14_level
connect inverter14/A _28520_/A
connect inverter14/Y dose14_level
connect gate14/A dose14_level
connect gate14/B blank_leaf_south
net dose14_shown_n
connect gate14/Y dose14_shown_n
move _28520_/A dose14_shown_n

# bit 15: AO21x1 _28523_, data on _28522_/A
spare gate15 NAND2 at 176.310 40.095 in east  # spare_e1_nand2_0, 7.4 um
spare inverter15 INV at 176.067 40.095 in east  # spare_e1_inv_0, 7.6 um
net dose15_level
connect inverter15/A _28522_/A
connect inverter15/Y dose15_level
connect gate15/A dose15_level
connect gate15/B blank_leaf_south
net dose15_shown_n
connect gate15/Y dose15_shown_n
move _28522_/A dose15_shown_n

# bit 16: AO21x1 _28525_, data on _28524_/B
spare gate16 NAND2 at 182.250 37.665 in east  # spare_e4_nand2_1, 1.5 um
spare inverter16 INV at 183.465 37.665 in east  # spare_e4_inv_3, 0.2 um
net dose16_level
connect inverter16/A _28524_/B
connect inverter16/Y dose16_level
connect gate16/A dose16_level
connect gate16/B blank_leaf_south
net dose16_shown_n
connect gate16/Y dose16_shown_n
move _28524_/B dose16_shown_n

# bit 17: AO21x1 _28527_, data on _28526_/B
spare gate17 NAND2 at 182.574 37.665 in east  # spare_e4_nand2_4, 4.8 um
spare inverter17 INV at 184.059 39.555 in east  # spare_e5_inv_4, 5.2 um
net dose17_level
connect inverter17/A _28526_/B
connect inverter17/Y dose17_level
connect gate17/A dose17_level
connect gate17/B blank_leaf_south
net dose17_shown_n
connect gate17/Y dose17_shown_n
move _28526_/B dose17_shown_n

# bit 18: AO21x1 _28529_, data on _28528_/A
spare gate18 NAND2 at 183.762 40.095 in east  # spare_e5_nand2_2, 3.5 um
spare inverter18 INV at 175.581 37.125 in east  # spare_e0_inv_2, 8.7 um
net dose18_level
connect inverter18/A _28528_/A
connect inverter18/Y dose18_level
connect gate18/A dose18_level
connect gate18/B blank_leaf_south
net dose18_shown_n
connect gate18/Y dose18_shown_n
move _28528_/A dose18_shown_n

# bit 19: AO21x1 _28531_, data on _28530_/A
spare gate19 NAND2 at 176.094 37.665 in east  # spare_e0_nand2_0, 9.2 um
spare inverter19 INV at 175.851 37.665 in east  # spare_e0_inv_0, 9.4 um
net dose19_level
connect inverter19/A _28530_/A
connect inverter19/Y dose19_level
connect gate19/A dose19_level
connect gate19/B blank_leaf_south
net dose19_shown_n
connect gate19/Y dose19_shown_n
move _28530_/A dose19_shown_n

# bit 20: AO21x1 _28533_, data on _28532_/A
spare gate20 NAND2 at 175.770 37.935 in east  # spare_e0_nand2_2, 10.5 um
spare inverter20 INV at 175.905 37.125 in east  # spare_e0_inv_3, 9.5 um
net dose20_level
connect inverter20/A _28532_/A
connect inverter20/Y dose20_level
connect gate20/A dose20_level
connect gate20/B blank_leaf_south
net dose20_shown_n
connect gate20/Y dose20_shown_n
move _28532_/A dose20_shown_n

# bit 21: AO21x1 _28535_, data on _28534_/A
spare gate21 NAND2 at 175.932 38.205 in east  # spare_e0_nand2_1, 9.8 um
spare inverter21 INV at 184.005 39.285 in east  # spare_e4_inv_1, 2.8 um
net dose21_level
connect inverter21/A _28534_/A
connect inverter21/Y dose21_level
connect gate21/A dose21_level
connect gate21/B blank_leaf_south
net dose21_shown_n
connect gate21/Y dose21_shown_n
move _28534_/A dose21_shown_n

# bit 22: AO21x1 _28537_, data on _28536_/B
spare gate22 NAND2 at 176.472 38.745 in east  # spare_e0_nand2_4, 8.3 um
spare inverter22 INV at 176.013 37.935 in east  # spare_e0_inv_1, 7.9 um
net dose22_level
connect inverter22/A _28536_/B
connect inverter22/Y dose22_level
connect gate22/A dose22_level
connect gate22/B blank_leaf_south
net dose22_shown_n
connect gate22/Y dose22_shown_n
move _28536_/B dose22_shown_n

# bit 23: AO21x1 _28539_, data on _28538_/A
spare gate23 NAND2 at 175.284 38.205 in east  # spare_e0_nand2_3, 12.1 um
spare inverter23 INV at 175.149 37.395 in east  # spare_e0_inv_4, 11.4 um
net dose23_level
connect inverter23/A _28538_/A
connect inverter23/Y dose23_level
connect gate23/A dose23_level
connect gate23/B blank_leaf_south
net dose23_shown_n
connect gate23/Y dose23_shown_n
move _28538_/A dose23_shown_n

# bit 24: AO21x1 _28541_, data on _28540_/A
spare gate24 NAND2 at 174.852 42.525 in east  # spare_e2_nand2_3, 9.4 um
spare inverter24 INV at 176.499 43.065 in east  # spare_e2_inv_0, 7.2 um
net dose24_level
connect inverter24/A _28540_/A
connect inverter24/Y dose24_level
connect gate24/A dose24_level
connect gate24/B blank_leaf_north
net dose24_shown_n
connect gate24/Y dose24_shown_n
move _28540_/A dose24_shown_n

# bit 25: AO22x1 _28543_, data on _28543_/B1
spare gate25 NAND2 at 176.688 44.145 in east  # spare_e2_nand2_1, 8.1 um
spare inverter25 INV at 174.609 43.875 in east  # spare_e2_inv_3, 10.4 um
connect gate25/A _28543_/B1
connect gate25/B blank_leaf_north
net dose25_shown_n
connect gate25/Y dose25_shown_n
connect inverter25/A dose25_shown_n
net dose25_shown
connect inverter25/Y dose25_shown
move _28543_/B1 dose25_shown

# bit 26: AO21x1 _28545_, data on _28544_/A
spare gate26 NAND2 at 174.798 41.715 in east  # spare_e1_nand2_4, 10.7 um
spare inverter26 INV at 183.897 39.555 in east  # spare_e5_inv_3, 3.8 um
net dose26_level
connect inverter26/A _28544_/A
connect inverter26/Y dose26_level
connect gate26/A dose26_level
connect gate26/B blank_leaf_south
net dose26_shown_n
connect gate26/Y dose26_shown_n
move _28544_/A dose26_shown_n

# bit 27: AO21x1 _28547_, data on _28546_/A
spare gate27 NAND2 at 182.520 41.175 in east  # spare_e5_nand2_3, 0.9 um
spare inverter27 INV at 175.365 41.715 in east  # spare_e1_inv_2, 7.5 um
net dose27_level
connect inverter27/A _28546_/A
connect inverter27/Y dose27_level
connect gate27/A dose27_level
connect gate27/B blank_leaf_south
net dose27_shown_n
connect gate27/Y dose27_shown_n
move _28546_/A dose27_shown_n

# bit 28: AO22x1 _28549_, data on _28549_/B1
spare gate28 NAND2 at 176.310 46.305 in east  # spare_e3_nand2_4, 8.8 um
spare inverter28 INV at 176.067 46.305 in east  # spare_e3_inv_3, 9.1 um
connect gate28/A _28549_/B1
connect gate28/B blank_leaf_north
net dose28_shown_n
connect gate28/Y dose28_shown_n
connect inverter28/A dose28_shown_n
net dose28_shown
connect inverter28/Y dose28_shown
move _28549_/B1 dose28_shown

# bit 29: AO21x1 _28551_, data on _28550_/B
spare gate29 NAND2 at 175.716 44.145 in east  # spare_e2_nand2_0, 9.0 um
spare inverter29 INV at 182.655 42.525 in east  # spare_e6_inv_4, 3.6 um
net dose29_level
connect inverter29/A _28550_/B
connect inverter29/Y dose29_level
connect gate29/A dose29_level
connect gate29/B blank_leaf_north
net dose29_shown_n
connect gate29/Y dose29_shown_n
move _28550_/B dose29_shown_n

# bit 30: AO21x1 _28553_, data on _28552_/B
spare gate30 NAND2 at 183.006 45.225 in east  # spare_e7_nand2_0, 2.4 um
spare inverter30 INV at 174.825 45.765 in east  # spare_e3_inv_2, 10.1 um
net dose30_level
connect inverter30/A _28552_/B
connect inverter30/Y dose30_level
connect gate30/A dose30_level
connect gate30/B blank_leaf_north
net dose30_shown_n
connect gate30/Y dose30_shown_n
move _28552_/B dose30_shown_n

# bit 31: AO21x1 _28555_, data on _28554_/A
spare gate31 NAND2 at 174.528 46.575 in east  # spare_e3_nand2_2, 10.7 um
spare inverter31 INV at 184.221 47.655 in east  # spare_e7_inv_3, 1.0 um
net dose31_level
connect inverter31/A _28554_/A
connect inverter31/Y dose31_level
connect gate31/A dose31_level
connect gate31/B blank_leaf_north
net dose31_shown_n
connect gate31/Y dose31_shown_n
move _28554_/A dose31_shown_n

# bit 32: AO21x1 _28557_, data on _28556_/B
spare gate32 NAND2 at 173.880 40.365 in east  # spare_e1_nand2_1, 17.4 um
spare inverter32 INV at 183.897 47.655 in east  # spare_e7_inv_2, 0.5 um
net dose32_level
connect inverter32/A _28556_/B
connect inverter32/Y dose32_level
connect gate32/A dose32_level
connect gate32/B blank_leaf_north
net dose32_shown_n
connect gate32/Y dose32_shown_n
move _28556_/B dose32_shown_n

# bit 33: AO21x1 _28559_, data on _28558_/B
spare gate33 NAND2 at 182.520 47.655 in east  # spare_e7_nand2_2, 0.6 um
spare inverter33 INV at 174.717 40.635 in east  # spare_e1_inv_3, 15.5 um
net dose33_level
connect inverter33/A _28558_/B
connect inverter33/Y dose33_level
connect gate33/A dose33_level
connect gate33/B blank_leaf_north
net dose33_shown_n
connect gate33/Y dose33_shown_n
move _28558_/B dose33_shown_n

# bit 34: AO21x1 _28561_, data on _28560_/A
spare gate34 NAND2 at 174.852 46.575 in east  # spare_e3_nand2_3, 10.0 um
spare inverter34 INV at 175.959 45.765 in east  # spare_e3_inv_0, 9.7 um
net dose34_level
connect inverter34/A _28560_/A
connect inverter34/Y dose34_level
connect gate34/A dose34_level
connect gate34/B blank_leaf_north
net dose34_shown_n
connect gate34/Y dose34_shown_n
move _28560_/A dose34_shown_n

# bit 35: AO22x1 _28563_, data on _28563_/B1
spare gate35 NAND2 at 184.788 47.655 in east  # spare_e7_nand2_1, 0.8 um
spare inverter35 INV at 176.661 45.495 in east  # spare_e3_inv_4, 10.0 um
connect gate35/A _28563_/B1
connect gate35/B blank_leaf_north
net dose35_shown_n
connect gate35/Y dose35_shown_n
connect inverter35/A dose35_shown_n
net dose35_shown
connect inverter35/Y dose35_shown
move _28563_/B1 dose35_shown

# bit 36: AO21x1 _28565_, data on _28564_/B
spare gate36 NAND2 at 174.204 46.575 in east  # spare_e3_nand2_0, 8.9 um
spare inverter36 INV at 175.527 45.225 in east  # spare_e3_inv_1, 8.9 um
net dose36_level
connect inverter36/A _28564_/B
connect inverter36/Y dose36_level
connect gate36/A dose36_level
connect gate36/B blank_leaf_north
net dose36_shown_n
connect gate36/Y dose36_shown_n
move _28564_/B dose36_shown_n

# bit 37: AO22x1 _28567_, data on _28567_/B1
spare gate37 NAND2 at 184.950 43.605 in east  # spare_e6_nand2_1, 3.8 um
spare inverter37 INV at 184.761 42.255 in east  # spare_e6_inv_2, 5.3 um
connect gate37/A _28567_/B1
connect gate37/B blank_leaf_north
net dose37_shown_n
connect gate37/Y dose37_shown_n
connect inverter37/A dose37_shown_n
net dose37_shown
connect inverter37/Y dose37_shown
move _28567_/B1 dose37_shown

# bit 38: AO21x1 _28569_, data on _28568_/A
spare gate38 NAND2 at 182.844 47.655 in east  # spare_e7_nand2_3, 0.8 um
spare inverter38 INV at 183.411 47.655 in east  # spare_e7_inv_4, 0.2 um
net dose38_level
connect inverter38/A _28568_/A
connect inverter38/Y dose38_level
connect gate38/A dose38_level
connect gate38/B blank_leaf_north
net dose38_shown_n
connect gate38/Y dose38_shown_n
move _28568_/A dose38_shown_n

# bit 39: AO21x1 _28571_, data on _28570_/B
spare gate39 NAND2 at 183.006 48.195 in east  # spare_e7_nand2_4, 0.8 um
spare inverter39 INV at 174.555 40.635 in east  # spare_e1_inv_1, 16.3 um
net dose39_level
connect inverter39/A _28570_/B
connect inverter39/Y dose39_level
connect gate39/A dose39_level
connect gate39/B blank_leaf_north
net dose39_shown_n
connect gate39/Y dose39_shown_n
move _28570_/B dose39_shown_n
