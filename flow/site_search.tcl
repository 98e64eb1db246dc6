# Free row sites for cells that a script places and fixes

# Collect the fixed cells by row
# Taps and macros are fixed before placement, so a scripted cell has to find a gap
# between them and outside every macro halo before it is fixed itself.
proc collect_fixed_spans {} {
    global block fixed_spans row_height site_width site_keepouts macro_halo
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    array unset fixed_spans
    array set fixed_spans {}
    set site_keepouts {}
    set halo [ord::microns_to_dbu $macro_halo]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend site_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            continue
        }
        lappend fixed_spans([expr {[$box yMin] / $row_height}]) [list [$box xMin] [$box xMax]]
    }
}

# Find a free span of rows near a point, in database units
# Rows are tried in order of distance from the point, and each row from the point
# outwards, site by site. The span found is taken, so that the next cell finds
# another one.
proc free_site {want_x want_y width {reach_rows 6} {reach_sites 400}} {
    global block fixed_spans row_height site_width site_keepouts
    set width [expr {int(ceil($width / double($site_width))) * $site_width}]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {max(0, max([$box xMin] - $want_x, $want_x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $want_y, $want_y - [$box yMax] + 1))}]
        if {$dy <= $reach_rows * $row_height && $dx <= $reach_sites * $site_width} {
            lappend candidates [list [expr {$dx + $dy}] $row]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set key [expr {[$box yMin] / $row_height}]
        set clamped [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
        set base [expr {[$box xMin] + (($clamped - [$box xMin]) / $site_width) * $site_width}]
        set spans [expr {[info exists fixed_spans($key)] ? $fixed_spans($key) : {}}]
        for {set step 0} {$step < $reach_sites} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$base + $sign * $step * $site_width}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set clear 1
                foreach span $spans {
                    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
                foreach keepout $site_keepouts {
                    lassign $keepout x0 y0 x1 y1
                    if {$left < $x1 && $right > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    lappend fixed_spans($key) [list $left $right]
                    return [list $left [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    return {}
}

# Place a cell on a free span near a point and fix it
# The span is padded by one site on either side, which keeps the npc.2 spacing that
# tie cells and and2_0 need from any neighbour.
proc fix_near {inst x y {pad 1}} {
    global site_width
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad * $site_width}]
    set spot [free_site $x $y $width]
    if {![llength $spot]} {
        error "no free site for [$inst getName] near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
    }
    lassign $spot left bottom orient
    $inst setOrient $orient
    $inst setLocation [expr {$left + $pad * $site_width}] $bottom
    $inst setPlacementStatus FIRM
    return [list [expr {$left + $pad * $site_width}] $bottom]
}
