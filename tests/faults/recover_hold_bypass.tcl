# Recovery fault: dose_ready past its hold buffers

source [file dirname [info script]]/../../flow/load.tcl

if {![info exists ::env(FAULT_DB)] || $::env(FAULT_DB) eq ""} {
    error "fault: FAULT_DB is not set"
}
set sink {u_flow_ctrl.ready_q$_DFF_P_}
set pin_name D

set ::clock_tree_built 1
open_stage eco
set block [ord::get_db_block]

# Walk back from the data pin through the buffers and inverters that drive
# it, as far as the launch register.
set pin [[$block findInst $sink] findITerm $pin_name]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "fault: $sink/$pin_name is missing or open"
}
set loads [list $pin]
set cells {}
while {1} {
    set driver ""
    foreach iterm [[[lindex $loads end] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
    }
    lappend cells $driver
    lappend loads [$driver findITerm A]
}

# Find the longest run of buffers along the walk. The load pin after it
# moves onto the net ahead of it, so the data keeps its sense and the
# buffers are left without that load.
set best {}
set run {}
foreach cell $cells {
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        lappend run $cell
        if {[llength $run] > [llength $best]} {
            set best $run
        }
    } else {
        set run {}
    }
}
if {[llength $best] == 0} {
    error "fault: no buffer drives $sink/$pin_name"
}
set load [lindex $loads [lsearch -exact $cells [lindex $best 0]]]
set old_net [$load getNet]
set net [[[lindex $best end] findITerm A] getNet]
puts "fault: [[$load getInst] getName]/[[$load getMTerm] getName] moves from [$old_net getName] to [$net getName], past [llength $best] buffers: [join [lmap cell $best {$cell getName}] {, }]"

# move the pin and route both nets again
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
$load disconnect
$load connect $net
foreach touched [list $old_net $net] {
    if {[$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
    }
}
global_route -end_incremental
file mkdir [file dirname $::env(FAULT_DB)]
set drc_report [file rootname $::env(FAULT_DB)].drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[count_violations $drc_report] > 0} {
    error "fault: the bypass left routing violations in $drc_report"
}

write_db $::env(FAULT_DB)
puts "fault: wrote $::env(FAULT_DB)"
