# Clock trunk report

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/clock_sinks.tcl

# Pick the stage, corner and mode
set stage 6_final
if {[info exists ::env(TRUNK_STAGE)]} {
    set stage $::env(TRUNK_STAGE)
}
set corner ss
if {[info exists ::env(TRUNK_CORNER)]} {
    set corner $::env(TRUNK_CORNER)
}
set mode func
if {[info exists ::env(TRUNK_MODE)]} {
    set mode $::env(TRUNK_MODE)
}
set corner_views {ss {ss_100C_1v60 max} ff {ff_n40C_1v95 min}}
if {![dict exists $corner_views $corner]} {
    error "trunk report: no corner $corner, name ss or ff"
}
lassign [dict get $corner_views $corner] corner_name rules_name
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/$design.shift.sdc"}]
set mode_sdcs [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdcs $mode]} {
    error "trunk report: no mode $mode, name func or shift"
}
set mode_sdc [dict get $mode_sdcs $mode]
if {![file exists $mode_sdc]} {
    error "trunk report: the $mode mode's constraints $mode_sdc are missing"
}
set judged [expr {$corner eq "ss"}]

# Write the section as it grows
set section_name trunk_${corner}_$mode
if {$stage ne "6_final"} {
    set section_name trunk_${stage}_${corner}_$mode
}
set section [open $reports_dir/$section_name.rpt w]
proc report {line} {
    puts $line
    puts $::section $line
    flush $::section
}

# Load the layout at this corner alone
# A session with several corners mixes their clock latencies, so every corner has a
# session of its own. The SRAMs have a typical view only and serve every corner.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $results_dir/$stage.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Extract the wires with the corner's rules
if {[layout_is_routed]} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_name.calibre
    set spef $reports_dir/$section_name.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires "extracted wires, $rules_name RC rules"
} else {
    estimate_parasitics -placement
    set wires "estimated wires"
}

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Limits
set gate_window {1.2 1.8}
set insertion_limit 3.5
set core_skew_limit 0.6
set other_skew_limit 0.8
set group_spread_limit 0.3

set faults {}
proc check {ok message} {
    global faults judged
    if {$ok || !$judged} {
        return ""
    }
    lappend faults $message
    return "  <-- out of range"
}

# Collect the groups
# Each gate and each copy of a gate heads a group of its own.
set gate_groups {}
foreach entry [regional_gates $block] {
    lassign $entry group name
    set gate($group) $name
    set root_net($group) [[[$block findInst $name] findITerm GCLK] getNet]
    lappend gate_groups $group
}
set core_groups [concat $gate_groups ungated]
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
    if {![llength $sinks($group)]} {
        error "trunk report: the $group group reaches no register"
    }
}
foreach clock {core_clk dig_clk apb_clk fab_clk} {
    set sinks($clock) [clock_walk [$block findNet $clock]]
    if {![llength $sinks($clock)]} {
        error "trunk report: $clock reaches no register"
    }
}

# Order the arrivals of a group
# It returns the mean, the earliest and latest times and the pins that have them.
proc arrivals {pins} {
    set timed {}
    foreach pin $pins {
        set time [get_property [get_pins $pin] arrival_max_rise]
        if {$time eq "" || abs($time) > 1e6} {
            error "trunk report: $pin has no clock arrival"
        }
        lappend timed [list $pin $time]
    }
    set timed [lsort -real -index 1 $timed]
    set total [tcl::mathop::+ {*}[lmap entry $timed {lindex $entry 1}]]
    lassign [lindex $timed 0] earliest_pin earliest
    lassign [lindex $timed end] latest_pin latest
    return [list [expr {$total / [llength $timed]}] $earliest $latest $earliest_pin $latest_pin]
}

# Head the section
report "Clock trunk report: $design $stage, $corner_name, $mode mode"
report "$wires, propagated clocks, latest rising arrival with the constraints' derates, in ns"
if {!$judged} {
    report "Reported only, the limits are judged at ss."
}
if {$mode ne "func"} {
    report "The insertion delays are the same in every mode and are given in the func mode's section."
}
report ""

# Print the core_clk groups
if {$mode eq "func"} {
    report "Gated groups of core_clk, one for each gate or copy of a gate"
    report [format "%-12s %6s %6s %8s %8s %8s %8s" group pins gate earliest latest mean skew]
    set means {}
    foreach group $core_groups {
        lassign [arrivals $sinks($group)] mean earliest latest
        lappend means $mean
        set gate_arrival "-"
        set note ""
        if {[info exists gate($group)]} {
            set gate_arrival [format %.3f [get_property [get_pins $gate($group)/CLK] arrival_max_rise]]
            set note [check [expr {$gate_arrival >= [lindex $gate_window 0] && $gate_arrival <= [lindex $gate_window 1]}] \
                "$group gate at $gate_arrival ns, outside $gate_window"]
        }
        report [format "%-12s %6d %6s %8.3f %8.3f %8.3f %8.3f%s" $group [llength $sinks($group)] $gate_arrival \
            $earliest $latest $mean [expr {$latest - $earliest}] $note]
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    report [format "Group means spread %.3f ns%s" $spread \
        [check [expr {$spread <= $group_spread_limit}] "group means [format %.3f $spread] ns apart"]]
    report ""

    # Print the clocks
    report "Clocks"
    report [format "%-12s %6s %8s %8s %8s %8s" clock pins earliest latest mean skew]
    foreach clock {core_clk dig_clk apb_clk fab_clk} {
        lassign [arrivals $sinks($clock)] mean earliest latest earliest_pin($clock) latest_pin($clock)
        set skew [expr {$latest - $earliest}]
        if {$clock eq "core_clk"} {
            set note [check [expr {$skew <= $core_skew_limit}] "core_clk skew [format %.3f $skew] ns"]
            set insertion_note [check [expr {$latest <= $insertion_limit}] "core_clk insertion [format %.3f $latest] ns"]
            if {$note eq ""} {
                set note $insertion_note
            }
        } else {
            set note [check [expr {$skew <= $other_skew_limit}] "$clock skew [format %.3f $skew] ns"]
        }
        report [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f%s" $clock [llength $sinks($clock)] \
            $earliest $latest $mean $skew $note]
    }
    report ""

    # Name the earliest and latest pins
    report [format "%-12s %-60s %s" clock "earliest pin" "latest pin"]
    foreach clock {core_clk dig_clk apb_clk fab_clk} {
        report [format "%-12s %-60s %s" $clock [string map {\\ {}} $earliest_pin($clock)] [string map {\\ {}} $latest_pin($clock)]]
    }
    set slowest_pin ""
    set slowest_edge 0.0
    foreach pin $sinks(core_clk) {
        set edge [get_property [get_pins $pin] slew_max]
        if {$edge > $slowest_edge} {
            set slowest_edge $edge
            set slowest_pin $pin
        }
    }
    report [format "Slowest core_clk edge %.3f ns at %s" $slowest_edge [string map {\\ {}} $slowest_pin]]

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
    set west_mean [lindex [arrivals $west] 0]
    set east_mean [lindex [arrivals $east] 0]
    set middle [expr {($west_mean + $east_mean) / 2.0}]
    report [format "fab_clk west stage %.3f ns, east stage %.3f ns, each %.3f ns from their mean%s" $west_mean $east_mean \
        [expr {abs($west_mean - $middle)}] [check [expr {abs($west_mean - $middle) <= $group_spread_limit}] "fab_clk stages apart"]]
    report ""
}

# Time the regional enables at their gates
report "Clock gate enables, $mode mode, slack at the gate's GATE pin"
report [format "%-12s %-44s %8s %8s" group enable setup hold]
foreach group $gate_groups {
    set enable_pin [get_pins $gate($group)/GATE]
    set slacks {}
    foreach side {max min} {
        set ends [find_timing_paths -to $enable_pin -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            error "trunk report: no [expr {$side eq "max" ? "setup" : "hold"}] path reaches the $group gate in $mode mode"
        }
        set end [lindex $ends 0]
        lappend slacks [get_property $end slack]
        regsub {/[^/]*$} [get_full_name [get_property $end startpoint]] {} enable
    }
    lassign $slacks setup hold
    set note ""
    if {$setup < 0.0 || $hold < 0.0} {
        set note "  <-- negative"
        if {$judged} {
            lappend faults "$group gate enable slack in $mode mode"
        }
    }
    report [format "%-12s %-44s %8.3f %8.3f%s" $group $enable $setup $hold $note]
}
report ""

# Give the verdict
if {[llength $faults]} {
    report "Limits at $corner_name, $mode mode: FAIL, [llength $faults] out of range: [join $faults {; }]"
    report ""
    close $section
    exit 1
}
if {$judged} {
    report "Limits at $corner_name, $mode mode: PASS"
    report ""
}
close $section
