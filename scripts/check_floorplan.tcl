set level $::env(LEVEL)
set database build/$level/gpl.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set settings_file flow/settings/$level.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
}

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "floorplan check of $::level: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# the specification's targets
set targets [dict create \
  mrm_lane {aspect 1.5 utilization 0.53 top_layer Metal5 supply_layer TopMetal1 chains 4} \
  mrm_top {aspect 1.4 top_layer TopMetal2 supply_layer TopMetal2 chains 9}]
if {![dict exists $targets $level]} {
  check level 0 "no targets for $level"
  finish
}
set target [dict get $targets $level]
set aspect_tolerance 0.02
set max_chain_length 700
set max_channel_width 40.0

# at global placement the tree and repair are still to come, and the core was sized with room for them
set utilization_tolerance 0.05

set pin_sides [dict create \
  mrm_lane {
    west {in_*}
    south {clk rst_n scan_en test_mode lane_id* scan_in* scan_out* out_* fit_* bist_* cfg_* sts_*}
  } \
  mrm_top {
    west {clk rst_n test_valid test_sof test_data* ref_*}
    east {res_* cand_*}
    south {reg_* tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}
  }]

# inputs
foreach file [list $database $settings_file] {
  if {![file isfile $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}
namespace eval settings [list source $settings_file]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check inputs 0 "$database holds no design"
  finish
}
check inputs 1 "$database and $settings_file"
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc setting {name} {
  if {![info exists ::settings::$name]} {
    check settings 0 "$::settings_file has no $name"
    return ""
  }
  return [set ::settings::$name]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a supply tap must be reachable by a strap from outside the die on its own layer: it reaches the edge that it
# faces, since the abstract blocks the rest of the outline, and no shape of another net lies across it there
proc tap_blocked {net shape} {
  set layer [$shape getTechLayer]
  set box [box_list $shape]
  lassign $box x0 y0 x1 y1
  switch [nearest_edge $box] {
    north { set path [list $x0 $y0 $x1 $::die_top]; set reached [expr {$y1 >= $::die_top}] }
    south { set path [list $x0 $::die_bottom $x1 $y1]; set reached [expr {$y0 <= $::die_bottom}] }
    west { set path [list $::die_left $y0 $x1 $y1]; set reached [expr {$x0 <= $::die_left}] }
    default { set path [list $x0 $y0 $::die_right $y1]; set reached [expr {$x1 >= $::die_right}] }
  }
  foreach other [$::block getNets] {
    if {$other eq $net} continue
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer && [overlaps $path [box_list $wire]]} {
          return "crossed by [$other getName]"
        }
      }
    }
  }
  if {!$reached} {
    return "short of the [nearest_edge $box] edge"
  }
  return ""
}

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_width [microns [expr {$core_right - $core_left}]]
set core_height [microns [expr {$core_top - $core_bottom}]]

# outline
set aspect [expr {$core_width / $core_height}]
set wanted [dict get $target aspect]
set asked [setting aspect_ratio]
check aspect_setting [expr {$asked == $wanted}] "settings ask for $asked, the specification for $wanted"
check aspect [expr {abs($aspect / $wanted - 1.0) <= $aspect_tolerance}] \
  [format "core %.1f x %.1f um is %.3f:1, target %.1f within %.0f%%" $core_width $core_height $aspect $wanted [expr {$aspect_tolerance * 100}]]

# utilization as sign-off counts it
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  set asked [setting utilization]
  check utilization_setting [expr {$asked == $wanted}] "settings ask for $asked, the specification for $wanted"
  check utilization [expr {abs($utilization - $wanted) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points" [expr {$utilization * 100}] \
      $cell_area $macro_area [expr {$wanted * 100}] [expr {$utilization_tolerance * 100}]]
} else {
  puts [format "NOTE utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {$utilization * 100}] $cell_area $macro_area]
}

# macros inside the core, keep-outs free of rows
set halo [setting macro_halo]
if {$halo ne ""} {
  set halo_dbu [expr {round($halo * $dbu)}]
  set outside {}
  set keepouts {}
  foreach inst $macros {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top || ![$inst isPlaced]} {
      lappend outside [$inst getName]
    }
    lappend keepouts [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
  }
  check macros_in_core [expr {[llength $macros] > 0 && $outside eq {}}] "[llength $macros] macros, outside the core: [expr {$outside eq {} ? "none" : $outside}]"
  set intruders {}
  foreach row [$block getRows] {
    set box [box_list [$row getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        lappend intruders [$row getName]
        break
      }
    }
  }
  check keepouts [expr {[$block getRows] ne {} && $intruders eq {}}] \
    "[llength [$block getRows]] rows, [llength $intruders] within $halo um of a macro[expr {$intruders eq {} ? "" : ", e.g. [lrange $intruders 0 2]"}]"
}

# macro stack of the lane: 0 to 3 the references, 4 the test, north to south with pin edges facing in pairs
proc pin_edge {inst} {
  set box [box_list [$inst getBBox]]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  return [expr {$sum / $count < $middle ? "south" : "north"}]
}

if {$level eq "mrm_lane"} {
  set stack {}
  foreach inst $macros {
    set name [$inst getName]
    if {[string match -nocase *test* $name]} {
      set index 4
    } elseif {![regexp {(\d+)} $name -> index]} {
      set index ?
    }
    lappend stack [list [lindex [box_list [$inst getBBox]] 3] $index $inst]
  }
  set stack [lsort -integer -decreasing -index 0 $stack]
  set order [lmap entry $stack {lindex $entry 1}]
  check macro_order [expr {$order eq {0 1 2 3 4}}] "north to south: $order, expected 0 1 2 3 4"
  set apart {}
  foreach entry $stack {
    set gap [expr {[lindex [box_list [[lindex $entry 2] getBBox]] 0] - $core_left}]
    if {$halo eq "" || $gap > $halo_dbu} {
      lappend apart [lindex $entry 1]
    }
  }
  check macro_stack [expr {[llength $stack] == 5 && $apart eq {}}] "every macro within its keep-out of the core's west edge[expr {$apart eq {} ? "" : ", not: $apart"}]"
  set orientations [lmap entry $stack {[lindex $entry 2] getOrient}]
  set edges [lmap entry $stack {pin_edge [lindex $entry 2]}]
  check macro_orientation [expr {$orientations eq {R0 MX R0 MX R0}}] "north to south: $orientations, expected R0 MX R0 MX R0"
  check macro_pins [expr {$edges eq {south north south north south}}] \
    "pin edges north to south: $edges, so channel A and B face pins from both sides and channel C from the north"
  set wanted [setting macro_orientations]
  if {$wanted ne ""} {
    check orientation_setting [expr {$wanted eq {R0 MX R0 MX R0}}] "settings ask for $wanted"
  }
}

# lane cluster of the top and its channels
if {$level eq "mrm_top"} {
  set lanes [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mrm_lane"} {
      dict set lanes [$inst getName] [box_list [$inst getBBox]]
    }
  }
  set asked [setting lane_channel]
  if {$asked ne ""} {
    check channel_setting [expr {$asked > 0.0 && $asked <= $max_channel_width}] "settings ask for $asked um channels, at most $max_channel_width"
  }
  set names [lsort [dict keys $lanes]]
  check lanes [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3}}] "lane instances: $names"
  if {$names eq {u_lane0 u_lane1 u_lane2 u_lane3}} {
    lassign [dict get $lanes u_lane0] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [dict get $lanes u_lane1] se_x0 se_y0 se_x1 se_y1
    lassign [dict get $lanes u_lane2] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [dict get $lanes u_lane3] ne_x0 ne_y0 ne_x1 ne_y1
    set placement [expr {$sw_x1 <= $se_x0 && $nw_x1 <= $ne_x0 && $sw_y1 <= $nw_y0 && $se_y1 <= $ne_y0}]
    check lane_cluster $placement "u_lane0 south-west, u_lane1 south-east, u_lane2 north-west, u_lane3 north-east"
    set widths [list \
      [microns [expr {$se_x0 - $sw_x1}]] [microns [expr {$ne_x0 - $nw_x1}]] \
      [microns [expr {$nw_y0 - $sw_y1}]] [microns [expr {$ne_y0 - $se_y1}]]]
    set ok [expr {$placement}]
    foreach width $widths {
      if {$width <= 0.0 || $width > $max_channel_width} {
        set ok 0
      }
    }
    check channels $ok [format "vertical %.1f and %.1f um, horizontal %.1f and %.1f um, at most %.0f um" {*}$widths $max_channel_width]
    set orientations [lmap inst $macros {$inst getOrient}]
    check lane_orientation [expr {[lsort -unique $orientations] eq "R0"}] "orientations $orientations, as each lane was laid out"
  }
}

# pin sides and layers
proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= $::die_left} { return west }
  if {$x1 >= $::die_right} { return east }
  if {$y0 <= $::die_bottom} { return south }
  if {$y1 >= $::die_top} { return north }
  return inside
}

proc nearest_edge {box} {
  lassign $box x0 y0 x1 y1
  set distances [list \
    [expr {$x0 - $::die_left}] west [expr {$::die_right - $x1}] east \
    [expr {$y0 - $::die_bottom}] south [expr {$::die_top - $y1}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

set sides [dict get $pin_sides $level]
set wrong {}
set unplaced {}
set high {}
set top_level [layer_level [dict get $target top_layer]]
set signal_pins 0
set centre [expr {($die_left + $die_right) / 2}]
set west_of_centre {}
set beside_macro {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr signal_pins
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} break
  }
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    lappend unplaced $name
    continue
  }
  foreach bpin $bpins {
    set box [box_list [$bpin getBBox]]
    if {[pin_side $box] ne $side} {
      lappend wrong "$name ([pin_side $box], expected [expr {$side eq "" ? "none" : $side}])"
    }
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high $name
      }
    }
    if {$level eq "mrm_lane" && [regexp {^(out|fit)_} $name] && [lindex $box 2] < $centre} {
      lappend west_of_centre $name
    }
    if {$level eq "mrm_lane" && [string match in_* $name]} {
      foreach inst $macros {
        lassign [box_list [$inst getBBox]] x0 y0 x1 y1
        if {[lindex $box 1] < $y1 && $y0 < [lindex $box 3]} {
          lappend beside_macro $name
        }
      }
    }
  }
}
check pins [expr {$signal_pins > 0 && $unplaced eq {}}] "$signal_pins signal pins, unplaced: [expr {$unplaced eq {} ? "none" : [lrange $unplaced 0 4]}]"
check pin_sides [expr {$signal_pins > 0 && $wrong eq {}}] \
  "[llength $wrong] pins off their side[expr {$wrong eq {} ? "" : ": [lrange $wrong 0 4]"}]"
check pin_layers [expr {$signal_pins > 0 && $high eq {}}] "signal pins at most on [dict get $target top_layer][expr {$high eq {} ? "" : ", above it: [lrange $high 0 4]"}]"
if {$level eq "mrm_lane"} {
  check pins_east [expr {$west_of_centre eq {}}] "residual and fit link pins in the east half of the south edge[expr {$west_of_centre eq {} ? "" : ", not: [lrange $west_of_centre 0 4]"}]"
  check pins_channels [expr {$beside_macro eq {}}] "input pins at channel mouths[expr {$beside_macro eq {} ? "" : ", beside a macro: [lrange $beside_macro 0 4]"}]"
}

# routing layers
set signal_layers [setting signal_layers]
if {$signal_layers ne ""} {
  set highest [lindex [split $signal_layers -] end]
  check layer_setting [expr {$highest eq [dict get $target top_layer]}] "settings route signals on $signal_layers, up to [dict get $target top_layer]"
}
set routing_top [$block getMaxRoutingLayer]
if {$routing_top > 0} {
  check routing_layer [expr {$routing_top <= $top_level}] "the database routes signals up to level $routing_top, at most $top_level"
}

# supply pins
set supply_level [layer_level [dict get $target supply_layer]]
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getBTerms] ne {}} {
    lappend supplies $net
  }
}
check supply_nets [expr {[llength $supplies] >= 2}] "[llength $supplies] supply nets with pins[expr {$supplies eq {} ? "" : ": [lmap net $supplies {$net getName}]"}]"
foreach net $supplies {
  set name [$net getName]
  set layers {}
  set north 0
  set south 0
  set other 0
  set tap_count 0
  set blocked {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
        incr tap_count
        set reason [tap_blocked $net $shape]
        if {$reason ne ""} {
          lappend blocked "[format {(%.2f, %.2f)} [microns [$shape xMin]] [microns [$shape yMin]]] $reason"
        }
      }
      switch [nearest_edge [box_list [$bpin getBBox]]] {
        north { incr north }
        south { incr south }
        default { incr other }
      }
    }
  }
  set layers [lsort -unique $layers]
  check supply_pins_$name [expr {$layers eq [dict get $target supply_layer]}] "pins on [expr {$layers eq {} ? "no layer" : $layers}], expected [dict get $target supply_layer]"
  if {$level eq "mrm_top"} {
    check supply_taps_$name [expr {$north == 3 && $south == 2 && $other == 0}] "$north taps north, $south south, $other elsewhere, expected 3 and 2"
    check supply_tap_access_$name [expr {[llength $blocked] == 0 && $tap_count > 0}] \
      "[expr {$tap_count - [llength $blocked]}] of $tap_count taps reach the die edge clear of other nets[expr {$blocked eq {} ? "" : ", not: [join $blocked {, }]"}]"
  }
  if {[$net getSWires] ne {}} {
    set above {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
          lappend above [$layer getName]
        }
      }
    }
    check supply_layers_$name [expr {$above eq {}}] "grid up to [dict get $target supply_layer][expr {$above eq {} ? "" : ", above it: [lsort -unique $above]"}]"
  }
}

# scan chains
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dly* $name]}]
}

# loads of a net and of the buffers behind it, as {instance pins} {ports}
proc loads {net} {
  set pins {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc clock_root {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [pin_name $input] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return [[$driver getInst] getName]
    }
    set iterm $next
  }
  return none
}

proc scan_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[pin_name $iterm] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

# the next scan flop after a flop or a port, and the output ports reached instead
proc scan_next {net} {
  lassign [loads $net] pins ports
  foreach iterm $pins {
    if {[pin_name $iterm] eq "SCD"} {
      return [list [$iterm getInst] $ports]
    }
  }
  return [list "" $ports]
}

set scan_flops {}
foreach inst $cells {
  if {[scan_input $inst] ne ""} {
    lappend scan_flops $inst
  }
}
check scan_flops [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops"
set chains [setting scan_chains]
set chain_limit [setting scan_max_length]
if {$chains ne "" && $chain_limit ne "" && $scan_flops ne {}} {
  set own {}
  dict for {clock indices} $chains {
    lappend own {*}$indices
  }
  check chain_setting [expr {[llength $own] == [dict get $target chains] && $chain_limit <= $max_chain_length}] \
    "[llength $own] chains of at most $chain_limit flops in the settings, expected [dict get $target chains] of at most $max_chain_length"

  # stitched once a scan input is driven by a flop or a port
  set stitched 0
  foreach inst $scan_flops {
    set net [[scan_input $inst] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {[$net getBTerms] ne {} || ($driver ne "NULL" && [[[$driver getInst] getMaster] isSequential])} {
      set stitched 1
      break
    }
  }
  if {!$stitched} {
    set needed [expr {int(ceil([llength $scan_flops] / double([llength $own])))}]
    check chain_length [expr {$needed < $max_chain_length}] \
      "not stitched yet: [llength $scan_flops] scan flops in [llength $own] chains need $needed a chain, under $max_chain_length"
  } else {
    set lengths {}
    set broken {}
    set mixed {}
    dict for {clock indices} $chains {
      foreach index $indices {
        set port [$block findBTerm "scan_in\[$index\]"]
        set length 0
        set roots {}
        set ends {}
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        while {$net ne "NULL" && $length <= 2 * $max_chain_length} {
          lassign [scan_next $net] flop ends
          if {$flop eq ""} break
          incr length
          foreach iterm [$flop getITerms] {
            if {[pin_name $iterm] eq "CLK"} {
              lappend roots [clock_root $iterm]
            }
          }
          set net NULL
          foreach iterm [$flop getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [scan_next [$iterm getNet]] after reached
            if {$after ne "" || [lsearch -glob $reached scan_out*] >= 0} {
              set net [$iterm getNet]
            }
          }
        }
        lappend lengths $length
        if {$length == 0 || "scan_out\[$index\]" ni $ends} {
          lappend broken $index
        }
        if {[llength [lsort -unique $roots]] > 1} {
          lappend mixed $index
        }
      }
    }
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    check chain_count [expr {[llength $own] == [dict get $target chains] && $broken eq {}}] \
      "[llength $own] chains from scan_in to scan_out, broken: [expr {$broken eq {} ? "none" : $broken}]"
    check chain_length [expr {$longest > 0 && $longest < $max_chain_length}] "lengths $lengths, longest $longest, under $max_chain_length"
    check chain_domains [expr {$mixed eq {}}] "one clock a chain[expr {$mixed eq {} ? "" : ", mixed: $mixed"}]"
  }
}

# the lanes' own chains pass through the top
if {$level eq "mrm_top"} {
  set loose {}
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    foreach chain {0 1 2 3} {
      set index [expr {4 * $lane + $chain}]
      set port_in [$block findBTerm "scan_in\[$index\]"]
      set pin_in [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_in\[$chain\]"]}]
      set pin_out [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$chain\]"]}]
      if {$port_in eq "NULL" || $pin_in eq "NULL" || [lsearch [lindex [loads [$port_in getNet]] 0] $pin_in] < 0} {
        lappend loose "scan_in\[$index\]"
      }
      if {$pin_out eq "NULL" || "scan_out\[$index\]" ni [lindex [loads [$pin_out getNet]] 1]} {
        lappend loose "scan_out\[$index\]"
      }
    }
  }
  check lane_chains [expr {$loose eq {}}] "scan ports 0 to 15 reach the lanes' chains[expr {$loose eq {} ? "" : ", not: [lrange $loose 0 4]"}]"
}

finish
