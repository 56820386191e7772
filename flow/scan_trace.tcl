# Scan and clock net tracing

# Trace a net back through buffers, inverters and clock gates to its input
# port: the port's name, or an empty name where another cell drives it, and
# the number of inversions modulo two.
proc scan_net_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $inverted]
        }
        set master [$driver getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(INV|CKINV|BUF|HB)} [$master getName]]} {
            set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}]
            set net [[$driver findITerm A] getNet]
        } else {
            return [list "" $inverted]
        }
        if {$net eq "NULL"} {
            return [list "" $inverted]
        }
    }
    return [list "" $inverted]
}

# Follow a net through buffers and inverters to the SI pins and output ports
# that it reaches, each with its inversion.
proc scan_successors {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm $inverted]
            } elseif {[regexp {^(INV|CKINV|BUF|HB)} $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]
            }
        }
    }
    return $found
}
