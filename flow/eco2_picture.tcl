# ECO 2 spares picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $results_dir/6_final.def
set block [ord::get_db_block]

# Read the used spares and the changed nets
set used [dict create]
set table [open $::env(ECO2_SPARES)]
gets $table
while {[gets $table line] >= 0} {
    dict set used [lindex [split $line ,] 2] 1
}
close $table
set changed [dict create]
foreach name [split [string trim [read [open $results_dir/eco2_changed_nets.txt]]] \n] {
    dict set changed $name 1
}
puts "eco2 picture: [dict size $used] spares, [dict size $changed] changed nets"

# Keep only the used spares, the changed nets' wires and the macros
# This session is never saved. The picture is drawn without the GUI's display
# controls, so everything else is removed from the database instead.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
        continue
    }
    if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[dict exists $used [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}

# Frame the used spares
set dbu [$block getDefUnits]
set margin [expr {60 * $dbu}]
set box [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $box -resolution 1.0 $::env(PICTURE_FILE)
