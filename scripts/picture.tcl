# Layout picture

foreach name {DEF_FILE LEF_FILES PICTURE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: $name is not set"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros, pins and signal wires, without the power grid and fill
set display_options {}
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/Fill cell" false
  "Instances/Physical/Welltap" false
  "Misc/Scale bar" true
} {
  lappend display_options -display_option [list $control $visible]
}

set width 640
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set picture [file normalize $::env(PICTURE_FILE)]
file mkdir [file dirname $picture]
file delete $picture

# Mark each spare cell with a dot, since the cells are a few pixels at most:
# white while every input is on its tie net, yellow once an ECO has used it
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set markers {}
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set color white
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match spare_*_tie_lo [$net getName]]} {
        set color yellow
      }
    }
  }
  if {$color eq "yellow"} {
    incr used
  }
  set box [$inst getBBox]
  lappend markers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $color]
}
puts "picture: [llength $markers] spare cells marked, $used of them in use"

# Draw in the layout viewer, because labels exist only there; it closes again
# once the image is saved.
proc draw_picture {} {
  # draw the used spares last, on top of the free ones beside them
  foreach marker [lsort -index 2 -increasing $::markers] {
    lassign $marker x y color
    add_label -position [list $x $y] -anchor center -color $color -size 7 "\u25cf"
  }
  save_image -width $::width {*}$::display_options $::picture
}
gui::show draw_picture false
if {![file exists $picture] || [file size $picture] == 0} {
  error "picture: no image written to $picture"
}
puts "picture: wrote $picture"
