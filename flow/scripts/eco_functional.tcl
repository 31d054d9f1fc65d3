# Functional ECO on the routed database
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_frozen.tcl
package require json

set ::clock_tree_built 1
set output $::env(ECO_OUTPUT)
read_db $::env(ECO_START_ODB)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set channel [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $channel]]
close $channel

set before [note_cells]
set start_cells [dict size $before]

remove_fillers
global_route -start_incremental

# Leave the TX lanes out of repair, as the base flow's ECO passes do
leave_out_lanes

# Find a net of the plan, making it if its name is a new one
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    if { ![string match "$::env(ECO_PREFIX)*" $name] } {
      utl::error FLW 60 "ECO: net $name of the plan is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Nets whose wires must be laid again
set touched [dict create]
proc touch {net} {
  global touched
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set touched [$net getName] $net
  }
}

# Add the gates of the changed cones
set new_insts {}
dict for {name cell} [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if { $master == "NULL" } {
    utl::error FLW 61 "ECO: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
}
dict for {name cell} [dict get $plan cells] {
  set inst [$block findInst $name]
  dict for {pin net_name} [dict get $cell pins] {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Add the new registers as scan flops, clock and chain left for later
set scan_twins [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twins $plain $scan
}
set new_registers {}
foreach register [dict get $plan registers] {
  set master_name [dict get $register master]
  if { [dict exists $scan_twins $master_name] } {
    set master_name [dict get $scan_twins $master_name]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [dict get $register name]]
  lappend new_insts $inst
  lappend new_registers $inst
  dict for {pin net_name} [dict get $register pins] {
    if { $net_name == "null" } {
      continue
    }
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Move the changed register pins onto their new cones
set freed {}
foreach change [dict get $plan rewire] {
  set inst [$block findInst [dict get $change inst]]
  set iterm [$inst findITerm [dict get $change pin]]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    lappend freed $old
    touch $old
  }
  $iterm disconnect
  set net [eco_net [dict get $change net]]
  $iterm connect $net
  touch $net
}
puts "ECO: [llength $new_insts] cells added, [llength [dict get $plan rewire]] register pins moved to new cones"

# Sweep the gates that no longer drive anything
proc sweepable {inst} {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" || [$inst isDoNotTouch] } {
    return 0
  }

  # Keep spares, whose outputs drive nothing by design; spare flops are not dont_touch
  set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
  if { $prefix != "" && [string first $prefix [$inst getName]] == 0 } {
    return 0
  }
  if { [regexp $::env(ECO_KEEP_MASTERS) [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach other [$net getITerms] {
      if { $other != $iterm } {
        return 0
      }
    }
  }
  return 1
}

set swept {}
set queue {}
foreach net $freed {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    lappend queue [[$driver getInst] getName]
  }
}
while { [llength $queue] > 0 } {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![sweepable $inst] } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend inputs [$net getName]
    }
  }
  lappend swept $name
  odb::dbInst_destroy $inst
  foreach net_name $inputs {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      dict unset touched $net_name
      odb::dbNet_destroy $net
      continue
    }
    touch $net
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      lappend queue [[$driver getInst] getName]
    }
  }
}
puts "ECO: [llength $swept] gates swept that drove nothing"

# Start each new cell at the mean place of the cells it connects to, new ones included
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set placed [dict create]
foreach inst $new_insts {
  dict set placed [$inst getName] 0
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if { [dict exists $placed $name] && ![dict get $placed $name] } {
        continue
      }
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if { $count > 0 } {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if { ![dict get $placed [$inst getName]] } {
    utl::error FLW 62 "ECO: [$inst getName] connects to no placed cell"
  }
  $inst setPlacementStatus PLACED
}

# Legalize the new cells into free sites, with every other cell locked
# Two free sites on each side of a new cell, as the base flow's ECO keeps, leave the router room.
legalize_new_cells $before 2
puts "ECO: new cells legalized, no existing cell moved"

# Clock each new register from the nearest leaf of its siblings' clock
# A leaf takes at most ECO_LEAF_SINKS new registers, so that no leaf's slew and arrival move much.
proc distance {inst other} {
  lassign [$inst getLocation] x0 y0
  lassign [$other getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set leaf_sinks [dict create]
foreach register [dict get $plan registers] {
  set inst [$block findInst [dict get $register name]]
  set leaves [dict create]
  foreach sibling [dict get $register siblings] {
    set net [[[$block findInst $sibling] findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    dict set leaves [$net getName] [distance $inst $driver]
  }
  set best NULL
  foreach {name d} [lsort -stride 2 -index 1 -integer [dict get $leaves]] {
    if { ![dict exists $leaf_sinks $name] || [dict get $leaf_sinks $name] < $::env(ECO_LEAF_SINKS) } {
      set best [$block findNet $name]
      set best_distance $d
      break
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 67 "ECO: every leaf of the clock of [$inst getName] has $::env(ECO_LEAF_SINKS) new registers"
  }
  dict incr leaf_sinks [$best getName]
  [$inst findITerm CLK] connect $best
  touch $best
  puts "ECO: [$inst getName] clocked from [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from its driver"
}

# Put each new register into the chain of its nearest sibling, ahead of that sibling
set chain_report $::env(ECO_SCAN_REPORT)
foreach register [dict get $plan registers] {
  set inst [$block findInst [dict get $register name]]
  set best NULL
  foreach sibling [dict get $register siblings] {
    set other [$block findInst $sibling]
    if { [$other findITerm SI] == "NULL" || [[$other findITerm SI] getNet] == "NULL" } {
      continue
    }
    if { $best == "NULL" || [distance $inst $other] < [distance $inst $best] } {
      set best $other
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 64 "ECO: no scan flop shares the clock of [$inst getName]"
  }
  set scan_input [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_input
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $scan_input
  touch [[$best findITerm SE] getNet]
  touch [[$inst findITerm QN] getNet]
  lappend ::scan_links [list [$inst getName] [$best getName]]
  puts "ECO: [$inst getName] joins the chain ahead of [$best getName]"
}

# Size and buffer the new logic before routing
# A start cell that repair resizes beyond the free sites beside it is put back, and no buffer is
# removed, so that no start cell moves or goes. The ECO passes after routing repair what extraction
# shows.
# Time the nets that the patch left alone on the start database's parasitics, and the others on
# estimates. Nets whose pins changed are left out of the SPEF, whose figures for them would be stale.
set channel [open $results/${output}_touched_nets.txt w]
puts $channel [join [dict keys $touched] "\n"]
close $channel
puts [exec python3 [file dirname [info script]]/spef_without.py $::env(ECO_START_SPEF) \
  $results/${output}_touched_nets.txt $results/${output}_start.spef]
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $results/${output}_start.spef
}
report_corners ${output}_estimate_before
set nets_before [note_nets]
set setup_moves vt_swap,swap,buffer,clone,split
repair_in_place $before [list \
  [list repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)] \
  [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000 -skip_buffer_removal] \
  [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5]] [list \
  [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000 -sequence $setup_moves] \
  [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5]]
report_corners ${output}_estimate_repaired
check_no_cell_removed $before $swept
foreach name [changed_nets $nets_before] {
  touch [$block findNet $name]
}

# Legalize what repair added, and mark every net on a new or changed cell for routing
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    if { ![dict exists $before $name] } {
      lappend new_insts $inst
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set placed_cells [legalize_new_cells $before 2]
puts "ECO: $placed_cells new cells legalized after repair, no start cell moved"

# Trace every chain from its scan input and write the chain report again
proc chain_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if { [string match "scan_out*" [$bterm getName]] } {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" } {
          return [list flop $inst]
        }
        if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list none {}]
}

set old_report [open $::env(ECO_SCAN_START_REPORT)]
set old_lines [split [string trim [read $old_report]] "\n"]
close $old_report
set report [open $chain_report w]
puts $report [lindex $old_lines 0]
foreach line [lrange $old_lines 1 end] {
  lassign $line chain domain
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    lassign [chain_next $net] kind found
    if { $kind == "port" } {
      if { $found != "scan_out\[$chain\]" } {
        utl::error FLW 65 "ECO: chain $chain ends at $found"
      }
      break
    }
    if { $kind == "none" || [llength $members] > 10000 } {
      utl::error FLW 66 "ECO: chain $chain breaks after [llength $members] flops"
    }
    lappend members [$found getName]
    set net [[$found findITerm QN] getNet]
  }
  puts $report [format "%-6d %-10s %6d  %s, %s" $chain $domain [llength $members] [lindex $members 0] [lindex $members end]]
}
close $report
puts "ECO: chains traced, report in $chain_report"

# Report what the patch changed
set changes [open $reports/${output}_changes.txt w]
puts $changes "cells at start: $start_cells"
puts $changes "cells added: [llength $new_insts]"
foreach inst $new_insts {
  puts $changes "  added [[$inst getMaster] getName] [$inst getName]"
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    lappend resized "[lindex [dict get $before $name] 0] [[$inst getMaster] getName] $name"
  }
}
puts $changes "cells resized: [llength $resized]"
foreach line $resized {
  puts $changes "  resized $line"
}
puts $changes "cells swept: [llength $swept]"
foreach name $swept {
  puts $changes "  swept $name"
}
close $changes

# Drop the wires of every touched net, then route them
# The nets beside the new cells keep their wires: a pin that the router cannot reach, or a short with
# an untouched wire, has those nets dropped and routed again in a new session (route_eco).
set rerouted [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    drop_wires $net rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, [dict size $rerouted] nets to route again"
set channel [open $reports/${output}_rerouted.txt w]
puts $channel [join [lsort [dict keys $rerouted]] "\n"]
close $channel
global_route -end_incremental
route_eco $reports/${output}_drc.rpt rerouted $results/${output}_retry.odb
puts "ECO: routed clean in the first session"
finish_eco $output
