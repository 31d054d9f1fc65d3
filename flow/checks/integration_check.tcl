# Integration of bwf with its DAC and ADC at one corner

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if { $corner ni {slow fast} } {
  utl::error FLW 100 "the integration check needs CORNER set to slow or fast, not '$corner'"
}
set repository [file normalize [file join [file dirname [info script]] .. ..]]
set views $::env(VIEWS_DIR)
set black_boxes [file join $repository views]
set top_dir [expr {[info exists ::env(INTEGRATION_DIR)] ? $::env(INTEGRATION_DIR) : [file join $repository tests integration]}]
set lane_report $::env(LANE_REPORT)
set layout $::env(REPORT_GDS)
puts "integration check: $corner corner of the views in $views"

# Allow the model and the block to differ by this much
# The model's arcs come out up to 1.0 ps earlier than the block's own latest arrivals at both
# corners, on lanes and forwarded clocks alike.
set tolerance [expr {[info exists ::env(INTEGRATION_TOLERANCE_PS)] ? $::env(INTEGRATION_TOLERANCE_PS) : 2.0}]

set failures 0
proc problem {text} {
  puts "integration check: $text"
  incr ::failures
}

# Stop on a missing input
set inputs [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $views/bwf.lef $views/bwf_$corner.lib $views/bwf_pins.txt \
  $black_boxes/fiber_dac.v $black_boxes/fiber_dac.lef $black_boxes/fiber_dac.lib \
  $black_boxes/fiber_adc.v $black_boxes/fiber_adc.lef $black_boxes/fiber_adc.max.lib $black_boxes/fiber_adc.min.lib \
  $top_dir/bwf_top.v $top_dir/bwf_top.sdc $top_dir/abstract_check.py $lane_report $layout $::env(KLAYOUT_TECH)]
foreach file $inputs {
  if { ![file exists $file] || [file size $file] == 0 } {
    utl::error FLW 101 "missing or empty input $file"
  }
}

# Run a command and count the warnings it gives
proc quietly {command} {
  tee -variable messages $command
  foreach line [split $messages \n] {
    if { [regexp {^\[(WARNING|ERROR)} $line] && ![regexp {STA-1214.*fiber_adc.*timing group from output port} $line] } {
      problem "$line (from $command)"
    }
  }
}

# Read the physical views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [list $views/bwf.lef $black_boxes/fiber_dac.lef $black_boxes/fiber_adc.lef] {
  quietly [list read_lef $lef]
}

# Read the timing views
# The ADC's data changes at any time between its two clock-to-output delays, so the latest is
# read for setup and the earliest for hold.
quietly [list read_liberty $views/bwf_$corner.lib]
quietly [list read_liberty $black_boxes/fiber_dac.lib]
quietly [list read_liberty -max $black_boxes/fiber_adc.max.lib]
quietly [list read_liberty -min $black_boxes/fiber_adc.min.lib]

# Link the top and read its constraints
quietly [list read_verilog $top_dir/bwf_top.v]
quietly [list link_design bwf_top]
quietly [list read_sdc $top_dir/bwf_top.sdc]

# Return the bits of the ports of a Verilog module, with their direction
proc verilog_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports [dict create]
  foreach {-> direction msb lsb names} [regexp -all -inline {(input|output)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)} $text] {
    if { $msb == "" } {
      dict set ports $names $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$names\[$bit\]" $direction
    }
  }
  return $ports
}

# Compare each black box's Verilog ports with its Liberty and LEF pins
set db [ord::get_db]
foreach cell {fiber_dac fiber_adc} {
  set ports [verilog_ports $black_boxes/$cell.v]
  set master [$db findMaster $cell]
  set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
  dict for {name direction} $ports {
    set lib_pin [lindex [get_lib_pins -quiet $cell/$name] 0]
    if { $lib_pin == {} } {
      problem "$cell.v has port $name, which $cell's Liberty lacks"
    } elseif { [get_property $lib_pin direction] != $direction } {
      problem "$name of $cell is $direction in Verilog and [get_property $lib_pin direction] in Liberty"
    }
    if { $name ni $lef_pins } {
      problem "$cell.v has port $name, which $cell.lef lacks"
    }
  }
  foreach name $lef_pins {
    if { ![dict exists $ports $name] } {
      problem "$cell.lef has pin $name, which $cell.v lacks"
    }
  }
  puts "integration check: $cell has [dict size $ports] ports in Verilog, [llength $lef_pins] pins in LEF"
}

# Compare the block's LEF pins with its timing model
set master [$db findMaster bwf]
set signal_pins 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  if { [get_lib_pins -quiet bwf/[$mterm getName]] == {} } {
    problem "bwf.lef has pin [$mterm getName], which bwf_$corner.lib lacks"
  }
}
foreach lib_pin [get_lib_pins bwf/*] {
  set name [get_property $lib_pin name]
  if { $name in {VDD VSS} || [get_lib_pins -quiet "bwf/$name\[*\]"] != {} } {
    continue
  }
  if { [$master findMTerm $name] == "NULL" } {
    problem "bwf_$corner.lib has pin $name, which bwf.lef lacks"
  }
}
puts "integration check: bwf has $signal_pins signal pins in LEF"

# Read the block's own figures from the lane report of this corner
set channel [open $lane_report]
set lines [split [read $channel] \n]
close $channel
if { ![regexp {written by flow/checks/lane_report.tcl} [lindex $lines 0]] ||
     ![regexp {corner (\w+)} [lindex $lines 1] -> report_corner] } {
  utl::error FLW 102 "$lane_report is no lane report"
}
if { $report_corner != $corner } {
  utl::error FLW 103 "$lane_report is for the $report_corner corner, not $corner"
}
set block_tx [dict create]
set block_rx [dict create]
set block_verdict ""
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $fields 0] {
    tx_model {
      if { [llength $fields] != 12 } {
        utl::error FLW 104 "unparsed line in $lane_report: $line"
      }
      dict set block_tx [lindex $fields 2] [lrange $fields 1 end]
    }
    rx_model {
      if { [llength $fields] != 5 } {
        utl::error FLW 104 "unparsed line in $lane_report: $line"
      }
      dict set block_rx [lindex $fields 2] [lrange $fields 3 4]
    }
    PASS: - FAIL: {
      set block_verdict $line
    }
  }
}
if { $block_verdict == "" || [dict size $block_tx] == 0 || [dict size $block_rx] == 0 } {
  utl::error FLW 105 "$lane_report is incomplete"
}
puts "integration check: block figures from $lane_report"
puts "integration check: [lindex $lines 1]"
if { [string match FAIL:* $block_verdict] } {
  problem "the block's own lane report fails: $block_verdict"
}

proc worst_slack {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc arrival {pin side edge} {
  set value [get_property [get_pins $pin] arrival_${side}_$edge]
  if { $value == "" || abs($value) > 1e20 } {
    problem "no $side $edge arrival at $pin"
    return 0.0
  }
  return $value
}

# Build the timing graph before reading arrivals
report_worst_slack -max > /dev/null
set period [get_property [get_clocks core_clk] period]

# Time each TX lane at the DAC against the falling edge of its forwarded clock
# The model carries only the latest arrival, so the hold is also judged from the block's earliest
# arrival. The DAC's requirements are read back from the timer's slacks.
puts ""
puts "TX lanes at the DAC: arrivals and slacks from the model, setup_b and hold_b from the block's latest and earliest"
puts "arrivals, diff_ps the largest difference of the model's arrivals from the block's latest"
puts [format "%-9s %-13s %8s %8s %8s %8s %8s %8s %8s %8s %8s %9s" group lane rise_ps fall_ps clock_ps \
  clock_f_ps setup_ps hold_ps setup_b hold_b diff_ps verdict]
set dac_lanes [lsort -dictionary [lmap pin [get_pins {u_dac/tx*_data* u_dac/tx*_frame}] {get_property $pin lib_pin_name}]]
if { $dac_lanes != [lsort -dictionary [dict keys $block_tx]] } {
  problem "the DAC lanes {$dac_lanes} differ from the lanes of the lane report"
}
set summaries {}
foreach group [lsort -unique [lmap figures [dict values $block_tx] {lindex $figures 0}]] {
  set clock_rise [arrival u_dac/$group max rise]
  set clock_fall [arrival u_dac/$group max fall]
  set worst_lane ""
  set worst_slack ""
  set times {}
  dict for {lane figures} $block_tx {
    lassign $figures lane_group -> block_rise block_fall block_rise_early block_fall_early block_clock_rise \
      block_clock_fall block_clock_fall_early block_before block_after
    if { $lane_group != $group } {
      continue
    }
    set rise [arrival u_dac/$lane max rise]
    set fall [arrival u_dac/$lane max fall]
    lappend times $rise $fall
    set setup [worst_slack max -to [get_pins u_dac/$lane]]
    set hold [worst_slack min -to [get_pins u_dac/$lane]]
    if { $setup == "" || $hold == "" } {
      problem "$lane has no timed path to the DAC"
      continue
    }
    set setup_requirement [expr {$clock_fall - max($rise, $fall) - $setup}]
    set hold_requirement [expr {$period + min($rise, $fall) - $clock_fall - $hold}]
    set block_setup [expr {$block_before - $setup_requirement}]
    set block_hold [expr {$block_after - $hold_requirement}]

    # Compare the model's arrivals with the block's latest arrivals
    set difference 0.0
    foreach {top block} [list $rise $block_rise $fall $block_fall $clock_rise $block_clock_rise $clock_fall $block_clock_fall] {
      if { abs($top - $block) > abs($difference) } {
        set difference [expr {$top - $block}]
      }
    }
    set verdict PASS
    if { abs($difference) > $tolerance } {
      set verdict MISMATCH
    } elseif { min($setup, $hold, $block_setup, $block_hold) < 0 } {
      set verdict FAIL
    }
    if { $verdict != "PASS" } {
      incr ::failures
    }
    set lane_worst [expr {min($setup, $hold, $block_setup, $block_hold)}]
    if { $worst_slack == "" || $lane_worst < $worst_slack } {
      set worst_slack $lane_worst
      set worst_lane $lane
    }
    puts [format "%-9s %-13s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %9s" $group $lane $rise $fall \
      $clock_rise $clock_fall $setup $hold $block_setup $block_hold $difference $verdict]
  }
  if { $times != {} } {
    lappend summaries [format "%s at the DAC: worst lane %s with %.1f ps, lane to lane skew %.1f ps, clock high %.1f ps" \
      $group $worst_lane $worst_slack [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [expr {$clock_fall - $clock_rise}]]
  }
}

# Time each RX lane at the block against rx_clk, with the ADC's data window
# The setup and hold requirement at the pin is read back from the slack, worse edge of each, and
# compared with the block's own.
set rx_period [get_property [get_clocks rx_clk] period]
set clock_arrival [arrival u_bwf/rx_clk max rise]
puts ""
puts "RX lanes at the block: slacks and pin requirements from the model with the ADC, the block's own requirements,"
puts "diff_ps the larger difference of the model's requirements from the block's"
puts [format "%-9s %-13s %8s %8s %10s %10s %10s %10s %8s %9s" group lane setup_ps hold_ps setup_req hold_req \
  setup_blk hold_blk diff_ps verdict]
set rx_lanes [lsort -dictionary [lmap pin [get_pins u_bwf/rx_data*] {get_property $pin lib_pin_name}]]
if { $rx_lanes != [lsort -dictionary [dict keys $block_rx]] } {
  problem "the RX lanes {$rx_lanes} differ from the lanes of the lane report"
}
set worst_lane ""
set worst_slack ""
foreach lane $rx_lanes {
  set pin u_bwf/$lane
  set setup ""
  set hold ""
  set setup_requirement ""
  set hold_requirement ""
  foreach edge {rise fall} {
    set late [worst_slack max -${edge}_to [get_pins $pin]]
    set early [worst_slack min -${edge}_to [get_pins $pin]]
    if { $late == "" || $early == "" } {
      problem "$lane has no $edge check at the block"
      continue
    }
    set edge_setup [expr {$rx_period + $clock_arrival - [arrival $pin max $edge] - $late}]
    set edge_hold [expr {[arrival $pin min $edge] - $clock_arrival - $early}]
    set setup [expr {$setup == "" ? $late : min($setup, $late)}]
    set hold [expr {$hold == "" ? $early : min($hold, $early)}]
    set setup_requirement [expr {$setup_requirement == "" ? $edge_setup : max($setup_requirement, $edge_setup)}]
    set hold_requirement [expr {$hold_requirement == "" ? $edge_hold : max($hold_requirement, $edge_hold)}]
  }
  if { $setup == "" || ![dict exists $block_rx $lane] } {
    continue
  }
  lassign [dict get $block_rx $lane] block_setup block_hold
  set difference [expr {$setup_requirement - $block_setup}]
  if { abs($hold_requirement - $block_hold) > abs($difference) } {
    set difference [expr {$hold_requirement - $block_hold}]
  }
  set verdict PASS
  if { abs($difference) > $tolerance } {
    set verdict MISMATCH
  } elseif { min($setup, $hold) < 0 } {
    set verdict FAIL
  }
  if { $verdict != "PASS" } {
    incr ::failures
  }
  if { $worst_slack == "" || min($setup, $hold) < $worst_slack } {
    set worst_slack [expr {min($setup, $hold)}]
    set worst_lane $lane
  }
  puts [format "%-9s %-13s %8.1f %8.1f %10.1f %10.1f %10.1f %10.1f %8.1f %9s" rx_clk $lane $setup $hold \
    $setup_requirement $hold_requirement $block_setup $block_hold $difference $verdict]
}
if { $worst_lane != "" } {
  lappend summaries [format "rx_clk at the block: worst lane %s with %.1f ps" $worst_lane $worst_slack]
}
puts ""
foreach summary $summaries {
  puts "summary $summary"
}

# Write the abstract as OpenROAD read it, for the comparison with the GDS and the pin order
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set abstract [file join [file dirname $lane_report] integration_abstract_${corner}_[pid].txt]
set channel [open $abstract w]
puts $channel [format "size %.4f %.4f" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
foreach mterm [$master getMTerms] {
  puts $channel "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $channel [format "shape %s %s %.4f %.4f %.4f %.4f" [$mterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
close $channel

# Compare the abstract with the GDS and the pin order
if { ![info exists ::env(PYTHON_EXE)] || ![file executable $::env(PYTHON_EXE)] } {
  problem "no Python with the KLayout module, PYTHON_EXE is not set"
} elseif { [catch {exec $::env(PYTHON_EXE) $top_dir/abstract_check.py $abstract $layout $views/bwf_pins.txt \
             $::env(KLAYOUT_TECH) 2>@1} output] } {
  puts $output
  problem "the abstract does not match the GDS or the pin order"
} else {
  puts $output
}
file delete $abstract

# Give the verdict
if { $failures > 0 } {
  puts "FAIL: integration_check $corner, $failures lanes or items fail or differ from the block by more than $tolerance ps"
  exit 1
}
puts "PASS: integration_check $corner, every lane meets the DAC and the block within $tolerance ps of the block's own figures"
