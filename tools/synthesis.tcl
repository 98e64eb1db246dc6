# oct_processor synthesis

set top $::env(SYNTH_TOP)
set netlist_file $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist_file] $reports

# Read libraries
set_thread_count 4
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use {*probe_p_8 *probec_p_8 *lpflow*}
read_lef $::env(TECH_LEF)

# Keep registers by name
# Registers that are constant or equal from reset on would otherwise be joined, which the
# register-by-register sign-off check against the RTL can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates
# Enabled banks get sdlclkp gates, whose SCE pin the scan stitch later ties to scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 4

# Read design
# Units keep their borders, so that every cell name starts with its unit.
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
set_flatten_separator /
set_keep_hierarchy capture resampler dispersion fft magnitude estimator control apb_bridge passthrough
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the regional gates
set_dont_touch [get_cells u_control/u_gate_*/u_cell]

# Synthesize
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cell_usage.rpt
report_design_area > $reports/synth_area.rpt
write_netlist -flat -paths $netlist_file

# Count cells by unit
set counts [dict create]
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> cell name]} {
        set unit [lindex [split $name /] 0]
        if {![string match u_* $unit]} {
            set unit top
        }
        dict incr counts $unit
    }
}
close $netlist
set report [open $reports/synth_cells_by_unit.rpt w]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d" $unit [dict get $counts $unit]]
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
puts $report [format "%-16s %8d" total $total]
close $report
