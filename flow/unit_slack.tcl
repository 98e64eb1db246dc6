# Setup slack by unit

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)

# Pick the layout and the constraints
# Any routed database can be timed against any functional SDC, so a layout built for
# one period can be read at another.
set database [expr {[info exists ::env(UNIT_SLACK_ODB)] ? $::env(UNIT_SLACK_ODB) : "$results_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(UNIT_SLACK_REPORT)] ? $::env(UNIT_SLACK_REPORT) : "$reports_dir/unit_slack.rpt"}]
foreach file [list $database $func_sdc] {
    if {![file exists $file]} {
        error "unit slack: no file $file"
    }
}

# Load the layout at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $database
if {![layout_is_routed]} {
    error "unit slack: $database is not routed"
}

# Extract the wires with the slow rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef
file delete $spef

# Read the constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Collect register-to-register core_clk endpoints by unit
# Paths from or to ports are left out, since their budgets don't follow the period.
set worst [dict create]
set failing [dict create]
set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk"} continue
    set unit [lindex [split $endpoint /] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        set start [get_full_name [get_property $path startpoint]]
        dict set worst $unit [list $slack $start $endpoint]
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}

# Write the table
set period [get_property [get_clocks core_clk] period]
set report [open $report_file w]
puts $report "Setup slack by unit: [file tail $database] against [file tail $func_sdc], core_clk $period ns"
puts $report "ss_100C_1v60, extracted wires, propagated clocks, register to register, endpoints within 1.0 ns"
puts $report [format "%-16s %9s %8s  %s" unit "worst ns" failing "worst path"]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack start endpoint
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $report [format "%-16s %9.3f %8d  %s -> %s" $unit $slack $count $start $endpoint]
}
set total 0
foreach count [dict values $failing] {
    incr total $count
}
puts $report "failing endpoints: $total"
close $report
puts "unit slack: wrote $report_file, $total failing endpoints"
