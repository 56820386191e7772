# Functional mode constraints

# core clock
# The period in ps comes from the speed grade, as CORE_PERIOD_PS, so that one
# file serves both grades.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "func.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]

# register-port clock
create_clock -name rclk -period 10000 [get_ports rclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset synchronizer bypass off.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the derate.
# The SRAMs are found by their Liberty memory group, and every library that
# was read holds its own copy of each master, so the derate names the
# masters in all of them.
set sram_instances [get_cells -hierarchical -filter is_memory *]
if {[llength $sram_instances] != 7} {
    error "func.sdc: [llength $sram_instances] SRAM instances found, 7 expected"
}
set sram_patterns {}
foreach instance $sram_instances {
    lappend sram_patterns */[get_property $instance ref_name]
}
set sram_lib_cells [get_lib_cells [lsort -unique $sram_patterns]]
set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
set_timing_derate -late 1.10 -cell_delay $sram_lib_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival rclk]

# coverage input, west edge
set coverage_inputs [get_ports {cov_valid cov_data[*]}]
set_input_delay {*}$core_arrival -max 450 $coverage_inputs
set_input_delay {*}$core_arrival -min 0 $coverage_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports cov_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cov_ready]

# dose output, east edge
set_input_delay {*}$core_arrival -max 650 [get_ports dose_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports dose_ready]
set dose_outputs [get_ports {dose_valid dose_data[*]}]
set dose_output_budget 650
set_output_delay {*}$core_arrival -max $dose_output_budget $dose_outputs
set_output_delay {*}$core_arrival -min 0 $dose_outputs

# register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_arrival -max 4000 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_arrival -max 4000 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# Find the chain on rclk, whose scan ports are timed against rclk.
set register_cells {}
foreach cell [all_registers -clock rclk -cells] {
    dict set register_cells [get_full_name $cell] 1
}
set core_scan_inputs {}
set register_scan_inputs {}
foreach port [get_ports scan_in*] {
    set on_rclk 0
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[dict exists $register_cells [get_full_name [get_cells -of_objects $pin]]]} {
            set on_rclk 1
        }
    }
    if {$on_rclk} {
        lappend register_scan_inputs $port
    } else {
        lappend core_scan_inputs $port
    }
}
set core_scan_outputs {}
set register_scan_outputs {}
foreach port [get_ports scan_out*] {
    set on_rclk 0
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![$pin is_top_level_port] && [dict exists $register_cells [get_full_name [get_cells -of_objects $pin]]]} {
            set on_rclk 1
        }
    }
    if {$on_rclk} {
        lappend register_scan_outputs $port
    } else {
        lappend core_scan_outputs $port
    }
}

# scan ports, south edge
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {[llength $core_scan_inputs]} {
    set_input_delay {*}$core_arrival -max 4000 $core_scan_inputs
    set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
}
if {[llength $register_scan_inputs]} {
    set_input_delay {*}$register_arrival -max 4000 $register_scan_inputs
    set_input_delay {*}$register_arrival -min 0 $register_scan_inputs
}
if {[llength $core_scan_outputs]} {
    set_output_delay {*}$core_arrival -max 4000 $core_scan_outputs
    set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
}
if {[llength $register_scan_outputs]} {
    set_output_delay {*}$register_arrival -max 4000 $register_scan_outputs
    set_output_delay {*}$register_arrival -min 0 $register_scan_outputs
}
# The scan ports carry data only in shift, where they are timed at 10 ns. Here
# they reach only SI pins that scan_en deselects, but the library's
# unconditional SI checks would still time them at the core period. The
# equivalence check of the layout against the RTL, run with scan_en at 0,
# proves that no register takes scan_in in this mode. Hold stays, since it is
# the same in both modes and the flow repairs it here.
set_false_path -setup -from $scan_inputs
# The chain ends leave the block only in shift, and the interface description
# leaves scan_out unused in function; their hold stays, as above.
set_false_path -setup -to $scan_outputs

# Both resets reach only the asynchronous stages of the reset synchronizers,
# which pass both edges on at their own clock. Bound the wire to one core
# period and skip hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
# Assertion has no hold requirement, and release is retimed by the synchronizer.
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# Register accesses cross with a four-phase handshake through two-flop
# synchronizers, while address, data and read data stay stable. Bound every
# crossing to one core period so that the bus settles before the
# synchronized request or acknowledge is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
# The synchronizers take the crossings, so no hold check applies across them.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
