# A data pin within 5% of the slew limit on the extracted wires gets a stronger
# driver, and the nets of every cell that legalization moves lose their wires,
# which the stage's one detailed route lays again. In the first build of this
# grade the estimate at global route had left a 74 um read-data wire to an east
# pin at 80.08 ps. The slews are read in a session of their own: a second
# detailed route in this session dropped the clock trunks, because the router
# keeps the design it first read, and after an extraction it broke every net
# whose wire the extractor had reordered.
proc grade_eco {} {
    global out
    set block [ord::get_db_block]
    exec openroad -no_init -exit grades/$::speed_grade/eco_slew.tcl > $out/logs/eco_slew.log 2>@1
    set channel [open $out/slew_drivers.txt r]
    set drivers [read -nonewline $channel]
    close $channel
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
    set ::repaired_nets [dict size $nets]
    set channel [open $out/reports/eco.txt a]
    puts $channel "slew repair: [llength $drivers] drivers resized ([join $drivers { }]), [dict size $nets] nets to route again"
    close $channel
}
