# Scan shift mode constraints

# core clock
create_clock -name clk -period 10000 [get_ports clk]

# register-port clock
create_clock -name rclk -period 10000 [get_ports rclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers' asynchronous stages, so that rst_n and rrst_n
# reach the two plain flops behind them directly.
set_case_analysis 1 [get_ports test_mode]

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
    error "shift.sdc: [llength $sram_instances] SRAM instances found, 7 expected"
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

# functional ports
set coverage_inputs [get_ports {cov_valid cov_data[*]}]
set_input_delay {*}$core_arrival -max 450 $coverage_inputs
set_input_delay {*}$core_arrival -min 0 $coverage_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports cov_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cov_ready]
set_input_delay {*}$core_arrival -max 650 [get_ports dose_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports dose_ready]
set dose_outputs [get_ports {dose_valid dose_data[*]}]
set_output_delay {*}$core_arrival -max 650 $dose_outputs
set_output_delay {*}$core_arrival -min 0 $dose_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_arrival -max 4000 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_arrival -max 4000 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs
# The tester holds the functional inputs still while it shifts, and reads the
# functional outputs only in the functional mode.
set functional_inputs [get_ports {cov_valid cov_data[*] dose_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_false_path -from $functional_inputs
# The functional outputs carry nothing that shift needs.
set functional_outputs [get_ports {cov_ready dose_valid dose_data[*] reg_ack reg_rdata[*]}]
set_false_path -to $functional_outputs

# The bypassed resets reach the first plain flop of each reset synchronizer
# with no synchronizing stage. The tester holds them steady while it shifts,
# so bound the wire to half a shift period and skip hold.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
# Reset changes only between shift bursts, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# The functional crossings between rclk and clk stay bounded to the grade's
# core period, as in the functional mode; the chains themselves never cross.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "shift.sdc: CORE_PERIOD_PS is not set"
}
set_max_delay $::env(CORE_PERIOD_PS) -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_max_delay $::env(CORE_PERIOD_PS) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
# The synchronizers take the crossings, so no hold check applies across them.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
