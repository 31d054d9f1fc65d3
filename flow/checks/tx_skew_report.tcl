# TX clock to data skew and RX capture margin at one corner

source [file join [file dirname [info script]] report_session.tcl]
set corner $::env(CORNER)

# Budgets
set lane_skew_limit [expr {[info exists ::env(LANE_SKEW_MAX_PS)] ? $::env(LANE_SKEW_MAX_PS) : 50}]
set window [expr {[info exists ::env(TX_WINDOW_PS)] ? $::env(TX_WINDOW_PS) : 40}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc worst_slack {to side args} {
  set paths [find_timing_paths {*}$args -to $to -path_delay $side]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_slack_from {from side} {
  set paths [find_timing_paths -from $from -path_delay $side]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc switching {port} {
  set pin [sta::get_port_pin $port]
  set rise [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set fall [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0}]
  return [list $rise $fall]
}

# Compare each lane with the rising edge of its group's forwarded clock at the pins
# Skew is the lane's switching time less the clock edge, from the mean of early and late arrival.
# The window check is the timer's own setup and hold check against the forwarded clock, which
# carries the 30 ps and 8 ps uncertainty.
set failures 0
puts [format "%-13s %-6s %9s %9s %9s %9s %9s %9s %8s" lane corner rise_ps fall_ps clock_ps skew_ps setup_ps hold_ps verdict]
foreach group $::env(FORWARD_GROUPS) {
  lassign [split $group :] clock_port pattern
  set clock_pin [get_ports $clock_port]
  set clock_edge [lindex [switching $clock_pin] 0]
  set times {}
  foreach port [port_names $pattern] {
    lassign [switching [get_ports $port]] rise fall
    lappend times $rise $fall
    set skew [expr {max($rise, $fall) - $clock_edge}]
    if { abs(min($rise, $fall) - $clock_edge) > abs($skew) } {
      set skew [expr {min($rise, $fall) - $clock_edge}]
    }
    set setup [worst_slack [get_ports $port] max]
    set hold [worst_slack [get_ports $port] min]
    set verdict PASS
    if { $setup == "" || $hold == "" } {
      set verdict FAIL
      set setup [set hold nan]
    } elseif { $setup < 0 || $hold < 0 || abs($skew) > $window } {
      set verdict FAIL
    }
    if { $verdict == "FAIL" } {
      incr failures
    }
    puts [format "%-13s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %8s" $port $corner $rise $fall $clock_edge \
      $skew $setup $hold $verdict]
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set verdict PASS
  if { $spread > $lane_skew_limit } {
    set verdict FAIL
    incr failures
  }
  puts [format "%-13s %-6s lane to lane skew %.1f ps, limit %s ps %8s" $clock_port $corner $spread $lane_skew_limit $verdict]
}

# Take the capture margin of each RX lane as its worst setup and hold slack from the pin
puts [format "%-13s %-6s %9s %9s %9s %8s" lane corner setup_ps hold_ps margin_ps verdict]
foreach port [port_names rx_data*] {
  # Read each slack at once, since the next search frees the paths of the last
  set setup [worst_slack_from [get_ports $port] max]
  set hold [worst_slack_from [get_ports $port] min]
  set verdict PASS
  if { $setup == "" || $hold == "" } {
    puts [format "%-13s %-6s no timed path to a capture register %8s" $port $corner FAIL]
    incr failures
    continue
  }
  set margin [expr {min($setup, $hold)}]
  if { $margin < 0 } {
    set verdict FAIL
    incr failures
  }
  puts [format "%-13s %-6s %9.1f %9.1f %9.1f %8s" $port $corner $setup $hold $margin $verdict]
}

# Give the verdict
if { $failures > 0 } {
  puts "FAIL: tx_skew_report $corner, $failures lanes or groups outside the window of +/-$window ps or lane skew $lane_skew_limit ps"
  exit 1
}
puts "PASS: tx_skew_report $corner, every lane within +/-$window ps of its clock and every group within $lane_skew_limit ps"
