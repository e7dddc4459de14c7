# ECO on the routed database: the last timing and clock slew misses are repaired on the extracted parasitics
# of the route, the changed nets alone are routed again, and the result is kept only when it routes as clean
# as the route did
source flow/load.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set stage_name eco
set block [ord::get_db_block]

# the incremental detailed router does not hold rerouted nets away from the wider wires of the nets with a
# non-default rule, the top's clock trunk: in signoff-8 the top's ECO routed to no marker by the router's own
# count, but sign-off found clock_trunk_1_net open and 109 spacing, short and area markers at trunk nets
# where the ECO's nets ran beside them (run record signoff-8). such nets are held while the changed nets are
# routed (hold_nets in flow/load.tcl): their shapes become obstructions and their wires are given back
# unchanged. a net of the rule that the repair touches cannot be held, and the ECO is then discarded
set rule_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]

# at a level with hardened blocks, a chain's scan input reaches the level's first scan flop with a hold
# budget that counts from the mean clock arrival of the level's own registers. the chip's netlist, flat,
# takes that mean over the blocks' registers as well, which the lanes' earlier clock sets 0.17 ns earlier at
# slow, and the flat check read -0.068 ns of hold at slow on scan_in[22] where the level's own sign-off read
# +0.06 ns (signoff-11). the ECO holds the scan inputs' paths to this much more than its hold margin (ns), as
# a tightening of the repair alone: sign-off's constraints are unchanged
if {[info exists scan_input_hold_margin]} {
  set_min_delay $scan_input_hold_margin -from [get_ports scan_in*]
}

# a driver over the library's slew limit that has no stronger variant drives its net through this buffer
set eco_slew_buffer sg13g2_buf_4

# Metal5 over a macro is blocked beyond the strap nearest its pin edge while the changed nets are routed. the
# reroute of new hold cells below macro 4 climbed onto Metal5 between its straps and dropped jogs through the
# macro's supply pins (18 shorts in lane-36), where the whole route had laid no such wire
proc block_macro_metal5 {} {
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach inst [$::block getInsts] {
    if {![info exists ::macro_master] || [[$inst getMaster] getName] ne $::macro_master} continue
    set box [$inst getBBox]
    set mx [expr {[$inst getOrient] eq "MX"}]
    set nearest [expr {$mx ? [$box yMin] : [$box yMax]}]
    foreach net {VDD VSS} {
      foreach swire [[$::block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
          if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax] || [$shape xMin] > [$box xMax]} continue
          set nearest [expr {$mx ? max($nearest, [$shape yMax]) : min($nearest, [$shape yMin])}]
        }
      }
    }
    if {$mx} {
      odb::dbObstruction_create $::block $metal5 [$box xMin] [$box yMin] [$box xMax] $nearest
    } else {
      odb::dbObstruction_create $::block $metal5 [$box xMin] $nearest [$box xMax] [$box yMax]
    }
  }
}
block_macro_metal5

# the resizer estimates the nets that it changes from global routes, and the route's extracted parasitics,
# written by a session of their own since extraction drops the router's patches, stand for the rest
set block_masters [blocks_as_core_cells]
# the blocks are core cells until the detailed route, so a block is known by its master's list too
proc is_block {master} {
  return [expr {[$master isBlock] || [lsearch -exact $::block_masters $master] >= 0}]
}
close_macro_interiors
read_corner_spefs $out/route.spef

# the top's clock regions are set level at global route on estimated parasitics (flow/clock_regions.tcl),
# which read the spine from the port slower than the extraction does: in signoff-14 the regions fed through
# 11 to 17 spine buffers came 0.5 ns earlier once extracted than at the end of global route, the input
# stage's region, fed from the first spine buffer through its delay line, 0.08 ns earlier, and the route's
# later global routes had already moved them 0.5 ns apart, so the input stage's registers were clocked about
# 1 ns after the rest (port skew 0.993 ns, hold -0.408 ns at slow). so the regions are set level again here,
# on the route's extraction, before the repair: each region whose mean comes later than the earliest
# region's gives up the delay cells nearest its root, as many as bring its mean nearest the earliest mean.
# only cells are removed, so the new connections are short: the root's input takes the net that fed the
# first removed cell, and that net alone is routed again. the global routes are made after the edit, since
# timing global routes after a net is destroyed crashes this OpenROAD
if {[info exists clock_region_size]} {
  source flow/clock_regions.tcl
  find_clock_regions
  set clock_region_rerouted [align_clock_regions_routed [report_file eco_clock_regions.txt]]
}
global_route -congestion_iterations $congestion_iterations -allow_congestion

proc slack_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list [expr {[sta::worst_slack_scene $slow max] * 1e9}] [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e9}]]
}
proc slack_line {label figures} {
  return [format "%s: setup at slow %.3f ns, hold at fast %.3f ns, hold at slow %.3f ns" $label {*}$figures]
}

# clock sinks over the slew target get a leaf buffer of their own beside them. the tree builder leaves some
# sinks on a branch net, beside the buffers of the next level, where they see the branch's slew after a long
# wire; at the top, the tree's repeaters and the clock gates' inputs also drive sinks over long wires
# (cand_tvalid 282 ps at typical in signoff-8, on a repeater's net). a leaf buffer restores the slew
proc slow_clock_sinks {} {
  set sinks {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[get_property [get_pins [$iterm getName]] slew_max_rise] > $::clock_slew_target} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# cells and connections before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

set before [slack_figures]
puts [slack_line routed $before]
set sinks [slow_clock_sinks]

remove_fillers
global_route -start_incremental -allow_congestion
set index 0
foreach iterm $sinks {
  set location [[$iterm getInst] getLocation]
  insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins [$iterm getName]] \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  incr index
}

# a weak buffer on a long wire to a macro's input read 0.605 ns of slew at slow once extracted and given its
# diode, against the macro pin's 0.595 ns (lane-43). such drivers are sized up before the hold repair
set macro_input_slew_target 0.5
set macro_drivers 0
if {[info exists macro_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[get_property [get_pins [$iterm getName]] slew_max_rise] <= $macro_input_slew_target} continue
      foreach driver [$net getITerms] {
        set cell [[$driver getInst] getMaster]
        if {[$driver isOutputSignal] && [regexp {^sg13g2_buf_[12]$} [$cell getName]]} {
          replace_cell [[$driver getInst] getName] sg13g2_buf_4
          incr macro_drivers
        }
      }
    }
  }
}
puts "macro input drivers sized up: $macro_drivers"

# a single-drive cell over its load limit on the extracted wires, such as a port register on a long output
# wire (353.9 fF against 300 fF in signoff-6), is sized up to the next drive of its function. the library
# gives every single-drive output 300 fF, the flow's own limit on every driver, so the report's violators
# of single drive are those that break the library's limit
proc drive_variant {cell} {
  if {![regexp {^(.*_)([0-9]+)$} $cell - stem drive] || $drive != 1} {
    return ""
  }
  for {set next [expr {$drive * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
    set name $stem$next
    if {$name ni $::dont_use && [get_lib_cells -quiet */$name] ne ""} {
      return $name
    }
  }
  return ""
}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violations [sta::redirect_string_end]
set loaded_drivers 0
foreach {- name} [regexp -all -inline -line {^(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violations] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set variant [drive_variant [[$inst getMaster] getName]]
  if {$variant ne ""} {
    replace_cell $name $variant
    incr loaded_drivers
  }
}
puts "drivers over their load limit sized up: $loaded_drivers"

# a driver over the library's slew limit on the extracted wires (an o21ai_1 on 625 um to a register read
# 2.682 ns against 2.507 ns in signoff-8) is sized up, or given a buffer beside it that drives its net. the
# flow's own tighter slew limit is lifted for this report, so that only the library's limit counts
if {$max_transition ne ""} {
  set_max_transition 1000 [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set violations [sta::redirect_string_end]
if {$max_transition ne ""} {
  set_max_transition $max_transition [current_design]
}
set slew_drivers 0
foreach {- name pin} [regexp -all -inline -line {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violations] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_block [$inst getMaster]]} continue
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
  set variant [drive_variant [[$inst getMaster] getName]]
  if {$variant ne ""} {
    replace_cell $name $variant
  } else {
    set location [$inst getLocation]
    insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets [[$iterm getNet] getName]] \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name eco_slewbuf_$slew_drivers -net_name eco_slewnet_$slew_drivers
  }
  incr slew_drivers
}
puts "drivers over the library's slew limit repaired: $slew_drivers"

# setup is mended by sizing alone, since buffering and buffer removal need estimated parasitics, which the
# extracted ones replace here. electrical repair is left out for the same reason: on the whole run's lane it
# drove five macro pins from one new buf_1 that it had judged on estimated wires (1.556 ns of slew, signoff-5)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning

# hold also on the paths that only test mode selects, such as the read registers' capture of the bypass word
# in shift mode (-0.019 ns in lane-43), which the flow's constant test_mode leaves untimed
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports test_mode]

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# nets whose cells changed, moved or came and went are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set changed [expr {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# the nets that the route's markers name are routed again too: the diode round of signoff-12's top left
# one Metal4 spacing marker between two signal nets in its last iteration
foreach net [marker_nets route] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
restore_blocks $block_masters
filler_placement $fill_cells
global_connect
# the router refuses guides that the incremental global route left congested (DRT-0352), and the ECO is
# then discarded like one that routes less cleanly. the diode rounds follow in a session of their own, since
# in this one the diodes' incremental routes are flagged as congested and the router stops on them
set handle [open [report_file eco.rpt] w]
puts $handle [slack_line "routed, extracted" $before]
puts $handle "clock sinks given a leaf buffer: [llength $sinks]"
puts $handle "cells added: $added, resized: $resized, nets routed again: $rerouted"
if {[info exists clock_region_rerouted]} {
  puts $handle "clock regions set level on the extraction: $clock_region_removed delay cells removed,\
    [llength $clock_region_rerouted] root nets routed again"
}
# the nets of the rule are held only where the repair left them as they were
set unchanged 1
foreach name $rule_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || ![dict exists $connections $name]
      || [dict get $connections $name] ne [net_pins $net]} {
    set unchanged 0
  }
}
close $handle
if {!$unchanged} {
  discard_eco "the repair changed a net with a non-default rule, which cannot be held" eco_routed
}
set held [hold_nets $rule_nets]
if {[catch {detailed_route {*}[route_args]} route_error]} {
  discard_eco "the ECO's detailed routing stopped: $route_error" eco_routed
}
# markers that the router leaves are routed again as in the route stage: the nets that they name lose their
# wires and are routed again, at most twice. the diode rounds run only on a route without markers, and in
# signoff-14 one Metal2 short between two signal nets beside the input stage left the ECO's 13 antenna nets
# unrepaired, so the ECO was discarded
set marker_rounds 0
while {[router_markers] > 0 && $marker_rounds < 2} {
  set nets [marker_nets]
  if {[llength $nets] == 0} break
  puts "routing again: [join [lmap net $nets {$net getName}]]"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {detailed_route {*}[route_args]} route_error]} {
    discard_eco "the ECO's detailed routing stopped: $route_error" eco_routed
  }
  incr marker_rounds
}
set handle [open [report_file eco.rpt] a]
puts $handle "router markers after the ECO's route: [router_markers], after $marker_rounds rounds of routing the marked nets again"
close $handle
release_nets $held
write_db $out/eco_routed.odb
