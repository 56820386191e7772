# Utilization and SLVT share

foreach name {DEF_FILE LEF_FILES SLVT_MAX_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "utilization: $name is not set"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {![file exists $::env(DEF_FILE)]} {
  error "utilization: $::env(DEF_FILE) is missing"
}
read_def $::env(DEF_FILE)
puts "utilization: read $::env(DEF_FILE)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "utilization: the DEF has no core area"
}

# Sum the areas by kind
array set area {cell 0.0 tap 0.0 macro 0.0 fill 0.0}
array set count {cell 0 tap 0 macro 0 fill 0 R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set kind tap
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cell
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      incr count($vt)
    } else {
      lappend unknown $name
    }
  }
  set area($kind) [expr {$area($kind) + $size}]
  incr count($kind)
}

# Report the figures
set used [expr {$area(cell) + $area(tap) + $area(macro)}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: core %.1f um2" $core_area]
foreach kind {cell tap macro fill} {
  puts [format "utilization: %-6s %7d instances, %9.1f um2" $kind $count($kind) $area($kind)]
}
puts [format "utilization: %.1f%% (cells, taps and macros over the core)" $utilization]

set failures {}
if {$count(cell) == 0} {
  lappend failures "the DEF has no standard cells"
} else {
  foreach vt {R L SL} {
    puts [format "utilization: %-2s %7d cells, %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $count(cell)}]]
  }
  set slvt_share [expr {100.0 * $count(SL) / $count(cell)}]
  if {$slvt_share > $::env(SLVT_MAX_PCT)} {
    lappend failures [format "SLVT share %.1f%% is over %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
  }
}
if {[llength $unknown] > 0} {
  lappend failures "[llength $unknown] cells have no known threshold voltage, such as [lindex $unknown 0]"
}
foreach bound {UTIL_MIN_PCT UTIL_MAX_PCT} compare {< >} {
  if {[info exists ::env($bound)] && $::env($bound) ne "" && [expr "$utilization $compare $::env($bound)"]} {
    lappend failures [format "utilization %.1f%% is beyond %s%%" $utilization $::env($bound)]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "utilization: FAIL: $failure"
  }
  exit 1
}
puts "utilization: pass"
