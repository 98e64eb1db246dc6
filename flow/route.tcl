# Global and detailed routing

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $results_dir/4_cts.odb
set block [ord::get_db_block]

# Give the SRAM inputs a gate area
# The macro LEFs carry no antenna values, so a long wire into an SRAM pin passes
# check_antennas and still breaks the rule in the GDS. The value is the one in the
# run-time LEF copy that sign-off reads.
set sram_gate_area 0.06
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && ![$mterm hasDefaultAntennaModel]} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_gate_area
            }
        }
    }
}

# Protect the SRAM clock pins
# Each SRAM clock chain ends in an inverter up to 400 um from its pin, on a long met4 wire
# into a met4 pin. The layout tool's antenna check passes such a wire where OpenROAD's,
# which the sign-off runs, fails it (2,512 against 400 on met4), so its repair never
# protects it. Every SRAM clock pin gets a diode just outside its macro's halo.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set dbu [$block getDefUnits]
set clearance [expr {round(($macro_halo + 2.0) * $dbu)}]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match clk? [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set sides [list [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $clearance}] $y] \
            [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $clearance}] $y] \
            [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $clearance}]] \
            [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $clearance}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance diode_x diode_y
        set diode [odb::dbInst_create $block $diode_master sram_clock_diode_[incr index]]
        $diode setLocation $diode_x $diode_y
        $diode setPlacementStatus PLACED
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $net setDoNotTouch $held
    }
}
puts "route: $index SRAM clock pins protected by diodes"

# Set the routing layers
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# Route globally
# The first layer adjustments keep met2 clear for the detailed router. Each later set
# trades that for room, and the stage stops if none routes without overflow.
set adjustments {
    {0.6 0.45 0.2 0.15}
    {0.45 0.35 0.1 0.1}
    {0.3 0.3 0.1 0.1}
    {0.15 0.15 0.05 0.05}
    {0.0 0.0 0.0 0.0}
}
foreach adjustment $adjustments {
    foreach layer {met1 met2 met3 met4} share $adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
    set overflow [global_route_overflow -congestion_report_file $reports_dir/5_1_congestion.rpt]
    puts "route: layer adjustments $adjustment, overflow $overflow tracks"
    if {$overflow == 0} {
        break
    }
}
if {$overflow != 0} {
    error "route: global routing leaves $overflow tracks of overflow"
}

# Repair limits, timing and antennas on the global routes
# Antennas come last, because the buffers of the other repairs bring new nets. The
# margin covers the detailed routes, which run longer on one layer than the global
# ones.
global_route -start_incremental
estimate_parasitics -global_routing

# Repair the test nets too
# scan_en and scan_mode are constant in both modes' case analysis, so their buffer
# trees would keep any slew. They are freed for the design repair alone.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design {*}$repair_design_options {*}$route_repair_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.05

# Repair the limits again
# Timing repair resizes and buffers after the design repair, and can leave a slow edge
# behind it.
if {$route_repair_after_timing} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design {*}$repair_design_options {*}$route_repair_options
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
set overflow [global_route_overflow -end_incremental]
puts "route: overflow $overflow tracks after repair"
if {$overflow != 0} {
    error "route: repair leaves $overflow tracks of overflow"
}
check_placement

# Place decap cells
# Every gap that takes one gets decap once no step adds cells, and ahead of detailed
# routing, so that the routes keep their spacing to them. Plain fill follows routing.
if {[llength $decap_cells]} {
    source flow/decap.tcl
    lassign [place_decap $decap_cells $padded_masters] decap_count decap_area
    global_connect
    puts [format "route: %d decap cells, %.0f um2" $decap_count $decap_area]
    check_placement
}
write_db $results_dir/5_1_grt.odb

# Route in detail
detailed_route -output_drc $reports_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Repair the antennas that the detailed routes left
# A detailed route can run longer on one layer than its guide, so each round puts
# diodes on the nets still over the ratio and routes them again.
set antenna_nets [check_antennas -report_file $reports_dir/5_route_antenna.rpt]
puts "route: $antenna_nets nets over the antenna ratio after detailed routing"
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    set antenna_nets [check_antennas -report_file $reports_dir/5_route_antenna.rpt]
    puts "route: $antenna_nets nets over the antenna ratio after repair round $round"
}
write_db $results_dir/5_route.odb
