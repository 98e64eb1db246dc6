# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set site_width 0.46

# Find each planned SRAM
set placed {}
foreach {pattern row plan_x orientation} $macro_plan {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern/u_macro [string map {\\/ /} [$inst getName]]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro plan: $pattern matches [llength $matches] macros"
    }
    set inst [lindex $matches 0]
    set master [$inst getMaster]
    dict set placed [$inst getName] [list $row $plan_x $orientation \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [dict size $placed]} {
    error "macro plan: [dict size $placed] of $macro_count macros are planned"
}

# Spread the rows over the core
# Row ends stay one channel and one site from the core edge, and the channels
# between the macros grow or shrink with the core width.
set plan_width [lindex $plan_core 0]
set scale_x [expr {$core_width / $plan_width}]
set scale_y [expr {$core_height / [lindex $plan_core 1]}]
set offsets {}
foreach row {north south} {
    set members [lsort -real -index 1 [lmap {name values} $placed {
        if {[lindex $values 0] ne $row} continue
        list $name [lindex $values 1] [lindex $values 3]
    }]]
    set widths [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]
    set row_end [expr {$macro_channel + $site_width}]
    set stretch [expr {($core_width - 2 * $row_end - $widths) / ($plan_width - 2 * $macro_channel - $widths)}]
    set x $row_end
    set previous_end ""
    foreach member $members {
        lassign $member name plan_x width
        if {$previous_end ne ""} {
            set x [expr {$x + ($plan_x - $previous_end) * $stretch}]
        }
        dict set offsets $name $x
        set previous_end [expr {$plan_x + $width}]
        set x [expr {$x + $width}]
    }
}
dict for {name values} $placed {
    if {[lindex $values 0] eq "island"} {
        dict set offsets $name [expr {[lindex $values 1] * $scale_x}]
    }
}

# Place on the grids
# A macro edge that faces a row of pins sits 0.8 um above a multiple of 6.9 um,
# which lets the router reach the met4 pins along it.
set macro_boxes {}
dict for {name values} $placed {
    lassign $values row plan_x orientation width height
    set x [expr {$core_x + round([dict get $offsets $name] / $site_width) * $site_width}]
    switch $row {
        north {
            set top [expr {$core_y + $core_height - $macro_edge_clearance}]
            set top [expr {floor(($top - $sram_grid_offset) / $sram_grid_step) * $sram_grid_step + $sram_grid_offset}]
            set y [expr {$top - $height}]
        }
        island {
            set top [expr {$core_y + $island_y * $scale_y + $height}]
            set top [expr {floor(($top - $sram_grid_offset) / $sram_grid_step) * $sram_grid_step + $sram_grid_offset}]
            set y [expr {$top - $height}]
        }
        south {
            set bottom [expr {$core_y + $macro_edge_clearance}]
            set y [expr {ceil(($bottom - $sram_grid_offset) / $sram_grid_step) * $sram_grid_step + $sram_grid_offset}]
        }
    }
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    dict set macro_boxes $name [list $row {*}$edges]
    puts [format "macro %-40s %-6s %-3s x %8.2f y %8.2f" [string map {\\/ /} $name] $row $orientation [expr {$x - $core_x}] [expr {$y - $core_y}]]
}

# Check edge clearance and channels
dict for {name box} $macro_boxes {
    lassign $box row x1 y1 x2 y2
    set clearance_x [expr {min($x1 - $core_x, $core_x + $core_width - $x2)}]
    set clearance_y [expr {min($y1 - $core_y, $core_y + $core_height - $y2)}]
    if {$clearance_y < $macro_edge_clearance || $clearance_x < $macro_channel} {
        error "macro $name is [format "%.2f and %.2f" $clearance_x $clearance_y] um from the core edges"
    }
    dict for {other other_box} $macro_boxes {
        if {$other eq $name} continue
        lassign $other_box other_row ox1 oy1 ox2 oy2
        set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
        set gap_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
        if {max($gap_x, $gap_y) < $macro_channel} {
            error "macros $name and $other leave a channel of [format %.2f [expr {max($gap_x, $gap_y)}]] um"
        }
    }
}

# Block the channel mouths
# Soft blockages keep global placement out of the channels between macros and at
# row ends, so that their wires have room; the root channel stays open for the
# clock trunk and control.
set root_centre [expr {$core_x + ([lindex $root_channel 0] + [lindex $root_channel 1]) / 2.0 * $scale_x}]
set channel_boxes {}
foreach row {north island south} {
    set boxes [lsort -real -index 0 [lmap {name box} $macro_boxes {
        if {[lindex $box 0] ne $row} continue
        lrange $box 1 end
    }]]
    set row_y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set row_y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set left [expr {$row eq "island" ? "" : $core_x}]
    foreach box $boxes {
        if {$left ne "" && [lindex $box 0] - $left > 0.01} {
            if {$root_centre < $left || $root_centre > [lindex $box 0]} {
                lappend channel_boxes [list $left $row_y1 [lindex $box 0] $row_y2]
            }
        }
        set left [lindex $box 2]
    }
    if {$row ne "island"} {
        lappend channel_boxes [list $left $row_y1 [expr {$core_x + $core_width}] $row_y2]
    }
}
foreach box $channel_boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    puts [format "channel blockage %8.2f %8.2f %8.2f %8.2f" {*}$box]
}
