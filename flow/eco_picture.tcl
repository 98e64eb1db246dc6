# ECO cells picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $results_dir/6_final.def

# Find the new cells
# They are those that the start layout does not hold, fillers aside.
set start_names [dict create]
set start [open $::env(ECO_START_DEF)]
set in_components 0
while {[gets $start line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s+-\s+(\S+)\s} $line -> name]} {
        dict set start_names $name 1
    }
}
close $start
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco picture: [llength $new_cells] new cells"

# Keep only the new cells, their wires and the macros
# This session is never saved. The picture is drawn without the GUI's display
# controls, so everything else is removed from the database instead.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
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
    set keep 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            set keep 1
            break
        }
    }
    if {!$keep && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set xs {}
set ys {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $new_names [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Frame the new cells
set dbu [$block getDefUnits]
set margin [expr {100 * $dbu}]
set box [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $box -resolution 1.0 $::env(PICTURE_FILE)
