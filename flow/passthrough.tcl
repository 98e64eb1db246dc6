# DMA pass-through beside its pins

# Each group's registers and clock gates are fixed beside the pins that they serve,
# before global placement, so that every DMA port path is a register beside its pin
# and only the stage-to-stage paths cross the band. The gates between dma_rst_n and
# a group's registers stand beside those registers, so that the clear's long wire
# ends at the group. Members are found from the port list.
source flow/site_search.tcl
source flow/passthrough_groups.tcl

lassign [passthrough_groups] passthrough_members passthrough_ports
set die [$block getDieArea]
set core [$block getCoreArea]

# Join the clear's gates to the group of the registers that they feed
set clear_gates {west {} east {}}
foreach cell [get_fanout -from [get_ports dma_rst_n] -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $passthrough_ports $name]} continue
    set sides {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $pin} load] || ![llength $load]} continue
        set load [get_full_name $load]
        if {[dict exists $passthrough_ports $load]} {
            lappend sides [lindex [dict get $passthrough_ports $load] 0]
        }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] == 1} {
        dict lappend clear_gates $sides $name
    }
}

# Target height of a member: the mean of its pins, or of the members that it drives
proc port_height {names} {
    global block
    set heights {}
    foreach name $names {
        set box [[$block findBTerm $name] getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
}

collect_fixed_spans
set margin [ord::microns_to_dbu 2.0]
array set member_y {}
set passthrough_fixed 0
foreach side {west east} {
    set anchored {}
    set driving {}
    foreach name [dict get $passthrough_members $side] {
        set pins [lrange [dict get $passthrough_ports $name] 1 end]
        if {[llength $pins]} {
            lappend anchored [list $name [port_height $pins]]
        } else {
            lappend driving $name
        }
    }

    # Registers first, in order of height, then the gates at the mean of their loads
    set placed {}
    foreach entry [lsort -integer -index 1 $anchored] {
        lassign $entry name y
        lappend placed [list $name $y]
        set member_y($name) $y
    }
    foreach name [concat $driving [dict get $clear_gates $side]] {
        set heights {}
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
            if {[catch {get_cells -of_objects $pin} load] || ![llength $load]} continue
            set load [get_full_name $load]
            if {[info exists member_y($load)]} {
                lappend heights $member_y($load)
            }
        }
        if {![llength $heights]} {
            error "passthrough: $name drives no member of the $side group"
        }
        lappend placed [list $name [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
    }
    foreach entry $placed {
        lassign $entry name y
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        if {$side eq "west"} {
            set x [expr {[$core xMin] + $margin}]
        } else {
            set x [expr {[$core xMax] - $margin - $width}]
        }
        lassign [fix_near $inst $x $y [expr {[[$inst getMaster] getName] in $padded_masters}]] left bottom
        set box [$inst getBBox]
        set reach [expr {$side eq "west" ? [$box xMax] - [$die xMin] : [$die xMax] - [$box xMin]}]
        if {[ord::dbu_to_microns $reach] > $passthrough_edge_distance} {
            error [format "passthrough: %s lies %.1f um from the %s die edge, over %.1f um" $name \
                [ord::dbu_to_microns $reach] $side $passthrough_edge_distance]
        }
        incr passthrough_fixed
    }
    set reaches {}
    foreach entry $placed {
        set box [[$block findInst [lindex $entry 0]] getBBox]
        lappend reaches [expr {$side eq "west" ? [$box xMax] - [$die xMin] : [$die xMax] - [$box xMin]}]
    }
    puts [format "passthrough: %s group %d registers and gates, %d clear gates, within %.1f um of the %s die edge" \
        $side [llength [dict get $passthrough_members $side]] [llength [dict get $clear_gates $side]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}$reaches]] $side]
}
puts "passthrough: $passthrough_fixed cells fixed beside their pins"
