source flow/session.tcl
set stage $::env(STAGE)
set reports $out/reports
file mkdir $reports
set table_file $reports/stage_table_$stage.txt
set paths_file $reports/stage_paths_$stage.txt

# the stage's database, with extracted wires once routed
set databases {placed 5_place.odb cts 6_cts.odb routed 7_eco.odb}
if {![dict exists $databases $stage]} {
    error "stage_table: unknown stage $stage"
}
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
read_db $out/[dict get $databases $stage]
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc constraints/$design/func.sdc
source $kit/setRC.tcl
if {$stage eq "routed"} {
    foreach corner $corners {
        read_spef -corner $corner $out/7_eco.spef
    }
} else {
    lassign $::clock_trunk_layers trunk_lower
    set_wire_rc -clock -layer $trunk_lower
    estimate_parasitics -placement
}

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
    set hold_from {sum1_q*}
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
    set hold_from {sample_in*}
}

# worst setup path into each stage at SS
set table [open $table_file w]
puts $table "$design, $stage, func mode, period [get_property [get_clocks core_clk] period] ps"
puts $table [format "%-22s %9s %6s  %-44s %s" stage "slack ps" cells endpoint startpoint]
file delete $paths_file
foreach {label patterns} $stages {
    set pins [get_pins -quiet $patterns]
    set ports [get_ports -quiet $patterns]
    set ends {}
    if {[llength $pins] || [llength $ports]} {
        set ends [find_timing_paths -path_delay max -scenes SS -to [concat $pins $ports] -group_path_count 1]
    }
    if {![llength $ends]} {
        puts $table [format "%-22s %9s" $label "none"]
        continue
    }
    set path_end [lindex $ends 0]
    set path_pins [[$path_end path] pins]
    set depth [expr {[llength [lsort -unique [lmap pin $path_pins {get_full_name [$pin instance]}]]] - 1}]
    puts $table [format "%-22s %9.1f %6d  %-44s %s" $label [sta::time_sta_ui [$path_end slack]] $depth \
        [get_full_name [$path_end pin]] [get_full_name [lindex $path_pins end]]]
    report_checks -path_delay max -scenes SS -to [concat $pins $ports] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths_file
}

# hold at FF, overall and from the watched start points
puts $table ""
puts $table [format "worst setup SS %.1f ps, worst hold FF %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set watched [get_pins -quiet [lmap name $hold_from {string cat $name /CLK}]]
if {![llength $watched]} {
    set watched [get_ports -quiet $hold_from]
}
set hold_ends [find_timing_paths -path_delay min -scenes FF -from $watched -group_path_count 1]
if {[llength $hold_ends]} {
    set path_end [lindex $hold_ends 0]
    set path_pins [[$path_end path] pins]
    puts $table [format "worst hold FF from %s: %.1f ps, %s to %s" $hold_from \
        [sta::time_sta_ui [$path_end slack]] [get_full_name [lindex $path_pins end]] [get_full_name [$path_end pin]]]
    report_checks -path_delay min -scenes FF -from $watched -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths_file
} else {
    puts $table "worst hold FF from $hold_from: no path"
}

# threshold-voltage share, taps and macros aside
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr fast
    }
}
puts $table [format "cells %d, SLVT %d (%.1f%%)" $cells $fast [expr {100.0 * $fast / $cells}]]
close $table

# clock insertion delay and skew at both corners
if {$stage ne "placed"} {
    foreach corner $corners {
        sta::redirect_file_append_begin $table_file
        puts "\nclock at $corner"
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -scenes $corner -digits 1
        sta::redirect_file_end
    }
}
puts [read [open $table_file]]
