# Clock skew and insertion delay

foreach name {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE REPORT_DIR PORT_PATTERNS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
foreach name {DEF_FILE SDC_FILE SPEF_FILE} {
  if {![file exists $::env($name)]} {
    error "clock report: $::env($name) is missing"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
puts "clock report: read $::env(DEF_FILE) with $::env(SPEF_FILE)"
file mkdir $::env(REPORT_DIR)
file delete [file join $::env(REPORT_DIR) skew.txt] [file join $::env(REPORT_DIR) latency.txt]
set failures {}

# Find loaded nets that the parasitics miss
set annotation [file join $::env(REPORT_DIR) annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set missing {}
set channel [open $annotation]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+/\S+)$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $pin_name
  }
}
close $channel
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] loaded nets have no parasitics, such as the one driven by [lindex $missing 0]"
}
puts "clock report: [llength $missing] loaded nets without parasitics"

# Find the registers at the ports, through buffers and at most two gates
proc buffer_like {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc port_register_walk {net levels direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [$inst getName]
        }
      } elseif {$levels > 0 || [buffer_like $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[port_register_walk [$output getNet] [expr {$levels - ![buffer_like $master]}] in]
          }
        }
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {$levels > 0 || [buffer_like $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend found {*}[port_register_walk [$input getNet] [expr {$levels - ![buffer_like $master]}] out]
          }
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach pattern $::env(PORT_PATTERNS) {
    if {[string match $pattern [$bterm getName]]} {
      set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
      foreach name [port_register_walk $net 2 $direction] {
        dict set port_registers [string map {\\ {}} $name] 1
      }
      break
    }
  }
}
puts "clock report: [dict size $port_registers] registers at the ports [join $::env(PORT_PATTERNS)]"

# Measure each clock at its register clock pins
set summary [open [file join $::env(REPORT_DIR) clocks.txt] w]
puts $summary [format "%-8s %7s %9s %9s %9s %9s %7s %18s" \
  clock sinks min_ps mean_ps max_ps skew_ps ports ports_vs_mean_ps]
if {[llength [all_clocks]] == 0} {
  lappend failures "the constraints define no clock"
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      lappend failures "$clock_name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    lappend failures "$clock_name: no register clock pins"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$high <= 0.0} {
    lappend failures "$clock_name: insertion delay is zero, so the clock has no tree or is ideal"
  }
  set port_range "-"
  if {[llength $port_arrivals] > 0} {
    set port_arrivals [lsort -real $port_arrivals]
    set port_range [format "%+.1f..%+.1f" [expr {[lindex $port_arrivals 0] - $mean}] \
      [expr {[lindex $port_arrivals end] - $mean}]]
  }
  set line [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f %7d %18s" $clock_name [llength $arrivals] \
    $low $mean $high [expr {$high - $low}] [llength $port_arrivals] $port_range]
  puts $summary $line
  puts "clock report: $line"
  report_clock_skew -clock $clock_name -digits 1 >> [file join $::env(REPORT_DIR) skew.txt]
  report_clock_latency -clock $clock_name -digits 1 >> [file join $::env(REPORT_DIR) latency.txt]
}
close $summary
puts "clock report: wrote $::env(REPORT_DIR)/clocks.txt, skew.txt and latency.txt"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock report: FAIL: $failure"
  }
  exit 1
}
puts "clock report: pass"
