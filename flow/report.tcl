# Final reports and hand-off files

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
open_stage $final_source
set block [ord::get_db_block]
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $final_dir $report_dir

# Write the hand-off netlist and layout ahead of extraction, which drops the
# router's patches.
write_verilog $final_dir/$design.v
write_def $final_dir/$design.def
write_db $final_dir/$design.odb
file copy -force $func_sdc $final_dir/$design.sdc

# extract and time both corners
set_routing_layers -signal $signal_layers -clock $clock_layers
time_extracted $final_dir/$design.slow.spef
file copy -force $final_dir/$design.slow.spef $final_dir/$design.fast.spef
report_stage final
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -format end > $report_dir/hold_ends.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_power -corner slow > $report_dir/power.rpt

# Count cells, SLVT share and utilization.
set cells 0
set cell_area 0.0
set slvt 0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE}} {
        continue
    }
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set summary [open $report_dir/summary.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.1f\ncore_area_um2 %.1f\nslvt_share_pct %.1f" \
    $cells $cell_area $core_area [expr {100.0 * $slvt / $cells}]]
close $summary
puts [format "report: %d cells, %.1f um2 in %.1f um2 of core, %.1f%% SLVT" \
    $cells $cell_area $core_area [expr {100.0 * $slvt / $cells}]]
