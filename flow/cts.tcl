# Clock tree

source [file dirname [info script]]/load.tcl

open_stage place
set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops, which costs hundreds of hold buffers. Take their clock
# pins off the net now and hang them on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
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

# Give each SRAM clock pin a branch of its own: a tap buffer beside the
# branch buffer that feeds the nearest leaf, and a buffer beside the macro.
# The SRAM then sits at the depth of the flops, and its long wire loads no
# net of the built tree, so the leaves that clock the port registers keep
# the arrival that the tree balanced.
set units [$block getDbUnitsPerMicron]
foreach {iterm net_name} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [tree_leaves $net_name] {
        foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [$driver getAvgXY] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $driver
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $net_name for [[$iterm getInst] getName]"
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set branch_buffer ""
    foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal]} {
            set branch_buffer [$driver getInst]
        }
    }
    if {$branch_buffer eq "" || ![string match BUF* [[$branch_buffer getMaster] getName]]} {
        error "cts: the leaf [$leaf_buffer getName] has no branch buffer above it"
    }
    set sram [$iterm getInst]
    $iterm connect [[$branch_buffer findITerm A] getNet]

    # Stand the macro's buffer just outside the pin keep-out, level with the pin.
    set edge [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
    set buffer_x [expr {($x + $edge * $macro_pin_halo * $units) / double($units)}]
    set buffer_y [expr {$y / double($units)}]
    set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins [list [$sram getName]/clk] -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clock_buffer -net_name sram_clock]

    # Stand the tap beside the branch buffer.
    lassign [$branch_buffer getLocation] tap_x tap_y
    set tap [insert_buffer -buffer_cell [[$branch_buffer getMaster] getName] \
        -load_pins [list [$buffer getName]/A] \
        -location [list [expr {$tap_x / double($units)}] [expr {$tap_y / double($units)}]] \
        -buffer_name sram_clock_tap -net_name sram_clock_feed]
    puts [format "cts: %s clock beside %s through %s and %s" [$sram getName] \
        [$branch_buffer getName] [$tap getName] [$buffer getName]]
}
detailed_placement

# Time the ports against the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc

# repair setup at the slow corner and hold at both, the SRAM inputs included
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Measure the port registers' clock arrival against the mean of every
# register on their clock, and stop outside the window. The port budgets
# count from that mean, so a port register far from it spends the outside
# logic's time, and routing adds a few picoseconds to what is seen here.
estimate_parasitics -placement
set port_registers [dict merge \
    [port_registers [get_ports -filter "direction == input" $timed_ports] input] \
    [port_registers [get_ports -filter "direction == output" $timed_ports] output]]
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
save_stage cts
