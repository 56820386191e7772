# Metal-only ECO on spare cells

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_trace.tcl

foreach name {ECO_PATCH ECO_BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set patch_file [file normalize $::env(ECO_PATCH)]
set eco_dir [file normalize $::env(ECO_BUILD)]
set chain_file $build_dir/place/scan_chains.txt
file mkdir $eco_dir

proc eco_fail {message} {
    error "eco: FAIL: $message"
}

# Drop the escapes that the database keeps in names.
proc plain {name} {
    string map {\\ {}} $name
}

# read the patch
set spare_lines {}
set edits {}
set declared {}
set channel [open $patch_file]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
        continue
    }
    set where "$patch_file:$number"
    switch -- [lindex $words 0] {
        spare {
            set region ""
            if {[lindex $words end-1] eq "in"} {
                set region [lindex $words end]
                set words [lrange $words 0 end-2]
            }
            lassign $words -> handle kind how
            if {!([llength $words] == 5 && $how eq "near") &&
                !([llength $words] == 6 && $how eq "at" && [string is double -strict [lindex $words 4]]
                  && [string is double -strict [lindex $words 5]])} {
                eco_fail "$where: expected 'spare HANDLE KIND near INSTANCE' or 'spare HANDLE KIND at X Y', then 'in REGION' if wanted"
            }
            if {![dict exists $spare_masters $kind] || $kind eq "TIE"} {
                eco_fail "$where: no spare kind $kind"
            }
            if {[string first / $handle] >= 0 || [dict exists $spare_lines $handle]} {
                eco_fail "$where: the handle $handle is taken or holds a '/'"
            }
            dict set spare_lines $handle [list $kind $region {*}[lrange $words 3 end] $where]
        }
        net {
            if {[llength $words] != 2} {
                eco_fail "$where: expected 'net NAME'"
            }
            lappend edits [list net [lindex $words 1] $where]
            dict set declared [lindex $words 1] 1
        }
        connect - move {
            if {[llength $words] != 3 || [string first / [lindex $words 1]] < 0} {
                eco_fail "$where: expected '[lindex $words 0] INSTANCE/PIN TARGET'"
            }
            lappend edits [list {*}$words $where]
        }
        default {
            eco_fail "$where: cannot read '[string trim $line]'"
        }
    }
}
close $channel
if {[dict size $spare_lines] == 0 && [llength $edits] == 0} {
    eco_fail "$patch_file holds no edit"
}
puts "eco: [dict size $spare_lines] spares and [llength $edits] edits in $patch_file"

# open the base
set ::clock_tree_built 1
open_stage final
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Note every cell's master, place and orientation, and the supplies' shapes.
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
            [$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

proc supply_state {} {
    set state {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        lappend state [$net getName] [$net getITermCount] [$net getBTermCount]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set shape [$box getTechLayer]
                if {$shape eq "NULL"} {
                    set shape [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                }
                lappend state [$shape getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $state
}

set base_cells [cell_states]
set base_supplies [supply_state]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
    format %.2f [expr {double($value) / $::units}]
}

# Find an instance by name, or as driver:NET for the cell that drives NET.
proc find_inst {name} {
    if {[regexp {^driver:(.+)$} $name -> net_name]} {
        set net [$::block findNet $net_name]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getInst]
                }
            }
        }
        eco_fail "no cell drives a net $net_name"
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set iterm
    }
}

# A spare is free while every input is on its module's tie net, or open,
# and its output drives nothing.
proc spare_is_free {inst tie} {
    set tied 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq $tie} {
                incr tied
            } elseif {$net ne "NULL"} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    expr {$tied > 0}
}

# collect the free spares by kind, with their modules' regions
set regions {}
foreach module [read_spare_plan $spare_plan] {
    dict set regions [lindex $module 0] [lindex $module 1]
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> module kind]} {
        continue
    }
    set tie [$block findNet spare_${module}_tie_lo]
    if {$tie ne "NULL" && [dict exists $regions $module] && [spare_is_free $inst $tie]} {
        dict lappend free [string toupper $kind] [list $inst $tie [dict get $regions $module]]
    }
}
puts "eco: free spares [join [lmap kind [dict keys $free] {format %s:%d $kind [llength [dict get $free $kind]]}]]"

# Map each spare of the patch onto the nearest free one of its kind.
set spares {}
dict for {handle entry} $spare_lines {
    lassign $entry kind region how
    set where [lindex $entry end]
    if {$region ne "" && $region ni [dict values $regions]} {
        eco_fail "$where: the spare plan has no region $region"
    }
    if {$how eq "near"} {
        set anchor [center [find_inst [lindex $entry 3]]]
    } else {
        set anchor [list [expr {round([lindex $entry 3] * $units)}] [expr {round([lindex $entry 4] * $units)}]]
    }
    set best ""
    set index 0
    foreach candidate [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
        if {$region ne "" && [lindex $candidate 2] ne $region} {
            incr index
            continue
        }
        set gap [distance $anchor [center [lindex $candidate 0]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $index]
        }
        incr index
    }
    if {$best eq ""} {
        eco_fail "$where: no free $kind spare is left[expr {$region eq "" ? "" : " in $region"}]"
    }
    lassign $best gap index
    set inst [lindex [dict get $free $kind] $index 0]
    dict set free $kind [lreplace [dict get $free $kind] $index $index]
    dict set spares $handle [list $inst $kind $gap]
    puts "eco: $handle is [$inst getName] ([[$inst getMaster] getName]), [um $gap] um from its anchor"
}

# Resolve INSTANCE/PIN, where the instance may be a spare's handle.
proc find_pin {reference} {
    set cut [string last / $reference]
    set name [string range $reference 0 [expr {$cut - 1}]]
    set pin [string range $reference [expr {$cut + 1}] end]
    if {[dict exists $::spares $name]} {
        set inst [lindex [dict get $::spares $name] 0]
    } else {
        set inst [find_inst $name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        eco_fail "[plain [$inst getName]] has no signal pin $pin"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Resolve a target: a net by name, or INSTANCE/PIN for the net that pin is on.
proc find_target {target} {
    if {[string first / $target] >= 0} {
        set net [[find_pin $target] getNet]
        if {$net eq "NULL"} {
            eco_fail "$target is on no net"
        }
    } else {
        set net [$::block findNet $target]
        if {$net eq "NULL"} {
            eco_fail "no net $target"
        }
    }
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        eco_fail "[plain [$net getName]] is a supply or dont_touch net"
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc check_editable {iterm} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        eco_fail "[plain [$inst getName]] is dont_touch"
    }
}

# Trace one chain from its scan input: the SI pins in order and the inversions.
proc trace_chain {index} {
    set scan_in [$::block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        eco_fail "chain $index: scan_in\[$index\] is missing or open"
    }
    set net [$scan_in getNet]
    set entries {}
    set inversions 0
    while {1} {
        set next [scan_successors $net]
        set flops [lsearch -exact -all -inline -index 0 $next flop]
        if {[llength $flops] > 1} {
            eco_fail "chain $index forks after [llength $entries] flops"
        }
        if {[llength $flops] == 1} {
            lassign [lindex $flops 0] kind si inverted
            if {[llength $entries] > 100000} {
                eco_fail "chain $index does not end"
            }
            lappend entries $si
            set inversions [expr {$inversions + $inverted + 1}]
            set net [[[$si getInst] findITerm QN] getNet]
            if {$net eq "NULL"} {
                eco_fail "chain $index ends at [pin_name $si]"
            }
            continue
        }
        foreach item $next {
            lassign $item kind bterm inverted
            if {$kind eq "port" && [$bterm getName] eq "scan_out\[$index\]"} {
                return [list $entries [expr {$inversions + $inverted}]]
            }
        }
        eco_fail "chain $index ends after [llength $entries] flops without reaching scan_out\[$index\]"
    }
}

proc chain_line {index clock} {
    lassign [trace_chain $index] entries inversions
    set length [llength $entries]
    set first [plain [[[lindex $entries 0] getInst] getName]]
    set last [plain [[[lindex $entries end] getInst] getName]]
    return "$index $length $clock [expr {$inversions % 2}] $first $last"
}

# Read the base's chain description and hold the tracer to it.
set chains {}
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    set line [join [regexp -all -inline {\S+} $line] { }]
    if {[llength $line] != 6} {
        eco_fail "cannot read '$line' in $chain_file"
    }
    dict set chains [lindex $line 0] $line
}
close $channel
dict for {index line} $chains {
    set traced [chain_line $index [lindex $line 2]]
    if {$traced ne $line} {
        eco_fail "chain $index traces as '$traced' in the base, the description says '$line'"
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Free the used spares: lift dont_touch and take their inputs off the tie net.
set touched {}
dict for {handle entry} $spares {
    set inst [lindex $entry 0]
    $inst setDoNotTouch 0
    foreach iterm [signal_inputs $inst] {
        touch [$iterm getNet]
        $iterm disconnect
    }
}

# apply the edits in their order
set new_nets {}
foreach edit $edits {
    set where [lindex $edit end]
    switch -- [lindex $edit 0] {
        net {
            set name [lindex $edit 1]
            if {[$block findNet $name] ne "NULL"} {
                eco_fail "$where: the net $name exists"
            }
            odb::dbNet_create $block $name
            lappend new_nets $name
            puts "eco: new net $name"
        }
        connect {
            set iterm [find_pin [lindex $edit 1]]
            set net [find_target [lindex $edit 2]]
            check_editable $iterm
            if {[$iterm getNet] ne "NULL"} {
                eco_fail "$where: [pin_name $iterm] is on [plain [[$iterm getNet] getName]]; use move"
            }
            if {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        eco_fail "$where: [plain [$net getName]] is driven by [pin_name $other] already"
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        eco_fail "$where: [plain [$net getName]] is driven by the port [$bterm getName]"
                    }
                }
            }
            $iterm connect $net
            touch $net
            puts "eco: connected [pin_name $iterm] to [plain [$net getName]]"
        }
        move {
            set iterm [find_pin [lindex $edit 1]]
            set net [find_target [lindex $edit 2]]
            check_editable $iterm
            set old [$iterm getNet]
            if {$old eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                eco_fail "$where: [pin_name $iterm] is no connected load pin"
            }
            if {[$old isSpecial] || [$old isDoNotTouch]} {
                eco_fail "$where: [pin_name $iterm] is on a supply or dont_touch net"
            }
            $iterm disconnect
            $iterm connect $net
            touch $old
            touch $net
            puts "eco: moved [pin_name $iterm] from [plain [$old getName]] to [plain [$net getName]]"
        }
    }
}

# Find where a flop at a point joins a chain: the scan input ahead of which
# the scan wire makes the shortest detour, and that detour. The chain's last
# flop stays last, since the stitch chose it as no synchronizer's first stage.
# Its first flop stays first too: hold repair left the path from the scan
# input port only a few picoseconds, and a spare put ahead of that flop takes
# the path without its repair (6.8 ps short at FF in the compact
# derivative's rehearsal).
proc best_splice {index here} {
    set best ""
    foreach si [lrange [lindex [trace_chain $index] 0] 1 end] {
        set driver ""
        foreach iterm [[$si getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [center [$iterm getInst]]
            }
        }
        if {$driver eq ""} {
            set box [[lindex [[lindex [[$si getNet] getBTerms] 0] getBPins] 0] getBBox]
            set driver [list [$box xMin] [$box yMin]]
        }
        set after [center [$si getInst]]
        set detour [expr {[distance $driver $here] + [distance $here $after] - [distance $driver $after]}]
        if {$best eq "" || $detour < [lindex $best 0]} {
            set best [list $detour $si]
        }
    }
    return $best
}

# Splice each used spare flop into the shortest chain of its clock. Where
# chains tie, the one with the least added scan wire is taken, and the lower
# index where that ties too. A flop spliced earlier counts in its chain's length.
set spliced {}
dict for {handle entry} $spares {
    lassign $entry inst kind
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [plain [$inst getName]]
    foreach pin {CLK D} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            eco_fail "the patch leaves $handle/$pin open"
        }
    }
    set clock [lindex [scan_net_root [[$inst findITerm CLK] getNet]] 0]
    set shortest ""
    dict for {index line} $chains {
        if {[lindex $line 2] eq $clock && ($shortest eq "" || [lindex $line 1] < $shortest)} {
            set shortest [lindex $line 1]
        }
    }
    if {$shortest eq ""} {
        eco_fail "$handle is clocked from '$clock', which has no chain"
    }

    # added wire of each shortest chain
    set here [center $inst]
    set chosen ""
    set best ""
    set candidates {}
    dict for {index line} $chains {
        if {[lindex $line 2] ne $clock} {
            continue
        }
        if {[lindex $line 1] > $shortest} {
            puts "eco: $name passes over chain $index on $clock, [lindex $line 1] flops"
            continue
        }
        set splice [best_splice $index $here]
        lappend candidates $index
        puts "eco: $name candidate chain $index on $clock, [lindex $line 1] flops, [um [lindex $splice 0]] um of added scan wire ahead of [plain [[[lindex $splice 1] getInst] getName]]"
        if {$chosen eq "" || [lindex $splice 0] < [lindex $best 0]} {
            set chosen $index
            set best $splice
        }
    }
    lassign $best detour si
    set next [$si getInst]

    # enable from the next flop's branch of the scan enable tree
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
        set se_net [[$next findITerm SE] getNet]
        if {[scan_net_root $se_net] ne {scan_en 0}} {
            eco_fail "[plain [$next getName]]/SE does not come from scan_en"
        }
        $enable connect $se_net
        touch $se_net
    }

    # SI takes the next flop's scan input, whose SI moves onto the spare's output
    set scan_net [$si getNet]
    [$inst findITerm SI] connect $scan_net
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block scan_chain${chosen}_$name]
        [$inst findITerm QN] connect $output
    }
    $si disconnect
    $si connect $output
    touch $scan_net
    touch $output
    dict set spliced $chosen 1
    dict set chains $chosen [lreplace [dict get $chains $chosen] 1 1 [expr {[lindex [dict get $chains $chosen] 1] + 1}]]
    if {[llength $candidates] > 1} {
        set reason "the least added wire of chains [join $candidates {, }] at $shortest flops"
    } else {
        set reason "the only chain at $shortest flops"
    }
    puts "eco: $name joins chain $chosen on $clock ahead of [plain [$next getName]], [um $detour] um of detour, $reason"
}

# Every pin of a used spare is connected, and every new net has two pins or more.
dict for {handle entry} $spares {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            eco_fail "the patch leaves $handle/[[$iterm getMTerm] getName] open"
        }
    }
}
dict for {name value} $declared {
    if {[[$block findNet $name] getITermCount] < 2} {
        eco_fail "the new net $name has fewer than two pins"
    }
}

# new chain description: every chain still reaches its scan output
set chain_lines {}
dict for {index line} $chains {
    set traced [chain_line $index [lindex $line 2]]
    if {![dict exists $spliced $index] && $traced ne $line} {
        eco_fail "the patch changed chain $index, which now traces as '$traced'"
    }
    lappend chain_lines $traced
    puts "eco: chain $traced"
}

# route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the new nets at twice the spacing, to lower their coupling to the
# clock and port nets beside them.
if {[llength $new_nets] > 0} {
    create_ndr -name eco_spacing -spacing *2
    foreach name $new_nets {
        assign_ndr -ndr eco_spacing -net $name
    }
    puts "eco: [llength $new_nets] new nets routed at twice the spacing"
}
global_route -end_incremental

# An untouched net can stop the router with DRT-1231 (a pin without access
# point). Take that net's wires off too and route again.
set drc_report $eco_dir/drc.rpt
set log_file $eco_dir/log.txt
for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    set log_start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        break
    }
    set text $message
    if {[file exists $log_file]} {
        set channel [open $log_file]
        seek $channel $log_start
        append text \n [read $channel]
        close $channel
    }
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
    if {$attempt > 2 || ![string match *DRT-1231* $text] || [llength $pins] == 0} {
        eco_fail "detailed route stopped: $message"
    }
    foreach {match} $pins {
        set reference [lindex $match 1]
        set iterm [find_pin $reference]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            touch $net
        }
        puts "eco: DRT-1231 on $reference, its net is routed again"
    }
}
set violations [count_violations $drc_report]
set antennas [check_antennas]
if {$violations > 0 || $antennas > 0} {
    eco_fail "$violations routing violations and $antennas antenna violations"
}

# No cell moved, resized or removed, and the supplies kept their shapes.
set after_cells [cell_states]
set changed {}
dict for {name state} $base_cells {
    if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $state} {
        lappend changed [plain $name]
    }
}
if {[llength $changed] > 0} {
    eco_fail "[llength $changed] cells of the base moved, changed master or went, such as [join [lrange $changed 0 2] {, }]"
}
if {[dict size $after_cells] != [dict size $base_cells]} {
    eco_fail "[dict size $after_cells] cells against [dict size $base_cells] in the base"
}
if {[supply_state] ne $base_supplies} {
    eco_fail "the supply nets changed"
}
puts "eco: [dict size $base_cells] cells kept their masters, places and orientations; supplies unchanged"

# Write the result ahead of extraction, which drops the router's patches.
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v
set channel [open $eco_dir/scan_chains.txt w]
puts $channel "# chain length clock parity first last"
foreach line $chain_lines {
    puts $channel $line
}
close $channel
puts "eco: wrote $eco_dir/scan_chains.txt"

# list the used spares for the spare report
set channel [open $eco_dir/used_spares.txt w]
puts $channel "# Spares used by the ECO stage for $::env(ECO_PATCH)"
puts $channel "# instance kind handle"
dict for {handle entry} $spares {
    lassign $entry inst kind
    puts $channel "[plain [$inst getName]] $kind $handle"
}
close $channel
puts "eco: wrote $eco_dir/used_spares.txt, [dict size $spares] spares"

# time the result: setup at the slow corner, hold at the fast one
time_extracted $eco_dir/$design.spef
puts [format "eco: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
set report $eco_dir/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

# paths through each used spare
dict for {handle entry} $spares {
    lassign $entry inst kind gap
    set name [plain [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    report_checks -through $output -path_delay max -corner slow -digits 1 >> $report
    report_checks -through $output -path_delay min -corner fast -digits 1 >> $report
    puts [format "eco: used %s for %s (%s) at %s, %s um from its anchor; setup slack %.1f ps, hold slack %.1f ps through %s" \
        $name $handle $kind [join [lmap value [center $inst] {um $value}] ,] [um $gap] \
        [get_property $output slack_max] [get_property $output slack_min] [get_full_name $output]]
}
puts "eco: rerouted [dict size $touched] nets: [join [lsort [lmap name [dict keys $touched] {plain $name}]] {, }]"

# Stop on negative setup slack at the slow corner or hold slack at the fast
# one. The layout written above is deleted first, so that make does not
# take a missed result as built.
set misses {}
foreach {check delay corner} {setup max slow hold min fast} {
    set slack [worst_slack -$delay -corner $corner]
    if {$slack >= 0} {
        continue
    }
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
    lappend misses [format "%s WNS %.1f ps at %s, worst endpoint %s from %s" $check $slack $corner \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
if {[llength $misses] > 0} {
    foreach suffix {odb def v} {
        file delete $eco_dir/$design.$suffix
    }
    eco_fail "[join $misses {; }], paths in $::env(ECO_BUILD)/timing.rpt"
}
