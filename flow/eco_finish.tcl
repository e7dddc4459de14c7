source flow/load.tcl
set ::clock_tree_built 1
set stage_name eco

set handle [open [report_file eco.rpt]]
set report [read $handle]
close $handle
# an ECO discarded in its routing session is discarded here too, with the routed database as the stage's
if {[string match "*ECO discarded*" $report]} {
  file copy -force $out/route.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
  exit 0
}

load_stage eco_trunk
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# diode rounds. a reroute that leaves a net broken (DRT-0206 on a trunk net of the top in signoff-7) makes
# the ECO's layout unusable, so the route stands
# the nets with a non-default rule are held through the diode rounds too, as in the ECO's route
set held [hold_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]]
if {[catch {repair_antenna_rounds} rounds]} {
  discard_eco "the ECO's diode round failed: $rounds" eco
}
release_nets $held
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach blockage [$block getObstructions] {
  if {[[$blockage getBBox] getTechLayer] eq $metal5} {
    odb::dbObstruction_destroy $blockage
  }
}

set markers [router_markers]
set antenna_nets [check_antennas -report_file [report_file eco_antennas.txt]]
set handle [open [report_file route.rpt]]
set text [read $handle]
close $handle
if {![regexp {router markers: (\d+)} $text match routed_markers] ||
    ![regexp {nets breaking the antenna rules: (\d+)} $text match routed_antenna_nets]} {
  fail "[report_file route.rpt] gives no router markers or antenna nets"
}

# the result is kept only where its routing is as clean as the route's, since the router mends the nets
# that it changed less readily than a whole layout
set handle [open [report_file eco.rpt] a]
puts $handle "router markers: $markers, against $routed_markers after routing"
puts $handle "nets breaking the antenna rules: $antenna_nets, against $routed_antenna_nets after routing, after $rounds rounds of repair"
if {$markers > $routed_markers || $antenna_nets > $routed_antenna_nets} {
  close $handle
  discard_eco "the ECO's routing is less clean than the route's" eco
}
puts $handle "ECO kept"
close $handle
write_db $out/eco.odb
