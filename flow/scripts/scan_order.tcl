# Scan chain order along the clock tree

# Return the scan inputs and scan outputs that a net reaches through buffers, with the buffers passed
proc scan_reach {net} {
  set reached {}
  set pending [list [list $net {}]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net path
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend reached [list port $bterm $path]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" && [string match SDF* $master] } {
        lappend reached [list flop $iterm $path]
      } elseif { $pin == "A" && [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending [list $output [concat $path [list $inst]]]
        }
      }
    }
  }
  return $reached
}

# Return the index of the point nearest to x y
proc nearest_point {points x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Append the scan flops under a clock net in tree order, each as {inst leaf gate}
# Branches and the flops of the net itself are taken nearest first from the cursor, which follows the
# last flop taken, so that leaves next to each other in the sequence are also close on the die.
proc walk_clock_tree {net gate flops_name order_name cursor_name} {
  upvar 1 $flops_name scan_flops $order_name order $cursor_name cursor
  set leaf_flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "CLK" && [dict exists $scan_flops [$inst getName]] } {
      lappend leaf_flops [concat [$inst getLocation] [list $inst]]
    } elseif { $pin == "CLK" && [string match ICG* $master] } {
      lappend branches [concat [$inst getLocation] [list $inst GCLK [$inst getName]]]
    } elseif { $pin == "A" && [regexp {^(BUF|INV)} $master] } {
      lappend branches [concat [$inst getLocation] [list $inst Y $gate]]
    }
  }
  if { [llength $leaf_flops] > 0 } {
    set x 0
    set y 0
    foreach flop $leaf_flops {
      incr x [lindex $flop 0]
      incr y [lindex $flop 1]
    }
    set count [llength $leaf_flops]
    lappend branches [list [expr {$x / $count}] [expr {$y / $count}] leaf]
  }

  while { [llength $branches] > 0 } {
    set index [lindex [nearest_point $branches {*}$cursor] 0]
    set branch [lindex $branches $index]
    set branches [lreplace $branches $index $index]
    if { [lindex $branch 2] == "leaf" } {

      # Take the flops of this leaf by nearest neighbour
      while { [llength $leaf_flops] > 0 } {
        set index [lindex [nearest_point $leaf_flops {*}$cursor] 0]
        lassign [lindex $leaf_flops $index] x y inst
        set leaf_flops [lreplace $leaf_flops $index $index]
        lappend order [list $inst [$net getName] $gate]
        set cursor [list $x $y]
      }
    } else {
      lassign $branch x y inst pin branch_gate
      set output [[$inst findITerm $pin] getNet]
      if { $output != "NULL" } {
        walk_clock_tree $output $branch_gate scan_flops order cursor
      }
    }
  }
}

# Count the links of a chain within one leaf, across leaves under one gate and across gates
proc scan_link_counts {members leaves} {
  set within 0
  set across_leaf 0
  set across_gate 0
  foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
    lassign [dict get $leaves [$previous getName]] leaf gate
    lassign [dict get $leaves [$next getName]] next_leaf next_gate
    if { $leaf == $next_leaf } {
      incr within
    } elseif { $gate == $next_gate } {
      incr across_leaf
    } else {
      incr across_gate
    }
  }
  return [list $within $across_leaf $across_gate]
}

# Return the half-perimeter length of the nets on scan inputs, in um
proc scan_input_wire {names} {
  set block [ord::get_db_block]
  set seen [dict create]
  set total 0
  foreach name $names {
    set net [[[$block findInst $name] findITerm SI] getNet]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [iterm_center $iterm]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [lindex $points 0] x_min y_min
    lassign [lindex $points 0] x_max y_max
    foreach point $points {
      lassign $point x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    incr total [expr {$x_max - $x_min + $y_max - $y_min}]
  }
  return [expr {$total / double([$block getDbUnitsPerMicron])}]
}

# Remove buffers and nets left driving nothing, walking up from a net
proc drop_unloaded_net {net} {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Restitch the chains of every clock domain along its clock tree
proc order_scan_chains {} {
  set block [ord::get_db_block]

  # Trace the chains from their scan inputs
  set chains {}
  set on_chain [dict create]
  set old_nets {}
  for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set net $port_net
    set members {}
    set head_path {}
    while { 1 } {
      set reached [scan_reach $net]
      if { [llength $reached] != 1 } {
        utl::error FLW 50 "scan chain $index reaches [llength $reached] scan loads after [llength $members] flops"
      }
      lassign [lindex $reached 0] kind term path
      foreach inst $path {
        lappend old_nets [[$inst findITerm A] getNet]
      }
      if { $kind == "port" } {
        if { [$term getName] != "scan_out\[$index\]" } {
          utl::error FLW 51 "scan chain $index ends on [$term getName]"
        }
        set tail_path $path
        set tail_port $term
        break
      }
      set inst [$term getInst]
      if { [dict exists $on_chain [$inst getName]] } {
        utl::error FLW 52 "scan chain $index passes [$inst getName] twice"
      }
      if { $members == {} } {
        set head_path $path
      }
      lappend members $inst
      lappend old_nets [$term getNet]
      dict set on_chain [$inst getName] $index
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        utl::error FLW 53 "[$inst getName] on scan chain $index has no QN net"
      }
    }

    # Keep the port buffers and let the first and last flop join their paths where nearest
    set heads {}
    foreach inst $head_path {
      lappend heads [concat [$inst getLocation] [list [[$inst findITerm Y] getNet]]]
    }
    if { $heads == {} } {
      lappend heads [concat [iterm_center [[lindex $members 0] findITerm SI]] [list $port_net]]
    }
    set tails {}
    foreach inst $tail_path {
      lappend tails [concat [$inst getLocation] [list [$inst findITerm A]]]
    }
    if { $tails == {} } {
      set box [$tail_port getBBox]
      lappend tails [list [$box xMin] [$box yMin] $tail_port]
    }
    lappend chains [dict create index $index members $members heads $heads tails $tails]
  }
  set old_nets [lsort -unique [lmap net $old_nets {$net getName}]]
  puts "Scan order: [dict size $on_chain] flops traced on [llength $chains] chains"

  # Walk each clock tree from its port
  set leaves [dict create]
  set sequences [dict create]
  foreach port $::env(SCAN_DOMAINS) {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set cursor [list [$box xMin] [$box yMin]]
    set order {}
    walk_clock_tree [$bterm getNet] "" on_chain order cursor
    foreach entry $order {
      lassign $entry inst leaf gate
      dict set leaves [$inst getName] [list $leaf $gate $port]
    }
    dict set sequences $port [lmap entry $order {lindex $entry 0}]
    puts "Scan order: $port tree reaches [llength $order] chain flops"
  }
  if { [dict size $leaves] != [dict size $on_chain] } {
    utl::error FLW 54 "clock trees reach [dict size $leaves] of [dict size $on_chain] scan chain flops"
  }

  # Find each chain's domain
  foreach chain $chains {
    set members [dict get $chain members]
    set port [lindex [dict get $leaves [[lindex $members 0] getName]] 2]
    foreach inst $members {
      if { [lindex [dict get $leaves [$inst getName]] 2] != $port } {
        utl::error FLW 55 "scan chain [dict get $chain index] spans clocks $port and\
          [lindex [dict get $leaves [$inst getName]] 2]"
      }
    }
    dict set domains [dict get $chain index] $port
  }
  set before_wire [scan_input_wire [dict keys $on_chain]]

  # Cut each domain's sequence into pieces as long as its chains
  # Pieces of equal length go to the chain whose port paths lie nearest their ends, either way round.
  set sequences_left $sequences
  set orders [dict create]
  set free [lmap chain $chains {dict get $chain index}]
  foreach chain $chains {
    set port [dict get $domains [dict get $chain index]]
    set length [llength [dict get $chain members]]
    set sequence [dict get $sequences_left $port]
    set piece [lrange $sequence 0 $length-1]
    dict set sequences_left $port [lrange $sequence $length end]
    set best ""
    set best_cost -1
    foreach index $free {
      set candidate [lindex $chains $index]
      if { [dict get $domains $index] != $port || [llength [dict get $candidate members]] != $length } {
        continue
      }
      foreach members [list $piece [lreverse $piece]] {
        set head_cost [lindex [nearest_point [dict get $candidate heads] {*}[[lindex $members 0] getLocation]] 1]
        set tail_cost [lindex [nearest_point [dict get $candidate tails] {*}[[lindex $members end] getLocation]] 1]
        if { $best_cost < 0 || $head_cost + $tail_cost < $best_cost } {
          set best $index
          set best_cost [expr {$head_cost + $tail_cost}]
          set best_members $members
        }
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    dict set orders $best $best_members
  }

  # End every chain on a flop that is no synchronizer's first stage
  dict for {index members} $orders {
    set last [expr {[llength $members] - 1}]
    while { $last >= 0 && [string match $::env(SYNC_FIRST_STAGE) [[lindex $members $last] getName]] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 56 "scan chain $index holds only synchronizer first stages"
    }
    dict set orders $index [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  # Reconnect the scan inputs and outputs
  foreach chain $chains {
    set index [dict get $chain index]
    set members [dict get $orders $index]
    set first [lindex $members 0]
    set head [lindex [dict get $chain heads] [lindex [nearest_point [dict get $chain heads] {*}[$first getLocation]] 0]]
    set previous [lindex $head 2]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tails [dict get $chain tails]
    set tail [lindex [lindex $tails [lindex [nearest_point $tails {*}[[lindex $members end] getLocation]] 0]] 2]
    $tail disconnect
    $tail connect $previous
  }

  # Drop the buffers and nets the old order leaves unloaded
  foreach name $old_nets {
    drop_unloaded_net [$block findNet $name]
  }

  # Compare the links before and after
  set report [open $::env(RESULTS_DIR)/reports/scan_chains.txt w]
  puts $report [format "%-6s %-10s %6s  %s" chain domain flops "first, last"]
  puts "Scan order: chain domain     flops  within leaf  across leaf  across gate (before > after)"
  set totals {0 0 0 0 0 0}
  foreach chain $chains {
    set index [dict get $chain index]
    set members [dict get $orders $index]
    set counts [concat [scan_link_counts [dict get $chain members] $leaves] [scan_link_counts $members $leaves]]
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
    lassign $counts within across_leaf across_gate new_within new_across_leaf new_across_gate
    puts [format "Scan order: %5d %-10s %5d  %5d > %-5d  %5d > %-5d  %5d > %-5d" $index [dict get $domains $index] \
      [llength $members] $within $new_within $across_leaf $new_across_leaf $across_gate $new_across_gate]
    puts $report [format "%-6d %-10s %6d  %s, %s" $index [dict get $domains $index] [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  close $report
  lassign $totals within across_leaf across_gate new_within new_across_leaf new_across_gate
  puts [format "Scan order: total %17d > %-5d  %5d > %-5d  %5d > %-5d" \
    $within $new_within $across_leaf $new_across_leaf $across_gate $new_across_gate]
  puts [format "Scan order: scan input nets %.0f um > %.0f um half-perimeter" \
    $before_wire [scan_input_wire [dict keys $on_chain]]]
}
