# Flow macro reports on a saved stage

source [file join [file dirname [info script]] .. flow load.tcl]
foreach name {STAGE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow macro reports: $name is not set"
  }
}
set stage $::env(STAGE)
puts "flow macro reports: $::env(REPORT) of the $stage database in $build_dir"

# The macro clock report runs on the database as saved, before any
# constraints are read, so that only its own SRAM count can stop it there.
switch $::env(REPORT) {
  clocks {
    read_corners
    read_db [stage_file $stage odb]
    set block [ord::get_db_block]
    report_macro_clocks $stage
  }
  slews {
    check_typical_macro_slews $stage placement
  }
  default {
    error "flow macro reports: REPORT is $::env(REPORT), not clocks or slews"
  }
}
puts "flow macro reports: done"
