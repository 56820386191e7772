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

# Find the SRAMs by class, and stop unless all of them are there.
set srams [find_srams floorplan]

# Find a macro by the instance name of its wrapper.
proc find_macro {name} {
    set found {}
    foreach inst $::srams {
        if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

# Read a macro's width and height from its own master.
proc macro_size {name} {
    set master [[find_macro $name] getMaster]
    list [expr {[$master getWidth] / double($::units)}] [expr {[$master getHeight] / double($::units)}]
}
lassign [macro_size u_bank0] macro_width macro_height
lassign [macro_size u_error_row] error_row_width error_row_height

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
set error_row_start [on_grid [expr {$core_right - $error_row_width}] $site_width]
place_sram u_error_row $error_row_start [expr {$core_top - $error_row_height}] R0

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

# Read each signal pin's layer and shape from an abstract: a dict of pin
# name to {layer x1 y1 x2 y2}, and the abstract's size.
proc read_abstract_pins {path} {
    set source [open $path]
    set pins {}
    set size {}
    set pin ""
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$pin ni {"" VDD VSS} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            dict set pins $pin [list $layer $x1 $y1 $x2 $y2]
            set pin ""
        }
    }
    close $source
    if {[llength $size] != 2 || [dict size $pins] == 0} {
        error "floorplan: $path has no SIZE or no signal pins"
    }
    list $pins $size
}

# Place one pin by its shape's center and size.
proc place_pin_shape {name layer x1 y1 x2 y2} {
    place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# List a layer's track positions on one axis, in database units.
proc layer_tracks {layer axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}
}

# Snap a coordinate in um to the nearest of a layer's tracks.
proc nearest_track {tracks value} {
    set target [expr {round($value * $::units)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    expr {$best / double($::units)}
}

set die_box [$block getDieArea]
set die_right [expr {[$die_box xMax] / double($units)}]
set die_top [expr {[$die_box yMax] / double($units)}]
if {$pin_abstract ne "" && [file exists $pin_abstract]} {
    # Copy every signal pin's layer and shape from the committed abstract.
    lassign [read_abstract_pins $pin_abstract] pins size
    if {abs([lindex $size 0] - $die_right) > 0.001 || abs([lindex $size 1] - $die_top) > 0.001} {
        error "floorplan: $pin_abstract is $size, the die [list $die_right $die_top]"
    }
    dict for {pin shape} $pins {
        place_pin_shape $pin {*}$shape
    }
    set source $pin_abstract
} elseif {$pin_template ne ""} {
    # Carry each pin over from a larger abstract: the same edge, its place
    # between the corner keep-outs scaled to the new edge, then moved on
    # along the edge until it stands pin_track_gap tracks clear of the pin
    # before it, so that every edge keeps its order.
    lassign [read_abstract_pins $pin_template] pins size
    lassign $size template_width template_height
    set keepout $pin_corner_keepout
    set scale_x [expr {($die_right - 2 * $keepout) / ($template_width - 2 * $keepout)}]
    set scale_y [expr {($die_top - 2 * $keepout) / ($template_height - 2 * $keepout)}]
    set by_edge {west {} east {} south {} north {}}
    dict for {pin shape} $pins {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 == 0} {
            set edge west
            set along [expr {$keepout + (($y1 + $y2) / 2.0 - $keepout) * $scale_y}]
        } elseif {abs($x2 - $template_width) < 0.001} {
            set edge east
            set along [expr {$keepout + (($y1 + $y2) / 2.0 - $keepout) * $scale_y}]
        } elseif {$y1 == 0} {
            set edge south
            set along [expr {$keepout + (($x1 + $x2) / 2.0 - $keepout) * $scale_x}]
        } elseif {abs($y2 - $template_height) < 0.001} {
            set edge north
            set along [expr {$keepout + (($x1 + $x2) / 2.0 - $keepout) * $scale_x}]
        } else {
            error "floorplan: $pin in $pin_template lies on no edge"
        }
        dict lappend by_edge $edge [list $along $pin $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
    foreach edge {west east south north} {
        set previous ""
        foreach entry [lsort -real -index 0 [dict get $by_edge $edge]] {
            lassign $entry along pin layer width height
            set tracks [layer_tracks $layer [expr {$edge in {west east} ? "y" : "x"}]]
            set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($units)}]
            set along [nearest_track $tracks $along]
            if {$previous ne "" && $along < $previous + $pin_track_gap * $pitch - 0.0005} {
                set along [nearest_track $tracks [expr {$previous + $pin_track_gap * $pitch}]]
            }
            set previous $along
            switch $edge {
                west { place_pin_shape $pin $layer 0 [expr {$along - $height / 2}] $width [expr {$along + $height / 2}] }
                east { place_pin_shape $pin $layer [expr {$die_right - $width}] [expr {$along - $height / 2}] $die_right [expr {$along + $height / 2}] }
                south { place_pin_shape $pin $layer [expr {$along - $width / 2}] 0 [expr {$along + $width / 2}] $height }
                north { place_pin_shape $pin $layer [expr {$along - $width / 2}] [expr {$die_top - $height}] [expr {$along + $width / 2}] $die_top }
            }
        }
        if {$previous ne "" && $previous > ($edge in {west east} ? $die_top : $die_right) - $pin_corner_keepout} {
            error "floorplan: the $edge pins run to $previous, into the corner keep-out"
        }
    }
    set source "$pin_template, scaled by [format %.4f $scale_x] x [format %.4f $scale_y]"
} else {
    error "floorplan: no pin abstract or template is set"
}
set ports [llength [get_ports *]]
if {[dict size $pins] != $ports} {
    error "floorplan: [dict size $pins] pins placed from $source for $ports ports"
}
puts "floorplan: [dict size $pins] pins placed as in $source"

# swap the flops for scan flops
set scan_swap $root_dir/flow/scan_swap.tcl
if {![file exists $scan_swap]} {
    error "floorplan: $scan_swap is missing, so the flops cannot be swapped"
}
source $scan_swap

report_design_area
save_stage floorplan
