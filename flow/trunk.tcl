source flow/session.tcl
source flow/trunk_fix.tcl

# trunk layers of the level, as every stage derives them
set ::liberty_files [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]]
source flow/long_life.tcl
lassign $::clock_trunk_layers lower upper

read_db $out/6_cts.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# The detailed router has no layer range for a net. Every trunk net is
# therefore laid here, before global routing, as a special net: the global
# router skips it and counts its shapes as obstructions. Just before detailed
# routing, flow/trunk_fix.tcl turns the same shapes into FIXED wire, which the
# detailed router neither rips up nor rewrites.

set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set lower_index [lsearch $routing_layers $lower]
set upper_index [lsearch $routing_layers $upper]

proc direction {layer} {
    return [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL" ? "V" : "H"}]
}

proc layer_above {layer} {
    return [lindex $::routing_layers [expr {[lsearch $::routing_layers $layer] + 1}]]
}

proc via_between {bottom} {
    set top [layer_above $bottom]
    foreach via [$::tech getVias] {
        if {[$via isDefault] && [[$via getBottomLayer] getName] eq $bottom
                && [[$via getTopLayer] getName] eq $top} {
            return $via
        }
    }
    error "trunk: no default via from $bottom to $top"
}

# preferred-direction tracks of a layer near a coordinate, nearest first
proc tracks_near {layer coordinate reach} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {[direction $layer] eq "V"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set first [expr {max(0, int(ceil(double($coordinate - $reach - $origin) / $step)))}]
    set last [expr {min($count - 1, int(floor(double($coordinate + $reach - $origin) / $step)))}]
    set tracks {}
    for {set index $first} {$index <= $last} {incr index} {
        set track [expr {$origin + $index * $step}]
        lappend tracks [list [expr {abs($track - $coordinate)}] $track]
    }
    set result {}
    foreach entry [lsort -integer -index 0 $tracks] {
        lappend result [lindex $entry 1]
    }
    return $result
}

# obstruction index: rectangles by layer in 2 um bins, each with its net
set bin [expr {2 * $dbu}]
set index [dict create]
proc index_add {layer x1 y1 x2 y2 owner} {
    global index bin
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend index $layer,$bx,$by [list $x1 $y1 $x2 $y2 $owner]
        }
    }
}

# The clearance doubles the minimum spacing on the trunk layers, which keeps
# the next track free as the trunk rule did. Below them it covers the layer's
# end-of-line rule. Rails are the exception: the access points respect them.
# From M4 up a supply strap is a wide wire, which asks for 72 nm (spacing
# table), so a laid shape keeps 78 nm from it, and 0.1 um on the trunk layers.
proc clearance {layer owner} {
    if {[dict exists $::cut_clearance $layer]} {
        return [dict get $::cut_clearance $layer]
    }
    set spacing [[$::tech findLayer $layer] getSpacing]
    set level [lsearch $::routing_layers $layer]
    if {$owner in {supply strap} && $level < 2} {
        return $spacing
    }
    if {$level < $::lower_index} {
        if {$level < 3} {
            return [expr {int(0.032 * $::dbu)}]
        }
        switch -- $owner {
            strap {return [expr {int(0.078 * $::dbu)}]}
            supply {return [expr {int(0.06 * $::dbu)}]}
            default {return [expr {int(0.04 * $::dbu)}]}
        }
    }
    if {$owner in {supply strap}} {
        return [expr {int(0.1 * $::dbu)}]
    }
    return [expr {$::relaxed ? $spacing + int(0.016 * $::dbu) : 2 * $spacing}]
}
set relaxed 0

# Ahead of a line end, M4 and M5 below the trunk layers keep 74 nm from another
# net: their end-of-line keep-out reaches 48 nm ahead and 24.25 nm aside, and
# sign-off's routing check marked stacks of two trunk pins in abutting rows
# 50 nm apart on M5 (run G5's top), where 74 nm had passed in every earlier build.
proc end_gap {layer owner} {
    set level [lsearch $::routing_layers $layer]
    if {$owner in {supply strap} || $level < 3 || $level >= $::lower_index} {
        return 0
    }
    return [expr {int(0.074 * $::dbu)}]
}

# V3 to V6 have no SPACING of their own, only the default of a LEF58 spacing
# table (34 nm), which holds between cuts of one net as well as of two.
set cut_clearance [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set spacing [$layer getSpacing]
    foreach rule [$layer getTechLayerCutSpacingTableDefRules] {
        set spacing [expr {max($spacing, [$rule getDefault])}]
    }
    dict set cut_clearance [$layer getName] [expr {$spacing + int(0.006 * $dbu)}]
}

source flow/trunk_corners.tcl
set corner_spacing [corner_spacing_table $tech $dbu]

# a shape past the outline would reach into an abutted neighbour
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc is_free {layer x1 y1 x2 y2 net} {
    global index bin
    lassign $::die_box left bottom right top
    if {$x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top} {
        return 0
    }
    set margin [expr {max([clearance $layer $net], [clearance $layer strap])}]
    for {set bx [expr {($x1 - $margin) / $bin}]} {$bx <= ($x2 + $margin) / $bin} {incr bx} {
        for {set by [expr {($y1 - $margin) / $bin}]} {$by <= ($y2 + $margin) / $bin} {incr by} {
            if {![dict exists $index $layer,$bx,$by]} continue
            foreach entry [dict get $index $layer,$bx,$by] {
                lassign $entry ox1 oy1 ox2 oy2 owner
                if {$owner eq $net && [list $x1 $y1 $x2 $y2] eq [list $ox1 $oy1 $ox2 $oy2]} continue
                if {$owner eq $net && [lsearch $::routing_layers $layer] >= 0} {
                    # pieces of one net that touch merge; apart, they keep the
                    # layer's corner spacing where they face corner to corner
                    if {[corner_clash $::corner_spacing $layer [list $x1 $y1 $x2 $y2] [list $ox1 $oy1 $ox2 $oy2]]} {
                        return 0
                    }
                    continue
                }
                set gap [clearance $layer $owner]
                set gap_x $gap
                set gap_y $gap
                if {[end_gap $layer $owner] > $gap} {
                    if {[direction $layer] eq "V"} {
                        set gap_y [end_gap $layer $owner]
                    } else {
                        set gap_x [end_gap $layer $owner]
                    }
                }
                if {$x1 < $ox2 + $gap_x && $ox1 < $x2 + $gap_x && $y1 < $oy2 + $gap_y && $oy1 < $y2 + $gap_y} {
                    return 0
                }
            }
        }
    }
    return 1
}

# a point of a master in the placed instance
proc place_point {inst x y} {
    lassign [$inst getLocation] left bottom
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
        MX { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
        MY { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
        R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
    }
    error "trunk: [$inst getName] has orientation [$inst getOrient]"
}

proc place_box {inst box} {
    lassign [place_point $inst [$box xMin] [$box yMin]] xa ya
    lassign [place_point $inst [$box xMax] [$box yMax]] xb yb
    return [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

# supply straps, rails and their vias
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    set layer [[$shape getTechLayer] getName]
                    index_add $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] supply
                }
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M1"} continue
                set wide [expr {min([$box getDX], [$box getDY]) > [[$tech findLayer $layer] getWidth]}]
                index_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$wide ? "strap" : "supply"}]
            }
        }
    }
}

# memories and hardened blocks: pins and obstructions above M1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $routing_layers || [$layer getName] eq "M1"} continue
        index_add [$layer getName] {*}[place_box $inst $obstruction] [$inst getName]
    }
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? [$inst getName] : [[$iterm getNet] getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $routing_layers || [$layer getName] eq "M1"} continue
                index_add [$layer getName] {*}[place_box $inst $shape] $owner
            }
        }
    }
}

# block pins
foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            index_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
        }
    }
}

# a trunk net feeds only tree buffers, as the trunk report classes them
proc is_trunk {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return 0
        }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

# A step is {wire layer xa ya xb yb grow}, a wire between two centre points,
# extended by half its width and grow, or {via name x y}.
proc footprint {steps} {
    set rectangles {}
    foreach step $steps {
        if {[lindex $step 0] eq "wire"} {
            lassign $step kind layer xa ya xb yb grow
            lappend rectangles [concat $layer [trunk_rectangle $layer $xa $ya $xb $yb $grow]]
        } else {
            lassign $step kind name x y
            foreach box [[$::tech findVia $name] getBoxes] {
                set layer [[$box getTechLayer] getName]
                lappend rectangles [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $rectangles
}

# The index holds a net's cuts only once its whole tree is laid, so the cuts
# of the steps are also kept apart from each other and from those of the
# teeth already chosen (placed).
proc steps_free {steps net {placed {}}} {
    set rectangles [footprint $steps]
    foreach rectangle $rectangles {
        if {![is_free {*}$rectangle $net]} {
            return 0
        }
    }
    # metal of the steps against the teeth already chosen and each other
    set earlier {}
    foreach rectangle $placed {
        if {[dict exists $::corner_spacing [lindex $rectangle 0]]} {
            lappend earlier $rectangle
        }
    }
    foreach rectangle $rectangles {
        set layer [lindex $rectangle 0]
        if {![dict exists $::corner_spacing $layer]} continue
        foreach other $earlier {
            if {[lindex $other 0] eq $layer
                    && [corner_clash $::corner_spacing $layer [lrange $rectangle 1 end] [lrange $other 1 end]]} {
                return 0
            }
        }
        lappend earlier $rectangle
    }
    set cuts {}
    foreach rectangle [concat $placed $rectangles] {
        lassign $rectangle layer x1 y1 x2 y2
        if {![dict exists $::cut_clearance $layer]} continue
        set gap [dict get $::cut_clearance $layer]
        foreach cut $cuts {
            lassign $cut other ox1 oy1 ox2 oy2
            if {$other ne $layer || $cut eq $rectangle} continue
            if {$x1 < $ox2 + $gap && $ox1 < $x2 + $gap && $y1 < $oy2 + $gap && $oy1 < $y2 + $gap} {
                return 0
            }
        }
        lappend cuts $rectangle
    }
    return 1
}

proc steps_add {steps net} {
    foreach rectangle [footprint $steps] {
        index_add {*}$rectangle $net
    }
}

# a wire grown at both ends to the layer's minimum area
proc wire {layer xa ya xb yb} {
    set width [[$::tech findLayer $layer] getWidth]
    set need [expr {int(ceil([[$::tech findLayer $layer] getArea] * $::dbu * $::dbu / $width))}]
    set length [expr {abs($xb - $xa) + abs($yb - $ya) + $width}]
    set grow [expr {$length < $need ? ($need - $length + 1) / 2 : 0}]
    return [list wire $layer $xa $ya $xb $yb $grow]
}

# Stacks from a point on a pin up to the lower trunk layer. Each layer on the
# way carries a short piece to a track of the layer above. Returns a list of
# {steps x y}, nearest first, with x and y on the lower trunk layer.
proc rise {layer x y net {limit 6}} {
    if {$layer eq $::lower} {
        return [list [list {} $x $y]]
    }
    set above [layer_above $layer]
    set via [[via_between $layer] getName]
    set reach [expr {$above eq $::lower ? int(0.45 * $::dbu) : ($layer eq "M2" ? int(0.25 * $::dbu) : int(0.1 * $::dbu))}]
    set moves {}
    if {[direction $layer] eq "V"} {
        foreach track [tracks_near $above $y $reach] {
            lappend moves [list $x $track]
        }
    } else {
        foreach track [tracks_near $above $x $reach] {
            lappend moves [list $track $y]
        }
    }
    set results {}
    foreach move $moves {
        lassign $move nx ny
        set steps {}
        if {$nx != $x || $ny != $y} {
            lappend steps [wire $layer $x $y $nx $ny]
        }
        lappend steps [list via $via $nx $ny]
        if {![steps_free $steps $net]} continue
        foreach result [rise $above $nx $ny $net $limit] {
            lassign $result upper_steps ux uy
            lappend results [list [concat $steps $upper_steps] $ux $uy]
            if {[llength $results] >= $limit} {
                return $results
            }
        }
    }
    return $results
}

# access stacks of one pin, from the router's own access points
proc pin_stacks {kind object net} {
    set stacks {}
    if {$kind eq "iterm"} {
        set points [$object getPrefAccessPoints]
        foreach point $points {
            if {[[$point getLayer] getName] ne "M1"} continue
            lassign [$point getPoint] px py
            lassign [place_point [$object getInst] $px $py] x y
            set start [list [list via [[via_between M1] getName] $x $y] \
                [list wire M2 [expr {$x - int(0.02 * $::dbu)}] $y [expr {$x + int(0.02 * $::dbu)}] $y 0]]
            if {![steps_free $start $net]} continue
            foreach result [rise M2 $x $y $net] {
                lassign $result steps ux uy
                lappend stacks [list [concat $start $steps] $ux $uy]
            }
            if {[llength $stacks] >= 8} break
        }
    } else {
        foreach bpin [$object getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$layer eq $::lower} {
                    lappend stacks [list {} $x $y]
                } else {
                    lappend stacks {*}[rise $layer $x $y $net]
                }
            }
        }
    }
    return $stacks
}

# A tree cell whose trunk pin has no free stack, under a crossing of supply
# straps for example, moves along its row to the nearest free sites where the
# pin has one. Steps of two sites keep the access points on the M1 tracks.
# With away, a list of x coordinates and a distance, the pin also ends at
# least that far from each of them.
proc shift_for_stack {iterm net {together 0} {away {}}} {
    global block dbu
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    lassign [$inst getLocation] x y
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row_box ""
    foreach row [$block getRows] {
        set candidate [$row getBBox]
        if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= $x && $x < [$candidate xMax]} {
            set row_box $candidate
            set site [[$row getSite] getWidth]
        }
    }
    if {$row_box eq ""} {
        return 0
    }

    # cells, halos and blockages of the row within reach
    set reach [expr {80 * $site + $width}]
    set bounds {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set halo [$other getHalo]
        if {$halo eq "NULL"} {
            lappend bounds [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
        } else {
            lappend bounds [list [expr {[$other_box xMin] - [$halo xMin]}] [expr {[$other_box yMin] - [$halo yMin]}] \
                [expr {[$other_box xMax] + [$halo xMax]}] [expr {[$other_box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set other_box [$blockage getBBox]
        lappend bounds [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    set taken {}
    foreach other $bounds {
        lassign $other left bottom right top
        if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
        if {$right < $x - $reach || $left > $x + $reach} continue
        lappend taken [list $left $right]
    }

    for {set step 2} {$step <= 80} {incr step 2} {
        foreach nx [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
            if {$nx < [$row_box xMin] || $nx + $width > [$row_box xMax]} continue
            set free 1
            foreach span $taken {
                lassign $span left right
                if {$nx < $right && $left < $nx + $width} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            if {[llength $away]} {
                lassign $away others distance
                foreach other $others {
                    if {abs($pin_x + $nx - $x - $other) < $distance} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
            }
            $inst setLocation $nx $y
            if {$together ? [keep_cell_stacks $iterm $net] : [llength [pin_stacks iterm $iterm $net]]} {
                puts "trunk: [$inst getName] moved [format %+.3f [expr {($nx - $x) / double($dbu)}]] um for a stack at its pin [[$iterm getMTerm] getName]"
                return 1
            }
        }
    }
    $inst setLocation $x $y
    return 0
}

# points in the lower layer's terms: fixed is its track, run the coordinate along it
proc point {fixed run} {
    if {[direction $::lower] eq "V"} {
        return [list $fixed $run]
    }
    return [list $run $fixed]
}

proc fixed_of {x y} {
    return [expr {[direction $::lower] eq "V" ? $x : $y}]
}

proc run_of {x y} {
    return [expr {[direction $::lower] eq "V" ? $y : $x}]
}

proc length_of {steps} {
    set total 0
    foreach step $steps {
        if {[lindex $step 0] eq "wire"} {
            lassign $step kind layer xa ya xb yb
            incr total [expr {abs($xb - $xa) + abs($yb - $ya)}]
        }
    }
    return $total
}

# A pin whose every tooth is stopped only by the teeth that its own net has
# already taken counts one tree stopped by its own net.
proc own_net_stop {pin tried net} {
    foreach steps $tried {
        if {[steps_free $steps $net]} {
            dict incr ::tooth_failures $pin
            return
        }
    }
}

# Comb: a backbone on the upper layer across the pins, and a tooth on the
# lower layer from each pin's stack to it.
proc comb_on_upper {stacks net backbone} {
    set via [[via_between $::lower] getName]
    set span {}
    foreach choices $stacks {
        lassign [lindex $choices 0] steps x y
        lappend span [fixed_of $x $y]
    }
    set trial [wire $::upper {*}[point [tcl::mathfunc::min {*}$span] $backbone] \
        {*}[point [tcl::mathfunc::max {*}$span] $backbone]]
    if {![steps_free [list $trial] $net]} {
        return {}
    }
    set teeth {}
    set fixed_values {}
    set placed {}
    set pin -1
    foreach choices $stacks {
        incr pin
        set found 0
        set tried {}
        foreach choice $choices {
            lassign $choice steps x y
            set fixed [fixed_of $x $y]
            set tooth [list [wire $::lower {*}[point $fixed [run_of $x $y]] {*}[point $fixed $backbone]] \
                [list via $via {*}[point $fixed $backbone]]]
            lappend tried [concat $steps $tooth]
            if {![steps_free [concat $steps $tooth] $net $placed]} continue
            lappend placed {*}[footprint [concat $steps $tooth]]
            lappend teeth [list [point $fixed $backbone] [concat $steps $tooth]]
            lappend fixed_values $fixed
            set found 1
            break
        }
        if {!$found} {
            own_net_stop $pin $tried $net
            return {}
        }
    }
    set first [tcl::mathfunc::min {*}$fixed_values]
    set last [tcl::mathfunc::max {*}$fixed_values]
    set spine [wire $::upper {*}[point $first $backbone] {*}[point $last $backbone]]
    if {![steps_free [list $spine] $net $placed]} {
        return {}
    }
    return [list $spine $teeth]
}

# Spine: a backbone on the lower layer, and a tooth on the upper layer from
# each pin's stack to it.
proc comb_on_lower {stacks net backbone} {
    set via [[via_between $::lower] getName]
    set span {}
    foreach choices $stacks {
        lassign [lindex $choices 0] steps x y
        lappend span [run_of $x $y]
    }
    set trial [wire $::lower {*}[point $backbone [tcl::mathfunc::min {*}$span]] \
        {*}[point $backbone [tcl::mathfunc::max {*}$span]]]
    if {![steps_free [list $trial] $net]} {
        return {}
    }
    set teeth {}
    set runs {}
    set placed {}
    set pin -1
    foreach choices $stacks {
        incr pin
        set found 0
        set tried {}
        foreach choice $choices {
            lassign $choice steps x y
            set fixed [fixed_of $x $y]
            foreach track [tracks_near $::upper [run_of $x $y] [expr {int(2.0 * $::dbu)}]] {
                set tooth [list [wire $::lower {*}[point $fixed [run_of $x $y]] {*}[point $fixed $track]] \
                    [list via $via {*}[point $fixed $track]] \
                    [wire $::upper {*}[point $fixed $track] {*}[point $backbone $track]] \
                    [list via $via {*}[point $backbone $track]]]
                lappend tried [concat $steps $tooth]
                if {![steps_free [concat $steps $tooth] $net $placed]} continue
                lappend placed {*}[footprint [concat $steps $tooth]]
                lappend teeth [list [point $backbone $track] [concat $steps $tooth]]
                lappend runs $track
                set found 1
                break
            }
            if {$found} break
        }
        if {!$found} {
            own_net_stop $pin $tried $net
            return {}
        }
    }
    set first [tcl::mathfunc::min {*}$runs]
    set last [tcl::mathfunc::max {*}$runs]
    set spine [wire $::lower {*}[point $backbone $first] {*}[point $backbone $last]]
    if {![steps_free [list $spine] $net $placed]} {
        return {}
    }
    return [list $spine $teeth]
}

proc tree_length {tree} {
    lassign $tree spine teeth
    set total [length_of [list $spine]]
    foreach tooth $teeth {
        incr total [length_of [lindex $tooth 1]]
    }
    return $total
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The other trunk pins of a pin's cell each keep the nearest stack that leaves
# the pin a stack of its own; the index is left as it was when one cannot.
proc keep_cell_stacks {iterm name} {
    global index
    set start $index
    if {![llength [pin_stacks iterm $iterm $name]]} {
        return 0
    }
    set kept {}
    foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getName] eq $name || ![is_trunk $other_net]} continue
        set found 0
        foreach choice [pin_stacks iterm $other [$other_net getName]] {
            set saved $index
            steps_add [lindex $choice 0] [$other_net getName]
            if {[llength [pin_stacks iterm $iterm $name]]} {
                set found 1
                lappend kept [[$other getInst] getName]/[[$other getMTerm] getName]
                break
            }
            set index $saved
        }
        if {!$found} {
            set index $start
            return 0
        }
    }
    foreach pin $kept {
        puts "trunk: $pin keeps a stack beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return 1
}

# pin access points, as the detailed router will see the placed cells
set_routing_layers -signal M2-$::max_signal_layer
pin_access

# The first via of every trunk pin is reserved for the pin's own net before any
# net is laid, so that no stack of a neighbouring pin of the same cell covers it.
set first_via [[via_between M1] getName]
foreach net [$block getNets] {
    if {![is_trunk $net]} continue
    foreach iterm [$net getITerms] {
        foreach point [$iterm getPrefAccessPoints] {
            if {[[$point getLayer] getName] ne "M1"} continue
            lassign [place_point [$iterm getInst] {*}[$point getPoint]] x y
            steps_add [list [list via $first_via $x $y]] [$net getName]
        }
    }
}

# A pin that finds no stack before any net is laid is blocked by the supply
# grid or a macro, so its cell moves now, while every tree cell may still move.
set moved {}
foreach net [$block getNets] {
    if {![is_trunk $net]} continue
    foreach iterm [$net getITerms] {
        if {[llength [pin_stacks iterm $iterm [$net getName]]]} continue
        if {![shift_for_stack $iterm [$net getName]]} continue
        lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] eq "NULL" || ![is_trunk [$other getNet]]} continue
            foreach point [$other getPrefAccessPoints] {
                if {[[$point getLayer] getName] ne "M1"} continue
                lassign [place_point [$other getInst] {*}[$point getPoint]] x y
                steps_add [list [list via $first_via $x $y]] [[$other getNet] getName]
            }
        }
    }
}

# A net that found no free backbone in an earlier session names the pin at
# which its own teeth stopped most trees. Such a pin is crowded by its own net,
# as where two sinks stand at the same x in abutting rows, one of them
# mirrored, and rise on the same tracks. The pin's cell moves along its row
# until the pin stands 0.5 um from every other pin of the net within a micron
# above or below it.
set crowded_pins {}
if {[file exists $out/trunk_crowded.txt]} {
    set channel [open $out/trunk_crowded.txt r]
    set crowded_pins [read -nonewline $channel]
    close $channel
}
foreach pin $crowded_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set others {}
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lassign [$other getAvgXY] valid other_x other_y
        if {abs($other_y - $pin_y) <= $dbu} {
            lappend others $other_x
        }
    }
    if {![shift_for_stack $iterm [$net getName] 0 [list $others [expr {$dbu / 2}]]]} {
        puts "trunk: $pin finds no free sites apart from its net's other pins"
        continue
    }
    lappend moved $pin
    foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] eq "NULL" || ![is_trunk [$other getNet]]} continue
        foreach point [$other getPrefAccessPoints] {
            if {[[$point getLayer] getName] ne "M1"} continue
            lassign [place_point [$other getInst] {*}[$point getPoint]] x y
            steps_add [list [list via $first_via $x $y]] [[$other getNet] getName]
        }
    }
}

# Nets that found no stack or no free backbone in an earlier session of the
# stage are laid first, before a neighbouring pin's stack or another net's tree
# can take their room.
set first {}
if {[file exists $out/trunk_first.txt]} {
    set channel [open $out/trunk_first.txt r]
    set first [read -nonewline $channel]
    close $channel
}
set order {}
foreach name $first {
    lappend order [$block findNet $name]
}

# A tree buffer's input and output stacks can each take the other's room,
# whichever net goes first (clkbuf_2_1_0_core_clk_regs at the top of release
# 1.2's g1063 failed at Y in one session and at A in the next). A pin that
# found no stack in an earlier session therefore has the other trunk pins of
# its cell keep a stack first, the nearest one that leaves it a stack too.
set moving_pins {}
if {[file exists $out/trunk_moves.txt]} {
    set channel [open $out/trunk_moves.txt r]
    set moving_pins [read -nonewline $channel]
    close $channel
}
set earlier_pins {}
if {[file exists $out/trunk_pins.txt]} {
    set channel [open $out/trunk_pins.txt r]
    set earlier_pins [read -nonewline $channel]
    close $channel
}
set failed_pins $earlier_pins
foreach pin $earlier_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]

    # A pin that failed in two sessions finds no such pair where its cell
    # stands, so the cell moves along its row to the nearest sites where it does.
    if {![keep_cell_stacks $iterm $name] && $pin in $moving_pins} {
        if {[shift_for_stack $iterm $name 1]} {
            lappend moved $pin
        }
    }
}
foreach net [$block getNets] {
    if {[$net getName] ni $first} {
        lappend order $net
    }
}

# A net's tree can cover the last stack of a pin that failed in an earlier
# session while its own net waits (release 1.3's g1134 top: the input tree of
# clkbuf_4_6__f_engine_clk ran over every stack of its output pin Y). Each such
# pin's free stacks are taken once per net, and a tree is held against them
# alone, in an index that holds only the tree.
proc guarded_stacks {name} {
    global block earlier_pins laid_nets
    set guards {}
    foreach pin $earlier_pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set other [[$iterm getNet] getName]
        if {$other eq $name || $other in $laid_nets} continue
        set choices [pin_stacks iterm $iterm $other]
        if {[llength $choices]} {
            lappend guards $other $choices
        }
    }
    return $guards
}

proc leaves_stacks {tree name guards} {
    global index
    lassign $tree spine teeth
    set all [list $spine]
    foreach tooth $teeth {
        lappend all {*}[lindex $tooth 1]
    }
    set saved $index
    set index {}
    steps_add $all $name
    set ok 1
    foreach {other choices} $guards {
        set left 0
        foreach choice $choices {
            if {[steps_free [lindex $choice 0] $other]} {
                set left 1
                break
            }
        }
        if {!$left} {
            set ok 0
            break
        }
    }
    set index $saved
    return $ok
}

set laid 0
set laid_nets {}
set failed {}
set corner_failures {}
set unstacked {}
set relaxed_nets {}
set report {}
foreach net $order {
    if {![is_trunk $net]} continue
    set name [$net getName]
    set stacks {}
    set pins {}
    set missing {}
    foreach iterm [$net getITerms] {
        set pin [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set choices [pin_stacks iterm $iterm $name]
        if {![llength $choices] && [shift_for_stack $iterm $name]} {
            set choices [pin_stacks iterm $iterm $name]
            lappend moved [join [lrange $pin 1 end] /]
        }
        if {![llength $choices]} {
            lappend missing [join [lrange $pin 1 end] /]
        }
        lappend stacks $choices
        lappend pins $pin
    }
    foreach bterm [$net getBTerms] {
        set choices [pin_stacks bterm $bterm $name]
        if {![llength $choices]} {
            lappend missing [$bterm getName]
        }
        lappend stacks $choices
        lappend pins [list bterm [$bterm getName]]
    }
    if {[llength $missing]} {
        lappend failed "$name: no stack at [join $missing {, }]"
        lappend unstacked $name
        lappend failed_pins {*}$missing
        continue
    }

    set fixed_values {}
    set run_values {}
    foreach choices $stacks {
        lassign [lindex $choices 0] steps x y
        lappend fixed_values [fixed_of $x $y]
        lappend run_values [run_of $x $y]
    }
    # Backbones are tried outwards from the pins' median on both layers, and
    # the shorter tree is kept. Where none is free at twice the spacing, the
    # net is tried once more at the layer's own spacing. After a session with
    # failed pins, trees that leave such a pin a stack are tried first, and the
    # others only where there is none.
    set best {}
    set tooth_failures [dict create]
    set guards [expr {[llength $earlier_pins] ? [guarded_stacks $name] : {}}]
    foreach guarded [expr {[llength $guards] ? {1 0} : {0}}] {
        foreach relaxed {0 1} {
            foreach {layer middle combine} [list $upper [median $run_values] comb_on_upper \
                    $lower [median $fixed_values] comb_on_lower] {
                set tried 0
                foreach track [tracks_near $layer $middle [expr {int(40 * $dbu)}]] {
                    set tree [$combine $stacks $name $track]
                    if {[llength $tree] && $guarded && ![leaves_stacks $tree $name $guards]} {
                        set tree {}
                    }
                    if {[llength $tree]} {
                        if {![llength $best] || [tree_length $tree] < [tree_length $best]} {
                            set best $tree
                        }
                        break
                    }
                    if {[incr tried] >= 400} break
                }
            }
            if {[llength $best]} break
        }
        if {[llength $best]} break
    }
    if {$relaxed} {
        lappend relaxed_nets $name
    }
    set relaxed 0
    if {![llength $best]} {
        set crowded ""
        set most 0
        dict for {pin count} $tooth_failures {
            if {$count > $most && [lindex $pins $pin 0] eq "iterm"} {
                set crowded [join [lrange [lindex $pins $pin] 1 end] /]
                set most $count
            }
        }
        if {$crowded ne ""} {
            lappend failed "$name: no free backbone on either layer, $most trees stopped by its own net at $crowded"
            lappend crowded_pins $crowded
            lappend failed_pins $crowded
        } else {
            lappend failed "$name: no free backbone on either layer"
        }
        lappend unstacked $name
        continue
    }

    # the net's shapes, and its tree kept for flow/trunk_fix.tcl
    lassign $best spine teeth
    set all [list $spine]
    foreach tooth $teeth {
        lappend all {*}[lindex $tooth 1]
    }
    foreach pair [corner_pairs $corner_spacing [footprint $all]] {
        lappend corner_failures "$name: [join $pair { and }]"
    }
    steps_add $all $name
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach step [lsort -unique $all] {
        if {[lindex $step 0] eq "via"} {
            lassign $step kind via_name x y
            odb::dbSBox_create $swire [$tech findVia $via_name] $x $y STRIPE
        } else {
            lassign [lindex [footprint [list $step]] 0] layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
        }
    }
    odb::dbStringProperty_create $net clock_trunk [lsort -unique $all]

    # repair must neither buffer the net nor resize or move its cells
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
        }
    }
    incr laid
    lappend laid_nets $name
    lappend report [format "%s: %d pins, %.1f um" $name [llength $teeth] [expr {[tree_length $best] / double($dbu)}]]
}

set reports $out/reports
file mkdir $reports
set channel [open $reports/trunk.txt w]
puts $channel "$laid trunk nets laid on $lower and $upper, [llength $relaxed_nets] of them at the layers' own spacing"
puts $channel "[llength $moved] tree cells moved for a stack: [join $moved { }]"
foreach line $report {
    puts $channel $line
}
foreach line $failed {
    puts $channel "FAIL $line"
}
puts $channel "pieces of one net closer than their layer's corner spacing: [llength $corner_failures]"
foreach line $corner_failures {
    puts $channel "FAIL corner $line"
}
close $channel
if {[llength $corner_failures]} {
    error "trunk: [llength $corner_failures] pairs of one net's pieces closer than their layer's corner spacing"
}
puts "trunk: $laid nets laid, [llength $relaxed_nets] at single spacing ([join $relaxed_nets {, }]), [llength $failed] failed"
if {[llength $failed]} {
    foreach line $failed {
        puts "trunk: $line"
    }
    set again {}
    foreach pin [lrange $failed_pins [llength $earlier_pins] end] {
        if {$pin in $earlier_pins && $pin ni $moving_pins} {
            lappend again $pin
        }
    }
    if {[llength $again]} {
        set channel [open $out/trunk_moves.txt w]
        puts $channel [lsort -unique [concat $moving_pins $again]]
        close $channel
    }
    if {[llength $unstacked] == [llength $failed] && ([llength [lsort -unique [concat $first $unstacked]]] > [llength $first]
            || [llength [lsort -unique $failed_pins]] > [llength [lsort -unique $earlier_pins]] || [llength $again])} {
        set channel [open $out/trunk_first.txt w]
        puts $channel [lsort -unique [concat $first $unstacked]]
        close $channel
        set channel [open $out/trunk_pins.txt w]
        puts $channel [lsort -unique $failed_pins]
        close $channel
        set channel [open $out/trunk_crowded.txt w]
        puts $channel [lsort -unique $crowded_pins]
        close $channel
        puts "trunk: [join $unstacked {, }] go first in the next session"
        exit 3
    }
    error "trunk: [llength $failed] trunk nets could not be laid"
}

write_db $out/6_trunk.odb
