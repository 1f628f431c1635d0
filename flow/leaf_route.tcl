source flow/session.tcl

# The leaf nets are routed in a session of their own that holds only them,
# the supplies and the laid trunks, with the leaf layers as the only routing
# layers. Their wires are taken as FIXED by the top's main route, and by the
# slice's ECO for any leaf that the main route lifted above M4, since the
# detailed router has no layer range for a net.
source flow/trunk_fix.tcl
read_db $out/7_grt.odb
set block [ord::get_db_block]

proc is_leaf {net} {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return 1
        }
    }
    return 0
}

# access areas of the other nets' pins, taken while those nets are here
source flow/leaf_access.tcl
set grown [dict create]
if {[file exists $out/leaf_grown.txt]} {
    set channel [open $out/leaf_grown.txt r]
    foreach pin [read -nonewline $channel] {
        dict set grown $pin 1
    }
    close $channel
}
set leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    if {[is_leaf $net]} {
        lappend leaves [$net getName]
    }
}
if {![llength $leaves]} {
    error "leaf route: no leaf clock nets"
}
set leaf_set [dict create]
foreach name $leaves {
    dict set leaf_set $name 1
}
set access_areas [pin_access_areas $leaf_set]
set blocked_areas [expr {[dict size $grown] ? [pin_access_areas $leaf_set $grown] : $access_areas}]

# other nets leave this session, dont_touch or not
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $leaf_set [$net getName]]} {
        $net clearGuides
        continue
    }
    odb::dbNet_destroy $net
}
puts "leaf route: [llength $leaves] leaf nets routed alone on M2 to M4"

# Their pins' access areas block M2, so that the router keeps the leaves at
# M2 spacing from every via that the main route may land on those pins.
set m2 [[[ord::get_db] getTech] findLayer M2]
foreach area $blocked_areas {
    lassign $area pin x1 y1 x2 y2
    odb::dbObstruction_create $block $m2 $x1 $y1 $x2 $y2
}
puts "leaf route: [llength $blocked_areas] pin access areas of other nets block M2, [dict size $grown] of the pins' areas grown"

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
fix_clock_trunks

# Signal pins above the leaf layers, and those whose nets have left, leave
# this session, or the router would drop a via stack from each of them.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set above 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 4} {
                set above 1
            }
        }
    }
    if {$above || [$bterm getNet] eq "NULL"} {
        if {[$bterm getNet] ne "NULL"} {
            [$bterm getNet] setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
}
detailed_route -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations} {
    error "leaf route: $violations violations among the leaf nets"
}

# wire opcodes, as the database encodes them
set opcode_path 0
set opcode_x 4
set opcode_y 5
set opcode_rect 14
set layer_of_id [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set layer_of_id [$layer getId] [$layer getName]
}

# every piece of every leaf net, for the main route and the ECO
set pieces [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set patches 0
foreach name $leaves {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "leaf route: $name has no wire"
    }

    # The path iterator skips the router's patches (minimum area, via
    # enclosure), so they are decoded from the wire's opcodes. A patch holds
    # its corners relative to the last point of its path.
    set layer ""
    set x ""
    set y ""
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 31}]
        set data [$wire getData $index]
        if {$opcode == $opcode_path} {
            set layer [dict get $layer_of_id $data]
            set x ""
            set y ""
        } elseif {$opcode == $opcode_x} {
            set x $data
        } elseif {$opcode == $opcode_y} {
            set y $data
        } elseif {$opcode == $opcode_rect} {
            if {$x eq "" || $y eq ""} {
                error "leaf route: $name has a patch with no point before it"
            }
            set corners [list $data]
            for {set operand 1} {$operand <= 3} {incr operand} {
                lappend corners [$wire getData [expr {$index + $operand}]]
            }
            incr index 3
            lassign $corners x1 y1 x2 y2
            dict lappend pieces $name [list wire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            incr patches
        }
    }

    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "leaf route: $name has a via that is not the kit's"
                }
                dict lappend pieces $name [list via [$via getName] {*}$rectangle]
            } else {
                dict lappend pieces $name [list wire [[$shape getTechLayer] getName] {*}$rectangle]
            }
        }
    }
}
puts "leaf route: $patches patches kept with the leaf wires"

# The router keeps only M2's plain spacing from an obstruction, so a leaf can
# still pass within the end-of-line margin of a pin's area. Such pins get
# areas grown by the margins, and the leaves are routed again in a new session.
file mkdir $out/reports
set crowded [check_leaf_access $access_areas $pieces $out/reports/leaf_access.txt 1]
if {[llength $crowded]} {
    set again {}
    foreach pin $crowded {
        if {![dict exists $grown $pin]} {
            lappend again $pin
        }
    }
    if {![llength $again]} {
        error "leaf route: [llength $crowded] pins of other nets have their access under leaf wires with their areas grown"
    }
    set channel [open $out/leaf_grown.txt w]
    puts $channel [lsort -unique [concat [dict keys $grown] $crowded]]
    close $channel
    puts "leaf route: [llength $again] pins get grown areas in the next session"
    exit 3
}
set channel [open $out/leaf_wires.txt w]
dict for {name list} $pieces {
    foreach piece $list {
        puts $channel [list $name {*}$piece]
    }
}
close $channel
