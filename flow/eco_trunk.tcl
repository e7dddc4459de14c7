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
# the trunk held, the nets without wires routed, and the nets that the router's markers name routed again, at
# most twice. the router keeps a held shape's wires at the layer's least spacing, whatever the shape's width:
# a rerouted net ran 0.235 um beside a widened Metal2 path (M2.e, 0.24 um, run signoff-16a), and giving the
# obstruction its width (setEffectiveWidth) left it there. so each listed wide shape is held by one more
# obstruction, larger by the difference between the wide and the least spacing
proc route_held {rule_nets wide_shapes} {
  set block [ord::get_db_block]
  set held [hold_nets $rule_nets]
  set margins {}
  foreach shape $wide_shapes {
    lassign $shape layer x1 y1 x2 y2 spacing
    set bloat [expr {$spacing - [$layer getSpacing]}]
    lappend margins [odb::dbObstruction_create $block $layer [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] \
      [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
  }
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
  return $rounds
}

# wide shapes of the trunk that a rerouted net comes nearer than the wide spacing, as {net shape}, each shape
# as {layer x1 y1 x2 y2 spacing trunk_net}
proc neighbour_conflicts {neighbours trunk_nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide {}
  foreach name $trunk_nets {
    foreach shape [wire_shapes [[$block findNet $name] getWire]] {
      lassign $shape layer x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      if {[$layer getRoutingLevel] < 2 || $width < 2 * [$layer getWidth]} continue
      lappend wide [list $layer $x1 $y1 $x2 $y2 [$layer findV55Spacing $width [expr {100 * $dbu}]] $name]
    }
  }
  set found {}
  foreach name $neighbours {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      fail "the rerouted net $name has no wire"
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      foreach trunk $wide {
        lassign $trunk trunk_layer tx1 ty1 tx2 ty2 spacing
        if {$trunk_layer eq $layer && $x1 < $tx2 + $spacing && $x2 > $tx1 - $spacing && $y1 < $ty2 + $spacing
            && $y2 > $ty1 - $spacing && [lsearch -exact $found [list $name $trunk]] < 0} {
          lappend found [list $name $trunk]
        }
      }
    }
  }
  return $found
}

set wide_shapes {}
foreach candidate $candidates {
  lassign $candidate name start layer spacing shapes
  if {![dict exists $widen $name] || $start ni [dict get $widen $name]} continue
  foreach shape $shapes {
    lappend wide_shapes [list $layer {*}$shape $spacing]
  }
}
set rounds [route_held $rule_nets $wide_shapes]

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

# a rerouted net that came too near a wide trunk path that the router laid at the rule's width gives that path
# the default width. routed once more, beside a larger obstruction, net5814 came back to 0.235 um from such a
# Metal2 path of clock_trunk_12_net, 0.205 um from the obstruction, with no router marker (run signoff-16c)
set near [neighbour_conflicts $neighbours $trunk_nets]
set laid_nets [lsort -unique [lmap entry $near {lindex $entry 1 6}]]
set laid {}
if {[llength $laid_nets] > 0} {
  lassign [trunk_wires $laid_nets] laid_decoded
  set laid_paths [trunk_candidates $laid_decoded $trunk_rule 1]
  foreach entry $near {
    lassign $entry neighbour shape
    lassign $shape layer x1 y1 x2 y2 - name
    foreach path $laid_paths {
      lassign $path path_name start path_layer - shapes
      if {$path_name eq $name && $path_layer eq $layer && [list $x1 $y1 $x2 $y2] in $shapes
          && !([dict exists $laid $name] && $start in [dict get $laid $name])} {
        dict lappend laid $name $start
        lappend narrowed "$name at [lrange [lindex [dict get $laid_decoded $name] $start+1] 1 2], laid wide by the\
          router, beside wire $neighbour"
      }
    }
  }
  widen_trunk_paths $laid_decoded $laid NULL
}

# a route with markers, or with a rerouted net still too near a wide trunk shape, gives way to the ECO's own,
# without the widening
set near [neighbour_conflicts $neighbours $trunk_nets]
set handle [open [report_file eco_trunk.rpt] a]
puts $handle "rerouted nets too near a wide trunk shape: [llength $near]"
foreach entry $near {
  lassign $entry name shape
  lassign $shape layer x1 y1
  puts $handle "  $name beside a [$layer getName] shape at ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}]) um"
}
puts $handle "router markers: [router_markers], after $rounds rounds of routing the marked nets again"
puts $handle "trunk paths given the default width after routing: [llength $narrowed]"
foreach line $narrowed {
  puts $handle "  $line"
}
if {[router_markers] > 0 || [llength $near] > 0} {
  puts $handle "widening discarded, the ECO's route stands"
  close $handle
  puts "FLOW WARNING: the trunk's neighbours left router markers or came too near, so the ECO's route stands without the widening"
  file copy -force $out/eco_routed.odb $out/eco_trunk.odb
  exit 0
}
close $handle
write_db $out/eco_trunk.odb
