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

# a grade's own repair of the routed database, whose nets the same detailed route takes
set repaired_nets 0
grade_step eco
if {[llength $lifted] || $repaired_nets} {
    if {[llength $lifted]} {
        fix_leaf_nets $out/leaf_wires.txt $reports/leaf_access_eco.txt $lifted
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
    set channel [open $reports/eco.txt a]
    puts $channel "nets rerouted whole after an access-point stop: [llength $destroyed] $destroyed"
    puts $channel "detailed route after the ECO: [drt::detailed_route_num_drvs] violations"
    close $channel
}
write_db $out/7_eco.odb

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
