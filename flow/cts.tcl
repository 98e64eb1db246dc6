# Clock trees and timing repair

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/corners.tcl
source flow/clock_sinks.tcl
load_corners $results_dir/4_1_trunk.odb
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc pin_location {pin} {
    global block dbu
    set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    set box [[$inst findITerm [file tail $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_of {pin} {
    return [get_full_name [get_nets -of_objects [get_pins $pin]]]
}

# Sharpen slow tree inverters
# 0.24 ns at the slow corner is about 0.14 ns at the typical one, where clock pins are
# held to 0.15 ns. Slow edges inside the tree cost delay as well.
proc sharpen_tree {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set count 0
    foreach inst [get_cells -filter "ref_name =~ sky130_fd_sc_hd__clkinv_*" clkbuf_*] {
        if {[get_property $inst ref_name] ne "sky130_fd_sc_hd__clkinv_16" && [get_property [get_pins [get_full_name $inst]/Y] slew_max] > 0.24} {
            replace_cell $inst sky130_fd_sc_hd__clkinv_16
            incr count
        }
    }
    estimate_parasitics -global_routing
    return $count
}

# Delay a group of clock pins to a target
# Cells go in ahead of the root net's loads, since its driver may be a fixed gate, which
# insert_buffer -net refuses. A cell that passes the target is taken back for a shorter
# one, so that no group ends above its target. A cell with a single load goes beside that
# load, which keeps the long wire from the trunk on the strong trunk buffer. At the far
# end of that wire a weak delay cell gave a 1.5 ns edge.
proc delay_to {label root pins target delay_cells {whole 0}} {
    global block dbu
    set tolerance 0.06
    set count 0
    estimate_parasitics -global_routing
    foreach cell $delay_cells {
        while {$count < 12 && $target - [lindex [insertion $pins] 0] > $tolerance} {
            set loads [get_pins $pins]
            if {$whole} {
                set loads [get_pins -of_objects [get_nets $root] -filter "direction == input"]
            }
            set box [[[[$block findNet [string map {\\ {}} $root]] getFirstOutput] getInst] getBBox]
            if {[llength $loads] == 1} {
                set box [[$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $loads]]]] getBBox]
            }
            set location [list [expr {[$box xMax] / $dbu + 3.0}] [expr {[$box yMin] / $dbu}]]
            try_begin
            global_route -start_incremental
            set inserted [insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
                -buffer_name clock_balance_$label -net_name clock_balance_$label]
            global_route -end_incremental
            estimate_parasitics -global_routing
            if {[lindex [insertion $pins] 0] > $target} {
                try_undo
                estimate_parasitics -global_routing
                break
            }
            try_keep
            set_dont_touch $inserted
            set root [net_of [get_full_name $inserted]/X]
            set whole 1
            incr count
        }
    }
    return $count
}

# Name the tree roots
set core_groups {resampler fft magnitude estimator ungated}
foreach group {resampler fft magnitude estimator} {
    set gate($group) u_control/u_gate_$group/u_cell
    set root_net($group) [[[$block findInst $gate($group)] findITerm GCLK] getNet]
}
set root_net(ungated) [$block findNet clock_trunk_ungated]
foreach clock {dig_clk apb_clk fab_clk} {
    set root_net($clock) [$block findNet $clock]
}
foreach group [concat $core_groups {dig_clk apb_clk fab_clk}] {
    set sinks($group) [clock_walk $root_net($group)]
    set flops($group) {}
    foreach pin $sinks($group) {
        if {![string match *u_macro/clk? $pin]} {
            lappend flops($group) $pin
        }
    }
}

# Take the macro clock pins off their nets
# Balanced with the registers, the macro pins at the far edges of both rows would set the
# whole tree's depth, so they join the trees only once these stand.
set macro_pins {}
foreach group $core_groups {
    foreach pin $sinks($group) {
        if {[string match *u_macro/clk? $pin]} {
            disconnect_pin [net_of $pin] [get_pins $pin]
            lappend macro_pins [list $pin $group]
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# Choose the tree settings
# The depth of the wide regions moves by up to 0.6 ns between settings and follows none
# of them in step, so each is tried and the one with the earliest latest register wins.
# Longer runs between tree cells gave the FFT region an earlier latest register.
set tree_nets {}
foreach group [concat $core_groups {dig_clk apb_clk fab_clk}] {
    foreach net [clock_walk $root_net($group) 1] {
        lappend tree_nets [string map {\\/ /} [$net getName]]
    }
}
puts "cts: [llength $tree_nets] clock nets get trees"
set inverters {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set tree_settings {}
lappend tree_settings [list -buf_list $inverters -sink_clustering_size 30]
foreach distance {500 800} {
    foreach size {30 36} {
        lappend tree_settings [list -buf_list $inverters -sink_clustering_size $size -distance_between_buffers $distance]
    }
}
set best_setting {}
set best_latest 1e9
foreach setting $tree_settings {
    try_begin
    clock_tree_synthesis -clk_nets $tree_nets {*}$setting {*}$clock_tree_options
    estimate_parasitics -placement
    set latest 0.0
    foreach group $core_groups {
        set latest [expr {max($latest, [lindex [insertion $flops($group)] 2])}]
    }
    try_undo
    puts [format "cts: latest register at %.3f ns with %s" $latest $setting]
    if {$latest < $best_latest} {
        set best_latest $latest
        set best_setting $setting
    }
}

# Build the trees
clock_tree_synthesis -clk_nets $tree_nets {*}$best_setting {*}$clock_tree_options
puts "cts: [sharpen_tree] tree inverters made larger"

# Hang the macro clock pins
# Each pin gets its own driver of the same kind as the nearest register leaf driver, fed
# like it and placed beside it. The long wire to the macro edge then hangs on the new
# driver and stays off the net above the leaves, which it would slow for every register
# below. A pin far from every leaf gets its driver at most macro_reach from the pin,
# since a 1,200 um wire gave a 0.31 ns edge at the typical corner.
set macro_reach 400.0
foreach group $core_groups {
    set leaf_nets($group) [lsort -unique [lmap sink $flops($group) {net_of $sink}]]
}
set index 0
foreach entry $macro_pins {
    lassign $entry pin group
    lassign [pin_location $pin] x y
    set nearest ""
    set best 1e9
    foreach leaf $leaf_nets($group) {
        set box [[[$block findNet [string map {\\ {}} $leaf]] getFirstOutput] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $nearest] -filter "direction == output"]]
    switch -glob [get_property $driver ref_name] {
        *clkinv* { lassign {sky130_fd_sc_hd__clkinv_16 Y} macro_driver output }
        *clkbuf* { lassign {sky130_fd_sc_hd__clkbuf_16 X} macro_driver output }
        default {
            connect_pin $nearest [get_pins $pin]
            continue
        }
    }
    set name clock_macro_[incr index]
    make_instance $name $macro_driver
    make_net $name
    connect_pin [net_of [get_full_name $driver]/A] $name/A
    connect_pin $name $name/$output
    connect_pin $name [get_pins $pin]
    set leaf_box [[$block findInst [string map {\\ {}} [get_full_name $driver]]] getBBox]
    set leaf_x [expr {[$leaf_box xMax] / $dbu + 2.0}]
    set leaf_y [expr {[$leaf_box yMin] / $dbu}]
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set share [expr {$span > $macro_reach ? $macro_reach / $span : 1.0}]
    place_inst -name $name -location [list [expr {$x + ($leaf_x - $x) * $share}] [expr {$y + ($leaf_y - $y) * $share}]]
    set_dont_touch [get_cells $name]
}

# Report the groups on global routes
global_route -allow_congestion
estimate_parasitics -global_routing
foreach group $core_groups {
    lassign [insertion $sinks($group)] mean earliest latest
    puts [format "cts: %-10s %5d pins, insertion %.3f to %.3f ns, mean %.3f" $group [llength $sinks($group)] $earliest $latest $mean]
}

# Balance the core_clk groups
# A group aims at the deepest group's mean, or lower where its own spread would put its
# latest pin past the deepest group's.
set root_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}
set target_mean 0.0
set target_latest 0.0
foreach group $core_groups {
    lassign [insertion $sinks($group)] mean earliest latest
    set target_mean [expr {max($target_mean, $mean)}]
    set target_latest [expr {max($target_latest, $latest)}]
}
foreach group $core_groups {
    lassign [insertion $sinks($group)] mean earliest latest
    set target [expr {max($target_mean - 0.25, min($target_mean, $target_latest - ($latest - $mean)))}]
    set count [delay_to $group [string map {\\/ /} [$root_net($group) getName]] $sinks($group) $target $root_delay_cells 1]
    lassign [insertion $sinks($group)] mean earliest latest
    puts [format "cts: %-10s %2d delay cells, insertion %.3f to %.3f ns, mean %.3f" $group $count $earliest $latest $mean]
}

# Balance the dig_clk and fab_clk leaves
# Registers behind the capture storage's and the pass-through's own clock gates come
# later than the rest. Early leaves get clock buffers only, since a delay cell's slow
# edge would reach the registers.
set leaf_delay_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
foreach clock {dig_clk fab_clk} {
    lassign [insertion $sinks($clock)] mean earliest latest
    set leaves {}
    foreach pin $sinks($clock) {
        dict lappend leaves [net_of $pin] $pin
    }
    set index 0
    dict for {leaf pins} $leaves {
        if {$latest - [lindex [insertion $pins] 0] > 0.25} {
            delay_to ${clock}_[incr index] $leaf $pins [expr {$latest - 0.1}] $leaf_delay_cells
        }
    }
    lassign [insertion $sinks($clock)] mean earliest latest
    puts [format "cts: %s leaves %.3f to %.3f ns" $clock $earliest $latest]
}
set west {}
set east {}
foreach pin $sinks(fab_clk) {
    if {[regexp {^u_passthrough/(stage_data|stage_strb|stage_valid|stage_last|dma_credit_out)} $pin]} {
        lappend west $pin
    } elseif {[regexp {^u_passthrough/(dma_out_|stage_credit)} $pin]} {
        lappend east $pin
    }
}
puts [format "cts: fab_clk west %.3f ns, east %.3f ns, spread %.3f to %.3f ns" \
    [lindex [insertion $west] 0] [lindex [insertion $east] 0] {*}[lrange [insertion $sinks(fab_clk)] 1 2]]

# Legalize the tree
# Keep tie cells off their neighbours, which breaks npc.2 beside some cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Time the port budgets against the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold the clock trees through repair
# Repair resizes and rebuilds cells that it did not place itself, tree cells included,
# and the ungated group came out later than it was balanced. The trees are kept as built.
set tree_cells [get_cells -quiet {clkbuf_* clock_balance_* clock_macro_*}]
set_dont_touch $tree_cells
foreach cell $tree_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set_dont_touch [get_nets -of_objects $pin]
    }
}

proc note_ungated {step} {
    global sinks
    lassign [insertion $sinks(ungated)] mean earliest latest
    puts [format "cts: ungated after %-20s %.3f to %.3f ns, mean %.3f" $step $earliest $latest $mean]
}

# Repair at both corners
# The ungated group is printed after each step, since it is the one that drifted.
note_ungated "balancing"
repair_design {*}$repair_design_options
note_ungated "design repair"
repair_timing -setup -setup_margin 0.05
note_ungated "setup repair"
repair_timing -hold -hold_margin 0.10
note_ungated "hold repair"
detailed_placement
check_placement
note_ungated "placement"

# Report the clocks on global routes
global_route -allow_congestion
estimate_parasitics -global_routing
foreach group {resampler fft magnitude estimator} {
    puts [format "cts: gate %-10s %.3f ns" $group [get_property [get_pins $gate($group)/CLK] arrival_max_rise]]
}
foreach group [concat $core_groups {dig_clk apb_clk fab_clk}] {
    lassign [insertion $sinks($group)] mean earliest latest
    puts [format "cts: %-10s insertion %.3f to %.3f ns, mean %.3f" $group $earliest $latest $mean]
}

# Report timing by clock and corner
foreach corner {slow fast} {
    foreach clock {core_clk dig_clk apb_clk fab_clk} {
        foreach side {max min} {
            set ends [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            puts [format "cts: %-5s %-8s %-5s worst slack %s" $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
    }
}
report_tns
report_tns -min
write_db $results_dir/4_cts.odb
