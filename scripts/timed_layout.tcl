# Timed layout for the reports

# Stop unless every named variable is set and the layout's files exist.
proc require_inputs {report names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$report: $name is not set"
    }
  }
  foreach name [lsearch -all -inline $names *_FILE] {
    if {![file exists $::env($name)]} {
      error "$report: $::env($name) is missing"
    }
  }
}

# Read the kit's views and the cell libraries.
proc read_libraries {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read the layout, its parasitics and its constraints. The constraints
# propagate the clocks and take the port budgets from the tree's mean arrival
# only when they see the flag. That arrival needs the parasitics, so they are
# read first, and read again after the constraints because a port load set
# after them is timed wrongly until then.
proc read_timed_layout {} {
  read_libraries
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
}
