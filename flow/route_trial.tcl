# Global route trial

source [file dirname [info script]]/load.tcl

# Route the clock tree stage's database globally, as the routing stage
# starts, to judge a floorplan before detailed routing. Nothing is saved.
set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]
set out $build_dir/route_trial
file mkdir $out

# route globally with the routing stage's layers and adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# time the routed estimate
estimate_parasitics -global_routing
report_stage route_trial

# count the overflowing global cells
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set file [open $out/congestion.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr overflow
        }
    }
    close $file
}
puts "route_trial: $overflow global cells over capacity"
