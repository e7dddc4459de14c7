# die for the target utilization at the aspect ratio
set core_area [expr {($cell_area * (1.0 + $cell_allowance) + $macro_area) / $utilization}]

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set b [expr {$aspect_ratio * 2 * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
set core_width [expr {round(($aspect_ratio * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core

make_level_tracks

# macro stack on the west edge, north to south
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  $inst getName
}]]
if {[llength $macros] != [llength $macro_orientations]} {
  fail "expected [llength $macro_orientations] macros, found [llength $macros]"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
lassign $core core_left core_bottom core_right core_top

# channels lie below macros 0, 2 and 4, each with its share of the free height
set free [expr {$core_height - [llength $macros] * $macro_height}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channels {}
foreach weight $channel_weights {
  lappend channels [expr {floor($free * $weight / $weight_sum / $row_height) * $row_height}]
}

# each pin edge lies just inside a global routing tile whose rest is channel, so the router sees the
# pins' tile as open. a tile that is mostly macro has almost no capacity on the lower layers
set tile [expr {$routing_tile_pitches * $site_width}]
set top $core_top
set bottoms {}
foreach name $macros orientation $macro_orientations index {0 1 2 3 4} {
  if {$orientation eq "MX"} {
    set top [expr {$top - fmod($top - $pin_edge_inset + $tile, $tile)}]
    set bottom [expr {$top - $macro_height}]
  } else {
    set bottom [expr {$top - $macro_height}]
    set bottom [expr {$bottom - fmod($bottom + $pin_edge_inset, $tile)}]
  }
  set bottom [expr {round($bottom * $dbu) / double($dbu)}]
  place_macro -macro_name $name -location [list $core_left $bottom] -orientation $orientation
  if {$bottom < $core_bottom} {
    fail "macro $name does not fit in the core"
  }
  lappend bottoms $bottom
  set top $bottom
  if {$index % 2 == 0} {
    set top [expr {$bottom - [lindex $channels [expr {$index / 2}]]}]
  }
}
set stack_right [expr {$core_left + $macro_width}]

# each lane_port is fenced into the half channel that its macro's pins face
set pin_regions {}
foreach {upper lower region} {0 1 channel_a 2 3 channel_b 4 {} channel_c} {
  set channel_top [lindex $bottoms $upper]
  if {$lower eq ""} {
    set channel_bottom $core_bottom
  } else {
    set channel_bottom [expr {[lindex $bottoms $lower] + $macro_height}]
  }
  dict set pin_regions $region [list [expr {$channel_bottom + $macro_halo}] [expr {$channel_top - $macro_halo}]]

  set middle [expr {$lower eq "" ? $channel_bottom : ($channel_bottom + $channel_top) / 2}]
  foreach index [list $upper $lower] low [list $middle $channel_bottom] high [list $channel_top $middle] {
    if {$index eq ""} continue
    set port [string range [lindex $macros $index] 0 [string first $port_macro_path [lindex $macros $index]]-1]
    set fence [odb::dbRegion_create $block $port]
    odb::dbBox_create $fence [expr {round($core_left * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($stack_right * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $fence $port]
    foreach inst [$block getInsts] {
      if {[string first "$port." [$inst getName]] != 0 || [[$inst getMaster] isBlock]} continue
      # synthesis names a register that it shares between the ports after one of them, so it stays out
      set shared 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > $shared_register_fanout} {
          set shared 1
        }
      }
      if {!$shared} {
        $group addInst $inst
      }
    }
  }
}

# logic of a port that synthesis named after other modules joins the port's fence, so that only the port's
# pixels leave the channel. a combinational cell joins when every input comes from the port, such as the pixel
# select behind the hold registers, and nets that reach every port (the pixel select, the BIST pattern) do not
# count. a cell of any kind joins when every load is in the port, such as the word assembly of its reference
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

set added 1
while {$added > 0} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock]} continue

    set sources {}
    set sinks {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]] > 0} {
          lappend sinks ""
        }
        foreach load [net_loads $net] {
          lappend sinks [group_name [$load getInst]]
        }
      } elseif {[$iterm isInputSignal] && [llength [net_loads $net]] <= $broadcast_fanout} {
        if {[llength [$net getBTerms]] > 0} {
          lappend sources ""
        }
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            lappend sources [group_name [$source getInst]]
          }
        }
      }
    }

    set sources [lsort -unique $sources]
    set sinks [lsort -unique $sinks]
    set group ""
    if {![$master isSequential] && [llength $sources] == 1} {
      set group [lindex $sources 0]
    }
    if {$group eq "" && [llength $sinks] == 1} {
      set group [lindex $sinks 0]
    }
    if {$group ne ""} {
      [$block findGroup $group] addInst $inst
      incr added
    }
  }
}

foreach group [$block getGroups] {
  set area 0
  foreach inst [$group getInsts] {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  puts [format "fence %s: %d cells, %.0f um2 in %.0f um2" [$group getName] [llength [$group getInsts]] \
    [expr {$area / $dbu / $dbu}] [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]]
}

# the south pins lie east of the stack, the controls beside it and the data further east. under the stack
# the controls entered channel C and overflowed its east mouth (31 at global route, run lane-25); east of
# it the same netlist routed with overflow 0 (run lane-28)
set pin_split [expr {($stack_right + $core_right) / 2.0}]
dict set pin_regions south_control [list $stack_right $pin_split]
dict set pin_regions south_data [list $pin_split $core_right]
