# Core clock trunk

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/clock_sinks.tcl
load_stage $results_dir/3_place.odb
estimate_with_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Measure the core
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Collect macro keep-outs
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
        [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
}

# Collect fixed cells by row
# Taps are fixed, so a trunk cell has to find a gap between them before it is fixed itself.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set fixed_spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend fixed_spans([expr {[$box yMin] / $row_height}]) [list [$box xMin] [$box xMax]]
}

# Find a free site near a point
proc legal_spot {x y width} {
    global block dbu site_width row_height fixed_spans
    set want_x [expr {round($x * $dbu)}]
    set want_y [expr {round($y * $dbu)}]
    set width [expr {int(ceil($width / double($site_width))) * $site_width}]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {max(0, max([$box xMin] - $want_x, $want_x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $want_y, $want_y - [$box yMax] + 1))}]
        if {$dy <= 4 * $row_height && $dx <= 50 * $site_width} {
            lappend candidates [list [expr {$dx + $dy}] $row]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set key [expr {[$box yMin] / $row_height}]
        set clamped [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
        set base [expr {[$box xMin] + (($clamped - [$box xMin]) / $site_width) * $site_width}]
        set spans [expr {[info exists fixed_spans($key)] ? $fixed_spans($key) : {}}]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$base + $sign * $step * $site_width}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set clear 1
                foreach span $spans {
                    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    lappend fixed_spans($key) [list $left $right]
                    return [list $left [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    error "no free site for a trunk cell near ($x, $y)"
}

proc place_fixed {name x y} {
    global block
    set inst [$block findInst $name]
    lassign [legal_spot $x $y [[$inst getMaster] getWidth]] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
}

proc add_buffer {name cell x y input} {
    make_instance $name $cell
    make_net $name
    connect_pin $input $name/A
    connect_pin $name $name/X
    place_fixed $name $x $y
    return $name
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Locate the root channel and the trunk line
# The line runs 620 um up the reference core of 1,995 um, below the macro islands.
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {$core_bottom + 620.0 / [lindex $plan_core 1] * ($core_top - $core_bottom)}]
puts "trunk: root channel at x $root_x um, trunk line at y [format %.1f $trunk_y] um"

# Place each gate at its region's edge
# A region that straddles the root channel gets its gate at the median of its clock pins,
# which keeps the deepest tree short; any other one at the edge of its middle 80% of
# clock pins that faces the channel.
set regions {resampler fft magnitude estimator}
foreach region $regions {
    set gate [$block findInst u_control/u_gate_$region/u_cell]
    set xs {}
    foreach pin [clock_walk [[$gate findITerm GCLK] getNet]] {
        set box [[$block findInst [string map {\\ {}} [file dirname $pin]]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set near [percentile $xs 0.1]
    set far [percentile $xs 0.9]
    set gate_x($region) [expr {min(max($root_x, $near), $far)}]
    if {$gate_x($region) == $root_x} {
        set gate_x($region) [percentile $xs 0.5]
    }
    set gate_y($region) $trunk_y
    puts [format "trunk: region %-10s %5d clock pins, x %6.0f to %6.0f, gate at x %6.0f" \
        $region [llength $xs] $near $far $gate_x($region)]
}

# Group clock pins by location
# Plain k-means, seeded from the mean and then from the pin farthest from every seed so
# far, so that the groups repeat from run to run.
proc pin_groups {pins count} {
    global block dbu
    set points {}
    foreach pin $pins {
        set box [[$block findInst [string map {\\ {}} [file dirname $pin]]] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centres [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
    while {[llength $centres] < $count} {
        set farthest {}
        set reach -1.0
        foreach point $points {
            lassign $point x y
            set nearest 1e12
            foreach centre $centres {
                set nearest [expr {min($nearest, ($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2)}]
            }
            if {$nearest > $reach} {
                set reach $nearest
                set farthest [list $x $y]
            }
        }
        lappend centres $farthest
    }
    for {set round 0} {$round < 30} {incr round} {
        array unset member
        for {set index 0} {$index < $count} {incr index} {
            set member($index) {}
        }
        foreach point $points {
            lassign $point x y
            set best 0
            set nearest 1e12
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
            }
            lappend member($best) $point
        }
        set centres {}
        for {set index 0} {$index < $count} {incr index} {
            set group $member($index)
            set sum_x 0.0
            set sum_y 0.0
            foreach point $group {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        lappend groups [list [lindex $centres $index] [lmap point $member($index) {lindex $point 2}]]
    }
    return $groups
}

# Move a point out of the macro keep-outs
proc clear_of_keepouts {x y} {
    global keepouts
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - 4.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 4.0}] $y] \
                [list [expr {$y - $y0}] $x [expr {$y0 - 4.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 4.0}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] shift x y
        }
    }
    return [list $x $y]
}

# Copy the FFT gate
# The FFT region holds 6,234 clock pins over the whole core height. One tree below one
# gate took six inverter levels and 1.83 ns at ss, against 1.46 ns below the smaller
# regions' gates, and set the block's insertion delay. Each copy takes the clock pins
# nearest to it and sits at their centre, fed from the trunk by its own branch. Four
# copies give groups of 1,156 to 1,825 pins, about the resampler region's size. Every
# copy shares the original's enable and test enable, so its gated clock is the same
# function. The copies are made in the database under escaped names like the
# original's, since make_instance reads the slashes as hierarchy. The settings give
# the regions that are copied and the number of copies of each.
foreach {copied copies} $gate_copies {
    set original u_control/u_gate_$copied/u_cell
    set gate_pins [clock_walk [[[$block findInst $original] findITerm GCLK] getNet]]
    set enable_net [get_full_name [get_nets -of_objects [get_pins $original/GATE]]]
    set test_net [get_full_name [get_nets -of_objects [get_pins $original/SCE]]]
    set gated_net [get_full_name [get_nets -of_objects [get_pins $original/GCLK]]]
    set index 0
    foreach group [pin_groups $gate_pins $copies] {
        lassign $group centre pins
        if {$index == 0} {
            set label $copied
            set name $original
        } else {
            set label ${copied}_$index
            set name ${original}_$index
            odb::dbInst_create $block [[$block findInst $original] getMaster] [string map {/ \\/} $name]
            connect_pin $enable_net $name/GATE
            connect_pin $test_net $name/SCE
            make_net clock_gate_$label
            connect_pin clock_gate_$label $name/GCLK
            foreach pin $pins {
                disconnect_pin $gated_net [get_pins $pin]
                connect_pin clock_gate_$label [get_pins $pin]
            }
            lappend regions $label
        }
        set gate_name($label) $name
        lassign [clear_of_keepouts {*}$centre] gate_x($label) gate_y($label)
        puts [format "trunk: gate %-10s %5d clock pins, centre at (%6.0f, %6.0f)" $label [llength $pins] $gate_x($label) $gate_y($label)]
        incr index
    }
}
foreach region {resampler fft magnitude estimator} {
    if {![info exists gate_name($region)]} {
        set gate_name($region) u_control/u_gate_$region/u_cell
    }
}

# Build the north run
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_step 1000.0
set clock_pin_loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
foreach pin $clock_pin_loads {
    disconnect_pin core_clk $pin
}
set node [add_buffer clock_trunk_root $trunk_cell $root_x [expr {$core_bottom + 2.0}] core_clk]
set rise [expr {$trunk_y - $core_bottom}]
set hops [expr {int(ceil($rise / $trunk_step))}]
for {set hop 1} {$hop < $hops} {incr hop} {
    set node [add_buffer clock_trunk_north_$hop $trunk_cell $root_x [expr {$core_bottom + $rise * $hop / $hops}] $node]
}
set junction(west) [add_buffer clock_trunk_junction_west $trunk_cell [expr {$root_x - 12.0}] $trunk_y $node]
set junction(east) [add_buffer clock_trunk_junction_east $trunk_cell [expr {$root_x + 12.0}] $trunk_y $node]
set junction(middle) [add_buffer clock_trunk_junction_middle $trunk_cell $root_x [expr {$trunk_y + 3.0}] $node]

# Build the west and east runs
array set gate_net {}
foreach region $regions {
    if {abs($gate_x($region) - $root_x) <= 30.0} {
        set gate_net($region) $junction(middle)
    }
}
foreach side {west east} {
    set sign [expr {$side eq "west" ? -1 : 1}]
    set reach 0.0
    foreach region $regions {
        set offset [expr {$sign * ($gate_x($region) - $root_x)}]
        if {$offset > $reach} {
            set reach $offset
        }
    }
    set nodes [list [list 0.0 $junction($side)]]
    set node $junction($side)
    set hops [expr {int(ceil($reach / $trunk_step))}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set offset [expr {$reach * $hop / $hops}]
        set node [add_buffer clock_trunk_${side}_$hop $trunk_cell [expr {$root_x + $sign * $offset}] $trunk_y $node]
        lappend nodes [list $offset $node]
    }
    foreach region $regions {
        set offset [expr {$sign * ($gate_x($region) - $root_x)}]
        if {$offset <= 30.0} {
            continue
        }
        foreach entry $nodes {
            if {[lindex $entry 0] <= $offset + 1.0} {
                set gate_net($region) [lindex $entry 1]
            }
        }
    }
}

# Hang the gates and the ungated branch
# A gate off the trunk line gets a branch buffer on the line below or above it.
foreach region $regions {
    set name $gate_name($region)
    if {abs($gate_y($region) - $trunk_y) > 30.0} {
        set side [expr {$gate_y($region) > $trunk_y ? 4.0 : -4.0}]
        set gate_net($region) [add_buffer clock_trunk_${region}_branch $trunk_cell $gate_x($region) [expr {$trunk_y + $side}] $gate_net($region)]
    } else {
        set gate_y($region) $trunk_y
    }
    connect_pin $gate_net($region) $name/CLK
    place_fixed $name $gate_x($region) $gate_y($region)
}
add_buffer clock_trunk_ungated $trunk_cell [expr {$root_x + 40.0}] $trunk_y $junction(middle)
foreach pin $clock_pin_loads {
    if {![string match u_control/u_gate_*/u_cell/CLK [get_full_name $pin]]} {
        connect_pin clock_trunk_ungated $pin
    }
}

# Time the gates on global routes
# Placement estimates of a weak delay cell and its wire miss by up to 0.2 ns, so every
# try is routed again before it is timed.
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -allow_congestion

proc gate_arrival {region} {
    global gate_name
    estimate_parasitics -global_routing
    return [get_property [get_pins $gate_name($region)/CLK] arrival_max_rise]
}

proc add_gate_delay {region cell step distance} {
    global gate_x gate_y trunk_y root_x gate_name
    set gate $gate_name($region)
    set name clock_trunk_${region}_delay_$step
    set driver [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]
    make_instance $name $cell
    make_net $name
    disconnect_pin $driver $gate/CLK
    connect_pin $driver $name/A
    connect_pin $name $name/X
    connect_pin $name $gate/CLK
    if {$gate_y($region) != $trunk_y} {
        set toward_trunk [expr {$gate_y($region) > $trunk_y ? -1 : 1}]
        place_fixed $name $gate_x($region) [expr {$gate_y($region) + $toward_trunk * $distance}]
        return
    }
    set toward_root [expr {$gate_x($region) > $root_x ? -1 : 1}]
    place_fixed $name [expr {$gate_x($region) + $toward_root * $distance}] $trunk_y
}

# Add delay ahead of early gates
# Every gate aims at the band gate_aim of the settings, just above the bottom of the
# window, since shallower regions get their balancing delay below their gates. The wire
# to the gate fine-tunes each cell, so each cell is tried at several distances. A try
# that lands in the aim band with a sharp edge wins. Short of that, a step leaves room
# for one more cell, because a second step into a narrow gap overshoots, and only then
# does a try past the band win. The cell next to a gate must give a sharp edge, since a
# slow edge at CLK adds its own delay through the gate.
set gate_window {1.2 1.8}
set gate_slew 0.1
set step_room 0.2
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}
set delay_distances {6.0 20.0 40.0 60.0 80.0 100.0 130.0}

proc delay_rank {arrival slew} {
    global gate_aim gate_slew step_room
    lassign $gate_aim low high
    if {$arrival >= $low && $arrival <= $high && $slew <= $gate_slew} {
        return [list 0 $arrival]
    }
    if {$arrival <= $low - $step_room} {
        return [list 1 [expr {-$arrival}]]
    }
    if {$arrival >= $low} {
        return [list [expr {$slew <= $gate_slew ? 2 : 3}] $arrival]
    }
    return [list 4 [expr {-$arrival}]]
}

foreach region $regions {
    for {set step 1} {$step <= 8 && [gate_arrival $region] < [lindex $gate_aim 0]} {incr step} {
        set best {}
        set best_rank {}
        foreach cell $delay_cells {
            foreach distance $delay_distances {
                try_begin
                global_route -start_incremental
                add_gate_delay $region $cell $step $distance
                global_route -end_incremental
                set arrival [gate_arrival $region]
                set slew [get_property [get_pins $gate_name($region)/CLK] slew_max]
                try_undo
                set rank [delay_rank $arrival $slew]
                if {![llength $best] || [lindex $rank 0] < [lindex $best_rank 0] ||
                    ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                    set best [list $cell $distance]
                    set best_rank $rank
                }
            }
        }
        global_route -start_incremental
        add_gate_delay $region [lindex $best 0] $step [lindex $best 1]
        global_route -end_incremental
        puts [format "trunk: %-10s step %d %s at %.0f um, gate at %.3f ns" $region $step {*}$best [gate_arrival $region]]
    }
}

# Check the trunk
set failures 0
puts "trunk: gate arrivals at the slow corner, on global routes"
estimate_parasitics -global_routing
foreach region $regions {
    set arrival [get_property [get_pins $gate_name($region)/CLK] arrival_max_rise]
    set verdict ok
    if {$arrival < [lindex $gate_window 0] || $arrival > [lindex $gate_window 1]} {
        set verdict "outside $gate_window"
        incr failures
    }
    puts [format "trunk:   %-10s %6.3f ns  %s" $region $arrival $verdict]
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match clock_trunk_* $name] && ![string match u_control/u_gate_*/u_cell* $name]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] / $dbu < $x1 && [$box xMax] / $dbu > $x0 && [$box yMin] / $dbu < $y1 && [$box yMax] / $dbu > $y0} {
            puts "trunk: $name lies over a macro or its halo"
            incr failures
        }
    }
    set_dont_touch [get_cells $name]
    if {[string match clock_trunk_* $name] && $name ne "clock_trunk_ungated"} {
        set_dont_touch [get_nets -of_objects [get_pins $name/X]]
    }
}
set_dont_touch [get_nets core_clk]
if {$failures} {
    error "trunk: $failures faults"
}

# Legalize the cells around the trunk
# Keep tie cells off their neighbours, which breaks npc.2 beside some cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
report_clock_latency -clock core_clk
write_db $results_dir/4_1_trunk.odb
