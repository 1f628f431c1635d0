# The slice keeps the released outline. The floorplan would otherwise size the
# core from this grade's own synthesis, which maps for the shorter cycle.
proc grade_slice_outline {} {
    set ::core_width 100.170
    set ::core_height 70.740
    set ::rows 262
    set ::die_width [expr {$::core_width + 2 * $::margin}]
    set ::die_height [expr {$::core_height + 2 * $::margin}]
}
