# Floorplan

source [file dirname [info script]]/load.tcl

read_corners
read_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::units * $::units)}
}

# Count the area after the scan swap: each flop as its scan twin, and a Q
# output as the twin's QN behind an inverter.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge inverted size vt]} {
        set area [master_area [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]]
        if {$inverted eq ""} {
            set area [expr {$area + [master_area [$db findMaster INVx1_ASAP7_75t_$vt]]}]
        }
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# Count the hold buffers that the SRAM inputs will need.
set hold_area [expr {$hold_buffer_count * [master_area [$db findMaster $hold_buffer_master]]}]

# Size the die at the outline's aspect ratio so that its core holds all of it
# at the target utilization.
set core_target [expr {($cell_area + $hold_area + $macro_area) / $target_utilization}]
set margin $core_margin
set ratio $aspect_ratio
set die_height [expr {(2.0 * $margin * ($ratio + 1) + sqrt(4.0 * $margin * $margin * ($ratio + 1) * ($ratio + 1) \
    - 4.0 * $ratio * (4.0 * $margin * $margin - $core_target))) / (2.0 * $ratio)}]

# The SRAM pins land on M4 tracks only where a macro's origin lies on the
# track pitch, so both core edges, which the macros sit flush with, are kept
# on a common step of rows and tracks. Take the step nearer the target.
set steps [expr {($die_height - 2.0 * $margin) / $core_edge_step}]
set best_miss ""
foreach count [list [expr {int(floor($steps))}] [expr {int(ceil($steps))}]] {
    set height [expr {$count * $core_edge_step + 2.0 * $margin}]
    set core_area [expr {($ratio * $height - 2.0 * $margin) * ($height - 2.0 * $margin)}]
    set miss [expr {abs($core_target / $core_area - 1.0)}]
    if {$best_miss eq "" || $miss < $best_miss} {
        set best_miss $miss
        set die_height $height
    }
}
set die_width [expr {$ratio * $die_height}]

# Keep the frozen outline. A netlist with less area leaves the pins, macro
# places and spare plan where they are, at a lower utilization.
if {$frozen_die ne ""} {
    puts [format "floorplan: the netlist alone asks for a die of %.3f x %.3f um" $die_width $die_height]
    lassign $frozen_die die_width die_height
}
set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)}]
puts [format "floorplan: %d flops, cells %.1f um2 with scan, hold buffers %.1f um2, macros %.1f um2" \
    $flop_count $cell_area $hold_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, utilization %.1f%% for a target of %.0f%%" \
    $die_width $die_height $core_area [expr {100.0 * $target_utilization * $core_target / $core_area}] \
    [expr {100 * $target_utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# Find a macro by the instance name of its wrapper.
proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

set macro_master [$db findMaster fakeram_256x64]
set macro_width [expr {[$macro_master getWidth] / double($units)}]
set macro_height [expr {[$macro_master getHeight] / double($units)}]

# Place a macro; R0 has its pins on the west edge and MY on the east edge.
proc place_sram {name x y orientation} {
    set inst [find_macro $name]
    if {round($y * $::units) % round($::macro_pin_track * $::units) != 0} {
        error "floorplan: $name at y $y would put its pins off the M4 tracks"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %-12s %-40s at %8.3f %8.3f %s" $name [$inst getName] $x $y $orientation]
}

# Snap a position to the placement grid.
proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

# Line banks: two back-to-back pairs along the north edge, pin edges facing
# the open core and the channel between the pairs.
set north_y [expr {$core_top - $macro_height}]
set pair_width [expr {2 * $macro_width + $macro_pair_gap}]
set x [on_grid [expr {$core_left + $bank_pair_gap}] $site_width]
place_sram u_bank0 $x $north_y R0
place_sram u_bank1 [on_grid [expr {$x + $macro_width + $macro_pair_gap}] $site_width] $north_y MY
set x [on_grid [expr {$x + $pair_width + $bank_pair_gap}] $site_width]
place_sram u_bank2 $x $north_y R0
place_sram u_bank3 [on_grid [expr {$x + $macro_width + $macro_pair_gap}] $site_width] $north_y MY
set bank_row_end [expr {$x + $pair_width}]

# Error row in the north-east corner over the quantizer, pins facing west.
# Flush with the east edge, it leaves no sliver of rows beside it.
set error_row_start [on_grid [expr {$core_right - $macro_width}] $site_width]
place_sram u_error_row $error_row_start $north_y R0

# Calibration pair on the south edge under the resampler and deconvolution,
# centered in the span that no north macro covers.
set x [on_grid [expr {($bank_row_end + $error_row_start - $pair_width) / 2}] $site_width]
place_sram u_cal0 $x $core_bottom R0
place_sram u_cal1 [on_grid [expr {$x + $macro_width + $macro_pair_gap}] $site_width] $core_bottom MY
set cal_start $x
set cal_end [expr {$x + $pair_width}]

# Refuse a plan in which north and south macros face each other, which would
# leave only a narrow corridor through the core.
if {$cal_start < $bank_row_end + $macro_pin_halo || $cal_end + $macro_pin_halo > $error_row_start} {
    error "floorplan: the calibration pair ($cal_start to $cal_end) lies under a north macro"
}

# Cut rows and add well taps. Every east or west macro edge that faces rows
# is a pin edge, so the wider keep-out goes on x.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_pin_halo \
    -halo_width_y $macro_row_halo

# Pins by edge: coverage west, dose east below the error row, the rest south
# clear of the calibration macros.
if {$pin_abstract eq ""} {
    set_io_pin_constraint -pin_names [get_ports {cov_*}] -region left:*
    set_io_pin_constraint -pin_names [get_ports {dose_*}] -region right:$core_bottom-[expr {$north_y - $macro_pin_halo}]
    set south_ports [get_ports {reg_* scan_* test_mode rclk rrst_n clk rst_n}]
    set_io_pin_constraint -pin_names $south_ports -region bottom:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_keepout \
        -exclude bottom:[expr {$cal_start - $macro_pin_halo}]-[expr {$cal_end + $macro_pin_halo}]
} else {
    # Copy every signal pin's layer and shape from the committed abstract.
    set source [open $pin_abstract]
    set pin ""
    set placed 0
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$pin ni {"" VDD VSS} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            place_pin -pin_name $pin -layer $layer -placed_status \
                -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
            set pin ""
        }
    }
    close $source
    set ports [llength [get_ports *]]
    if {$placed != $ports} {
        error "floorplan: $placed pins placed from $pin_abstract for $ports ports"
    }
    puts "floorplan: $placed pins placed as in $pin_abstract"
}

# swap the flops for scan flops
set scan_swap $root_dir/flow/scan_swap.tcl
if {![file exists $scan_swap]} {
    error "floorplan: $scan_swap is missing, so the flops cannot be swapped"
}
source $scan_swap

report_design_area
save_stage floorplan
