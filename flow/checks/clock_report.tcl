# Clock insertion delay and skew at one corner

source [file join [file dirname [info script]] report_session.tcl]
set corner $::env(CORNER)

# Budgets
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_MAX_PS)] ? $::env(CLOCK_INSERTION_MAX_PS) : 350}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_MAX_PS)] ? $::env(CLOCK_SKEW_MAX_PS) : 80}]

# Measure each clock over its registers, rx_clk over the capture registers alone
# The memories are listed apart, since their clock pins are no register sinks of the tree.
set measured {
  core_clk  {*}           yes
  rx_clk    {rx.capture*} yes
  apb_clk   {*}           no
}
set failures 0
puts [format "%-9s %-6s %-12s %8s %12s %12s %10s %8s" clock corner sinks count insertion_ps earliest_ps skew_ps verdict]
foreach {clock pattern judged} $measured {
  set arrivals {}
  set macros {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input"] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { ![string match $pattern [get_full_name $cell]] } {
      continue
    }
    set arrival [clock_arrival $pin]
    if { $arrival == "" } {
      continue
    }
    if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
      lappend macros $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    puts "$clock: no register has a clock arrival"
    incr failures
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set verdict "-"
  if { $judged } {
    set verdict PASS
    if { $latest > $insertion_limit || $skew > $skew_limit } {
      set verdict FAIL
      incr failures
    }
  }
  puts [format "%-9s %-6s %-12s %8d %12.1f %12.1f %10.1f %8s" $clock $corner $pattern [llength $arrivals] \
    $latest $earliest $skew $verdict]
  if { [llength $macros] > 0 } {
    set mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]
    puts [format "%-9s %-6s %-12s %8d %12.1f %12.1f %10s %8s" $clock $corner memories [llength $macros] \
      [tcl::mathfunc::max {*}$macros] [tcl::mathfunc::min {*}$macros] \
      [format "%+.1f" [expr {[tcl::mathfunc::max {*}$macros] - $mean}]] "-"]
  }
}

# Give the verdict against insertion at most $insertion_limit ps and skew at most $skew_limit ps
if { $failures > 0 } {
  puts "FAIL: clock_report $corner, $failures clocks over insertion $insertion_limit ps or skew $skew_limit ps"
  exit 1
}
puts "PASS: clock_report $corner, every judged clock within insertion $insertion_limit ps and skew $skew_limit ps"
