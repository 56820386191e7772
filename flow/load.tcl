# Stage loading and saving

source [file dirname [info script]]/settings.tcl

# Read one corner's cell libraries, into a named timing corner if one is
# given. The SRAM has a typical view only, which stands in at every corner.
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
    read_liberty {*}$scope $::macro_lib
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
    read_lef $::macro_lef
}

proc stage_file {stage extension} {
    return $::build_dir/$stage/$::design.$extension
}

# Open the database that a stage saved, with its constraints and wire values.
proc open_stage {stage} {
    read_corners
    read_db [stage_file $stage odb]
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
