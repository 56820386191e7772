# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: port scan_en or its net is missing"
}
set scan_enable [$scan_enable_port getNet]

# Map each plain flop master to its scan twin
proc ::scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge inverted size vt]} {
    return {}
  }
  return [list SDF${edge}x${size}_ASAP7_75t_$vt [expr {$inverted eq ""}]]
}

# Collect the flops by master
set swap_list {}
set kept {}
set refused {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[$master findMTerm GCLK] ne "NULL" || [$master findMTerm SI] ne "NULL"} {
    continue
  }
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend kept [$inst getName]
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq "" || [$scan_db findMaster [lindex $twin 0]] eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  lappend swap_list $inst
}
if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
}
puts "scan swap: [llength $swap_list] flops to swap, [llength $kept] asynchronous-reset flops left out"
foreach name $kept {
  puts "scan swap:   left out $name"
}

# Replace each flop, keeping its name, place and nets
set counts {}
foreach inst $swap_list {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [scan_twin $master_name] twin_name needs_inverter
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  foreach pin {CLK D} {
    if {![dict exists $nets $pin]} {
      error "scan swap: $name has no net on $pin"
    }
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block [$scan_db findMaster $twin_name] $name]
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm CLK] connect [dict get $nets CLK]
  [$scan_inst findITerm SE] connect $scan_enable

  # Invert D where the plain flop had Q, since the scan twin only has QN
  if {$needs_inverter} {
    regexp {_ASAP7_75t_([A-Z]+)$} $twin_name -> vt
    set inverter [odb::dbInst_create $scan_block [$scan_db findMaster INVx1_ASAP7_75t_$vt] ${name}_d_inv]
    set d_net [odb::dbNet_create $scan_block ${name}_d_n]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $d_net
    [$scan_inst findITerm D] connect $d_net
    set output_pin Q
  } else {
    [$scan_inst findITerm D] connect [dict get $nets D]
    set output_pin QN
  }

  # Hold SI on the flop's own output until the chains are stitched
  if {[dict exists $nets $output_pin]} {
    set output_net [dict get $nets $output_pin]
  } else {
    set output_net [odb::dbNet_create $scan_block ${name}_qn]
  }
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SI] connect $output_net
  dict incr counts "$master_name -> $twin_name"
}

# Report the swap
dict for {pair count} $counts {
  puts [format "scan swap: %6d  %s" $count $pair]
}
puts "scan swap: SE of [llength $swap_list] scan flops on net [$scan_enable getName]"
