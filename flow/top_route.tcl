source flow/session.tcl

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
read_db $out/6_trunk.odb
set ::clock_tree_built 1
read_constraints
set_flow_dont_use

# trunk nets on M6 and M7, everything else on M2 up to M7, which alone crosses
# the slices; M8 and M9 carry the supply mesh only
lassign $::clock_trunk_layers trunk_lower trunk_upper
set_routing_layers -signal M2-$::max_signal_layer -clock $trunk_lower-$trunk_upper
set_global_routing_layer_adjustment M2-$::max_signal_layer 0.25
set_wire_rc -clock -layer $trunk_lower

set reports $out/reports
file mkdir $reports

proc report_stage {label} {
    global reports corners
    set file $reports/route_slack.txt
    set channel [open $file a]
    puts $channel "$label"
    close $channel
    report_worst_slack -max -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 >> $file
        report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
file delete $reports/route_slack.txt

# an overflow stops the stage here, with the congestion map beside the reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# Repair runs on slew misses alone as well, because the long nets into the
# slices' pins came out up to 91 ps on extracted wires with positive slack.
# The margin of 15% covers the extracted slew, which came out up to 14% over
# the global-route estimate on those nets. Slew is repaired again after the
# timing repair, since hold buffers on long wires left data pins over the
# limit in the slice.
set period [get_property [get_clocks core_clk] period]
set setup_margin 5
set hold_margin 8
grade_step route
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0
        || [sta::max_slew_violation_count] > 0} {
    global_route -start_incremental

    # A net into a cell that the trunk stage froze, such as the enable of the
    # engine's clock gate, cannot be buffered before that load, and repair then
    # stops (RSZ-3006). Such nets are held from repair, and their slew is judged
    # by sign-off as any other net's.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isDoNotTouch] || [$net isSpecial]} continue
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "top_route: [llength $held] nets into frozen tree cells held from repair"
    repair_design -slew_margin 15
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    repair_design -slew_margin 15
    foreach net $held {
        $net setDoNotTouch 0
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    estimate_parasitics -global_routing
    report_stage "global route, repaired"
}
global_connect
write_db $out/7_grt.odb

# a database far from timing is not worth a detailed route
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < -0.05 * $period || $hold < -10} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/route_far_off.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $reports/route_far_off.txt
    error "top_route: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps at global route"
}

source flow/trunk_fix.tcl
route_leaf_nets
fix_leaf_nets $out/leaf_wires.txt $reports/leaf_access_route.txt
fix_clock_trunks
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set channel [open $reports/route_slack.txt a]
puts $channel "detailed route: $violations violations"
close $channel

write_db $out/7_route.odb

# The extracted wires reach the timer only through a SPEF, one read for each
# corner. The kit has one set of rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/7_route.spef
foreach corner $corners {
    read_spef -corner $corner $out/7_route.spef
}
report_stage "detailed route, extracted"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/route_paths.txt
