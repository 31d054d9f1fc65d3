# Placement repair and legalization
source [file dirname [info script]]/load.tcl

load_stage 4_2_spares.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the ports
# The forwarded clock outputs are held back, because the tree stage builds the chain after their
# forwarding buffers to match the lanes.
set forward_nets {}
foreach group $::env(FORWARD_GROUPS) {
  set net [[$block findBTerm [lindex [split $group :] 0]] getNet]
  $net setDoNotTouch 1
  lappend forward_nets $net
}
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(BUFFER_CELL) 0]
foreach net $forward_nets {
  $net setDoNotTouch 0
}

# Repair slew, capacitance and fanout in LVT
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design

# One tie cell for each pin it holds, placed beside the pin
# Synthesis maps every constant to one tie cell. In the run of 99fac7d the TIEHI net reached 27 pins
# from the east strip to the calibration unit, its routed slew was 437 ps at SS against the 320 ps
# limit, and repair_design leaves a tie cell's net alone, so the ECO could not repair it.
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  lassign $tie tie_cell tie_port
  set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 1.0 $tie_lib/$tie_cell/$tie_port
}

# Repair setup, letting critical cells move to SLVT
unset_dont_use $slvt_cells
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# The TX lanes are left out: their forwarded clock is only built with the tree, and their window
# binds them both ways, so they take no setup margin (before this, the first of the two rounds gave
# up on them). The second round goes on from where the first stops.
set lane_ports {}
foreach group $::env(FORWARD_GROUPS) {
  lappend lane_ports {*}[get_ports [lindex [split $group :] 1]]
}
set_false_path -to $lane_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000

# Legalize
detailed_placement
# No optimize_mirroring: in two runs of one flow at 12 threads with equal inputs it flipped three cells
# of the tree stage differently (runs of 36764a7 and signoff-06), and every later stage differed.
check_placement -verbose
global_connect

check_supplies
check_macros
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/place_setup_ends.rpt
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# Count cells and the SLVT share, spares apart
set cells 0
set spares 0
set slvt 0
set area 0.0
set used 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set used [expr {$used + $inst_area}]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  if { [string match $::env(SPARE_PREFIX)* [$inst getName]] } {
    incr spares
    continue
  }
  incr cells
  set area [expr {$area + $inst_area}]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
set report [open $reports/place.txt w]
puts $report [format "setup_wns_ps        %.1f" $wns]
puts $report [format "setup_tns_ps        %.1f" $tns]
puts $report [format "cells               %d" $cells]
puts $report [format "spare_cells         %d" $spares]
puts $report [format "cell_area_um2       %.1f" $area]
puts $report [format "slvt_pct            %.1f" [expr {100.0 * $slvt / $cells}]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "utilization_pct     %.2f" [expr {100 * $used / $core_area}]]
close $report
puts [exec cat $reports/place.txt]

write_stage 4_place

# Draw the placed layout
write_def $results/4_place.def
set env(PICTURE_LEFS) [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
puts [exec klayout -zz -r [file dirname [info script]]/picture.py -rd def_file=$results/4_place.def \
  -rd png_file=$reports/place.png -rd width_px=1600]
