# Clock tree

source [file dirname [info script]]/load.tcl

open_stage place
tighten_ports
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

# Read the worst hold slack at the fast corner into an SRAM's data inputs,
# and the SRAM clock's lead over the registers that launch into them: the
# launch register's early clock arrival less the SRAM clock's late one, with
# the common path's credit, least over the inputs. No hold buffer stands
# yet, so the slack is the bare one that hold repair would have to make up.
proc sram_hold {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"
                && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$sram getName]/[$mterm getName]]
        }
    }
    set paths [find_timing_paths -path_delay min -corner fast -to $pins \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    if {![llength $paths]} {
        error "cts: no hold path into [$sram getName]"
    }
    set worst ""
    set lead ""
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        set launch_cell [get_cells -of_objects [get_property $path startpoint]]
        set launch [lindex [clock_arrival [get_pins [get_full_name $launch_cell]/CLK] fast] 0]
        set path_lead [expr {$launch - ([$path target_clk_arrival] + [$path check_crpr]) * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$lead eq "" || $path_lead < $lead} {
            set lead $path_lead
        }
    }
    return [list $worst $lead]
}

# Read the level's lead need of each SRAM from the plan.
set lead_needs {}
set plan [open $sram_lead_plan]
foreach line [split [read $plan] \n] {
    if {[llength $line] == 7 && [lindex $line 0] eq $grade} {
        dict set lead_needs [lindex $line 1] [lindex $line 6]
    }
}
close $plan
if {[dict size $lead_needs] != $sram_count} {
    error "cts: $sram_lead_plan plans [dict size $lead_needs] SRAMs of level $grade, $sram_count expected"
}

# Give each SRAM its own branch from as near the root as its hold needs.
# Hung beside a leaf-feeding buffer, the SRAM clock pin arrives 25 to 37 ps
# after the registers that launch into it at FF, against the macro's 50 ps
# hold, so every input needed a chain of hold buffers. The SRAM inputs have
# hundreds of picoseconds of setup slack, so the branch leaves the tree at
# the deepest net of the SRAM's path from the root at which the worst input
# keeps hold_margin plus sram_lead_guard without a hold buffer, and the SRAM
# clock leads its launch registers by the plan's need plus the guard. A pin that
# hung beside one sink of a net high in the tree slowed that sink's subtree
# against the others and cost the register paths hold buffers.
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
create_ndr -name sram_trunk -width *2 -spacing *2
foreach {sram gate net_name} $sram_gates {
    set need [dict get $lead_needs [$sram getName]]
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
    # the gate stands beside the macro's buffer, and a feed buffer beside
    # the driver of the net that the branch hangs on drives the long trunk
    # to the gate. The feed's pin there delays every sink of the net alike,
    # and the trunk loads no net of the built tree. A gate at the driver with
    # a buffer after it was 29 ps later at the far SRAMs, because the macro's
    # buffer then took the trunk's slow edge.
    lassign [$branch_buffer getLocation] branch_x branch_y
    lassign [$buffer getLocation] macro_buffer_x macro_buffer_y
    set gate_clock [$gate findITerm CLK]

    # List the nets from the branch buffer's input up to the clock port,
    # each with the cell that a feed buffer on it stands beside: the net's
    # driver, or the root buffer on the port's net.
    set attach_points {}
    set net $branch_net
    set below $branch_buffer
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        lappend attach_points $net [expr {$driver eq "" ? $below : $driver}]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set below $driver
        set net [[$driver findITerm A] getNet]
    }

    # Try each net from the deepest up, with the fastest gate, and keep the
    # first whose worst input holds the target without a chain.
    $gate swapMaster [[ord::get_db] findMaster [lindex $sram_gate_masters end]]
    set feed ""
    set level 0
    foreach {attach anchor} $attach_points {
        $gate_clock disconnect
        if {$feed ne ""} {
            set trunk_net [[$feed findITerm Y] getNet]
            [$feed findITerm Y] disconnect
            [$feed findITerm A] disconnect
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $trunk_net
            set feed ""
        }
        if {$level == 0} {
            $gate_clock connect $attach
            $gate setLocation $branch_x $branch_y
        } else {
            $gate setLocation $macro_buffer_x $macro_buffer_y
            lassign [$anchor getLocation] anchor_x anchor_y
            $gate_clock connect $attach
            set feed [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [$gate getName]/CLK] \
                -location [list [expr {$anchor_x / double($units)}] [expr {$anchor_y / double($units)}]] \
                -buffer_name sram_clock_feed -net_name sram_clock_trunk]
            set feed [$block findInst [$feed getName]]
        }
        $gate setPlacementStatus PLACED

        # Where the trunk falls short, try it again at twice the width and
        # spacing, which halves its resistance. The wide rule stays off the
        # trunks that meet the target without it: in the derivative it cost
        # 62 more hold buffers on other paths.
        set wide 0
        while {1} {
            estimate_parasitics -placement
            lassign [sram_hold $sram] worst lead
            set met [expr {$worst >= $lead_target && $lead >= $need + $sram_lead_guard}]
            puts [format "cts: %s from %s, %d levels above the leaf branch%s: worst input hold %+.1f ps, lead %+.1f ps at fast" \
                [$sram getName] [$attach getName] $level [expr {$wide ? " on a wide trunk" : ""}] $worst $lead]
            if {$met || $wide || $feed eq ""} {
                break
            }
            assign_ndr -ndr sram_trunk -net [[[$feed findITerm Y] getNet] getName]
            set wide 1
        }
        if {$met} {
            break
        }
        incr level
    }

    # Size the gate: the smallest that keeps the target.
    foreach name $sram_gate_masters {
        $gate swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        lassign [sram_hold $sram] worst lead
        if {$worst >= $lead_target && $lead >= $need + $sram_lead_guard} {
            break
        }
    }
    set clock_pin [get_pins [$sram getName]/clk]
    puts [format "cts: %s clock from %s through %s (%s)%s, %.1f ps late at fast, worst input hold %+.1f ps, lead %+.1f ps (need %.1f ps), port registers within %.1f ps, and %s" \
        [$sram getName] [$attach getName] [$gate getName] [[$gate getMaster] getName] \
        [expr {$feed eq "" ? "" : " fed by [$feed getName][expr {$wide ? " on a wide trunk" : ""}]"}] [lindex [clock_arrival $clock_pin fast] 1] $worst $lead $need \
        [port_spread $port_pins $register_mean] [$buffer getName]]
}
detailed_placement

# Time the ports against the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
tighten_ports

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
