# Floorplan and scan check

foreach name {SETTINGS_FILE DEF_FILE CHAIN_FILE SPARE_PLAN UTIL_RULE CHAIN_CLOCKS UTIL_TOLERANCE_PCT PIN_SIDES SIGNAL_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan check: $name is not set"
  }
}
foreach name {SETTINGS_FILE DEF_FILE CHAIN_FILE SPARE_PLAN} {
  if {![file exists $::env($name)]} {
    error "floorplan check: $::env($name) is missing"
  }
}
if {$::env(UTIL_RULE) ni {placed final}} {
  error "floorplan check: UTIL_RULE is $::env(UTIL_RULE), not placed or final"
}
source $::env(SETTINGS_FILE)
source $root_dir/flow/scan_trace.tcl
source $root_dir/flow/spares.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach vt $vt_flavors {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
puts "floorplan check: read $::env(DEF_FILE) with the settings of $::env(SETTINGS_FILE)"

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc check_fail {message} {
  lappend ::failures $message
  puts "floorplan check: FAIL: $message"
}

proc um {value} {
  expr {double($value) / $::units}
}

# Measure utilization as the floorplan sizes it
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set hold_master [$db findMaster $hold_buffer_master]
if {$hold_master eq "NULL"} {
  error "floorplan check: hold buffer $hold_buffer_master is not in the LEFs"
}
set hold_area [expr {$hold_buffer_count * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set sized [expr {100.0 * ($cell_area + $hold_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]
puts [format "floorplan check: cells %.1f, hold buffers %.1f, taps %.1f, macros %.1f, core %.1f um2" \
  $cell_area $hold_area $tap_area $macro_area $core_area]
puts [format "floorplan check: utilization %.1f%% as sized (target %.1f%%), %.1f%% with taps and no hold buffers" \
  $sized $target $with_taps]
if {$::env(UTIL_RULE) eq "final"} {
  puts "floorplan check: utilization not judged on the final layout, which also holds hold and repair buffers and spares"
} elseif {abs($sized - $target) > $::env(UTIL_TOLERANCE_PCT)} {
  check_fail [format "utilization %.1f%% is more than %s points from %.1f%%" $sized $::env(UTIL_TOLERANCE_PCT) $target]
}

proc overlap {low_a high_a low_b high_b} {
  expr {max(0, min($high_a, $high_b) - max($low_a, $low_b))}
}

# Measure a box from one edge of a macro: distance out, depth and overlap along the edge
proc seen_from {box area side} {
  set along_y [overlap [$area yMin] [$area yMax] [$box yMin] [$box yMax]]
  set along_x [overlap [$area xMin] [$area xMax] [$box xMin] [$box xMax]]
  switch $side {
    west {list [expr {[$box xMin] - [$area xMax]}] [$area dx] $along_y [$box dy]}
    east {list [expr {[$area xMin] - [$box xMax]}] [$area dx] $along_y [$box dy]}
    south {list [expr {[$box yMin] - [$area yMax]}] [$area dy] $along_x [$box dx]}
    north {list [expr {[$area yMin] - [$box yMax]}] [$area dy] $along_x [$box dx]}
  }
}

# Find the keep-out beside a macro edge from its halo, a blockage or rows cut back.
# The halo is read as DEF gives it (west, south, east, north), because the
# transformed halo comes back with its sides reordered.
proc keepout {inst side} {
  set box [$inst getBBox]
  set best 0
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set best [dict get [list west [$halo xMin] east [$halo xMax] south [$halo yMin] north [$halo yMax]] $side]
  }
  foreach blockage [$::block getBlockages] {
    lassign [seen_from $box [$blockage getBBox] $side] distance depth span edge
    if {abs($distance) <= $::units / 100 && $span >= $edge && $depth > $best} {
      set best $depth
    }
  }
  set gap ""
  foreach row [$::block getRows] {
    lassign [seen_from $box [$row getBBox] $side] distance depth span edge
    if {$distance >= 0 && $span > 0 && ($gap eq "" || $distance < $gap)} {
      set gap $distance
    }
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [seen_from $box [$other getBBox] $side] distance depth span edge
    if {$distance >= 0 && $span > 0 && ($gap eq "" || $distance <= $gap)} {
      return "macro [$other getName]"
    }
  }
  if {$gap eq ""} {
    return "core edge"
  }
  return [expr {max($best, $gap)}]
}

# Find the free run from a macro edge to the next macro or the core edge
proc open_run {inst side} {
  set box [$inst getBBox]
  switch $side {
    west {set run [expr {[$box xMin] - [$::core xMin]}]}
    east {set run [expr {[$::core xMax] - [$box xMax]}]}
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set area [$other getBBox]
    if {[overlap [$area yMin] [$area yMax] [$box yMin] [$box yMax]] == 0} {
      continue
    }
    if {$side eq "west" && [$area xMax] <= [$box xMin]} {
      set run [expr {min($run, [$box xMin] - [$area xMax])}]
    } elseif {$side eq "east" && [$area xMin] >= [$box xMax]} {
      set run [expr {min($run, [$area xMin] - [$box xMax])}]
    }
  }
  return $run
}

# Check each macro's orientation, pin edge and keep-outs
puts "floorplan check: [llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    check_fail "$name is in $orient, not R0 or MY"
    continue
  }
  set pins_left 0
  set pins_right 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getBBox]
    if {[$pin xMax] <= [$master getWidth] / 4} {
      incr pins_left
    } elseif {[$pin xMin] >= 3 * [$master getWidth] / 4} {
      incr pins_right
    } else {
      check_fail "$name: pin [$mterm getName] is not on a vertical edge"
    }
  }
  if {$pins_left > 0 && $pins_right > 0} {
    check_fail "$name: signal pins on both vertical edges"
    continue
  }
  set pin_side [expr {($pins_left > 0) == ($orient eq "R0") ? "west" : "east"}]

  set sides {}
  foreach side {west east south north} {
    dict set sides $side [keepout $inst $side]
  }
  set pin_keepout [dict get $sides $pin_side]
  set report [lmap side {west east south north} {
    set value [dict get $sides $side]
    expr {[string is double $value] ? [format "%s %.2f um" $side [um $value]] : "$side at $value"}
  }]
  puts "floorplan check: $name $orient, pins $pin_side, keep-outs [join $report {, }]"
  if {![string is double $pin_keepout]} {
    check_fail "$name: its pin edge ($pin_side) faces the $pin_keepout"
    continue
  }
  dict for {side value} $sides {
    if {$side eq $pin_side || ![string is double $value]} {
      continue
    }
    if {$value <= 0} {
      check_fail "$name: no keep-out on its $side edge"
    } elseif {$value >= $pin_keepout} {
      check_fail [format "%s: keep-out on the pin edge (%.2f um) is not wider than on the %s edge (%.2f um)" \
        $name [um $pin_keepout] $side [um $value]]
    }
  }
  set run [open_run $inst $pin_side]
  if {$run < 2 * $pin_keepout} {
    check_fail [format "%s: only %.2f um of core beyond its pin edge, for a keep-out of %.2f um" \
      $name [um $run] [um $pin_keepout]]
  }
}
if {[llength $macros] != $sram_count} {
  check_fail "the DEF holds [llength $macros] SRAMs, $sram_count expected"
}

# Check the pins' edges and layers
set allowed_layers $::env(SIGNAL_LAYERS)
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $::env(PIN_SIDES) {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    check_fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed_layers} {
        check_fail "pin $name is on $layer"
      }
      set on {}
      if {[$box xMin] == [$die xMin]} {lappend on west}
      if {[$box xMax] == [$die xMax]} {lappend on east}
      if {[$box yMin] == [$die yMin]} {lappend on south}
      if {[$box yMax] == [$die yMax]} {lappend on north}
      if {$wanted ni $on} {
        check_fail "pin $name is on the [expr {$on eq {} ? {inside} : [join $on]}] edge, not $wanted"
      }
    }
  }
  incr pin_count
}
puts "floorplan check: $pin_count signal pins checked against [join $::env(PIN_SIDES)]"

# Check the routing layers of the settings and of any wires in the DEF
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  if {![regexp {^(\w+)-(\w+)$} $range -> low high] || $low ni $allowed_layers || $high ni $allowed_layers} {
    check_fail "the $kind layers $range of the settings reach beyond [join $allowed_layers ,]"
  }
}
set channel [open $::env(DEF_FILE)]
set in_nets 0
set wire_layers {}
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
      dict incr wire_layers $layer
    }
  }
}
close $channel
puts "floorplan check: signal wires on [expr {[dict size $wire_layers] ? [join [dict keys $wire_layers]] : {no layer yet}}]"
dict for {layer count} $wire_layers {
  if {$layer ni $allowed_layers} {
    check_fail "$count signal wire segments on $layer"
  }
}

# Trace a clock net back to its port
proc clock_root {net} {
  set root [lindex [scan_net_root $net] 0]
  return [expr {$root eq "" ? "?" : $root}]
}

proc domain_of {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}) && [$iterm getNet] ne "NULL"} {
      set key [[$iterm getNet] getName]
      if {![info exists ::clock_roots($key)]} {
        set ::clock_roots($key) [clock_root [$iterm getNet]]
      }
      return $::clock_roots($key)
    }
  }
  return "?"
}

# Collect the clocks whose registers reach a net, and reset synchronizers
proc source_domains {net} {
  set key [$net getName]
  if {[info exists ::net_sources($key)]} {
    return $::net_sources($key)
  }
  set ::net_sources($key) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      lappend found asynchronous
      continue
    }
    if {[$master isBlock] || [$master isSequential]} {
      lappend found [domain_of $inst]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[source_domains [$input getNet]]
      }
    }
  }
  set ::net_sources($key) [lsort -unique $found]
  return $::net_sources($key)
}

# Find the next SI pins and scan outputs behind a net, through buffers and inverters
proc follow {net} {
  lmap item [scan_successors $net] {
    lassign $item kind object inverted
    list $kind [expr {$kind eq "flop" ? [$object getInst] : [$object getName]}] $inverted
  }
}

# Read the chain description of the stitch
set described {}
set channel [open $::env(CHAIN_FILE)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "floorplan check: cannot read '$line' in $::env(CHAIN_FILE)"
  }
  dict set described [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Name the spare flops of the plan, which stay off the chains
set spare_flops {}
foreach module [read_spare_plan $::env(SPARE_PLAN)] {
  set cells [lindex $module 4]
  if {[dict exists $cells SDF]} {
    for {set index 0} {$index < [dict get $cells SDF]} {incr index} {
      dict set spare_flops spare_[lindex $module 0]_sdf_$index 1
    }
  }
}

# Trace every chain from scan_in to scan_out
set chain_clocks $::env(CHAIN_CLOCKS)
set on_chain {}
set lengths {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set clock [lindex $chain_clocks $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check_fail "chain $index: scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set inversions 0
  set broken ""
  while {1} {
    set next [follow $net]
    set found_flops [lsearch -exact -all -inline -index 0 $next flop]
    set found_ports [lsearch -exact -all -inline -index 0 $next port]
    if {[llength $found_flops] > 1} {
      set broken "it forks after [llength $flops] flops into [llength $found_flops] SI pins"
      break
    }
    if {[llength $found_flops] == 1} {
      lassign [lindex $found_flops 0] kind inst inverted
      if {[dict exists $on_chain [$inst getName]]} {
        set broken "[$inst getName] is reached a second time"
        break
      }
      dict set on_chain [$inst getName] $index
      lappend flops $inst
      set inversions [expr {$inversions + $inverted + 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set broken "[$inst getName] drives nothing"
        break
      }
      continue
    }
    set ports [lmap port $found_ports {lindex $port 1}]
    if {"scan_out\[$index\]" ni $ports} {
      set broken "it ends after [llength $flops] flops without reaching scan_out\[$index\]"
      break
    }
    set inversions [expr {$inversions + [lindex [lsearch -exact -inline -index 1 $found_ports "scan_out\[$index\]"] 2]}]
    break
  }
  if {$broken ne ""} {
    check_fail "chain $index: $broken"
    continue
  }
  set length [llength $flops]
  dict set lengths $index $length
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts "floorplan check: chain $index: $length flops from $first to $last, parity [expr {$inversions % 2}]"

  # Hold the chain to its clock and to the description
  set clocks [lsort -unique [lmap inst $flops {domain_of $inst}]]
  if {$clocks ne [list $clock]} {
    check_fail "chain $index: clocked by [join $clocks {, }], not $clock alone"
  }
  set sources [source_domains [[[lindex $flops end] findITerm D] getNet]]
  if {[llength [lsearch -all -inline -not -exact $sources $clock]] > 0} {
    check_fail "chain $index: ends on $last, which captures from [join $sources {, }]"
  }
  if {![dict exists $described $index]} {
    check_fail "chain $index: not in $::env(CHAIN_FILE)"
    continue
  }
  lassign [dict get $described $index] want_length want_clock want_parity want_first want_last
  if {$want_length != $length || $want_clock ne $clock || $want_parity != $inversions % 2 \
      || $want_first ne $first || $want_last ne $last} {
    check_fail "chain $index: the description says $want_length flops on $want_clock, parity $want_parity, from $want_first to $want_last"
  }
}

# Check that every scan flop is on a chain and the chains of a clock are balanced
set scan_total 0
set spares_left_out 0
set spares_used 0
set plain {}
set off_chain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_total
    # A spare flop whose data pin has left its tie net is in use, and
    # must then be on a chain like every other register.
    set spare_used 0
    if {[dict exists $spare_flops $name]} {
      set data_net [[$inst findITerm D] getNet]
      set spare_used [expr {$data_net ne "NULL" && ![string match spare_*_tie_lo [$data_net getName]]}]
    }
    if {[dict exists $spare_flops $name] && !$spare_used} {
      if {[dict exists $on_chain $name]} {
        check_fail "spare flop $name is on chain [dict get $on_chain $name]"
      } else {
        incr spares_left_out
      }
    } elseif {![dict exists $on_chain $name]} {
      lappend off_chain $name
    }
    if {$spare_used} {
      incr spares_used
    }
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      lappend plain "[$inst getName] ([$master getName])"
    } else {
      check_fail "register [$inst getName] ([$master getName]) is no scan flop"
    }
  }
}
puts "floorplan check: [dict size $on_chain] of $scan_total scan flops on [dict size $lengths] chains"
puts "floorplan check: $spares_left_out spare scan flops left out and $spares_used in use, of [dict size $spare_flops] in the plan"
if {[llength $off_chain] > 0} {
  check_fail "[llength $off_chain] scan flops are on no chain, such as [join [lrange $off_chain 0 2] {, }]"
}
foreach entry $plain {
  puts "floorplan check: left out, asynchronous reset: $entry"
}
foreach clock [lsort -unique $chain_clocks] {
  set group {}
  dict for {index length} $lengths {
    if {[lindex $chain_clocks $index] eq $clock} {
      lappend group $length
    }
  }
  if {[llength $group] > 1 && [tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1} {
    check_fail "chains on $clock are not balanced: [join $group {, }] flops"
  }
}

if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
