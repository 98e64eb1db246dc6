# Scan chain stitching

set scan_enable [$block findNet scan_en]

# Trace each flop to its clock port
# Buffers, inverters and clock gates are walked back to the port that feeds them.
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master_name [[$driver getMaster] getName]
            if {[regexp {dlclkp} $master_name]} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {__(clk)?(buf|inv|dlygate)} $master_name]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

# Group the flops by clock
# A synchronizer's first stage travels with its second stage, so that the chain
# enters the first stage and leaves through the second.
set flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    if {[regexp {^(.*)first_stage(.*)\$} $name -> head tail]} {
        dict set first_stages "${head}second_stage$tail" $inst
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    dict lappend flops $root $inst
}
set paired 0
dict for {root members} $flops {
    set expanded {}
    foreach inst $members {
        regexp {^(.*)\$} [$inst getName] -> base
        if {[info exists base] && [dict exists $first_stages $base]} {
            lappend expanded [list [dict get $first_stages $base] $inst]
            dict unset first_stages $base
            incr paired
        } else {
            lappend expanded [list $inst]
        }
        unset -nocomplain base
    }
    dict set flops $root $expanded
}
if {[dict size $first_stages]} {
    error "scan: first stages without a second stage: [dict keys $first_stages]"
}

# Order each group by place
# A group is cut into vertical stripes of equal count, one per chain, and each
# stripe is walked in bands 40 um high, turning at every band.
proc item_location {item} {
    lassign [[lindex $item 0] getLocation] x y
    list $x $y
}

# Walk items in bands 40 um high, upwards or downwards, turning at every band
proc band_walk {members upwards} {
    set band_height [ord::microns_to_dbu 40.0]
    set ordered {}
    set bands [dict create]
    foreach member $members {
        dict lappend bands [expr {[lindex $member 2] / $band_height}] $member
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upwards} {
        set keys [lreverse $keys]
    }
    set turn 0
    foreach band $keys {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {$turn} {
            set row [lreverse $row]
        }
        set turn [expr {!$turn}]
        foreach member $row {
            lappend ordered {*}[lindex $member 0]
        }
    }
    return $ordered
}

# Order a chain whose flops stand in two groups at opposite die edges
# The chain walks the east group upwards, crosses once and walks the west group
# downwards. It crosses from an east flop whose output already runs to the west group,
# to the west flop nearest that output's west loads, so that the crossing adds little
# wire that switches in the functional mode.
proc crossing_order {root items} {
    global block
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set west {}
    set east {}
    foreach item $items {
        if {[lindex $item 1] < $middle} {
            lappend west $item
        } else {
            lappend east $item
        }
    }
    if {![llength $west] || ![llength $east]} {
        error "scan: the $root chain has no flops on one side of the die"
    }
    set best {}
    foreach from $east {
        set net [[[lindex $from 0 end] findITerm Q] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
            lassign [[$iterm getInst] getLocation] x y
            if {$x < $middle} {
                lappend loads [list $x $y]
            }
        }
        foreach to $west {
            lassign [[lindex $to 0 0] getLocation] to_x to_y
            foreach load $loads {
                set distance [expr {abs([lindex $load 0] - $to_x) + abs([lindex $load 1] - $to_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $from $to]
                }
            }
        }
    }
    if {![llength $best]} {
        error "scan: no east flop of $root drives a load in the west group"
    }
    lassign $best distance from to
    set ordered [band_walk [lsearch -all -inline -not -exact $east $from] 1]
    lappend ordered {*}[lindex $from 0] {*}[lindex $to 0]
    lappend ordered {*}[band_walk [lsearch -all -inline -not -exact $west $to] 0]
    puts [format "scan: the %s chain crosses once, from %s to %s, %.1f um from a functional load" $root \
        [string map {\\/ /} [[lindex $from 0 end] getName]] [string map {\\/ /} [[lindex $to 0 0] getName]] \
        [ord::dbu_to_microns $distance]]
    return $ordered
}

set chains {}
dict for {root count} $scan_chains {
    if {![dict exists $flops $root]} {
        error "scan: no flops on $root"
    }
    set items [lsort -integer -index 1 [lmap item [dict get $flops $root] {
        list $item {*}[item_location $item]
    }]]
    if {$root in $scan_crossing_clocks} {
        if {$count != 1} {
            error "scan: $root crosses the die in one chain, not $count"
        }
        lappend chains [list $root [crossing_order $root $items]]
        continue
    }
    set per_chain [expr {int(ceil([llength $items] / double($count)))}]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set members [lrange $items [expr {$stripe * $per_chain}] [expr {($stripe + 1) * $per_chain - 1}]]
        set band_height [ord::microns_to_dbu 40.0]
        set ordered {}
        set bands [dict create]
        foreach member $members {
            dict lappend bands [expr {[lindex $member 2] / $band_height}] $member
        }
        set turn 0
        foreach band [lsort -integer [dict keys $bands]] {
            set row [lsort -integer -index 1 [dict get $bands $band]]
            if {$turn} {
                set row [lreverse $row]
            }
            set turn [expr {!$turn}]
            foreach member $row {
                lappend ordered {*}[lindex $member 0]
            }
        }
        lappend chains [list $root $ordered]
    }
}

# Connect the chains
proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[string map {/ _ \\ _ [ _ ] _ $ _} [$inst getName]]_q"]
        $q connect $net
    }
    return $net
}
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        set live 0
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                set live 1
            } else {
                lappend inputs $pin_net
            }
        }
        if {$live} continue
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead_net $input
        }
    }
}
set index 0
foreach chain $chains {
    lassign $chain root members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: chain $index has no scan_in or scan_out port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }

    # Hand scan_out from its tie to the last flop
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_net $old_net
    }
    set last [lindex $members end]
    if {[string match *first_stage* [$last getName]]} {
        error "scan: chain $index ends on [$last getName]"
    }
    puts [format "scan chain %2d on %-8s %5d flops, ends on %s" $index $root [llength $members] \
        [string map {\\/ /} [$last getName]]]
    incr index
}
puts "scan: $paired synchronizer stages kept in pairs"

# Open every clock gate in shift
foreach inst [$block getInsts] {
    if {![regexp {dlclkp} [[$inst getMaster] getName]]} continue
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_enable} {
        $sce disconnect
        $sce connect $scan_enable
    }
}

# Buffer scan_en
# Its loads are split by place into groups of at most scan_enable_fanout, each
# group gets a buffer at its centre, and the buffers are grouped again until the
# port drives few enough.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [$db findMaster $scan_buffer]
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
}
set level 0
set buffer_count 0
while {[llength $loads] > $scan_enable_fanout} {
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set next_loads {}
    foreach group [split_loads $loads $scan_enable_fanout] {
        set name "scan_enable_buffer_${level}_$buffer_count"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "scan_enable_net_${level}_$buffer_count"]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        lappend next_loads [list [$buffer findITerm A] $x $y]
        incr buffer_count
    }
    set loads $next_loads
    incr level
}
puts "scan: scan_en buffered by $buffer_count buffers in $level levels"
