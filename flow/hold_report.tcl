# Hold path record

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)

# Pick the corner and mode
set corner ss
if {[info exists ::env(HOLD_CORNER)]} {
    set corner $::env(HOLD_CORNER)
}
set mode func
if {[info exists ::env(HOLD_MODE)]} {
    set mode $::env(HOLD_MODE)
}
set corner_views {ss {ss_100C_1v60 max} ff {ff_n40C_1v95 min}}
if {![dict exists $corner_views $corner]} {
    error "hold report: no corner $corner, name ss or ff"
}
lassign [dict get $corner_views $corner] corner_name rules_name
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/$design.shift.sdc"}]
set mode_sdcs [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdcs $mode]} {
    error "hold report: no mode $mode, name func or shift"
}
set mode_sdc [dict get $mode_sdcs $mode]
if {![file exists $mode_sdc]} {
    error "hold report: the $mode mode's constraints $mode_sdc are missing"
}

# Write the section as it grows
set section [open $reports_dir/hold_${corner}_$mode.rpt w]
proc report {line} {
    puts $line
    puts $::section $line
    flush $::section
}

# Load the final layout at this corner alone
# A session with several corners gives the fast view the slow clock latencies, so every
# corner has a session of its own. The SRAMs have a typical view only.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $results_dir/6_final.odb
set block [ord::get_db_block]
if {![layout_is_routed]} {
    error "hold report: the final layout is not routed"
}

# Extract the wires with the corner's rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_name.calibre
set spef $reports_dir/hold_${corner}_$mode.spef
write_spef $spef
read_spef $spef
file delete $spef

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Name the SRAM instances and the asynchronous pins
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\/ / \\ {}} [$inst getName]] 1
    }
}
if {![dict size $macros]} {
    error "hold report: the layout has no SRAM"
}
set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

# Sort a path into its class
# The first rule that fits wins, so a path that touches an SRAM is always counted as such.
proc path_class {start end start_clock end_clock} {
    global macros async_pins
    set start_inst [regsub {/[^/]*$} $start {}]
    set end_inst [regsub {/[^/]*$} $end {}]
    set end_pin [regsub {^.*/} $end {}]
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {!$start_port && [dict exists $macros $start_inst]} {
        return "SRAM read data to register"
    }
    if {!$end_port && [dict exists $macros $end_inst]} {
        return "register to SRAM input"
    }
    if {$end_pin eq "SCD" || [string match scan_in* $start] || [string match scan_out* $end]} {
        return "scan shift"
    }
    if {[dict exists $async_pins $end]} {
        return "reset removal"
    }
    if {($start_clock ne "none" && $start_clock ne $end_clock) || [regexp {/(first|second)_stage} $end_inst]} {
        return "crossing or synchronizer"
    }
    if {$end_pin eq "GATE"} {
        return "clock gate enable"
    }
    if {$start_port} {
        return "input port to register"
    }
    if {$end_port} {
        return "register to output port"
    }
    return "register to register, $end_clock"
}

# Collect the worst hold paths to every endpoint
# An endpoint can be reached by paths of several classes, so each endpoint gives its
# worst paths from different startpoints and is counted once in every class they have.
set paths_per_endpoint 20
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count $paths_per_endpoint \
    -unique_paths_to_endpoint]
if {![llength $ends]} {
    error "hold report: no hold path in $mode mode"
}
set endpoint_slack {}
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set slack [get_property $path_end slack]
    set key [list [path_class $start $end $start_clock $end_clock] $end]
    if {![dict exists $endpoint_slack $key] || $slack < [dict get $endpoint_slack $key]} {
        dict set endpoint_slack $key $slack
    }
}
puts "hold report: [llength $ends] paths to [llength [lsort -unique [lmap key [dict keys $endpoint_slack] {lindex $key 1}]]] endpoints"

# Find the worst endpoint of each class
set classes {}
set count {}
set negative {}
dict for {key slack} $endpoint_slack {
    lassign $key class end
    dict incr count $class
    if {$slack < 0.0} {
        dict incr negative $class
    }
    if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
        dict set classes $class [list $slack $end]
    }
}

# Check that every class the design has is timed
set expected {"SRAM read data to register" "register to SRAM input" "clock gate enable" "input port to register"
    "register to output port"}
foreach clock {core_clk dig_clk apb_clk fab_clk} {
    lappend expected "register to register, $clock"
}
if {$mode eq "func"} {
    lappend expected "reset removal"
} else {
    lappend expected "scan shift"
}
foreach class $expected {
    if {![dict exists $classes $class]} {
        error "hold report: no $class path in $mode mode"
    }
}

# Print the classes, worst first
report "Hold record: $design 6_final, $corner_name, $mode mode"
report "extracted wires, $rules_name RC rules, propagated clocks, worst hold slack of each class in ns"
report "Up to $paths_per_endpoint paths from different startpoints are taken to every endpoint, and an endpoint"
report "counts once in each class that its paths fall into."
report ""
report [format "%-34s %9s %8s %8s  %s" class endpoints negative slack "worst endpoint"]
set sram_classes 0
foreach entry [lsort -real -index 1 [lmap {class worst} $classes {list $class [lindex $worst 0] [lindex $worst 1]}]] {
    lassign $entry class slack end
    set mark ""
    if {[string match *SRAM* $class]} {
        set mark " *"
        incr sram_classes
    }
    set failing [expr {[dict exists $negative $class] ? [dict get $negative $class] : 0}]
    report [format "%-34s %9d %8d %8.3f  %s" $class$mark [dict get $count $class] $failing $slack $end]
}
report ""
if {$sram_classes} {
    report "* The path starts or ends at an SRAM pin. The SRAM views are typical only and are timed here"
    report "with the constraints' SRAM derate in place of a view of this corner, so keep this margin."
}
report ""
close $section
