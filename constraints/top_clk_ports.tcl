source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# camera taps
set test [get_ports {test_valid test_sof test_data*}]
set_input_delay {*}$outside -max $budget(test) $test
set_input_delay {*}$outside -min 0.0 $test

# reference stream
set reference [get_ports {ref_tvalid ref_tdata* ref_tlast ref_tuser}]
set_input_delay {*}$outside -max $budget(reference) $reference
set_input_delay {*}$outside -min 0.0 $reference
set_output_delay {*}$outside -max $budget(reference) [get_ports ref_tready]
set_output_delay {*}$outside -min 0.0 [get_ports ref_tready]

# residual words
set_output_delay {*}$outside -max $budget(residual) [get_ports res_*]
set_output_delay {*}$outside -min 0.0 [get_ports res_*]

# candidate stream
set_input_delay {*}$outside -max $budget(candidate) [get_ports cand_tready]
set_input_delay {*}$outside -min 0.0 [get_ports cand_tready]
set candidate [get_ports {cand_tvalid cand_tdata* cand_tlast}]
set_output_delay {*}$outside -max $budget(candidate) $candidate
set_output_delay {*}$outside -min 0.0 $candidate

# scan controls and chains 0 to 22 (the lanes' sixteen and the top's seven)
set scan_inputs [get_ports {scan_en test_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend scan_inputs [get_ports scan_in\[$chain\]]
  lappend scan_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$outside -max $budget(scan) $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget(scan) $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# the core reset is asynchronous and reaches only its synchronisers on clk and reg_clk (and in test mode
# every core register and the register port's handshake), so it gets a bound of one period of the mode's clk
# instead of an input delay and has no hold check. in shift mode that is the tester's 40 ns, at whose rate
# the tester drives the reset
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
