# Workload power by instance

foreach name {NETLIST_FILE LIB_FILES SDC_FILE SPEF_FILE VCD_FILE VCD_SCOPE REPORT_DIR UNANNOTATED_MAX_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power split: $name is not set"
  }
}
foreach name {NETLIST_FILE SDC_FILE SPEF_FILE VCD_FILE} {
  if {![file exists $::env($name)]} {
    error "power split: FAIL: $::env($name) is missing"
  }
}
foreach lib $::env(LIB_FILES) {
  if {![file exists $lib]} {
    error "power split: FAIL: $lib is missing"
  }
}
file mkdir $::env(REPORT_DIR)
foreach file {instances.tsv pins.tsv groups.json summary.txt coverage.txt} {
  file delete [file join $::env(REPORT_DIR) $file]
}

# Hold the dump to the window asked for
# A dump cut to a window carries its window in a comment. Without a window the
# dump must be the whole run, so that neither is reported as the other.
set window_asked {}
foreach name {WINDOW_FROM_NS WINDOW_TO_NS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)]} {
      error "power split: FAIL: $name is '$::env($name)', not a time in ns"
    }
    lappend window_asked $::env($name)
  }
}
if {[llength $window_asked] == 1} {
  error "power split: FAIL: WINDOW_FROM_NS and WINDOW_TO_NS must be set together"
}
set window_found ""
set channel [open $::env(VCD_FILE)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\$comment window (\S+) to (\S+) ns} $line -> from_ns to_ns]} {
    set window_found [list $from_ns $to_ns]
  }
  if {[string match {$enddefinitions*} $line]} {
    break
  }
}
close $channel
if {$window_asked eq {} && $window_found ne ""} {
  error "power split: FAIL: $::env(VCD_FILE) holds the window [join $window_found { to }] ns, and no window was asked for"
}
if {$window_asked ne {}} {
  if {$window_found eq ""} {
    error "power split: FAIL: $::env(VCD_FILE) holds no window, [join $window_asked { to }] ns was asked for"
  }
  foreach asked $window_asked found $window_found {
    if {abs($asked - $found) > 1e-6} {
      error "power split: FAIL: $::env(VCD_FILE) holds the window [join $window_found { to }] ns, not [join $window_asked { to }] ns"
    }
  }
  set window_text "Window: [join $window_asked { to }] ns of the workload run"
} else {
  set window_text "Window: the whole workload run"
}
puts "power split: $window_text"

# Read the typical corner, the final netlist and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design bpc_channel
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
puts "power split: read $::env(NETLIST_FILE) with $::env(SPEF_FILE)"

# Count loaded nets without parasitics
set missing_parasitics 0
set annotation [file join $::env(REPORT_DIR) parasitics.txt]
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\S+/\S+)$} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing_parasitics
    }
  }
}
close $channel
puts "power split: $missing_parasitics loaded nets without parasitics"

# Annotate the workload's activity
# The dump holds the nets of the netlist's top level, not the cells' ports,
# so -nets is needed to give each net's record to the pins on it.
read_vcd -nets -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
puts "power split: read $::env(VCD_FILE) under $::env(VCD_SCOPE)"

# Write each instance's power and class, and each connected pin
set instances [open [file join $::env(REPORT_DIR) instances.tsv] w]
set pins [open [file join $::env(REPORT_DIR) pins.tsv] w]
puts $instances "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tpin\tdirection\tnet"
array set origins {}
set counted 0
set physical 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      error "power split: FAIL: $name ($cell) has no Liberty cell"
    }
    incr physical
    continue
  }
  # A cell that drives a clock belongs to the clock network, as in the
  # tool's own groups, even where it is also a register.
  set class combinational
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set class macro
  } elseif {[get_property $inst is_sequential]} {
    set class register
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$class ne "macro" && $direction eq "output" && [llength [get_property $pin clocks]] > 0} {
      set class clock
    }
    set net [get_property $pin net]
    if {$net in {"" NULL}} {
      continue
    }
    puts $pins "$name\t[get_property $pin name]\t$direction\t[get_full_name $net]"
    set origin [lindex [get_property $pin activity] 2]
    if {![info exists origins($origin)]} {
      set origins($origin) 0
    }
    incr origins($origin)
    incr counted
  }
  puts $instances [join [list $name $cell $class {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
foreach port [get_ports *] {
  puts $pins "\t[get_full_name $port]\t[get_property $port direction]\t[get_full_name $port]"
}
close $instances
close $pins
puts "power split: $physical fill, decap and tap cells have no Liberty cell and no power"

# Judge the activity annotation
# Pins of the ungated clock network take the SDC clock's rate in place of the
# dump's, which is the same for a clock that never stops.
set coverage [open [file join $::env(REPORT_DIR) coverage.txt] w]
puts $coverage $window_text
set annotated 0
foreach origin [lsort [array names origins]] {
  set line "Pins with activity from $origin: $origins($origin)"
  puts $coverage $line
  puts "power split: $line"
  if {$origin in {vcd clock}} {
    incr annotated $origins($origin)
  }
}
set unannotated_pct [expr {$counted > 0 ? 100.0 * ($counted - $annotated) / $counted : 100.0}]
set line [format "Connected pins annotated from the dump or the clock: %d of %d, %.3f%% left out (limit %s%%)" \
  $annotated $counted $unannotated_pct $::env(UNANNOTATED_MAX_PCT)]
puts $coverage $line
puts "power split: $line"
puts $coverage "Loaded nets without parasitics: $missing_parasitics"
close $coverage

# Report the tool's own groups for the grouping to sum against
report_power -digits 6 -format json > [file join $::env(REPORT_DIR) groups.json]
report_power -digits 4 > [file join $::env(REPORT_DIR) summary.txt]
report_power -highest_power_instances 20 -digits 4 >> [file join $::env(REPORT_DIR) summary.txt]

set failures {}
if {$missing_parasitics > 0} {
  lappend failures "$missing_parasitics loaded nets have no parasitics"
}
if {$unannotated_pct > $::env(UNANNOTATED_MAX_PCT)} {
  lappend failures [format "%.3f%% of the connected pins have no activity from the dump, above %s%%" \
    $unannotated_pct $::env(UNANNOTATED_MAX_PCT)]
}
foreach failure $failures {
  puts "power split: FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "power split: wrote instances.tsv, pins.tsv and groups.json in $::env(REPORT_DIR)"
