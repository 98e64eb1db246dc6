# Decap cells in the row gaps

# Every gap of three sites or more takes the largest decap cells that fit, and what is
# left, one or two sites, takes plain fill after routing. A gap beside a padded master
# keeps its one free site, since a tie cell abutting a decap cell can break npc.2.
proc place_decap {cells padded} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set masters {}
    foreach cell $cells {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        lappend masters [list [expr {[$master getWidth] / $site_width}] $master]
    }
    set masters [lsort -integer -decreasing -index 0 $masters]

    # Collect what stands in each row
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    array set taken {}
    set halo [ord::microns_to_dbu $::macro_halo]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] in $padded ? $site_width : 0}]
        set rise 0
        if {[[$inst getMaster] isBlock]} {
            set pad $halo
            set rise $halo
        }
        set bottom [expr {max(0, ([$box yMin] - $rise) / $row_height)}]
        set top [expr {([$box yMax] + $rise - 1) / $row_height}]
        for {set key $bottom} {$key <= $top} {incr key} {
            lappend taken($key) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
        }
    }

    # Fill each row's gaps
    set count 0
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set key [expr {[$box yMin] / $row_height}]
        set spans [lsort -integer -index 0 [expr {[info exists taken($key)] ? $taken($key) : {}}]]
        lappend spans [list [$box xMax] [$box xMax]]
        set cursor [$box xMin]
        foreach span $spans {
            lassign $span left right
            set left [expr {min($left, [$box xMax])}]
            set sites [expr {($left - $cursor) / $site_width}]
            while {$sites >= 3} {
                foreach entry $masters {
                    lassign $entry width master
                    if {$width <= $sites} break
                }
                set inst [odb::dbInst_create $block $master DECAP_$count]
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor [$box yMin]
                $inst setPlacementStatus PLACED
                set cursor [expr {$cursor + $width * $site_width}]
                set sites [expr {$sites - $width}]
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                incr count
            }
            set cursor [expr {max($cursor, $right)}]
            set cursor [expr {[$box xMin] + (($cursor - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$cursor >= [$box xMax]} break
        }
    }
    return [list $count $area]
}
