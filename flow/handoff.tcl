set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl
set handoff $::env(HANDOFF)
load_stage final
set_propagated_clock [all_clocks]

# the final extraction, with this corner's capacitance factor in its unit
set handle [open $out/final.spef]
set text [read $handle]
close $handle
set scale [dict get $rc_scale $corner]
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
  fail "$out/final.spef has no capacitance unit of 1 PF"
}
set spef $handoff/${level}_$corner.spef
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
unset text
read_spef -corner $corner $spef

# the model carries the clock's latency inside the block, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib

# insertion delays of the final database beside the model. the top's models at typical and fast gave clk a
# maximum clock tree path of 1.437 and 1.004 ns, the lanes' pin arrival, where the top's registers are clocked
# 3.18 ns after the port at typical (signoff-12)
report_clock_latency > $handoff/${level}_${corner}_latency.txt
