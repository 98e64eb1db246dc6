# Floorplan and scan check

source flow/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set database $results_dir/$stage.odb
if {![file exists $database]} {
    error "check: $database is missing"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc plain {name} {
    string map {\\/ / \\[ [ \\] ]} $name
}
proc microns {value} {
    ord::dbu_to_microns $value
}
puts "check: $database"

# Check the settings
if {abs($utilization - 0.46) > 1e-9} {
    fail "utilization setting is $utilization, not 0.46"
}
if {$min_routing_layer ne "met1" || $max_routing_layer ne "met4"} {
    fail "signal routing is $min_routing_layer to $max_routing_layer, not met1 to met4"
}
if {$macro_edge_clearance < 40.0 || $macro_channel < 60.0} {
    fail "clearance $macro_edge_clearance or channel $macro_channel is below 40 and 60 um"
}

# Check utilization
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set percent [expr {100.0 * $used / ($core_width * $core_height)}]
if {$stage eq "2_floorplan"} {
    set allowed {45.0 47.0}
} else {
    set allowed {45.0 50.0}
}
if {$percent < [lindex $allowed 0] || $percent > [lindex $allowed 1]} {
    fail [format "utilization %.2f%% is outside %s%%" $percent [join $allowed " to "]]
}
puts [format "check: utilization %.2f%% (allowed %s%%), core %.2f x %.2f um" $percent [join $allowed " to "] \
    $core_width $core_height]

# Check the frozen outline
set frozen_core {3222.76 2015.52}
set frozen_die {3242.76 2035.52}
set die [$block getDieArea]
foreach {label width height} [list core $core_width $core_height die [microns [$die dx]] [microns [$die dy]]] {
    lassign [set frozen_$label] frozen_width frozen_height
    if {abs($width - $frozen_width) > 0.005 || abs($height - $frozen_height) > 0.005} {
        fail [format "%s %.2f x %.2f um is not the frozen %.2f x %.2f um" $label $width $height $frozen_width $frozen_height]
    }
}
puts [format "check: die %.2f x %.2f um (%.0f um2), frozen at %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
    [expr {[microns [$die dx]] * [microns [$die dy]]}] {*}$frozen_die]

# Check macros
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    lappend macros [list [plain [$inst getName]] {*}$edges]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro [plain [$inst getName]] is placed [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [plain [$inst getName]] is not fixed"
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not 10"
}
foreach macro $macros {
    lassign $macro name x1 y1 x2 y2
    set clearance_x [expr {min($x1 - $core_x, $core_x + $core_width - $x2)}]
    set clearance_y [expr {min($y1 - $core_y, $core_y + $core_height - $y2)}]
    if {$clearance_y < 40.0 - 1e-6 || $clearance_x < 60.0 - 1e-6} {
        fail [format "macro %s is %.2f um (x) and %.2f um (y) from the core edges" $name $clearance_x $clearance_y]
    }
    foreach other $macros {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {[string compare $other_name $name] <= 0} continue
        set gap [expr {max(max($ox1 - $x2, $x1 - $ox2), max($oy1 - $y2, $y1 - $oy2))}]
        if {$gap < 60.0 - 1e-6} {
            fail [format "macros %s and %s leave %.2f um" $name $other_name $gap]
        }
    }
}
puts "check: [llength $macros] macros, orientation and clearances"

# Check channel blockages
# Every channel between macros whose sides face each other needs a soft
# blockage, except the root channel above core_clk.
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    }
}
set clock_pin [$block findBTerm core_clk]
set clock_x [microns [lindex [[$clock_pin getBBox] xCenter] 0]]
set channel_count 0
foreach macro $macros {
    lassign $macro name x1 y1 x2 y2
    set right ""
    foreach other $macros {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {$ox1 < $x2 || $oy2 <= $y1 || $oy1 >= $y2} continue
        if {$right eq "" || $ox1 < [lindex $right 1]} {
            set right [list $other_name $ox1]
        }
    }
    if {$right eq "" || ($clock_x > $x2 && $clock_x < [lindex $right 1])} continue
    set middle [expr {($x2 + [lindex $right 1]) / 2.0}]
    set covered 0
    foreach box $soft_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x2 + 1e-6 && $bx2 >= [lindex $right 1] - 1e-6 && $by1 <= ($y1 + $y2) / 2.0 && $by2 >= ($y1 + $y2) / 2.0} {
            set covered 1
        }
    }
    if {!$covered} {
        fail [format "channel between %s and %s at x %.2f has no soft blockage" $name [lindex $right 0] $middle]
    }
    incr channel_count
}
puts "check: $channel_count channels between macros, [llength $soft_boxes] soft blockages"

# Check keep-outs
# No standard cell may come within the macro halo.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx1 [microns [$box xMin]]
    set cy1 [microns [$box yMin]]
    set cx2 [microns [$box xMax]]
    set cy2 [microns [$box yMax]]
    foreach macro $macros {
        lassign $macro name x1 y1 x2 y2
        if {$cx2 > $x1 - $macro_halo + 1e-6 && $cx1 < $x2 + $macro_halo - 1e-6 &&
            $cy2 > $y1 - $macro_halo + 1e-6 && $cy1 < $y2 + $macro_halo - 1e-6} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [plain [$inst getName]] lies within the halo of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie within macro halos"
}
puts "check: macro halos of $macro_halo um"

# Check pin sides and layers
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set sides {}
foreach side {west east north south} {
    foreach pattern [set ${side}_pins] {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && ![dict exists $sides $name]} {
                dict set sides $name $side
            }
        }
    }
}
dict set sides core_clk south
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "met5"} {
                    fail "supply pin $name is on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {![dict exists $sides $name]} {
        fail "pin $name has no side in the settings"
        continue
    }
    set side [dict get $sides $name]
    set layer [expr {$side in {west east} ? $side_pin_layer : $top_pin_layer}]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            incr shapes
            set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            set found [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
            set nearest [lindex [lsort -real -stride 2 -index 1 $found] 0]
            if {$nearest ne $side} {
                fail "pin $name is on the $nearest side, not $side"
            }
            if {[[$shape getTechLayer] getName] ne $layer} {
                fail "pin $name is on [[$shape getTechLayer] getName], not $layer"
            }
            if {$name eq "core_clk" && abs($x - $die_width / 2.0) > 5.0} {
                fail [format "core_clk is at x %.2f, not at the centre %.2f" $x [expr {$die_width / 2.0}]]
            }
        }
    }
    if {!$shapes} {
        fail "pin $name is not placed"
    }
    incr pin_count
}
puts "check: $pin_count signal pins on their sides"

# Check signal wiring layers
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {li1 met1 met2 met3 met4}} {
            fail "net [plain [$net getName]] is routed on $layer"
            break
        }
    }
}

# Check the pass-through groups
# Each group's members, found from the port list as the placement finds them, must
# stand within the set distance of their die edge.
if {$passthrough_edge_distance > 0 && $stage ne "2_floorplan"} {
    read_liberty $slow_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_sdc $func_sdc
    source flow/passthrough_groups.tcl
    lassign [passthrough_groups] members ports
    foreach side {west east} {
        set reaches {}
        foreach name [dict get $members $side] {
            set box [[$block findInst $name] getBBox]
            set reach [microns [expr {$side eq "west" ? [$box xMax] - [$die xMin] : [$die xMax] - [$box xMin]}]]
            lappend reaches $reach
            if {$reach > $passthrough_edge_distance} {
                fail [format "pass-through member %s lies %.1f um from the %s die edge, over %.1f um" \
                    $name $reach $side $passthrough_edge_distance]
            }
        }
        if {[llength $reaches] < 75} {
            fail "the $side pass-through group has [llength $reaches] members, fewer than 75"
            continue
        }
        puts [format "check: %s pass-through group, %d registers and gates within %.1f um of the die edge (limit %.1f um)" \
            $side [llength $reaches] [tcl::mathfunc::max {*}$reaches] $passthrough_edge_distance]
    }
}

# Trace the scan chains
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
            } elseif {[regexp {__(clk)?(buf|dlygate)} $master_name]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_roots($net) $root
    return $root
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {__(clk)?(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend loads {*}[scan_loads $next]
            }
        }
    }
    return $loads
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv|dlygate)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL" &&
            [reaches_port [output_net $inst] $port]} {
            return 1
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops have no scan input"
}
if {$stage ne "2_floorplan"} {
    set expected_clocks {}
    dict for {root count} $scan_chains {
        lappend expected_clocks {*}[lrepeat $count $root]
    }
    if {[llength $expected_clocks] != 16} {
        fail "settings give [llength $expected_clocks] chains, not 16"
    }
    set on_chains 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail "scan_in\[$chain\] drives nothing"
            continue
        }
        set net [$scan_in getNet]
        set roots {}
        set length 0
        set last ""
        while {1} {
            set loads [scan_loads $net]
            if {![llength $loads]} break
            if {[llength $loads] > 1} {
                fail "chain $chain forks after [llength $roots] flops"
                break
            }
            set last [lindex $loads 0]
            set on_chain($last) [lindex $expected_clocks $chain]
            dict set roots [clock_root [[$last findITerm CLK] getNet]] 1
            incr length
            set net [[$last findITerm Q] getNet]
            if {$net eq "NULL" || $length > $scan_flops} {
                fail "chain $chain loops"
                break
            }
        }
        if {![reaches_port $net "scan_out\[$chain\]"]} {
            fail "chain $chain does not reach scan_out\[$chain\]"
        }
        if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] ne [lindex $expected_clocks $chain]} {
            fail "chain $chain shifts on [dict keys $roots], not [lindex $expected_clocks $chain]"
        }
        if {$last ne "" && [string match *first_stage* [$last getName]]} {
            fail "chain $chain ends on the synchronizer stage [plain [$last getName]]"
        }
        incr on_chains $length
        puts "check: chain $chain on [dict keys $roots], $length flops"
    }
    if {$on_chains != $scan_flops} {
        fail "$on_chains of $scan_flops scan flops are on chains"
    }

    # Check the scan enable tree
    set loose 0
    foreach inst [$block getInsts] {
        set sce [$inst findITerm SCE]
        if {$sce eq "NULL"} continue
        set net [$sce getNet]
        set depth 0
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $depth < 32} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            incr depth
        }
        if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
            incr loose
        }
    }
    if {$loose} {
        fail "$loose SCE pins are not driven from scan_en through buffers"
    }
    puts "check: $on_chains scan flops on 16 chains, $loose SCE pins off the scan_en tree"
}

# Check the spare cells
# Every spare flop must be clocked from core_clk and stand on a core_clk chain, every
# spare gate input must be tied, and every core_clk register must lie within the reach
# of a spare of each kind.
if {$spare_pitch > 0 && $stage ne "2_floorplan"} {
    set spares [dict create]
    set spare_flops 0
    set modules [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(\d+)_} $name -> module]} continue
        dict set modules $module 1
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        dict lappend spares $master [list $x $y]
        if {[$inst findITerm SCD] ne "NULL"} {
            incr spare_flops
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL" || [clock_root $clock] ne "core_clk"} {
                fail "spare flop $name is not clocked from core_clk"
            }
            if {![info exists on_chain($inst)] || $on_chain($inst) ne "core_clk"} {
                fail "spare flop $name is on no core_clk chain"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                fail "spare input $name/[[$iterm getMTerm] getName] is not tied"
            }
        }
    }
    set kinds [lsort -unique [lmap cell $spare_module {string cat sky130_fd_sc_hd__ $cell}]]
    set reach_dbu [expr {$spare_reach * [$block getDefUnits]}]
    set registers 0
    foreach kind $kinds {
        set worst($kind) 0.0
        set beyond($kind) 0
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        if {[clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
        incr registers
        lassign [$inst getLocation] x y
        foreach kind $kinds {
            set nearest 1e18
            if {[dict exists $spares $kind]} {
                foreach spot [dict get $spares $kind] {
                    set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
            if {$nearest > $worst($kind)} {
                set worst($kind) $nearest
            }
            if {$nearest > $reach_dbu} {
                incr beyond($kind)
            }
        }
    }
    foreach kind $kinds {
        if {$beyond($kind)} {
            fail [format "%d core_clk registers lie beyond %.0f um of a spare %s (worst %.1f um)" \
                $beyond($kind) $spare_reach $kind [microns [expr {round($worst($kind))}]]]
        }
    }
    puts [format "check: %d spare modules, %d spare flops, %d core_clk registers within %.1f um of a spare of each kind (limit %.0f um)" \
        [dict size $modules] $spare_flops $registers \
        [microns [expr {round([tcl::mathfunc::max {*}[lmap kind $kinds {set worst($kind)}]])}]] $spare_reach]
}

# Report
if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
