# Hold buffer chains ahead of the SRAM inputs

source [file join [file dirname [info script]] timed_layout.tcl]
require_inputs "hold chains" {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE SRAM_COUNT REPORT_DIR}
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES)] {
  if {![file exists $path]} {
    error "hold chains: $path is missing"
  }
}
set layout_name [file tail $::env(DEF_FILE)]
if {[info exists ::env(LAYOUT_NAME)] && $::env(LAYOUT_NAME) ne ""} {
  set layout_name $::env(LAYOUT_NAME)
}

# Read the planned need of each SRAM in this level, when the clock lead is checked.
set needs {}
set checked [expr {[info exists ::env(LEAD_PLAN_FILE)] && $::env(LEAD_PLAN_FILE) ne ""}]
if {$checked} {
  require_inputs "sram lead" {LEAD_PLAN_FILE LEAD_LEVEL}
  set file [open $::env(LEAD_PLAN_FILE)]
  set columns {}
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {![llength $columns]} {
      set columns $words
      if {"level" ni $columns || "macro" ni $columns || "need" ni $columns} {
        error "sram lead: FAIL: $::env(LEAD_PLAN_FILE) has no level, macro and need columns"
      }
      continue
    }
    if {[llength $words] != [llength $columns]} {
      error "sram lead: FAIL: line $number of $::env(LEAD_PLAN_FILE) is not a row of the plan"
    }
    set row [dict create]
    foreach column $columns word $words {
      dict set row $column $word
    }
    if {![string is double -strict [dict get $row need]]} {
      error "sram lead: FAIL: line $number of $::env(LEAD_PLAN_FILE) has no need in ps"
    }
    if {[dict get $row level] eq $::env(LEAD_LEVEL)} {
      dict set needs [dict get $row macro] [dict get $row need]
    }
  }
  close $file
  if {![dict size $needs]} {
    error "sram lead: FAIL: $::env(LEAD_PLAN_FILE) plans no SRAM in level $::env(LEAD_LEVEL)"
  }
  puts "sram lead: [dict size $needs] needs of level $::env(LEAD_LEVEL) read from $::env(LEAD_PLAN_FILE)"
}

# Load the fast corner alone. The SRAMs' typical view stands in for it.
foreach lib $::env(LIB_FILES) {
  if {![string match *_FF_* [file tail $lib]] && ![string match fakeram* [file tail $lib]]} {
    error "hold chains: $lib is not a fast corner library"
  }
}
read_libraries
read_def $::env(DEF_FILE)

# Find the SRAMs by class before the constraints, which count them too.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != $::env(SRAM_COUNT)} {
  error "hold chains: FAIL: $::env(DEF_FILE) holds [llength $macros] SRAMs, $::env(SRAM_COUNT) expected"
}

# The constraints take the port budgets from the tree's mean arrival, which
# needs the parasitics, so they are read on both sides of the constraints.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
puts "hold chains: $layout_name, read $::env(DEF_FILE) with $::env(SPEF_FILE) at FF, [llength $macros] SRAMs"

proc pin_class {pin} {
  switch -glob $pin {
    addr_in* { return address }
    wd_in* { return write_data }
    w_mask_in* { return write_mask }
    we_in { return write_enable }
    ce_in { return chip_select }
  }
  error "hold chains: FAIL: no class for macro pin $pin"
}

# Hold repair names its buffers hold<N>.
proc is_hold_buffer {name} {
  regexp {^hold[0-9]+$} $name
}

# Read whether a tie cell drives the pin's net.
proc tied_off {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# mean clock arrival of the registers, early for launch and late for capture
set early {}
set late {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  lappend early [sta::pin_property $pin arrival_min_rise]
  lappend late [sta::pin_property $pin arrival_max_rise]
}
if {![llength $early]} {
  error "hold chains: FAIL: no register on clk"
}
set register_early [mean $early]
set register_late [mean $late]
puts [format "hold chains: %d registers on clk, mean clock arrival %.1f ps early, %.1f ps late" \
  [llength $early] $register_early $register_late]

file mkdir $::env(REPORT_DIR)
set units [$block getDbUnitsPerMicron]
set pin_file [open [file join $::env(REPORT_DIR) pins.txt] w]
set pin_format "%-36s %-10s %-12s %7s %6s %7s %7s %8s %5s %11s %6s %13s %6s %6s %6s %6s  %-44s %8s  %s"
puts $pin_file "# Hold at FF into each SRAM input, $layout_name ([file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)])"
puts $pin_file "# Hold repair's buffers on the worst path, and those of them next to the pin. Times in ps, distance in um."
puts $pin_file [format $pin_format macro pin class buffers at_pin launch capture required hold uncertainty crpr clock_to_output \
  path chain slack bare launch_register distance buffers]

# trace the worst hold path into every connected macro input
set records {}
set tied 0
foreach macro $macros {
  set inst [$block findInst $macro]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin_name [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $pin_name eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set class [pin_class $pin_name]
    set ends [find_timing_paths -path_delay min -to [get_pins $macro/$pin_name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      if {[tied_off $iterm]} {
        incr tied
        continue
      }
      error "hold chains: FAIL: $macro/$pin_name has no hold path"
    }
    set end [lindex $ends 0]
    set start_pin [get_property $end startpoint]
    set launch_cell [get_cells -of_objects $start_pin]
    if {![get_property $launch_cell is_sequential]} {
      error "hold chains: FAIL: $macro/$pin_name starts at [get_full_name $start_pin], not a register"
    }

    set clock_pin [get_pins -quiet [get_full_name $launch_cell]/CLK]
    if {$clock_pin eq ""} {
      error "hold chains: FAIL: [get_full_name $launch_cell] has no CLK pin"
    }
    set launch [sta::pin_property $clock_pin arrival_min_rise]

    # Walk the path from the register output. A hold buffer's stage is its
    # delay with the wire into it, and the buffers next to the pin are those
    # after the last stage of another cell.
    set clock_to_output ""
    set chain 0.0
    set buffers {}
    set at_pin {}
    foreach point [$end points] {
      set point_pin [$point pin]
      set arrival [ps [$point arrival]]
      if {[get_property $point_pin direction] ne "output"} {
        continue
      }
      if {$clock_to_output eq ""} {
        set clock_to_output [expr {$arrival - $launch}]
        set stage_start $arrival
        continue
      }
      set owner [get_full_name [get_cells -of_objects $point_pin]]
      if {[is_hold_buffer $owner]} {
        set chain [expr {$chain + $arrival - $stage_start}]
        lappend buffers $owner
        lappend at_pin $owner
      } else {
        set at_pin {}
      }
      set stage_start $arrival
    }
    if {$clock_to_output eq ""} {
      error "hold chains: FAIL: no register output on the path into $macro/$pin_name"
    }

    # split the check into its terms
    set capture [ps [$end target_clk_arrival]]
    set required [ps [$end data_required_time]]
    set hold [ps [$end margin]]
    set crpr [ps [$end check_crpr]]
    set uncertainty [expr {$required - $capture - $hold - $crpr}]
    set slack [ps [$end slack]]
    set path [expr {[ps [$end data_arrival_time]] - $launch - $chain}]

    # distance from the launch register to the pin
    set box [[sta::sta_to_db_inst $launch_cell] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($units)}]

    lappend records [dict create macro $macro pin $pin_name class $class buffers $buffers at_pin $at_pin \
      launch $launch capture $capture required $required hold $hold uncertainty $uncertainty crpr $crpr \
      clock_to_output $clock_to_output path $path chain $chain slack $slack bare [expr {$slack - $chain}] \
      distance $distance lead [expr {$launch - $capture - $crpr}]]
    puts $pin_file [format $pin_format $macro $pin_name $class [llength $buffers] [llength $at_pin] \
      {*}[lmap value [list $launch $capture $required $hold $uncertainty $crpr $clock_to_output $path $chain \
        $slack [expr {$slack - $chain}]] {format %.1f $value}] \
      [get_full_name $launch_cell] [format %.1f $distance] [join $buffers ,]]
  }
}
close $pin_file
if {![llength $records]} {
  error "hold chains: FAIL: no SRAM input has a hold path"
}
puts "hold chains: traced [llength $records] SRAM inputs, $tied tied off"

# Name the term that makes a group's need, from the means of its chained
# pins. The need, the slack that the chain covers, splits into the skew from
# launch to capture and the requirement's excess over the path. Where the
# skew is larger, the clock that lies further from the registers' mean
# arrival names it. Otherwise a path of little more than the register's clock
# to output is a short path, and a longer one leaves it to the hold
# requirement. A group whose mean slack without the chain is positive needs
# no chain at FF on average.
proc need_term {group} {
  set chained [lmap record $group {expr {[llength [dict get $record buffers]] ? $record : [continue]}}]
  if {![llength $chained]} {
    return none
  }
  foreach key {launch capture required path clock_to_output bare} {
    set $key [mean [lmap record $chained {dict get $record $key}]]
  }
  if {$bare >= 0} {
    return "not at FF"
  }
  set skew [expr {$capture - $launch}]
  set excess [expr {$required - $capture - $path}]
  if {$skew >= $excess} {
    return [expr {$::register_early - $launch > $capture - $::register_late ? "early launch" : "late capture"}]
  }
  return [expr {$path - $clock_to_output < 10.0 ? "short path" : "hold requirement"}]
}

proc distinct {group key} {
  llength [lsort -unique [concat {*}[lmap record $group {dict get $record $key}]]]
}

set summary_format "%-36s %-12s %4s %7s %7s %6s %6s %7s %8s %7s %14s %8s %15s %6s %6s %10s  %s"
proc summary_row {name class group} {
  set values {}
  foreach key {launch capture required slack bare chain} {
    dict set values $key [lmap record $group {dict get $record $key}]
  }
  format $::summary_format $name $class [llength $group] \
    [llength [lmap record $group {expr {[llength [dict get $record buffers]] ? 1 : [continue]}}]] \
    [distinct $group buffers] [distinct $group at_pin] \
    [format %.1f [mean [dict get $values chain]]] \
    [format %.1f [mean [dict get $values launch]]] [format %.1f [tcl::mathfunc::min {*}[dict get $values launch]]] \
    [format %.1f [mean [dict get $values capture]]] [format %.1f [tcl::mathfunc::max {*}[dict get $values capture]]] \
    [format %.1f [mean [dict get $values required]]] [format %.1f [tcl::mathfunc::max {*}[dict get $values required]]] \
    [format %.1f [tcl::mathfunc::min {*}[dict get $values slack]]] \
    [format %.1f [mean [dict get $values bare]]] [format %.1f [tcl::mathfunc::min {*}[dict get $values bare]]] \
    [need_term $group]
}

# summarize by macro and class, by macro, by class and in all
set summary [open [file join $::env(REPORT_DIR) summary.txt] w]
puts $summary "# Hold buffer chains ahead of the SRAM inputs at FF, $layout_name ([file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)])"
puts $summary [format "# registers on clk: mean clock arrival %.1f ps early, %.1f ps late; %d inputs traced, %d tied off" \
  $register_early $register_late [llength $records] $tied]
puts $summary "# Pins with a chain; distinct hold buffers on their paths and next to the pins; the chain's mean delay; launch clock"
puts $summary "# arrival, mean and earliest; capture clock arrival, mean and latest; required time, mean and latest; worst slack;"
puts $summary "# slack without the chain (bare), mean and worst; the term that makes the need. Times in ps at FF."
puts $summary [format $summary_format macro class pins chained buffers at_pin chain launch earliest capture latest_capture required latest_required slack bare worst_bare need]
set classes [lsort -unique [lmap record $records {dict get $record class}]]
foreach macro $macros {
  set of_macro [lmap record $records {expr {[dict get $record macro] eq $macro ? $record : [continue]}}]
  foreach class $classes {
    set group [lmap record $of_macro {expr {[dict get $record class] eq $class ? $record : [continue]}}]
    if {[llength $group]} {
      puts $summary [summary_row $macro $class $group]
    }
  }
  puts $summary [summary_row $macro all $of_macro]
}
foreach class $classes {
  puts $summary [summary_row all $class [lmap record $records {expr {[dict get $record class] eq $class ? $record : [continue]}}]]
}
puts $summary [summary_row all all $records]
close $summary

# print the summary
set file [open [file join $::env(REPORT_DIR) summary.txt]]
foreach line [split [string trimright [read $file]] \n] {
  puts "hold chains: $line"
}
close $file
set every 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    incr every
  }
}
puts [format "hold chains: %d distinct hold buffers on the paths into %d SRAM inputs, %d of them next to the pins, of %d in the layout" \
  [distinct $records buffers] [llength $records] [distinct $records at_pin] $every]

# Lead of each SRAM clock over its own launch registers. An input's lead is
# its launch register's early clock arrival less the SRAM clock's late
# arrival plus the common path credit, and the SRAM's lead is its inputs'
# least. The credit is the crpr term of the required time with its sign
# turned.
set lead_file [open [file join $::env(REPORT_DIR) leads.txt] w]
puts $lead_file "# SRAM clock lead over the launch registers at FF, $layout_name ([file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)])"
puts $lead_file "# The least lead over the SRAM's inputs and the input that sets it, the SRAM clock's late arrival, the launch"
puts $lead_file "# registers' early arrival, earliest and latest, the common path credit of that input, and the worst slack"
puts $lead_file "# without the chain with its input. Times in ps at FF."
set lead_format "%-36s %7s %-11s %7s %8s %8s %7s %7s %-11s"
set lead_header [list macro lead input clock earliest latest credit bare bare_input]
if {$checked} {
  append lead_format " %7s %7s"
  lappend lead_header need margin
}
puts $lead_file [format $lead_format {*}$lead_header]
set short {}
foreach macro $macros {
  set leading ""
  set worst ""
  set launches {}
  foreach record $records {
    if {[dict get $record macro] ne $macro} {
      continue
    }
    lappend launches [dict get $record launch]
    if {$leading eq "" || [dict get $record lead] < [dict get $leading lead]} {
      set leading $record
    }
    if {$worst eq "" || [dict get $record bare] < [dict get $worst bare]} {
      set worst $record
    }
  }
  if {$leading eq ""} {
    error "sram lead: FAIL: $macro has no timed input"
  }
  set lead [dict get $leading lead]
  set values [list $macro [format %.1f $lead] [dict get $leading pin] [format %.1f [dict get $leading capture]] \
    [format %.1f [tcl::mathfunc::min {*}$launches]] [format %.1f [tcl::mathfunc::max {*}$launches]] \
    [format %.1f [expr {-[dict get $leading crpr]}]] [format %.1f [dict get $worst bare]] [dict get $worst pin]]
  if {$checked} {
    if {![dict exists $needs $macro]} {
      error "sram lead: FAIL: $::env(LEAD_PLAN_FILE) plans no need for $macro in level $::env(LEAD_LEVEL)"
    }
    set need [dict get $needs $macro]
    set margin [expr {$lead - $need}]
    lappend values [format %.1f $need] [format %.1f $margin]
    if {$margin < 0} {
      lappend short $macro
    }
  }
  puts $lead_file [format $lead_format {*}$values]
}
close $lead_file
if {$checked} {
  foreach macro [dict keys $needs] {
    if {$macro ni $macros} {
      error "sram lead: FAIL: $::env(LEAD_PLAN_FILE) plans $macro, which the layout does not hold"
    }
  }
}

# print the leads
set file [open [file join $::env(REPORT_DIR) leads.txt]]
foreach line [split [string trimright [read $file]] \n] {
  puts "sram lead: $line"
}
close $file
if {$checked && [llength $short]} {
  error "sram lead: FAIL: [llength $short] of [llength $macros] SRAMs lead their launch registers by less than the need of level $::env(LEAD_LEVEL) in $::env(LEAD_PLAN_FILE): [join $short {, }]"
}
if {$checked} {
  puts "sram lead: all [llength $macros] SRAMs lead their launch registers by at least the need of level $::env(LEAD_LEVEL) in $::env(LEAD_PLAN_FILE)"
}
