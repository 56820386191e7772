# Stage loading and saving

source [file dirname [info script]]/settings.tcl

# Read one corner's cell libraries, into a named timing corner if one is
# given. The SRAMs have a typical view only, which stands in at every corner.
proc read_corner_libraries {tag {corner ""}} {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt $::vt_flavors {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
            set found [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
            if {[llength $found] != 1} {
                error "flow: no single $group $vt library at $tag"
            }
            read_liberty {*}$scope [lindex $found 0]
        }
    }
    foreach lib $::macro_libs {
        read_liberty {*}$scope $lib
    }
}

# read the slow and fast views
proc read_corners {} {
    define_corners slow fast
    read_corner_libraries SS slow
    read_corner_libraries FF fast
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

proc stage_file {stage extension} {
    return $::build_dir/$stage/$::design.$extension
}

# Find the SRAMs by class, in the database's order, and stop unless all of
# them are there.
proc find_srams {where} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    if {[llength $srams] != $::sram_count} {
        error "$where: [llength $srams] SRAMs found, $::sram_count expected"
    }
    return $srams
}

# Open the database that a stage saved, with its SRAMs, constraints and wire
# values. The SRAMs are counted before the constraints are read, so that a
# database short of one stops here rather than in the constraints.
proc open_stage {stage} {
    read_corners
    read_db [stage_file $stage odb]
    find_srams "flow: $stage database"
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    puts "flow: opened $stage"
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
    puts "flow: saved $stage"
}

# Tell whether a cell drives a clock.
proc drives_clock {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# Find a master's twin of another threshold flavor (R, L or SL) with the
# same outline, or nothing.
proc flavor_twin {master flavor} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
        return ""
    }
    set other [[ord::get_db] findMaster $stem$flavor]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

# Find the dose interface, clock cells apart, by the names that the
# database gives its cells.
proc dose_interface_cells {} {
    set cells {}
    set found [concat \
        [get_cells -quiet [get_fanin -to [get_ports $::dose_output_ports] -flat -only_cells]] \
        [get_cells -quiet [get_fanout -from [get_ports $::dose_input_ports] -flat -only_cells]]]
    foreach cell $found {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![drives_clock $cell]} {
            dict set cells [$inst getName] $cell
        }
    }
    return $cells
}

# Give the dose interface the grade's flavor, where it names one.
proc set_dose_flavor {} {
    if {$::dose_flavor eq ""} {
        return
    }
    set changed 0
    dict for {name cell} [dose_interface_cells] {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        set other [flavor_twin $master $::dose_flavor]
        if {$other ne "" && [$other getName] ne [$master getName]} {
            replace_cell $cell [lindex [get_lib_cells */[$other getName]] 0]
            incr changed
        }
    }
    puts "flow: $changed cells of the dose interface set to $::dose_flavor"
}

# Hold the dose outputs, and a grade's inputs, further in than their budget,
# in the repairs only.
proc tighten_ports {} {
    if {$::dose_output_margin > 0} {
        set_output_delay {*}$::core_arrival -max [expr {$::dose_output_budget + $::dose_output_margin}] \
            [get_ports $::dose_output_ports]
        puts [format "flow: dose outputs held %.1f ps further in" $::dose_output_margin]
    }
    if {$::port_input_margin > 0} {
        dict for {ports budget} $::port_input_budgets {
            set_input_delay {*}$::core_arrival -max [expr {$budget + $::port_input_margin}] [get_ports $ports]
        }
        puts [format "flow: input ports held %.1f ps further in" $::port_input_margin]
    }
}

# Repair hold without SLVT cells, which would leak most for the little
# delay that hold needs. Only the ends that miss the margin are repaired:
# by default the repair also pads ends that meet it narrowly, and in
# revision 3's first layouts that padding was about three quarters of the
# 1,100 to 1,350 hold buffers of each level.
proc repair_hold {} {
    set slvt [get_lib_cells -quiet */*_ASAP7_75t_SL]
    if {[llength $slvt]} {
        set_dont_use $slvt
    }
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
    if {[llength $slvt]} {
        unset_dont_use $slvt
        set_dont_use $::dont_use_cells
    }
}

# Print the setup and hold figures of both corners and write the worst paths.
proc report_stage {stage} {
    foreach corner {slow fast} {
        puts [format "flow: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    set report $::build_dir/$stage/timing.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
    report_design_area
}

# Count the markers in a router report; the router writes none for a clean route.
proc count_violations {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $file
    }
    puts "flow: $count routing violations"
    return $count
}

# Extract the routed wires and hand them to the timer at both corners, which
# share the kit's one set of extraction rules.
proc time_extracted {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Find the registers that load from input ports or drive output ports,
# through any logic.
proc port_registers {ports direction} {
    set found {}
    foreach port [get_ports $ports] {
        if {$direction eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
                dict set found [$inst getName] [get_full_name $port]
            }
        }
    }
    return $found
}

# Read a pin's rising clock arrival, early and late, at one corner.
proc clock_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "flow: no rising clock arrival at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

# Collect the clock pins of registers among cells, macros left out.
proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Find the clock gate that drives a macro's clock pin through buffers.
proc macro_clock_gate {macro} {
    set net [[$macro findITerm clk] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [$driver getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            return $driver
        }
        if {![string match BUF* [$master getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Print each macro clock pin's arrival at both corners against the clock
# pins of the registers that drive its inputs and capture its outputs, and
# the setup slack at the slow corner of the gate's enable. The differences
# are the pin's arrival less the latest input register's and less the
# earliest output register's.
proc report_macro_clocks {stage} {
    set macros [find_srams $stage]
    foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
        set name [$macro getName]
        set clock_pin [get_pins $name/clk]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set direction [get_property $pin direction]
            if {[get_full_name $pin] eq "$name/clk" || [get_property $pin net] eq ""} {
                continue
            }
            if {$direction eq "input"} {
                lappend inputs $pin
            } elseif {$direction eq "output"} {
                lappend outputs $pin
            }
        }
        set starts {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                lappend starts $pin
            }
        }
        set drivers [register_clock_pins [get_cells -quiet -of_objects $starts]]
        set captures [register_clock_pins [get_cells -quiet -of_objects \
            [get_fanout -from $outputs -endpoints_only -flat]]]
        if {![llength $drivers] || ![llength $captures]} {
            error "$stage: $name has no input or output registers"
        }
        foreach corner {slow fast} {
            set pin_arrival [lindex [clock_arrival $clock_pin $corner] 1]
            set figures {}
            foreach group [list $drivers $captures] {
                set arrivals {}
                foreach pin $group {
                    lappend arrivals [lindex [clock_arrival $pin $corner] 1]
                }
                set arrivals [lsort -real $arrivals]
                lappend figures [lindex $arrivals 0] [lindex $arrivals end]
            }
            lassign $figures input_low input_high output_low output_high
            puts [format "%s: %s %s clock %.1f ps, %d input registers %.1f to %.1f ps (%+.1f), %d output registers %.1f to %.1f ps (%+.1f)" \
                $stage $name $corner $pin_arrival [llength $drivers] $input_low $input_high \
                [expr {$pin_arrival - $input_high}] [llength $captures] $output_low $output_high \
                [expr {$pin_arrival - $output_low}]]
        }
        set gate [macro_clock_gate $macro]
        if {$gate ne ""} {
            set enable [get_pins [$gate getName]/ENA]
            sta::redirect_string_begin
            report_checks -path_delay max -corner slow -to $enable -format end -digits 3
            set text [sta::redirect_string_end]
            if {![regexp {\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
                error "$stage: no enable check at [$gate getName]"
            }
            puts [format "%s: %s gate %s (%s) enable slack %.1f ps at slow" $stage $name \
                [$gate getName] [[$gate getMaster] getName] $slack]
        }
    }
}

# Reopen a saved stage with the typical libraries alone and hold the slew at
# every macro clock pin to the limit. The sign-off limit on clock slew is set
# at the typical corner, which the flow's sessions do not load. This clears
# the session, so it comes last in a stage.
proc check_typical_macro_slews {stage parasitics} {
    ord::clear
    define_corners typical
    read_corner_libraries TT typical
    read_db [stage_file $stage odb]
    set ::block [ord::get_db_block]
    set srams [find_srams $stage]
    set ::clock_tree_built 1
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    if {$parasitics eq "placement"} {
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
    } else {
        extract_parasitics -ext_model_file $::rcx_rules
    }
    set failures 0
    foreach inst $srams {
        set pin [get_pins [$inst getName]/clk]
        sta::redirect_string_begin
        report_slews -corner typical -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "$stage: no slew at [get_full_name $pin]"
        }
        set slew [expr {max($rise, $fall)}]
        puts [format "%s: %s clock slew %.1f ps at typical" $stage [$inst getName] $slew]
        if {$slew > $::macro_clock_max_slew} {
            incr failures
        }
    }
    if {$failures} {
        error "$stage: $failures macro clock pins over $::macro_clock_max_slew ps of slew at typical"
    }
}

# Mend the hold misses that repair leaves at the fast corner by resizing the
# buffers on each path. Repair pads hold with whole buffers, and a port path
# whose window is narrower than one buffer keeps its miss, since the buffer
# would cost more setup than the path has. Each buffer on the worst hold path
# may take another buffer master of the allowed flavors, and the swap that
# gains most hold while setup at the slow corner keeps the margin stays,
# until hold reaches a target that leaves room for the routing to come.
proc endpoint_slacks {pin} {
    set hold [find_timing_paths -to $pin -path_delay min -corner fast]
    set setup [find_timing_paths -to $pin -path_delay max -corner slow]
    return [list [get_property $hold slack] [get_property $setup slack]]
}

proc mend_hold_by_sizing {setup_margin} {
    set masters {}
    foreach flavor $::hold_mend_flavors {
        foreach lib_cell [get_lib_cells */BUFx*_ASAP7_75t_$flavor] {
            set name [get_name $lib_cell]
            if {![dict exists $masters $name] && ![string match *xp* $name]} {
                dict set masters $name $lib_cell
            }
        }
    }
    set mended 0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 -slack_max $::hold_mend_target] {
        set endpoint [get_property $path endpoint]
        lassign [endpoint_slacks $endpoint] hold setup
        puts [format "flow: %s misses hold by %.1f ps at fast, setup %.1f ps at slow" [get_full_name $endpoint] $hold $setup]
        while {$hold < $::hold_mend_target} {
            set best {}
            foreach point [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0] points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_name [get_lib_cells -of_objects $cell]]
                if {![string match BUFx* $master] || [drives_clock $cell]} {
                    continue
                }
                dict for {name lib_cell} $masters {
                    if {$name eq $master} {
                        continue
                    }
                    replace_cell $cell $lib_cell
                    lassign [endpoint_slacks $endpoint] new_hold new_setup
                    if {$new_setup >= $setup_margin && $new_hold > $hold
                        && ($best eq "" || $new_hold > [lindex $best 2])} {
                        set best [list $cell $lib_cell $new_hold $new_setup $name]
                    }
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                }
            }
            if {$best eq ""} {
                break
            }
            lassign $best cell lib_cell hold setup name
            replace_cell $cell $lib_cell
            puts [format "flow: %s set to %s, hold %.1f ps, setup %.1f ps" [get_full_name $cell] $name $hold $setup]
            incr mended
        }
    }
    return $mended
}
