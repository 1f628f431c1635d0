# Corner spacing between pieces of one trunk net, for flow/trunk.tcl and
# scripts/check_trunk_corners.tcl. Convex corners of two pieces that do not
# touch keep the spacing of the technology LEF's LEF58_CORNERSPACING rule of
# their layer (20 nm on M2 and M3, 40 nm from M4 to M7). The trunk stage had
# kept only the cuts of one net's pieces apart, and run G8's top had two stacks
# of one trunk net with their M5 corners 24 nm by 18 nm apart, which sign-off's
# routing check marked.

proc corner_spacing_table {tech dbu} {
    set table [dict create]
    foreach {layer spacing} {M2 0.02 M3 0.02 M4 0.04 M5 0.04 M6 0.04 M7 0.04} {
        if {[[$tech findLayer $layer] getTechLayerCornerSpacingRules] eq ""} {
            error "trunk corners: $layer has no corner spacing rule in the technology LEF"
        }
        dict set table $layer [expr {int(round($spacing * $dbu))}]
    }
    return $table
}

# 1 where two rectangles {x1 y1 x2 y2} of one net on one layer face corner to
# corner, apart on both axes, closer than the layer's corner spacing
proc corner_clash {table layer a b} {
    if {![dict exists $table $layer]} {
        return 0
    }
    lassign $a x1 y1 x2 y2
    lassign $b ox1 oy1 ox2 oy2
    set apart_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
    set apart_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
    return [expr {$apart_x > 0 && $apart_y > 0 && max($apart_x, $apart_y) < [dict get $table $layer]}]
}

# every pair of rectangles {layer x1 y1 x2 y2} in the list that clashes
proc corner_pairs {table rectangles} {
    set pairs {}
    set count [llength $rectangles]
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $rectangles $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [lindex $rectangles $j]
            if {[lindex $a 0] ne [lindex $b 0]} continue
            if {[corner_clash $table [lindex $a 0] [lrange $a 1 end] [lrange $b 1 end]]} {
                lappend pairs [list $a $b]
            }
        }
    }
    return $pairs
}
