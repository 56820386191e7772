# Macro clock pin arrival

foreach name {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE CORNER} {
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
puts "macro clocks: read $::env(DEF_FILE) with $::env(SPEF_FILE) at $::env(CORNER)"

# print the late rising arrival at each SRAM clock pin
set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
if {![llength $macros]} {
  error "macro clocks: FAIL: $::env(DEF_FILE) holds no fakeram_256x64"
}
foreach macro $macros {
  sta::redirect_string_begin
  report_arrival -digits 3 [get_pins $macro/clk]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "macro clocks: FAIL: no rising clock arrival at $macro/clk"
  }
  puts [format "macro clocks: %s %s %.1f ps" $::env(CORNER) $macro $arrival]
}
