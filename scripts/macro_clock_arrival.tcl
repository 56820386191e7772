# Macro clock pin arrival

foreach name {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE CORNER SRAM_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "macro clocks: $name is not set"
  }
}
foreach name {DEF_FILE SDC_FILE SPEF_FILE} {
  if {![file exists $::env($name)]} {
    error "macro clocks: $::env($name) is missing"
  }
}

# read the layout, its parasitics and the built tree
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# Find the SRAMs by class before the constraints, which count them too.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != $::env(SRAM_COUNT)} {
  error "macro clocks: FAIL: $::env(DEF_FILE) holds [llength $macros] SRAMs, $::env(SRAM_COUNT) expected"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
puts "macro clocks: read $::env(DEF_FILE) with $::env(SPEF_FILE) at $::env(CORNER)"

# print the late rising arrival at each SRAM clock pin
foreach macro $macros {
  sta::redirect_string_begin
  report_arrival -digits 3 [get_pins $macro/clk]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "macro clocks: FAIL: no rising clock arrival at $macro/clk"
  }
  puts [format "macro clocks: %s %s %.1f ps" $::env(CORNER) $macro $arrival]
}
