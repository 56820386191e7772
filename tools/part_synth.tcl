# Part synthesis for the test's cell count (gatesyn)

# Words: top module, then its source files.
set top [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set root [file normalize [file dirname [info script]]/..]

set_thread_count 4

# read the libraries, options and rules of the channel's synthesis
source $root/flow/settings.tcl
set libraries {}
foreach vt $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend libraries {*}$macro_libs
read_liberty {*}$libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synthesize the part alone at the core period
read_rtl -top $top {*}$sources
create_clock -name clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
synthesize -effort medium
puts "part: $top [llength [get_cells *]] cells"
