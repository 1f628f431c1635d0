# each stage's settings of the grade, in a file of their own so that make redoes
# only the stages whose settings changed
foreach stage {floorplan cts route eco} {
    if {[file exists grades/$::speed_grade/$stage.tcl]} {
        source grades/$::speed_grade/$stage.tcl
    }
}
