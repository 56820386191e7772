# Placement

source [file dirname [info script]]/load.tcl

open_stage pdn
tighten_dose_outputs
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# first global placement
global_placement -timing_driven -density $place_density

# stitch the scan chains by location
set scan_stitch $root_dir/flow/scan_stitch.tcl
if {![file exists $scan_stitch]} {
    error "place: $scan_stitch is missing, so the chains cannot be stitched"
}
source $scan_stitch

# Buffer the ports once the chains reach theirs. Case analysis hides scan_en
# and test_mode from buffer_ports, so they get their buffers by hand.
buffer_ports -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $name]]] \
        -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Move each port register next to its pin, inside the core edge. Neighbours
# are staggered so that the legalizer has little to undo.
proc guide_registers {registers edge} {
    set core [$::block getCoreArea]
    set step [expr {round(1.5 * $::units)}]
    set index 0
    dict for {name port} $registers {
        set inst [$::block findInst $name]
        set pin_box [[[$::block findBTerm $port] getBPins] getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set offset [expr {$step * (1 + $index % 3)}]
        if {$edge eq "west"} {
            set x [expr {[$core xMin] + $offset}]
        } else {
            set x [expr {[$core xMax] - $offset - [[$inst getMaster] getWidth]}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "place: [dict size $registers] registers guided to the $edge edge"
}

# Guide the input registers and the ready register, which load from input
# ports, and the output registers. cov_ready comes from the ready register at
# the east edge, so it is not followed back. The advance copies go west too:
# the transfer bit is formed there, and the long wires to the regions then
# fall in the next, whole cycle.
set west_registers [port_registers {cov_data[*]} input]
set advance_cells [get_cells $advance_registers]
if {![llength $advance_cells]} {
    error "place: no register matches $advance_registers"
}
foreach cell $advance_cells {
    dict set west_registers [get_full_name $cell] cov_valid
}
set east_registers [dict merge \
    [port_registers dose_ready input] \
    [port_registers {dose_valid dose_data[*]} output]]
guide_registers $west_registers west
guide_registers $east_registers east

# place the rest around them
global_placement -timing_driven -incremental -density $place_density
foreach name [concat [dict keys $west_registers] [dict keys $east_registers]] {
    [$block findInst $name] setPlacementStatus PLACED
}

# repair slew, load and setup, the dose interface in its flavor first
set_dose_flavor
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

report_stage place
save_stage place
