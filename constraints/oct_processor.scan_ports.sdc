# oct_processor scan ports

# Chains 0 to 12 shift on core_clk, 13 on dig_clk, 14 on apb_clk and 15 on fab_clk.
# scan_in and scan_out each get 30% of their chain clock's period outside the block.
set scan_share 0.30
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 13} {
        set chain_clock core_clk
    } else {
        set chain_clock [lindex {dig_clk apb_clk fab_clk} [expr {$chain - 13}]]
    }
    set budget [expr {$scan_share * [get_property [get_clocks $chain_clock] period]}]
    set outside [at_mean_arrival $chain_clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
