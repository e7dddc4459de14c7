# the scan-inserted netlist: the database after global placement, where the scan flops are swapped in and
# the chains stitched, before the clock tree and repair add their buffers
set level $::env(LEVEL)
set out $::env(OUT)
set handoff $::env(HANDOFF)

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

read_db $out/gpl.odb
if {[ord::get_db_block] eq "NULL"} {
  fail "$out/gpl.odb holds no design"
}
write_verilog $handoff/${level}_scan_inserted.v
