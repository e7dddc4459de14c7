set master_name mrm_lane
set pin_name clk
set port_name clk
foreach name {master_name pin_name port_name} variable {MASTER PIN PORT} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set width_factor 2.0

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
  puts "clock trunk check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# inputs, a database or LEF and DEF
if {[info exists ::env(DEF)]} {
  set inputs [concat $::env(LEFS) $::env(DEF)]
} else {
  set inputs [list $::env(DATABASE)]
}
foreach file $inputs {
  if {![file isfile $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check inputs 0 "[join $inputs] holds no design"
  finish
}
set dbu [$block getDbUnitsPerMicron]

# trunk nets, from each clock pin back through single-input cells to the port
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master_name} {
    lappend targets $inst
  }
}
check targets [expr {[llength $targets] > 0}] "[llength $targets] instances of $master_name"

set trunk_nets {}
foreach inst $targets {
  set label "path to [$inst getName]/$pin_name"
  set iterm [$inst findITerm $pin_name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set reached 0
  set stop "no net on the pin"
  while {$net ne "NULL"} {
    if {[lsearch -exact $trunk_nets $net] < 0} {
      lappend trunk_nets $net
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port_name] >= 0} {
      set reached 1
      break
    }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    if {[llength $drivers] != 1} {
      set stop "[$net getName] has [llength $drivers] drivers"
      break
    }
    set driver [lindex $drivers 0]
    set inputs [lmap term [$driver getITerms] {
      expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
    }]
    # a clock gate in the trunk is followed through its clock pin
    if {[$driver findITerm GCLK] ne "NULL" && [$driver findITerm CLK] ne "NULL"} {
      set inputs [list [[$driver findITerm CLK] getNet]]
    }
    if {[llength $inputs] != 1} {
      set stop "[$driver getName] ([[$driver getMaster] getName]) has [llength $inputs] connected inputs"
      break
    }
    set net [lindex $inputs 0]
  }
  check $label $reached [expr {$reached ? "reaches port $port_name" : "stops: $stop"}]
}

# width of every wire segment, vias aside
foreach net $trunk_nets {
  set label "trunk net [$net getName]"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    check $label 0 "no wires"
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set segments 0
  set narrow 0
  set narrowest ""
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      incr segments
      set layer [$shape getTechLayer]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set ratio [expr {double($width) / [$layer getWidth]}]
      if {$ratio < $width_factor} {
        incr narrow
      }
      if {$narrowest eq "" || $ratio < [lindex $narrowest 0]} {
        set narrowest [list $ratio [expr {$width / double($dbu)}] [$layer getName] \
          [expr {[$layer getWidth] / double($dbu)}] [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
      }
    }
  }
  if {$segments == 0} {
    check $label 0 "no wire segments"
    continue
  }
  lassign $narrowest ratio width layer default x y
  check $label [expr {$narrow == 0}] [format "%d of %d segments under %.1f times the default width, narrowest %.3f um on %s (default %.3f) at (%.2f, %.2f)" \
    $narrow $segments $width_factor $width $layer $default $x $y]
}

finish
