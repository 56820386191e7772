# Scan chain stitching by location

set scan_block [ord::get_db_block]
set scan_row_height [[[lindex [$scan_block getRows] 0] getSite] getHeight]

# Chains of each clock, west to east, and the band height of the ordering
set scan_clocks {clk 7 rclk 1}
set scan_band [expr {5 * $scan_row_height}]

if {[info exists ::scan_chain_file]} {
  set scan_chain_file $::scan_chain_file
} elseif {[info exists ::build_dir]} {
  set scan_chain_file [file join $::build_dir place scan_chains.txt]
} else {
  error "scan stitch: set ::scan_chain_file or ::build_dir for the chain description"
}

# Trace a clock net back to its port through clock gates, buffers and inverters
proc ::scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(INV|CKINV|BUF|HB)} $master_name]} {
      if {[regexp {^(INV|CKINV)} $master_name]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock net [$net getName] is driven by $master_name ([$inst getName])"
    }
  }
  error "scan stitch: clock net [$net getName] is more than 64 cells from a port"
}

proc ::scan_root_of {net} {
  set key [$net getName]
  if {![info exists ::scan_net_root($key)]} {
    set ::scan_net_root($key) [scan_clock_root $net]
  }
  return $::scan_net_root($key)
}

# Collect the clocks whose registers reach a net through logic. An
# asynchronously cleared flop counts as a source of its own, so that the
# plain flop that samples a reset synchronizer stays off a chain end too.
proc ::scan_source_domains {net} {
  set key [$net getName]
  if {[info exists ::scan_net_sources($key)]} {
    return $::scan_net_sources($key)
  }
  set ::scan_net_sources($key) {}
  set domains {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        lappend domains asynchronous
        continue
      }
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}) && [$pin getNet] ne "NULL"} {
          lappend domains [lindex [scan_root_of [$pin getNet]] 0]
          break
        }
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend domains {*}[scan_source_domains [$input getNet]]
      }
    }
  }
  set ::scan_net_sources($key) [lsort -unique $domains]
  return $::scan_net_sources($key)
}

# Collect the scan flops by master
array unset ::scan_net_root
array unset ::scan_net_sources
set scan_flops [dict create]
set scan_crossing [dict create]
set scan_count 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" || ![$master isSequential]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  lassign [scan_root_of [[$inst findITerm CLK] getNet]] domain inverted
  if {![dict exists $scan_clocks $domain]} {
    error "scan stitch: [$inst getName] is clocked from $domain, which has no chain"
  }
  set falling [expr {[string match SDFL* [$master getName]] != $inverted}]
  lassign [$inst getLocation] x y
  dict lappend scan_flops $domain [list $inst $x $y $falling]
  incr scan_count

  # Mark flops that capture from another clock or a reset synchronizer, which are first stages
  set sources [scan_source_domains [[$inst findITerm D] getNet]]
  if {[llength [lsearch -all -inline -not -exact $sources $domain]] > 0} {
    dict set scan_crossing [$inst getName] 1
  }
}
puts "scan stitch: $scan_count scan flops, [dict size $scan_crossing] of them first stages of a synchronizer"

# Order flops as a U: north through the west half, south through the east half
proc ::scan_order {members band} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set bands [dict create]
    foreach member $part {
      dict lappend bands [expr {$direction * ([lindex $member 2] / $band)}] $member
    }
    set east 1
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# Split each clock's flops into chains of equal length from west to east
set scan_chains {}
dict for {domain count} $scan_clocks {
  if {![dict exists $scan_flops $domain]} {
    error "scan stitch: no scan flops on $domain"
  }
  set members [lsort -integer -index 1 [dict get $scan_flops $domain]]
  set total [llength $members]
  if {$total < $count} {
    error "scan stitch: $total scan flops on $domain for $count chains"
  }
  puts "scan stitch: $total flops on $domain in $count chains"
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    set group [scan_order [lrange $members $start [expr {$end - 1}]] $scan_band]
    set start $end

    # Put falling-edge flops first, so that each shift moves every bit one place
    set group [concat [lsearch -all -inline -index 3 $group 1] [lsearch -all -inline -index 3 $group 0]]

    # Keep a synchronizer's first stage off the chain end
    for {set last [expr {[llength $group] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $scan_crossing [[lindex $group $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan stitch: every flop of a $domain chain captures from another clock"
    }
    set group [concat [lreplace $group $last $last] [list [lindex $group $last]]]
    lappend scan_chains [list $domain [lmap member $group {lindex $member 0}]]
  }
}

# Remove what only fed a scan output before the chains
proc ::scan_remove_dangling {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[$net getBTermCount] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      set inputs {}
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne $net} {
          set used 1
        }
      }
      if {!$used} {
        puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
      }
    }
    if {[$net getITermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Find a port's buffer where the port net has it as its only load or driver
proc ::scan_port_buffer {net kind} {
  set found ""
  foreach iterm [$net getITerms] {
    if {($kind eq "input" && [$iterm isInputSignal]) || ($kind eq "output" && [$iterm isOutputSignal])} {
      if {$found ne "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return ""
      }
      set found [$iterm getInst]
    }
  }
  return $found
}

# Connect each chain from scan_in to scan_out
file mkdir [file dirname $scan_chain_file]
set scan_report [open $scan_chain_file w]
puts $scan_report "# chain length clock parity first last"
set scan_index 0
foreach chain $scan_chains {
  lassign $chain domain members
  set scan_in [$scan_block findBTerm "scan_in\[$scan_index\]"]
  set scan_out [$scan_block findBTerm "scan_out\[$scan_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: port scan_in\[$scan_index\] or scan_out\[$scan_index\] is missing"
  }

  # Start at the scan input, behind its port buffer if it has one
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_in\[$scan_index\]"]
    $scan_in connect $net
  }
  set buffer [scan_port_buffer $net input]
  if {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "scan_in${scan_index}_buffered"]
      [$buffer findITerm Y] connect $net
    }
  }

  set position 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "scan_chain${scan_index}_$position"]
      $qn connect $net
    }
    incr position
  }

  # End at the scan output, through its port buffer if it has one
  set old_net [$scan_out getNet]
  set buffer ""
  if {$old_net ne "NULL"} {
    set buffer [scan_port_buffer $old_net output]
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
  if {$old_net ne "NULL"} {
    scan_remove_dangling $old_net
  }

  set length [llength $members]
  set first [string map {\\ {}} [[lindex $members 0] getName]]
  set last [string map {\\ {}} [[lindex $members end] getName]]
  puts $scan_report "$scan_index $length $domain [expr {$length % 2}] $first $last"
  puts "scan stitch: chain $scan_index on $domain, $length flops, from $first to $last"
  incr scan_index
}
close $scan_report
puts "scan stitch: wrote $scan_chain_file"
