# Placement

source [file dirname [info script]]/load.tcl

open_stage pdn
tighten_ports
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

# Guide the memory test's registers. Each wrapper's stage, select and compare
# registers go in a column beside its macro's pin edge, and the controller's
# registers in a block at the centroid of the macros' pin edges, moved clear
# of the macros. Both stay FIRM through the incremental placement below.
proc mbist_registers {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string first $prefix [$inst getName]] == 0 && [$master isSequential] && ![$master isBlock]
            && ![string match ICG* [$master getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "place: no memory test register matches $prefix"
    }
    return $found
}

proc place_block {insts x y columns} {
    set step [expr {round(1.5 * $::units)}]
    set index 0
    foreach inst $insts {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        $inst setLocation [expr {$x + $column * $step}] [expr {$y + $row * $step}]
        $inst setPlacementStatus FIRM
        incr index
    }
}

# Put a test clock gate amid the registers that it drives, so that its
# branch of the tree stays short.
proc guide_gate {name registers} {
    set gate [$::block findInst $name]
    if {$gate eq "NULL"} {
        error "place: no memory test clock gate $name"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $gate setPlacementStatus FIRM
    return $gate
}

set mbist_guided {}
set pin_centers {}
set macro_boxes {}
set halo [expr {round($macro_pin_halo * $units)}]
set step [expr {round(1.5 * $units)}]
foreach sram [find_srams place] {
    set box [$sram getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

    # find the pin edge from the signal pins
    set pin_x {}
    set pin_y {}
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        lappend pin_y [$pin_box yMin] [$pin_box yMax]
    }
    set edge_x [expr {[tcl::mathfunc::min {*}$pin_x]}]
    set center_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
    lappend pin_centers [list $edge_x $center_y]

    set prefix [string range [$sram getName] 0 end-[string length .u_macro]].
    set registers [mbist_registers $prefix]
    set rows [expr {([llength $registers] + 1) / 2}]
    set y [expr {$center_y - $rows * $step / 2}]
    if {$edge_x - [$box xMin] < [$box xMax] - $edge_x} {
        set x [expr {[$box xMin] - $halo - 3 * $step}]
    } else {
        set x [expr {[$box xMax] + $halo + $step}]
    }
    place_block $registers $x $y 2
    set mbist_guided [concat $mbist_guided $registers [guide_gate ${prefix}u_mbist_gate.u_cell $registers]]
    puts "place: [llength $registers] test registers of [string trimright $prefix .] beside its pins"
}

# move the controller's block from the centroid to the nearest free place
set controller [mbist_registers u_mbist.]
set columns 10
set width [expr {$columns * $step}]
set height [expr {(([llength $controller] + $columns - 1) / $columns) * $step}]
set sum_x 0
set sum_y 0
foreach center $pin_centers {
    set sum_x [expr {$sum_x + [lindex $center 0]}]
    set sum_y [expr {$sum_y + [lindex $center 1]}]
}
set center_x [expr {$sum_x / [llength $pin_centers] - $width / 2}]
set center_y [expr {$sum_y / [llength $pin_centers] - $height / 2}]
set core [$block getCoreArea]
set best {}
set best_distance {}
set reach [expr {60 * $units}]
for {set dy -$reach} {$dy <= $reach} {incr dy $units} {
    for {set dx -$reach} {$dx <= $reach} {incr dx $units} {
        set x [expr {$center_x + $dx}]
        set y [expr {$center_y + $dy}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$best_distance ne "" && $distance >= $best_distance} {
            continue
        }
        if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $height > [$core yMax]} {
            continue
        }
        set clear 1
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    error "place: no free place for the memory test controller within 60 um of the centroid"
}
place_block $controller {*}$best $columns
set mbist_guided [concat $mbist_guided $controller [guide_gate u_mbist.u_test_gate.u_cell $controller]]
puts [format "place: %d controller registers at (%.1f, %.1f) um, centroid of the pin edges at (%.1f, %.1f) um" \
    [llength $controller] [expr {double([lindex $best 0]) / $units}] [expr {double([lindex $best 1]) / $units}] \
    [expr {double($sum_x) / [llength $pin_centers] / $units}] [expr {double($sum_y) / [llength $pin_centers] / $units}]]

# place the rest around them
global_placement -timing_driven -incremental -density $place_density
foreach name [concat [dict keys $west_registers] [dict keys $east_registers]] {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach inst $mbist_guided {
    $inst setPlacementStatus PLACED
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
