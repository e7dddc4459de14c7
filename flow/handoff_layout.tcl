set level $::env(LEVEL)
set out $::env(OUT)
set handoff $::env(HANDOFF)

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# the scan-inserted netlist comes from the database after global placement, where the scan flops are
# swapped in and the chains stitched, before the clock tree and repair add their buffers
set stage [expr {[info exists ::env(SCAN_INSERTED)] ? "gpl" : "final"}]
read_db $out/$stage.odb
if {[ord::get_db_block] eq "NULL"} {
  fail "$out/$stage.odb holds no design"
}
if {$stage eq "gpl"} {
  write_verilog $handoff/${level}_scan_inserted.v
  exit
}

write_verilog $handoff/$level.v
write_verilog -include_pwr_gnd $handoff/${level}_pg.v
write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

# the lane's abstract is the one that the top was built with: its TopMetal1 shapes are only its supply
# straps, which are pins, so the TopMetal1 blockage goes and the top keeps its upright routes over the lanes
if {$level eq "mrm_lane"} {
  set def [open $out/final.def]
  set text [read $def]
  close $def
  set signals [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  if {[string length $signals] < 10 || [string first TopMetal1 $signals] >= 0} {
    fail "the lane's signal nets are missing or use TopMetal1"
  }
  set lef [open $handoff/$level.lef]
  set text [read $lef]
  close $lef
  if {[regsub {(\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+)(  END\n)} $text "\n\\3" text] != 1} {
    fail "the abstract has no TopMetal1 blockage to drop"
  }
  set lef [open $handoff/$level.lef w]
  puts -nonewline $lef $text
  close $lef
}
