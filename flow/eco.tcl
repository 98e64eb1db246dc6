# Line-cut count ECO

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/corners.tcl
set ::clock_tree_built 1
set start_dir $::env(ECO_START)
source $::env(ECO_PATCH_CELLS)

# Load the released layout with its extracted wires
load_corners $start_dir/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final_$corner.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
puts "eco: started from $start_dir/6_final.odb with [llength [$block getInsts]] instances"

# Take the fillers out and open an incremental route
# The new cells need free sites, and fillers are laid again after routing. The
# routing stage closed with no layer adjustment, so the ECO routes alike.
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental
set start_insts [$block getInsts]
puts "eco: [llength $start_insts] instances without fillers"

# Name objects as the database does
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc database_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# Connect a pin, also to a net that the tree or repair holds
# The hold is taken off for the connection alone and put back.
proc join_pin {iterm net} {
    set old_net [$iterm getNet]
    set inst [$iterm getInst]
    set objects [list $inst $net]
    if {$old_net ne "NULL"} {
        lappend objects $old_net
    }
    set held {}
    foreach object [lsort -unique $objects] {
        lappend held $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object state} $held {
        $object setDoNotTouch $state
    }
}

# Index the registers by their RTL names
set registers [dict create]
foreach inst $start_insts {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the released layout"
    }
    return [dict get $registers $name]
}

proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
    }
    return $net
}

# Map the patch inputs to released nets
# The patch reads registers and the next state of a few, so every input is found
# by a register's name and pin.
set patch_nets [dict create]
foreach {port name pin} {
    start_now           u_resampler/line_start_pulse D
    line_cut            u_resampler/line_cut Q
    line_cut_next       u_resampler/line_cut D
    next_pending        u_resampler/next_pending Q
    next_gap            u_resampler/next_gap Q
    capture_reset_seen  u_capture/reset_seen Q
    clock_enable        u_control/enable_resampler Q
    request_toggle      u_apb/u_request_sync/second_stage Q
    request_seen        u_apb/request_seen Q
    held_write          u_apb/held_write Q
    held_write_data     u_apb/held_write_data[3] Q
    table_busy          u_control/table_busy Q
    table_write         u_control/table_write Q
} {
    dict set patch_nets $port [register_net $name $pin]
}
foreach bit {0 1 2} {
    dict set patch_nets "posted_read_gray\[$bit\]" [register_net "u_apb/u_posted_fifo/read_gray\[$bit\]" Q]
    dict set patch_nets "posted_write_gray\[$bit\]" \
        [register_net "u_apb/u_posted_fifo/u_write_pointer_sync/second_stage\[$bit\]" Q]
    dict set patch_nets "table_wait\[$bit\]" [register_net "u_control/table_wait\[$bit\]" Q]
}
foreach bit {0 1} {
    dict set patch_nets "posted_read_pointer\[$bit\]" [register_net "u_apb/u_posted_fifo/read_pointer\[$bit\]" Q]
}
foreach entry {0 1 2 3} {
    dict set patch_nets "posted_entry$entry\[0\]" [register_net "u_apb/u_posted_fifo/entry\[$entry\]\[3\]" Q]
    for {set bit 0} {$bit < 10} {incr bit} {
        dict set patch_nets "posted_entry$entry\[[expr {$bit + 1}]\]" \
            [register_net "u_apb/u_posted_fifo/entry\[$entry\]\[[expr {$bit + 32}]\]" Q]
    }
}
for {set bit 2} {$bit < 16} {incr bit} {
    dict set patch_nets "held_address\[$bit\]" [register_net "u_apb/held_address\[$bit\]" Q]
}

# Hand the patched next states to their registers
# Each register's old D net becomes a patch input, and a new net from the patch
# output takes its place at the D pin.
set changed_nets [dict create]
set patched {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend patched "transfer_data\[$bit\]" "u_control/transfer_data\[$bit\]"
}
lappend patched response_error u_control/response_error irq_level u_control/irq_level
foreach {port name} $patched {
    set d_pin [[register $name] findITerm D]
    set old_net [$d_pin getNet]
    regsub {(\[\d+\])?$} $port {_next\1} next_port
    regsub {(\[\d+\])?$} $port {_patched\1} patched_port
    set new_net [odb::dbNet_create $block [database_name "u_control/eco_${port}_next"]]
    join_pin $d_pin $new_net
    dict set patch_nets $next_port $old_net
    dict set patch_nets $patched_port $new_net
    dict set changed_nets [$old_net getName] $old_net
}
puts "eco: [dict size $patch_nets] patch ports mapped to nets"

# Name the new registers and their outputs as the RTL does
proc register_output {patch_net} {
    if {$patch_net in {next_cut line_cut_pulse}} {
        return u_resampler/$patch_net
    }
    if {$patch_net in {irq_status irq_enable}} {
        return "u_control/$patch_net\[3\]"
    }
    if {[regexp {^cut_count\[\d+\]$} $patch_net]} {
        return u_control/$patch_net
    }
    return ""
}

proc register_name {patch_name} {
    if {![regexp {^(.*)(\$_[A-Z0-9_]+_)$} $patch_name -> base suffix] || [register_output $base] eq ""} {
        error "eco: the patch register $patch_name has no RTL name"
    }
    return [register_output $base]$suffix
}

# Create the patch cells
# Registers become scan flops. Clock, reset and scan pins are joined once the cells
# are placed, from their neighbours.
set clock_ports {core_clk core_reset_n resampler_clock resampler_reset_n}
set scan_masters {sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1}
set new_insts {}
set new_registers {}
set register_group [dict create]
foreach cell $patch_cells {
    lassign $cell master_name name pins
    if {[dict exists $scan_masters $master_name]} {
        set master_name [dict get $scan_masters $master_name]
        set inst_name [register_name $name]
        set group [expr {[dict get $pins CLK] eq "resampler_clock" ? "resampler" : "control"}]
    } elseif {[regexp {df|dl} $master_name]} {
        error "eco: the patch has a $master_name ($name) that the stage does not map"
    } else {
        set inst_name "u_control/eco_cut[string trim $name _]"
        set group ""
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [database_name $inst_name]]
    lappend new_insts $inst
    if {$group ne ""} {
        lappend new_registers $inst
        dict set register_group [$inst getName] $group
    }
    foreach {pin patch_net} $pins {
        if {$patch_net in $clock_ports} {
            if {$pin ni {CLK RESET_B}} {
                error "eco: $name/$pin reads $patch_net"
            }
            continue
        }
        if {![dict exists $patch_nets $patch_net]} {
            set register_net [register_output $patch_net]
            set net_name [expr {$register_net ne "" ? $register_net : "u_control/eco_cut[string trim $patch_net _]"}]
            dict set patch_nets $patch_net [odb::dbNet_create $block [database_name $net_name]]
        }
        set net [dict get $patch_nets $patch_net]
        join_pin [$inst findITerm $pin] $net
        dict set changed_nets [$net getName] $net
    }
}
puts "eco: [llength $new_insts] cells created, [llength $new_registers] of them registers"

# Check that every patch port found its net
foreach {port net} $patch_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "eco: net [$net getName] of patch port $port has no other end"
    }
}

# Find the registers that each new register joins
# A neighbour is a register of the same unit on the same clock group, which is
# found from the leaf net's name without its leaf number.
proc leaf_group {net} {
    return [regsub {^clknet_leaf_\d+_} [$net getName] {}]
}

set references {control u_control/irq_status[2] resampler u_resampler/next_gap}
set neighbours [dict create]
foreach {group reference} $references {
    set unit [lindex [split $reference /] 0]
    set clock_group [leaf_group [register_net $reference CLK]]
    set members {}
    foreach inst $start_insts {
        if {![string match "$unit\\\\/*" [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set reset [[$inst findITerm RESET_B] getNet]
        if {$clock eq "NULL" || $reset eq "NULL" || [leaf_group $clock] ne $clock_group} {
            continue
        }
        lappend members [list {*}[$inst getLocation] $clock $reset]
    }
    if {![llength $members]} {
        error "eco: no register of $unit on the clock group $clock_group"
    }
    dict set neighbours $group $members
    puts "eco: $group group $clock_group has [llength $members] registers in $unit"
}

proc nearest_neighbour {inst x y} {
    global neighbours register_group
    set best ""
    foreach member [dict get $neighbours [dict get $register_group [$inst getName]]] {
        lassign $member member_x member_y clock reset
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $member_x $member_y $clock $reset]
        }
    }
    return $best
}

# Place each new cell at the centre of what it connects to
# Cells that reach only other new cells follow them over a few rounds. A new
# register more than 30 um from its nearest neighbour on the same clock group is
# drawn in to 30 um of it, so that its clock leaf stays short.
proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set positions [dict create]
set register_reach [expr {30 * $dbu}]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq [$inst getName]} {
                    continue
                }
                if {[dict exists $new_names $other_name]} {
                    if {[dict exists $positions $other_name]} {
                        lassign [dict get $positions $other_name] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } else {
                    lassign [iterm_center $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {[dict exists $register_group [$inst getName]]} {
            lassign [nearest_neighbour $inst $x $y] distance member_x member_y
            if {$distance > $register_reach} {
                set scale [expr {double($register_reach) / $distance}]
                set x [expr {round($member_x + ($x - $member_x) * $scale)}]
                set y [expr {round($member_y + ($y - $member_y) * $scale)}]
            }
        }
        dict set positions [$inst getName] [list $x $y]
    }
}
set core [$block getCoreArea]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
foreach inst $new_insts {
    if {![dict exists $positions [$inst getName]]} {
        error "eco: [$inst getName] connects to nothing that is placed"
    }
    lassign [dict get $positions [$inst getName]] x y
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Take in cells that repairs added
set start_names [dict create]
foreach inst $start_insts {
    dict set start_names [$inst getName] 1
}

proc take_in_new_cells {} {
    global block new_insts new_names start_names changed_nets
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $new_names $name] || [dict exists $start_names $name]} {
            continue
        }
        lappend new_insts $inst
        dict set new_names $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed_nets [$net getName] $net
            }
        }
        incr count
    }
    return $count
}

# Lock every released cell for the whole stage
# Placement, repair and routing steps then move only new cells. The cells get
# their own status back before the layout is written.
set locked_insts {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_insts $inst
    }
}

# Legalize the new cells clear of the released wires
# The placement legalizer puts a cell on the nearest free sites even where a
# released net runs on met1 over its pins, and the router must then move that net
# to reach them. Here each new cell keeps its sites if they are free and its pins
# clear, or else takes the nearest free sites, in its own row or one near it,
# where no released met1 shape comes within met1 spacing of its signal pins.
# Padded masters keep one free site on either side, as at every other
# legalization. Rows exist only outside the macro halos, so the halos hold too.
set rows_y0 ""
set row_segments [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_box [$row getBBox]
    if {$rows_y0 eq "" || $row_y < $rows_y0} {
        set rows_y0 $row_y
    }
    dict lappend row_segments $row_y [list [$row_box xMin] [$row_box xMax] [$row getOrient]]
}
set row_index_segments [dict create]
dict for {row_y segments} $row_segments {
    dict set row_index_segments [expr {($row_y - $rows_y0) / $row_height}] $segments
}
set site_x0 [$core xMin]
set met1_spacing [expr {round(0.14 * $dbu)}]
set met1_bucket_width [expr {10 * $dbu}]

# Add a box to an occupancy table, row by row
proc occupy {table_name x1 y1 x2 y2} {
    upvar $table_name table
    global rows_y0 row_height
    set first [expr {int(floor(double($y1 - $rows_y0) / $row_height))}]
    set last [expr {int(floor(double($y2 - 1 - $rows_y0) / $row_height))}]
    for {set k $first} {$k <= $last} {incr k} {
        dict lappend table $k [list $x1 $x2]
    }
}

# Index the released met1 shapes in 10 um buckets, without the rerouted nets
# They are taken once, when the first legalization needs them.
proc index_released_met1 {} {
    global block changed_nets met1_spacing met1_bucket_width met1_boxes
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {"met1" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ne "met1"} {
                continue
            }
            set box [list [expr {[$shape xMin] - $met1_spacing}] [expr {[$shape yMin] - $met1_spacing}] \
                [expr {[$shape xMax] + $met1_spacing}] [expr {[$shape yMax] + $met1_spacing}]]
            for {set bucket [expr {[lindex $box 0] / $met1_bucket_width}]} \
                {$bucket <= [lindex $box 2] / $met1_bucket_width} {incr bucket} {
                lappend met1_boxes($bucket,[expr {[lindex $box 1] / $met1_bucket_width}]) $box
                if {[lindex $box 3] / $met1_bucket_width != [lindex $box 1] / $met1_bucket_width} {
                    lappend met1_boxes($bucket,[expr {[lindex $box 3] / $met1_bucket_width}]) $box
                }
            }
            incr count
        }
    }
    puts "eco: $count released met1 shapes indexed"
}

# Signal pin boxes of a master on li1 and met1, for each row orientation
proc pin_boxes {master orient} {
    global pin_box_cache
    set key "[$master getName],$orient"
    if {[info exists pin_box_cache($key)]} {
        return $pin_box_cache($key)
    }
    set height [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {li1 met1}} {
                    continue
                }
                if {$orient eq "MX"} {
                    lappend boxes [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
                } else {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set pin_box_cache($key) $boxes
    return $boxes
}

# Whether a released met1 shape comes near a signal pin of a cell placed at x y
proc pins_clear {master orient x y} {
    global met1_boxes met1_bucket_width
    foreach box [pin_boxes $master $orient] {
        lassign $box bx1 by1 bx2 by2
        set x1 [expr {$x + $bx1}]
        set y1 [expr {$y + $by1}]
        set x2 [expr {$x + $bx2}]
        set y2 [expr {$y + $by2}]
        for {set bx [expr {$x1 / $met1_bucket_width}]} {$bx <= $x2 / $met1_bucket_width} {incr bx} {
            for {set by [expr {$y1 / $met1_bucket_width}]} {$by <= $y2 / $met1_bucket_width} {incr by} {
                if {![info exists met1_boxes($bx,$by)]} {
                    continue
                }
                foreach shape $met1_boxes($bx,$by) {
                    lassign $shape sx1 sy1 sx2 sy2
                    if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

# Free runs of sites in a row
proc row_gaps {k} {
    global gap_cache occupied row_index_segments
    if {[dict exists $gap_cache $k]} {
        return [dict get $gap_cache $k]
    }
    set gaps {}
    if {[dict exists $row_index_segments $k]} {
        set boxes [lsort -integer -index 0 [expr {[dict exists $occupied $k] ? [dict get $occupied $k] : {}}]]
        foreach segment [dict get $row_index_segments $k] {
            lassign $segment start end orient
            set cursor $start
            foreach box $boxes {
                lassign $box a b
                if {$b <= $cursor} {
                    continue
                }
                if {$a >= $end} {
                    break
                }
                if {$a > $cursor} {
                    lappend gaps [list $cursor $a $orient]
                }
                set cursor $b
                if {$cursor >= $end} {
                    break
                }
            }
            if {$cursor < $end} {
                lappend gaps [list $cursor $end $orient]
            }
        }
    }
    dict set gap_cache $k $gaps
    return $gaps
}

# The nearest place for a cell in row k within a cost bound, as {cost x orient}
# Sites are tried outwards from the aim in each free run.
proc place_in_row {k master pad target_x target_y bound} {
    global site_x0 site_width rows_y0 row_height
    set y [expr {$rows_y0 + $k * $row_height}]
    set row_cost [expr {abs($y - $target_y)}]
    set width [$master getWidth]
    set best ""
    foreach gap [row_gaps $k] {
        lassign $gap start end orient
        set low [expr {$site_x0 + int(ceil(double($start + $pad - $site_x0) / $site_width)) * $site_width}]
        set high [expr {$site_x0 + int(floor(double($end - $pad - $width - $site_x0) / $site_width)) * $site_width}]
        if {$low > $high} {
            continue
        }
        set limit [expr {$best eq "" ? $bound : min($bound, [lindex $best 0])}]
        if {$row_cost > $limit} {
            continue
        }
        set aim [expr {$site_x0 + round(double($target_x - $site_x0) / $site_width) * $site_width}]
        set aim [expr {min(max($aim, $low), $high)}]
        for {set step 0} {1} {incr step} {
            set open 0
            foreach x [lsort -unique [list [expr {$aim - $step * $site_width}] [expr {$aim + $step * $site_width}]]] {
                set cost [expr {abs($x - $target_x) + $row_cost}]
                if {$x < $low || $x > $high || $cost > $limit} {
                    continue
                }
                incr open
                if {[pins_clear $master $orient $x $y]} {
                    set best [list $cost $x $orient]
                    set limit $cost
                }
            }
            if {!$open || ($best ne "" && [lindex $best 1] >= $low && [lindex $best 1] <= $high)} {
                break
            }
        }
    }
    return $best
}

proc legalize_new_cells {} {
    global block new_insts new_names padded_masters occupied gap_cache met1_boxes
    global rows_y0 row_height site_width dbu
    if {![array exists met1_boxes]} {
        index_released_met1
    }
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] in $padded_masters ? $site_width : 0}]
        occupy occupied [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
    }
    set gap_cache [dict create]

    # Keep each new cell that already stands legally on free sites with its pins clear
    set pending {}
    foreach inst $new_insts {
        set master [$inst getMaster]
        set pad [expr {[$master getName] in $padded_masters ? $site_width : 0}]
        lassign [$inst getLocation] x y
        set k [expr {($y - $rows_y0) / $row_height}]
        set kept 0
        if {($y - $rows_y0) % $row_height == 0 && [$inst getPlacementStatus] ne "NONE"} {
            set place [place_in_row $k $master $pad $x $y 0]
            if {$place ne "" && [lindex $place 2] eq [$inst getOrient]} {
                set kept 1
            }
        }
        if {$kept} {
            occupy occupied [expr {$x - $pad}] $y [expr {$x + [$master getWidth] + $pad}] [expr {$y + $row_height}]
            dict unset gap_cache $k
        } else {
            lappend pending $inst
        }
    }

    # Place the others on the nearest free sites with clear pins
    set farthest 0
    set limit [expr {200 * $dbu}]
    foreach inst $pending {
        set master [$inst getMaster]
        set pad [expr {[$master getName] in $padded_masters ? $site_width : 0}]
        lassign [$inst getLocation] target_x target_y
        set k0 [expr {int(round(double($target_y - $rows_y0) / $row_height))}]
        set best ""
        for {set step 0} {$step * $row_height <= $limit + $row_height} {incr step} {
            set bound [expr {$best eq "" ? $limit : [lindex $best 0]}]
            if {$step * $row_height - $row_height > $bound} {
                break
            }
            foreach k [lsort -unique [list [expr {$k0 - $step}] [expr {$k0 + $step}]]] {
                set place [place_in_row $k $master $pad $target_x $target_y $bound]
                if {$place ne "" && ($best eq "" || [lindex $place 0] < [lindex $best 0])} {
                    set best [list {*}$place $k]
                }
            }
        }
        if {$best eq ""} {
            error "eco: no free sites with clear pins for [$inst getName] within 200 um"
        }
        lassign $best cost x orient k
        set y [expr {$rows_y0 + $k * $row_height}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        occupy occupied [expr {$x - $pad}] $y [expr {$x + [$master getWidth] + $pad}] [expr {$y + $row_height}]
        dict unset gap_cache $k
        set farthest [expr {max($farthest, $cost)}]
    }
    puts [format "eco: %d new cells kept their sites, %d placed, the farthest %.1f um from its aim" \
        [expr {[llength $new_insts] - [llength $pending]}] [llength $pending] [expr {double($farthest) / $dbu}]]
    check_placement
}
legalize_new_cells
set moved 0
foreach inst $new_insts {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalized, the farthest %.1f um from its centre" [expr {double($moved) / $dbu}]]

# Join each new register to the clock leaf and reset of its nearest neighbour
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    lassign [nearest_neighbour $inst $x $y] distance member_x member_y clock reset
    join_pin [$inst findITerm CLK] $clock
    join_pin [$inst findITerm RESET_B] $reset
    dict set changed_nets [$clock getName] $clock
    dict set changed_nets [$reset getName] $reset
    puts [format "eco: %s on %s, %.1f um from its neighbour" [plain_name [$inst getName]] [$clock getName] \
        [expr {double($distance) / $dbu}]]
}

# Trace the scan chains
# A chain runs from scan_in through each flop's SCD to scan_out, through buffers,
# inverters and delay cells that repair put in.
proc is_pass_cell {master_name} {
    return [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$} $master_name]
}

proc scan_successor {net index} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_pass_cell [[$inst getMaster] getName]]} {
                foreach pin {X Y} {
                    set output [$inst findITerm $pin]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: chain $index forks or ends at [$net getName] ([llength $found] successors)"
    }
    return [lindex $found 0]
}

proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set next [scan_successor $net $index]
        if {$next eq "port"} {
            return $members
        }
        lappend members $next
        set net [[$next findITerm Q] getNet]
        if {[llength $members] > 100000} {
            error "eco: chain $index does not end"
        }
    }
}

proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master_name [[$driver getMaster] getName]
        if {[regexp {dlclkp} $master_name]} {
            return [clock_port [[$driver findITerm CLK] getNet]]
        }
        if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)} $master_name]} {
            return [clock_port [[$driver findITerm A] getNet]]
        }
    }
    return ""
}

set chain_count 16
set chains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    dict set chains $index [trace_chain $index]
}

# Put each new register on the nearest core_clk chain that has room
# Each goes in just ahead of its nearest flop on such a chain and takes that flop's
# scan enable. A chain has room while it is at most one flop longer than the
# longest chain before the ECO, which keeps the shift length within two flops.
set core_chains {}
set longest 0
dict for {index members} $chains {
    if {[clock_port [[[lindex $members 0] findITerm CLK] getNet]] eq "core_clk"} {
        lappend core_chains $index
        set longest [expr {max($longest, [llength $members])}]
    }
}
puts "eco: core_clk chains $core_chains, the longest with $longest flops"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
    lassign [$inst getLocation] x y
    set best ""
    foreach index $core_chains {
        set members [dict get $chains $index]
        if {[llength $members] > $longest + 1} {
            continue
        }
        set position 0
        foreach member $members {
            if {![regexp {first_stage|second_stage} [$member getName]] && [lsearch -exact $new_registers $member] < 0} {
                lassign [$member getLocation] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index $position $member]
                }
            }
            incr position
        }
    }
    if {$best eq ""} {
        error "eco: no chain can take [$inst getName]"
    }
    lassign $best distance index position member
    set scan_in [[$member findITerm SCD] getNet]
    join_pin [$member findITerm SCD] [[$inst findITerm Q] getNet]
    join_pin [$inst findITerm SCD] $scan_in
    join_pin [$inst findITerm SCE] [[$member findITerm SCE] getNet]
    dict set changed_nets [$scan_in getName] $scan_in
    set scan_enable [[$inst findITerm SCE] getNet]
    dict set changed_nets [$scan_enable getName] $scan_enable
    dict set chains $index [linsert [dict get $chains $index] $position $inst]
    puts [format "eco: %s on chain %d ahead of %s, %.1f um away" [plain_name [$inst getName]] $index \
        [plain_name [$member getName]] [expr {double($distance) / $dbu}]]
}

# Log the chains as the stitch does
for {set index 0} {$index < $chain_count} {incr index} {
    set members [trace_chain $index]
    if {[llength $members] != [llength [dict get $chains $index]]} {
        error "eco: chain $index traces to [llength $members] flops, [llength [dict get $chains $index]] expected"
    }
    set last [lindex $members end]
    puts [format "scan chain %2d on %-8s %5d flops, ends on %s" $index \
        [clock_port [[$last findITerm CLK] getNet]] [llength $members] [string map {\\/ /} [$last getName]]]
}
write_db $results_dir/eco_1_place.odb

# Repair the paths that the ECO made and those behind the leaves it loaded
# Every released cell and every net that the ECO did not touch are held, so repair
# only sizes and buffers the new logic. A hold margin just under zero keeps repair
# off released paths that meet hold, which it would otherwise pad for coupling.
# Shift paths are timed with scan_en and scan_mode at 1 under the same clocks.
proc repair_new_paths {setup_margin} {
    global block start_insts new_insts new_names changed_nets
    set held {}
    foreach inst $start_insts {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
            set new_net 0
            foreach iterm [$net getITerms] {
                if {[dict exists $new_names [[$iterm getInst] getName]]} {
                    set new_net 1
                    break
                }
            }
            if {!$new_net} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
    }
    set masters [dict create]
    foreach inst $new_insts {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    report_worst_slack -max
    report_worst_slack -min
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
    repair_timing -hold -hold_margin -0.001 -skip_cell_moves -skip_placing_again
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin -0.001 -skip_cell_moves -skip_placing_again
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    report_worst_slack -max
    report_worst_slack -min
    foreach object $held {
        $object setDoNotTouch 0
    }

    # Mark the nets of resized cells for routing
    set resized 0
    foreach inst $new_insts {
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            incr resized
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set changed_nets [$net getName] $net
                }
            }
        }
    }
    set added [take_in_new_cells]
    puts "eco: repair resized $resized and added $added cells"
    legalize_new_cells
    return [expr {$resized + $added}]
}

# Take out the wires of the nets changed since the last route
# A net counts as changed once its driver or loads are new or sized.
proc destroy_changed_wires {} {
    global changed_nets routed_state
    set count 0
    dict for {name net} $changed_nets {
        set state [net_state $net]
        if {[dict exists $routed_state $name] && [dict get $routed_state $name] eq $state} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set routed_state $name $state
        incr count
    }
    return $count
}

proc net_state {net} {
    set state {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend state [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
    }
    return [lsort $state]
}
set routed_state [dict create]

# Repair on placement estimates
# The estimates replace the released extraction, so setup keeps 0.3 ns in hand for
# the routes to come.
estimate_parasitics -placement
repair_new_paths 0.3
write_db $results_dir/eco_2_repair.odb

# Reroute the changed nets
# Nets whose pins changed lose their wires and are routed again from the
# incremental global routes. The router keeps every other wire unless it must
# move one to make way. The incremental route counts the released wires against
# the capacity, so it may end with overflow where free tracks remain, and the
# detailed route must then end clean.
set rerouted [destroy_changed_wires]
puts "eco: [dict size $changed_nets] nets changed and taken out for routing"
set overflow [global_route_overflow -end_incremental]
puts "eco: overflow $overflow tracks after the incremental global route"
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Repair again on extracted wires
# Setup aims at 0.5 ns on the new paths, which the released paths' 0.9 ns at this
# stage leaves room for.
proc extract_corners {} {
    global results_dir
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $results_dir/eco_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/eco_$corner.spef
    }
}

for {set round 1} {$round <= 2} {incr round} {
    extract_corners
    global_route -start_incremental
    set changed [repair_new_paths 0.5]
    if {!$changed} {
        global_route_overflow -end_incremental
        break
    }
    set rerouted [destroy_changed_wires]
    set overflow [global_route_overflow -end_incremental]
    puts "eco: round $round routes $rerouted more nets, overflow $overflow tracks"
    detailed_route -output_drc $reports_dir/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}

# Repair the antennas that the new routes made
set antenna_nets [check_antennas -report_file $reports_dir/eco_antenna.rpt]
puts "eco: $antenna_nets nets over the antenna ratio after detailed routing"
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    puts "eco: antenna repair added [take_in_new_cells] cells"
    legalize_new_cells
    detailed_route -output_drc $reports_dir/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    set antenna_nets [check_antennas -report_file $reports_dir/eco_antenna.rpt]
    puts "eco: $antenna_nets nets over the antenna ratio after repair round $round"
}
write_db $results_dir/eco_3_route.odb

# Give the released cells their status back
foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
}

# Fill the rows and check the routes
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
set faults [wiring_faults]
set markers [route_markers $reports_dir/eco_final_drc.rpt]
puts "eco: $faults wiring faults, $markers router markers"
if {$faults || $markers} {
    error "eco: the routes have $faults wiring faults and $markers router markers"
}

# Rename nets that share a name with an instance
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: renamed $renamed nets that shared a name with an instance"

# Count the change
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name] && ![string match FILLER_* $name]} {
        incr added
    }
}
puts "eco: $added cells added, [dict size $changed_nets] nets changed"

# Save the layout
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# Extract each corner and report timing
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    foreach clock {core_clk dig_clk apb_clk fab_clk} {
        foreach side {max min} {
            set ends [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            puts [format "eco: %-5s %-8s %-5s worst %7s ns" $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_electrical.rpt

# Report the worst paths through the new logic
set paths $reports_dir/eco_paths.rpt
set new_pins [get_pins -quiet {u_control/eco_cut*/* u_control/cut_count*/D u_control/irq_status[3]*/D u_control/irq_enable[3]*/D u_resampler/next_cut*/D u_resampler/line_cut_pulse*/D}]
report_checks -path_delay max -through $new_pins -group_path_count 10 -format end -scenes slow > $paths
report_checks -path_delay max -through $new_pins -scenes slow -digits 3 >> $paths
report_checks -path_delay min -through $new_pins -group_path_count 10 -format end -scenes fast >> $paths
puts "eco: paths through the new logic in $paths"
