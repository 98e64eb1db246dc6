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

# Read the constraints without the input driving cells
# The driving cells name the slow library, and write_timing_model would count them into
# every arc of the model.
set ::clock_tree_built 1
read_sdc $build_dir/handoff_constraints/oct_processor.func.sdc
set_propagated_clock [all_clocks]

# Extract this corner and write the model
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rules.calibre
write_spef $handoff_dir/oct_processor_$corner.spef
read_spef $handoff_dir/oct_processor_$corner.spef
write_timing_model -library_name oct_processor_$corner $handoff_dir/oct_processor_$corner.lib
puts "handoff: wrote oct_processor_$corner.lib and its SPEF"

# Write the abstract once, with the slow corner
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/oct_processor.lef
    puts "handoff: wrote oct_processor.lef"
}
