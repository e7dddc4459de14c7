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
  # the lanes' idle gate, where one heads the trunk, takes the line
  foreach iterm [[$lane_load getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::clock_gate_cells} {
      set lane_load [[$iterm getInst] findITerm CLK]
    }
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
