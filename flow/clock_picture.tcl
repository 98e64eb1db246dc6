# Clock structure picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $results_dir/6_final.def

# Keep only the clock wires, the clock cells and the macros
# This session is never saved. The picture is drawn without the GUI's display
# controls, so everything else is removed from the database instead.
set block [ord::get_db_block]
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
    } elseif {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)} $master]} {
        odb::dbInst_destroy $inst
    }
}

# Draw
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$reports_dir/6_final_clock.png"}]
save_image -resolution 4.0 $picture
