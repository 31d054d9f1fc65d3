# Per-lane TX and RX timing at one corner

source [file join [file dirname [info script]] report_session.tcl]
set corner $::env(CORNER)
set corner_names {slow SS fast FF}
set table_file $::env(LANE_REPORT)
file mkdir [file dirname $table_file]

# Budgets
set window [expr {[info exists ::env(TX_WINDOW_PS)] ? $::env(TX_WINDOW_PS) : 40}]
set lane_skew_limit [expr {[info exists ::env(LANE_SKEW_MAX_PS)] ? $::env(LANE_SKEW_MAX_PS) : 50}]
set period [get_property [get_clocks core_clk] period]
set rx_period [get_property [get_clocks rx_clk] period]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Return the rise and fall arrival at a port, late, early or the mean of both
# The derates scale the early and late arrival alike, so the mean is the arrival without them.
proc arrivals {port which} {
  set pin [sta::get_port_pin [get_ports $port]]
  set times {}
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if { $late == "" || $early == "" || abs($late) > 1e20 || abs($early) > 1e20 } {
      utl::error FLW 90 "no $edge arrival at $port"
    }
    lappend times [dict get [dict create late $late early $early mean [expr {($late + $early) / 2.0}]] $which]
  }
  return $times
}

proc worst_slack {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set rows {}
proc row {args} {
  set text [format {*}$args]
  lappend ::rows $text
  puts $text
}

# Judge each TX lane against the rising edge of its forwarded clock at the pins
# The skew comes from mean arrivals. The slacks are the timer's own window check, which carries
# the derates and the 30 ps and 8 ps uncertainty.
set failures 0
set summaries {}
row "%-10s %-9s %-13s %8s %8s %8s %9s %9s %8s %8s %8s %7s" \
  section group lane rise_ps fall_ps clock_ps skew_rise skew_fall skew_ps setup_ps hold_ps verdict
foreach group $::env(FORWARD_GROUPS) {
  lassign [split $group :] clock_port pattern
  lassign [arrivals $clock_port mean] clock_rise clock_fall
  set times {}
  set worst_lane ""
  set worst_slack ""
  foreach port [port_names $pattern] {
    lassign [arrivals $port mean] rise fall
    lappend times $rise $fall
    set skew_rise [expr {$rise - $clock_rise}]
    set skew_fall [expr {$fall - $clock_rise}]
    set skew [expr {abs($skew_fall) > abs($skew_rise) ? $skew_fall : $skew_rise}]
    set setup [worst_slack max -to [get_ports $port]]
    set hold [worst_slack min -to [get_ports $port]]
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
    if { $setup != "nan" && ($worst_slack == "" || min($setup, $hold) < $worst_slack) } {
      set worst_slack [expr {min($setup, $hold)}]
      set worst_lane $port
    }
    row "%-10s %-9s %-13s %8.1f %8.1f %8.1f %9.1f %9.1f %8.1f %8.1f %8.1f %7s" tx $clock_port $port \
      $rise $fall $clock_rise $skew_rise $skew_fall $skew $setup $hold $verdict
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set verdict PASS
  if { $spread > $lane_skew_limit } {
    set verdict FAIL
    incr failures
  }
  lappend summaries [format "%s worst lane %s with %s ps of window slack, lane to lane skew %.1f ps (limit %s ps), clock high %.1f ps, %s" \
    $clock_port [expr {$worst_lane == "" ? "none" : $worst_lane}] \
    [expr {$worst_slack == "" ? "no" : [format %.1f $worst_slack]}] $spread $lane_skew_limit \
    [expr {$clock_fall - $clock_rise}] $verdict]
}

# Judge each RX lane's capture margin, its worst setup and hold slack from the pin
row ""
row "%-10s %-9s %-13s %8s %8s %9s %7s" section group lane setup_ps hold_ps margin_ps verdict
set worst_lane ""
set worst_margin ""
foreach port [port_names rx_data*] {
  # Read each slack at once, since the next search frees the paths of the last
  set setup [worst_slack max -from [get_ports $port]]
  set hold [worst_slack min -from [get_ports $port]]
  if { $setup == "" || $hold == "" } {
    row "%-10s %-9s %-13s no timed path to a capture register %7s" rx rx_clk $port FAIL
    incr failures
    continue
  }
  set margin [expr {min($setup, $hold)}]
  set verdict PASS
  if { $margin < 0 } {
    set verdict FAIL
    incr failures
  }
  if { $worst_margin == "" || $margin < $worst_margin } {
    set worst_margin $margin
    set worst_lane $port
  }
  row "%-10s %-9s %-13s %8.1f %8.1f %9.1f %7s" rx rx_clk $port $setup $hold $margin $verdict
}
if { $worst_lane != "" } {
  lappend summaries [format "rx_clk worst lane %s with %.1f ps of capture margin" $worst_lane $worst_margin]
}

# Time the lanes again as the timing model sees them, without derates, uncertainty and input drivers
# set_driving_cell has no undo, so each driver is cleared through the command behind it with no
# cell. The pin arrivals then start from ideal edges, as in the session that writes the model.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# Return the driver of a net in the database
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Return the net that drives the one signal net into a cell's inputs, tied inputs counting once
proc input_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  set nets [lsort -unique $nets]
  if { [llength $nets] != 1 } {
    utl::error FLW 92 "[$inst getName] has [llength $nets] input nets, not one"
  }
  return [lindex $nets 0]
}

# Return the clock net of the register that launches a lane
proc lane_clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      return [[$inst findITerm CLK] getNet]
    }
    set net [input_net $inst]
  }
  utl::error FLW 93 "no launching register found behind $port"
}

# Return the pin where a forwarded clock's path leaves its lanes' clock net
# The forwarded clock is walked back from its port through the chain until it reaches the net
# that also clocks the lane registers. The paths share everything up to that net's driver.
proc common_clock_pin {clock_port lane_port} {
  set lane_net [lane_clock_net $lane_port]
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    if { $net == $lane_net } {
      set driver [net_driver $net]
      return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set net [input_net [$driver getInst]]
  }
  utl::error FLW 94 "$clock_port does not reach the clock net of $lane_port's register"
}

# List the late and early arrival of each TX lane and of its clock's edges
# Before is the time from the lane's latest switch to the earliest falling clock edge, after the
# time from the latest falling edge to the lane's earliest next switch. Both add back the
# difference of late and early arrival at the pin that the lane's clock and the forwarded clock
# share (clock reconvergence pessimism, the smaller of rise and fall), since one edge cannot be early
# and late at once on the shared part, as the timer does in its own checks.
row ""
row "%-10s %-9s %-13s %9s %9s %10s %10s %10s %10s %11s %9s %8s" section group lane rise_late fall_late \
  rise_early fall_early clock_rise clock_fall clock_fall_e before_ps after_ps
foreach group $::env(FORWARD_GROUPS) {
  lassign [split $group :] clock_port pattern
  lassign [arrivals $clock_port late] clock_rise clock_fall
  set clock_fall_early [lindex [arrivals $clock_port early] 1]
  set common_pins [lsort -unique [lmap port [port_names $pattern] {get_full_name [common_clock_pin $clock_port $port]}]]
  if { [llength $common_pins] != 1 } {
    utl::error FLW 95 "the lanes of $clock_port share the clock with it up to different pins: $common_pins"
  }
  set common [get_pins [lindex $common_pins 0]]
  set pessimism {}
  foreach edge {rise fall} {
    lappend pessimism [expr {[get_property $common arrival_max_$edge] - [get_property $common arrival_min_$edge]}]
  }
  set credit [tcl::mathfunc::min {*}$pessimism]
  if { $credit < 0 } {
    utl::error FLW 96 "late arrival before early at [get_full_name $common]"
  }
  row "%-10s %-9s shared clock up to %s, pessimism %.1f ps rise, %.1f ps fall, %.1f ps added back" tx_crpr $clock_port \
    [get_full_name $common] {*}$pessimism $credit
  foreach port [port_names $pattern] {
    lassign [arrivals $port late] rise_late fall_late
    lassign [arrivals $port early] rise_early fall_early
    set before [expr {$clock_fall_early - max($rise_late, $fall_late) + $credit}]
    set after [expr {$period + min($rise_early, $fall_early) - $clock_fall + $credit}]
    row "%-10s %-9s %-13s %9.1f %9.1f %10.1f %10.1f %10.1f %10.1f %11.1f %9.1f %8.1f" tx_model $clock_port $port \
      $rise_late $fall_late $rise_early $fall_early $clock_rise $clock_fall $clock_fall_early $before $after
  }
}

# List each RX lane's setup and hold requirement at the pin, worse edge of each
# These are the figures that the model gives as setup and hold constraints against rx_clk.
row ""
row "%-10s %-9s %-13s %12s %11s" section group lane setup_pin_ps hold_pin_ps
set clock_arrival [get_property [sta::get_port_pin [get_ports rx_clk]] arrival_max_rise]
set setup_pins {}
foreach port [port_names rx_data*] {
  set pin [sta::get_port_pin [get_ports $port]]
  set setup_pin ""
  set hold_pin ""
  foreach edge {rise fall} {
    set late [worst_slack max -${edge}_from [get_ports $port]]
    set early [worst_slack min -${edge}_from [get_ports $port]]
    if { $late == "" || $early == "" } {
      utl::error FLW 91 "no $edge path from $port without derates"
    }
    set edge_setup [expr {$rx_period + $clock_arrival - [get_property $pin arrival_max_$edge] - $late}]
    set edge_hold [expr {[get_property $pin arrival_min_$edge] - $clock_arrival - $early}]
    set setup_pin [expr {$setup_pin == "" ? $edge_setup : max($setup_pin, $edge_setup)}]
    set hold_pin [expr {$hold_pin == "" ? $edge_hold : max($hold_pin, $edge_hold)}]
  }
  lappend setup_pins $setup_pin
  row "%-10s %-9s %-13s %12.1f %11.1f" rx_model rx_clk $port $setup_pin $hold_pin
}
lappend summaries [format "rx_clk spread of the setup requirement over the lanes %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$setup_pins] - [tcl::mathfunc::min {*}$setup_pins]}]]

# Give the verdict
row ""
foreach summary $summaries {
  row "summary %s" $summary
}
if { $failures > 0 } {
  row "FAIL: lane_report %s, %d lanes or groups outside the window of +/-%s ps, the lane skew of %s ps or a capture margin of 0 ps" \
    $corner $failures $window $lane_skew_limit
} else {
  row "PASS: lane_report %s, every TX lane within +/-%s ps of its clock and %s ps of its group, every RX lane with margin" \
    $corner $window $lane_skew_limit
}

# Write the table
set channel [open $table_file w]
puts $channel "# Lane timing of bwf at [dict get $corner_names $corner], written by flow/checks/lane_report.tcl"
puts $channel "# database $::env(REPORT_ODB), corner $corner, constraints $::env(SDC_FILE)"
puts $channel "# tx and rx: sign-off timing in ps, TX arrivals from the core_clk edge at the pins as the mean of early and late"
puts $channel "# tx_model and rx_model: without derates, uncertainty and input drivers, the conditions of the timing model"
puts $channel [join $rows \n]
close $channel
puts "lane report: wrote $table_file"
if { $failures > 0 } {
  exit 1
}
