source flow/session.tcl
read_libraries SS LVT
read_db $out/4_pdn.odb
read_constraints
set_flow_dont_use

set_routing_layers -signal M2-$::max_signal_layer -clock M2-$::max_signal_layer
set_wire_rc -clock -layer [lindex $::clock_trunk_layers 0]

set place_options {-timing_driven -density 0.62}
grade_step place
global_placement {*}$place_options
source flow/scan_stitch.tcl

buffer_ports
estimate_parasitics -placement
repair_design
grade_step placed
detailed_placement
check_placement -verbose

# buffers from repair join the supply nets
global_connect
write_db $out/5_place.odb

# reports, func mode at SS
set reports $out/reports
file mkdir $reports
read_sdc constraints/$design/func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.txt

# worst path into each pipeline stage
if {$design eq "nne_slice"} {
    set stages {
        "input registers"        {rst_n_q*/D cfg_*/D shift*_q*/D thresh_q*/D cap_*_q*/D}
        "2 window"               {window_q*/D}
        "3 first products"       {product1_q*/D}
        "4 first sums"           {sum1_q*/D}
        "5 first activation"     {act1_q*/D index1_q*/D}
        "6 second products"      {product2_q*/D}
        "7 second sums"          {sum2_q*/D}
        "8 second activation"    {act2_q*/D index2_q*/D}
        "9 output products"      {product3_q*/D}
        "10 output sum"          {sum3_q*/D}
        "11 soft output"         {hidden_wdata*/D level_q*/D u_cap_window.wdata*/D}
        "weights"                {u_params.*/D}
        "tables"                 {u_table*/D}
        "capture"                {u_capture.*/D valid_q*/D swap_q*/D cap_done*/D cap_rd_data*/D}
        "memories"               {u_cap_*.u_macro/*}
        "outputs"                {soft_* cap_done cap_rd_data* scan_out*}
    }
} else {
    set stages {
        "1 sample input"         {sample_q*/D sample_valid_q*/D swap_q*/D}
        "12 soft output"         {soft_out*/D soft_valid*/D cap_done_q*/D}
        "slice inputs"           {u_slice*/*}
        "bus half"               {u_ahb.*/D hrdata*/D hreadyout*/D hresp*/D}
        "registers"              {u_regs.*/D}
        "weight chain"           {u_chain.*/D wchain_out*/D}
        "weights port"           {u_weights_port.*/D}
        "engine"                 {u_engine.*/D}
        "memories"               {u_weights.u_macro/* u_batch.u_macro/*}
        "outputs"                {soft_out* soft_valid wchain_out* hrdata* hreadyout hresp scan_out*}
    }
}
set summary [open $reports/place_stages.txt w]
file delete $reports/place_stage_paths.txt
puts $summary [format "%-22s %9s %6s  %-44s %s" stage "slack ps" cells endpoint startpoint]
foreach {label patterns} $stages {
    set ends {}
    set pins [get_pins -quiet $patterns]
    set ports [get_ports -quiet $patterns]
    if {[llength $pins] || [llength $ports]} {
        set ends [find_timing_paths -path_delay max -to [concat $pins $ports] -group_path_count 1]
    }
    if {![llength $ends]} {
        puts $summary [format "%-22s %9s" $label "none"]
        continue
    }
    set path_end [lindex $ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set path_pins [[$path_end path] pins]
    set start [get_full_name [lindex $path_pins end]]
    set end [get_full_name [$path_end pin]]
    set depth [expr {[llength [lsort -unique [lmap pin $path_pins {get_full_name [$pin instance]}]]] - 1}]
    puts $summary [format "%-22s %9.1f %6d  %-44s %s" $label $slack $depth $end $start]
    report_checks -path_delay max -to [concat $pins $ports] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $reports/place_stage_paths.txt
}
close $summary

# utilization of the rows, taps aside
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set channel [open $reports/place_slack.txt a]
puts $channel [format "cells %d, cell area %.1f um2, row area %.1f um2, utilization %.1f%%" \
    [llength [$block getInsts]] $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
close $channel

# picture of cells and macros, without the grid
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $out/place.png
