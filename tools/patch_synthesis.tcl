# ECO patch synthesis

set top $::env(PATCH_TOP)
set netlist_file $::env(PATCH_NETLIST)
file mkdir [file dirname $netlist_file]

# Read libraries
set_thread_count 4
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use {*probe_p_8 *probec_p_8 *lpflow*}
read_lef $::env(TECH_LEF)

# Keep registers by name
# The stage names each register after the RTL's, and equivalence pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the patch
read_rtl -top $top $::env(PATCH_SOURCE)
set_flatten_separator /
read_sdc $::env(PATCH_SDC)

# Synthesize for speed
# The patch joins late next-state nets and a 32-bit count, and is small enough that
# speed costs little area.
synthesize -effort high -goal speed
report_results
report_cell_usage
write_netlist -flat $netlist_file
