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

set narrow_shapes {}
foreach name [dict keys $widen] {
  dict set narrow_shapes $name [wire_shapes [[$block findNet $name] getWire]]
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

# the router keeps a held shape's wires at the layer's least spacing, whatever the shape's width: a rerouted
# net ran 0.235 um beside a widened Metal2 path (M2.e, 0.24 um, run signoff-16a), and giving the obstruction
# its width (setEffectiveWidth) left it there. each widened shape is therefore held by one more obstruction,
# larger by the difference between the wide and the least spacing. within the wide spacing of a widened
# shape lie only the wires that are routed again
set margins {}
foreach candidate $candidates {
  lassign $candidate name start layer spacing shapes
  if {![dict exists $widen $name] || $start ni [dict get $widen $name]} continue
  set bloat [expr {$spacing - [$layer getSpacing]}]
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    lappend margins [odb::dbObstruction_create $block $layer [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] \
      [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
  }
}
puts "widened shapes given a spacing margin: [llength $margins]"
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
foreach obstruction $margins {
  odb::dbObstruction_destroy $obstruction
}
release_nets $held

# every widened path is read again against the wires as routed, and one that a rerouted net came too near
# takes the default width again
lassign [trunk_wires [dict keys $widen]] - routed_patches
set widened [lmap candidate $candidates {
  lassign $candidate name start
  expr {[dict exists $widen $name] && $start in [dict get $widen $name] ? $candidate : [continue]}
}]
set narrowed {}
set narrowed_nets {}
foreach candidate $widened conflict [trunk_conflicts $widened $routed_patches] {
  if {[llength $conflict] > 0} {
    lassign $candidate name start
    dict set widen $name [lsearch -all -inline -not -exact [dict get $widen $name] $start]
    lappend narrowed_nets $name
    lappend narrowed "$name at [lrange [lindex [dict get $decoded $name] $start+1] 1 2] beside [join $conflict {; }]"
  }
}
if {[llength $narrowed] > 0} {
  widen_trunk_paths $decoded [dict filter $widen script {name -} {expr {$name in $narrowed_nets}}] $trunk_rule $narrow_shapes
}

# a route with markers gives way to the ECO's own, without the widening
set handle [open [report_file eco_trunk.rpt] a]
puts $handle "router markers: [router_markers], after $rounds rounds of routing the marked nets again"
puts $handle "widened paths given the default width again after routing: [llength $narrowed]"
foreach line $narrowed {
  puts $handle "  $line"
}
if {[router_markers] > 0} {
  puts $handle "widening discarded, the ECO's route stands"
  close $handle
  puts "FLOW WARNING: the trunk's neighbours left router markers, so the ECO's route stands without the widening"
  file copy -force $out/eco_routed.odb $out/eco_trunk.odb
  exit 0
}
close $handle
write_db $out/eco_trunk.odb
