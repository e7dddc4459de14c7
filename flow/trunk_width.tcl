# the router narrows a wire of a non-default rule to the default width where it reaches a pin (auto taper, set
# in this release with no command to turn it off). these procedures find each narrowed path of the clock
# trunk, what stands within the wide-metal spacing of its wide shape, and write the path at the rule's width

# the trunk's wires, item by item, and every router patch of the block. the decoder cannot give a wire's
# patches in Tcl, so they are read from a DEF of this session
proc trunk_wires {trunk_nets} {
  set block [ord::get_db_block]
  set scratch $::out/trunk_patches.def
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
      lappend patches [list $name $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      dict lappend net_patches [string map {\\ {}} $name] [list $x1 $y1 $x2 $y2]
    }
  }
  unset text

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
  return [list $decoded $patches]
}

# narrowed paths: points only, on one routing layer of the rule, as wide rectangles. with wide set, the paths
# of the same kind that the router laid at the rule's width
proc trunk_candidates {decoded rule {wide 0}} {
  set block [ord::get_db_block]
  set candidates {}
  dict for {name items} $decoded {
    foreach start [lsearch -index 0 -all $items path] {
      lassign [lindex $items $start] - layer - layer_rule
      if {($layer_rule ne "NULL") != $wide || [$layer getRoutingLevel] < 2} continue
      set width [[$rule getLayerRule $layer] getWidth]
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
  return $candidates
}

# every shape within the spacing of a candidate's wide shapes, as {kind owner x y} for each candidate. the
# kinds are wire (a routed wire or patch of a net), supply, obstruction, block (a hardened block's area), pin
# (a cell's pin or obstruction, owned by the pin's net) and trunk (another candidate)
proc trunk_conflict {layer kind owner x1 y1 x2 y2} {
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
        set entry [list $kind $owner [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
        if {[lsearch -exact [lindex $conflicts $index] $entry] < 0} {
          lset conflicts $index end+1 $entry
        }
      }
    }
  }
}

# blocks are known by their masters, or by the list given while they route as core cells
proc trunk_conflicts {candidates patches {block_masters {}}} {
  set block [ord::get_db_block]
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
            trunk_conflict [$layer getName] supply $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        lassign $shape layer x1 y1 x2 y2
        trunk_conflict [$layer getName] wire $name $x1 $y1 $x2 $y2
      }
    }
  }
  foreach patch $patches {
    lassign $patch name layer x1 y1 x2 y2
    trunk_conflict $layer wire $name $x1 $y1 $x2 $y2
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    trunk_conflict [[$box getTechLayer] getName] obstruction obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    # a block's abstract blocks its whole area on the layers below its straps
    if {[$master isBlock] || [lsearch -exact $block_masters $master] >= 0} {
      foreach layer {Metal2 Metal3 Metal4 Metal5} {
        trunk_conflict $layer block [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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
      trunk_conflict [$layer getName] pin $owner [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
  }

  # two widened paths of different nets
  foreach candidate $candidates {
    lassign $candidate name - layer
    foreach shape [lindex $candidate 4] {
      trunk_conflict [$layer getName] trunk $name {*}$shape
    }
  }
  return $conflicts
}

# the wires written again item by item, the listed paths of each net at the rule's width, or at the default
# width where the rule is NULL. every shape must keep its place, or that of the shapes given for the net, and
# cover it when widened or lie within it when narrowed
proc widen_trunk_paths {decoded widen rule {shapes {}}} {
  set block [ord::get_db_block]
  foreach name [dict keys $widen] {
    set net [$block findNet $name]
    set before [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : [wire_shapes [$net getWire]]}]
    if {$rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    set items [dict get $decoded $name]
    foreach item $items index [lsearch -all $items *] {
      switch [lindex $item 0] {
        path {
          lassign $item - layer type layer_rule
          if {$index in [dict get $widen $name]} {
            set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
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
      if {$new_layer ne $layer || ($rule ne "NULL" && ($nx1 > $x1 || $ny1 > $y1 || $nx2 < $x2 || $ny2 < $y2))
          || ($rule eq "NULL" && ($nx1 < $x1 || $ny1 < $y1 || $nx2 > $x2 || $ny2 > $y2))} {
        fail "a shape of $name on [$layer getName] at ($x1, $y1) did not keep its place in the widening"
      }
    }
  }
}

# one line for each candidate, widened or with what stands near it
proc report_trunk_paths {handle decoded candidates conflicts widen} {
  foreach candidate $candidates conflict $conflicts {
    lassign $candidate name start layer
    set from [lrange [lindex [dict get $decoded $name] $start+1] 1 2]
    if {[dict exists $widen $name] && $start in [dict get $widen $name]} {
      puts $handle "widened: $name, [$layer getName] path from $from"
    } else {
      set near [lmap entry $conflict {
        lassign $entry kind owner x y
        string cat "$kind $owner at ($x, $y) um"
      }]
      puts $handle "left narrow: $name, [$layer getName] path from $from, near [join $near {; }]"
    }
  }
}
