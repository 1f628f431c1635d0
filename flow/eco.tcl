source flow/session.tcl
source flow/trunk_fix.tcl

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
    if {$design eq "nne_cluster"} {
        read_liberty -corner $corner $build_root/nne_slice/abstract/nne_slice_$corner.lib
    }
}
read_db $out/7_route.odb
set ::clock_tree_built 1
read_constraints
set_flow_dont_use
lassign $::clock_trunk_layers trunk_lower trunk_upper
set_routing_layers -signal M2-$::max_signal_layer -clock $trunk_lower-$trunk_upper

set reports $out/reports
set block [ord::get_db_block]

# leaf nets that the main route lifted above the leaf layers
set leaf_top 4
set lifted {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            set leaf 1
        }
    }
    if {!$leaf} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set high 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set level [expr {$via eq "NULL" ? 99 : [[$via getTopLayer] getRoutingLevel]}]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > $leaf_top} {
                set high 1
            }
        }
    }
    if {$high} {
        lappend lifted [$net getName]
    }
}
set channel [open $reports/eco.txt w]
puts $channel "leaf nets above M$leaf_top after the main route: [llength $lifted] [join $lifted { }]"
close $channel
puts "eco: [llength $lifted] leaf nets above M$leaf_top: [join $lifted {, }]"

# Those nets get their wires from the leaf route as FIXED wire, and the router
# clears whatever now crosses them. The router can stop on a pin that it finds
# no access point for (DRT-1231), on a net that the ECO did not touch. That
# net's wire is then destroyed too, and the stage runs again in a new session,
# because the router keeps the design it read for the whole session.
set retry_file $out/eco_destroyed.txt
set destroyed {}
if {[file exists $retry_file]} {
    set channel [open $retry_file r]
    set destroyed [read -nonewline $channel]
    close $channel
}

# Keep-outs from the whole-die check of an earlier attempt (flow/route_check.tcl):
# a box between a signal net and a clock wire, where the detailed route left a
# marker that it did not see. The box is laid as an obstruction on its layer for
# this attempt's detailed route, whose signal net is routed again whole, and is
# removed before the database is written.
set keepout_file $out/eco_keepouts.txt
set keepouts {}
if {[file exists $keepout_file]} {
    set channel [open $keepout_file r]
    set keepouts [split [read -nonewline $channel] \n]
    close $channel
}

# a grade's own repair of the routed database, whose nets the same detailed route takes
set repaired_nets 0
grade_step eco
if {[llength $lifted] || $repaired_nets || [llength $destroyed]} {
    if {[llength $lifted]} {
        fix_leaf_nets $out/leaf_wires.txt $reports/leaf_access_eco.txt $lifted
    }
    set obstructions {}
    foreach keepout $keepouts {
        lassign $keepout name layer x1 y1 x2 y2
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "eco: keep-out on unknown layer $layer"
        }
        lappend obstructions [odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2]
    }
    foreach name $destroyed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::teeFileBegin $reports/eco_route.log
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    if {$failed} {
        set channel [open $reports/eco_route.log r]
        set log [read $channel]
        close $channel
        if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set channel [open $retry_file a]
                puts $channel [[$iterm getNet] getName]
                close $channel
                puts "eco: no access point at $pin, its net's wire goes on the next attempt"
                exit 3
            }
        }
        error $message
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set channel [open $reports/eco.txt a]
    puts $channel "nets rerouted whole after an access-point stop or a keep-out: [llength $destroyed] $destroyed"
    puts $channel "keep-outs laid for this route: [llength $keepouts]"
    foreach keepout $keepouts {
        puts $channel "  keep-out: $keepout"
    }
    puts $channel "detailed route after the ECO: [drt::detailed_route_num_drvs] violations"
    close $channel
}
write_db $out/7_eco.odb

# The router's whole-die check on the written database. A marker between a
# clock net and a signal net that no earlier attempt kept out sends the signal
# net and the marker's box to the next attempt; one that comes back after its
# keep-out is reported and left to sign-off.
exec openroad -no_init -exit flow/route_check.tcl > $out/logs/route_check.log 2>@1
set channel [open $reports/route_check.txt r]
set check [split [read -nonewline $channel] \n]
close $channel
if {![regexp {^markers ([0-9]+)$} [lindex $check end] -> marker_count]} {
    error "eco: the route check's report has no marker count"
}
set new_keepouts {}
set kept {}
set others 0
foreach line [lrange $check 0 end-1] {
    if {[lindex $line 0] eq "keepout"} {
        set keepout [lrange $line 1 end]
        if {$keepout in $keepouts} {
            lappend kept $keepout
        } else {
            lappend new_keepouts $keepout
        }
    } elseif {[lindex $line 0] eq "other"} {
        incr others
    } else {
        error "eco: unparsed line in the route check's report: $line"
    }
}
set channel [open $reports/eco.txt a]
puts $channel "route check: $marker_count markers, [llength $new_keepouts] new clock-to-signal, [llength $kept] clock-to-signal again after a keep-out, $others others"
foreach keepout [concat $new_keepouts $kept] {
    puts $channel "  clock-to-signal marker: $keepout"
}
close $channel
if {[llength $new_keepouts]} {
    set channel [open $keepout_file a]
    foreach keepout $new_keepouts {
        puts $channel $keepout
    }
    close $channel
    set channel [open $retry_file a]
    foreach keepout $new_keepouts {
        if {[lindex $keepout 0] ni $destroyed} {
            puts $channel [lindex $keepout 0]
        }
    }
    close $channel
    puts "eco: [llength $new_keepouts] clock-to-signal markers, their signal nets go again on the next attempt"
    exit 3
}

# timing on the extracted wires of the final route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/7_eco.spef
foreach corner $corners {
    read_spef -corner $corner $out/7_eco.spef
}
set file $reports/eco.txt
report_worst_slack -max -digits 1 >> $file
report_tns -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
