# Clock tree

source [file dirname [info script]]/load.tcl

open_stage place
tighten_dose_outputs
set block [ord::get_db_block]

# Each SRAM's clock comes from its own gate. The tree builder would put the
# gates on a tree of their own, clocked well ahead of the flops, which costs
# hundreds of hold buffers. Take the gates' clock pins off the net now and
# hang each gate on the register tree afterwards, where a tap buffer would
# stand.
set sram_gates {}
foreach inst [find_srams cts] {
    set gate [macro_clock_gate $inst]
    if {$gate eq ""} {
        error "cts: no clock gate drives [$inst getName]/clk"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates $inst $gate [[$gate_clock getNet] getName]
    $gate_clock disconnect
}

# build the tree with its wires on M5, its skew bounded where the grade says
set_wire_rc -clock -layer $clock_wire_layer
set skew_options [expr {$clock_max_skew eq "" ? {} : [list -max_skew $clock_max_skew]}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$skew_options

# Collect the leaf nets of a clock net's tree: nets that reach register clock
# pins through tree buffers alone, never through a clock gate.
proc tree_leaves {net_name} {
    set leaves {}
    set nets [list [$::block findNet $net_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] && ![$master isSequential]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Read the largest distance of the port registers' clock arrival from a mean.
proc port_spread {pins mean} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([sta::pin_property $pin arrival_max_rise] - $mean)}}]]
}

# Read the worst hold slack at the fast corner into an SRAM's data inputs.
# No hold buffer stands yet, so it is the bare slack that hold repair would
# have to make up.
proc sram_hold {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"
                && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$sram getName]/[$mterm getName]]
        }
    }
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 1] 0]
    if {$path eq ""} {
        error "cts: no hold path into [$sram getName]"
    }
    return [expr {[$path slack] * 1e12}]
}

# Give each SRAM its own branch from as near the root as its hold needs.
# Hung beside a leaf-feeding buffer, the SRAM clock pin arrives 25 to 37 ps
# after the registers that launch into it at FF, against the macro's 50 ps
# hold, so every input needed a chain of hold buffers. The SRAM inputs have
# hundreds of picoseconds of setup slack, so the branch leaves the tree at
# the deepest net of the SRAM's path from the root at which the worst input
# keeps hold_margin plus sram_lead_guard without a hold buffer. Above the
# leaf level a feed buffer beside the path's buffer on that net drives the
# gate, so that the long wire to the gate loads no net of the built tree.
set units [$block getDbUnitsPerMicron]
set port_registers [dict merge \
    [port_registers [get_ports -filter "direction == input" $timed_ports] input] \
    [port_registers [get_ports -filter "direction == output" $timed_ports] output]]
estimate_parasitics -placement
set register_pins [all_registers -clock [get_clocks clk] -clock_pins]
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $register_pins {sta::pin_property $pin arrival_max_rise}]] \
    / [llength $register_pins]}]
set port_pins {}
foreach pin $register_pins {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_pins $pin
    }
}
set lead_target [expr {$hold_margin + $sram_lead_guard}]
set feed_index 0
foreach {sram gate net_name} $sram_gates {
    set branch_buffers {}
    foreach leaf [tree_leaves $net_name] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach feed_driver [[[[$driver getInst] findITerm A] getNet] getITerms] {
                set inst [$feed_driver getInst]
                if {[$feed_driver isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    dict set branch_buffers [$inst getName] $inst
                }
            }
        }
    }
    set iterm [$sram findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    foreach inst [dict values $branch_buffers] {
        lassign [[$inst findITerm Y] getAvgXY] found buffer_x buffer_y
        lappend candidates [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $inst]
    }
    if {![llength $candidates]} {
        error "cts: no branch buffer of $net_name for [$sram getName]"
    }
    set branch_buffer [lindex [lsort -real -index 0 $candidates] 0 1]
    set branch_net [[$branch_buffer findITerm A] getNet]

    # Stand the macro's buffer just outside the pin keep-out, level with the
    # pin. It is the tree's largest buffer, whatever the leaves nearby use,
    # because it alone drives the pin's 25 fF.
    set edge [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
    set buffer_x [expr {($x + $edge * $macro_pin_halo * $units) / double($units)}]
    set buffer_y [expr {$y / double($units)}]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer \
        -load_pins [list [$sram getName]/clk] -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clock_buffer -net_name sram_clock]

    # At the leaf level the gate stands beside the branch buffer. Above it,
    # the gate stands beside the macro's buffer and the feed buffer drives
    # the long wire, which the gate's weaker output would slow.
    lassign [$branch_buffer getLocation] branch_x branch_y
    lassign [$buffer getLocation] macro_buffer_x macro_buffer_y
    set gate_clock [$gate findITerm CLK]

    # List the nets from the branch buffer's input up to the clock port,
    # each with the buffer on the SRAM's path that it drives.
    set attach_points [list $branch_net $branch_buffer]
    set net $branch_net
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend attach_points $net $driver
    }

    # Try each net from the deepest up, with the fastest gate, and keep the
    # first whose worst input holds the target without a chain.
    $gate swapMaster [[ord::get_db] findMaster [lindex $sram_gate_masters end]]
    set feed ""
    set level 0
    foreach {attach path_buffer} $attach_points {
        if {$feed ne ""} {
            set feed_output [$feed findITerm Y]
            set feed_net [$feed_output getNet]
            $gate_clock disconnect
            $feed_output disconnect
            [$feed findITerm A] disconnect
            odb::dbInst_destroy [$block findInst [$feed getName]]
            odb::dbNet_destroy $feed_net
            set feed ""
        }
        $gate_clock connect $attach
        if {$level == 0} {
            $gate setLocation $branch_x $branch_y
        } else {
            $gate setLocation $macro_buffer_x $macro_buffer_y
        }
        $gate setPlacementStatus PLACED
        if {$level > 0} {
            lassign [$path_buffer getLocation] feed_x feed_y
            set feed [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [$gate getName]/CLK] \
                -location [list [expr {$feed_x / double($units)}] [expr {$feed_y / double($units)}]] \
                -buffer_name sram_clock_feed_$feed_index -net_name sram_clock_trunk_$feed_index]
            incr feed_index
        }
        estimate_parasitics -placement
        set worst [sram_hold $sram]
        puts [format "cts: %s from %s, %d levels above the leaf branch: worst input hold %+.1f ps at fast" \
            [$sram getName] [$attach getName] $level $worst]
        if {$worst >= $lead_target} {
            break
        }
        incr level
    }

    # Size the gate: the smallest that keeps the target.
    foreach name $sram_gate_masters {
        $gate swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set worst [sram_hold $sram]
        if {$worst >= $lead_target} {
            break
        }
    }
    set clock_pin [get_pins [$sram getName]/clk]
    puts [format "cts: %s clock from %s through %s%s (%s), %.1f ps late at fast, worst input hold %+.1f ps, port registers within %.1f ps, and %s" \
        [$sram getName] [$attach getName] [expr {$feed eq "" ? "" : "[$feed getName] and "}] [$gate getName] \
        [[$gate getMaster] getName] [lindex [clock_arrival $clock_pin fast] 1] $worst \
        [port_spread $port_pins $register_mean] [$buffer getName]]
}
detailed_placement

# Time the ports against the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
tighten_dose_outputs

# repair setup at the slow corner and hold at both, the SRAM inputs included
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

# Measure the port registers' clock arrival against the mean of every
# register on their clock, and stop outside the window. The port budgets
# count from that mean, so a port register far from it spends the outside
# logic's time, and routing adds a few picoseconds to what is seen here.
estimate_parasitics -placement
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [sta::pin_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets {}
    dict for {name arrival} $arrivals {
        if {[dict exists $port_registers $name]} {
            lappend offsets [expr {$arrival - $mean}]
        }
    }
    set offsets [lsort -real $offsets]
    if {![llength $offsets]} {
        error "cts: no port register on [get_name $clock]"
    }
    puts [format "cts: %s port registers %+.1f to %+.1f ps from the mean arrival %.1f ps of %d registers" \
        [get_name $clock] [lindex $offsets 0] [lindex $offsets end] $mean [dict size $arrivals]]
    if {-[lindex $offsets 0] > $port_clock_window || [lindex $offsets end] > $port_clock_window} {
        error "cts: [get_name $clock] port registers lie outside the window of $port_clock_window ps"
    }
}

report_clock_skew
report_stage cts
report_macro_clocks cts
save_stage cts

check_typical_macro_slews cts placement
