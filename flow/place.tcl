# Placement stage

source flow/settings.tcl
load_stage $results_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fix the pass-through groups beside their pins
if {$passthrough_edge_distance > 0} {
    source flow/passthrough.tcl
}

# Place for stitching
global_placement -density $place_density
write_db $results_dir/3_1_global.odb

# Stitch the chains
source flow/scan_stitch.tcl
write_db $results_dir/3_2_stitched.odb

# Lay the clear's route to the east group
if {$clear_repeater_pitch > 0} {
    source flow/clear_route.tcl
}

# Check the constraints
# Any warning while the constraints were read (an object that matches nothing, an
# exception that is dropped) stops the stage, and so do unconstrained endpoints.
if {[regexp {WARNING STA} $sdc_messages]} {
    error "place: the constraints do not read cleanly"
}
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_text
if {[regexp -nocase {unconstrained|no clock|loop} $setup_text]} {
    error "place: check_setup found problems"
}

# Place for timing
global_placement -incremental -timing_driven -density $place_density

# Lay the spare cells
if {$spare_pitch > 0} {
    source flow/spares.tcl
}
estimate_parasitics -placement

# Buffer the ports
# An input port that meets logic directly leaves a long net with no driving diffusion,
# which breaks the antenna rule, so every port gets its own buffer.
buffer_ports

# Buffer the ports under case analysis
# buffer_ports leaves out scan_en and scan_mode, which both modes hold constant. Their
# buffers go beside the pins, ahead of every load.
set core [$block getCoreArea]
foreach name {scan_en scan_mode} {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell $scan_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 2000}]]] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
    puts "place: $name buffered beside its pin"
}

# Hold the port buffers beside their pins
# Timing repair would otherwise take a port's buffer out and drive the port net from a
# buffer of its own far inside the core, which leaves a long single-layer antenna on
# the port net. The clock nets stay free for the trunk and the trees.
set held_ports 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk dig_clk apb_clk fab_clk}} {
        continue
    }
    $net setDoNotTouch 1
    incr held_ports
}
puts "place: $held_ports port nets held"
repair_design
if {$spare_pitch > 0} {
    spare_top_up
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
improve_placement
if {$spare_pitch > 0 && [spare_top_up]} {
    detailed_placement
}
check_placement -verbose

# Check macros and supplies
global_connect
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ni {R0 MX}} {
        error "place: macro [$inst getName] is turned to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "place: $unconnected supply pins are not connected"
}

# Save
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# Report timing at the slow corner
proc worst_slack_to {targets delay} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -to $targets -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return "none"
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $reports_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 1 > $reports_dir/3_place_hold.rpt
foreach clock {core_clk dig_clk apb_clk fab_clk} {
    puts "slack $clock setup [worst_slack_to [get_clocks $clock] max] hold [worst_slack_to [get_clocks $clock] min]"
}
foreach cell [get_cells *] {
    if {![string match *dlclkp* [get_property $cell ref_name]]} continue
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    puts "gating [get_full_name $cell] setup [worst_slack_to $enable max] hold [worst_slack_to $enable min]"
}
proc worst_slack_from {sources delay} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -from $sources -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return "none"
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}
foreach port {dma_in_* dma_credit_in* dma_rst_n} {
    puts "ports $port setup [worst_slack_from [get_ports $port] max] hold [worst_slack_from [get_ports $port] min]"
}
foreach port {dma_out_* dma_credit_out*} {
    puts "ports $port setup [worst_slack_to [get_ports $port] max] hold [worst_slack_to [get_ports $port] min]"
}
report_tns
report_worst_slack -max
report_worst_slack -min

# Estimate routing
# A first global route after the database is saved shows whether the channels
# and pin spans leave enough tracks.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -allow_congestion -congestion_report_file $reports_dir/3_place_congestion.rpt
set overflow 0
if {[file exists $reports_dir/3_place_congestion.rpt]} {
    set report [open $reports_dir/3_place_congestion.rpt]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
}
puts "route estimate: $overflow congested gcell edges"

# Count cells
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set report [open $reports_dir/3_place_cells.rpt w]
set total 0
dict for {master count} $counts {
    puts $report [format "%-40s %7d" $master $count]
    incr total $count
}
close $report
puts "cells $total instances of [dict size $counts] masters"
