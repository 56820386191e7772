# Hold buffers by class

source [file join [file dirname [info script]] timed_layout.tcl]
require_inputs "hold buffers" {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE SRAM_COUNT REPORT_DIR}
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES)] {
  if {![file exists $path]} {
    error "hold buffers: $path is missing"
  }
}
set layout_name [file tail $::env(DEF_FILE)]
if {[info exists ::env(LAYOUT_NAME)] && $::env(LAYOUT_NAME) ne ""} {
  set layout_name $::env(LAYOUT_NAME)
}

# Take the limits all together or not at all.
set limit_names {HOLD_SRAM_MAX HOLD_OTHER_MAX HOLD_TOTAL_MAX}
set given [llength [lmap name $limit_names {expr {[info exists ::env($name)] && $::env($name) ne "" ? 1 : [continue]}}]]
if {$given != 0 && $given != [llength $limit_names]} {
  error "hold buffers: set all of $limit_names or none"
}
set checked [expr {$given > 0}]
if {$checked} {
  foreach name $limit_names {
    if {![string is integer -strict $::env($name)]} {
      error "hold buffers: $name is $::env($name), not a count"
    }
  }
}

# Load the fast corner alone. The SRAMs' typical view stands in for it.
foreach lib $::env(LIB_FILES) {
  if {![string match *_FF_* [file tail $lib]] && ![string match fakeram* [file tail $lib]]} {
    error "hold buffers: $lib is not a fast corner library"
  }
}
read_libraries
read_def $::env(DEF_FILE)

# Find the SRAMs by class before the constraints, which count them too.
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
if {[llength $macros] != $::env(SRAM_COUNT)} {
  error "hold buffers: FAIL: $::env(DEF_FILE) holds [llength $macros] SRAMs, $::env(SRAM_COUNT) expected"
}

# Read the parasitics on both sides of the constraints, which take the port
# budgets from the tree's mean arrival.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
puts "hold buffers: $layout_name, read $::env(DEF_FILE) with $::env(SPEF_FILE) at FF, [llength $macros] SRAMs"

# Hold repair names its buffers hold<N>.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set hold_buffers [lsort -dictionary $hold_buffers]
puts "hold buffers: [llength $hold_buffers] hold<N> instances in the layout"

# Read whether a tie cell drives the pin's net.
proc tied_off {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the hold buffers on the worst hold path into every timed SRAM
# input, the paths of the hold chain trace, once each.
set sram_class [dict create]
set per_macro [dict create]
set sram_inputs 0
set tied 0
foreach macro $macros {
  set on_macro {}
  foreach iterm [[$block findInst $macro] getITerms] {
    set mterm [$iterm getMTerm]
    set pin_name [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $pin_name eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set ends [find_timing_paths -path_delay min -to [get_pins $macro/$pin_name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      if {[tied_off $iterm]} {
        incr tied
        continue
      }
      error "hold buffers: FAIL: $macro/$pin_name has no hold path"
    }
    incr sram_inputs
    foreach point [[lindex $ends 0] points] {
      set pin [$point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {^hold[0-9]+$} $owner]} {
        lappend on_macro $owner
        if {![dict exists $sram_class $owner]} {
          dict set sram_class $owner "$macro/$pin_name"
        }
      }
    }
  }
  dict set per_macro $macro [llength [lsort -unique $on_macro]]
}
puts "hold buffers: traced $sram_inputs SRAM inputs, $tied tied off"

proc is_register_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  expr {[get_property $cell is_sequential] || [get_property $cell is_memory]}
}

proc pin_cell_master {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# Sort every other buffer by its own worst hold path at FF, first match
# wins. A path from an input port or into an output port is a port path. A
# path from a register's output into a scan flop's SI pin through buffers
# and inverters alone is a scan stitch. A path from a register or SRAM into
# a register, clock gate or SRAM data pin is another register path. Anything
# else is undecided and fails the report.
set rows {}
set undecided {}
set kinds [dict create]
dict set counts sram [dict size $sram_class]
foreach class {scan port other} {
  dict set counts $class 0
}
foreach name $hold_buffers {
  set master [[[$block findInst $name] getMaster] getName]
  if {[dict exists $sram_class $name]} {
    lappend rows [list $name $master sram "" "" [dict get $sram_class $name] ""]
    continue
  }
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    lappend undecided "$name ($master) has [llength $outputs] outputs"
    continue
  }
  set ends [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    lappend undecided "$name ($master) lies on no hold path"
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set slack [format %.1f [expr {[$end slack] * 1e12}]]

  # sort by the path's ends, ports first
  set kind ""
  if {[$start_pin is_top_level_port]} {
    set class port
    set kind "from [regsub {\[.*} $start_name {}]"
  } elseif {[$end_pin is_top_level_port]} {
    set class port
    set kind "into [regsub {\[.*} $end_name {}]"
  } elseif {![is_register_pin $start_pin]} {
    lappend undecided "$name ($master): worst hold path starts at $start_name, neither a register nor a port"
    continue
  } elseif {![is_register_pin $end_pin]} {
    lappend undecided "$name ($master): worst hold path ends at $end_name, neither a register, an SRAM nor a port"
    continue
  } elseif {[get_property $end_pin lib_pin_name] eq "SI" && [get_property [get_cells -of_objects $end_pin] is_sequential]} {
    set class scan
    foreach point [$end points] {
      set pin [$point pin]
      if {[get_property $pin direction] ne "output" || [is_register_pin $pin]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB|CKINV)} [pin_cell_master $pin]]} {
        lappend undecided "$name ($master): the scan input $end_name is reached through [get_full_name [get_cells -of_objects $pin]] ([pin_cell_master $pin])"
        set class ""
        break
      }
    }
    if {$class eq ""} {
      continue
    }
    set kind "register to scan input"
  } else {
    set class other
    set start_cell [get_cells -of_objects $start_pin]
    set end_cell [get_cells -of_objects $end_pin]
    if {[get_property $start_cell is_memory]} {
      set kind "from SRAM read data"
    } elseif {[get_property $end_cell is_memory]} {
      set kind "into SRAM input off its worst path"
    } elseif {[string match ICG* [get_property $end_cell ref_name]]} {
      set kind "into clock gate enable"
    } elseif {[get_property $end_pin lib_pin_name] in {RESETN SETN}} {
      set kind "into asynchronous reset"
    } else {
      set kind "register to register"
    }
  }
  dict incr counts $class
  dict incr kinds "$class,$kind"
  lappend rows [list $name $master $class $kind $start_name $end_name $slack]
}

# Write one row per buffer.
file mkdir $::env(REPORT_DIR)
set class_names {sram "SRAM inputs" scan "scan stitches" port "ports" other "other register paths"}
set buffer_file [open [file join $::env(REPORT_DIR) buffers.txt] w]
puts $buffer_file "# Hold buffers by class at FF, $layout_name ([file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)])"
puts $buffer_file "# SRAM inputs name the first SRAM pin whose worst hold path holds the buffer; the rest name their own worst hold path, slack in ps."
set row_format "%-12s %-20s %-6s %-36s %8s  %s -> %s"
puts $buffer_file [format $row_format buffer master class kind slack startpoint endpoint]
foreach row $rows {
  lassign $row name master class kind start_name end_name slack
  if {$class eq "sram"} {
    puts $buffer_file [format $row_format $name $master $class "\"on an SRAM input's worst path\"" - - $end_name]
  } else {
    puts $buffer_file [format $row_format $name $master $class "\"$kind\"" $slack $start_name $end_name]
  }
}
foreach reason $undecided {
  puts $buffer_file "undecided: $reason"
}
close $buffer_file

# Count by class against the limits.
set total [llength $hold_buffers]
set sram [dict get $counts sram]
set others [expr {[dict get $counts scan] + [dict get $counts port] + [dict get $counts other]}]
set failures {}
proc limit_row {label count limit_name} {
  upvar failures failures
  set limit -
  set verdict ""
  if {$::checked && $limit_name ne ""} {
    set limit $::env($limit_name)
    if {$count > $limit} {
      set verdict FAIL
      lappend failures "$label $count over its limit of $limit"
    }
  }
  string trimright [format "%-28s %6d %6s  %s" $label $count $limit $verdict]
}

set summary [open [file join $::env(REPORT_DIR) summary.txt] w]
puts $summary "# Hold buffers by class at FF, $layout_name ([file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)])"
puts $summary "# SRAM inputs come first, then each other buffer by its own worst hold path: ports, scan stitches, other register paths."
puts $summary [format "%-28s %6s %6s" class count limit]
puts $summary [limit_row "SRAM inputs" $sram HOLD_SRAM_MAX]
foreach class {scan port other} {
  puts $summary [limit_row [dict get $class_names $class] [dict get $counts $class] ""]
}
puts $summary [limit_row "other classes together" $others HOLD_OTHER_MAX]
puts $summary [limit_row "all" $total HOLD_TOTAL_MAX]
puts $summary ""
puts $summary "# SRAM inputs by macro, a buffer on the paths into both macros of a pair counted in each"
foreach macro $macros {
  puts $summary [format "%-36s %6d" $macro [dict get $per_macro $macro]]
}
puts $summary ""
puts $summary "# by the ends of the worst hold path"
foreach key [lsort [dict keys $kinds]] {
  lassign [split $key ,] class kind
  puts $summary [format "%-22s %-36s %6d" [dict get $class_names $class] $kind [dict get $kinds $key]]
}
close $summary

set file [open [file join $::env(REPORT_DIR) summary.txt]]
foreach line [split [string trimright [read $file]] \n] {
  puts "hold buffers: $line"
}
close $file

# Stop on an undecided buffer, on classes that miss the total and on a limit exceeded.
if {[llength $undecided]} {
  foreach reason [lrange $undecided 0 19] {
    puts "hold buffers: undecided: $reason"
  }
  lappend failures "[llength $undecided] hold buffers undecided"
}
if {$sram + $others != $total} {
  lappend failures "classes hold [expr {$sram + $others}] of $total hold buffers"
}
if {[llength $failures]} {
  error "hold buffers: FAIL: [join $failures {; }]"
}
if {$checked} {
  puts "hold buffers: PASS, every class within its limit, $total hold buffers in $layout_name"
} else {
  puts "hold buffers: $total hold buffers in $layout_name, all classed"
}
