# Leakage by threshold flavor

foreach name {NETLIST_FILE LIB_FILES CORNER REPORT_FILE SRAM_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "leakage: $name is not set"
  }
}
if {![file exists $::env(NETLIST_FILE)]} {
  error "leakage: $::env(NETLIST_FILE) is missing"
}

# Read the corner's libraries and the netlist
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design bpc_channel

# Find the SRAMs by their Liberty memory group, and stop unless all are there
set sram_count [llength [get_cells -filter is_memory *]]
if {$sram_count != $::env(SRAM_COUNT)} {
  error "leakage: FAIL: $::env(NETLIST_FILE) holds $sram_count SRAMs, $::env(SRAM_COUNT) expected"
}

# Sum each instance's leakage by flavor, with fill, spares and SRAMs apart
set totals {}
set counts {}
set unmatched 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[get_property $inst is_memory]} {
    set group sram
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
    set group [dict get {R RVT L LVT SL SLVT} $flavor]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      set group "fill $group"
    } elseif {[string match spare_* $name]} {
      set group "spare $group"
    }
  } else {
    incr unmatched
    puts "leakage: FAIL: $name ($cell) has no flavor"
    continue
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  dict set totals $group [expr {[dict exists $totals $group] ? [dict get $totals $group] + $power : $power}]
  dict incr counts $group
}
if {$unmatched > 0} {
  error "leakage: $unmatched cells without a flavor"
}

# Write the table in uW
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-12s %8s %12s" group cells leakage_uW]
set total 0.0
set logic 0.0
set spares 0.0
foreach group [lsort [dict keys $totals]] {
  set microwatts [expr {[dict get $totals $group] * 1e6}]
  set total [expr {$total + $microwatts}]
  if {$group in {RVT LVT SLVT}} {
    set logic [expr {$logic + $microwatts}]
  } elseif {[string match "spare *" $group]} {
    set spares [expr {$spares + $microwatts}]
  }
  puts $report [format "%-12s %8d %12.2f" $group [dict get $counts $group] $microwatts]
  puts [format "leakage: %s %s: %d cells, %.2f uW" $::env(CORNER) $group [dict get $counts $group] $microwatts]
}
puts $report [format "%-12s %8s %12.2f" total "" $total]
close $report
puts [format "leakage: %s total %.2f uW" $::env(CORNER) $total]

# Hold the logic's leakage, fill, spares and SRAMs apart, to a limit where
# one is given
puts [format "leakage: %s logic %.2f uW, with spares %.2f uW" $::env(CORNER) $logic [expr {$logic + $spares}]]
if {[info exists ::env(LOGIC_LEAKAGE_MAX_UW)] && $::env(LOGIC_LEAKAGE_MAX_UW) ne ""} {
  if {$logic > $::env(LOGIC_LEAKAGE_MAX_UW)} {
    error [format "leakage: FAIL: logic leakage %.2f uW at %s is over %s uW" $logic $::env(CORNER) $::env(LOGIC_LEAKAGE_MAX_UW)]
  }
  puts [format "leakage: pass, logic at most %s uW" $::env(LOGIC_LEAKAGE_MAX_UW)]
}
