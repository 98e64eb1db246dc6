# Floorplan stage

source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $results_dir/1_synth.v
link_design $design

# Derive the core
# The core holds cells, taps and macros at the target utilization. Taps take
# 0.46 um in every 2 x 14 um of row outside the macros, and the scan swap adds
# the difference between each flop and its twin.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set blocked_area [expr {$blocked_area + ([ord::dbu_to_microns [$master getWidth]] + 2 * $macro_halo) \
            * ([ord::dbu_to_microns [$master getHeight]] + 2 * $macro_halo)}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d+)$} [$master getName] -> enable kind drive]} {
        set twin [$db findMaster [expr {$enable eq "e" ? "sky130_fd_sc_hd__se$kind" : "sky130_fd_sc_hd__s$kind"}]_$drive]
        if {$twin ne "NULL"} {
            set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$twin getWidth]] \
                * [ord::dbu_to_microns [$twin getHeight]] - $area}]
        }
    }
}
set tap_share [expr {0.46 / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $scan_growth + $macro_area - $tap_share * $blocked_area) / ($utilization - $tap_share)}]
set row_height 2.72
set site_width 0.46
set derived_sites [expr {round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set derived_rows [expr {round($derived_sites * $site_width / $aspect_ratio / $row_height)}]
puts [format "derive: cells %.0f um2, scan growth %.0f um2, macros %.0f um2 (%.0f with halos)" \
    $cell_area $scan_growth $macro_area $blocked_area]
puts [format "derive: taps %.4f of free rows, core = (cells + scan + macros - taps x macros) / (%.2f - taps) = %.0f um2" \
    $tap_share $utilization $core_area]
puts [format "derive: %d sites by %d rows, %.2f x %.2f um" $derived_sites $derived_rows \
    [expr {$derived_sites * $site_width}] [expr {$derived_rows * $row_height}]]

# Take the frozen core
# The outline was frozen from this derivation on the netlist of the RTL freeze. A
# later netlist only reports how far its own derivation lies from it.
lassign $frozen_core site_count row_count
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
puts [format "floorplan: frozen core %d sites by %d rows, %.2f x %.2f um at %.2f:1" $site_count $row_count \
    $core_width $core_height [expr {$core_width / $core_height}]]

# Make the rows
initialize_floorplan -rows $row_count -sites $site_count -core_space $core_margin -site $site
source $platform_dir/make_tracks.tcl
align_tracks

# Place macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops
source flow/scan_replace.tcl

# Build the power grid
source flow/pdn.tcl

# Report utilization
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: utilization %.2f%% of %.0f um2" [expr {100.0 * $used / ($core_width * $core_height)}] \
    [expr {$core_width * $core_height}]]

# Save
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
