set level $::env(LEVEL)
set step $::env(STEP)
set handoff $::env(HANDOFF)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_views build/flow_scratch/lib
set lane_handoff [file dirname $handoff]/mrm_lane
set tolerance 0.010

set passed 0
set failed 0
proc check {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::level $name: $detail"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  puts "read-back of $::level ($::step): $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# runs a read and fails on an error or on any warning, since OpenSTA only warns about what it cannot use
proc strict {name script} {
  sta::redirect_string_begin
  set error [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$error} {
    check $name 0 "read failed ([lindex [split $message "\n"] 0])"
    return 0
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      check $name 0 $line
      return 0
    }
  }
  return 1
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# port bits of the hand-off netlist, which holds the one module
proc netlist_ports {file} {
  set ports {}
  foreach {- first last name} [regexp -all -inline -line {^ (?:input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);} \
                                 [read_text $file]] {
    if {$first eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  return [lsort $ports]
}

proc first_difference {expected found} {
  set missing [lmap name $expected {if {$name in $found} continue; set name}]
  set extra [lmap name $found {if {$name in $expected} continue; set name}]
  return "[llength $missing] missing ([join [lrange $missing 0 2] {, }]), [llength $extra] extra ([join [lrange $extra 0 2] {, }])"
}

foreach file [list $handoff/$level.v $handoff/$level.lef] {
  if {![file isfile $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}
set ports [netlist_ports $handoff/$level.v]
if {[llength $ports] == 0} {
  check netlist 0 "no port of module $level found in $handoff/$level.v"
  finish
}

if {$step eq "views"} {
  # abstract, read after the libraries' own
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$sram.lef
  if {$level eq "mrm_top"} {
    read_lef $lane_handoff/mrm_lane.lef
  }
  if {[catch {read_lef $handoff/$level.lef} message]} {
    check lef 0 "$handoff/$level.lef could not be read ([lindex [split $message "\n"] 0])"
    finish
  }
  if {![string match "*\nEND LIBRARY*" [read_text $handoff/$level.lef]]} {
    check lef 0 "$handoff/$level.lef has no END LIBRARY"
    finish
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    check lef 0 "$handoff/$level.lef defines no macro $level"
    finish
  }
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } elseif {[llength [$mterm getMPins]] > 0} {
      lappend signals [$mterm getName]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  check lef [expr {[$master getType] eq "BLOCK" && [lsort $supplies] eq {VDD VSS}}] [format \
    "%s %s of %.2f x %.2f um, supply pins %s" $level [$master getType] [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [join [lsort $supplies] " and "]]
  set signals [lsort $signals]
  check "lef pins" [expr {$signals eq $ports}] [expr {$signals eq $ports ? "[llength $signals] signal pins with shapes, as the netlist's ports" : \
    "against the netlist's ports: [first_difference $ports $signals]"}]

  # each corner's model, against the abstract's pins
  set pins [lsort [concat $signals $supplies]]
  foreach corner {slow typ fast} {
    set file $handoff/${level}_$corner.lib
    if {![file isfile $file]} {
      check "liberty $corner" 0 "$file is missing"
      continue
    }
    if {![strict "liberty $corner" {read_liberty $file}]} continue
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cell] != 1} {
      check "liberty $corner" 0 "$file has no cell $level in a library ${level}_$corner"
      continue
    }
    set names [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {
      if {[$pin is_bus]} continue
      get_name $pin
    }]]
    set arcs [llength [regexp -all -inline {timing\(\)} [read_text $file]]]
    check "liberty $corner" [expr {$names eq $pins && $arcs > 0}] [expr {$names eq $pins ? \
      "cell $level with [llength $names] pins as the abstract, $arcs timing groups" : \
      "cell $level against the abstract's pins: [first_difference $pins $names]"}]
  }

  # the lane's views are those that the top was built and timed with
  if {$level eq "mrm_lane"} {
    foreach view [list mrm_lane.lef mrm_lane_slow.lib mrm_lane_typ.lib mrm_lane_fast.lib] {
      set built [file dirname $out]/mrm_lane/views/$view
      if {![file isfile $built]} {
        check "lane view $view" 0 "$built is missing"
      } else {
        set same [expr {[read_text $handoff/$view] eq [read_text $built]}]
        check "lane view $view" $same [expr {$same ? "equal to $built" : "differs from $built, with which the top was built"}]
      }
    }
  }
  finish
}

# timing of the netlist with its parasitics and constraints, at the final report's corners
set corners {slow fast}
define_corners {*}$corners
set liberty_files [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/${sram}_fast_1p32V_m55C.lib]]
foreach corner $corners {
  if {$level eq "mrm_top"} {
    dict lappend liberty_files $corner $lane_handoff/mrm_lane_$corner.lib
  }
  foreach file [dict get $liberty_files $corner] {
    if {![strict "liberty $corner" {read_liberty -corner $corner $file}]} finish
  }
}
if {![strict netlist {read_verilog $handoff/$level.v}]} finish
if {![strict link {
  if {![link_design $level]} {
    error "$level did not link"
  }
}]} finish
if {![strict sdc {read_sdc $handoff/${level}_func.sdc}]} finish
foreach corner $corners {
  set spef $handoff/${level}_$corner.spef
  if {![strict "spef $corner" {read_spef -corner $corner $spef}]} finish

  # the final report read a copy of the extraction scaled for each corner, which the hand-off's must equal
  set copy $out/final_$corner.spef
  if {[file isfile $copy]} {
    set same [expr {[read_text $spef] eq [read_text $copy]}]
    check "spef $corner" $same [expr {$same ? "equal to $copy, which the final report read" : "differs from $copy"}]
  } else {
    puts "note $level: the final report was timed without $copy, so at the nominal capacitance of final.spef"
  }
}
check netlist 1 "[llength $ports] ports, read and linked with [file tail $handoff/${level}_func.sdc] and the SPEF at slow and fast"

if {![file isfile $out/reports/final.rpt]} {
  check report 0 "$out/reports/final.rpt is missing"
  finish
}
set report [read_text $out/reports/final.rpt]
foreach {check corner side} {setup slow max hold fast min} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "note %s: %s at %s with the hand-off's constraints: worst slack %.3f ns at %s" $level $check $corner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# the flow's final report gives the chains' inputs four core periods, since they are captured only in shift
# mode (flow/load.tcl), while the functional constraints of the hand-off hold them to one period. the
# comparison takes the flow's limit, and the line above gives the hand-off's own figure
set_max_delay 30.0 -from [get_ports -quiet scan_in*]
foreach {check corner side} {setup slow max hold fast min} {
  set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]
  if {![regexp -line "^$check at $corner: wns (\\S+) ns" $report -> reported] || ![string is double -strict $reported]} {
    check "$check at $corner" 0 "no '$check at $corner: wns' line in $out/reports/final.rpt"
    continue
  }
  set difference [expr {abs($slack - $reported)}]
  check "$check at $corner" [expr {$difference <= $tolerance + 1e-9}] [format \
    "worst slack %.3f ns, final report %.3f ns, %.0f ps apart (at most %.0f)" $slack $reported \
    [expr {$difference * 1000}] [expr {$tolerance * 1000}]]
}
finish
