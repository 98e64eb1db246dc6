# Timing model read-back

source flow/settings.tcl
set view $::env(MODEL_CHECK_VIEW)
set handoff_dir $build_dir/handoff
set model_lib $::env(MODEL_CHECK_LIB)
set flat_file $reports_dir/model_check_flat.tcl
set report_file [expr {[info exists ::env(MODEL_CHECK_REPORT)] ? $::env(MODEL_CHECK_REPORT) : "$reports_dir/model_check.rpt"}]
set clocks {core_clk dig_clk apb_clk fab_clk}
set started [clock milliseconds]

# Model optimism allowed on any interface, in ns
set optimism_limit 0.05

# Interfaces by port pattern, the first match binds
set interfaces {
    resets      {core_rst_n dig_rst_n apb_rst_n}
    digitizer   {dig_data* dig_sweep_start}
    axi_stream  {axis_*}
    apb         {apb_*}
    dma         {dma_*}
    scan        {scan_in* scan_out*}
}

proc interface_of {port} {
    foreach {name patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return ""
}

# Collect the worst slack of each interface, direction and side
proc port_slacks {} {
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $::clocks} {
            continue
        }
        set interface [interface_of $name]
        if {$interface eq ""} {
            continue
        }
        set direction [get_property $port direction]
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {$slack eq "" || abs($slack) > 1e9} {
                continue
            }
            set key [list $interface $direction $side]
            if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
                dict set found $key [list $slack $name]
            }
        }
    }
    return $found
}

if {$view ni {flat model}} {
    error "model check: MODEL_CHECK_VIEW is $view, not flat or model"
}
file delete $report_file

if {$view eq "flat"} {
    file delete $flat_file

    # Load the routed netlist with the slow SPEF
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_liberty $slow_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_verilog $handoff_dir/oct_processor.v
    link_design oct_processor
    read_spef $handoff_dir/oct_processor_ss_100C_1v60.spef

    # Read the functional constraints as sign-off does
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]

    # Find the arrival at each clock's reference register
    # The port budgets count from the register nearest the mean clock arrival, late for
    # a launch and early for a capture. The model has no registers, so the read-back
    # moves its port delays by these arrivals.
    set offsets {}
    foreach clock $clocks {
        set reference [lindex [at_mean_arrival $clock] 3]
        set late [get_property $reference arrival_max_rise]
        set early [get_property $reference arrival_min_rise]
        dict set offsets $clock [list $late $early]
        puts [format "model check: %-8s reference %s, late %.3f ns, early %.3f ns" $clock [get_full_name $reference] $late $early]
    }

    # Save the flat slacks for the model session
    set slacks [port_slacks]
    set file [open $flat_file w]
    puts $file [list set flat_offsets $offsets]
    puts $file [list set flat_slacks $slacks]
    close $file
    puts "model check: flat design timed in [expr {([clock milliseconds] - $started) / 1000.0}] s"
    exit 0
}

if {![file exists $flat_file]} {
    error "model check: $flat_file is missing, so the flat design was not timed first"
}
source $flat_file

# Write a wrapper that holds the model as one instance
set netlist [open $handoff_dir/oct_processor.v]
set names {}
set declarations {}
set connections {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $netlist
set wrapper $reports_dir/model_check_wrapper.v
set file [open $wrapper w]
puts $file "module oct_processor_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  oct_processor u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

# Load the model alone
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff_dir/oct_processor.lef
read_liberty $slow_lib
read_liberty $model_lib
read_verilog $wrapper
link_design oct_processor_wrapper
puts "model check: model [file tail $model_lib] linked as u_block"

# Move the port delays that count from the mean arrival to the flat reference arrivals
# The digitizer's delays count from dig_clk at its pin, as the model's arcs do, so they
# stay as they are.
rename set_input_delay plain_set_input_delay
rename set_output_delay plain_set_output_delay

proc moved_delay {command words} {
    set clock ""
    set side ""
    set index -1
    set at_mean [lsearch -exact $words mean_arrival]
    if {$at_mean > 0 && [lindex $words [expr {$at_mean - 1}]] eq "-reference_pin"} {
        set words [lreplace $words [expr {$at_mean - 1}] $at_mean]
    } else {
        set at_mean -1
    }
    for {set position 0} {$position < [llength $words]} {incr position} {
        set word [lindex $words $position]
        if {$word eq "-clock"} {
            incr position
            set clock [lindex $words $position]
        } elseif {$word in {-max -min}} {
            set side [string range $word 1 end]
        } elseif {$index < 0 && [string is double -strict $word]} {
            set index $position
        }
    }
    if {$clock eq "" || $side eq "" || $index < 0} {
        error "model check: $command needs -clock, -max or -min and a delay: $words"
    }
    if {$at_mean < 0} {
        uplevel #0 [list $command {*}$words]
        return
    }
    lassign [dict get $::flat_offsets $clock] late early
    set delay [lindex $words $index]
    if {$command eq "plain_set_input_delay"} {
        set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
        set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    uplevel #0 [list $command {*}[lreplace $words $index $index $delay]]
}

proc set_input_delay {args} {
    moved_delay plain_set_input_delay $args
}

proc set_output_delay {args} {
    moved_delay plain_set_output_delay $args
}

proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin mean_arrival]
}

# Read the port constraints alone
# The helper and every line that names an inner cell or the SRAMs are left out, since
# the model has none of them. The cell derates stay: the model's clock-to-output arcs
# carry no derate, as a library cell's do not, while its setup and hold arcs already
# hold the inner derates and a cell derate leaves them as they are.
proc read_port_constraints {path} {
    set file [open $path]
    set kept {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*source\s+(\S+)} $line -> source]} {
            uplevel #0 [join $kept \n]
            set kept {}
            if {![string match */signoff/* $source]} {
                read_port_constraints $source
            }
            continue
        }
        if {[regexp {get_cells|get_lib_cells|sram_cells} $line]} {
            continue
        }
        lappend kept $line
    }
    close $file
    uplevel #0 [join $kept \n]
}
read_port_constraints $func_sdc
set_propagated_clock [all_clocks]

# Compare the model with the flat design
# The raw resets are bounded with the clock latency ignored. A model arc counts from
# its clock pin, so it takes the inner latency off that bound and reads optimistic by
# about that much: the resets are listed, and judged by the flat sign-off alone.
set unjudged {resets}
set slacks [port_slacks]
set rows {}
set faults {}
foreach {interface patterns} $interfaces {
    foreach direction {input output} {
        foreach side {max min} {
            set key [list $interface $direction $side]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            lassign [expr {[dict exists $flat_slacks $key] ? [dict get $flat_slacks $key] : {{} {}}}] flat port
            lassign [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : {{} {}}}] model
            if {$flat eq "" && $model eq ""} {
                continue
            }
            set difference ""
            if {$flat eq "" || $model eq ""} {
                lappend faults "$interface $direction $check: timed in one view only"
            } else {
                set difference [expr {$model - $flat}]
                if {$difference > $optimism_limit && $interface ni $unjudged} {
                    lappend faults [format "%s %s %s: the model is %.3f ns optimistic" $interface $direction $check $difference]
                }
            }
            lappend rows [list $interface $direction $check $flat $model $difference $port]
        }
    }
}

# Write the report
set file [open $report_file w]
puts $file "Timing model read-back at ss_100C_1v60"
puts $file ""
puts $file "Flat: routed netlist, slow SPEF and [file tail $func_sdc] with propagated clocks."
puts $file "Model: [file tail $model_lib] alone, under the same port constraints, each delay moved by"
puts $file "its clock's reference register arrival in the flat design, except the digitizer's,"
puts $file "which count from dig_clk at its pin."
puts $file ""
puts $file [format "%-8s %-8s %7s %7s" clock "" late early]
foreach clock $clocks {
    lassign [dict get $flat_offsets $clock] late early
    puts $file [format "%-8s %-8s %7.3f %7.3f" $clock reference $late $early]
}
puts $file ""
puts $file [format "%-11s %-6s %-5s %8s %8s %10s  %s" interface ports check flat model model-flat "worst flat port"]
foreach row $rows {
    lassign $row interface direction check flat model difference port
    set cells {}
    foreach value [list $flat $model $difference] {
        if {$value eq ""} {
            lappend cells none
        } elseif {abs($value) < 0.0005} {
            lappend cells 0.000
        } else {
            lappend cells [format %.3f $value]
        }
    }
    puts $file [format "%-11s %-6s %-5s %8s %8s %10s  %s" $interface $direction $check {*}$cells $port]
}
puts $file ""
puts $file "Not judged: $unjudged (the bound ignores clock latency, which a model arc cannot)."
puts $file "The flat design takes clock reconvergence credit where a port's register shares"
puts $file "clock buffers with the reference register. The model has none, so it reads that"
puts $file "much pessimistic at the outputs."
puts $file ""
if {[llength $faults]} {
    foreach fault $faults {
        puts $file "FAIL $fault"
    }
} else {
    puts $file "PASS: no interface is more than $optimism_limit ns optimistic in the model"
}
close $file
puts "model check: wrote $report_file in [expr {([clock milliseconds] - $started) / 1000.0}] s"
if {[llength $faults]} {
    error "model check: [llength $faults] interfaces fail, see $report_file"
}
