source flow/session.tcl

# slow and fast corners in one session, the slices by their own views
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty -corner $corner $file
        }
    }
    foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $build_root/nne_slice/abstract/nne_slice_$corner.lib
}
read_db $out/5_place.odb
read_constraints
set_flow_dont_use

lassign $::clock_trunk_layers trunk_lower trunk_upper
set_routing_layers -signal M2-$::max_signal_layer -clock $trunk_lower-$trunk_upper
set_wire_rc -clock -layer $trunk_lower

# The memories' clock pins are taken off their nets before the tree is built,
# because the builder would put them on the slices' macro tree. Each keeps the
# name of its net, so that it returns to the same branch of the clock.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "nne_slice"} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "top_cts: [$inst getName] has no clock pin on a net"
    }
    lappend memory_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
}

# The slices' clock pins stay on the net. Their views give the slice's
# insertion delay, so the builder balances the slices' flops with the top's.
# The builder takes its dummy loads from any flavour, so SLVT is barred while
# it runs and comes in only through repair.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_flow_dont_use

# leaf buffers of the register trees, each with the net its branch starts from
proc leaf_drivers {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$driver eq "" || !$sinks} continue
        set inst [$driver getInst]
        set branch ""
        set step $inst
        for {set depth 0} {$depth < 32} {incr depth} {
            set input [$step findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set branch [[$input getNet] getName]
            set upstream ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set upstream [$iterm getInst]
                }
            }
            if {$upstream eq ""} break
            set step $upstream
        }
        lappend leaves $inst $branch
    }
    return $leaves
}

# Each memory gets a buffer of its own on the net that feeds the nearest leaf
# buffer of its branch, so that its 25 fF clock pin does not slow a leaf of
# flops. The buffer stands at the memory's pin, because the pin of u_batch lies
# 45 um from the nearest leaf, and that wire on the leaf layers gave 86 ps of
# slew; the long run is then on the trunk net.
set leaves [leaf_drivers]
set memory_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach {iterm branch} $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach {leaf leaf_branch} $leaves {
        if {$leaf_branch ne $branch} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "top_cts: no leaf buffer on the branch of $branch for [[$iterm getInst] getName]"
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "top_cts: [[$iterm getInst] getName]/clk on $branch, fed from [$feed getName], the net of [$best getName]"
    incr index
}

detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $trunk_lower

# A clock port whose net is over the target drives only a buffer at its pin
# from then on, a BUFx16f that the loop below may size up. The SDC's driving
# cell (BUFx4) then sees a short wire, and the buffer drives the run from the
# south edge to the tree's root.
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc port_clock_buffer {port} {
    global block core_box row_height
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        error "top_cts: clock port $port has no placed pin"
    }
    set box [$bpin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $master clkbuf_port_$port]
    set feed [odb::dbNet_create $block clknet_port_$port]
    $feed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    set x [expr {max([$core_box xMin], min([$core_box xMax] - [$master getWidth], $pin_x - [$master getWidth] / 2))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax] - $row_height, $pin_y - $row_height / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "top_cts: $port drives clkbuf_port_$port at its pin, which drives [llength $loads] loads"
}

# Clock pins over the target on estimated wires get a stronger driver, the
# next size of the same buffer, or a port buffer, until none is over or no
# size is left. The timer applies the SDC's clock-path limit to no pin of the
# tree, so each input on a clock net is read by itself. The estimate takes
# every clock wire on the lower trunk layer, whereas the laid trunks climb
# through via stacks to the pins and run as backbone and teeth: in runs M27
# and G17 the sinks of the level-2 trunks read up to 7.8 ps above their
# estimate on the extracted wires, so the target stands 13 ps below the clock
# paths' limit of 50 ps.
proc clock_slew_drivers {target_ps} {
    estimate_parasitics -placement
    set scale [expr {[sta::unit_scale time] * 1e12}]
    set drivers {}
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set over 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "top_cts: clock pin $name is not in the timer"
            }
            set slew [expr {[get_property $pin slew_max] * $scale}]
            if {$slew > $target_ps} {
                lappend pins $name $slew
                set over 1
            }
        }
        if {!$over} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers port:[$bterm getName]
            }
        }
    }
    return [list [lsort -unique $drivers] $pins]
}
set clock_slew_target 37.0
set ladder {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
for {set round 1} {1} {incr round} {
    lassign [clock_slew_drivers $clock_slew_target] drivers pins
    foreach {name slew} $pins {
        puts [format "top_cts: round %d, clock pin %s at %.1f ps" $round $name $slew]
    }
    set changed 0
    foreach name $drivers {
        if {[regexp {^port:(.+)$} $name -> port]} {
            if {[$block findInst clkbuf_port_$port] ne "NULL"} {
                puts "top_cts: round $round, $port has its port buffer already; its net stays over the target"
                continue
            }
            port_clock_buffer $port
            set changed 1
            continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF\w+?)_(ASAP7_75t_\w+)$} $master -> size vt]} {
            error "top_cts: clock driver $name is $master, not a buffer"
        }
        set index [lsearch -exact $ladder $size]
        if {$index < 0} {
            error "top_cts: clock driver $name is $master, not on the ladder $ladder"
        }
        if {$index == [llength $ladder] - 1} {
            puts "top_cts: round $round, $name is $master already; its net stays over the target"
            continue
        }
        set next [lindex $ladder [expr {$index + 1}]]_$vt
        replace_cell $name $next
        puts "top_cts: round $round, $name from $master to $next"
        set changed 1
    }
    if {!$changed} break
    detailed_placement
}

# port budgets again, from the tree as it now stands
read_constraints
set_wire_rc -clock -layer $trunk_lower
estimate_parasitics -placement

set reports $out/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_worst_slack -max -digits 1 > $reports/cts_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/cts_before_repair.txt
report_tns -digits 1 >> $reports/cts_before_repair.txt

# sinks of hclk by module, which should be the bus half only
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
        } else {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}
set modules {}
foreach name [tree_sinks [[$block findBTerm hclk] getNet]] {
    dict incr modules [lindex [split $name .] 0]
}
puts "top_cts: hclk sinks by module: $modules"

# SLVT comes in only through repair
set setup_margin 5
set hold_margin 12
grade_step cts
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# hold buffers may slow setup paths, so setup is looked at once more
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose

# Trunk nets get twice the spacing at the minimum width, because M5 to M7
# allow only the widths of their table. A net is a leaf where it feeds a
# register, a memory, a slice or the clock gate.
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach name $::clock_trunk_layers {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            set leaf 1
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "top_cts: $trunk_nets trunk nets on the rule clock_trunk ($widths, spacing $spacings)"

global_connect
write_db $out/6_cts.odb

# reports at both corners, func mode with scan enable free
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_slack.txt
report_tns -digits 1 >> $reports/cts_slack.txt
report_worst_slack -min -digits 1 >> $reports/cts_slack.txt
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 >> $reports/cts_slack.txt
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 >> $reports/cts_slack.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/cts_paths.txt
report_clock_skew -digits 1 >> $reports/cts_skew.txt

# share of SLVT cells, taps and macros aside
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr fast
    }
}
set channel [open $reports/cts_slack.txt a]
puts $channel [format "cells %d, SLVT %d (%.1f%%)" $cells $fast [expr {100.0 * $fast / $cells}]]
close $channel
if {$fast > 0.32 * $cells} {
    error "top_cts: SLVT is [format %.1f [expr {100.0 * $fast / $cells}]]% of the cells"
}
