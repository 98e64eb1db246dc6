# Spare cells for metal-only changes

# A grid of spare modules is laid over the standard-cell rows once global placement is
# done, so that a later fix can be made by rewiring spares in metal alone. Each module
# holds the cells of spare_module and one tie cell. Spare gates have their inputs on
# the tie cell's low and high outputs in turn, their outputs open, and are held from
# repair. The spare flop is a scan flop with reset: D on the low output, reset on the
# high output, its clock pin on the clock net of the region that it stands in, ahead
# of the tree stage, so that the tree balances it as a sink. It joins the scan chain of
# the nearest core_clk register, right ahead of that register, and takes its scan
# enable from the same scan_en buffer. The flop stays free of dont_touch, which would
# stop the tree builder.
source flow/site_search.tcl

set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]

# Keep-outs of the grid: each macro with its halo and half a module's room
set module_room [expr {round(20.0 * $dbu)}]
set grid_keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend grid_keepouts [list [expr {[$box xMin] - $halo - $module_room}] [expr {[$box yMin] - $halo - $module_room}] \
        [expr {[$box xMax] + $halo + $module_room}] [expr {[$box yMax] + $halo + $module_room}]]
}
proc in_keepout {x y} {
    global grid_keepouts
    foreach keepout $grid_keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $keepout
        }
    }
    return {}
}

# Move a grid point out of a keep-out, to its nearest edge if that is within reach
# Points well inside a macro are dropped, so that the modules stand over the rows
# alone, about one to each pitch square of free core.
proc clear_point {x y reach} {
    global core
    set keepout [in_keepout $x $y]
    if {![llength $keepout]} {
        return [list $x $y]
    }
    lassign $keepout x0 y0 x1 y1
    set moves {}
    foreach {distance nx ny} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
        [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
        if {$distance > $reach || $nx <= [$core xMin] || $nx >= [$core xMax] || $ny <= [$core yMin] || $ny >= [$core yMax]} continue
        if {[llength [in_keepout $nx $ny]]} continue
        lappend moves [list $distance $nx $ny]
    }
    if {![llength $moves]} {
        return {}
    }
    return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
}

# Lay the grid
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($rows)}]
set points {}
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        set point [clear_point $x $y [expr {round(0.125 * min($step_x, $step_y))}]]
        if {[llength $point]} {
            lappend points $point
        } else {
            incr dropped
        }
    }
}
puts [format "spares: grid of %d by %d at %.1f x %.1f um, %d points on rows, %d under macros" \
    $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $points] $dropped]

# Find each core_clk register's regional clock net
# The walk goes up through buffers and fine clock gates to a regional gate's output or
# to core_clk itself.
proc regional_net {net} {
    global regional_nets
    if {[info exists regional_nets($net)]} {
        return $regional_nets($net)
    }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "core_clk"} {
            set found $net
        }
    }
    if {$found eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master_name [[$driver getMaster] getName]
            if {[regexp {dlclkp} $master_name]} {
                if {[string match u_control/u_gate_*/u_cell [string map {\\ {}} [$driver getName]]]} {
                    set found $net
                } else {
                    set found [regional_net [[$driver findITerm CLK] getNet]]
                }
            } elseif {[regexp {__(clk)?(buf|inv|dlygate)} $master_name]} {
                set found [regional_net [[$driver findITerm A] getNet]]
            }
        }
    }
    set regional_nets($net) $found
    return $found
}
# List the core_clk registers with their regional nets
# Take a point that lies over a macro or its halo to the nearest edge of the halo
# Global placement can leave a register over a macro, and legalization then moves it
# to the macro's edge, so that is where it needs a module within reach.
proc outside_macros {x y} {
    global block macro_halo
    set halo [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc core_register_list {} {
    global block
    set registers {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {[$inst findITerm SCD] eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} continue
        set net [regional_net [$clock getNet]]
        if {$net ne ""} {
            lassign [outside_macros {*}[$inst getLocation]] x y
            lappend registers [list $x $y $net $inst]
        }
    }
    if {![llength $registers]} {
        error "spares: no core_clk registers found"
    }
    return $registers
}

# Add modules where registers lie beyond the reach
# Points dropped under the macros leave registers in the channels and along the rows'
# ends farther than the reach from any module. Each added module stands at the
# uncovered register that has the most uncovered registers within the reach, less an
# allowance for the placement's later moves.
proc cover_points {registers kind_points limit} {
    set added {}
    while {1} {
        set uncovered {}
        foreach register $registers {
            lassign $register x y
            set covered 1
            foreach points $kind_points {
                set near 0
                foreach point [concat $points $added] {
                    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    set covered 0
                    break
                }
            }
            if {!$covered} {
                lappend uncovered [list $x $y]
            }
        }
        if {![llength $uncovered]} break
        set best {}
        set best_count -1
        foreach candidate $uncovered {
            lassign $candidate cx cy
            set count 0
            foreach register $uncovered {
                if {abs([lindex $register 0] - $cx) + abs([lindex $register 1] - $cy) <= $limit} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set best $candidate
            }
        }
        lappend added $best
    }
    return $added
}

proc register_near {x y} {
    global core_registers
    set best {}
    set nearest 1e18
    foreach register $core_registers {
        lassign $register rx ry net inst
        if {[string match *first_stage* [$inst getName]]} continue
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $register
        }
    }
    return $best
}

# Put a flop on a chain right ahead of a register
# The register's scan input moves to the new flop's Q, and the new flop takes the net
# that fed it, which may be a buffer that placement put on the chain.
proc join_chain {flop register} {
    global block
    set scan_input [$register findITerm SCD]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        error "spares: [$register getName] has no scan input"
    }
    set output [odb::dbNet_create $block "[$flop getName]_q"]
    [$flop findITerm Q] connect $output
    [$flop findITerm SCD] connect $net
    $scan_input disconnect
    $scan_input connect $output
}

# Build a module at each point
proc build_modules {points} {
    global block spare_module spare_tie spare_count spare_modules by_region
    collect_fixed_spans
    set db [ord::get_db]
    foreach point $points {
        lassign $point x y
        set module $spare_modules
        set prefix spare_$module
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
        fix_near $tie $x $y 1
        set low [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        [$tie findITerm LO] connect $low
        [$tie findITerm HI] connect $high
        $tie setDoNotTouch 1
        set index 0
        foreach cell $spare_module {
            set master [$db findMaster sky130_fd_sc_hd__$cell]
            if {$master eq "NULL"} {
                error "spares: no cell sky130_fd_sc_hd__$cell"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_[incr index]_$cell]
            fix_near $inst $x $y 1
            incr spare_count
            if {[$inst findITerm SCD] ne "NULL"} {
                lassign [register_near $x $y] rx ry region register
                [$inst findITerm CLK] connect $region
                [$inst findITerm D] connect $low
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm SCE] connect [[$register findITerm SCE] getNet]
                join_chain $inst $register
                set name [string map {\\ {}} [$region getName]]
                if {[info exists by_region($name)]} {
                    incr by_region($name)
                } else {
                    set by_region($name) 1
                }
                continue
            }
            # Tie the inputs to the low and high outputs in turn
            # Two neighbouring pins of one gate on one net take contacts that the
            # router places closer than ct.2 allows (an xor2 with both inputs low).
            set tie_nets [list $low $high]
            set input 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                    $iterm connect [lindex $tie_nets [expr {$input % 2}]]
                    incr input
                }
            }
            $inst setDoNotTouch 1
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        incr spare_modules
    }
}

# Report the chains with their spare flops
# A chain's link may pass through buffers that placement put on a Q net.
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        if {[regexp {__(clk)?(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_next [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

proc report_chains {} {
    global block
    for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set net [$scan_in getNet]
        set length 0
        set last ""
        while {[set next [scan_next $net]] ne ""} {
            set last $next
            incr length
            set net [[$next findITerm Q] getNet]
        }
        set clock [clock_root [[$last findITerm CLK] getNet]]
        puts [format "scan chain %2d on %-8s %5d flops, ends on %s" $index $clock $length [string map {\\/ /} [$last getName]]]
    }
}

# Lay the modules
set spare_count 0
set spare_modules 0
array set by_region {}
set cover_limit [expr {round(($spare_reach - 10.0) * $dbu)}]
set core_registers [core_register_list]
set added [cover_points $core_registers [list $points] $cover_limit]
build_modules [concat $points $added]
puts "spares: [llength $added] modules added where registers lay beyond [expr {$spare_reach - 10.0}] um"
puts "spares: $spare_modules modules, $spare_count spare cells and $spare_modules tie cells"
foreach name [lsort [array names by_region]] {
    puts [format "spares: %3d spare flops on %s" $by_region($name) $name]
}
report_chains

# Add modules for registers that placement moved beyond the reach
# Each kind of spare is measured where its cell stands, since a module's cells spread
# over a few rows round its point.
proc spare_top_up {} {
    global block core_registers cover_limit spare_modules spare_reach
    set core_registers [core_register_list]
    set kinds [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
            dict lappend kinds [[$inst getMaster] getName] [$inst getLocation]
        }
    }
    set added [cover_points $core_registers [dict values $kinds] $cover_limit]
    build_modules $added
    puts "spares: [llength $added] modules added for moved registers, $spare_modules in all"
    if {[llength $added]} {
        report_chains
    }
    return [llength $added]
}
