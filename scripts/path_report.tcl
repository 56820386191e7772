# Timing path report

source [file join [file dirname [info script]] timed_layout.tcl]
require_inputs "path report" {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE REPORT_DIR MODE CORNER PATH_COUNT}
set mode $::env(MODE)
set corner $::env(CORNER)
set path_count $::env(PATH_COUNT)

# Setup is reported at the slow corner and hold at the fast one.
switch $corner {
  SS {
    set check setup
    set path_delay max
  }
  FF {
    set check hold
    set path_delay min
  }
  default {
    error "path report: corner $corner is neither SS nor FF"
  }
}

# read the layout, its parasitics and constraints
read_timed_layout
puts "path report: $mode mode, $corner corner, $check, read $::env(DEF_FILE) with $::env(SPEF_FILE)"

file mkdir $::env(REPORT_DIR)
set source "[file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)]"
set failures {}

proc names {objects} {
  lmap object $objects {get_full_name $object}
}

proc clock_name {path property} {
  set clock [get_property $path $property]
  if {$clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

proc path_slack {path} {
  get_property $path slack
}

proc path_start {path} {
  get_full_name [get_property $path startpoint]
}

proc path_end {path} {
  get_full_name [get_property $path endpoint]
}

set row_format "%9s  %-6s %-6s  %-56s %s"

proc path_row {path} {
  format $::row_format [format %.1f [path_slack $path]] [clock_name $path startpoint_clock] \
    [clock_name $path endpoint_clock] [path_start $path] [path_end $path]
}

proc path_header {} {
  format $::row_format slack_ps launch capture startpoint endpoint
}

# Keep the worst path for each key that the pattern takes from the endpoint.
proc worst_by {paths pattern} {
  set worst {}
  foreach path $paths {
    set end [path_end $path]
    if {$pattern eq "" || ![regexp $pattern $end key]} {
      set key $end
    }
    if {![dict exists $worst $key] || [path_slack $path] < [path_slack [dict get $worst $key]]} {
      dict set worst $key $path
    }
  }
  lsort -command {apply {{a b} {expr {[path_slack $a] < [path_slack $b] ? -1 : 1}}}} [dict values $worst]
}

# write the worst paths of the design
set paths [find_timing_paths -path_delay $path_delay -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$path_count - 1}]]
set list_file [open [file join $::env(REPORT_DIR) paths.txt] w]
puts $list_file "# Worst $check paths, $mode mode, $corner corner ($source)"
puts $list_file [path_header]
foreach path $paths {
  puts $list_file [path_row $path]
}
close $list_file
if {[llength $paths] == 0} {
  lappend failures "no constrained $check path"
} else {
  puts "path report: worst $check slack [format %.1f [path_slack [lindex $paths 0]]] ps, [llength $paths] paths"
}

if {$mode ne "func"} {
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "path report: FAIL: $failure"
    }
    exit 1
  }
  puts "path report: pass"
  exit 0
}

# open the watched group reports
set watched [open [file join $::env(REPORT_DIR) watched.txt] w]
set summary [open [file join $::env(REPORT_DIR) summary.txt] w]
set summary_format "%-44s %-5s %-6s %9s  %s"
puts $summary [format $summary_format group check corner slack_ps "startpoint -> endpoint"]

proc cells_of {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    lappend ::failures "no cell matches $pattern"
  }
  return $cells
}

proc data_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"
}

proc find_paths {from to} {
  set arguments [list -path_delay $::path_delay -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $from] > 0} {
    lappend arguments -from $from
  }
  if {[llength $to] > 0} {
    lappend arguments -to $to
  }
  find_timing_paths {*}$arguments
}

proc write_group {group paths note} {
  puts $::watched "\n# $group, $::check, $::mode mode, $::corner corner ($::source)"
  if {$note ne ""} {
    puts $::watched "# $note"
  }
  if {[llength $paths] == 0} {
    puts $::watched "no path"
    puts $::summary [format $::summary_format $group $::check $::corner FAIL "no path"]
    lappend ::failures "$group matches no path"
    puts "path report: $group: no path"
    return
  }
  puts $::watched [path_header]
  foreach path $paths {
    puts $::watched [path_row $path]
  }
  set worst [lindex $paths 0]
  set slack [format %.1f [path_slack $worst]]
  puts $::summary [format $::summary_format $group $::check $::corner $slack "[path_start $worst] -> [path_end $worst]"]
  puts "path report: $group: worst $slack ps over [llength $paths] paths"
}

set macros [cells_of *u_macro]
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] == 0} {
  lappend failures "no clock gate cell"
}

if {$check eq "setup"} {
  # ready register to cov_ready
  set ready [cells_of u_flow_ctrl.ready_q*]
  set paths {}
  if {[llength $ready] > 0} {
    set paths [find_paths $ready [get_ports cov_ready]]
  }
  write_group "ready_q to cov_ready" $paths ""

  # dose interface: each output, and dose_ready into its registers
  set paths [worst_by [find_paths {} [get_ports {dose_valid dose_data*}]] ""]
  write_group "dose outputs" $paths "worst path to each of [llength [get_ports {dose_valid dose_data*}]] dose outputs"
  write_group "dose_ready to its registers" [find_paths [get_ports dose_ready] {}] ""

  # advance copies to clock gate enables
  set advance [cells_of u_flow_ctrl.advance_q*]
  set enables [get_pins -quiet -of_objects $clock_gates -filter "lib_pin_name == ENA"]
  set paths {}
  set note ""
  if {[llength $advance] > 0 && [llength $enables] > 0} {
    set paths [worst_by [find_paths $advance $enables] ""]
    set reached [lmap path $paths {path_end $path}]
    set missed {}
    foreach pin [names $enables] {
      if {$pin ni $reached} {
        lappend missed $pin
      }
    }
    set note "[llength $paths] of [llength $enables] clock gate enables; not reached: [join [lsort $missed] {, }]"
  }
  write_group "advance copies to clock gate enables" $paths $note

  # Every macro input comes straight from a register, so the advance copies
  # reach no macro enable. The enable registers load the transfer bit at the
  # same edge as the advance copies, and drive the macro enables a cycle later.
  set chip_enables [get_pins -quiet -of_objects $macros -filter "lib_pin_name == ce_in"]
  set enable_registers {}
  foreach pin [get_fanin -to $chip_enables -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend enable_registers [get_cells -of_objects $pin]
    }
  }
  set enable_registers [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $enable_registers]
  set paths {}
  if {[llength $enable_registers] > 0} {
    set paths [worst_by [find_paths {} [data_pins $enable_registers]] ""]
  }
  write_group "transfer to macro enable registers" $paths \
    "[llength $enable_registers] registers: [join [lsort [names $enable_registers]] {, }]"
  set paths {}
  if {[llength $chip_enables] > 0} {
    set paths [worst_by [find_paths {} $chip_enables] ""]
  }
  write_group "macro enable registers to macro enables" $paths ""

  # diffusion carry of each lane
  set carry [cells_of *u_quantizer.error_q*]
  set lanes {}
  foreach cell $carry {
    regexp {^g_lane\[(\d+)\]} [get_full_name $cell] -> lane
    dict lappend lanes $lane $cell
  }
  set paths {}
  foreach lane [lsort -integer [dict keys $lanes]] {
    set cells [dict get $lanes $lane]
    lappend paths {*}[worst_by [find_paths $cells [data_pins $cells]] {^g_lane\[\d+\]}]
  }
  write_group "diffusion carry" [worst_by $paths ""] "worst path of each of [dict size $lanes] lanes, error_q back to itself"

  # kernel products
  set products [concat [cells_of *u_deconv.center_product_q*] [cells_of *u_deconv.scaled_q*]]
  set paths {}
  if {[llength $products] > 0} {
    set paths [worst_by [find_paths {} [data_pins $products]] {^g_lane\[\d+\]}]
  }
  write_group "kernel products" $paths "worst path of each lane into center_product_q and scaled_q"
} else {
  # hold into the macro inputs
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && lib_pin_name != clk"]
  set paths {}
  set note ""
  if {[llength $macro_inputs] > 0} {
    set ends [find_paths {} $macro_inputs]
    set paths [worst_by $ends {^[^/]+}]
    set note "worst path of each macro; [llength $ends] of [llength $macro_inputs] macro input pins have a hold path"

    # count the pins without one by bus
    set reached [lmap path $ends {path_end $path}]
    set missed {}
    foreach pin [names $macro_inputs] {
      if {$pin ni $reached} {
        dict incr missed [regsub {\[\d+\]$} $pin {}]
      }
    }
    if {[dict size $missed] > 0} {
      append note "; none at: [join [lmap {bus count} $missed {format "%s (%d)" $bus $count}] {, }]"
    }
  }
  write_group "hold into macro inputs" $paths $note
}

close $watched
close $summary
puts "path report: wrote paths.txt, watched.txt and summary.txt in $::env(REPORT_DIR)"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "path report: FAIL: $failure"
  }
  exit 1
}
puts "path report: pass"
