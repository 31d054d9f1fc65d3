# Timing ECO on the routed database, in one mode
# The shift pass runs first and the functional passes last, so that functional setup and hold are
# repaired and reported on what shift repair left. A net that repair splits keeps the parasitics
# read for it before, so the functional pass can leave hold misses that only the next extraction
# shows. The hold pass repairs them on that extraction, and setup stays protected.
source [file dirname [info script]]/corners.tcl

set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set ::clock_tree_built 1
load_stage $input.odb
if { $mode in {func hold} } {
  leave_out_lanes
}
set block [ord::get_db_block]

# Time on the routed parasitics, one annotation a corner
foreach corner $::corners {
  read_spef -corner $corner $results/$input.spef
}
report_corners ${output}_before
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_before_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $mode mode, $electrical slew and capacitance misses before repair"

source [file dirname [info script]]/eco_route.tcl

# Leave the database as it is when nothing fails
# In the functional pass, setup counts as failing below its ECO margin, which repair aims at.
set failing [expr {$mode == "func" ? $electrical : 0}]
foreach corner $::corners {
  foreach side [expr {$mode == "hold" ? {-min} : {-max -min}}] {
    set limit [expr {$mode == "func" && $side == "-max" ? $::env(ECO_SETUP_MARGIN_PS) : 0}]
    if { [sta::worst_slack -corner $corner $side] < $limit } {
      incr failing
    }
  }
}
if { $failing == 0 || !$::env(ECO_REPAIR) } {
  if { $failing == 0 } {
    puts "ECO: no setup or hold violation remains, the routed database is written unchanged"
  } else {
    puts "ECO: repair is switched off, the routed database is written unchanged with $failing corner checks failing"
  }
  rename_clashing_nets
  write_stage $output
  file copy -force $results/$input.spef $results/$output.spef
  if { $output == "6_final" } {
    write_def $results/6_final.def
    write_verilog $results/6_final.v
  }
  exit
}

# Note every cell's master and place, so that only what repair changes is moved and rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed parasitics, with global routing kept incremental
# Slew is repaired with a margin because a net that repair touches is timed on its placement estimate
# until it is routed again. Setup is repaired again after hold repair.
remove_fillers
global_route -start_incremental

# Time each net that repair changes on a placement estimate, and every other net on the SPEF
# With only the SPEF read, the timer has no estimate to put in place of a net that repair splits or
# rebuffers (EST-0027), so such a net kept its old routed load: in signoff-04 a register output kept
# 24.2 fF for a 3.2 fF net and hid a hold miss of -17.7 ps at FF. Estimating every net from the
# placement and reading the SPEF over it keeps the routed parasitics of untouched nets, and repair then
# estimates again each net that it changes. A global-routing estimate is no use here: the incremental
# global route holds no route for a detail-routed net and gave such nets no wire at all.
proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    lappend slacks [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}
set spef_slacks [worst_slacks]
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $results/$input.spef
}
foreach spef_slack $spef_slacks again [worst_slacks] {
  if { abs($spef_slack - $again) > 0.05 } {
    utl::error FLW 28 "ECO: the SPEF read over the estimate gives $again ps where it gave $spef_slack ps alone"
  }
}
puts "ECO: the SPEF read over the placement estimate gives the same worst slacks"

# Setup repair leaves buffering out: a rebuffered net's tree is built from global routes, and the
# incremental global route holds none for a detail-routed net. In the run of bd2a8f8 the functional
# pass stopped there with RSZ-0074 ("found route to 1 pins, expected 8") on a -17.4 ps setup miss at
# SS, which sizing alone then repaired (two cells to a faster threshold voltage).
if { $mode == "func" } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000 -skip_buffering
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000 -skip_buffering
} elseif { $mode == "hold" } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5
} else {
  repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN_PS) -max_buffer_percent 5
}
report_corners ${output}_repaired

# Legalize only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Keep two sites free on each side of a new cell
# With one site, a full route of the run of e5917a1 kept 95 violations, nearly all shorts on M2 at the
# pins of new hold buffers and their neighbours.
set changed_names {}
foreach inst $changed {
  lappend changed_names [$inst getName]
}
if { [llength $changed_names] > 0 } {
  set_placement_padding -instances [get_cells $changed_names] -left 2 -right 2
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] cells new or resized"

# Drop the wires of every net on a changed or moved cell, then route them again
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]] } {
      continue
    }
    dict set rerouted [$net getName] 1
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [dict size $rerouted] nets on changed or moved cells to route again"

# Drop the wires of the nets on the cells beside a changed one too
# The router stopped with DRT-1231 on a routed pin of an untouched flop 0.8 to 2.0 um from a new hold
# buffer, each time on another one (runs of 7c63ca3 and e5917a1). Routed again from their guides,
# such nets take access points that fit their new neighbours.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend moved $inst
  }
}
set neighbours [drop_neighbour_wires $moved $::env(ECO_NEIGHBOUR_UM) rerouted]
puts "ECO: $neighbours cells lie within $::env(ECO_NEIGHBOUR_UM) um of them, [dict size $rerouted] nets to route again in all"
global_route -end_incremental

# Route, in new sessions as long as the router asks for it (eco_pass.sh), then fill and write
set rerouted_count [dict size $rerouted]
route_eco $reports/eco_drc.rpt rerouted $results/${output}_retry.odb
puts "ECO: routed clean in the first session, $rerouted_count nets routed again"
finish_eco $output
