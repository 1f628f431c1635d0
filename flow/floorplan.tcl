source flow/session.tcl
read_layouts
read_libraries SS LVT
read_verilog $out/1_synth.v
link_design $design
read_constraints

# the mapper's buffers are removed, so that repair buffers by placement
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27
set track_pitch 0.048
set track_offset 0.012
set utilization 0.56
set spine [expr {$site_width * round(36.0 / $site_width)}]
set channel [expr {36 * $row_height}]
set top_ratio 1.6
set halo_pin 5.0
set halo_other 2.0

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc find_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances match $pattern"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

# ports of each bus, in bit order, along one edge from a start point
proc place_edge_pins {buses edge start pitch} {
    global die_width die_height track_pitch track_offset
    set port_names [lmap port [get_ports *] {get_name $port}]
    set position $start
    foreach bus $buses {
        set pattern [format {^%s(\[[0-9]+\])?$} $bus]
        set names [lsort -dictionary [lsearch -all -inline -regexp $port_names $pattern]]
        if {![llength $names]} {
            error "floorplan: no port matches $bus"
        }
        foreach name $names {
            set on_track [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
            switch $edge {
                E {set layer M4; set location [list $die_width $on_track]; set size {0.240 0.024}}
                W {set layer M4; set location [list 0 $on_track]; set size {0.240 0.024}}
                N {set layer M5; set location [list $on_track $die_height]; set size {0.024 0.240}}
                S {set layer M5; set location [list $on_track 0]; set size {0.024 0.240}}
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
    }
    return $position
}

# rows stop at each keep-out {x0 y0 x1 y1}, in microns
proc cut_rows_at {keepouts} {
    global dbu
    set block [ord::get_db_block]
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach keepout $keepouts {
            lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
            if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} continue
            set next {}
            foreach span $spans {
                lassign $span x0 x1
                if {$kx1 <= $x0 || $kx0 >= $x1} {
                    lappend next $span
                    continue
                }
                if {$kx0 > $x0} {
                    lappend next [list $x0 $kx0]
                }
                if {$kx1 < $x1} {
                    lappend next [list $kx1 $x1]
                }
            }
            set spans $next
        }
        if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} continue
        set width [$site getWidth]
        foreach span $spans {
            lassign $span x0 x1
            set first [expr {int(ceil(($x0 - [$box xMin]) / double($width)))}]
            set count [expr {int(floor(($x1 - [$box xMin]) / double($width))) - $first}]
            if {$count < 4} continue
            odb::dbRow_create $block row_cut_[incr index] $site [expr {[$box xMin] + $first * $width}] \
                [$box yMin] [$row getOrient] [$row getDirection] $count $width
        }
        odb::dbRow_destroy $row
    }
}

# keep-out of a placed macro, 5 um on its pin side and 2 um on the others
proc keepout {inst pin_side} {
    global halo_pin halo_other
    set box [$inst getBBox]
    set grow [dict create W $halo_other E $halo_other S $halo_other N $halo_other]
    dict set grow $pin_side $halo_pin
    return [list [expr {[microns [$box xMin]] - [dict get $grow W]}] [expr {[microns [$box yMin]] - [dict get $grow S]}] \
        [expr {[microns [$box xMax]] + [dict get $grow E]}] [expr {[microns [$box yMax]] + [dict get $grow N]}]]
}

if {$design eq "nne_slice"} {
    set margin 0.54

    # cell area, counting each plain flop at the size of its scan twin
    set cell_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
            set master [$db findMaster SDFH${size}_$suffix]
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    # the memories sit on the west core edge, so their west halo lies outside the core
    set keepout_area 0.0
    foreach inst $macros {
        lassign [master_size $inst] width height
        set keepout_area [expr {$keepout_area + ($width + $halo_pin) * ($height + 2 * $halo_other)}]
    }
    set core_area [expr {$cell_area / $utilization + $keepout_area}]

    # four slices, the spine and the channel give the top its ratio
    set offset [expr {$top_ratio * 2 * $margin - 2 * $margin + $top_ratio * $channel / 2 - $spine / 2}]
    set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $top_ratio * $core_area)) / (2 * $top_ratio)}]
    # six core rows over a multiple of eight keep the pins of every copy on the top's M4 tracks
    set rows [expr {6 + 8 * int(ceil(($core_height / $row_height - 6) / 8.0))}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    grade_step slice_outline

    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $kit/openRoad/make_tracks.tcl

    set channel_file [open $out/floorplan.txt w]
    puts $channel_file [format "cell_area_um2 %.1f\nkeepout_um2 %.1f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\nrows %d" \
        $cell_area $keepout_area $core_width $core_height $die_width $die_height $rows]
    close $channel_file

    # capture memories stacked on the west edge, mirrored so that their pins face the logic
    set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
    set gap [expr {2 * $halo_other}]
    set total_height [expr {-$gap}]
    foreach inst $ordered {
        set total_height [expr {$total_height + [lindex [master_size $inst] 1] + $gap}]
    }
    set y [expr {$margin + $row_height * round(($core_height - $total_height) / 2.0 / $row_height)}]
    set keepouts {}
    foreach inst $ordered {
        place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation MY
        lappend keepouts [keepout $inst E]
        set y [expr {$y + [lindex [master_size $inst] 1] + $gap}]
        set y [expr {$margin + $row_height * ceil(($y - $margin) / $row_height - 1e-6)}]
    }
    cut_rows_at $keepouts

    # every pin on the east edge, the window, soft output and clock at the south-east corner
    set pitch [expr {2 * $track_pitch}]
    set position [place_edge_pins {core_clk soft_valid soft_data win_valid win_swap win_data} E [expr {$margin + 0.5}] $pitch]
    set position [place_edge_pins {rst_n cfg_valid cfg_addr cfg_data cfg_shift cfg_thresh cap_arm cap_decim cap_batch cap_done} \
        E [expr {$position + 0.5}] $pitch]
    set position [place_edge_pins {cap_rd_en cap_rd_sel cap_rd_addr cap_rd_data} E [expr {$position + 0.5}] $pitch]
    set position [place_edge_pins {scan_en test_mode scan_in scan_out} E [expr {$position + 0.5}] $pitch]
    if {$position > $die_height - $margin} {
        error "floorplan: the east edge is too short for the pins"
    }
} else {
    # the outline follows from four slices, the spine, the channel and a margin
    set margin 0.54
    set slices [lmap index {0 1 2 3} {find_inst u_slice$index}]
    lassign [master_size [lindex $slices 0]] slice_width slice_height
    set die_width [expr {2 * $slice_width + $spine + 2 * $margin}]
    set die_height [expr {2 * $slice_height + $channel + 2 * $margin}]
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
    source $kit/openRoad/make_tracks.tcl

    set west $margin
    set south $margin
    set east [expr {$margin + $slice_width + $spine}]
    set north [expr {$margin + $slice_height + $channel}]
    set keepouts {}
    foreach inst $slices location [list [list $west $north] [list $west $south] [list $east $north] [list $east $south]] \
            orientation {R0 MX MY R180} {
        place_macro -macro_name [$inst getName] -location $location -orientation $orientation
        set box [$inst getBBox]
        if {abs([microns [$box xMin]] - [lindex $location 0]) > 0.001 || abs([microns [$box yMin]] - [lindex $location 1]) > 0.001} {
            error "floorplan: [$inst getName] was moved off its quadrant to reach the tracks"
        }
        # a row's rails and vias must not touch the slice's obstructions
        lappend keepouts [list [expr {[microns [$box xMin]] - 2 * $site_width}] [expr {[microns [$box yMin]] - $row_height}] \
            [expr {[microns [$box xMax]] + 2 * $site_width}] [expr {[microns [$box yMax]] + $row_height}]]
    }

    # memories on opposite spine edges, pins toward the spine's centre line
    set batch [find_inst u_batch.*]
    set weights [find_inst u_weights.*]
    lassign [master_size $batch] width height
    set y [expr {$margin + $row_height * floor(($die_height - 2 * $margin - $halo_other - $height) / $row_height)}]
    place_macro -macro_name [$batch getName] -location [list [expr {$west + $slice_width + $halo_other}] $y] -orientation MY
    lappend keepouts [keepout $batch E]
    lassign [master_size $weights] width height
    set y [expr {$margin + $row_height * ceil($halo_other / $row_height)}]
    place_macro -macro_name [$weights getName] -location [list [expr {$east - $halo_other - $width}] $y] -orientation R0
    lappend keepouts [keepout $weights W]
    cut_rows_at $keepouts

    set channel_file [open $out/floorplan.txt w]
    puts $channel_file [format "slice_um %.3f %.3f\nspine_um %.3f\nchannel_um %.3f\ndie_um %.3f %.3f\nratio %.3f" \
        $slice_width $slice_height $spine $channel $die_width $die_height [expr {$die_width / $die_height}]]
    close $channel_file

    # samples in at the west mouth of the channel, soft output out at the east mouth
    set pitch [expr {2 * $track_pitch}]
    place_edge_pins {sample_valid sample_in} W [expr {$south + $slice_height + 0.5}] $pitch
    place_edge_pins {soft_valid soft_out} E [expr {$south + $slice_height + 0.5}] $pitch

    # weight chain in at the north end of the spine, beside the batch memory
    set batch_east [lindex [keepout $batch E] 2]
    place_edge_pins {wchain_in_valid wchain_in_data} N [expr {$batch_east + 0.5}] [expr {4 * $track_pitch}]

    # clocks, bus, chain out, test and scan at the south end, beside the weight memory
    set position [place_edge_pins {core_clk core_rst_n hclk hresetn hsel haddr htrans hwrite hsize hready hwdata hrdata
        hreadyout hresp wchain_out_valid wchain_out_data scan_en test_mode scan_in scan_out} S [expr {$west + $slice_width + 0.5}] $pitch]
    if {$position > [lindex [keepout $weights W] 0]} {
        error "floorplan: the south end of the spine is too narrow for the pins"
    }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0 -halo_width_y 0

write_db $out/2_floorplan.odb
