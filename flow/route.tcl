# Routing

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
open_stage cts
tighten_ports
set block [ord::get_db_block]
file mkdir $build_dir/route

# signals on M2 to M7 above the M1 pins, clocks from M4
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route
global_route -congestion_report_file $build_dir/route/congestion.rpt

# repair on the routed estimate and route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
report_stage route
report_macro_clocks route

# fill the rows ahead of detailed routing
filler_placement $filler_cells
global_connect
check_placement -verbose

# detailed route
set drc_report $build_dir/route/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_antennas
count_violations $drc_report

save_stage route

check_typical_macro_slews route extraction
