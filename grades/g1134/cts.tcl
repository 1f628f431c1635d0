# Routing took up to 33 ps from a stage's slack at release 1.0, so the tree
# stage repairs setup with that much margin, in SLVT and by sizing.
proc grade_cts {} {
    set ::setup_margin 40
}
