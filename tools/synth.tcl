# Channel synthesis (gatesyn)

# Words: output folder, then optionally a LANES value for a trial count.
lassign $argv out_dir lanes
set top bpc_channel
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# read the slow libraries of the grade's threshold flavors
source $root/flow/settings.tcl
set libraries {}
foreach vt $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# The macro views come last: the first library sets the units (ps, fF).
lappend libraries {*}$macro_libs
read_liberty {*}$libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Bar flops that have no scan twin and the cells that the flow places itself.
# The flow swaps DFFHQN for SDFH after the floorplan, so scan flops stay out here.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none

# keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources
set sources [lsearch -all -inline -not [lsort [glob $root/rtl/*.v]] *_model.v]
set options [list -top $top]
foreach define $::env(RTL_DEFINES) {
    lappend options -define $define
}
if {$lanes ne ""} {
    lappend options -parameter LANES=$lanes
}
read_rtl {*}$options {*}$sources

# constrain for the functional mode
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# keep the reset synchronizers' bypass cells as instantiated
set_dont_touch [get_cells {u_core_reset_sync u_core_reset_rclk_sync u_register_reset_sync}]

synthesize -effort medium -stages $out_dir/stages

# write the netlist and its constraints
write_netlist $out_dir/$top.v
file copy -force $root/constraints/func.sdc $out_dir/$top.sdc
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
puts "synthesis: [llength [get_cells *]] cells written to $out_dir/$top.v"
