# Timing ECO on the routed database
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage 6_3_fill.odb
leave_out_lanes
set block [ord::get_db_block]

# Time on the routed parasitics, one annotation a corner
foreach corner $::corners {
  read_spef -corner $corner $results/6_eco_before.spef
}
report_corners eco_before

# Rename each net that shares its name with an instance or with a port it does not reach
# The clock stage names a clock gate's copy and its output net alike, and synthesis named the constant
# that the RTL drives onto the scan outputs after scan_out[0]. A Verilog netlist joins such names, so
# the netlists written for sign-off would not read, or would short a scan output to its old tie.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if { [$block findInst [$net getName]] != "NULL" || ($bterm != "NULL" && [$bterm getNet] != $net) } {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "ECO: $renamed nets renamed apart from instances and ports"
}

# Leave the database as it is when nothing fails
set failing 0
foreach corner $::corners {
  foreach side {-max -min} {
    if { [sta::worst_slack -corner $corner $side] < 0 } {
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
  write_stage 6_final
  write_def $results/6_final.def
  write_verilog $results/6_final.v
  exit
}

# Note every cell's master and place, so that only what repair changes is moved and rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed parasitics, with global routing kept incremental
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5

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

# Keep a site free on each side of a new cell
# A new cell that abutted a routed flop left its scan enable pin with no access point (DRT-1231).
set changed_names {}
foreach inst $changed {
  lappend changed_names [$inst getName]
}
if { [llength $changed_names] > 0 } {
  set_placement_padding -instances [get_cells $changed_names] -left 1 -right 1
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
puts "ECO: [dict size $rerouted] nets to route again"
global_route -end_incremental

# Route, and route again while the router names pins without an access point
# An untouched net can meet a pin just across a worker's edge from every access point of that pin
# (scan_en on the SE bars of the scan flops), and detailed_route then stops with DRT-1231. Dropping
# that net's wires lets the router reach the pin afresh within the net's global route guides.
set attempt 1
while { [catch {tee -variable route_log [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]} message] } {
  set stranded [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if { [llength $stranded] == 0 || $attempt >= 4 } {
    utl::error FLW 23 "ECO detailed route failed on attempt $attempt: $message"
  }
  foreach {- pin} $stranded {
    set split [string last / $pin]
    set owner [string range $pin 0 [expr {$split - 1}]]
    set term [string range $pin [expr {$split + 1}] end]
    if { $owner == "PIN" } {
      set object [$block findBTerm $term]
    } elseif { [set inst [$block findInst $owner]] != "NULL" ||
               [set inst [$block findInst [string map {\\ {}} $owner]]] != "NULL" } {
      set object [$inst findITerm $term]
    } else {
      set object NULL
    }
    if { $object == "NULL" || [$object getNet] == "NULL" } {
      utl::error FLW 24 "ECO: pin $pin named by the router is not in the block"
    }
    set net [$object getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
    puts "ECO: $pin has no access point, the wires of [$net getName] are dropped"
  }
  incr attempt
  puts "ECO: detailed route attempt $attempt"
}
set violations [lindex [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log] end]
if { $violations == "" } {
  utl::error FLW 25 "ECO: detailed route reported no violation count"
}
puts "ECO: routed in $attempt attempts with $violations violations, [dict size $rerouted] nets routed again"

# Fill and write the new final database
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies
rename_clashing_nets
write_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v

# Report timing on parasitics extracted afresh
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::corners {
  read_spef -corner $corner $results/6_final.spef
}
report_corners eco
