# Setup budget by path class

source [file join [file dirname [info script]] timed_layout.tcl]
require_inputs "slack budget" {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE REPORT_DIR CORE_PERIOD_PS SLACK_LIMIT_PS}
set slack_limit $::env(SLACK_LIMIT_PS)

# read the layout, its parasitics and constraints, as in the path report
read_timed_layout
set source "[file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)]"
puts "slack budget: func mode, SS corner, clk at $::env(CORE_PERIOD_PS) ps, read $source"

# Name a register or macro by its group: lane and bit indexes and the
# synthesis suffix go, so that the ten lanes and every bit fall together.
proc group_of {point} {
  set name [get_full_name $point]
  if {[$point is_top_level_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  regsub {/[^/]+$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub -all {([a-z_]+)[0-9]+([._]|$)} $name {\1N\2} name
  return $name
}

proc unit_of {group} {
  if {[string match "port *" $group]} {
    return "ports"
  }
  set parts [split $group .]
  if {[string match "g_lane*" [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# every setup endpoint below the limit, its worst path only
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max [expr {$slack_limit * 1.0}]]
puts "slack budget: [llength $paths] endpoints below $slack_limit ps"

set classes {}
set units {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class "[group_of $start] -> [group_of $end]"
  set unit [unit_of [group_of $end]]
  foreach {table key} [list classes $class units $unit] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 $slack "[get_full_name $start] -> [get_full_name $end]"]
    }
    lassign [dict get [set $table] $key] count worst example
    if {$slack < $worst} {
      set worst $slack
      set example "[get_full_name $start] -> [get_full_name $end]"
    }
    dict set $table $key [list [expr {$count + 1}] $worst $example]
  }
}

# write the classes, worst first
proc write_table {file_name title table} {
  set rows {}
  dict for {key value} $table {
    lappend rows [list $key {*}$value]
  }
  set rows [lsort -real -index 2 $rows]
  set out [open [file join $::env(REPORT_DIR) $file_name] w]
  puts $out "# $title, setup, func mode, SS corner, clk at $::env(CORE_PERIOD_PS) ps ($::source)"
  puts $out [format "%9s %9s  %s" worst_ps endpoints class]
  foreach row $rows {
    lassign $row key count worst example
    puts $out [format "%9.1f %9d  %s" $worst $count $key]
    puts $out [format "%9s %9s    e.g. %s" "" "" $example]
  }
  close $out
}

file mkdir $::env(REPORT_DIR)
write_table classes.txt "Endpoints below $slack_limit ps by start and end group" $classes
write_table units.txt "Endpoints below $slack_limit ps by the endpoint's unit" $units

set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}
puts "slack budget: $failing failing endpoints in [dict size $classes] classes"
puts "slack budget: wrote [file join $::env(REPORT_DIR) classes.txt]"
