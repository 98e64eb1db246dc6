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
# Each gate and each copy of a gate roots a group of its own.
set gate_groups {}
foreach entry [regional_gates $block] {
    lassign $entry group name
    set gate($group) $name
    set root_net($group) [[[$block findInst $gate($group)] findITerm GCLK] getNet]
    lappend gate_groups $group
}
set core_groups [concat $gate_groups ungated]
puts "cts: gates $gate_groups"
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

# Choose the tree setting
# clkinv_8 and clkinv_16 at 30 sinks a cluster build the FFT region with mostly clkinv_8 leaf
# drivers under five clkinv_16 levels. On this placement its latest register then lands
# 0.25 ns earlier than with clkinv_16 and clkbuf_16 at 36 sinks, which gave a shallower
# tree on an earlier placement, and 0.08 ns earlier than with 800 um between buffers.
# The builder weighs data paths on the wire estimate in force, so the placement estimate
# is set first, which makes the tree repeat from run to run.
set tree_nets {}
foreach group [concat $core_groups {dig_clk apb_clk fab_clk}] {
    foreach net [clock_walk $root_net($group) 1] {
        lappend tree_nets [string map {\\/ /} [$net getName]]
    }
}
puts "cts: [llength $tree_nets] clock nets get trees"
set tree_setting {-buf_list {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} -sink_clustering_size 30}
estimate_parasitics -placement

# Build the trees
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_setting {*}$clock_tree_options
puts "cts: [sharpen_tree] tree inverters made larger"

# Hang the macro clock pins
# Each pin gets a short inverter chain fed from the tree two or three levels above the
# nearest register leaf, whichever gives the registers' polarity, and placed beside the
# tree cell that this net feeds. Its first cell is a clkinv_4, whose input is a quarter of
# a clkinv_16 input, so the tree net slows by little. Copies of the leaf driver on the
# net just above the leaves made the registers below them 0.1 ns later. The last cell is
# a clkinv_16 at most macro_reach from the pin, since a 1,200 um wire gave a 0.31 ns edge
# at the typical corner and a clkbuf_16 there gave 0.17 ns. A pin beyond macro_reach is
# fed a level higher, with a clkinv_16 for the long wire in between.
set macro_reach 400.0
foreach group $core_groups {
    set leaf_nets($group) [lsort -unique [lmap sink $flops($group) {net_of $sink}]]
}

proc driver_of {net} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
}

proc beside {cell} {
    global block dbu
    set box [[$block findInst [string map {\\ {}} [get_full_name $cell]]] getBBox]
    return [list [expr {[$box xMax] / $dbu + 2.0}] [expr {[$box yMin] / $dbu}]]
}

proc span_to {spot x y} {
    return [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
}

# Move a point off the macros
# A cell dropped on a macro is moved far away by legalization, and the wire to it with it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / $dbu - $macro_halo - 2.0}] [expr {[$box yMin] / $dbu - $macro_halo - 2.0}] \
            [expr {[$box xMax] / $dbu + $macro_halo + 2.0}] [expr {[$box yMax] / $dbu + $macro_halo + 2.0}]]
    }
}

proc clear_of_macros {x y {pin {}}} {
    global macro_boxes macro_pin_side
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]

            # Go to the pin's own edge
            # From the far edge of its macro, the wire to the pin runs round the macro on
            # met4 and breaks the antenna rule even with the pin's diode.
            if {$macro_pin_side && [llength $pin]} {
                lassign $pin pin_x pin_y
                if {$pin_x >= $left && $pin_x <= $right && $pin_y >= $bottom && $pin_y <= $top} {
                    set sides [list [expr {$pin_x - $left}] [expr {$right - $pin_x}] [expr {$pin_y - $bottom}] [expr {$top - $pin_y}]]
                    set moves [list [lindex $moves [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]]]
                }
            }
            lassign [lindex [lsort -real -index 0 $moves] 0] shift x y
        }
    }
    return [list $x $y]
}

proc add_macro_inverter {name strength input spot} {
    make_instance $name sky130_fd_sc_hd__clkinv_$strength
    make_net $name
    connect_pin $input $name/A
    connect_pin $name $name/Y
    place_inst -name $name -location $spot
    return $name
}

set index 0
set macro_chains {}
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
    set leaf_driver [driver_of $nearest]
    set parent [driver_of [net_of [get_full_name $leaf_driver]/A]]
    if {![string match *clkinv* [get_property $leaf_driver ref_name]] || ![string match *clkinv* [get_property $parent ref_name]]} {
        connect_pin $nearest [get_pins $pin]
        continue
    }
    set feed [net_of [get_full_name $parent]/A]
    set spot [beside $parent]
    set strengths {4 16}
    set grandparent [driver_of $feed]
    if {[span_to $spot $x $y] > $macro_reach && [string match *clkinv* [get_property $grandparent ref_name]]} {
        set feed [net_of [get_full_name $grandparent]/A]
        set spot [beside $grandparent]
        set strengths {4 16 16}
    }
    set node $feed
    foreach strength [lrange $strengths 0 end-1] {
        set node [add_macro_inverter clock_macro_[incr index] $strength $node $spot]
    }
    set span [span_to $spot $x $y]
    set share [expr {$span > $macro_reach ? $macro_reach / $span : 1.0}]
    lassign $spot spot_x spot_y
    set node [add_macro_inverter clock_macro_[incr index] [lindex $strengths end] $node \
        [clear_of_macros [expr {$x + ($spot_x - $x) * $share}] [expr {$y + ($spot_y - $y) * $share}] [list $x $y]]]
    connect_pin $node [get_pins $pin]
    lappend macro_chains [list $pin $group [net_of $node/A]]
}

# Delay the macro pins to their registers
# The chains come up to 0.6 ns ahead of the registers, which would spend most of the
# skew budget. Delay cells go ahead of each chain's last inverter, so that the pin keeps
# its sharp edge.
global_route -allow_congestion
set macro_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set index 0
foreach chain $macro_chains {
    lassign $chain pin group net
    set target [lindex [insertion $flops($group)] 0]
    set count [delay_to macro_[incr index] $net [list $pin] $target $macro_delay_cells 1]
    puts [format "cts: %s %d delay cells, %.3f ns against a register mean of %.3f ns" \
        $pin $count [lindex [insertion [list $pin]] 0] $target]
}
set_dont_touch [get_cells clock_macro_*]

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

# Sharpen slow balancing buffers
# A balancing buffer drives a whole leaf, and a leaf whose registers lie far apart gave a
# clkbuf_8 a 0.21 ns edge at the typical corner, where clock pins are held to 0.15 ns.
if {$sharpen_balance} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set count 0
    foreach inst [get_cells -quiet -filter "ref_name != sky130_fd_sc_hd__clkbuf_16" {clock_balance_dig_clk_* clock_balance_fab_clk_*}] {
        if {[get_property [get_pins [get_full_name $inst]/X] slew_max] > 0.24} {
            unset_dont_touch $inst
            replace_cell $inst sky130_fd_sc_hd__clkbuf_16
            set_dont_touch $inst
            incr count
        }
    }
    estimate_parasitics -global_routing
    puts "cts: $count balancing buffers made larger"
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
foreach group $gate_groups {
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
