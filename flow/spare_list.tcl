# Spare cell list for metal-only changes

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $results_dir/6_final.odb
set block [ord::get_db_block]
set list_file $::env(SPARE_LIST_FILE)

# Find the regional gate above a clock net
proc clock_region {net} {
    foreach bterm [$net getBTerms] {
        return ungated
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set name [string map {\\ {}} [$driver getName]]
        if {[regexp {^u_control/u_gate_([a-z]+)/u_cell(_\d+)?$} $name -> region copy]} {
            return $region$copy
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                return [clock_region [$input getNet]]
            }
        }
    }
    return none
}

# Write one line a spare cell
set modules [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName]]} {
        dict lappend modules [lindex [split [$inst getName] _] 1] $inst
    }
}
# Mark the spares that a metal-only change uses, from its spare table
set used [dict create]
if {[info exists ::env(SPARE_USED_TABLE)] && $::env(SPARE_USED_TABLE) ne ""} {
    set table [open $::env(SPARE_USED_TABLE)]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] gate kind spare
        dict set used $spare $gate
    }
    close $table
}
set out [open $list_file w]
puts $out "instance,cell,x_um,y_um,region,clock_net[expr {[dict size $used] ? ",used_by" : ""}]"
set count 0
foreach module [lsort -integer [dict keys $modules]] {
    set region none
    set clock none
    foreach inst [dict get $modules $module] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set clock [string map {\\ {}} [[$clock_pin getNet] getName]]
            set region [clock_region [$clock_pin getNet]]
        }
    }
    foreach inst [dict get $modules $module] {
        lassign [$inst getLocation] x y
        set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
        set line [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $region [expr {$is_flop ? $clock : "none"}]]
        if {[dict size $used]} {
            append line ,[expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : ""}]
        }
        puts $out $line
        incr count
    }
}
close $out
puts "spare list: $count cells of [dict size $modules] modules in $list_file"
