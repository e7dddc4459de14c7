sta::set_thread_count 1

proc fail {message} {
  puts "error $message"
  exit 1
}

foreach file [concat $::env(LIBS) $::env(NETLIST) $::env(SDC) $::env(VCD)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
foreach file $::env(LIBS) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
if {![link_design $::env(TOP)]} {
  fail "$::env(TOP) did not link"
}

# the constraints go first, since OpenSTA times a load set after the parasitics wrongly
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    fail "$::env(SPEF) is missing"
  }
  read_spef $::env(SPEF)
}

# OpenSTA gives a clock's network the clock's own activity, whatever the VCD says, and sets no activity on a clock
# port. a clock whose port does not toggle in the window is stopped there, so it is deleted and the VCD read
# again, which gives its network the VCD's activity. read_vcd needs a clock, so a virtual one stands in for the last
sta::redirect_string_begin
read_vcd -scope $::env(SCOPE) $::env(VCD)
set messages [sta::redirect_string_end]
puts -nonewline $messages
set stopped [lsort -unique [lmap {- clock} [regexp -all -inline {clock (\S+) pin \S+ has no vcd transitions} $messages] {
  set clock
}]]
if {[llength $stopped] > 0} {
  foreach clock $stopped {
    puts "stopped clock $clock"
    delete_clock [get_clocks $clock]
  }
  if {[llength [all_clocks]] == 0} {
    create_clock -name virtual -period 1000.0
  }
  read_vcd -scope $::env(SCOPE) $::env(VCD)
}
report_activity_annotation
puts "power"
report_power -format json -digits 6
puts "done"
