# Hand-off views in one library

foreach name {LEF_FILES VIEW_PREFIXES CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view library: $name is not set"
  }
}
set prefixes $::env(VIEW_PREFIXES)
set corners $::env(CORNERS)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "view library: FAIL $text"
}

# Fail on every warning or error that a reader printed
proc judge_messages {path messages} {
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "[file tail $path]: $line"
    }
  }
}

# Find each view set, named for its cell as PREFIX.lef and PREFIX_CORNER.lib
set names {}
foreach prefix $prefixes {
  lappend names [file tail $prefix]
  foreach path [concat $prefix.lef [lmap corner $corners {string cat ${prefix}_$corner.lib}]] {
    if {![file exists $path]} {
      error "view library: $path is missing"
    }
  }
}
if {[llength [lsort -unique $names]] != [llength $names]} {
  error "view library: view sets of one name among $names"
}

# read the kit's views
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set db [ord::get_db]

# Read each abstract, which must add its own macro alone
foreach prefix $prefixes name $names {
  set path $prefix.lef
  set libraries_before [llength [$db getLibs]]
  utl::teeStringBegin
  set failed [catch {read_lef $path} message]
  set messages [utl::teeStringEnd]
  if {$failed} {
    fail "[file tail $path] does not read: $message"
    continue
  }
  judge_messages $path $messages
  set added {}
  foreach library [lrange [$db getLibs] $libraries_before end] {
    foreach master [$library getMasters] {
      lappend added [$master getName]
    }
  }
  if {$added ne [list $name]} {
    fail "[file tail $path] adds macros {$added}, expected $name alone"
  } else {
    puts "view library: [file tail $path] adds macro $name"
  }
}

# Count each macro name over all LEF libraries
set counts {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    dict incr counts [$master getName]
  }
}
dict for {name count} $counts {
  if {$count > 1} {
    fail "macro $name is defined $count times"
  }
}
puts "view library: [dict size $counts] macro names in [llength [$db getLibs]] LEF libraries"

# Read each corner's timing models side by side
define_corners {*}$corners
foreach corner $corners {
  foreach prefix $prefixes {
    set path ${prefix}_$corner.lib
    sta::redirect_string_begin
    set failed [catch {read_liberty -corner $corner $path} message]
    set messages [sta::redirect_string_end]
    if {$failed} {
      fail "[file tail $path] does not read: $message"
      continue
    }
    judge_messages $path $messages
  }
  puts "view library: $corner read [join [lmap prefix $prefixes {file tail ${prefix}_$corner.lib}] { and }]"
}

# Every library name once, and each cell once a corner
set library_names [lmap library [get_libs -quiet *] {get_name $library}]
foreach name [lsort -unique $library_names] {
  set count [llength [lsearch -all -exact $library_names $name]]
  if {$count > 1} {
    fail "Liberty library $name is read $count times"
  }
}
foreach name $names {
  set count [llength [get_lib_cells -quiet */$name]]
  if {$count != [llength $corners]} {
    fail "Liberty cell $name is found $count times, expected once at each of $corners"
  } else {
    puts "view library: Liberty cell $name once at each of $corners"
  }
}

if {[llength $failures] > 0} {
  puts "view library: FAILED with [llength $failures] faults"
  exit 1
}
puts "view library: passed, [join $names { and }] apart in one library"
