# the ECO's alignment of the port registers' clock on the extracted route. sign-off holds each register on a
# port path within 500 ps of the mean clock arrival over all the clock's registers (the specification's
# targets, "with macros"). at the top, the input stage's reference registers sit below one clock gate in
# the west strip and arrive early, and the output registers at the south-east corner hang on the far end
# of the tree's longest wire and arrive late (signoff-8: 256 registers early by up to 0.089 ns, 9 late by
# up to 0.066 ns). early registers are delayed once at the root of their subtree, the clock gate above them,
# or at their leaf buffer where no gate is above them; late registers' leaf buffers are fed by a line of
# trunk buffers from an earlier point of their own path, never from above a clock gate, so that every
# register keeps its enable

set port_skew_limit 0.5
# registers are aligned this far inside the limit, for the change between these estimates and the
# extraction of the rerouted nets
set port_skew_margin 0.1
# a line to late leaves is set this far below the window's top, for its own wires, which these estimates
# leave out
set port_skew_line_room 0.2

# a clock sink's driver chain, from the sink's own net towards the root, through buffers and inverters,
# up to and including the first clock gate. each step is the driver's output iterm
proc clock_ancestors {iterm} {
  set steps {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $steps] < 40} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_block $master]} break
    lappend steps $driver
    if {[$master getName] in $::clock_gate_cells} break
    set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $steps
}

# the blocks route as core cells while the ECO runs, so a block is known by its master's list too
if {![info exists ::block_masters]} {
  set ::block_masters {}
}
if {[info procs is_block] eq ""} {
  proc is_block {master} {
    return [expr {[$master isBlock] || [lsearch -exact $::block_masters $master] >= 0}]
  }
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# the late arrival, which is the slow corner's; it carries the late derate, so the window is judged about 5%
# more strictly than sign-off, which takes the clock's own latency
proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# registers behind an odd number of inverters in the tree take the clock's falling edge, read the half
# period in their arrival, and are left out
proc rising_edge_register {iterm clock} {
  set inverters 0
  foreach step [clock_ancestors $iterm] {
    if {[string match *_inv_* [[[$step getInst] getMaster] getName]]} {
      incr inverters
    }
  }
  return [expr {$inverters % 2 == 0}]
}

# registers on port paths, by clock: data inputs and outputs, not the clock ports, the resets (timed by
# set_max_delay alone), the scan ports or the test mode. clock gates and hardened blocks are left out
proc port_registers {} {
  set skip {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    set name [get_full_name $port]
    if {$name in $skip || [regexp {^scan_|^test_mode$|rst_n$} $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [get_ports -filter "direction==output"] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set registers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[is_block [$inst getMaster]] || [[$inst getMaster] getName] in $::clock_gate_cells} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked]} {
        foreach clock [get_property [get_pins [$iterm getName]] clocks] {
          if {[rising_edge_register $iterm [get_name $clock]]} {
            dict set registers [get_name $clock] [$iterm getName] $iterm
          }
        }
      }
    }
  }
  return $registers
}

# the mean clock arrival over every register of the clock, as sign-off takes it
proc clock_mean {clock} {
  set total 0.0
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_block $master] || [$master getName] in $::clock_gate_cells} continue
      set pin [get_pins [$iterm getName]]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
      if {![rising_edge_register $iterm $clock]} continue
      set total [expr {$total + [pin_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc arrival_range {iterms} {
  set arrivals [lmap iterm $iterms {pin_arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point lies inside a hardened block
proc inside_block {x y} {
  foreach inst [$::block getInsts] {
    if {![is_block [$inst getMaster]]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc eco_clock_buffer {cell net x y} {
  set name eco_clkline_[incr ::eco_clock_cells]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst getFirstOutput] connect $output
  return $output
}

# a line of trunk buffers from a driver's net to a point, along an L whose corner lies outside the blocks,
# at most the trunk spacing apart
proc eco_clock_line {net x0 y0 x1 y1} {
  set corner [list $x1 $y0]
  if {[inside_block $x1 $y0]} {
    set corner [list $x0 $y1]
  }
  set spacing [expr {$::clock_trunk_spacing * [$::block getDbUnitsPerMicron]}]
  foreach {xa ya xb yb} [list $x0 $y0 {*}$corner {*}$corner $x1 $y1] {
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    set count [expr {int(ceil(double($length) / $spacing))}]
    for {set i 1} {$i <= $count} {incr i} {
      set net [eco_clock_buffer $::clock_trunk_buffer $net \
        [expr {$xa + ($xb - $xa) * $i / double($count)}] [expr {$ya + ($yb - $ya) * $i / double($count)}]]
    }
  }
  return $net
}

proc align_port_registers {report} {
  set handle [open $report w]
  set ::eco_clock_cells 0
  set delays 0
  set lines 0
  dict for {clock registers} [port_registers] {
    set mean [clock_mean $clock]
    set iterms [dict values $registers]
    lassign [arrival_range $iterms] earliest latest
    puts $handle [format "%s: %d port registers, mean over all registers %.3f ns, port registers %.3f to %.3f ns" \
      $clock [llength $iterms] $mean $earliest $latest]
    if {$earliest >= $mean - $::port_skew_limit && $latest <= $mean + $::port_skew_limit} continue
    set low [expr {$mean - $::port_skew_limit + $::port_skew_margin}]
    set high [expr {$mean + $::port_skew_limit - $::port_skew_margin}]

    # early registers, grouped by the root of their subtree
    set groups {}
    foreach iterm $iterms {
      if {[pin_arrival $iterm] >= $low} continue
      set steps [clock_ancestors $iterm]
      if {[llength $steps] == 0} continue
      set top [lindex $steps end]
      if {[[[$top getInst] getMaster] getName] in $::clock_gate_cells} {
        set root [$top getInst]
      } else {
        set root [[lindex $steps 0] getInst]
      }
      dict lappend groups [$root getName] $iterm
    }
    dict for {name early} $groups {
      set root [$::block findInst $name]
      # every port register below this root moves with it
      set below [lmap iterm $iterms {expr {[lsearch -exact [lmap step [clock_ancestors $iterm] {[$step getInst] getName}] $name] >= 0 ? $iterm : [continue]}}]
      set input [clock_input $root]
      if {$input eq ""} continue
      lassign [inst_xy $root] x y
      lassign [arrival_range $below] first last
      set added 0
      while {$first < $low && $added < $::clock_delay_max} {
        set net [$input getNet]
        set output [eco_clock_buffer $::clock_delay_cell $net $x $y]
        $input disconnect
        $input connect $output
        incr added
        incr delays
        lassign [arrival_range $below] first last
        if {$last > $high} break
      }
      puts $handle [format "  %d delay buffers ahead of %s: %d port registers below, now %.3f to %.3f ns" \
        $added $name [llength $below] $first $last]
    }

    # late registers, grouped by their leaf buffer's input net
    set groups {}
    set late {}
    foreach iterm $iterms {
      if {[pin_arrival $iterm] <= $high} continue
      set steps [clock_ancestors $iterm]
      if {[llength $steps] < 2} continue
      set leaf [[lindex $steps 0] getInst]
      set input [clock_input $leaf]
      if {$input eq ""} continue
      dict set groups [[$input getNet] getName] [$leaf getName] $input
      dict lappend late [[$input getNet] getName] $iterm
    }
    dict for {net_name leaves} $groups {
      set registers_late [dict get $late $net_name]
      set inputs [dict values $leaves]
      lassign [arrival_range $registers_late] first last
      set now [tcl::mathfunc::max {*}[lmap input $inputs {pin_arrival $input}]]
      set target [expr {$now - ($last - $high) - $::port_skew_margin / 2}]
      # the leaves' centre
      set cx 0
      set cy 0
      foreach input $inputs {
        lassign [inst_xy [$input getInst]] x y
        incr cx $x
        incr cy $y
      }
      set cx [expr {$cx / [llength $inputs]}]
      set cy [expr {$cy / [llength $inputs]}]
      # the tap: the point of the leaves' own path, below any clock gate, whose line reaches the leaves
      # nearest the target, with a buffer's delay per trunk spacing measured on the path itself
      set steps [clock_ancestors [lindex $inputs 0]]
      set best ""
      set best_error 1e9
      set per_buffer 0.12
      foreach step $steps {
        if {[[[$step getInst] getMaster] getName] in $::clock_gate_cells} break
        lassign [inst_xy [$step getInst]] x y
        set buffers [expr {int(ceil(double(abs($cx - $x) + abs($cy - $y)) / ($::clock_trunk_spacing * [$::block getDbUnitsPerMicron])))}]
        set estimate [expr {[pin_arrival $step] + $buffers * $per_buffer}]
        if {abs($estimate - $target) < $best_error} {
          set best $step
          set best_error [expr {abs($estimate - $target)}]
        }
      }
      if {$best eq ""} continue
      lassign [inst_xy [$best getInst]] x y
      set line_start [eco_clock_buffer $::clock_delay_cell [$best getNet] $x $y]
      incr delays
      set end [eco_clock_line $line_start $x $y $cx $cy]
      foreach input $inputs {
        $input disconnect
        $input connect $end
      }
      incr lines
      # the line's own wires are not in these estimates, so the group is set well below the window's top;
      # delay buffers at the line's start take up what the choice of tap leaves
      set start_buffer [[lindex [lmap iterm [$line_start getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      lassign [arrival_range $registers_late] first last
      while {$last < $high - $::port_skew_line_room} {
        set input [clock_input $start_buffer]
        set output [eco_clock_buffer $::clock_delay_cell [$input getNet] $x $y]
        $input disconnect
        $input connect $output
        incr delays
        lassign [arrival_range $registers_late] next_first next_last
        if {$next_last > $high - $::port_skew_line_room / 2} {
          # one too many: the last buffer is taken out again
          set extra [[lindex [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
          $input disconnect
          $input connect [[clock_input $extra] getNet]
          set extra_net [[$extra getFirstOutput] getNet]
          odb::dbInst_destroy $extra
          odb::dbNet_destroy $extra_net
          incr delays -1
          break
        }
        set first $next_first
        set last $next_last
      }
      lassign [arrival_range $registers_late] first last
      puts $handle [format "  a line from %s to %d leaf buffers: %d late port registers, now %.3f to %.3f ns" \
        [[$best getInst] getName] [llength $inputs] [llength $registers_late] $first $last]
    }
    lassign [arrival_range $iterms] earliest latest
    puts $handle [format "  after: mean %.3f ns, port registers %.3f to %.3f ns" [clock_mean $clock] $earliest $latest]
  }
  puts $handle "delay buffers: $delays, lines to late leaves: $lines, line buffers: [expr {$::eco_clock_cells - $delays}]"
  close $handle
}
