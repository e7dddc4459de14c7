# the clock trunk's narrowed paths are widened on the ECO's route where nothing but other signal nets' wires
# stands near them, and those nets are routed again around the held trunk. the final stage, which moves no
# wire, left 9 of signoff-15's 28 trunk nets narrow beside a signal or leaf clock wire. this runs after the
# ECO's own route: widened ahead of it, on signoff-15's route, the ECO's reroute of a marked net came back
# with its TopMetal1 spacing marker in three routes and the ECO was discarded (run trunk-3)
source flow/load.tcl
set ::clock_tree_built 1
set stage_name eco_trunk

set handle [open [report_file eco.rpt]]
set report [read $handle]
close $handle
if {$clock_ndr_width eq "" || [string match "*ECO discarded*" $report]} {
  file copy -force $out/eco_routed.odb $out/eco_trunk.odb
  exit 0
}

load_stage eco_routed
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
source flow/trunk_width.tcl
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  fail "the clock trunk's non-default rule is missing"
}

# a net on a port cannot be held while the router works, so the clock port's net is left to the final stage
set rule_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]
set trunk_nets [lmap name [clock_trunk_nets] {
  expr {$name in $rule_nets && [llength [[$block findNet $name] getBTerms]] == 0 ? $name : [continue]}
}]
lassign [trunk_wires $trunk_nets] decoded patches
set candidates [trunk_candidates $decoded $trunk_rule]
set conflicts [trunk_conflicts $candidates $patches]

# paths whose every neighbour is another signal net's wire
set widen {}
set neighbours {}
foreach candidate $candidates conflict $conflicts {
  set owners {}
  foreach entry $conflict {
    lassign $entry kind owner
    set net [$block findNet $owner]
    if {$kind ne "wire" || $owner eq [lindex $candidate 0] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      set owners {}
      break
    }
    lappend owners $owner
  }
  if {[llength $owners] > 0} {
    dict lappend widen [lindex $candidate 0] [lindex $candidate 1]
    lappend neighbours {*}$owners
  }
}
set neighbours [lsort -unique $neighbours]
set handle [open [report_file eco_trunk.rpt] w]
report_trunk_paths $handle $decoded $candidates $conflicts $widen
puts $handle "trunk paths widened: [llength [concat {*}[dict values $widen]]] of [llength $candidates], beside\
  [llength $neighbours] signal nets routed again: [join $neighbours]"
close $handle
if {[llength $neighbours] == 0} {
  file copy -force $out/eco_routed.odb $out/eco_trunk.odb
  exit 0
}

widen_trunk_paths $decoded $widen $trunk_rule
foreach name $neighbours {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    fail "$name has no routing guides to be routed again by"
  }
  odb::dbWire_destroy [$net getWire]
}
set held [hold_nets $rule_nets]
if {[catch {detailed_route {*}[route_args]} route_error]} {
  fail "the trunk's neighbours were not routed: $route_error"
}
set rounds 0
while {[router_markers] > 0 && $rounds < 2} {
  set nets [marker_nets]
  if {[llength $nets] == 0} break
  puts "routing again: [join [lmap net $nets {$net getName}]]"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {detailed_route {*}[route_args]} route_error]} {
    fail "the trunk's neighbours were not routed: $route_error"
  }
  incr rounds
}
release_nets $held

# a route with markers gives way to the ECO's own, without the widening
set handle [open [report_file eco_trunk.rpt] a]
puts $handle "router markers: [router_markers], after $rounds rounds of routing the marked nets again"
if {[router_markers] > 0} {
  puts $handle "widening discarded, the ECO's route stands"
  close $handle
  puts "FLOW WARNING: the trunk's neighbours left router markers, so the ECO's route stands without the widening"
  file copy -force $out/eco_routed.odb $out/eco_trunk.odb
  exit 0
}
close $handle
write_db $out/eco_trunk.odb
