# Designed route of dma_rst_n to the east pass-through group

# The clear enters at the west pin and must reach the east group's gates at the next
# fab_clk edge, about 3.1 mm away, within its input budget. Its loads east of the
# die's middle move to the end of a chain of strong repeaters, fixed at an even pitch
# along the pin's height, so that the wire is driven in even segments. The chain and
# its nets are held through placement and repair. An inverter that feeds both groups
# gets a copy at the east end for its east loads, so that no gate in between carries
# the clear across the band.
source flow/site_search.tcl

set clear_port [$block findBTerm dma_rst_n]
set clear_net [$clear_port getNet]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
proc east_of_middle {iterm} {
    global middle
    lassign [[$iterm getInst] getLocation] x y
    return [expr {$x > $middle}]
}

# Split the loads by side
set east_loads {}
set split_inverters {}
foreach iterm [$clear_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {__inv_\d+$} [[$inst getMaster] getName]] && $output ne "NULL"} {
        set sides {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend sides [east_of_middle $load]
            }
        }
        if {[lsort -unique $sides] eq {0 1}} {
            lappend split_inverters $inst
            continue
        }
    }
    if {[east_of_middle $iterm]} {
        lappend east_loads $iterm
    }
}

# Copy the inverters that feed both sides
collect_fixed_spans
set east_x {}
foreach iterm $east_loads {
    lappend east_x [lindex [[$iterm getInst] getLocation] 0]
}
set copies 0
foreach inst $split_inverters {
    set net [[$inst findITerm Y] getNet]
    set moved {}
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [east_of_middle $load]} {
            lappend moved $load
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clear_east_inverter_[incr copies]]
    set copy_net [odb::dbNet_create $block clear_east_inverted_$copies]
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
        $load disconnect
        $load connect $copy_net
    }
    fix_near $copy [tcl::mathfunc::min {*}$xs] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] 0
    lappend east_loads [$copy findITerm A]
    lappend east_x [lindex [$copy getLocation] 0]
    puts "clear: [$inst getName] copied to [$copy getName] for [llength $moved] east loads"
}
if {![llength $east_loads]} {
    error "clear: dma_rst_n reaches nothing in the east half"
}

# Lay the chain from the pin to the nearest east load
set pin_box [$clear_port getBBox]
set start_x [$pin_box xMax]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set end_x [tcl::mathfunc::min {*}$east_x]
set pitch [ord::microns_to_dbu $clear_repeater_pitch]
set count [expr {max(1, int(ceil(($end_x - $start_x) / double($pitch))) - 1)}]
set step [expr {($end_x - $start_x) / double($count + 1)}]
set master [[ord::get_db] findMaster $clear_repeater_cell]
set driver_net $clear_net
set held {}
for {set index 1} {$index <= $count} {incr index} {
    set repeater [odb::dbInst_create $block $master clear_repeater_$index]
    fix_near $repeater [expr {round($start_x + $index * $step)}] $start_y 0
    [$repeater findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block clear_route_$index]
    [$repeater findITerm X] connect $driver_net
    lappend held $repeater $driver_net
}
foreach iterm $east_loads {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $driver_net
}
foreach object $held {
    $object setDoNotTouch 1
}
puts [format "clear: %d repeaters (%s) at %.0f um pitch from x %.0f to %.0f um, %d east loads" $count \
    $clear_repeater_cell [ord::dbu_to_microns [expr {round($step)}]] [ord::dbu_to_microns $start_x] \
    [ord::dbu_to_microns $end_x] [llength $east_loads]]
