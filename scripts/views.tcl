# Hand-off views

foreach name {SETTINGS_FILE DEF_FILE SDC_FILE SPEF_FILE VIEW VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
foreach name {DEF_FILE SDC_FILE SPEF_FILE} {
  if {![file exists $::env($name)]} {
    error "views: $::env($name) is missing"
  }
}
source $::env(SETTINGS_FILE)
set view $::env(VIEW)
set out $::env(VIEWS_DIR)
file mkdir $out
if {$view ni {common SS TT FF}} {
  error "views: VIEW is $view, not common, SS, TT or FF"
}

# Read one corner only, since a second corner leaks into the model's arcs
set corner [expr {$view eq "common" ? "SS" : $view}]
foreach vt $vt_flavors {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      error "views: no $group $vt library at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $macro_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF_FILE)

# Constrain the timing models without the ports' driving cells.
# A driving cell on the clock port would count into every arc of the model.
set ::clock_tree_built 1
if {$view eq "common"} {
  read_sdc $::env(SDC_FILE)
} else {
  set source [open $::env(SDC_FILE)]
  set lines [split [read $source] "\n"]
  close $source
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  set dropped [expr {[llength $lines] - [llength $kept]}]
  if {$dropped == 0} {
    error "views: $::env(SDC_FILE) has no set_driving_cell line to leave out"
  }
  set stripped [file join $out $design.$view.sdc]
  set sink [open $stripped w]
  puts $sink [join $kept "\n"]
  close $sink
  puts "views: $dropped set_driving_cell lines left out in $stripped"
  read_sdc $stripped
}
read_spef $::env(SPEF_FILE)

# Write the corner's timing model, or the views that hold for every corner
if {$view eq "common"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
  write_sdc $out/$design.sdc
  file copy -force $::env(SPEF_FILE) $out/$design.spef
  foreach file [list $design.lef $design.v $design.sdc $design.spef] {
    puts "views: wrote $out/$file"
  }
} else {
  write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
  puts "views: wrote $out/${design}_$view.lib"
}
