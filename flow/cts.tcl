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

# Collect one register clock pin on each leaf net of the tree below a net.
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets below]
        set found ""
        foreach iterm [$below getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$found eq "" && [$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
                set found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$found ne ""} {
            lappend pins $found
        }
    }
    if {![llength $pins]} {
        error "cts: no register below [$net getName]"
    }
    return $pins
}

# Read the largest distance of the port registers' clock arrival from a mean.
proc port_spread {pins mean} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([sta::pin_property $pin arrival_max_rise] - $mean)}}]]
}

# Read how much later than before the registers below a net are clocked.
proc tree_delay {pins arrivals} {
    set delay 0.0
    foreach pin $pins arrival $arrivals {
        set delay [expr {max($delay, [lindex [clock_arrival $pin slow] 1] - $arrival)}]
    }
    return $delay
}

# Give each SRAM clock pin a branch of its own: its gate beside a branch
# buffer near the macro, on that buffer's input net, and a buffer beside
# the macro. Every branch buffer drives leaves, so the SRAM then sits
# at the depth of the flops, and its long wire loads no net of the built
# tree, so the leaves that clock the port registers keep the arrival that
# the tree balanced.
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

    # Of the branch buffers within sram_gate_branch_reach of the nearest,
    # take the one on whose input net the gate's clock pin delays the
    # registers below least, among those that keep the port registers
    # sram_gate_port_margin inside their window. The pin takes 2 fF against
    # a tap buffer's 0.5 to 1.1 fF, which moves every register below by 2 to
    # 4 ps. Where no net keeps the margin, the least spread wins.
    set candidates [lsort -real -index 0 $candidates]
    set reach [expr {[lindex $candidates 0 0] + $sram_gate_branch_reach * $units}]
    set spread_limit [expr {$port_clock_window - $sram_gate_port_margin}]
    estimate_parasitics -placement
    set nearby {}
    foreach candidate $candidates {
        lassign $candidate distance inst
        if {$distance > $reach} {
            break
        }
        set pins [registers_below [[$inst findITerm A] getNet]]
        lappend nearby $inst $pins [lmap pin $pins {lindex [clock_arrival $pin slow] 1}]
    }
    set gate_clock [$gate findITerm CLK]
    set branch_buffer ""
    foreach {inst pins arrivals} $nearby {
        lassign [$inst getLocation] candidate_x candidate_y
        $gate setLocation $candidate_x $candidate_y
        $gate_clock connect [[$inst findITerm A] getNet]
        estimate_parasitics -placement
        set delay [tree_delay $pins $arrivals]
        set spread [port_spread $port_pins $register_mean]
        $gate_clock disconnect
        set fits [expr {$spread <= $spread_limit}]
        if {$branch_buffer eq "" || $fits > $best_fits
                || ($fits == $best_fits && ($fits ? $delay < $least_delay : $spread < $least_spread))} {
            set branch_buffer $inst
            set branch_pins $pins
            set best_fits $fits
            set least_delay $delay
            set least_spread $spread
        }
    }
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

    # Time a tap buffer beside the branch buffer first, as a plain branch
    # would have it, for the arrival that the gate is sized to.
    lassign [$branch_buffer getLocation] tap_x tap_y
    set tap [insert_buffer -buffer_cell [[$branch_buffer getMaster] getName] \
        -load_pins [list [$buffer getName]/A] \
        -location [list [expr {$tap_x / double($units)}] [expr {$tap_y / double($units)}]] \
        -buffer_name sram_clock_tap -net_name sram_clock_feed]
    set gate_net [[$gate findITerm GCLK] getNet]
    set tap_input [$tap findITerm A]
    $tap_input disconnect
    $tap_input connect $branch_net
    estimate_parasitics -placement
    set clock_pin [get_pins [$sram getName]/clk]
    set tap_arrival {}
    foreach corner {slow fast} {
        lappend tap_arrival [lindex [clock_arrival $clock_pin $corner] 1]
    }
    set branch_arrivals [lmap pin $branch_pins {lindex [clock_arrival $pin slow] 1}]

    # Put the gate in the tap's place.
    set tap_output [$tap findITerm Y]
    set tap_net [$tap_output getNet]
    $tap_output disconnect
    $tap_input disconnect
    odb::dbInst_destroy [$block findInst [$tap getName]]
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $gate_net
    [$gate findITerm GCLK] connect $tap_net
    [$gate findITerm CLK] connect $branch_net
    $gate setLocation $tap_x $tap_y
    $gate setPlacementStatus PLACED

    # Size the gate to the tap's arrival. Its load, the wire to the macro's
    # buffer, is the tap's, and the kit's gates from x1 to x5 span the tap's
    # delay at such loads, so the one nearest to the tap at both corners is
    # kept.
    set best_master ""
    foreach name $sram_gate_masters {
        $gate swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set offsets {}
        set cost 0.0
        foreach corner {slow fast} reference $tap_arrival {
            set offset [expr {[lindex [clock_arrival $clock_pin $corner] 1] - $reference}]
            lappend offsets $offset
            set cost [expr {$cost + abs($offset)}]
        }
        if {$best_master eq "" || $cost < $best_cost} {
            set best_master $name
            set best_cost $cost
            set best_offsets $offsets
            set best_branch_delay [tree_delay $branch_pins $branch_arrivals]
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $best_master]
    puts [format "cts: %s clock beside %s through %s (%s, %+.1f ps at slow, %+.1f ps at fast from a %s tap, %+.1f ps below, port registers within %.1f ps) and %s" \
        [$sram getName] [$branch_buffer getName] [$gate getName] $best_master {*}$best_offsets \
        [[$branch_buffer getMaster] getName] $best_branch_delay [port_spread $port_pins $register_mean] [$buffer getName]]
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
