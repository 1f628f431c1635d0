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
    if {$design eq "nne_cluster"} {
        read_liberty -corner $corner $build_root/nne_slice/abstract/nne_slice_$corner.lib
    }
}
read_db $out/7_route.odb
set ::clock_tree_built 1
read_constraints

# slews on the extracted wires of the main route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/7_route.spef
foreach corner $corners {
    read_spef -corner $corner $out/7_route.spef
}

# drivers of pins over 95% of the data limit
set limit [expr {0.95 * $::long_life::data_limit_ps}]
set_max_transition $limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
}
set drivers [lsort -unique $drivers]
puts "eco_slew: [llength $drivers] drivers of pins over [format %.1f $limit] ps: $drivers"
set channel [open $out/slew_drivers.txt w]
puts $channel $drivers
close $channel
