# core_rst_n clears the core's reset synchronizer and the AHB half's catch flop at
# any instant. The bound brings the clear through the synchronizer to every core flop
# within a period, so all take the synchronous reset by the second edge after the fall,
# and brings the catch flop's clear to the plain flop after it. The fall has no clock,
# so there is no hold check. A flop that misses it at the first edge is reset at the
# next, because the synchronizer holds the reset for two edges, and the AHB half uses
# its flag only after two plain flops.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# the request enters the core through a two-flop synchronizer
set request [get_cells {u_ahb.req$*}]
set_max_delay $grade_period -ignore_clock_latency -from $request -to [get_clocks core_clk]
set_false_path -hold -from $request -to [get_clocks core_clk]

# the AHB half's core-reset flag enters the core through a two-flop synchronizer
# synthesis names the flag's last flop after the top net that carries it
set reset_flag [get_cells {ahb_core_ready$*}]
set_max_delay $grade_period -ignore_clock_latency -from $reset_flag -to [get_clocks core_clk]
set_false_path -hold -from $reset_flag -to [get_clocks core_clk]

# address, direction and write data are held from the request until the acknowledge falls
set request_fields [get_cells {u_ahb.req_addr* u_ahb.req_write$* u_ahb.req_wdata*}]
set_max_delay $grade_period -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# the acknowledge enters the AHB half through a two-flop synchronizer
set acknowledge [get_cells {u_regs.ack$*}]
set_max_delay $grade_period -ignore_clock_latency -from $acknowledge -to [get_clocks hclk]
set_false_path -hold -from $acknowledge -to [get_clocks hclk]

# read data and the error flag are held while the acknowledge is high
set answer_fields [get_cells {u_regs.ack_error$* u_regs.ack_rdata*}]
set_max_delay $grade_period -ignore_clock_latency -from $answer_fields -to [get_clocks hclk]
set_false_path -hold -from $answer_fields -to [get_clocks hclk]
