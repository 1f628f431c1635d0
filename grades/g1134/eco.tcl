# A data pin within 5% of the slew limit on the extracted wires gets a stronger
# driver, and the nets of every cell that legalization moves are routed again.
# In the first build of this grade the estimate at global route had left a
# 74 um read-data wire to an east pin at 80.08 ps.
proc grade_eco {} {
    global out kit corners
    set block [ord::get_db_block]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/7_eco_slew.spef
    foreach corner $corners {
        read_spef -corner $corner $out/7_eco_slew.spef
    }

    # pins over 95% of the limit, the clock's own limit aside
    set limit [expr {0.95 * $::long_life::data_limit_ps}]
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 2
    set text [sta::redirect_string_end]
    set_max_transition $::long_life::data_limit_ps [current_design]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    set drivers [lsort -unique $drivers]
    puts "grade_eco: [llength $drivers] drivers of pins over [format %.1f $limit] ps: $drivers"
    if {![llength $drivers]} return

    # next size of the same buffer or inverter, in the same threshold voltage
    set ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f
        INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    set locations {}
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    set touched {}
    foreach name $drivers {
        set inst [$block findInst $name]
        if {![regexp {^(BUF|INV)(x[0-9a-z]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind size vt]} {
            error "grade_eco: no stronger cell for $name ([[$inst getMaster] getName])"
        }
        set index [lsearch -exact $ladder $kind$size]
        set next [lindex $ladder [expr {$index + 1}]]
        if {$index < 0 || ![string match $kind* $next]} {
            error "grade_eco: $name is already [[$inst getMaster] getName]"
        }
        replace_cell $name ${next}_$vt
        puts "grade_eco: $name to ${next}_$vt"
        lappend touched $inst
    }
    detailed_placement
    check_placement -verbose
    global_connect

    # wires of the resized cells and of every moved cell go
    foreach inst [$block getInsts] {
        if {[$inst getLocation] ne [dict get $locations [$inst getName]]} {
            lappend touched $inst
        }
    }
    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} {
                error "grade_eco: [$inst getName] moved on clock net [$net getName]"
            }
            dict set nets [$net getName] $net
        }
    }
    puts "grade_eco: [llength [lsort -unique $touched]] cells moved or resized, [dict size $nets] nets routed again"
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $out/reports/eco_slew_drc.rpt -verbose 1
    set channel [open $out/reports/eco.txt a]
    puts $channel "slew repair: [llength $drivers] drivers resized ([join $drivers { }]), [dict size $nets] nets routed again, [drt::detailed_route_num_drvs] violations"
    close $channel
}
