source flow/session.tcl

# The detailed router's whole-die check on the ECO's database, in a session of
# its own (the ECO's session holds the router's design as it read it). Run G8's
# predecessor M17 had an M3 corner spacing marker between a routed signal via
# and a FIXED leaf clock wire, which the detailed route had closed with no
# violation and sign-off's routing check marked. Each marker between a clock
# net and a signal net is written as a keep-out for the signal net: its box on
# its layer, in database units. The ECO lays those boxes as obstructions for one
# more detailed route of the signal net and removes them before it writes the
# database. Every other marker is counted and listed, and left to sign-off.
#
# Output: $out/reports/route_check.txt, one line a marker:
#   keepout <signal net> <layer> <x1> <y1> <x2> <y2>   clock net against a signal net
#   other <type> <layer> <x1> <y1> <x2> <y2> <sources> any other marker
# and a last line "markers <count>". A report line that this script does not
# parse stops it with an error.

read_db $out/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports
set rpt $reports/route_check_drc.rpt
file delete -force $rpt
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $rpt
if {![file exists $rpt]} {
    error "route check: the detailed router wrote no report"
}

set channel [open $rpt r]
set lines [split [read -nonewline $channel] \n]
close $channel

set markers {}
set marker {}
foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} continue
    if {[regexp {^violation type:\s*(.+)$} $text -> type]} {
        if {[dict size $marker]} {
            lappend markers $marker
        }
        set marker [dict create type [string map {" " _} [string trim $type]] srcs {} box {} layer {}]
    } elseif {[regexp {^srcs:\s*(.*)$} $text -> srcs]} {
        dict set marker srcs $srcs
    } elseif {[regexp {^congestion information:} $text]} {
        continue
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                  $text -> x1 y1 x2 y2 layer]} {
        set box {}
        foreach value [list $x1 $y1 $x2 $y2] {
            lappend box [expr {int(round($value * $dbu))}]
        }
        dict set marker box $box
        dict set marker layer $layer
    } else {
        error "route check: unparsed line in the router's report: $text"
    }
}
if {[dict size $marker]} {
    lappend markers $marker
}

set channel [open $reports/route_check.txt w]
foreach marker $markers {
    if {![llength [dict get $marker box]]} {
        error "route check: a marker without a box: $marker"
    }
    set clock_nets {}
    set signal_nets {}
    # names keep the report's backslashes, as the database writes them
    foreach source [regexp -all -inline {\S+} [dict get $marker srcs]] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route check: marker source $name is no net of $design"
        }
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $name
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            lappend signal_nets $name
        }
    }
    set layer [dict get $marker layer]
    set routing [expr {[$block getTech] ne "NULL" && [[[$block getTech] findLayer $layer] getType] eq "ROUTING"}]
    if {[llength $clock_nets] && [llength $signal_nets] && $routing} {
        foreach name [lsort -unique $signal_nets] {
            puts $channel [list keepout $name $layer {*}[dict get $marker box]]
        }
    } else {
        puts $channel [list other [dict get $marker type] $layer {*}[dict get $marker box] \
            [join [regexp -all -inline {\S+} [dict get $marker srcs]] ,]]
    }
}
puts $channel "markers [llength $markers]"
close $channel
puts "route check: [llength $markers] markers"
