# Metal-only ECO 2: rewire the spares

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set start_dir $::env(ECO2_START)

# Load the released layout
load_stage $start_dir/6_final.odb
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]
puts "eco2: started from $start_dir/6_final.odb with $start_insts instances"

# Read the spare table
set table [open $::env(ECO2_SPARES)]
set header [split [gets $table] ,]
set rows {}
while {[gets $table line] >= 0} {
    if {$line eq ""} {
        continue
    }
    set row {}
    foreach key $header value [split $line ,] {
        dict set row $key $value
    }
    lappend rows $row
}
close $table
puts "eco2: [llength $rows] spares in the table"

set changed_nets [dict create]
proc mark_changed {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}

# Nets keep their wires and are cut at the pins that leave them
# A net routed anew would need a way into every pin on it, and some pins, such as
# spare flops' D pins, lie shut in by held clock wiring. The router then only adds
# the new pins' connections to the wire that is left.
set tie_cuts {}
proc pin_shapes {kind iterm} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set shapes {}
    foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [list $kind [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
                [[$box getTechLayer] getName] $x $y [$inst getOrient] [$master getWidth] [$master getHeight] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc cut_or_mark {iterm} {
    global tie_cuts
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    if {[$net getWire] ne "NULL"} {
        lappend tie_cuts {*}[pin_shapes cut $iterm]
    }
    mark_changed $net
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    return $net
}

# Free the used spares for editing
# Spares are kept dont_touch against the repairs of the layout flow.
foreach row $rows {
    set inst [$block findInst [dict get $row spare]]
    if {$inst eq "NULL"} {
        error "eco2: no spare [dict get $row spare]"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# Bind each gate's output net
# A spare flop keeps its Q net, which also feeds the next scan flop. A gate output
# was open and gets a new net named after its gate.
set patch_nets [dict create]
foreach row $rows {
    set inst [$block findInst [dict get $row spare]]
    if {$inst eq "NULL"} {
        error "eco2: no spare [dict get $row spare]"
    }
    if {![string match "*[dict get $row kind]" [[$inst getMaster] getName]]} {
        error "eco2: [dict get $row spare] is no [dict get $row kind]"
    }
    foreach field [dict get $row pins] {
        lassign [split $field =] pin name
        if {$pin ni {X Y Q}} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $iterm connect $net
        }
        dict set patch_nets $name $net
        mark_changed $net
    }
}

# Connect the inputs
# HI and LO are the spare module's own tie outputs.
foreach row $rows {
    set inst [$block findInst [dict get $row spare]]
    set module [dict get $row module]
    foreach field [dict get $row pins] {
        lassign [split $field =] pin name
        if {$pin in {X Y Q}} {
            continue
        }
        if {$name in {HI LO}} {
            set tie [find_net spare_${module}_[expr {$name eq "HI" ? "high" : "low"}]]
            if {[[$inst findITerm $pin] getNet] ne $tie} {
                error "eco2: [dict get $row spare]/$pin would join $name, which it was not tied to"
            }
            continue
        } elseif {[dict exists $patch_nets $name]} {
            set net [dict get $patch_nets $name]
        } else {
            set net [find_net $name]
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $net setDoNotTouch 0
        if {$old ne "NULL" && $old eq $net} {
            continue
        }
        cut_or_mark $iterm
        $iterm disconnect
        $iterm connect $net
        mark_changed $net
    }

    # Move the loads that the gate takes over
    foreach move [dict get $row moves] {
        lassign [split $move :] from load
        set pin [file tail $load]
        set load_inst [$block findInst [file dirname $load]]
        $load_inst setDoNotTouch 0
        set iterm [$load_inst findITerm $pin]
        if {[string map {\\ {}} [[$iterm getNet] getName]] ne $from} {
            error "eco2: $load is on [[$iterm getNet] getName], not on $from"
        }
        set output [lindex [lsearch -inline -regexp [dict get $row pins] {^[XYQ]=}] 0]
        set net [dict get $patch_nets [lindex [split $output =] 1]]
        cut_or_mark $iterm
        $iterm disconnect
        $iterm connect $net
        mark_changed $net
    }
}

# Check the rules of a rewired spare
# Neighbouring inputs of one gate must not share a net, since two contacts so close
# break mcon spacing.
foreach row $rows {
    set inst [$block findInst [dict get $row spare]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    if {[llength [lsort -unique $nets]] < [llength $nets] && [dict get $row kind] ni {sdfrtp_1}} {
        error "eco2: [dict get $row spare] has two inputs on one net: $nets"
    }
}

set wired 0
foreach name [dict keys $changed_nets] {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        incr wired
    }
}
puts "eco2: [dict size $changed_nets] nets changed, $wired of them with wires"
if {[llength [$block getInsts]] != $start_insts} {
    error "eco2: the instance count changed"
}

# Save the patched layout for the routing session
set tie_nets [lsort -unique [lmap cut $tie_cuts {lindex $cut 1}]]
foreach name $tie_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend tie_cuts {*}[pin_shapes keep $iterm]
    }
}
set list [open $results_dir/eco2_tie_cuts.txt w]
foreach cut $tie_cuts {
    puts $list [join $cut " "]
}
close $list
puts "eco2: [llength $tie_nets] nets cut at the pins that leave them"
set list [open $results_dir/eco2_changed_nets.txt w]
puts $list [join [lsort [dict keys $changed_nets]] \n]
close $list
write_db $results_dir/eco2_1_patched.odb
write_def $results_dir/eco2_1_patched.def
