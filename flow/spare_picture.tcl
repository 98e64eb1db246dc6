# Spare modules over the floorplan

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $results_dir/3_place.def
set block [ord::get_db_block]

# Mark the spares, pass-through groups and the clear's route
# This session is never saved. Standard cells are too small to show at this scale, so
# each kept cell gets a square obstruction of its own layer's colour, and every other
# cell, the supply wiring and the pins are removed.
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set marks {spare {met2 9} passthrough {met3 8} clear {met1 12}}
set counts [dict create spare 0 passthrough 0 clear 0]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} continue
    set kind ""
    if {[string match spare_* $name]} {
        set kind spare
    } elseif {[string match clear_* $name]} {
        set kind clear
    } elseif {[string match u_passthrough/* $name] && [$inst getPlacementStatus] eq "FIRM"} {
        set kind passthrough
    }
    if {$kind ne ""} {
        lassign [dict get $marks $kind] layer half
        lassign [$inst getLocation] x y
        set half [expr {$half * $dbu}]
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
        dict incr counts $kind
    }
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
}
dict for {kind count} $counts {
    puts "spare picture: $count $kind cells marked"
}
save_image -resolution 3.0 $::env(PICTURE_FILE)
