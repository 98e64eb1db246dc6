# Slow and fast corners

set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Load a saved stage at both corners
# The SRAMs have a typical view only, which serves both corners under their own derates.
# Estimates follow the slow extraction rules, since the platform's wire values put the
# clock trees about 0.4 ns later than extraction does.
proc load_corners {database} {
    global tech_lef cell_lef sram_lefs slow_lib fast_lib sram_libs func_sdc platform_dir dont_use extraction_rules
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
    read_db $database
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    estimate_with_rules $extraction_rules
    set_dont_use $dont_use
    set_propagated_clock [all_clocks]
}
