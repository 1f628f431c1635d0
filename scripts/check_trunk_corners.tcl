# Pieces of one trunk net closer than their layer's corner spacing, counted on
# a trunk or later database from each trunk net's laid steps (the clock_trunk
# property that flow/trunk.tcl writes), with the same procedures as the trunk
# stage's own count (flow/trunk_corners.tcl). Exits non-zero when it finds a
# pair or no trunk net.
# Usage: DATABASE=<odb> openroad -no_init -exit scripts/check_trunk_corners.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source flow/trunk_corners.tcl
set table [corner_spacing_table $tech $dbu]

source flow/trunk_fix.tcl

# as flow/trunk.tcl lays them
proc footprint {steps} {
    global tech
    set rectangles {}
    foreach step $steps {
        if {[lindex $step 0] eq "wire"} {
            lassign $step kind layer xa ya xb yb grow
            lappend rectangles [concat $layer [trunk_rectangle $layer $xa $ya $xb $yb $grow]]
        } else {
            lassign $step kind name x y
            foreach box [[$tech findVia $name] getBoxes] {
                lappend rectangles [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $rectangles
}

set nets 0
set found 0
foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net clock_trunk]
    if {$property eq "NULL"} continue
    incr nets
    foreach pair [corner_pairs $table [footprint [$property getValue]]] {
        incr found
        puts "corner: [$net getName]: [join $pair { and }]"
    }
}
puts "trunk corners: $nets trunk nets, $found pairs closer than their layer's corner spacing"
if {!$nets || $found} {
    exit 1
}
