set design $::env(DESIGN)
set database $::env(DATABASE)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

if {[catch {read_db $database} message]} {
    puts "FAIL cannot read $database: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# targets of the floorplan
if {$design eq "nne_slice"} {
    set orientations {* MY}
    set pin_sides {* E}
    set pin_order {{core_clk soft_* win_*} {rst_n cfg_* cap_*} }
    set chains 4
    set max_layer M6
} elseif {$design eq "nne_cluster"} {
    set orientations {u_slice0 R0 u_slice1 MX u_slice2 MY u_slice3 R180 u_batch MY u_weights R0}
    set pin_sides {sample_* W soft_* E wchain_in_* N * S}
    set pin_order {}
    set chains 20
    set max_layer M7
} else {
    puts "FAIL no targets for $design"
    exit 1
}
set utilization 0.56
set tolerance 0.02
set ceiling 0.70
set halo_pin 5.0
set halo_other 2.0
set max_chain 1000

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# the side of a box that is nearest to the edge of an outline
proc side {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer ox0 oy0 ox1 oy1
    set distances [list W [expr {$x0 - $ox0}] E [expr {$ox1 - $x1}] S [expr {$y0 - $oy0}] N [expr {$oy1 - $y1}]]
    set best ""
    foreach {name distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $name
            set nearest $distance
        }
    }
    return $best
}

# macros: orientation, the side their signal pins face, and keep-outs
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {![llength $macros]} {
    fail "no macros found"
}
set keepouts {}
foreach inst $macros {
    set name [$inst getName]
    set expected ""
    foreach {pattern orientation} $orientations {
        if {[string match $pattern $name] || [string match $pattern.* $name]} {
            set expected $orientation
            break
        }
    }
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], expected $expected"
    } else {
        pass "$name orientation [$inst getOrient]"
    }

    set bbox [box [$inst getBBox]]
    set pin_boxes {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pin_boxes [box [$iterm getBBox]]
    }
    lassign [lindex $pin_boxes 0] px0 py0 px1 py1
    foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        set px0 [expr {min($px0, $x0)}]
        set py0 [expr {min($py0, $y0)}]
        set px1 [expr {max($px1, $x1)}]
        set py1 [expr {max($py1, $y1)}]
    }
    set pin_side [side [list $px0 $py0 $px1 $py1] $bbox]
    lassign $bbox x0 y0 x1 y1
    lassign [box $core] cx0 cy0 cx1 cy1
    set toward [expr {($x0 + $x1) / 2 < ($cx0 + $cx1) / 2 ? "E" : "W"}]
    if {$pin_side ne $toward} {
        fail "$name pins face $pin_side, away from the logic"
    } else {
        pass "$name pins face $pin_side"
    }

    # memories keep a halo, and a hardened slice only its outline
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set grow [dict create W $halo_other E $halo_other S $halo_other N $halo_other]
        dict set grow $pin_side $halo_pin
    } else {
        set grow [dict create W 0 E 0 S 0 N 0]
    }
    set keepout [list \
        [expr {$x0 - [dict get $grow W] * $dbu}] [expr {$y0 - [dict get $grow S] * $dbu}] \
        [expr {$x1 + [dict get $grow E] * $dbu}] [expr {$y1 + [dict get $grow N] * $dbu}]]
    lappend keepouts $name $keepout
}

set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set cell_box [box [$inst getBBox]]
    foreach {name keepout} $keepouts {
        if {[overlap $cell_box $keepout] > 0} {
            incr intruders
            if {$intruders <= 5} {
                puts "     [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
foreach row [$block getRows] {
    foreach {name keepout} $keepouts {
        if {[overlap [box [$row getBBox]] $keepout] > 0} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells or rows inside macro keep-outs"
} else {
    pass "memory keep-outs of $halo_pin um on the pin side and $halo_other um elsewhere are clear"
}

# Utilization counts the core beside the keep-outs. Cells that placement added are
# counted apart, because the core was sized from the synthesized netlist.
set added_names {^(wire|load_slew|max_cap|max_length|input|output|place|split|rebuffer|clone|hold)[0-9]+$}
set cell_area 0.0
set added_area 0.0
set tap_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp $added_names [$inst getName]]} {
        set added_area [expr {$added_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set blocked 0.0
foreach {name keepout} $keepouts {
    set blocked [expr {$blocked + [overlap $keepout [box $core]] / $dbu / $dbu}]
}
set free [expr {$core_area - $blocked}]
set sized [expr {$cell_area / $free}]
set placed [expr {($cell_area + $added_area) / $free}]
puts [format "     synthesized cells %.1f um2, added %.1f um2, taps %.1f um2, core %.1f um2, keep-outs %.1f um2" \
    $cell_area $added_area $tap_area $core_area $blocked]
if {$design ne "nne_slice"} {
    pass [format "utilization %.1f%% sized, %.1f%% placed (no target at this level)" [expr {100 * $sized}] [expr {100 * $placed}]]
} elseif {abs($sized - $utilization) > $tolerance} {
    fail [format "utilization %.1f%% of the synthesized cells, target %.0f%% within %.0f points" \
        [expr {100 * $sized}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]
} elseif {$placed > $ceiling} {
    fail [format "utilization %.1f%% after placement, above %.0f%%" [expr {100 * $placed}] [expr {100 * $ceiling}]]
} else {
    pass [format "utilization %.1f%% of the synthesized cells, %.1f%% after placement" \
        [expr {100 * $sized}] [expr {100 * $placed}]]
}

# pin edges and their order
set misplaced 0
set port_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin_box [$bterm getBBox]
    if {[$pin_box xMin] == 0 && [$pin_box xMax] == 0} {
        fail "$name is not placed"
        continue
    }
    set expected ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    set actual [side [box $pin_box] [box $die]]
    if {$actual ne $expected} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "     $name on edge $actual, expected $expected"
        }
    }
    dict set port_y $name [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}
if {$misplaced} {
    fail "$misplaced pins on the wrong edge"
} else {
    pass "pins on their edges"
}
set previous_top -1
foreach group $pin_order {
    set ys {}
    dict for {name y} $port_y {
        foreach pattern $group {
            if {[string match $pattern $name]} {
                lappend ys $y
            }
        }
    }
    if {![llength $ys]} {
        fail "no pins match $group"
        continue
    }
    if {[tcl::mathfunc::min {*}$ys] < $previous_top} {
        fail "pins $group are not beyond the group before them"
    } else {
        pass "pins $group in order from the corner"
    }
    set previous_top [tcl::mathfunc::max {*}$ys]
}

# routing layers the flow set
set tech [[ord::get_db] getTech]
set top_layer [$block getMaxRoutingLayer]
set limit [[$tech findLayer $max_layer] getRoutingLevel]
if {$top_layer <= 0} {
    fail "the database holds no routing layers from the flow"
} elseif {$top_layer > $limit} {
    fail "signal routing reaches level $top_layer, above $max_layer"
} else {
    pass "signal routing up to [[$tech findRoutingLayer $top_layer] getName]"
}

# scan chains, traced from each scan input through buffers
proc clock_root {iterm} {
    set seen 0
    while {[incr seen] < 100} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm A]
        if {$next eq "NULL"} {
            set next [$inst findITerm CLK]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# clocks of the registers in a pin's fan-in cone, through logic
proc cone_clocks {iterm} {
    set clocks {}
    set frontier [list $iterm]
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            foreach candidate [$net getITerms] {
                if {![$candidate isOutputSignal]} continue
                set inst [$candidate getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend clocks [clock_root [$inst findITerm CLK]]
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next $input
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $clocks]
}

# the scan load or scan output reached from a net through buffers and inverters
# A chain's link is the next scan input, the next block's scan input or a
# scan output, looked for on the net itself before behind any buffer, since a
# flop's QN can drive a functional output through a buffer besides the next SI.
proc next_link {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            return [list block $inst $pin]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set result [next_link [[$inst findITerm Y] getNet]]
            if {$result ne ""} {
                return $result
            }
        }
    }
    return ""
}

set stitched 0
foreach inst $cells {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        incr stitched
    }
}
if {!$stitched} {
    fail "no scan chain is stitched"
} else {
    set found 0
    for {set bit 0} {$bit < $chains} {incr bit} {
        set bterm [$block findBTerm "scan_in\[$bit\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "scan_in\[$bit\] missing"
            continue
        }
        set link [next_link [$bterm getNet]]
        set length 0
        set last ""
        while {[lindex $link 0] eq "flop"} {
            set last [lindex $link 1]
            incr length
            if {$length > 100000} break
            set link [next_link [[$last findITerm QN] getNet]]
        }
        if {[lindex $link 0] eq "block"} {
            lassign $link kind block_inst block_pin
            set block_out [$block_inst findITerm [string map {scan_in scan_out} $block_pin]]
            set exit_link [expr {$block_out eq "NULL" || [$block_out getNet] eq "NULL" ? "" : [next_link [$block_out getNet]]}]
            if {$exit_link ne [list port "scan_out\[$bit\]"]} {
                fail "chain $bit leaves [$block_inst getName] without reaching scan_out\[$bit\]"
            } else {
                incr found
                pass "chain $bit passes through [$block_inst getName]/$block_pin"
            }
            continue
        }
        if {[lindex $link 0] ne "port" || [lindex $link 1] ne "scan_out\[$bit\]"} {
            fail "chain $bit does not end on scan_out\[$bit\]"
            continue
        }
        incr found
        if {$length > $max_chain} {
            fail "chain $bit holds $length flops, more than $max_chain"
        } elseif {$length == 0} {
            fail "chain $bit holds no flops"
        } else {
            set own [clock_root [$last findITerm CLK]]
            if {[llength [lsearch -all -inline -not -exact [cone_clocks [$last findITerm D]] $own]]} {
                fail "chain $bit ends on [$last getName], a synchronizer first stage"
            } else {
                pass "chain $bit holds $length flops, ends on [$last getName]"
            }
        }
    }
    if {$found != $chains} {
        fail "$found of $chains scan chains found"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
