# the lanes' clock offset at the top. the lanes' clock pins must see the clock ahead of the top's registers
# that talk to them, since a lane's view asks 1.42 ns of hold at slow and 0.66 ns at fast on its reference
# inputs (its own insertion delay), while its outputs come 0.95 ns after its clock pin at fast at the
# earliest. the top's own tree is built by the tree builder and its latency is known only once built, and
# it reads about 1 ns less on the global routes than on the placement's estimates (signoff-5: a register
# beside the lanes at 4.10 ns at placement and 3.04 ns at global route, the lanes' pins at 2.63 and 2.86 ns).
# a delay line of fixed length, set from the estimates at placement, left the lanes' pins 0.11 ns after the
# registers at global route, and hold at -0.606 ns at slow that repair could not mend.
#
# so the line is set on the built tree: two lines of delay buffers stand beside the clock port, one ahead
# of the top's own tree root and one ahead of the lanes' trunk. each length from the longest core line to
# the longest lane line is timed, and the one whose worst slack on the paths between the top and the lanes
# is largest is kept: hold into and out of the lanes at both corners, and setup less the flow's setup
# margin. no other path changes with the offset, since every other path has both ends on the same tree

proc delay_line_insts {prefix} {
  set insts {}
  for {set i 1} {[set inst [$::block findInst ${prefix}_$i]] ne "NULL"} {incr i} {
    lappend insts $inst
  }
  return $insts
}

# the line PREFIX_1 to PREFIX_n, each buffer with an output net of its name, is filled up to the longest
# line. nets are only created here and destroyed by prune_delay_line: the global router keeps its routes by
# net, and timing the global routes after a net is destroyed crashes this OpenROAD
proc fill_delay_line {prefix} {
  set clock_net [[$::block findBTerm clk] getNet]
  lassign [[$clock_net get1stBTerm] getFirstPinLocation] - x y
  set ndr [$::block findNonDefaultRule clock_trunk]
  for {set i [expr {[llength [delay_line_insts $prefix]] + 1}]} {$i <= $::clock_delay_max} {incr i} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_delay_cell] ${prefix}_$i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${prefix}_${i}_net]
    $net setSigType CLOCK
    if {$ndr ne "NULL"} {
      $net setNonDefaultRule $ndr
    }
    [$inst getFirstOutput] connect $net
  }
}

proc delay_line_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no input"
}

# LOAD, an input pin, is driven through the first COUNT buffers of the line; the others are left unconnected
proc tap_delay_line {prefix count load} {
  set net [[$::block findBTerm clk] getNet]
  set i 0
  foreach inst [delay_line_insts $prefix] {
    incr i
    set input [delay_line_input $inst]
    $input disconnect
    if {$i <= $count} {
      $input connect $net
      set net [[$inst getFirstOutput] getNet]
    }
  }
  $load disconnect
  $load connect $net
}

proc prune_delay_line {prefix count} {
  foreach inst [lrange [delay_line_insts $prefix] $count end] {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc lane_interface_slacks {} {
  set lanes [get_cells -filter "ref_name == $::lane_master" *]
  set clock_pins [get_pins -of_objects $lanes -filter "direction == input && name == clk"]
  set inputs [get_pins -of_objects $lanes -filter "direction == input && name != clk"]
  set slacks {}
  foreach {name arguments margin} [list \
      hold_in [list -to $inputs -path_delay min] 0.0 \
      hold_out [list -from $clock_pins -path_delay min] 0.0 \
      setup_in [list -to $inputs -path_delay max] $::setup_margin \
      setup_out [list -from $clock_pins -path_delay max] $::setup_margin] {
    set worst 1e3
    foreach path_end [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path_end slack] - $margin)}]
    }
    if {$worst == 1e3} {
      fail "no timed path for $name between the top and the lanes"
    }
    dict set slacks $name $worst
  }
  return $slacks
}

# ESTIMATE is the argument of estimate_parasitics: -placement or -global_routing. the buffers that the
# chosen lines leave out are left unconnected, for prune_lane_clock to remove
proc balance_lane_clock {estimate report} {
  set core_load [[$::block findInst clock_core_1] findITerm A]
  set lane_load [[$::block findInst clock_trunk_1] findITerm A]
  if {$core_load eq "NULL" || $lane_load eq "NULL"} {
    fail "the clock's root and trunk are not where the tree left them"
  }
  fill_delay_line clock_extra
  fill_delay_line clock_delay
  set handle [open $report w]
  puts $handle "lane clock offset: worst slack (ns) on the paths between the top and the lanes, by delay line"
  puts $handle [format "%-6s %-6s %9s %9s %9s %9s %9s" core lane hold_in hold_out setup_in setup_out worst]
  set best ""
  for {set step -$::clock_delay_max} {$step <= $::clock_delay_max} {incr step} {
    set core [expr {max(0, -$step)}]
    set lane [expr {max(0, $step)}]
    tap_delay_line clock_extra $core $core_load
    tap_delay_line clock_delay $lane $lane_load
    estimate_parasitics $estimate
    set slacks [lane_interface_slacks]
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    puts $handle [format "%-6d %-6d %9.3f %9.3f %9.3f %9.3f %9.3f" $core $lane \
      {*}[lmap name {hold_in hold_out setup_in setup_out} {dict get $slacks $name}] $worst]
    if {$best eq "" || $worst > [lindex $best 0] + 0.001} {
      set best [list $worst $core $lane]
    }
  }
  lassign $best worst core lane
  tap_delay_line clock_extra $core $core_load
  tap_delay_line clock_delay $lane $lane_load
  estimate_parasitics $estimate
  puts $handle [format "kept: %d buffers ahead of the core's root, %d ahead of the lanes' trunk, worst %.3f ns" \
    $core $lane $worst]
  close $handle
  puts "lane clock offset: $core core and $lane lane delay buffers, worst interface slack [format %.3f $worst] ns"
  set ::lane_clock_lines [list $core $lane]
}

# removes the buffers that the chosen lines leave out. global routes must be made again before parasitics
# are estimated from them, since the router keeps the destroyed nets' routes
proc prune_lane_clock {} {
  lassign $::lane_clock_lines core lane
  prune_delay_line clock_extra $core
  prune_delay_line clock_delay $lane
}

# the trunk's nets short of the clock port's own net, whose wire at twice the width broke Metal3 spacing to
# the supply ring beside the pin (run signoff-6)
proc trunk_nets_inside {} {
  set names {}
  foreach name [clock_trunk_nets] {
    if {[llength [[$::block findNet $name] getBTerms]] == 0} {
      lappend names $name
    }
  }
  return $names
}

# registers on the paths from the data inputs and to the outputs, in the domain of clk. the reset's bound
# ignores clock latency, so its synchroniser is left out, and the flow frees scan_en, which would bring in
# every scan flop
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match {scan_*} [get_full_name $port]] && [get_full_name $port] ni {rst_n trst_n test_mode}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set clock [get_property $end endpoint_clock]
    if {$clock in {"" NULL} || [get_property $clock name] ne "clk" || [get_property [get_property $end endpoint] is_port]} continue
    lappend pins [get_property $end endpoint_clock_pin]
  }
  # an output path starts at the register's output pin
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set clock [get_property $end startpoint_clock]
    set pin [get_property $end startpoint]
    if {$clock in {"" NULL} || [get_property $clock name] ne "clk" || [get_property $pin is_port]} continue
    lappend pins $pin
  }
  set registers {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    # a clock gate's own clock pin moves its whole subtree, so only the registers behind it count
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]
        || [[[$iterm getInst] getMaster] getName] in $::clock_gate_cells} continue
    if {![$iterm isClocked]} {
      set output $iterm
      set iterm NULL
      foreach candidate [[$output getInst] getITerms] {
        if {[$candidate isClocked]} {
          set iterm $candidate
        }
      }
      if {$iterm eq "NULL"} continue
    }
    dict set registers [$iterm getName] [list $iterm [get_property [get_pins [$iterm getName]] arrival_max_rise]]
  }
  if {[dict size $registers] == 0} {
    fail "no register on a port path of clk"
  }
  return $registers
}

# the input of a clock buffer or the clock input of a clock gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  fail "[$inst getName] has no clock input"
}

proc port_register_spread {registers} {
  set arrivals [lmap {name entry} $registers {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# sign-off holds each port register within 500 ps of the mean clock arrival of all of them. the tree builder
# balances every sink of clk alike, and the input stage's registers beside the clock port came 0.59 ns ahead
# of the mean once extracted (signoff-6), while at placement the residual registers on the east strip's
# branch come 1.0 ns after it. a register can only be made later, so the registers are brought into a window
# below the latest of them: every clock buffer or gate with a port register ahead of the window gets delay
# buffers ahead of it, as many steps as bring that register into the window while its latest register stays
# in it, and the registers are timed again, until none can move. they then lie within the window, and so
# within its width of their mean
proc balance_port_registers {estimate report} {
  set handle [open $report w]
  puts $handle "port registers of clk at slow: count, mean, earliest and latest arrival (ns), by round"
  set added 0
  estimate_parasitics $estimate
  set registers [port_register_pins]
  set ceiling [lindex [port_register_spread $registers] 3]
  set floor [expr {$ceiling - $::port_clock_window}]
  for {set round 0} {$round <= $::port_skew_rounds} {incr round} {
    if {$round > 0} {
      estimate_parasitics $estimate
      dict for {name entry} $registers {
        dict set registers $name [list [lindex $entry 0] [get_property [get_pins $name] arrival_max_rise]]
      }
    }
    lassign [port_register_spread $registers] count mean earliest latest
    # a register behind a clock buffer or gate is delayed with its neighbours, any other alone
    set loads {}
    set leaves {}
    foreach {name entry} $registers {
      lassign $entry iterm arrival
      set driver NULL
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver ne "NULL" && [[$driver getMaster] getName] in [concat $::clock_buffers $::clock_gate_cells]} {
        dict set loads [$driver getName] [[clock_input $driver] getName]
        dict lappend leaves [$driver getName] $arrival
      } else {
        dict set loads $name $name
        dict lappend leaves $name $arrival
      }
    }
    # each group's earliest register is brought into the window, as far as its latest stays inside it
    set early {}
    dict for {name arrivals} $leaves {
      set distance [expr {min($floor - [tcl::mathfunc::min {*}$arrivals], $ceiling - [tcl::mathfunc::max {*}$arrivals])}]
      set steps [expr {$floor > [tcl::mathfunc::min {*}$arrivals] ? round($distance / $::port_delay_step) : 0}]
      if {$steps > 0} {
        lappend early [dict get $loads $name] $steps
      }
    }
    puts $handle [format "round %d: %d registers, mean %.3f, earliest %.3f, latest %.3f, window from %.3f, %d of %d groups early" \
      $round $count $mean $earliest $latest $floor [expr {[llength $early] / 2}] [dict size $leaves]]
    if {[llength $early] == 0 || $round == $::port_skew_rounds} break
    set dbu [$::block getDbUnitsPerMicron]
    foreach {load steps} $early {
      lassign [[[sta::sta_to_db_pin [get_pins $load]] getInst] getLocation] x y
      for {set step 0} {$step < $steps} {incr step} {
        # the command adds a number of its own to the names it is given
        set buffer [insert_buffer -buffer_cell $::port_delay_cell -load_pins [get_pins $load] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_port_$added -net_name clock_port_${added}_net]
        [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet] setSigType CLOCK
        incr added
      }
    }
  }
  puts $handle "delay buffers added: $added"
  close $handle
  puts [format "port registers: %d delay buffers added, spread %.3f to %.3f ns about a mean of %.3f ns" \
    $added $earliest $latest $mean]
}
