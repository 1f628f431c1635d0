# core_clk period of each speed grade, in ps
set speed_grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "g1063"}]
set grade_periods {g1063 941 g1134 881}
if {![dict exists $grade_periods $speed_grade]} {
    error "unknown speed grade $speed_grade"
}
set grade_period [dict get $grade_periods $speed_grade]
