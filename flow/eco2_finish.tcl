# Metal-only ECO 2: check and save the spliced layout

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/corners.tcl
set ::clock_tree_built 1

# Load the spliced layout at both corners
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_def $results_dir/eco2_3_spliced.def
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco2: [llength [$block getInsts]] instances in the spliced layout"

# Check the routes
set faults [wiring_faults]
set markers [route_markers $reports_dir/eco2_final_drc.rpt]
puts "eco2: $faults wiring faults, $markers router markers"
if {$faults || $markers} {
    error "eco2: the routes have $faults wiring faults and $markers router markers"
}

# Save the layout
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# Extract each corner and report timing
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    foreach clock {core_clk dig_clk apb_clk fab_clk} {
        foreach side {max min} {
            set ends [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            puts [format "eco2: %-5s %-8s %-5s worst %7s ns" $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco2_electrical.rpt
puts "eco2: electrical report in $reports_dir/eco2_electrical.rpt"

# Report the worst paths through the rewired spares
set spares {}
foreach line [lrange [split [string trim [read [open $::env(ECO2_SPARES)]]] \n] 1 end] {
    lappend spares [lindex [split $line ,] 2]
}
set paths $reports_dir/eco2_paths.rpt
set new_pins [get_pins -quiet [lmap spare $spares {string cat $spare /*}]]
report_checks -path_delay max -through $new_pins -group_path_count 20 -format end -scenes slow > $paths
report_checks -path_delay max -through $new_pins -scenes slow -digits 3 >> $paths
report_checks -path_delay min -through $new_pins -group_path_count 20 -format end -scenes fast >> $paths
puts "eco2: paths through the rewired spares in $paths"
