source constraints/grade.tcl
if {[string match shift* $::sdc_mode]} {
    set core_period 10000
} else {
    set core_period $grade_period
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
