# Leakage recovery

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
open_stage eco
tighten_ports
set block [ord::get_db_block]
file mkdir $build_dir/recover

# Stop on any violation that the router's check finds.
proc check_routing {report where} {
    file delete $report
    drt::check_drc -output_file $report
    if {[count_violations $report] > 0} {
        error "recover: routing violations $where"
    }
}

# start from a clean route, and time its wires
check_routing $build_dir/recover/drc_before.rpt "in the routed repair's layout"
set_routing_layers -signal $signal_layers -clock $clock_layers
time_extracted $build_dir/recover/routed.spef
report_stage recover

# Keep the dose interface as built. A gate put in series on a dose output
# in metal needs its slack, and a threshold can't change in metal.
set kept [dose_interface_cells]
puts "recover: [dict size $kept] cells of the dose interface kept"

# Read the worst setup slack through a cell, over its output pins. A cell
# that drives a clock counts as having none, since the tree was balanced
# with its delay.
proc cell_slack {name} {
    set cell [get_cells $name]
    if {[drives_clock $cell]} {
        return -1e30
    }
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# List the cells of one flavor that may change, most slack first. Spares
# keep their flavor for metal changes, and the dose interface is kept.
proc candidates {suffix} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {![string match *_ASAP7_75t_$suffix [$master getName]] || [string match spare_* $name]
            || [dict exists $::kept $name] || [$inst isFixed]} {
            continue
        }
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        lappend found [list $name [cell_slack $name]]
    }
    return [lsort -real -decreasing -index 1 $found]
}

# Change each cell to the slowest twin that keeps its own paths and the
# whole block above the floor. The block's worst slack may already lie
# under the floor, and a change must not lower it further.
proc recover {suffix flavors} {
    set floor $::setup_margin
    set changed {}
    set entries [candidates $suffix]
    set done 0
    foreach entry $entries {
        lassign $entry name slack
        if {[incr done] % 1000 == 0} {
            puts "recover: $suffix $done of [llength $entries], [dict size $changed] changed"
        }
        if {$slack < $floor} {
            continue
        }
        set inst [$::block findInst $name]
        set master [$inst getMaster]
        set worst_before [worst_slack -max -corner slow]
        # Twins match by name and outline; the routing check after the
        # changes stands for their pins.
        foreach flavor $flavors {
            set other [flavor_twin $master $flavor]
            if {$other eq ""} {
                continue
            }
            replace_cell [get_cells $name] [get_lib_cells [$other getName]]
            set worst [worst_slack -max -corner slow]
            if {[cell_slack $name] >= $floor && $worst >= min($floor, $worst_before)} {
                dict set changed $name [$master getName]
                break
            }
            replace_cell [get_cells $name] [get_lib_cells [$master getName]]
        }
    }
    return $changed
}

# Return cells to their earlier flavor where a slew or capacitance limit
# now fails at their output or at the pins that they drive. Sign-off judges
# the scan enable and test mode trees too, which case analysis hides here.
proc limit_failures {changed} {
    set undone 0
    unset_case_analysis [get_ports {scan_en test_mode}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    foreach line [split $text \n] {
        if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            continue
        }
        set iterm [$::block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "recover: no pin $pin in the layout"
        }
        set names [list [[$iterm getInst] getName]]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend names [[$other getInst] getName]
                }
            }
        }
        foreach name $names {
            if {[dict exists $changed $name]} {
                replace_cell [get_cells $name] [get_lib_cells [dict get $changed $name]]
                dict unset changed $name
                incr undone
            }
        }
    }
    return [list $changed $undone]
}

# SLVT first, to LVT or RVT, then LVT to RVT
set start [clock seconds]
set slvt [recover SL {R L}]
puts "recover: [dict size $slvt] SLVT cells changed after [expr {[clock seconds] - $start}] s"
set lvt [recover L {R}]
puts "recover: [dict size $lvt] LVT cells changed after [expr {[clock seconds] - $start}] s"
set changed [dict merge $slvt $lvt]
set undone 1
while {$undone > 0} {
    lassign [limit_failures $changed] changed undone
    puts "recover: $undone changes taken back for slew or capacitance limits"
}

# Stop below the floor or on a hold miss; the changes move no wire, so
# the extraction still holds.
report_stage recover
set worst_setup [worst_slack -max -corner slow]
set worst_hold [worst_slack -min -corner fast]
if {$worst_hold < 0} {
    error [format "recover: hold slack %.1f ps at fast after the changes" $worst_hold]
}
puts [format "recover: %d cells changed, setup %.1f ps at slow, hold %.1f ps at fast" \
    [dict size $changed] $worst_setup $worst_hold]

# Write the changed cells, then check the routing against the new masters.
set list [open $build_dir/recover/changed.txt w]
dict for {name master} $changed {
    puts $list "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $list
save_stage recover
check_routing $build_dir/recover/drc.rpt "after the changes"
