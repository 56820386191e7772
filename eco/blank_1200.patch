# Channel blanking and metal revision: gate-level patch of the 1.2 GHz grade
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
#   _05964_                          address bit 0
#   _05876_                          first step of an access (step_q[0])
#   _05875_                          access is a write (write_q)
#   _05968_                          last step of an access (step_q[3])
#   u_regs.step_q[3] QN              last step, inverted
#   _06254_                          write data bit 0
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
connect low_n/B _05964_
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
connect next_n/A2 _06254_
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
# 17 bits load through AO21 and NOR2, 23 through AO22.

# bit 0: AO21x1 _29230_, data on _29228_/A
spare gate0 NAND2 at 175.392 43.605 in east  # spare_e2_nand2_0, 8.6 um
spare inverter0 INV at 183.195 43.605 in east  # spare_e6_inv_1, 0.8 um
net dose0_level
connect inverter0/A _29228_/A
connect inverter0/Y dose0_level
connect gate0/A dose0_level
connect gate0/B blank_leaf_north
net dose0_shown_n
connect gate0/Y dose0_shown_n
move _29228_/A dose0_shown_n

# bit 1: AO21x1 _29233_, data on _29231_/A
spare gate1 NAND2 at 184.194 43.065 in east  # spare_e6_nand2_0, 0.3 um
spare inverter1 INV at 183.789 43.065 in east  # spare_e6_inv_0, 0.7 um
net dose1_level
connect inverter1/A _29231_/A
connect inverter1/Y dose1_level
connect gate1/A dose1_level
connect gate1/B blank_leaf_north
net dose1_shown_n
connect gate1/Y dose1_shown_n
move _29231_/A dose1_shown_n

# bit 2: AO21x1 _29236_, data on _29234_/A
spare gate2 NAND2 at 182.682 40.365 in east  # spare_e5_nand2_2, 3.1 um
spare inverter2 INV at 184.761 40.095 in east  # spare_e5_inv_1, 1.3 um
net dose2_level
connect inverter2/A _29234_/A
connect inverter2/Y dose2_level
connect gate2/A dose2_level
connect gate2/B blank_leaf_north
net dose2_shown_n
connect gate2/Y dose2_shown_n
move _29234_/A dose2_shown_n

# bit 3: AO22x1 _29239_, data on _29239_/B1
spare gate3 NAND2 at 175.662 41.175 in east  # spare_e1_nand2_1, 11.1 um
spare inverter3 INV at 175.689 41.985 in east  # spare_e1_inv_4, 10.3 um
connect gate3/A _29239_/B1
connect gate3/B blank_leaf_north
net dose3_shown_n
connect gate3/Y dose3_shown_n
connect inverter3/A dose3_shown_n
net dose3_shown
connect inverter3/Y dose3_shown
move _29239_/B1 dose3_shown

# bit 4: AO21x1 _29242_, data on _29240_/A
spare gate4 NAND2 at 175.716 44.955 in east  # spare_e3_nand2_4, 7.3 um
spare inverter4 INV at 175.905 44.685 in east  # spare_e2_inv_3, 7.4 um
net dose4_level
connect inverter4/A _29240_/A
connect inverter4/Y dose4_level
connect gate4/A dose4_level
connect gate4/B blank_leaf_north
net dose4_shown_n
connect gate4/Y dose4_shown_n
move _29240_/A dose4_shown_n

# bit 5: AO22x1 _29245_, data on _29245_/B1
spare gate5 NAND2 at 176.040 45.765 in east  # spare_e3_nand2_0, 10.9 um
spare inverter5 INV at 175.527 41.715 in east  # spare_e1_inv_3, 15.4 um
connect gate5/A _29245_/B1
connect gate5/B blank_leaf_north
net dose5_shown_n
connect gate5/Y dose5_shown_n
connect inverter5/A dose5_shown_n
net dose5_shown
connect inverter5/Y dose5_shown
move _29245_/B1 dose5_shown

# bit 6: AO21x1 _29248_, data on _29246_/A
spare gate6 NAND2 at 183.330 43.335 in east  # spare_e6_nand2_2, 0.5 um
spare inverter6 INV at 183.573 43.335 in east  # spare_e6_inv_2, 0.2 um
net dose6_level
connect inverter6/A _29246_/A
connect inverter6/Y dose6_level
connect gate6/A dose6_level
connect gate6/B blank_leaf_north
net dose6_shown_n
connect gate6/Y dose6_shown_n
move _29246_/A dose6_shown_n

# bit 7: AO22x1 _29251_, data on _29251_/B1
spare gate7 NAND2 at 174.960 41.715 in east  # spare_e1_nand2_3, 16.0 um
spare inverter7 INV at 175.041 42.255 in east  # spare_e2_inv_4, 15.3 um
connect gate7/A _29251_/B1
connect gate7/B blank_leaf_north
net dose7_shown_n
connect gate7/Y dose7_shown_n
connect inverter7/A dose7_shown_n
net dose7_shown
connect inverter7/Y dose7_shown
move _29251_/B1 dose7_shown

# bit 8: AO21x1 _29254_, data on _29252_/A
spare gate8 NAND2 at 183.006 43.335 in east  # spare_e6_nand2_1, 1.1 um
spare inverter8 INV at 183.357 41.985 in east  # spare_e5_inv_4, 2.1 um
net dose8_level
connect inverter8/A _29252_/A
connect inverter8/Y dose8_level
connect gate8/A dose8_level
connect gate8/B blank_leaf_north
net dose8_shown_n
connect gate8/Y dose8_shown_n
move _29252_/A dose8_shown_n

# bit 9: AO21x1 _29257_, data on _29255_/A
spare gate9 NAND2 at 175.122 40.365 in east  # spare_e1_nand2_2, 10.3 um
spare inverter9 INV at 184.653 40.635 in east  # spare_e5_inv_0, 0.5 um
net dose9_level
connect inverter9/A _29255_/A
connect inverter9/Y dose9_level
connect gate9/A dose9_level
connect gate9/B blank_leaf_north
net dose9_shown_n
connect gate9/Y dose9_shown_n
move _29255_/A dose9_shown_n

# bit 10: AO21x1 _29260_, data on _29258_/A
spare gate10 NAND2 at 183.546 42.525 in east  # spare_e6_nand2_3, 1.8 um
spare inverter10 INV at 184.707 42.795 in east  # spare_e6_inv_3, 0.4 um
net dose10_level
connect inverter10/A _29258_/A
connect inverter10/Y dose10_level
connect gate10/A dose10_level
connect gate10/B blank_leaf_north
net dose10_shown_n
connect gate10/Y dose10_shown_n
move _29258_/A dose10_shown_n

# bit 11: AO21x1 _29263_, data on _29261_/A
spare gate11 NAND2 at 173.988 43.875 in east  # spare_e2_nand2_2, 10.4 um
spare inverter11 INV at 175.851 45.225 in east  # spare_e3_inv_4, 7.2 um
net dose11_level
connect inverter11/A _29261_/A
connect inverter11/Y dose11_level
connect gate11/A dose11_level
connect gate11/B blank_leaf_north
net dose11_shown_n
connect gate11/Y dose11_shown_n
move _29261_/A dose11_shown_n

# bit 12: AO21x1 _29266_, data on _29264_/A
spare gate12 NAND2 at 174.960 37.665 in east  # spare_e0_nand2_1, 9.6 um
spare inverter12 INV at 183.195 38.745 in east  # spare_e4_inv_1, 2.5 um
net dose12_level
connect inverter12/A _29264_/A
connect inverter12/Y dose12_level
connect gate12/A dose12_level
connect gate12/B blank_leaf_south
net dose12_shown_n
connect gate12/Y dose12_shown_n
move _29264_/A dose12_shown_n

# bit 13: AO21x1 _29269_, data on _29267_/A
spare gate13 NAND2 at 184.626 39.825 in east  # spare_e5_nand2_0, 0.3 um
spare inverter13 INV at 175.959 39.825 in east  # spare_e1_inv_2, 9.0 um
net dose13_level
connect inverter13/A _29267_/A
connect inverter13/Y dose13_level
connect gate13/A dose13_level
connect gate13/B blank_leaf_south
net dose13_shown_n
connect gate13/Y dose13_shown_n
move _29267_/A dose13_shown_n

# bit 14: AO21x1 _29271_, data on _29270_/A
spare gate14 NAND2 at 185.436 40.095 in east  # spare_e5_nand2_1, 2.4 um
spare inverter14 INV at 182.601 38.475 in east  # spare_e4_inv_3, 3.6 um
net dose14_level
connect inverter14/A _29270_/A
connect inverter14/Y dose14_level
connect gate14/A dose14_level
connect gate14/B blank_leaf_south
net dose14_shown_n
connect gate14/Y dose14_shown_n
move _29270_/A dose14_shown_n

# bit 15: AO21x1 _29273_, data on _29272_/A
spare gate15 NAND2 at 182.898 39.285 in east  # spare_e4_nand2_3, 0.6 um
spare inverter15 INV at 183.033 39.825 in east  # spare_e5_inv_2, 1.1 um
net dose15_level
connect inverter15/A _29272_/A
connect inverter15/Y dose15_level
connect gate15/A dose15_level
connect gate15/B blank_leaf_south
net dose15_shown_n
connect gate15/Y dose15_shown_n
move _29272_/A dose15_shown_n

# bit 16: AO21x1 _29276_, data on _29274_/A
spare gate16 NAND2 at 175.122 38.475 in east  # spare_e0_nand2_4, 10.5 um
spare inverter16 INV at 183.195 38.475 in east  # spare_e4_inv_0, 2.5 um
net dose16_level
connect inverter16/A _29274_/A
connect inverter16/Y dose16_level
connect gate16/A dose16_level
connect gate16/B blank_leaf_south
net dose16_shown_n
connect gate16/Y dose16_shown_n
move _29274_/A dose16_shown_n

# bit 17: AO21x1 _29279_, data on _29277_/A
spare gate17 NAND2 at 185.112 37.395 in east  # spare_e4_nand2_4, 2.8 um
spare inverter17 INV at 184.599 37.125 in east  # spare_e4_inv_4, 3.1 um
net dose17_level
connect inverter17/A _29277_/A
connect inverter17/Y dose17_level
connect gate17/A dose17_level
connect gate17/B blank_leaf_south
net dose17_shown_n
connect gate17/Y dose17_shown_n
move _29277_/A dose17_shown_n

# bit 18: AO21x1 _29282_, data on _29280_/A
spare gate18 NAND2 at 183.114 37.125 in east  # spare_e4_nand2_2, 2.4 um
spare inverter18 INV at 183.357 37.125 in east  # spare_e4_inv_2, 2.1 um
net dose18_level
connect inverter18/A _29280_/A
connect inverter18/Y dose18_level
connect gate18/A dose18_level
connect gate18/B blank_leaf_south
net dose18_shown_n
connect gate18/Y dose18_shown_n
move _29280_/A dose18_shown_n

# bit 19: AO21x1 _29285_, data on _29283_/A
spare gate19 NAND2 at 174.852 39.015 in east  # spare_e0_nand2_2, 10.5 um
spare inverter19 INV at 175.419 39.015 in east  # spare_e0_inv_3, 10.0 um
net dose19_level
connect inverter19/A _29283_/A
connect inverter19/Y dose19_level
connect gate19/A dose19_level
connect gate19/B blank_leaf_south
net dose19_shown_n
connect gate19/Y dose19_shown_n
move _29283_/A dose19_shown_n

# bit 20: AO22x1 _29288_, data on _29288_/B2
spare gate20 NAND2 at 184.842 37.125 in east  # spare_e4_nand2_1, 2.6 um
spare inverter20 INV at 175.203 37.665 in east  # spare_e0_inv_1, 12.7 um
connect gate20/A _29288_/B2
connect gate20/B blank_leaf_south
net dose20_shown_n
connect gate20/Y dose20_shown_n
connect inverter20/A dose20_shown_n
net dose20_shown
connect inverter20/Y dose20_shown
move _29288_/B2 dose20_shown

# bit 21: AO22x1 _29291_, data on _29291_/B2
spare gate21 NAND2 at 175.932 38.475 in east  # spare_e0_nand2_3, 9.2 um
spare inverter21 INV at 176.553 38.205 in east  # spare_e0_inv_0, 8.3 um
connect gate21/A _29291_/B2
connect gate21/B blank_leaf_south
net dose21_shown_n
connect gate21/Y dose21_shown_n
connect inverter21/A dose21_shown_n
net dose21_shown
connect inverter21/Y dose21_shown
move _29291_/B2 dose21_shown

# bit 22: AO22x1 _29294_, data on _29294_/B2
spare gate22 NAND2 at 174.960 38.205 in east  # spare_e0_nand2_0, 10.0 um
spare inverter22 INV at 176.283 39.015 in east  # spare_e0_inv_2, 9.5 um
connect gate22/A _29294_/B2
connect gate22/B blank_leaf_south
net dose22_shown_n
connect gate22/Y dose22_shown_n
connect inverter22/A dose22_shown_n
net dose22_shown
connect inverter22/Y dose22_shown
move _29294_/B2 dose22_shown

# bit 23: AO22x1 _29297_, data on _29297_/B2
spare gate23 NAND2 at 184.896 37.665 in east  # spare_e4_nand2_0, 2.6 um
spare inverter23 INV at 175.365 38.475 in east  # spare_e0_inv_4, 13.0 um
connect gate23/A _29297_/B2
connect gate23/B blank_leaf_south
net dose23_shown_n
connect gate23/Y dose23_shown_n
connect inverter23/A dose23_shown_n
net dose23_shown
connect inverter23/Y dose23_shown
move _29297_/B2 dose23_shown

# bit 24: AO22x1 _29300_, data on _29300_/B2
spare gate24 NAND2 at 185.112 42.795 in east  # spare_e6_nand2_4, 0.5 um
spare inverter24 INV at 183.735 42.255 in east  # spare_e6_inv_4, 2.4 um
connect gate24/A _29300_/B2
connect gate24/B blank_leaf_north
net dose24_shown_n
connect gate24/Y dose24_shown_n
connect inverter24/A dose24_shown_n
net dose24_shown
connect inverter24/Y dose24_shown
move _29300_/B2 dose24_shown

# bit 25: AO22x1 _29303_, data on _29303_/B2
spare gate25 NAND2 at 174.636 42.795 in east  # spare_e2_nand2_3, 10.5 um
spare inverter25 INV at 175.527 42.795 in east  # spare_e2_inv_0, 9.6 um
connect gate25/A _29303_/B2
connect gate25/B blank_leaf_north
net dose25_shown_n
connect gate25/Y dose25_shown_n
connect inverter25/A dose25_shown_n
net dose25_shown
connect inverter25/Y dose25_shown
move _29303_/B2 dose25_shown

# bit 26: AO22x1 _29306_, data on _29306_/B2
spare gate26 NAND2 at 184.842 41.445 in east  # spare_e5_nand2_4, 1.8 um
spare inverter26 INV at 182.817 41.445 in east  # spare_e5_inv_3, 3.8 um
connect gate26/A _29306_/B2
connect gate26/B blank_leaf_south
net dose26_shown_n
connect gate26/Y dose26_shown_n
connect inverter26/A dose26_shown_n
net dose26_shown
connect inverter26/Y dose26_shown
move _29306_/B2 dose26_shown

# bit 27: AO22x1 _29309_, data on _29309_/B2
spare gate27 NAND2 at 185.112 41.175 in east  # spare_e5_nand2_3, 0.6 um
spare inverter27 INV at 176.013 41.715 in east  # spare_e1_inv_0, 9.2 um
connect gate27/A _29309_/B2
connect gate27/B blank_leaf_south
net dose27_shown_n
connect gate27/Y dose27_shown_n
connect inverter27/A dose27_shown_n
net dose27_shown
connect inverter27/Y dose27_shown
move _29309_/B2 dose27_shown

# bit 28: AO22x1 _29312_, data on _29312_/B1
spare gate28 NAND2 at 174.312 42.795 in east  # spare_e2_nand2_1, 13.0 um
spare inverter28 INV at 175.527 43.875 in east  # spare_e2_inv_1, 10.7 um
connect gate28/A _29312_/B1
connect gate28/B blank_leaf_north
net dose28_shown_n
connect gate28/Y dose28_shown_n
connect inverter28/A dose28_shown_n
net dose28_shown
connect inverter28/Y dose28_shown
move _29312_/B1 dose28_shown

# bit 29: AO22x1 _29315_, data on _29315_/B2
spare gate29 NAND2 at 174.312 43.875 in east  # spare_e2_nand2_4, 14.2 um
spare inverter29 INV at 175.743 44.685 in east  # spare_e2_inv_2, 12.0 um
connect gate29/A _29315_/B2
connect gate29/B blank_leaf_north
net dose29_shown_n
connect gate29/Y dose29_shown_n
connect inverter29/A dose29_shown_n
net dose29_shown
connect inverter29/Y dose29_shown
move _29315_/B2 dose29_shown

# bit 30: AO22x1 _29318_, data on _29318_/B2
spare gate30 NAND2 at 175.014 46.305 in east  # spare_e3_nand2_2, 8.5 um
spare inverter30 INV at 175.257 46.305 in east  # spare_e3_inv_0, 8.3 um
connect gate30/A _29318_/B2
connect gate30/B blank_leaf_north
net dose30_shown_n
connect gate30/Y dose30_shown_n
connect inverter30/A dose30_shown_n
net dose30_shown
connect inverter30/Y dose30_shown
move _29318_/B2 dose30_shown

# bit 31: AO22x1 _29321_, data on _29321_/B1
spare gate31 NAND2 at 176.634 46.575 in east  # spare_e3_nand2_3, 8.1 um
spare inverter31 INV at 183.897 46.575 in east  # spare_e7_inv_1, 0.8 um
connect gate31/A _29321_/B1
connect gate31/B blank_leaf_north
net dose31_shown_n
connect gate31/Y dose31_shown_n
connect inverter31/A dose31_shown_n
net dose31_shown
connect inverter31/Y dose31_shown
move _29321_/B1 dose31_shown

# bit 32: AO22x1 _29324_, data on _29324_/B1
spare gate32 NAND2 at 184.950 47.925 in east  # spare_e7_nand2_3, 2.7 um
spare inverter32 INV at 185.247 46.845 in east  # spare_e7_inv_4, 1.9 um
connect gate32/A _29324_/B1
connect gate32/B blank_leaf_north
net dose32_shown_n
connect gate32/Y dose32_shown_n
connect inverter32/A dose32_shown_n
net dose32_shown
connect inverter32/Y dose32_shown
move _29324_/B1 dose32_shown

# bit 33: AO22x1 _29327_, data on _29327_/B2
spare gate33 NAND2 at 184.194 48.195 in east  # spare_e7_nand2_2, 3.8 um
spare inverter33 INV at 184.221 47.385 in east  # spare_e7_inv_2, 3.5 um
connect gate33/A _29327_/B2
connect gate33/B blank_leaf_north
net dose33_shown_n
connect gate33/Y dose33_shown_n
connect inverter33/A dose33_shown_n
net dose33_shown
connect inverter33/Y dose33_shown
move _29327_/B2 dose33_shown

# bit 34: AO22x1 _29330_, data on _29330_/B2
spare gate34 NAND2 at 176.526 46.035 in east  # spare_e3_nand2_1, 8.2 um
spare inverter34 INV at 176.283 46.035 in east  # spare_e3_inv_1, 8.5 um
connect gate34/A _29330_/B2
connect gate34/B blank_leaf_north
net dose34_shown_n
connect gate34/Y dose34_shown_n
connect inverter34/A dose34_shown_n
net dose34_shown
connect inverter34/Y dose34_shown
move _29330_/B2 dose34_shown

# bit 35: AO22x1 _29333_, data on _29333_/B1
spare gate35 NAND2 at 174.798 40.365 in east  # spare_e1_nand2_0, 18.1 um
spare inverter35 INV at 183.681 46.035 in east  # spare_e7_inv_0, 3.6 um
connect gate35/A _29333_/B1
connect gate35/B blank_leaf_north
net dose35_shown_n
connect gate35/Y dose35_shown_n
connect inverter35/A dose35_shown_n
net dose35_shown
connect inverter35/Y dose35_shown
move _29333_/B1 dose35_shown

# bit 36: AO22x1 _29336_, data on _29336_/B2
spare gate36 NAND2 at 182.952 47.385 in east  # spare_e7_nand2_1, 0.9 um
spare inverter36 INV at 175.257 46.845 in east  # spare_e3_inv_2, 8.1 um
connect gate36/A _29336_/B2
connect gate36/B blank_leaf_north
net dose36_shown_n
connect gate36/Y dose36_shown_n
connect inverter36/A dose36_shown_n
net dose36_shown
connect inverter36/Y dose36_shown
move _29336_/B2 dose36_shown

# bit 37: AO22x1 _29339_, data on _29339_/B2
spare gate37 NAND2 at 183.924 47.925 in east  # spare_e7_nand2_0, 1.3 um
spare inverter37 INV at 175.797 46.845 in east  # spare_e3_inv_3, 9.4 um
connect gate37/A _29339_/B2
connect gate37/B blank_leaf_north
net dose37_shown_n
connect gate37/Y dose37_shown_n
connect inverter37/A dose37_shown_n
net dose37_shown
connect inverter37/Y dose37_shown
move _29339_/B2 dose37_shown

# bit 38: AO22x1 _29342_, data on _29342_/B2
spare gate38 NAND2 at 184.626 47.925 in east  # spare_e7_nand2_4, 3.4 um
spare inverter38 INV at 185.409 46.035 in east  # spare_e7_inv_3, 2.3 um
connect gate38/A _29342_/B2
connect gate38/B blank_leaf_north
net dose38_shown_n
connect gate38/Y dose38_shown_n
connect inverter38/A dose38_shown_n
net dose38_shown
connect inverter38/Y dose38_shown
move _29342_/B2 dose38_shown

# bit 39: AO22x1 _29345_, data on _29345_/B2
spare gate39 NAND2 at 174.312 40.635 in east  # spare_e1_nand2_4, 14.8 um
spare inverter39 INV at 176.661 40.635 in east  # spare_e1_inv_1, 12.4 um
connect gate39/A _29345_/B2
connect gate39/B blank_leaf_north
net dose39_shown_n
connect gate39/Y dose39_shown_n
connect inverter39/A dose39_shown_n
net dose39_shown
connect inverter39/Y dose39_shown
move _29345_/B2 dose39_shown
