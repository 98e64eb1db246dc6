# Power grid

# Connect supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Size the straps
# Budget 1.5% (27 mV) at 100 mW, 10 x 5 mW of SRAM and about 50 mW of cells, fed
# from the met5 pins at both die edges. Each met5 pair carries I x pitch / height
# and drops I_strap x R_strap / 8 at its middle, R_strap = 0.0285 ohm/sq x width of
# die / strap width. The met4 straps drop J x 0.047 x met4 pitch x met5 pitch^2 /
# (8 x met4 width) between two met5 straps.
set die_box [$block getDieArea]
set die_width [ord::dbu_to_microns [$die_box dx]]
set die_height [ord::dbu_to_microns [$die_box dy]]
set supply_current [expr {0.100 / 1.8}]
set met5_drop [expr {$supply_current * $met5_strap_pitch / $die_height * 0.0285 * $die_width / $met5_strap_width / 8.0}]
set current_density [expr {$supply_current / ($die_width * $die_height)}]
set met4_drop [expr {$current_density * 0.047 * $met4_strap_pitch * pow($met5_strap_pitch, 2) / (8.0 * $met4_strap_width)}]
puts [format "grid drop estimate: met5 %.1f mV, met4 %.2f mV, %.2f%% of 1.8 V" \
    [expr {$met5_drop * 1e3}] [expr {$met4_drop * 1e3}] [expr {($met5_drop + $met4_drop) / 1.8 * 100}]]
if {$met5_drop + $met4_drop > 0.015 * 1.8} {
    error "power grid straps exceed the 1.5% drop budget"
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
# The met5 straps cross each macro and land on its met4 vccd1 and vssd1 ring.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo] -starts_with POWER
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
