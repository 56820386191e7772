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
save_image -width $width {*}$display_options $picture
if {![file exists $picture] || [file size $picture] == 0} {
  error "picture: no image written to $picture"
}
puts "picture: wrote $picture"
