# The laid trunk nets leave the special nets before detailed routing and
# become FIXED wire, one path for every piece as the router writes its own
# wires (the router reads a via at the start of a junction path at the wrong
# point). A special net would keep the router off its wires too, but its pins
# get no access points, and the router's writer then stops.
# A tooth that lies along another piece of its net on the same track adds no
# metal, and the extractor leaves the stack below it apart from the net
# (clknet_2_2_0_core_clk_regs in run G6's top), so it is left out.
proc covered_pieces_dropped {steps} {
    set kept {}
    set index 0
    foreach step $steps {
        set covered 0
        if {[lindex $step 0] eq "wire" && [lindex $step 6] == 0} {
            lassign $step kind layer xa ya xb yb grow
            set other_index 0
            foreach other $steps {
                if {$other_index != $index && [lindex $other 0] eq "wire" && [lindex $other 1] eq $layer} {
                    lassign $other kind other_layer oxa oya oxb oyb other_grow
                    set inside [expr {min($oxa, $oxb) <= min($xa, $xb) && max($oxa, $oxb) >= max($xa, $xb) &&
                        min($oya, $oyb) <= min($ya, $yb) && max($oya, $oyb) >= max($ya, $yb) &&
                        (($xa == $xb && $oxa == $oxb) || ($ya == $yb && $oya == $oyb))}]
                    set same [expr {[list $oxa $oya $oxb $oyb] eq [list $xa $ya $xb $yb] ||
                        [list $oxb $oyb $oxa $oya] eq [list $xa $ya $xb $yb]}]
                    if {$inside && (!$same || $other_index < $index)} {
                        set covered 1
                        break
                    }
                }
                incr other_index
            }
        }
        if {!$covered} {
            lappend kept $step
        }
        incr index
    }
    return $kept
}

proc fix_clock_trunks {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set fixed 0
    foreach net [$block getNets] {
        set property [odb::dbStringProperty_find $net clock_trunk]
        if {$property eq "NULL" || ![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $net clearGuides
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach step [covered_pieces_dropped [$property getValue]] {
            if {[lindex $step 0] eq "via"} {
                lassign $step kind name x y
                set via [$tech findVia $name]
                $encoder newPath [$via getBottomLayer] FIXED
                $encoder addPoint $x $y
                $encoder addTechVia $via
                continue
            }
            lassign $step kind layer xa ya xb yb grow
            $encoder newPath [$tech findLayer $layer] FIXED
            $encoder addPoint $xa $ya
            if {$xa != $xb || $ya != $yb} {
                $encoder addPoint $xb $yb
            }
            if {$grow > 0 || ($xa == $xb && $ya == $yb)} {
                lassign [trunk_rectangle $layer $xa $ya $xb $yb $grow] x1 y1 x2 y2
                $encoder newPath [$tech findLayer $layer] FIXED
                $encoder addPoint $xa $ya
                $encoder addRect [expr {$x1 - $xa}] [expr {$y1 - $ya}] [expr {$x2 - $xa}] [expr {$y2 - $ya}]
            }
        }
        $encoder end
        incr fixed
    }
    if {!$fixed} {
        error "trunk fix: no laid trunk net found"
    }
    puts "trunk fix: $fixed trunk nets turned into FIXED wire"
}

# metal of a laid trunk wire: the centre line, extended by half the width and
# by its growth to the minimum area, along the layer's direction when it has
# no length
proc trunk_rectangle {layer xa ya xb yb grow} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set half [expr {[$tech_layer getWidth] / 2}]
    if {$xa != $xb || ($ya == $yb && [$tech_layer getDirection] eq "HORIZONTAL")} {
        return [list [expr {min($xa, $xb) - $half - $grow}] [expr {$ya - $half}] \
            [expr {max($xa, $xb) + $half + $grow}] [expr {$ya + $half}]]
    }
    return [list [expr {$xa - $half}] [expr {min($ya, $yb) - $half - $grow}] \
        [expr {$xa + $half}] [expr {max($ya, $yb) + $half + $grow}]]
}

# The leaf nets routed alone by flow/leaf_route.tcl come back as FIXED wire,
# all of them or those named: a piece of the layer's width as a centre line,
# anything wider as a patch, and a via at the origin that its outline gives.
# the leaf route, in sessions of its own until no pin of another net has
# its access under a leaf wire
proc route_leaf_nets {} {
    file delete $::out/leaf_grown.txt
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $::out/logs/leaf_route.log
        if {$attempt > 1} {
            set log $::out/logs/leaf_route_$attempt.log
        }
        if {![catch {exec openroad -no_init -exit flow/leaf_route.tcl > $log 2>@1} message options]} {
            return
        }
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3} {
            error "leaf route: $message, see $log"
        }
    }
    error "leaf route: pins of other nets still under leaf wires after four sessions"
}

proc fix_leaf_nets {file report {only {}}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set channel [open $file r]
    set pieces [dict create]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        dict lappend pieces [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    if {![dict size $pieces]} {
        error "leaf fix: $file holds no wire"
    }
    set fixed 0
    dict for {name list} $pieces {
        if {[llength $only] && $name ni $only} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "leaf fix: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach piece $list {
            lassign $piece kind object x1 y1 x2 y2
            if {$kind eq "via"} {
                set via [$tech findVia $object]
                set bounds [$via getBBox]
                set x [expr {$x1 - [$bounds xMin]}]
                set y [expr {$y1 - [$bounds yMin]}]
                $encoder newPath [$via getBottomLayer] FIXED
                $encoder addPoint $x $y
                $encoder addTechVia $via
                continue
            }
            set layer [$tech findLayer $object]
            set half [expr {[$layer getWidth] / 2}]
            $encoder newPath $layer FIXED
            if {$y2 - $y1 == 2 * $half && $x2 - $x1 > 2 * $half} {
                set y [expr {$y1 + $half}]
                $encoder addPoint [expr {$x1 + $half}] $y
                $encoder addPoint [expr {$x2 - $half}] $y
            } elseif {$x2 - $x1 == 2 * $half && $y2 - $y1 > 2 * $half} {
                set x [expr {$x1 + $half}]
                $encoder addPoint $x [expr {$y1 + $half}]
                $encoder addPoint $x [expr {$y2 - $half}]
            } else {
                set x [expr {($x1 + $x2) / 2}]
                set y [expr {($y1 + $y2) / 2}]
                $encoder addPoint $x $y
                $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            }
        }
        $encoder end
        $net setDoNotTouch 1
        incr fixed
    }
    if {$fixed != ([llength $only] ? [llength $only] : [dict size $pieces])} {
        error "leaf fix: $fixed of the leaf nets asked for found in $file"
    }
    puts "leaf fix: $fixed leaf nets laid as FIXED wire"

    # the leaf route saw the other leaves' pins as its own, so only other nets count
    set leaf_set [dict create]
    dict for {name list} $pieces {
        dict set leaf_set $name 1
    }
    set laid [dict create]
    dict for {name list} $pieces {
        if {![llength $only] || $name in $only} {
            dict set laid $name $list
        }
    }
    source flow/leaf_access.tcl
    file mkdir $::out/reports
    check_leaf_access [pin_access_areas $leaf_set] $laid $report
}
