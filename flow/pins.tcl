# Pin placement

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Sort the ports by side
set assigned {}
foreach side {west east north south} {
    set names {}
    foreach pattern [set ${side}_pins] {
        foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
            if {[string match $pattern $bterm] && ![dict exists $assigned $bterm]} {
                dict set assigned $bterm $side
                lappend names $bterm
            }
        }
    }
    set side_names($side) $names
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $assigned $name] && $name ni {core_clk}} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            error "pin $name has no side"
        }
    }
}

# Find the free spans
# Side pins sit between the north and south rows, the APB pins over the channel
# left for them in the north row, and the south pins around the root channel.
proc row_gap {boxes row x} {
    set left ""
    foreach box [lsort -real -index 0 [lmap {name box} $boxes {
        if {[lindex $box 0] ne $row} continue
        lrange $box 1 end
    }]] {
        if {$left ne "" && $x > $left && $x < [lindex $box 0]} {
            return [list $left [lindex $box 0]]
        }
        set left [lindex $box 2]
    }
    error "no $row channel around x $x"
}
set south_top [tcl::mathfunc::max {*}[lmap {name box} $macro_boxes {
    expr {[lindex $box 0] eq "south" ? [lindex $box 4] : 0}
}]]
set north_bottom [tcl::mathfunc::min {*}[lmap {name box} $macro_boxes {
    expr {[lindex $box 0] eq "north" ? [lindex $box 2] : 1e9}
}]]
set side_span [list [expr {$south_top + $macro_channel}] [expr {$north_bottom - $macro_channel}]]
set apb_centre [expr {$core_x + ([lindex $apb_pin_span 0] + [lindex $apb_pin_span 1]) / 2.0 * $scale_x}]
set north_span [row_gap $macro_boxes north $apb_centre]
set clock_x [expr {round($die_width / 2.0 / 0.46) * 0.46 + 0.23}]
set south_span [row_gap $macro_boxes south $clock_x]

# Place the clock root
place_pin -pin_name core_clk -layer $top_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Spread each side
foreach side {west east north south} {
    set names $side_names($side)
    set count [llength $names]
    switch $side {
        west - east {
            lassign $side_span low high
            set layer $side_pin_layer
        }
        north {
            lassign $north_span low high
            set layer $top_pin_layer
        }
        south {
            lassign $south_span low high
            set layer $top_pin_layer
        }
    }
    set low [expr {$low + 10.0}]
    set high [expr {$high - 10.0}]
    if {$side eq "south"} {
        set half [expr {$count / 2}]
        set spans [list [list $low [expr {$clock_x - 5.0}] [lrange $names 0 [expr {$half - 1}]]] \
                        [list [expr {$clock_x + 5.0}] $high [lrange $names $half end]]]
    } else {
        set spans [list [list $low $high $names]]
    }
    foreach span $spans {
        lassign $span first last members
        set step [expr {($last - $first) / max([llength $members], 1)}]
        set index 0
        foreach name $members {
            set along [expr {$first + ($index + 0.5) * $step}]
            switch $side {
                west  { set location [list 0 $along] }
                east  { set location [list $die_width $along] }
                north { set location [list $along $die_height] }
                south { set location [list $along 0] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            incr index
        }
    }
    puts [format "pins %-5s %4d on %s from %8.2f to %8.2f" $side $count $layer $low $high]
}
