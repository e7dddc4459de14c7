source flow/load.tcl
load_stage place

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# tree
# the tree builder's own rule on the root nets can make repair_timing stop with ODB-0445, so it is left off
repair_clock_inverters

# lanes off the clock net
# the top's own tree is built without the lanes. with their clock pins on the net, the builder delays every
# branch of the top's tree, one by one, to match the lanes' largest insertion delay from their views
if {[info exists clock_trunk_buffer]} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend lanes $inst
      set clock_net [[$inst findITerm clk] getNet]
      [$inst findITerm clk] disconnect
    }
  }

  # the lanes' idle gate heads the trunk, so it leaves the port's net too
  set lane_gate NULL
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_gate_cells} {
      set lane_gate [$iterm getInst]
    }
  }
  if {$lane_gate ne "NULL"} {
    set lane_gate_net $clock_net
    set clock_net [[$lane_gate findITerm CLK] getNet]
    [$lane_gate findITerm CLK] disconnect
    if {[llength [$clock_net getBTerms]] == 0} {
      fail "the lanes' clock gate is not on the clock port's net"
    }
  }
}

# the top's own registers in regions under a spine from the port (flow/clock_regions.tcl)
set tree_nets {}
if {[info exists clock_region_size]} {
  source flow/clock_regions.tcl
  set_clock_wire_layers $clock_wire_layers
  # one string of names, since a list would brace the names that hold escaped brackets
  set tree_nets [list -clk_nets [join [lmap net [build_clock_regions $clock_net] {$net getName}] " "]]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none {*}$clock_tree_options \
  {*}$tree_nets

# delay lines and trunk
if {[info exists clock_trunk_buffer]} {
  source flow/clock_balance.tcl
  proc add_buffer {prefix cell net x y} {
    dict incr ::clock_cells $prefix
    set name ${prefix}_[dict get $::clock_cells $prefix]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    # a net named like its driver stops the netlist's reader in sign-off's gate-level runs
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst getFirstOutput] connect $output
    return $output
  }
  # straight runs through the points, with a buffer at each point and at most the trunk spacing apart
  proc add_wire {net points} {
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
      lassign $point x1 y1
      set count [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_spacing)))}]
      for {set i 1} {$i <= $count} {incr i} {
        set net [add_buffer clock_trunk $::clock_trunk_buffer $net \
          [expr {$x0 + ($x1 - $x0) * $i / double($count)}] [expr {$y0 + ($y1 - $y0) * $i / double($count)}]]
      }
      set x0 $x1
      set y0 $y1
    }
    return $net
  }
  set clock_cells {}
  set trunk_spacing [expr {$clock_trunk_spacing * [$block getDbUnitsPerMicron]}]
  lassign [[$clock_net get1stBTerm] getFirstPinLocation] - port_x port_y

  # core line, beside the port ahead of the roots of the top's own tree
  set roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set net $clock_net
  foreach cell $clock_core_delay {
    set net [add_buffer clock_core $cell $net $port_x $port_y]
  }
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $net
  }

  # channels between the lanes
  set die [$block getDieArea]
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  set south_edge [$die yMin]
  set north_edge [$die yMax]
  set rows {}
  foreach lane $lanes {
    set box [$lane getBBox]
    lassign [[$lane findITerm clk] getAvgXY] - pin_x pin_y
    dict lappend rows $pin_y [list [$lane findITerm clk] $pin_x]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
      set south_edge [expr {max($south_edge, [$box yMax])}]
    } else {
      set north_edge [expr {min($north_edge, [$box yMin])}]
    }
  }
  set channel_x [expr {($west_edge + $east_edge) / 2}]
  set channel_y [expr {($south_edge + $north_edge) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}[dict keys $rows]] + [tcl::mathfunc::max {*}[dict keys $rows]]) / 2}]

  # the trunk from the port along the horizontal channel to an H centred in the vertical channel. the H's
  # arms run in the horizontal channel to the north lanes' pins and in the south strip to the south lanes'
  # pins, so that the four paths have the same buffers and lengths within 90 um. the delay lines ahead of
  # the trunk and of the core's root are set once the tree is timed
  set trunk_net $clock_net
  if {$lane_gate ne "NULL"} {
    $lane_gate setLocation [expr {round($port_x)}] [expr {round($port_y)}]
    $lane_gate setPlacementStatus PLACED
    [$lane_gate findITerm CLK] connect $clock_net
    set trunk_net [add_buffer clock_trunk $clock_trunk_buffer $lane_gate_net $port_x $port_y]
  }
  set centre [add_wire $trunk_net [list [list $port_x $port_y] [list $port_x $channel_y] [list $channel_x $channel_y] \
    [list $channel_x $centre_y]]]
  dict for {pin_y row} $rows {
    set branch [add_wire $centre [list [list $channel_x $centre_y] [list $channel_x $pin_y]]]
    foreach pin $row {
      lassign $pin iterm pin_x
      $iterm connect [add_wire $branch [list [list $channel_x $pin_y] [list $pin_x $pin_y]]]
    }
  }
}

# the builder can leave a long wire on one buffer where sinks sit far from its grid, such as the top's
# input registers at the die's west edge, 1 mm from their buffer (478 ps of clock slew at typical, run
# signoff-2). such wires are split by buffers. in the lane, splitting at 300 um spread the ungated
# registers' clock over 0.85 ns instead of 0.30 ns, so it is left out there
if {$clock_max_wire_length ne ""} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
}
set tree_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# the builder puts a gated subtree's first buffer among its sinks, which can be hundreds of um from the gate.
# each gate with one load goes beside that buffer, so that a buffer of the parent tree drives the long wire
# and not the gate's weak output
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  lassign [[lindex $loads 0] getInst] load
  $inst setLocation {*}[$load getLocation]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "clock gates moved beside their subtree: $moved_gates"

# trunk at twice the default width, from the clock port to every hardened block's clock pin
if {$clock_ndr_width ne ""} {
  set widths {}
  set spacings {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    lappend widths [$layer getName] [expr {[$layer getWidth] * $clock_ndr_width / 1000.0}]
    lappend spacings [$layer getName] [expr {[$layer getSpacing] / 1000.0}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  set trunk_nets [trunk_nets_inside]
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  puts "clock trunk: [llength $trunk_nets] nets at $clock_ndr_width times the default width"
}

# port budgets count from the built tree once the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# the regions' and the port registers' clock set level on the placement's estimates, again on the global routes
if {[info exists clock_region_size]} {
  align_clock_regions -placement [report_file cts_clock_regions.txt]
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}

# the lanes' clock offset on the placement's estimates, set again on the global routes
if {[info exists clock_trunk_buffer]} {
  balance_lane_clock -placement [report_file cts_clock_balance.txt]
  prune_lane_clock
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}

set handle [open [report_file cts_before_repair.rpt] w]
puts $handle "before repair, setup at slow: [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]] ns"
puts $handle "before repair, hold at fast: [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]] ns"
close $handle
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > [report_file cts_paths_before_repair.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 >> [report_file cts_paths_before_repair.txt]

# setup at the slow corner, hold at both
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set setup_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name [report_file cts_violations.txt]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]

set handle [open [report_file cts.rpt] w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $handle [format "setup at slow: wns %.3f ns, tns %.3f ns" \
  [expr {[sta::worst_slack_scene $slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
puts $handle [format "hold at fast: wns %.3f ns, tns %.3f ns" \
  [expr {[sta::worst_slack_scene $fast min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
puts $handle [format "hold at slow: wns %.3f ns, tns %.3f ns" \
  [expr {[sta::worst_slack_scene $slow min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $slow min] * 1e9}]]
puts $handle "cells added: $tree_buffers by the tree, $setup_buffers by setup repair, $hold_buffers by hold repair"
puts $handle [format "%d cells, %.0f um2 of cells, %.0f um2 of macros, %.1f%% utilization" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $handle

file delete [report_file cts_clock.txt]
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 >> [report_file cts_clock.txt]
  report_clock_skew -setup -scenes $corner -digits 3 >> [report_file cts_clock.txt]
  report_clock_skew -hold -scenes $corner -digits 3 >> [report_file cts_clock.txt]
}
report_cts -out_file [report_file cts_tree.txt]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > [report_file cts_paths.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 >> [report_file cts_paths.txt]

write_db $out/cts.odb
