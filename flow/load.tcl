set level $::env(LEVEL)
set out $::env(OUT)
source flow/settings/$level.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {![info exists corners]} {
  set corners {slow fast}
}

# the SRAM views come from build/flow_scratch/lib, where make gives the output pins' max_capacitance
# in pF. the kit's files give 6.4e-14, farads in a pF library, which stops repair_design
set sram_views build/flow_scratch/lib
set liberty_files [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/${sram}_fast_1p32V_m55C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/${sram}_typ_1p20V_25C.lib]]
if {$level eq "mrm_top"} {
  foreach corner {slow fast typ} {
    dict lappend liberty_files $corner build/mrm_lane/views/mrm_lane_$corner.lib
  }
}

set timing_views [expr {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)}]

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

set site_width 0.48
set row_height 3.78

# tracks on the cells' grid
proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::site_width -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc report_file {name} {
  return $::out/reports/$name
}

# libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {$level eq "mrm_top"} {
  read_lef build/mrm_lane/views/mrm_lane.lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# an SDC command that matches nothing only warns in OpenSTA, so its warnings are caught and fail the stage
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    fail "$file names objects that do not exist"
  }

  # the scan enable stays free in the flow, so that its net is buffered and shift paths get hold repair.
  # sign-off holds it by case analysis in each mode
  if {!$::timing_views} {
    unset_case_analysis [get_ports scan_en]
    # the enable itself is constant in every sign-off mode and shifts at the tester's 25 MHz, so its own
    # paths get four core periods and no hold limit, ahead of the clock crossings' limits. its input delay
    # is not replaced instead, since OpenSTA can fail some time after a delay with a reference pin is deleted
    set_max_delay 30.0 -from [get_ports scan_en] -to [get_clocks *]
    set_min_delay -30.0 -from [get_ports scan_en] -to [get_clocks *]

    # the chains' inputs are captured only in shift mode, at the tester's 40 ns, and sign-off times them
    # there. with scan_en free the flow would hold them to the functional period, since the scan flops'
    # setup on SCD has no condition on SCE in the library, nor the lanes' views on scan_in
    set_max_delay 30.0 -from [get_ports -quiet scan_in*]

    # sign-off's electrical check holds every driver to 300 fF, below most cells' own limits in the libraries
    if {$::max_capacitance ne ""} {
      set_max_capacitance $::max_capacitance [current_design]
    }
    # and the lane's flow holds data slew to a sixth of the period, well below the library's 2.5 ns: a weak
    # gate on a long wire read 2.0 ns of slew and 1.8 ns of delay once extracted, where the estimates had let
    # it pass
    if {$::max_transition ne ""} {
      set_max_transition $::max_transition [current_design]
    }
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    fail "unconstrained endpoints or unclocked registers"
  }
}

proc load_stage {stage} {
  read_db $::out/$stage.odb
  set_dont_use $::dont_use
  read_constraints $::env(SDC)
  source $::platform/setRC.tcl
  scale_corner_rc
}

# sign-off times the slow corner with the extracted capacitance at 1.12 times nominal and the fast corner at
# 0.88 times (its SPEF units), so the estimates and the extracted parasitics of each corner carry the same factor
set rc_scale {slow 1.12 fast 0.88 typ 1.0}
proc scale_corner_rc {} {
  set handle [open $::platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
  set wires [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
  if {[llength $layers] != 4 * 5 || [llength $wires] != 4 * 2} {
    fail "the platform's wire RC settings are not as expected"
  }
  foreach corner $::corners {
    set scale [dict get $::rc_scale $corner]
    foreach {- layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {- kind resistance capacitance} $wires {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# an extracted SPEF is nominal; each corner reads a copy whose capacitance unit carries the corner's factor
proc read_corner_spefs {spef} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT @ PF} text] != 1} {
    fail "$spef has no capacitance unit of 1 PF"
  }
  foreach corner $::corners {
    set copy [file rootname $spef]_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle [string map [list "*C_UNIT @ PF" "*C_UNIT [dict get $::rc_scale $corner] PF"] $text]
    close $handle
    read_spef -corner $corner $copy
  }
}

# test_mode is static in every mode, so it keeps its case analysis for timing, and is freed only while
# electrical repair buffers its net
proc repair_design_all {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
  set_case_analysis 0 [get_ports test_mode]
}

# detailed routing, then rounds of diodes while the route is clean. each round reroutes the nets that the
# diodes touch, and the fill makes way for the diodes and closes the gaps again
proc route_args {} {
  return [list -output_drc [report_file $::stage_name\_drc.rpt] -droute_end_iter $::route_iterations -verbose 1]
}

proc route_and_repair_antennas {} {
  detailed_route {*}[route_args]
  return [repair_antenna_rounds]
}

proc repair_antenna_rounds {} {
  set round 0
  while {[router_markers] == 0 && [check_antennas -report_file [report_file $::stage_name\_antennas.txt]] > 0 \
         && $round < $::antenna_rounds} {
    remove_fillers
    repair_antennas
    filler_placement $::fill_cells
    global_connect
    detailed_route {*}[route_args]
    incr round
  }
  return $round
}

proc router_markers {} {
  if {![file exists [report_file $::stage_name\_drc.rpt]]} {
    return 0
  }
  set handle [open [report_file $::stage_name\_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}

# the global router takes a block master's whole outline as blocked on every layer, Metal5 over the SRAMs
# and TopMetal2 over the lanes as well, where only their obstructions block the detailed router. the blocks
# route as core cells, whose obstructions count layer by layer, and are blocks again before detailed routing
proc blocks_as_core_cells {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $masters $master] < 0} {
      lappend masters $master
      $master setType CORE
    }
  }
  return $masters
}

proc restore_blocks {masters} {
  foreach master $masters {
    $master setType BLOCK
  }
}

# nets from the clock port to every hardened block's clock pin, traced back through the buffers
proc clock_trunk_nets {} {
  set trunk_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::lane_master} continue
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [lsearch -exact $trunk_nets [$net getName]] < 0} {
      lappend trunk_nets [$net getName]
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return $trunk_nets
}

# the signal nets that the router's markers of a stage name (this stage's by default), other than supply nets
# and nets with a non-default rule
proc marker_nets {{stage ""}} {
  if {$stage eq ""} {
    set stage $::stage_name
  }
  set handle [open [report_file $stage\_drc.rpt]]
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

# an ECO that cannot be kept: its report says why, and the routed database stands in for the ECO's stage.
# a copy keeps the route's date, which make would read as out of date, so it is dated now
proc discard_eco {why stage} {
  set handle [open [report_file eco.rpt] a]
  puts $handle $why
  puts $handle "ECO discarded, the routed database stands"
  close $handle
  puts "FLOW WARNING: $why, so the ECO is discarded"
  file copy -force $::out/route.odb $::out/$stage.odb
  file mtime $::out/$stage.odb [clock seconds]
  exit 0
}

# as core cells the SRAMs show the global router their Metal4 supply pins as free tracks, half of Metal4 over
# the macro, and the detailed router then shorted the wires that it laid there with the pins (lane-28, and an
# ECO on it with 51 such shorts over macros 2 and 4). their lower layers are closed to the global router
# everywhere but in the tile of the pin edge
proc close_macro_interiors {} {
  if {![info exists ::macro_master]} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tile [expr {round($::routing_tile_pitches * $::site_width * $dbu)}]
  set inset [expr {round($::pin_edge_inset * $dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set low [$box yMin]
      set high [expr {[$box yMax] - $inset}]
    } else {
      set low [expr {[$box yMin] + $inset}]
      set high [$box yMax]
    }
    # whole tiles only, so that the tiles along the stack's sides keep the tracks beside it
    set left [expr {int(ceil([$box xMin] / double($tile))) * $tile}]
    set right [expr {int(floor([$box xMax] / double($tile))) * $tile}]
    set low [expr {int(ceil($low / double($tile))) * $tile}]
    set high [expr {int(floor($high / double($tile))) * $tile}]
    if {$right <= $left || $high <= $low} continue
    set region [lmap value [list $left $low [expr {$right - 1}] [expr {$high - 1}]] {expr {$value / double($dbu)}}]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}
