# Another net's pin takes its via from M1 to M2 somewhere on its M1 shapes, so
# the via's M2 pad can lie anywhere on those shapes grown by the pad's half
# size. That area is the pin's access, and a leaf wire must keep M2 spacing
# from it: the detailed router lands a pin's via on a FIXED leaf wire without
# a marker (run G4's shorts), and the leaf route sees none of those pins.
# Pins in grown get areas wider by the M2 margins, for a leaf route that has
# already passed too close to them once.
proc pin_access_areas {skip_nets {grown {}}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set via ""
    foreach candidate [$tech getVias] {
        if {[$candidate isDefault] && [[$candidate getBottomLayer] getName] eq "M1" &&
                [[$candidate getTopLayer] getName] eq "M2"} {
            set via $candidate
        }
    }
    if {$via eq ""} {
        error "leaf access: no default via from M1 to M2"
    }
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M2"} {
            set grow_x [expr {max(-[$box xMin], [$box xMax])}]
            set grow_y [expr {max(-[$box yMin], [$box yMax])}]
        }
    }
    lassign [leaf_access_margins] margin_x margin_y

    # A leaf pin's own via needs its pad and the M2 margins wherever it lands,
    # so that much room around the leaf pin is taken out of a neighbouring
    # pin's area. The two pins then share that room, as abutting pins do in
    # any route.
    set bin 2000
    set zones {}
    set grid [dict create]
    set areas {}
    set shared [dict create]
    foreach pass {leaf other} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[odb::dbStringProperty_find $net clock_trunk] ne "NULL"} continue
                set leaf [dict exists $skip_nets [$net getName]]
                if {$leaf != ($pass eq "leaf")} continue
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry layer box
                    if {[$layer getName] ne "M1"} continue
                    if {$leaf} {
                        set zone [list [expr {[$box xMin] - $grow_x - $margin_x}] [expr {[$box yMin] - $grow_y - $margin_y}] \
                            [expr {[$box xMax] + $grow_x + $margin_x}] [expr {[$box yMax] + $grow_y + $margin_y}]]
                        lassign $zone x1 y1 x2 y2
                        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                                dict lappend grid $bx,$by [llength $zones]
                            }
                        }
                        lappend zones $zone
                        continue
                    }
                    set wider_x $grow_x
                    set wider_y $grow_y
                    if {[dict exists $grown $pin]} {
                        incr wider_x $margin_x
                        incr wider_y $margin_y
                    }
                    set pieces [list [list [expr {[$box xMin] - $wider_x}] [expr {[$box yMin] - $wider_y}] \
                        [expr {[$box xMax] + $wider_x}] [expr {[$box yMax] + $wider_y}]]]
                    lassign [lindex $pieces 0] x1 y1 x2 y2
                    set near {}
                    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                            if {[dict exists $grid $bx,$by]} {
                                lappend near {*}[dict get $grid $bx,$by]
                            }
                        }
                    }
                    foreach index [lsort -unique -integer $near] {
                        set cut [subtract_box $pieces [lindex $zones $index]]
                        if {$cut ne $pieces} {
                            dict set shared $pin 1
                            set pieces $cut
                        }
                    }
                    foreach piece $pieces {
                        lappend areas [list $pin {*}$piece]
                    }
                }
            }
        }
    }
    if {![llength $areas]} {
        error "leaf access: no pin of another net found"
    }
    set ::leaf_shared_pins [dict size $shared]
    return $areas
}

# boxes less one box, as up to four boxes each
proc subtract_box {boxes cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set result {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend result $box
            continue
        }
        if {$cy1 > $y1} {
            lappend result [list $x1 $y1 $x2 $cy1]
        }
        if {$cy2 < $y2} {
            lappend result [list $x1 $cy2 $x2 $y2]
        }
        set low [expr {max($y1, $cy1)}]
        set high [expr {min($y2, $cy2)}]
        if {$cx1 > $x1} {
            lappend result [list $x1 $low $cx1 $high]
        }
        if {$cx2 < $x2} {
            lappend result [list $cx2 $low $x2 $high]
        }
    }
    return $result
}

# M2 is drawn along x only, so a gap across x is a line end's and takes the
# end-to-end spacing of M2's end-of-line rule (31 nm), a gap across y the
# plain spacing (18 nm)
proc leaf_access_margins {} {
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set end_to_end 0
    foreach rule [$m2 getTechLayerSpacingEolRules] {
        set end_to_end [expr {max($end_to_end, [$rule getEndToEndSpace])}]
    }
    if {$end_to_end == 0} {
        error "leaf access: no end-to-end spacing in M2's end-of-line rule"
    }
    return [list $end_to_end [$m2 getSpacing]]
}

# pins whose access area lies within the M2 margins of a leaf's M2 metal,
# each as pin, leaf net and the meeting point
proc leaf_access_conflicts {areas metal} {
    lassign [leaf_access_margins] margin_x margin_y
    set spacing [expr {max($margin_x, $margin_y)}]
    set bin 2000
    set grid [dict create]
    set index 0
    foreach piece $metal {
        lassign $piece name x1 y1 x2 y2
        for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin} {incr bx} {
            for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin} {incr by} {
                dict lappend grid $bx,$by $index
            }
        }
        incr index
    }
    set conflicts [dict create]
    foreach area $areas {
        lassign $area pin ax1 ay1 ax2 ay2
        if {[dict exists $conflicts $pin]} continue
        set found 0
        for {set bx [expr {$ax1 / $bin}]} {$bx <= $ax2 / $bin && !$found} {incr bx} {
            for {set by [expr {$ay1 / $bin}]} {$by <= $ay2 / $bin && !$found} {incr by} {
                if {![dict exists $grid $bx,$by]} continue
                foreach index [dict get $grid $bx,$by] {
                    lassign [lindex $metal $index] name x1 y1 x2 y2
                    if {$x1 < $ax2 + $margin_x && $x2 > $ax1 - $margin_x && $y1 < $ay2 + $margin_y && $y2 > $ay1 - $margin_y} {
                        dict set conflicts $pin [list $name [expr {max($x1, $ax1)}] [expr {max($y1, $ay1)}]]
                        set found 1
                        break
                    }
                }
            }
        }
    }
    return $conflicts
}

# the M2 metal of leaf wires in the form that the leaf route writes them
proc leaf_metal {pieces} {
    set tech [[ord::get_db] getTech]
    set metal {}
    dict for {name list} $pieces {
        foreach piece $list {
            lassign $piece kind object x1 y1 x2 y2
            if {$kind eq "via"} {
                set via [$tech findVia $object]
                set bounds [$via getBBox]
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M2"} continue
                    lappend metal [list $name [expr {$x1 - [$bounds xMin] + [$box xMin]}] [expr {$y1 - [$bounds yMin] + [$box yMin]}] \
                        [expr {$x1 - [$bounds xMin] + [$box xMax]}] [expr {$y1 - [$bounds yMin] + [$box yMax]}]]
                }
            } elseif {$object eq "M2"} {
                lappend metal [list $name $x1 $y1 $x2 $y2]
            }
        }
    }
    return $metal
}

# count, report and stop on any pin whose access a leaf wire takes; with
# retry, return the pins instead of stopping
proc check_leaf_access {areas pieces report {retry 0}} {
    set conflicts [leaf_access_conflicts $areas [leaf_metal $pieces]]
    set channel [open $report w]
    puts $channel "pins of other nets with access under leaf wires: [dict size $conflicts] of [llength [lsort -unique [lmap area $areas {lindex $area 0}]]]"
    puts $channel "pins of other nets that share room with an abutting leaf pin: $::leaf_shared_pins"
    set dbu [[ord::get_db_block] getDefUnits]
    dict for {pin conflict} $conflicts {
        lassign $conflict name x y
        puts $channel [format "%s  %s  (%.3f, %.3f)" $pin $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $channel
    puts "leaf access: [dict size $conflicts] pins of other nets with access under leaf wires ($report)"
    if {$retry} {
        return [dict keys $conflicts]
    }
    if {[dict size $conflicts]} {
        error "leaf access: [dict size $conflicts] pins of other nets have their access under leaf wires, see $report"
    }
}
