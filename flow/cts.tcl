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

# build the tree with its wires on M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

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

# Give each SRAM clock pin a buffer of its own beside the macro, fed from the
# net that feeds the nearest leaf buffer. The SRAM then sits one buffer below
# the level that clocks the flops, and its pin load stays off their leaf.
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
    set sram [$iterm getInst]
    $iterm connect $feed

    # Stand the buffer just outside the pin keep-out, level with the pin.
    set edge [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
    set buffer_x [expr {($x + $edge * $macro_pin_halo * $units) / double($units)}]
    set buffer_y [expr {$y / double($units)}]
    set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins [list [$sram getName]/clk] -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    puts [format "cts: %s clock from %s through %s" [$sram getName] [$feed getName] [$buffer getName]]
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

report_clock_skew
report_stage cts
save_stage cts
