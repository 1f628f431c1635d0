# global route repairs setup with half the tree's margin
proc grade_route {} {
    set ::setup_margin 20
}
