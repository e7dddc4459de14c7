# rst_n is asynchronous and reaches only the lane's reset synchroniser (and in test mode every register),
# so it gets a bound of one period of the mode's clk instead of an input delay and has no hold check. in
# shift mode that is the tester's 40 ns, at whose rate the tester drives the reset
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# lane_id is a strap that the top ties to the lane's index and that feeds the scheduler unregistered,
# so it is bounded like the reset instead of taking a port budget and has no hold check
set_max_delay -ignore_clock_latency 7.518 -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]
