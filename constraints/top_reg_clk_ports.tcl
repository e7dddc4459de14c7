source /opt/signoff/sdc.tcl
set outside [at_mean_arrival reg_clk]

# register port
set register [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max $budget(register) $register
set_input_delay {*}$outside -min 0.0 $register
set register [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -max $budget(register) $register
set_output_delay {*}$outside -min 0.0 $register

# scan chain 23
set_input_delay {*}$outside -max $budget(scan) [get_ports {scan_in[23]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$outside -max $budget(scan) [get_ports {scan_out[23]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[23]}]

# reg_rst_n is asynchronous and reaches only its synchroniser (and in test mode every register of the port),
# so it gets a bound of one period of the mode's core clock instead of an input delay and has no hold check.
# in shift mode that is the tester's 40 ns, at whose rate the tester drives the reset
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
