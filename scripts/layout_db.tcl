# Layout database from a DEF

foreach name {LEF_FILES DEF_FILE DB_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout db: $name is not set"
  }
}
if {![file exists $::env(DEF_FILE)]} {
  error "layout db: $::env(DEF_FILE) is missing"
}

# read the views and the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# write the database
file mkdir [file dirname $::env(DB_FILE)]
write_db $::env(DB_FILE)
puts "layout db: wrote $::env(DB_FILE) from $::env(DEF_FILE)"
