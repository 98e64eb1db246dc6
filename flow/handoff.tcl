# Hand-off views of one corner

source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Pick the corner's library and extraction rules
set corner_lib [dict get {
    ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
    tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
    ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
set corner_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# Load the final layout with this corner alone
# A session with several corners gives the fast view the slow clock-to-output, which
# would hide hold misses at the top.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/$corner_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $results_dir/6_final.odb

# Extract this corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rules.calibre
write_spef $handoff_dir/oct_processor_$corner.spef
read_spef $handoff_dir/oct_processor_$corner.spef
puts "handoff: wrote oct_processor_$corner.spef"

# Read the model's constraints
# The port budgets follow the extracted tree, so they are read after the SPEF. The copy
# has no driving cells, which name the slow library and would be counted into every arc,
# and no case analysis, so that scan_en and scan_mode keep their arcs for the shift mode.
set ::clock_tree_built 1
read_sdc $build_dir/handoff_work/oct_processor.model.sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name oct_processor_$corner $handoff_dir/oct_processor_$corner.lib
puts "handoff: wrote oct_processor_$corner.lib"

# Write the netlists and the abstract once, with the slow corner
if {$corner eq "ss_100C_1v60"} {
    write_verilog $handoff_dir/oct_processor.v
    write_verilog -include_pwr_gnd $handoff_dir/oct_processor_power.v
    puts "handoff: wrote oct_processor.v and oct_processor_power.v"

    # Write the abstract without a met5 obstruction
    # Every layer in use is blocked over the die. The met5 straps are the VPWR and VGND pins
    # themselves, so the met5 obstruction is taken out again to leave the top free to join them.
    set full_abstract $build_dir/handoff_work/oct_processor_full.lef
    write_abstract_lef -bloat_occupied_layers $full_abstract
    set full_file [open $full_abstract]
    set abstract_file [open $handoff_dir/oct_processor.lef w]
    set section ""
    set skipping 0
    while {[gets $full_file line] >= 0} {
        set words [split [string trim [string map {";" ""} $line]]]
        set keyword [lindex $words 0]
        if {$section eq "" && $keyword eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $keyword eq "END"} {
            set section ""
            set skipping 0
        } elseif {$section eq "obs" && $keyword eq "LAYER"} {
            set skipping [expr {[lindex $words end] eq "met5"}]
        }
        if {!$skipping} {
            puts $abstract_file $line
        }
    }
    close $full_file
    close $abstract_file
    puts "handoff: wrote oct_processor.lef"
}
