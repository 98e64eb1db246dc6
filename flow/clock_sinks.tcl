# Clock sinks and insertion delay

# Follow a clock net to its registers and macros
# With nets_only, it returns the net and the nets behind its clock gates instead.
proc clock_walk {net {nets_only 0}} {
    set found [expr {$nets_only ? [list $net] : {}}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set clock_gate [string match *dlclkp* [$master getName]]
        if {!$clock_gate && ([$master isSequential] || [$master isBlock])} {
            if {!$nets_only} {
                lappend found [string map {\\/ /} [$inst getName]]/[[$iterm getMTerm] getName]
            }
            continue
        }
        if {$nets_only && !$clock_gate} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [concat $found [clock_walk [$output getNet] $nets_only]]
            }
        }
    }
    return $found
}

# Mean, earliest and latest insertion of a list of clock pins
proc insertion {pins} {
    set times {}
    foreach pin $pins {
        lappend times [get_property [get_pins $pin] arrival_max_rise]
    }
    set sorted [lsort -real $times]
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted 0] [lindex $sorted end]]
}

# List the regional gates and their copies
# A region's gate may stand as several copies (u_cell, u_cell_1 and on). Each one is
# returned with its group name (fft, fft_1 and on) and its instance.
proc regional_gates {block} {
    set found {}
    foreach region {resampler fft magnitude estimator} {
        set names {}
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string match u_control/u_gate_$region/u_cell* $name]} {
                lappend names $name
            }
        }
        if {![llength $names]} {
            error "no gate for the $region region"
        }
        foreach name [lsort -dictionary $names] {
            lappend found [list $region[string range $name [string length u_control/u_gate_$region/u_cell] end] $name]
        }
    }
    return $found
}
