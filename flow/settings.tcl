# Flow settings

# design and kit
set design bpc_channel
set root_dir [file normalize [file dirname [info script]]/..]
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# speed grade or derivative, its threshold flavors and its SRAM masters
foreach name {GRADE VT_FLAVORS SRAM_MASTERS FINAL_SOURCE} {
    if {![info exists ::env($name)]} {
        error "settings: $name is not set"
    }
}
set grade $::env(GRADE)
set vt_flavors $::env(VT_FLAVORS)
set sram_masters $::env(SRAM_MASTERS)
set final_source $::env(FINAL_SOURCE)
set sram_count 7
set macro_lefs {}
set macro_libs {}
foreach master $sram_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}
set vt_suffixes {}
set cell_lefs {}
foreach vt $vt_flavors {
    set suffix [dict get {RVT R LVT L SLVT SL} $vt]
    lappend vt_suffixes $suffix
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
set func_sdc $root_dir/constraints/func.sdc
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Cells that no step may place: flops without a scan twin and the platform's
# thin cells, which crowd the routing.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set target_utilization 0.54
set frozen_die {190.08 95.04}
set aspect_ratio 2.0
set core_margin 2.16
set core_edge_step 2.16
set macro_pin_track 0.048
set hold_buffer_count 1000
set hold_buffer_master BUFx2_ASAP7_75t_R

# Macro keep-outs in um: rows stop further from the pin edge, for the pin
# escapes, than from the other edges. Pairs stand back to back.
set macro_pin_halo 4.0
set macro_row_halo 1.0
set macro_pair_gap 2.0

# Channels beside the bank pairs hold the pin escapes and enough rows for taps.
set bank_pair_gap 16.0

# well taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 5.0

# Pins are copied from the committed abstract, so that a new netlist keeps
# the places that chip integration has wired to.
set pin_abstract $root_dir/views/bpc_channel.lef
set pin_template ""
set pin_track_gap 2

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set mesh_strap_width 1.6
set mesh_strap_spacing 1.6
set mesh_strap_pitch 10.8
set m5_to_m8_cut_pitch 0.078
set m5_to_m8_cut_rows 6
set m8_to_m9_cut_pitch 0.114

# placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set advance_registers {u_flow_ctrl.advance_q*}

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew ""
set clock_wire_layer M5

# Setup repair aims 10 ps past the period. Revision 3's first 1.0 GHz layout
# left one deconvolution lane at +16.7 ps after the routed ECO against a
# target of +24.4 ps at sign-off; with this margin it ended at +30.4 ps for
# 0.3% more cell area.
set setup_margin 10.0
set hold_margin 5.0

# hold left by the last resizing of path buffers, and their flavors
set hold_mend_target 2.0
set hold_mend_flavors {R L}

set timed_ports {cov_* dose_* reg_*}
set port_clock_window 15.0
set macro_clock_max_slew 60.0

# The tree stage hangs each SRAM branch where its worst input keeps this
# much hold slack above the repair margin without a hold buffer, and its
# lead this much above the plan's need. At the leaf level the tree stage
# read the SRAM inputs' bare hold 3 to 11 ps better than sign-off did on
# release 2.2's layouts.
set sram_lead_guard 10.0
set sram_lead_plan $root_dir/flow/sram_lead_plan.txt

# The DC gates take 5.5 fF at the clock pin, against 2 fF for these, which
# delays a lightly loaded branch net by several picoseconds more.
set sram_gate_masters {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set filler_cells {}
foreach vt $vt_suffixes {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Dose interface: the cells from the dose output registers to the ports,
# and dose_ready's path to its registers. A grade may give them a flavor of
# their own and hold the outputs further in than their budget in its
# repairs, so that a gate put in series in metal still fits; the leakage
# recovery leaves them as they are.
set dose_output_ports {dose_valid dose_data*}
set dose_input_ports {dose_ready}
set dose_flavor ""
set dose_output_margin 0.0

# Input ports' budgets, as in the constraints, and how much further in a
# grade's repairs hold them.
set port_input_budgets {{cov_valid cov_data*} 450 dose_ready 650}
set port_input_margin 0.0

# spare cells, inserted in the routed ECO stage
set spare_plan $root_dir/flow/spare_plan.txt
set spare_masters {
    INV INVx1 NAND2 NAND2x1 NOR2 NOR2x1 AOI21 AOI21x1 OAI21 OAI21x1
    XOR2 XOR2x1 BUF BUFx2 SDF SDFHx1 TIE TIELOx1
}
set spare_flavors {east R register R calibration R grid R}

# The 1.2 GHz grade and the compact derivative differ only where their own
# settings say.
if {$grade in {1200 compact}} {
    source $root_dir/flow/settings_$grade.tcl
} elseif {$grade ne "1000"} {
    error "settings: grade $grade is neither 1000, 1200 nor compact"
}
