# Port slack

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)

# Pick the corner
set corner $::env(PORT_CORNER)
set corner_views {ss {ss_100C_1v60 max} ff {ff_n40C_1v95 min}}
if {![dict exists $corner_views $corner]} {
    error "port slack: no corner $corner, name ss or ff"
}
lassign [dict get $corner_views $corner] corner_name rules_name

# Load the final layout at this corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(PORT_ODB)
if {![layout_is_routed]} {
    error "port slack: $::env(PORT_ODB) is not routed"
}

# Extract the wires with the corner's rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_name.calibre
set spef $reports_dir/port_slack_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Report the digitizer's and each DMA port group
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {![llength $paths]} {
        error "port slack: no path for $args"
    }
    set path [lindex $paths 0]
    list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}
set section [open $::env(PORT_REPORT) w]
puts $section "Port slack at $corner_name, extracted with the $rules_name rules, [file tail $::env(PORT_ODB)] of $build_dir"
puts $section [format "%-18s %9s %9s  %s" ports setup hold "worst setup endpoint"]
foreach {label option pattern} {
    dig_data* -from dig_data* dig_sweep_start -from dig_sweep_start
    dma_in_* -from dma_in_* dma_credit_in* -from dma_credit_in* dma_rst_n -from dma_rst_n
    dma_out_* -to dma_out_* dma_credit_out* -to dma_credit_out*
} {
    lassign [worst max $option [get_ports $pattern]] setup endpoint
    lassign [worst min $option [get_ports $pattern]] hold
    puts $section [format "%-18s %9s %9s  %s" $label $setup $hold $endpoint]
}
close $section
puts "port slack: [file tail $::env(PORT_REPORT)] written"
