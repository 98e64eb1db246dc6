# Fill and final database

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $results_dir/5_route.odb

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Check the routes
set faults [wiring_faults]
set markers [route_markers $reports_dir/6_final_drc.rpt]
check_antennas -report_file $reports_dir/6_final_antenna.rpt
puts "finish: $faults wiring faults, $markers router markers"
if {$faults} {
    error "finish: the routes have $faults wiring faults"
}

# Rename nets that share a name with an instance
# The clock scripts name a new buffer and its output net alike, and a netlist reader
# refuses a wire and a cell of one name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "finish: renamed $renamed nets that shared a name with an instance"

# Save the layout
# Extraction drops the router's patches, so the layout is written first.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# Extract each corner
# The slow corner takes the kit's maximum rules and the fast corner its minimum rules.
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}

# Report timing by clock and corner
foreach corner {slow fast} {
    foreach clock {core_clk dig_clk apb_clk fab_clk} {
        foreach side {max min} {
            set ends [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0.0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [get_property $end slack]}]
            }
            set ends [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            puts [format "finish: %-5s %-8s %-5s worst %7s ns, total negative %8.3f ns" $corner $clock \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical.rpt
