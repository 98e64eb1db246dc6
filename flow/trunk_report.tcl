# Clock trunk report

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/clock_sinks.tcl
set ::clock_tree_built 1
set stage 6_final
if {[info exists ::env(TRUNK_STAGE)]} {
    set stage $::env(TRUNK_STAGE)
}
load_stage $results_dir/$stage.odb
set block [ord::get_db_block]

# Extract the wires at the slow corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_extraction_rules_file $rules
if {[layout_is_routed]} {
    extract_parasitics -ext_model_file $rules
    write_spef $reports_dir/${stage}_slow.spef
    read_spef $reports_dir/${stage}_slow.spef
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "estimated wires"
}

# Limits
set gate_window {1.2 1.8}
set insertion_limit 3.5
set core_skew_limit 0.6
set other_skew_limit 0.8
set group_spread_limit 0.3

set faults {}
proc check {ok message} {
    global faults
    if {!$ok} {
        lappend faults $message
    }
    return [expr {$ok ? "" : "  <-- out of range"}]
}

# Collect the groups
set core_groups {resampler fft magnitude estimator ungated}
foreach group {resampler fft magnitude estimator} {
    set gate($group) u_control/u_gate_$group/u_cell
    set root_net($group) [[[$block findInst $gate($group)] findITerm GCLK] getNet]
}
set ungated_buffer [$block findInst clock_trunk_ungated]
set root_net(ungated) NULL
if {$ungated_buffer ne "NULL"} {
    set root_net(ungated) [[$ungated_buffer findITerm X] getNet]
}
foreach group $core_groups {
    if {$root_net($group) eq "NULL"} {
        error "trunk report: the $group group has no root net"
    }
    set sinks($group) [clock_walk $root_net($group)]
}
foreach clock {core_clk dig_clk apb_clk fab_clk} {
    set sinks($clock) [clock_walk [$block findNet $clock]]
    if {![llength $sinks($clock)]} {
        error "trunk report: $clock reaches no register"
    }
}

# Print the core_clk groups
puts "trunk report: $stage, slow corner, $wires, latest rising arrival with the constraints' derates, in ns"
puts [format "%-12s %6s %6s %6s %6s %6s %6s" group pins gate min max mean skew]
set means {}
foreach group $core_groups {
    lassign [insertion $sinks($group)] mean earliest latest
    lappend means $mean
    set gate_arrival "-"
    set note ""
    if {[info exists gate($group)]} {
        set gate_arrival [format %.3f [get_property [get_pins $gate($group)/CLK] arrival_max_rise]]
        set note [check [expr {$gate_arrival >= [lindex $gate_window 0] && $gate_arrival <= [lindex $gate_window 1]}] \
            "$group gate at $gate_arrival ns, outside $gate_window"]
    }
    puts [format "%-12s %6d %6s %6.3f %6.3f %6.3f %6.3f%s" $group [llength $sinks($group)] $gate_arrival \
        $earliest $latest $mean [expr {$latest - $earliest}] $note]
}

# Print the clocks
foreach clock {core_clk dig_clk apb_clk fab_clk} {
    lassign [insertion $sinks($clock)] mean earliest latest
    set skew [expr {$latest - $earliest}]
    if {$clock eq "core_clk"} {
        set note [check [expr {$skew <= $core_skew_limit}] "core_clk skew $skew ns"]
        append note [check [expr {$latest <= $insertion_limit}] "core_clk insertion $latest ns"]
    } else {
        set note [check [expr {$skew <= $other_skew_limit}] "$clock skew $skew ns"]
    }
    puts [format "%-12s %6d %6s %6.3f %6.3f %6.3f %6.3f%s" $clock [llength $sinks($clock)] - \
        $earliest $latest $mean $skew $note]
}

# Name the latest core_clk pin and the slowest clock edge
set latest_pin ""
set latest_time 0.0
set slowest_pin ""
set slowest_edge 0.0
foreach pin $sinks(core_clk) {
    set time [get_property [get_pins $pin] arrival_max_rise]
    set edge [get_property [get_pins $pin] slew_max]
    if {$time > $latest_time} {
        set latest_time $time
        set latest_pin $pin
    }
    if {$edge > $slowest_edge} {
        set slowest_edge $edge
        set slowest_pin $pin
    }
}
puts [format "core_clk latest pin %s at %.3f ns, slowest edge %.3f ns at %s" $latest_pin $latest_time $slowest_edge $slowest_pin]

# Compare the region means
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "core_clk group means spread %.3f ns%s" $spread \
    [check [expr {$spread <= $group_spread_limit}] "group means $spread ns apart"]]

# Compare the fab_clk stage groups
set west {}
set east {}
foreach pin $sinks(fab_clk) {
    if {[regexp {^u_passthrough/(stage_data|stage_strb|stage_valid|stage_last|dma_credit_out)} $pin]} {
        lappend west $pin
    } elseif {[regexp {^u_passthrough/(dma_out_|stage_credit)} $pin]} {
        lappend east $pin
    }
}
if {![llength $west] || ![llength $east]} {
    error "trunk report: the fab_clk stage groups are empty"
}
set west_mean [lindex [insertion $west] 0]
set east_mean [lindex [insertion $east] 0]
set middle [expr {($west_mean + $east_mean) / 2.0}]
puts [format "fab_clk west %.3f ns, east %.3f ns, each %.3f ns from their mean%s" $west_mean $east_mean \
    [expr {abs($west_mean - $middle)}] [check [expr {abs($west_mean - $middle) <= $group_spread_limit}] "fab_clk groups apart"]]

# Give the verdict
if {[llength $faults]} {
    puts "trunk report: FAIL, [llength $faults] out of range: [join $faults {; }]"
    exit 1
}
puts "trunk report: PASS"
