source flow/load.tcl
set stage_name route
set marked $out/route_marked.odb

# the signal nets that the router's markers name, other than supply nets and nets with a non-default rule
proc marker_nets {} {
  set handle [open [report_file $::stage_name\_drc.rpt]]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      fail "the router's report names $name, which is not a net"
    }
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || $net in $nets} continue
    lappend nets $net
  }
  return $nets
}

# every shape of a routed wire as {layer xmin ymin xmax ymax}, the vias' shapes on their own layers
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$path_shape cget -point]
        set x [$origin x]
        set y [$origin y]
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# a held net keeps its wire as it is while the router works on the others: each of its shapes becomes an
# obstruction on its layer, to which the router keeps its spacing, and the net gives up its wire and its
# terminals, so that the router neither routes it nor moves it. the cells on it are locked, so that the
# diodes' legalization moves none of them. the router, run again on a routed layout in a new session,
# broke three trunk nets of twice the default width into two pieces each and held them to the default
# spacing (run signoff-10c)
proc hold_nets {names} {
  set block [ord::get_db_block]
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      fail "the held net $name is missing or has no wire"
    }
    set wire [$net getWire]
    set obstructions {}
    foreach shape [wire_shapes $wire] {
      lappend obstructions [odb::dbObstruction_create $block {*}$shape]
    }
    # the router stops on a port without a net, so nets on a port are not held
    if {[llength [$net getBTerms]] > 0} {
      fail "the held net $name is on a port"
    }
    set iterms [$net getITerms]
    set cells {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      lappend cells [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
      $iterm disconnect
    }
    $wire detach
    lappend held [list $net $wire $iterms $obstructions $cells [wire_shapes $wire]]
  }
  puts "held nets: [llength $held]"
  return $held
}

# the held nets take their terminals and wires back, unchanged, and their cells their placement status
proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire iterms obstructions cells shapes
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach cell [lreverse $cells] {
      lassign $cell inst status
      $inst setPlacementStatus $status
    }
    $wire attach $net
    if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
      fail "the held net [$net getName] did not get its wire back unchanged"
    }
  }
}

# markers that the router's last iterations leave beside a trunk: in signoff-10 one repeater net on
# TopMetal2 beside a trunk net of twice the width kept three markers through the last 14 iterations.
# routing that net alone again, from its guides, on the routed layout read into a new session cleared
# them in one pass, where the same step in the routing session left four (signoff-10b). so the route,
# when it leaves markers, is written out and a new session of this script takes it on, with the clock
# trunk held: each round takes the wires of the nets that the markers name and routes again, at most
# twice, and the diode rounds follow
if {[info exists ::env(ROUTE_MARKED)]} {
  read_db $marked
  set_routing_layers -signal $signal_layers
  # the trunk's nets but the port's own, which has no non-default rule
  set held [hold_nets [lmap name [clock_trunk_nets] {
    expr {[llength [[[ord::get_db_block] findNet $name] getBTerms]] > 0 ? [continue] : $name}
  }]]
} else {
  load_stage grt
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers

  # plain fill before routing, since decap cells break Metal1 spacing
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name [report_file route_placement.txt]

  detailed_route {*}[route_args]
  if {[router_markers] > 0} {
    puts "detailed routing left [router_markers] markers: the route goes on in a new session"
    write_db $marked
    exec env ROUTE_MARKED=1 openroad -threads [ord::thread_count] -no_init -no_splash -exit flow/route.tcl \
      >@ stdout 2>@ stderr
    exit
  }
  set held {}
}
file delete $marked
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
  detailed_route {*}[route_args]
  incr marker_rounds
}
set rounds [repair_antenna_rounds]
set markers [router_markers]
release_nets $held
set antenna_nets [check_antennas -report_file [report_file route_antennas.txt]]

set handle [open [report_file route.rpt] w]
puts $handle "router markers: $markers, after $marker_rounds rounds of routing the marked nets again\
  with [llength $held] trunk nets held"
puts $handle "nets breaking the antenna rules: $antenna_nets, after $rounds rounds of repair"
close $handle

# markers left by the router go on to sign-off, whose routing check judges them, so that one run shows
# every class of violation
if {$markers > 0} {
  puts "FLOW WARNING: detailed routing left $markers markers, see [report_file route_drc.rpt]"
}
write_db $out/route.odb
