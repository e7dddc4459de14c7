source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# test access port, tdo leaves on the falling edge
set_input_delay {*}$outside -max $budget(jtag) [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max $budget(jtag) [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# scan chain 24
set_input_delay {*}$outside -max $budget(scan) [get_ports {scan_in[24]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[24]}]
set_output_delay {*}$outside -max $budget(scan) [get_ports {scan_out[24]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[24]}]

# trst_n is asynchronous and reaches only its synchroniser (and in test mode every register of the tap),
# so it gets a bound of one period of the mode's core clock instead of an input delay and has no hold check.
# in shift mode that is the tester's 40 ns, at whose rate the tester drives the reset
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
