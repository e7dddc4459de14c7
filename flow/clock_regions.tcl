# the top's own clock tree in regions. the top's registers lie in a ring of strips around the lanes: the
# input stage in the west strip, the solver, packer and register port in the south strip, the output stage
# in the east corridor and a few in the channels. one tree over the whole die put its H's centre in the
# vertical channel and climbed and fell along it, so that the west strip's registers saw the clock 0.6 ns
# before the mean and the east outputs 0.5 ns after it once extracted (run record signoff-8).
#
# here the sinks of the clock port's net are cut into regions no wider or taller than clock_region_size, each
# under a root buffer of its own beside its middle sink. a spine of trunk buffers, at most the trunk spacing
# apart, runs from the port to every root along the strips and channels, each root joining it at the nearest
# spine buffer. the tree builder then builds each region's tree and each clock gate's, and delay lines set
# the groups inside each region and the regions themselves level (align_clock_regions)

# delay_line_input, shared with the lanes' offset
source flow/clock_balance.tcl

# the middle of an instance's box, in database units
proc region_inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the sinks are cut in two across their longer extent, at the widest gap between neighbours where it is
# more than a tenth of the region size (between two strips), else at the median, until each part fits
proc split_clock_region {sinks limit} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [region_inst_xy [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($dx <= $limit && $dy <= $limit) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set cut [expr {[llength $keyed] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at $i
    }
  }
  if {$widest > $limit / 10} {
    set cut $widest_at
  }
  set low [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $cut end] {lindex $item 1}]
  return [concat [split_clock_region $low $limit] [split_clock_region $high $limit]]
}

# a hardened block's box, grown by a margin, holds the point
proc region_point_blocked {x y} {
  set margin [expr {10 * [$::block getDbUnitsPerMicron]}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && \
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# the buffer points of an L from (x0, y0) to (x1, y1), at most the spacing apart and evenly spread, the end
# left out; the corner that keeps every point and the corner itself off the blocks, or "" if neither does
proc region_spine_points {x0 y0 x1 y1 spacing} {
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    set length [expr {abs($xc - $x0) + abs($yc - $y0) + abs($x1 - $xc) + abs($y1 - $yc)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set points {}
    set blocked [region_point_blocked $xc $yc]
    for {set i 1} {$i < $count && !$blocked} {incr i} {
      set along [expr {double($length) * $i / $count}]
      set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
      if {$along <= $first} {
        set fraction [expr {$first > 0 ? $along / $first : 0.0}]
        set x [expr {round($x0 + ($xc - $x0) * $fraction)}]
        set y [expr {round($y0 + ($yc - $y0) * $fraction)}]
      } else {
        set second [expr {$length - $first}]
        set fraction [expr {($along - $first) / $second}]
        set x [expr {round($xc + ($x1 - $xc) * $fraction)}]
        set y [expr {round($yc + ($y1 - $yc) * $fraction)}]
      }
      set blocked [region_point_blocked $x $y]
      lappend points [list $x $y]
    }
    if {!$blocked} {
      return [list $points]
    }
  }
  return ""
}

proc region_buffer {name cell net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$net ne ""} {
    [delay_line_input $inst] connect $net
  }
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst getFirstOutput] connect $output
  return $inst
}

# cuts the sinks of CLOCK_NET, a net driven by the clock port, into regions and joins their roots to the
# port by the spine. returns the regions' nets, for the tree builder
proc build_clock_regions {clock_net} {
  set dbu [$::block getDbUnitsPerMicron]
  set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set regions [split_clock_region $sinks [expr {$::clock_region_size * $dbu}]]
  set ::clock_regions {}
  set index 0
  foreach region $regions {
    incr index
    # the root stands at the sink nearest the region's middle, where cells are placed
    set sx 0.0
    set sy 0.0
    foreach iterm $region {
      lassign [region_inst_xy [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $region]}]
    set cy [expr {$sy / [llength $region]}]
    set best ""
    foreach iterm $region {
      lassign [region_inst_xy [$iterm getInst]] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best - x y
    set root [region_buffer clock_region_$index $::clock_region_buffer "" $x $y]
    foreach iterm $region {
      $iterm disconnect
      $iterm connect [[$root getFirstOutput] getNet]
    }
    lappend ::clock_regions $root
  }

  # the spine, grown from the port: at each step the unjoined root nearest to the port or to a spine buffer,
  # by a path whose buffers stand off the blocks, joins it there
  set spacing [expr {$::clock_trunk_spacing * $dbu}]
  lassign [[$clock_net get1stBTerm] getFirstPinLocation] - port_x port_y
  set sources [list [list $clock_net $port_x $port_y]]
  set waiting $::clock_regions
  set ::clock_spine_buffers 0
  while {[llength $waiting] > 0} {
    set best ""
    foreach root $waiting {
      lassign [region_inst_xy $root] x1 y1
      foreach source $sources {
        lassign $source net x0 y0
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set points [region_spine_points $x0 $y0 $x1 $y1 $spacing]
        if {$points eq ""} continue
        set best [list $distance $root $net [lindex $points 0]]
      }
    }
    if {$best eq ""} {
      fail "no path off the blocks from the clock spine to [join [lmap root $waiting {$root getName}]]"
    }
    lassign $best - root net points
    foreach point $points {
      lassign $point x y
      set inst [region_buffer clock_spine_[incr ::clock_spine_buffers] $::clock_trunk_buffer $net $x $y]
      set net [[$inst getFirstOutput] getNet]
      lappend sources [list $net $x $y]
    }
    [delay_line_input $root] connect $net
    set waiting [lsearch -all -inline -not -exact $waiting $root]
  }
  puts "clock regions: [llength $::clock_regions] roots, $::clock_spine_buffers spine buffers"

  # the tree builder builds the listed nets only: the regions', every clock gate's output and the other
  # clocks' port nets
  set nets [lmap root $::clock_regions {[$root getFirstOutput] getNet}]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && $net ne $clock_net && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      lappend nets $net
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::clock_gate_cells} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
        lappend nets $gated
      }
    }
  }
  return [lsort -unique $nets]
}

# the clock wires' estimates: the platform's figure for clock wires is Metal2's resistance, while the top's
# clock routes lay about half their length on Metal3 and a fifth on Metal4 and Metal5 (signoff-8's routed
# clock nets: 64 mm on Metal2, 109 on Metal3, 26 on Metal4, 21 on Metal5), so the tree was timed with wires
# that read 1.4 times the extraction's delay. each corner takes the mean of the listed layers, with its factor
proc set_clock_wire_layers {layers} {
  set handle [open $::platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set resistance 0.0
  set capacitance 0.0
  foreach layer $layers {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text - r c]} {
      fail "the platform gives no wire RC for $layer"
    }
    set resistance [expr {$resistance + $r / [llength $layers]}]
    set capacitance [expr {$capacitance + $c / [llength $layers]}]
  }
  foreach corner $::corners {
    set_wire_rc -corner $corner -clock -resistance $resistance \
      -capacitance [expr {$capacitance * [dict get $::rc_scale $corner]}]
  }
}

# the registers below a clock net, through buffers, inverters and clock gates
proc region_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$iterm isClocked] && [[$inst getMaster] getName] ni $::clock_gate_cells} {
        lappend registers $iterm
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $registers
}

proc region_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# a line of COUNT delay cells ahead of the input pin LOAD, beside its instance
proc region_delay {prefix load count} {
  lassign [[$load getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$load getNet]
    set inst [region_buffer ${prefix}_[incr ::clock_region_delays] $::clock_region_delay_cell $net $x $y]
    $load disconnect
    $load connect [[$inst getFirstOutput] getNet]
  }
}

# the clock pins of the registers that take a port's data or drive an output: not the clock ports, the
# resets (timed by set_max_delay alone), the scan ports or the test mode
proc port_register_pins {} {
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
  set outputs [lmap port [get_ports -filter "direction==output"] {
    expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set clock_pins {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked]} {
        dict set clock_pins [$iterm getName] $iterm
      }
    }
  }
  return [dict values $clock_pins]
}

# the first clock gate above a register's clock pin, or ""
proc region_gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return ""
    }
    if {[[$driver getMaster] getName] in $::clock_gate_cells} {
      return $driver
    }
    set net [[delay_line_input $driver] getNet]
  }
  return ""
}

proc region_range {iterms} {
  set arrivals [lmap iterm $iterms {get_property [get_pins [$iterm getName]] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# the registers of a region by the first clock gate above them, each with the input pin where a delay line
# moves the group alone: the gate's clock input, or for the registers below no gate the input of the deepest
# buffer that all of them share below the root ("" where that is the root itself)
proc region_groups {root} {
  set groups {}
  set ungated {}
  set chains {}
  # the buffers above some clock gate, which a line for the ungated registers must not be placed ahead of
  set shared {}
  set stack [list [list [[$root getFirstOutput] getNet] "" {}]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack item]
    lassign $item net gate chain
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {$master in $::clock_gate_cells && $gate eq ""} {
        dict set groups [$inst getName] [list $iterm {}]
        foreach step $chain {
          dict set shared [$step getName] 1
        }
        lappend stack [list [[$inst findITerm GCLK] getNet] [$inst getName] {}]
        continue
      }
      if {[$iterm isClocked] && $master ni $::clock_gate_cells} {
        if {$gate eq ""} {
          lappend ungated $iterm
          lappend chains $chain
        } else {
          set entry [dict get $groups $gate]
          dict set groups $gate [list [lindex $entry 0] [concat [lindex $entry 1] [list $iterm]]]
        }
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stack [list [$output getNet] $gate [concat $chain [list $iterm]]]
      }
    }
  }
  if {[llength $ungated] > 0} {
    # the longest chain of buffer inputs, from the root down, that every ungated register shares
    set common [lindex $chains 0]
    foreach chain [lrange $chains 1 end] {
      set length 0
      while {$length < [llength $common] && $length < [llength $chain] && \
             [[lindex $common $length] getName] eq [[lindex $chain $length] getName]} {
        incr length
      }
      set common [lrange $common 0 [expr {$length - 1}]]
    }
    set load ""
    if {[llength $common] > 0 && ![dict exists $shared [[lindex $common end] getName]]} {
      set load [lindex $common end]
    }
    dict set groups "" [list $load $ungated]
  }
  # a gate with no register below it has no mean
  dict for {key group} $groups {
    if {[llength [lindex $group 1]] == 0} {
      dict unset groups $key
    }
  }
  return $groups
}

# in rounds: inside each region, the groups of registers below each clock gate and below no gate are set
# level with the region's latest group by delay lines ahead of the group, since the tree builder does not
# balance a gate's subtree against the registers beside it (on signoff-8's floorplan the ungated registers
# came up to 0.6 ns before the gated ones of their region); then the regions' means are set level by lines
# ahead of their roots, up to the latest region. last, a clock gate above port registers whose registers
# still come more than the tolerance before the mean of all the clock's registers gets a line ahead of it.
# ESTIMATE is estimate_parasitics' argument; only cells are added, so the step can run again on later
# estimates
proc align_clock_regions {estimate report} {
  set handle [open $report w]
  set ::clock_region_delays [llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] clock_region_delay_*]]
  set registers {}
  foreach root $::clock_regions {
    dict set registers [$root getName] [region_registers [[$root getFirstOutput] getNet]]
  }
  set all [concat {*}[dict values $registers]]
  set step $::clock_delay_estimate
  for {set round 1} {$round <= 6} {incr round} {
    # inside each region, the registers below each clock gate and those below no gate are set level with
    # the region's latest group
    estimate_parasitics $estimate
    set added 0
    set groups 0
    foreach root $::clock_regions {
      set means {}
      dict for {key group} [region_groups $root] {
        lassign $group load iterms
        dict set means $key [list $load [region_mean $iterms]]
      }
      set latest [tcl::mathfunc::max {*}[lmap item [dict values $means] {lindex $item 1}]]
      dict for {key item} $means {
        lassign $item load mean
        set count [expr {int(floor(($latest - $mean) / $step))}]
        if {$count > 0 && $load ne ""} {
          region_delay clock_region_delay $load $count
          incr added $count
          incr groups
        }
      }
    }
    if {$added > 0} {
      estimate_parasitics $estimate
    }

    # then the regions' means, up to the latest region
    set means {}
    dict for {name iterms} $registers {
      dict set means $name [region_mean $iterms]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts $handle [format "round %d: %d delay cells ahead of %d groups inside regions; region means then %.3f to %.3f ns at slow, mean of all %.3f ns" \
      $round $added $groups [tcl::mathfunc::min {*}[dict values $means]] $latest [region_mean $all]]
    set ahead 0
    dict for {name mean} $means {
      set count [expr {int(floor(($latest - $mean) / $step))}]
      if {$count > 0} {
        region_delay clock_region_delay [delay_line_input [$::block findInst $name]] $count
        incr ahead $count
      }
    }
    puts $handle "  delay cells added ahead of region roots: $ahead"
    if {$added + $ahead == 0} break
  }
  estimate_parasitics $estimate
  dict for {name iterms} $registers {
    set root [$::block findInst $name]
    lassign [region_inst_xy $root] x y
    puts $handle [format "  %-20s (%7.1f, %7.1f) um %5d registers, mean %.3f ns" $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $iterms] [region_mean $iterms]]
  }

  # the port registers of this clock, and the clock gates above them
  set ours {}
  foreach iterm $all {
    dict set ours [$iterm getName] 1
  }
  set ports [lmap iterm [port_register_pins] {expr {[dict exists $ours [$iterm getName]] ? $iterm : [continue]}}]
  set gates {}
  foreach iterm $ports {
    set gate [region_gate_above $iterm]
    if {$gate ne ""} {
      dict set gates [$gate getName] 1
    }
  }
  set mean [region_mean $all]
  puts $handle [format "%d port registers at %.3f to %.3f ns against the mean %.3f ns" [llength $ports] \
    {*}[region_range $ports] $mean]
  foreach name [dict keys $gates] {
    set gate [$::block findInst $name]
    set below [region_registers [[$gate findITerm GCLK] getNet]]
    set gate_mean [region_mean $below]
    set count [expr {max(0, int(floor(($mean - $::clock_port_tolerance - $gate_mean) / $step)))}]
    puts $handle [format "  gate %-40s %4d registers, mean %.3f ns: %d delay cells" $name [llength $below] \
      $gate_mean $count]
    if {$count > 0} {
      region_delay clock_region_delay [$gate findITerm CLK] $count
    }
  }
  estimate_parasitics $estimate
  puts $handle [format "%d port registers at %.3f to %.3f ns against the mean %.3f ns" [llength $ports] \
    {*}[region_range $ports] [region_mean $all]]
  estimate_parasitics $estimate
  puts $handle [format "mean of all the clock's registers after alignment: %.3f ns" [region_mean $all]]
  close $handle
}

# the regions' roots of a database that the tree stage wrote
proc find_clock_regions {} {
  set ::clock_regions {}
  for {set i 1} {[set inst [$::block findInst clock_region_$i]] ne "NULL"} {incr i} {
    lappend ::clock_regions $inst
  }
  if {[llength $::clock_regions] == 0} {
    fail "the database has no clock region roots"
  }
}

# the delay cells in series ahead of a region root's input, nearest the root first: each a delay cell of the
# regions' lines whose output net reaches the next cell of the line alone
proc region_root_line {root} {
  set line {}
  set load [delay_line_input $root]
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_region_delay_* [$driver getName]]} break
    lappend line $driver
    set load [delay_line_input $driver]
  }
  return $line
}

# the regions set level again on a routed database whose extraction is loaded, by removing delay cells only:
# each region gives up the cells of its root line, nearest the root first, while the mean of its registers
# stays at least half a cell's delay above the earliest region's mean. a removed cell's delay is read from
# the extraction, from its input to the next input of the line. returns the nets that feed a root after the
# edit, whose wires are destroyed for the router
proc align_clock_regions_routed {report} {
  set handle [open $report w]
  puts $handle "clock regions on the route's extraction: mean clock arrival of each region's registers at slow (ns)"
  set means {}
  set registers {}
  foreach root $::clock_regions {
    set iterms [region_registers [[$root getFirstOutput] getNet]]
    dict set registers [$root getName] $iterms
    dict set means [$root getName] [region_mean $iterms]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set ours {}
  foreach iterm [concat {*}[dict values $registers]] {
    dict set ours [$iterm getName] 1
  }
  set ports [lmap iterm [port_register_pins] {expr {[dict exists $ours [$iterm getName]] ? $iterm : [continue]}}]
  set port_before [region_range $ports]
  set plans {}
  foreach root $::clock_regions {
    set name [$root getName]
    set excess [expr {[dict get $means $name] - $earliest}]
    set load [delay_line_input $root]
    set removed {}
    set saved 0.0
    foreach cell [region_root_line $root] {
      set input [delay_line_input $cell]
      set delay [expr {[get_property [get_pins [$load getName]] arrival_max_rise] \
                       - [get_property [get_pins [$input getName]] arrival_max_rise]}]
      if {$saved + $delay / 2 > $excess} break
      set saved [expr {$saved + $delay}]
      lappend removed $cell
      set load $input
    }
    dict set plans $name [list $removed $saved [llength [region_root_line $root]]]
  }
  puts $handle [format "%-20s %9s %6s %9s %9s %9s %9s" region registers line removed saved mean after]
  set rerouted {}
  set total 0
  foreach root $::clock_regions {
    set name [$root getName]
    lassign [dict get $plans $name] removed saved line
    puts -nonewline $handle [format "%-20s %9d %6d %9d %9.3f %9.3f" $name [llength [dict get $registers $name]] \
      $line [llength $removed] $saved [dict get $means $name]]
    if {[llength $removed] > 0} {
      set source [[delay_line_input [lindex $removed end]] getNet]
      set input [delay_line_input $root]
      $input disconnect
      foreach cell $removed {
        set output [[$cell getFirstOutput] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      $input connect $source
      if {[$source getWire] ne "NULL"} {
        odb::dbWire_destroy [$source getWire]
      }
      lappend rerouted [$source getName]
      incr total [llength $removed]
    }
    puts $handle [format " %9.3f" [region_mean [dict get $registers $name]]]
  }
  set after [lmap root $::clock_regions {region_mean [dict get $registers [$root getName]]}]
  puts $handle [format "delay cells removed: %d; region means %.3f to %.3f ns before, %.3f to %.3f ns after (the\
    nets that now feed a root are timed without their wires until routed)" $total $earliest \
    [tcl::mathfunc::max {*}[dict values $means]] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  puts $handle [format "%d port registers at %.3f to %.3f ns before, %.3f to %.3f ns after" [llength $ports] \
    {*}$port_before {*}[region_range $ports]]
  close $handle
  set ::clock_region_removed $total
  puts "clock regions on the extraction: $total delay cells removed ahead of [llength $rerouted] roots"
  return $rerouted
}
