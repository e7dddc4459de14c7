set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl
load_stage final
set_propagated_clock [all_clocks]

# the final stage's extraction, at this corner's factor. extraction alone does not annotate the timer, so
# a model written after it alone leaves out the wires
read_corner_spefs $out/final.spef

# the model carries the clock's latency inside the lane, not the source's
set_clock_latency -source 0 [all_clocks]
file mkdir $out/views
write_timing_model -library_name mrm_lane_$corner -cell_name mrm_lane $out/views/mrm_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/mrm_lane.lef

  # the lane's only TopMetal1 shapes are its supply straps, which the abstract has as pins, so its blockage
  # on TopMetal1 is dropped and the top can route upright between the straps. any other shape stops the view
  set def [open $out/final.def]
  set text [read $def]
  close $def
  set signals [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  if {[string length $signals] < 10 || [string first TopMetal1 $signals] >= 0} {
    fail "the lane's signal nets are missing or use TopMetal1"
  }
  set lef [open $out/views/mrm_lane.lef]
  set text [read $lef]
  close $lef
  set count [regsub {(\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+)(  END\n)} $text "\n\\3" text]
  if {$count != 1} {
    fail "the abstract has no TopMetal1 blockage to drop"
  }
  set lef [open $out/views/mrm_lane.lef w]
  puts -nonewline $lef $text
  close $lef
}
