# Routed timing ECO

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/spares.tcl

set ::clock_tree_built 1
open_stage route
tighten_ports
set block [ord::get_db_block]
file mkdir $build_dir/eco

# time the routed wires
set_routing_layers -signal $signal_layers -clock $clock_layers
time_extracted $build_dir/eco/routed.spef
report_stage eco

# Note every cell's master and place, to find what the repair touches.
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
    }
    return $states
}

# repair the last slew, capacitance and timing misses on the routed design
set before [cell_states]
remove_fillers
global_route -start_incremental
# Sign-off judges slew on the scan enable and test mode trees too, which
# case analysis hides from the repair, so those are repaired without it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_hold
puts "eco: [mend_hold_by_sizing $setup_margin] buffers resized for hold"
detailed_placement

# Put the spares on free sites after the repair, ahead of the fillers
insert_spares $spare_plan
set after [cell_states]

# Take the wires off every net at a new, resized or moved cell.
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# route the changes and fill again
global_route -end_incremental
filler_placement $filler_cells
global_connect
set drc_report $build_dir/eco/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
count_violations $drc_report
check_antennas
check_placement -verbose

save_stage eco
time_extracted $build_dir/eco/$design.spef
report_stage eco
