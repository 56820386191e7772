# SLVT census

source [file join [file dirname [info script]] timed_layout.tcl]
set report "slvt census"

# A synthesized netlist can stand in for the layout, timed without wires.
if {[info exists ::env(NETLIST_FILE)] && $::env(NETLIST_FILE) ne ""} {
  require_inputs $report {NETLIST_FILE LEF_FILES LIB_FILES SDC_FILE REPORT_DIR}
  read_libraries
  read_verilog $::env(NETLIST_FILE)
  link_design bpc_channel
  read_sdc $::env(SDC_FILE)
  set source "[file tail $::env(NETLIST_FILE)] without wires"
} else {
  require_inputs $report {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE REPORT_DIR}
  read_timed_layout
  set source "[file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)]"
}
puts "$report: func mode, SS corner, read $source"

# stop on a design without clocks
if {[llength [all_clocks]] == 0} {
  error "$report: FAIL: the constraints define no clock"
}

# Count the flavors as the layout's masters give them, fill and taps apart.
set block [ord::get_db_block]
set layout_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr layout_count $flavor
  }
}
puts "$report: the layout holds [dict get $layout_count SL] SLVT, [dict get $layout_count L] LVT and [dict get $layout_count R] RVT cells, spares included"

proc unit_of_name {name} {
  if {[regexp {^(g_lane\[[0-9]+\]\.[^./]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc point_instance {point} {
  if {[$point is_top_level_port]} {
    return ""
  }
  get_full_name [get_cells -of_objects $point]
}

# The unit of a cell named by synthesis alone is that of the register or
# macro that captures its worst path, or of the one that launches it when
# a port captures it.
proc path_unit {start end} {
  foreach point [list $end $start] {
    set unit [unit_of_name [point_instance $point]]
    if {$unit ne ""} {
      return $unit
    }
  }
  return ports
}

proc is_memory_pin {point} {
  if {[$point is_top_level_port]} {
    return 0
  }
  get_property [get_cells -of_objects $point] is_memory
}

# Path classes of the grade's budget table, first match wins.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  set clocks [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]]

  if {$start_port && $start_name eq "dose_ready"} {
    return "dose_ready into ready_q"
  }
  if {$end_port && [string match dose_* $end_name]} {
    return "dose outputs"
  }
  if {$start_port && [string match cov_* $start_name]} {
    return "coverage input"
  }
  if {$end_port && $end_name eq "cov_ready"} {
    return "ready_q to cov_ready"
  }
  foreach clock $clocks {
    if {$clock ne "" && [get_name $clock] eq "rclk"} {
      return "register port"
    }
  }
  if {[is_memory_pin $start]} {
    return "SRAM read"
  }
  if {[is_memory_pin $end]} {
    return "SRAM inputs"
  }
  set end_unit [unit_of_name [point_instance $end]]
  switch -glob -- $end_unit {
    g_lane*.u_quantizer {
      return "diffusion carry"
    }
    g_lane*.u_deconv {
      return "kernel products"
    }
    g_lane*.u_resampler {
      return "resampler interpolation"
    }
  }
  if {!$end_port && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
    return "clock gate enables"
  }
  return "other register logic"
}

# histogram bins in ps
set bins {{failing -1e30 0} {0-5 0 5} {5-10 5 10} {10-15 10 15} {15-20 15 20} {20-25 20 25}
  {25-30 25 30} {30-35 30 35} {35-40 35 40} {40-60 40 60} {60-100 60 100} {100-200 100 200}
  {>200 200 1e29}}

proc bin_of {slack} {
  if {$slack eq ""} {
    return unconstrained
  }
  foreach bin $::bins {
    lassign $bin label low high
    if {$slack >= $low && $slack < $high} {
      return $label
    }
  }
  return unconstrained
}

# Worst setup slack of a cell's output pins, or empty when none is timed.
proc cell_slack {inst} {
  set worst ""
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  list $worst $worst_pin
}

proc add {table_name key below microwatts} {
  upvar #0 $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0}
  }
  lassign [dict get $table $key] cells leakage near
  dict set table $key [list [expr {$cells + 1}] [expr {$leakage + $microwatts}] [expr {$near + $below}]]
}

# Twins of the same footprint: the same name in the other flavors, with a
# Liberty view and the same LEF size.
set db [ord::get_db]
proc has_twin {name flavor} {
  set twin [regsub {_SL$} $name "_$flavor"]
  set master [$::db findMaster $twin]
  set own [$::db findMaster $name]
  if {$master eq "NULL" || $master eq "" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return 0
  }
  expr {[$master getWidth] == [$own getWidth] && [$master getHeight] == [$own getHeight]}
}

file mkdir $::env(REPORT_DIR)
set csv [open [file join $::env(REPORT_DIR) slvt_cells.csv] w]
puts $csv "cell,master,unit,class,slack_ps,leakage_nW,lvt_twin,rvt_twin,startpoint,endpoint"

# walk every linked cell, SLVT in full and LVT for its histogram
set census {SL 0 L 0}
set spares {SL 0 L 0}
set unlinked 0
set units {}
set lane_units {}
set classes {}
set histogram_SL {}
set histogram_L {}
set twins {}
set twin_cache {}
set views {}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavor] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set name [get_full_name $inst]
  if {[string match spare_* $name]} {
    dict incr spares $flavor
    continue
  }
  if {![dict exists $views $master]} {
    dict set views $master [llength [get_lib_cells -quiet */$master]]
  }
  if {[dict get $views $master] == 0} {
    incr unlinked
    continue
  }
  dict incr census $flavor
  set microwatts [expr {[lindex [sta::instance_power $inst $scene] 2] * 1e6}]
  lassign [cell_slack $inst] slack pin
  set near [expr {$slack ne "" && $slack < 20.0}]
  add histogram_$flavor [bin_of $slack] $near $microwatts
  if {$flavor ne "SL"} {
    continue
  }

  # worst path through the cell for its class and unit
  set class unconstrained
  set start_name ""
  set end_name ""
  set unit [unit_of_name $name]
  if {$pin ne ""} {
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne ""} {
      set class [path_class $path]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set start_name [get_full_name $start]
      set end_name [get_full_name $end]
      if {$unit eq ""} {
        set unit [path_unit $start $end]
      }
    }
  }
  if {$class eq "unconstrained" && $slack ne ""} {
    set class [expr {[string match ICG* $master] ? "clock gates" : "no data path"}]
  }
  if {$unit eq ""} {
    set unit unconstrained
  }
  add units $unit $near $microwatts
  add lane_units [regsub {^g_lane\[[0-9]+\]} $unit {g_lane[*]}] $near $microwatts
  add classes $class $near $microwatts

  if {![dict exists $twin_cache $master]} {
    dict set twin_cache $master [list [has_twin $master L] [has_twin $master R]]
  }
  lassign [dict get $twin_cache $master] lvt_twin rvt_twin
  dict incr twins "$lvt_twin $rvt_twin"
  set slack_text [expr {$slack eq "" ? "unconstrained" : [format %.1f $slack]}]
  puts $csv [join [list $name $master $unit "\"$class\"" $slack_text [format %.3f [expr {$microwatts * 1e3}]] \
    $lvt_twin $rvt_twin $start_name $end_name] ,]
}
close $csv
set slvt_count [dict get $census SL]
puts "$report: [dict get $census SL] SLVT and [dict get $census L] LVT cells timed, spares apart ([dict get $spares SL] and [dict get $spares L] spares)"

# write the summary
proc write_table {out title table order} {
  puts $out "\n$title"
  puts $out [format "%-34s %7s %12s %11s" "" cells leakage_uW "under 20ps"]
  set cells 0
  set leakage 0.0
  set near 0
  foreach key $order {
    set count 0
    set microwatts 0.0
    set below 0
    if {[dict exists $table $key]} {
      lassign [dict get $table $key] count microwatts below
    }
    puts $out [format "%-34s %7d %12.2f %11d" $key $count $microwatts $below]
    incr cells $count
    set leakage [expr {$leakage + $microwatts}]
    incr near $below
  }
  puts $out [format "%-34s %7d %12.2f %11d" total $cells $leakage $near]
  list $cells $leakage $near
}

proc by_leakage {table} {
  set rows {}
  dict for {key value} $table {
    lappend rows [list $key [lindex $value 1]]
  }
  lmap row [lsort -real -decreasing -index 1 $rows] {lindex $row 0}
}

set bin_order [concat [lmap bin $bins {lindex $bin 0}] unconstrained]
set summary_file [file join $::env(REPORT_DIR) summary.txt]
set out [open $summary_file w]
puts $out "SLVT census, setup, func mode, SS corner ($source)"
puts $out "Spares, fill and taps apart; leakage by the timer's own state probabilities."
write_table $out "SLVT cells by unit, lanes together" $lane_units [by_leakage $lane_units]
write_table $out "SLVT cells by unit" $units [by_leakage $units]
write_table $out "SLVT cells by path class of the worst path through the cell" $classes [by_leakage $classes]
lassign [write_table $out "SLVT cells by worst setup slack through the cell" $histogram_SL $bin_order] slvt_cells slvt_leakage slvt_near
lassign [write_table $out "LVT cells by worst setup slack through the cell" $histogram_L $bin_order] lvt_cells lvt_leakage lvt_near

puts $out "\nSLVT cells with twins of the same footprint"
foreach key {{1 1} {1 0} {0 1} {0 0}} label {"LVT and RVT" "LVT only" "RVT only" "none"} {
  set count [expr {[dict exists $twins $key] ? [dict get $twins $key] : 0}]
  puts $out [format "%-34s %7d" $label $count]
}
close $out

puts [format "%s: SLVT %d cells, %.2f uW, %d within 20 ps of failing" $report $slvt_cells $slvt_leakage $slvt_near]
puts [format "%s: LVT %d cells, %.2f uW, %d within 20 ps of failing" $report $lvt_cells $lvt_leakage $lvt_near]
puts "$report: wrote $summary_file and slvt_cells.csv"

# The census must find every SLVT cell that the layout holds.
set failures {}
if {$unlinked > 0} {
  lappend failures "$unlinked low-threshold cells have no Liberty view"
}
set layout_slvt [expr {[dict get $layout_count SL] - [dict get $spares SL]}]
if {$slvt_count == 0 && ([dict get $layout_count SL] > 0 || ([info exists ::env(VT_FLAVORS)] && "SLVT" in $::env(VT_FLAVORS)))} {
  lappend failures "no SLVT cell found, the layout holds [dict get $layout_count SL] and allows SLVT"
} elseif {$slvt_count != $layout_slvt} {
  lappend failures "$slvt_count SLVT cells timed against $layout_slvt in the layout"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "$report: FAIL: $failure"
  }
  exit 1
}
puts "$report: pass"
