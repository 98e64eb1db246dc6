# Planted faults for the floorplan check

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $results_dir/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Move a west pass-through register to the middle of the die
set moved [$block findInst {u_passthrough/stage_valid$_SDFF_PP0_}]
if {$moved eq "NULL"} {
    error "faults: no stage_valid register"
}
$moved setPlacementStatus PLACED
$moved setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [lindex [$moved getLocation] 1]
puts "faults: [$moved getName] moved to the middle of the die"

# Take every spare module out of the west third
set limit [expr {[$die xMin] + [$die dx] / 3}]
set removed 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] < $limit &&
        [$inst findITerm SCD] eq "NULL"} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "faults: $removed spare gates and ties removed from the west third"

# Take one spare flop off its chain
set taken ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set taken $inst
        break
    }
}
set scan_in [[$taken findITerm SCD] getNet]
set scan_out [[$taken findITerm Q] getNet]
foreach iterm [$scan_out getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
    }
}
[$taken findITerm SCD] disconnect
puts "faults: [$taken getName] taken off its chain"
write_db $results_dir/3_place_faults.odb
