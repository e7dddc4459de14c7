source flow/load.tcl
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
global_connect

# clock trunk at the rule's width up to its pins
# the router narrows a wire of a non-default rule to the default width where it reaches a pin (auto taper, set
# in this release with no command to turn it off). each narrowed path of the trunk is given the rule again
# where its wide shape keeps the wide-metal spacing to every shape of another net, cell or block on its layer
if {$clock_ndr_width ne ""} {
  set block [ord::get_db_block]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    fail "the clock trunk's non-default rule is missing"
  }
  set trunk_nets [clock_trunk_nets]

  # the decoder cannot give a wire's patches in Tcl, so they are read from a DEF of this session
  set scratch $out/trunk_patches.def
  write_def $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  file delete $scratch
  set text [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  set patches {}
  set net_patches {}
  foreach entry [lrange [split [string map [list "\n    - " \x01] $text] \x01] 1 end] {
    if {[string first RECT $entry] < 0} continue
    set name [lindex [split $entry] 0]
    set found [regexp -all -inline {NEW (\S+) (?:TAPER )?\( (\d+) (\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry]
    if {[llength $found] != 8 * [regexp -all {RECT} $entry]} {
      fail "a patch of net $name in the DEF is not parsed"
    }
    foreach {- layer x y x1 y1 x2 y2} $found {
      lappend patches [list [string map {\\ {}} $name] $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      dict lappend net_patches [string map {\\ {}} $name] [list $x1 $y1 $x2 $y2]
    }
  }
  unset text

  # the trunk's wires, item by item
  set decoded {}
  foreach name $trunk_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      fail "the trunk net $name has no wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set rects [expr {[dict exists $net_patches $name] ? [dict get $net_patches $name] : {}}]
    while {[set op [$decoder next]] != 12} {
      switch $op {
        0 {lappend items [list path [$decoder getLayer] [$decoder getWireType] NULL]}
        4 {lappend items [concat point [$decoder getPoint]]}
        5 {lappend items [concat point [$decoder getPoint_ext]]}
        6 {lappend items [list via [$decoder getVia]]}
        7 {lappend items [list tech_via [$decoder getTechVia]]}
        8 {
          if {[llength $rects] == 0} {
            fail "the wire of $name has more patches than its DEF"
          }
          lappend items [concat rect [lindex $rects 0]]
          set rects [lrange $rects 1 end]
        }
        9 {lappend items [list iterm [$decoder getITerm]]}
        10 {lappend items [list bterm [$decoder getBTerm]]}
        11 {
          set index [lsearch -index 0 -all $items path]
          lset items [lindex $index end] 3 [$decoder getRule]
        }
        default {fail "the wire of $name holds an item ($op) that is not rewritten here"}
      }
    }
    if {[llength $rects] > 0} {
      fail "the wire of $name has fewer patches than its DEF"
    }
    dict set decoded $name $items
  }

  # narrowed paths: points only, on one routing layer of the rule, as wide rectangles
  set candidates {}
  foreach name $trunk_nets {
    set items [dict get $decoded $name]
    foreach start [lsearch -index 0 -all $items path] {
      lassign [lindex $items $start] - layer - layer_rule
      if {$layer_rule ne "NULL" || [$layer getRoutingLevel] < 2} continue
      set width [[$trunk_rule getLayerRule $layer] getWidth]
      set half [expr {$width / 2}]
      set points {}
      set index [expr {$start + 1}]
      while {$index < [llength $items] && [lindex $items $index 0] in {point rect}} {
        if {[lindex $items $index 0] eq "point"} {
          lappend points [lrange [lindex $items $index] 1 end]
        }
        incr index
      }
      if {[llength $points] < 2 || ($index < [llength $items] && [lindex $items $index 0] ne "path")} continue
      set shapes {}
      foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set extension1 [expr {[llength $from] > 2 ? [lindex $from 2] : $half}]
        set extension2 [expr {[llength $to] > 2 ? [lindex $to 2] : $half}]
        if {$x1 > $x2 || $y1 > $y2} {
          lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
        }
        if {$y1 == $y2} {
          lappend shapes [list [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]]
        } else {
          lappend shapes [list [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]
        }
      }
      set spacing [$layer findV55Spacing $width [expr {100 * [$block getDbUnitsPerMicron]}]]
      lappend candidates [list $name $start $layer $spacing $shapes]
    }
  }

  # every shape of another net, cell or block near the candidates, in bins
  set bin_size 20000
  set bins {}
  foreach candidate $candidates index [lsearch -all $candidates *] {
    lassign $candidate - - layer spacing shapes
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      for {set bx [expr {($x1 - $spacing) / $bin_size}]} {$bx <= ($x2 + $spacing) / $bin_size} {incr bx} {
        for {set by [expr {($y1 - $spacing) / $bin_size}]} {$by <= ($y2 + $spacing) / $bin_size} {incr by} {
          dict lappend bins "[$layer getName] $bx $by" $index
        }
      }
    }
  }
  set conflicts [lrepeat [llength $candidates] {}]
  proc trunk_conflict {layer owner x1 y1 x2 y2} {
    upvar bins bins bin_size bin_size candidates candidates conflicts conflicts
    set hits {}
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
      for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
        if {[dict exists $bins "$layer $bx $by"]} {
          lappend hits {*}[dict get $bins "$layer $bx $by"]
        }
      }
    }
    foreach index [lsort -unique -integer $hits] {
      lassign [lindex $candidates $index] name - - spacing shapes
      foreach shape $shapes {
        lassign $shape cx1 cy1 cx2 cy2
        # a shape of the same net that the wide one does not touch makes a notch (run trunk-1)
        if {$name eq $owner && $x1 <= $cx2 && $x2 >= $cx1 && $y1 <= $cy2 && $y2 >= $cy1} continue
        if {$x1 < $cx2 + $spacing && $x2 > $cx1 - $spacing && $y1 < $cy2 + $spacing && $y2 > $cy1 - $spacing} {
          if {[llength [lindex $conflicts $index]] == 0} {
            lset conflicts $index [list $owner $layer [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
          }
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$box getTechLayer]]
          }
          foreach layer $layers {
            trunk_conflict [$layer getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        lassign $shape layer x1 y1 x2 y2
        trunk_conflict [$layer getName] $name $x1 $y1 $x2 $y2
      }
    }
  }
  foreach patch $patches {
    lassign $patch name layer x1 y1 x2 y2
    trunk_conflict $layer $name $x1 $y1 $x2 $y2
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    trunk_conflict [[$box getTechLayer] getName] obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    # a block's abstract blocks its whole area on the layers below its straps
    if {[$master isBlock]} {
      foreach layer {Metal2 Metal3 Metal4 Metal5} {
        trunk_conflict $layer [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      continue
    }
    set x [$box xMin]
    set y [$box yMin]
    set orient [$inst getOrient]
    set shapes {}
    foreach obstruction [$master getObstructions] {
      lappend shapes [list $obstruction [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
      set owner [expr {[$iterm getNet] eq "NULL" ? [$inst getName] : [[$iterm getNet] getName]}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend shapes [list $geometry $owner]
        }
      }
    }
    foreach entry $shapes {
      lassign $entry geometry owner
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < 2} continue
      set width [$master getWidth]
      set height [$master getHeight]
      switch $orient {
        R0 {set corners [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]}
        MX {set corners [list [$geometry xMin] [expr {$height - [$geometry yMax]}] [$geometry xMax] [expr {$height - [$geometry yMin]}]]}
        MY {set corners [list [expr {$width - [$geometry xMax]}] [$geometry yMin] [expr {$width - [$geometry xMin]}] [$geometry yMax]]}
        R180 {set corners [list [expr {$width - [$geometry xMax]}] [expr {$height - [$geometry yMax]}] [expr {$width - [$geometry xMin]}] [expr {$height - [$geometry yMin]}]]}
        default {fail "[$inst getName] has orientation $orient"}
      }
      lassign $corners x1 y1 x2 y2
      trunk_conflict [$layer getName] $owner [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
  }

  # two widened paths of different nets
  foreach candidate $candidates {
    lassign $candidate name - layer
    foreach shape [lindex $candidate 4] {
      trunk_conflict [$layer getName] $name {*}$shape
    }
  }

  # the wires again, widened where nothing is near
  set widen {}
  set report [open [report_file final_trunk.rpt] w]
  foreach candidate $candidates conflict $conflicts {
    lassign $candidate name start layer
    if {[llength $conflict] == 0} {
      dict lappend widen $name $start
      puts $report "widened: $name, [$layer getName] path from [lrange [lindex [dict get $decoded $name] $start+1] 1 2]"
    } else {
      lassign $conflict owner - x y
      puts $report "left narrow: $name, [$layer getName] path from [lrange [lindex [dict get $decoded $name] $start+1] 1 2], near $owner at ($x, $y) um"
    }
  }
  foreach name [dict keys $widen] {
    set net [$block findNet $name]
    set before [wire_shapes [$net getWire]]
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $trunk_rule
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    set items [dict get $decoded $name]
    foreach item $items index [lsearch -all $items *] {
      switch [lindex $item 0] {
        path {
          lassign $item - layer type layer_rule
          if {$index in [dict get $widen $name]} {
            set layer_rule [$trunk_rule getLayerRule $layer]
          }
          if {$layer_rule eq "NULL"} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $layer_rule
          }
        }
        point {$encoder addPoint {*}[lrange $item 1 end]}
        via {$encoder addVia [lindex $item 1]}
        tech_via {$encoder addTechVia [lindex $item 1]}
        rect {$encoder addRect {*}[lrange $item 1 end]}
        iterm {$encoder addITerm [lindex $item 1]}
        bterm {$encoder addBTerm [lindex $item 1]}
      }
    }
    $encoder end
    set after [wire_shapes [$net getWire]]
    if {[llength $after] != [llength $before]} {
      fail "$name has [llength $after] shapes after widening against [llength $before]"
    }
    foreach old $before new $after {
      lassign $old layer x1 y1 x2 y2
      lassign $new new_layer nx1 ny1 nx2 ny2
      if {$new_layer ne $layer || $nx1 > $x1 || $ny1 > $y1 || $nx2 < $x2 || $ny2 < $y2} {
        fail "a shape of $name on [$layer getName] at ($x1, $y1) did not keep its place in the widening"
      }
    }
  }
  puts $report "trunk paths widened: [llength [concat {*}[dict values $widen]]] of [llength $candidates]"
  close $report
  puts "trunk paths widened: [llength [concat {*}[dict values $widen]]] of [llength $candidates]"
}

# database and DEF before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# extraction alone does not annotate the timer, whose report would then leave out the wires
read_corner_spefs $out/final.spef

set handle [open [report_file final.rpt] w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "setup at %s: wns %.3f ns, tns %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
  puts $handle [format "hold at %s: wns %.3f ns, tns %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $handle
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > [report_file final_paths.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 >> [report_file final_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_electrical.txt]
