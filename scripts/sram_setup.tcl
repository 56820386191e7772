# Setup around the SRAMs at SS

source [file join [file dirname [info script]] timed_layout.tcl]
require_inputs "sram setup" {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE SRAM_COUNT REPORT_DIR}
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES)] {
  if {![file exists $path]} {
    error "sram setup: $path is missing"
  }
}
set layout_name [file tail $::env(DEF_FILE)]
if {[info exists ::env(LAYOUT_NAME)] && $::env(LAYOUT_NAME) ne ""} {
  set layout_name $::env(LAYOUT_NAME)
}

# Load the slow corner alone. The SRAMs' typical view stands in for it.
foreach lib $::env(LIB_FILES) {
  if {![string match *_SS_* [file tail $lib]] && ![string match fakeram* [file tail $lib]]} {
    error "sram setup: $lib is not a slow corner library"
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
  error "sram setup: FAIL: $::env(DEF_FILE) holds [llength $macros] SRAMs, $::env(SRAM_COUNT) expected"
}

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
puts "sram setup: $layout_name, read $::env(DEF_FILE) with $::env(SPEF_FILE) at SS, [llength $macros] SRAMs"

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Return the worst setup slack over paths through or into the pins, or the
# empty string where none of them is timed.
proc worst_setup {option pins} {
  set ends [find_timing_paths -path_delay max $option $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  ps [[lindex $ends 0] slack]
}

# Find the clock gate that drives an SRAM's clock pin through buffers.
proc clock_gate {macro} {
  set net [[[ord::get_db_block] findInst $macro] findITerm clk]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      return [$driver getName]
    }
    if {![string match BUF* [$master getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "sram setup: FAIL: no clock gate drives $macro/clk through buffers"
}

# mean clock arrival of the registers, early and late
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
  error "sram setup: FAIL: no register on clk"
}
set register_early [mean $early]
set register_late [mean $late]
puts [format "sram setup: %d registers on clk, mean clock arrival %.1f ps early, %.1f ps late" \
  [llength $early] $register_early $register_late]

# worst setup slack into each class of input, into the gate's enable and from the read data
set classes {address addr_in* write_data wd_in* write_mask w_mask_in* write_enable we_in chip_select ce_in}
file mkdir $::env(REPORT_DIR)
set report [open [file join $::env(REPORT_DIR) setup.txt] w]
puts $report "# Setup at SS around each SRAM, $layout_name ([file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)])"
puts $report [format "# registers on clk: mean clock arrival %.1f ps early, %.1f ps late" $register_early $register_late]
puts $report "# The SRAM clock's arrival, early and late, the worst setup slack into each class of input (none where the"
puts $report "# SRAM has no such pin on a net, tied where no pin of the class is timed), into the enable of the clock gate that"
puts $report "# drives the SRAM's clock, and from the SRAM's read data into registers. Times in ps at SS."
set row_format "%-36s %7s %7s %8s %10s %10s %12s %11s %7s %6s  %s"
puts $report [format $row_format macro early late address write_data write_mask write_enable chip_select enable read gate]
foreach macro $macros {
  set clock_pin [get_pins $macro/clk]
  set values [list $macro [format %.1f [sta::pin_property $clock_pin arrival_min_rise]] \
    [format %.1f [sta::pin_property $clock_pin arrival_max_rise]]]
  foreach {class pattern} $classes {
    set pins {}
    foreach pin [get_pins -quiet $macro/$pattern] {
      if {[get_property $pin net] ne ""} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      lappend values none
      continue
    }
    set slack [worst_setup -to $pins]
    lappend values [expr {$slack eq "" ? "tied" : [format %.1f $slack]}]
  }

  set gate [clock_gate $macro]
  set enable [get_pins -quiet $gate/ENA]
  if {$enable eq ""} {
    error "sram setup: FAIL: clock gate $gate has no ENA pin"
  }
  set slack [worst_setup -to $enable]
  if {$slack eq ""} {
    error "sram setup: FAIL: no setup path into $gate/ENA"
  }
  lappend values [format %.1f $slack]

  set slack [worst_setup -through [get_pins $macro/rd_out*]]
  if {$slack eq ""} {
    error "sram setup: FAIL: no setup path from $macro/rd_out"
  }
  lappend values [format %.1f $slack] $gate
  puts $report [format $row_format {*}$values]
}
close $report

# print the report
set file [open [file join $::env(REPORT_DIR) setup.txt]]
foreach line [split [string trimright [read $file]] \n] {
  puts "sram setup: $line"
}
close $file
