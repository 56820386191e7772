# Spare cell insertion

# Read the plan: one module a line, with its region, point and cells
proc read_spare_plan {path} {
    set modules {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] < 5 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
            close $channel
            error "spares: cannot read '$line' in $path"
        }
        set cells {}
        foreach entry [lrange $line 4 end] {
            if {![regexp {^([A-Z0-9]+):([0-9]+)$} $entry -> kind count]} {
                close $channel
                error "spares: cannot read '$entry' in $path"
            }
            dict set cells $kind $count
        }
        lappend modules [list [lindex $line 0] [lindex $line 1] [lindex $line 2] [lindex $line 3] $cells]
    }
    close $channel
    if {[llength $modules] == 0} {
        error "spares: $path holds no module"
    }
    return $modules
}

proc spare_master {kind region} {
    if {![dict exists $::spare_masters $kind] || ![dict exists $::spare_flavors $region]} {
        error "spares: no master for $kind in region $region"
    }
    set name [dict get $::spare_masters $kind]_ASAP7_75t_[dict get $::spare_flavors $region]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: $name is not in the libraries"
    }
    return $master
}

# Create the spares at their points with every input on a tie cell, then
# legalize them alone, with every other cell locked in its place.
proc insert_spares {plan} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set spares {}
    set created 0
    foreach module [read_spare_plan $plan] {
        lassign $module name region x y cells
        set origin [list [expr {round($x * $units)}] [expr {round($y * $units)}]]

        # tie cell and its net
        set tie [odb::dbInst_create $block [spare_master TIE $region] spare_${name}_tie]
        set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
        [$tie findITerm L] connect $tie_net
        set module_insts [list $tie]

        # spares with their inputs, the flop's clock too, tied low
        dict for {kind count} $cells {
            set master [spare_master $kind $region]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master spare_${name}_[string tolower $kind]_$index]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
                lappend module_insts $inst
                incr created
            }
        }
        foreach inst $module_insts {
            $inst setOrigin {*}$origin
            $inst setPlacementStatus PLACED
        }
        lappend spares {*}$module_insts
    }

    # Lock the placed design around the legalization of the spares
    set statuses {}
    set spare_names {}
    foreach inst $spares {
        dict set spare_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $spare_names [$inst getName]]} {
            continue
        }
        dict set statuses [$inst getName] [list [$inst getPlacementStatus] [$inst getOrigin] [$inst getOrient]]
        if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved {}
    dict for {name state} $statuses {
        set inst [$block findInst $name]
        lassign $state status origin orient
        $inst setPlacementStatus $status
        if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "spares: [llength $moved] placed cells moved, such as [lrange $moved 0 2]"
    }

    # Hold the combinational spares and ties; flops stay free for the tree builder
    set held 0
    foreach inst $spares {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spares: [llength $spares] cells inserted, $created spares and [expr {[llength $spares] - $created}] tie cells, $held held, [dict size $statuses] placed cells kept in place"
    return $spares
}
