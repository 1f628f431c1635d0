set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_SESSION)
set kit $::env(FLOW_HOME)/platforms/asap7
sta::set_thread_count $::env(FLAT_THREADS)
file mkdir $out

set results [open $out/result.txt w]
proc record {key value} {
    global results
    puts $results "$key $value"
    flush $results
}
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
record mode $mode
record corner $corner

# libraries of the corner, the memories typical only
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $file
    }
}
set memories [lsort [glob $kit/lib/NLDM/fakeram*.lib]]
foreach file $memories {
    read_liberty $file
}
record typical_only_libraries [llength $memories]

# both levels' netlists, the slice by its real cells
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nne_cluster

# Filler and tap cells have no Liberty view and are linked as empty black boxes.
# A cell without timing that connects to a net is a real hole and fails the run.
set untimed 0
set untimed_connected 0
set untimed_cells {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    incr untimed
    dict incr untimed_cells [[$instance cell] name]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            incr untimed_connected
            puts "flat_timing: [get_full_name $instance] ([[$instance cell] name]) has no timing and is connected"
            break
        }
    }
    $pins finish
}
record untimed_cells $untimed
record untimed_connected $untimed_connected
puts "flat_timing: cells without timing: $untimed_cells"

# The top's SPEF must be read first. A net of the top instance replaces the
# network of its net, whereas a slice net that leaves through a port is added to
# the top net's network, so the other order drops the slice side of every
# boundary net.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice {0 1 2 3} {
    read_spef -path u_slice$slice $::env(FLAT_SLICE_SPEF)
}

# annotation, counting only drivers that reach a load
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt r]
set annotation [split [read $channel] \n]
close $channel
set unannotated_loaded 0
set unannotated_open 0
set partial -1
set section ""
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            incr unannotated_loaded
            puts "flat_timing: unannotated driver $name is not in the netlist"
            continue
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
                incr loads
            }
        }
        $connected finish
        if {$loads == 0} {
            incr unannotated_open
        } else {
            incr unannotated_loaded
            puts "flat_timing: $name drives $loads loads without parasitics"
        }
    }
}
if {$partial < 0} {
    error "flat_timing: no annotation counts in $out/annotation.txt"
}
record unannotated_open $unannotated_open
record unannotated_loaded $unannotated_loaded
record partially_annotated $partial

# Port budgets count from the top's own flops, as in the top's sign-off, where
# the slices and memories are macros. Otherwise the slices' flops would set the
# reference pin of every port delay.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set kept {}
    foreach pin [::sta::all_registers_flat {*}$args] {
        set instance [$pin instance]
        if {[string match u_slice*/* [get_full_name $instance]]} continue
        if {[string match fakeram* [[$instance cell] name]]} continue
        lappend kept $pin
    }
    return $kept
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach {clock_pin chosen} [array get ::clock_arrival::chosen] {
    lassign [split $clock_pin ,] clock pin
    record reference_$clock $pin
}

# clock gates held open
# With ENA or SE held at 1, OpenSTA keeps only the gate's conditional arc, which
# has no rising edge, so the flops behind the gate lose their clock. The held pin
# is set to don't care in this session, which restores the plain arc with its
# delay and keeps the tree's insertion delay and common path. A generated clock
# on GCLK would lose the latency up to the gate, as it is traced through the same arc.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
set released {}
foreach gate $gates {
    foreach name {ENA SE} {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend released [get_full_name $pin]
            set_logic_dc $pin
        }
    }
}
puts "flat_timing: clock gate pins set to don't care: $released"
record clock_gates [llength $gates]
record released_gate_pins [llength $released]

# whole design
foreach {check side} {setup max hold min} {
    record ${check}_wns [ps [sta::worst_slack_cmd $side]]
    record ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
    record ${check}_violations [sta::endpoint_violation_count $side]
}

# start and end points by level
proc level_of {name} {
    if {[regexp {^u_slice(\d+)/} $name -> slice]} {
        return $slice
    }
    return top
}
set slice_starts {}
set top_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
    if {[level_of [get_full_name $pin]] eq "top"} {
        lappend top_starts $pin
    } else {
        lappend slice_starts $pin
    }
}
set slice_ends {}
set top_ends {}
foreach pin [sta::endpoints] {
    if {[level_of [get_full_name $pin]] eq "top"} {
        lappend top_ends $pin
    } else {
        lappend slice_ends $pin
    }
}
record slice_startpoints [llength $slice_starts]
record top_startpoints [llength $top_starts]
record slice_endpoints [llength $slice_ends]
record top_endpoints [llength $top_ends]

proc kind {path_end} {
    set start [level_of [get_full_name [get_property $path_end startpoint]]]
    set end [level_of [get_full_name [get_property $path_end endpoint]]]
    if {$start eq "top" && $end eq "top"} {
        return top
    } elseif {$start eq $end} {
        return inside
    }
    return crossing
}

# Worst path and violators of each kind. A path between two slices would count
# as crossing, though the slice ports are registered on both sides. The path
# ends of a search are gone after the next one, so everything is taken at once.
set report_options {-fields {slew cap} -digits 1}
sta::parse_report_path_options flat_timing report_options full_clock_expanded 0
set paths_report [open $out/paths.rpt w]
foreach {check side} {setup max hold min} {
    set worst {}
    set violators {}
    foreach {from to} [list $slice_starts $slice_ends $slice_starts $top_ends \
                            $top_starts $slice_ends $top_starts $top_ends] {
        set ends [find_timing_paths -from $from -to $to -path_delay $side \
                      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        foreach path_end $ends {
            set kind [kind $path_end]
            set slack [$path_end slack]
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [get_property $path_end endpoint]]
                sta::redirect_string_begin
                sta::report_path_ends [list $path_end]
                dict set worst $kind [list $slack $start $end [sta::redirect_string_end]]
            }
        }
        if {[llength $ends] && [[lindex $ends 0] slack] < 0} {
            foreach path_end [find_timing_paths -from $from -to $to -path_delay $side \
                                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set key [list [kind $path_end] [get_full_name [get_property $path_end endpoint]]]
                set slack [$path_end slack]
                if {![dict exists $violators $key] || $slack < [dict get $violators $key]} {
                    dict set violators $key $slack
                }
            }
        }
    }
    foreach kind {inside crossing top} {
        if {![dict exists $worst $kind]} {
            error "flat_timing: no $check path of kind $kind"
        }
        lassign [dict get $worst $kind] slack start end text
        set count 0
        set total 0.0
        dict for {key value} $violators {
            if {[lindex $key 0] eq $kind} {
                incr count
                set total [expr {$total + $value}]
            }
        }
        record ${check}_${kind}_slack [ps $slack]
        record ${check}_${kind}_tns [ps $total]
        record ${check}_${kind}_violations $count
        record ${check}_${kind}_path "$start $end"
        puts $paths_report "$check, $kind\n$text"
    }
}
close $paths_report

# constraint checks
# Every line of check_setup must be a heading or one of its items, and the
# headings must agree with the command's own verdict.
set setup_report [open $out/check_setup.txt w]
proc setup_findings {args} {
    global setup_report
    sta::redirect_string_begin
    set clean [check_setup -verbose {*}$args]
    set text [sta::redirect_string_end]
    puts -nonewline $setup_report $text
    set findings {}
    set heading ""
    foreach line [split $text \n] {
        if {$line eq ""} continue
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count heading]} {
            dict set findings $heading [list $count]
        } elseif {$heading ne "" && [regexp {^  (\S.*)$} $line -> item]} {
            dict lappend findings $heading $item
        } else {
            error "flat_timing: check_setup $args: unparsed line: $line"
        }
    }
    if {$clean ne [expr {[dict size $findings] == 0}]} {
        error "flat_timing: check_setup $args returned $clean with [dict size $findings] findings"
    }
    return $findings
}
proc listed_pins {findings pattern} {
    set pins {}
    dict for {heading finding} $findings {
        set count [lindex $finding 0]
        set items [lrange $finding 1 end]
        if {![regexp $pattern $heading]} {
            error "flat_timing: unexpected check_setup finding: $count $heading"
        }
        if {[llength $items] != $count} {
            error "flat_timing: check_setup lists [llength $items] of $count $heading"
        }
        lappend pins {*}$items
    }
    return $pins
}

# The released gate pins stay constant in the mode, but their gating checks now
# count as unconstrained, so they are taken out by name. An endpoint whose only
# arrival comes from an unclocked port is listed too, though a maximum delay from
# the port times it; it is accepted only where such a path is found.
set unconstrained {}
set released_ends 0
set max_delay_ends {}
foreach name [listed_pins [setup_findings -unconstrained_endpoints] {^unconstrained endpoints?$}] {
    if {$name in $released} {
        incr released_ends
        continue
    }
    set pin [sta::find_pin $name]
    set timed 0
    if {$pin ne "NULL"} {
        foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
            if {[$path_end is_path_delay] && [$path_end slack] < 1e20} {
                set timed 1
            }
        }
    }
    if {$timed} {
        lappend max_delay_ends $name
    } else {
        lappend unconstrained $name
    }
}
set unclocked [listed_pins [setup_findings -no_clock] {^unclocked register/latch pins?$}]
foreach {kind pins} [list unconstrained $unconstrained unclocked $unclocked "timed by a maximum delay only" $max_delay_ends] {
    foreach pin [lrange $pins 0 19] {
        puts "flat_timing: $kind $pin"
    }
}
set other_findings 0
dict for {heading finding} [setup_findings -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks] {
    set count [lindex $finding 0]
    incr other_findings $count
    puts "flat_timing: check_setup: $count $heading"
}
close $setup_report
record unconstrained_endpoints [llength $unconstrained]
record released_gate_endpoints $released_ends
record max_delay_endpoints [llength $max_delay_ends]
record unclocked_registers [llength $unclocked]
record other_setup_findings $other_findings

# clock balance across the slice edge, mean register latency by level
set sums {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set instance [$pin instance]
    if {[string match fakeram* [[$instance cell] name]]} continue
    set level [level_of [get_full_name $instance]]
    set latency [lindex [dict values $corners] 0]
    dict lappend sums $level $latency
}
foreach level {top 0 1 2 3} {
    if {![dict exists $sums $level]} {
        error "flat_timing: no core_clk register latency in $level"
    }
    set values [dict get $sums $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set name [expr {$level eq "top" ? "top" : "slice$level"}]
    record latency_${name}_mean [ps $mean]
    record latency_${name}_min [ps [tcl::mathfunc::min {*}$values]]
    record latency_${name}_max [ps [tcl::mathfunc::max {*}$values]]
}

# Slew against the least of Liberty's and the SDC's limits at each pin, whose
# SDC holds clock paths to 50 ps and data paths to 80 ps (flow/long_life.tcl).
# The timer's own check holds every pin to the data paths' limit and Liberty's,
# and no pin of the clock tree to the clock paths' limit, so each input pin in
# the clock network is also read by itself against that limit. Every line of
# the timer's report must be a heading or a pin; the pins over their limit go
# to slew.txt.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 5
set text [sta::redirect_string_end]
set scale [expr {[sta::unit_scale time] * 1e12}]
set slew_file [open $out/slew.txt w]
puts $slew_file "pins over their slew limit, $mode $corner (ps: pin limit slew slack)"
set over {}
foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slew slack verdict]} {
        error "flat_timing: unparsed slew line: $line"
    }
    if {$verdict eq "VIOLATED"} {
        dict set over $pin [list [expr {$limit * $scale}] [expr {$slew * $scale}] [expr {$slack * $scale}]]
    }
}
set clock_limit_ps $::long_life::clock_limit_ps
set clock_pins 0
set clock_slew_over 0
set clock_slew_worst 0.0
foreach instance [sta::network_leaf_instances] {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_load] || ![sta::is_clock $pin]} continue
        incr clock_pins
        set slew [expr {[get_property $pin slew_max] * $scale}]
        set clock_slew_worst [expr {max($clock_slew_worst, $slew)}]
        if {$slew <= $clock_limit_ps} continue
        incr clock_slew_over
        set name [get_full_name $pin]
        set slack [expr {$clock_limit_ps - $slew}]
        if {![dict exists $over $name] || $slack < [lindex [dict get $over $name] 2]} {
            dict set over $name [list $clock_limit_ps $slew $slack]
        }
    }
    $pins finish
}
if {$clock_pins == 0} {
    error "flat_timing: no pin in the clock network"
}
set worst_slack 0.0
set worst_pin none
dict for {name figures} $over {
    lassign $figures limit slew slack
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $name
    }
}
foreach {name figures} [lsort -real -index {1 2} -stride 2 $over] {
    puts $slew_file [format "%-60s %7.2f %7.2f %7.2f" $name {*}$figures]
}
close $slew_file
record slew_violations [dict size $over]
record clock_pins $clock_pins
record clock_slew_violations $clock_slew_over
record clock_slew_worst [format %.2f $clock_slew_worst]
record slew_worst_slack [format %.2f $worst_slack]
record slew_worst_pin $worst_pin

record complete 1
close $results
