# Metal-only ECO 2: route the changed nets alone

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)

# Load the patched layout from DEF
# This is a scratch session, read from DEF, since the held-wire edits below crash on
# a session read from the database.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $results_dir/eco2_1_trimmed.def
set block [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [read [open $results_dir/eco2_changed_nets.txt]]] \n] {
    dict set changed $name 1
}
set released [dict create]
if {[info exists ::env(ECO2_RELEASED)] && [file exists $::env(ECO2_RELEASED)]} {
    foreach name [split [string trim [read [open $::env(ECO2_RELEASED)]]] \n] {
        if {$name ne ""} {
            dict set released [string map {/ \\/ [ \\[ ] \\]} $name] 1
        }
    }
}
puts "eco2: [dict size $changed] changed nets, [dict size $released] released nets"

# Hold every other net as special wiring
# Each held shape becomes a special box on its own net, so the router keeps clear
# of it and routes only the regular nets that remain.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $released $name]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    $net setSpecial
    lappend held_nets $net
    incr held
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
}
puts "eco2: $held nets held with $boxes special boxes"

# Route the changed nets
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}
set overflow [global_route_overflow -verbose]
puts "eco2: global route overflow $overflow"
set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $reports_dir/eco2_route_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -skip_antennas]
} message]

# Name the held nets over pins without access
# The router's pin access finds no point on a pin that held met1 covers. Each held
# net whose met1 lies within 0.3 um of such a pin is written out, to be released by
# name in the next run.
if {$failed} {
    set margin [expr {int(0.3 * [$block getDefUnits])}]
    set blockers [dict create]
    set report [open $reports_dir/eco2_pin_access.rpt w]
    foreach {line inst_name pin} [regexp -all -inline {No access point for (\S+)/(\w+) } $route_log] {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        set box [[$inst findITerm $pin] getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        foreach net [$block getNets] {
            if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach special [$net getSWires] {
                foreach special_box [$special getWires] {
                    if {[$special_box isVia] || [[$special_box getTechLayer] getName] ne "met1"} {
                        continue
                    }
                    if {[$special_box xMin] < $x2 && [$special_box xMax] > $x1 && [$special_box yMin] < $y2 && [$special_box yMax] > $y1} {
                        dict set blockers [$net getName] 1
                        puts $report "$inst_name/$pin: held met1 of [$net getName]"
                    }
                }
            }
        }
    }
    close $report
    set list [open $reports_dir/eco2_blocking_nets.txt w]
    puts $list [join [lsort [dict keys $blockers]] \n]
    close $list
    error "eco2: the router found pins without access ($message); [dict size $blockers] held nets cover them, listed in $reports_dir/eco2_blocking_nets.txt"
}
set markers [detailed_route_num_drvs]
puts "eco2: $markers router markers"

# Cure antenna violations with metal bridges alone
# The router's own cure adds diodes, which a metal-only change can't take.
set violations [check_antennas -report_file $reports_dir/eco2_antenna_before.rpt]
puts "eco2: $violations antenna violations after routing"
if {$violations} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -spare_given
    detailed_route -output_drc $reports_dir/eco2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1 -skip_antennas
    set markers [detailed_route_num_drvs]
    set violations [check_antennas -report_file $reports_dir/eco2_antenna.rpt]
    puts "eco2: $violations antenna violations and $markers router markers after bridging"
}
if {$markers || $violations} {
    error "eco2: $markers router markers and $violations antenna violations remain"
}

# Write the changed nets' routes
# The held boxes are dropped first, since DEF can't carry some of them as special
# wiring, and only the changed nets are read back from this file.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $results_dir/eco2_2_routed.def
