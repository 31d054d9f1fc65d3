# Clock leaves, lane paths and forwarded clock chains

# Return the nets of a clock tree that drive register clock pins, walking through buffers and inverters
# but not through clock gates
proc clock_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
        set leaf 1
      } elseif { [regexp {^(BUF|INV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if { $leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the buffers of a clock tree with their depth in buffers below the root net
# The walk passes buffers only, so that every buffer returned carries the clock uninverted, and stops
# at clock gates, inverters and registers.
proc clock_tree_buffers {root_net} {
  set depths [dict create]
  set pending [list [list $root_net 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      dict set depths [$inst getName] [list $inst [expr {$depth + 1}]]
      set output [$inst findITerm Y]
      if { [$output getNet] != "NULL" } {
        lappend pending [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $depths
}

# Clock a memory from its own copy of a buffer of its clock's register tree
# The copy hangs on that buffer's input and sits beside it, so it adds no wire to the net above,
# whose other loads keep their timing. The buffer is the nearest leaf buffer, or, with levels above
# zero, the buffer closest to the root among those at most levels above the leaf and within radius
# (database units) of the memory's clock pin, which clocks the memory that many buffers earlier.
# The memories' inputs then meet their hold with fewer delay buffers, while the memories' setup is
# ample (see the hold-buffer classes in the run records).
proc hang_on_nearest_leaf {iterm leaves {tree_buffers {}} {levels 0} {radius 0}} {
  set block [ord::get_db_block]
  lassign [iterm_center $iterm] x y
  set best "NULL"
  set best_distance 0
  foreach net $leaves {
    lassign [iterm_center [driver_iterm $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_iterm $best] getInst]
  set tap $leaf_buffer
  set tap_distance $best_distance
  set raised 0
  if { $levels > 0 } {
    if { ![dict exists $tree_buffers [$leaf_buffer getName]] } {
      utl::error FLW 38 "leaf buffer [$leaf_buffer getName] is not in its clock tree"
    }
    set leaf_depth [lindex [dict get $tree_buffers [$leaf_buffer getName]] 1]
    set tap_depth $leaf_depth
    dict for {name entry} $tree_buffers {
      lassign $entry inst depth
      if { $depth < $leaf_depth - $levels || $depth > $tap_depth } {
        continue
      }
      lassign [iterm_center [$inst findITerm Y]] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if { $distance > $radius } {
        continue
      }
      if { $depth < $tap_depth || $distance < $tap_distance } {
        set tap $inst
        set tap_depth $depth
        set tap_distance $distance
      }
    }
    set raised [expr {$leaf_depth - $tap_depth}]
  }
  set name "clkbuf_[string map {. _} [[$iterm getInst] getName]]"
  set copy [odb::dbInst_create $block [$tap getMaster] $name]
  lassign [$tap getLocation] tap_x tap_y
  $copy setLocation $tap_x $tap_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$tap findITerm A] getNet]
  # A net named as its driver makes SPEF node names such as NAME:18 ambiguous, and the reader then
  # drops them (STA-1652): nets get names of their own
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $iterm connect $net
  return [list $best $best_distance $tap $tap_distance $raised]
}

# Return the cells from the lane port back to its register, output buffer first
proc lane_path {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set cells {}
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      utl::error FLW 31 "lane $port has no driving register"
    }
    set inst [$driver getInst]
    lappend cells $inst
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      return $cells
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 || [llength $cells] > 4 } {
      utl::error FLW 32 "lane $port passes [[$inst getMaster] getName] [$inst getName], not a buffer or inverter"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Add the delay chain and the lane output buffer between a forwarding buffer and its port
# The chain may hold inverters and gates with their inputs tied, as long as it inverts an even number of times.
proc build_forward_chain {port forward_inst masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inverting [llength [lsearch -all -regexp $masters {^(INV|NAND|NOR)}]]
  if { $inverting % 2 } {
    utl::error FLW 34 "the chain {$masters} of $port inverts $inverting times, not an even number"
  }
  set port_net [[$block findBTerm $port] getNet]
  lassign [$forward_inst getLocation] x y
  set output [$forward_inst findITerm Y]
  set kept [$forward_inst isDoNotTouch]
  $forward_inst setDoNotTouch 0
  set cells {}
  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 33 "no cell $master_name for the forwarded clock chain"
    }
    set net [odb::dbNet_create $block "${port}_chain${index}_net"]
    $output disconnect
    $output connect $net
    set inst [odb::dbInst_create $block $master "${port}_chain$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # A gate of the chain, such as a NAND2 used as an inverter, gets the clock on every input
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    [$inst findITerm Y] connect $port_net
    set output [$inst findITerm Y]
    lappend cells $inst
    incr index
  }
  $forward_inst setDoNotTouch $kept
  return $cells
}

# Return the leaf net that clocks most of the registers
proc most_common_leaf {registers} {
  set count [dict create]
  foreach register $registers {
    dict incr count [[[$register findITerm CLK] getNet] getName]
  }
  set most_name ""
  set most 0
  dict for {net_name lanes} $count {
    if { $lanes > $most } {
      set most_name $net_name
      set most $lanes
    }
  }
  return $most_name
}

# Give a group of registers a leaf of its own, a copy of a model leaf buffer on that buffer's input
# Every register of the group and its forwarding buffer then share the whole clock path.
proc group_leaf {name registers master input_net} {
  set block [ord::get_db_block]
  set count [dict create]
  set x 0
  set y 0
  foreach register $registers {
    dict incr count [[[$register findITerm CLK] getNet] getName]
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set copy [odb::dbInst_create $block $master "clkbuf_$name"]
  $copy setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }

  # Remove leaf buffers left without a load
  dict for {net_name lanes} $count {
    set old [$block findNet $net_name]
    if { [llength [$old getITerms]] == 1 } {
      set driver [[driver_iterm $old] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  return [list $net [dict size $count]]
}

# Cut a list of {item x y} in halves across the longer side of its box until no part is larger than limit
proc split_by_place {items limit} {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

# Cut a list of {item x y} at its widest gap across the longer side of its box, until every part
# spans at most span database units and holds at most limit items
proc split_by_span {items span limit} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $items] < 2 || ([llength $items] <= $limit && max($width, $height) <= $span) } {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set cut [expr {[llength $sorted] / 2}]
  if { [llength $sorted] <= $limit } {
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if { $gap > $widest } {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [split_by_span [lrange $sorted 0 [expr {$cut - 1}]] $span $limit] \
    [split_by_span [lrange $sorted $cut end] $span $limit]]
}

# Split each clock buffer whose register clock pins see too slow an edge into copies, one beside
# each compact group of its loads
# The tree builder leaves some nets with their buffer at a branch point far from the registers, or
# with loads that span the die after the lanes and memories were moved. Each copy hangs on the
# buffer's own input, so its loads keep their place in the tree.
proc repair_clock_leaves {target span limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repaired 0
  set copies 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net isDoNotTouch] } {
      continue
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if { ![string match BUF* [$master getName]] || [$buffer isDoNotTouch] } {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lappend loads [list $iterm {*}[iterm_center $iterm]]
      set load_master [[$iterm getInst] getMaster]
      if { [$load_master isBlock] || [regexp {^(BUF|INV|CKINV)} [$load_master getName]] } {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if { $pin == "NULL" || $pin == "" } {
        utl::error FLW 37 "clock load [$iterm getName] not found by the timer"
      }
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst <= $target } {
      continue
    }
    set groups [split_by_span $loads [expr {round($span * $dbu)}] $limit]
    set input_net [[$buffer findITerm A] getNet]
    set index 0
    foreach group $groups {
      if { $index == 0 } {
        set copy $buffer
      } else {
        set copy [odb::dbInst_create $block $master "[$buffer getName]_split$index"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr index
    }
    incr repaired
    puts [format "Clock leaves: %s at %.1f ps over %d loads, %d groups" [$net getName] $worst [llength $loads] [llength $groups]]
  }
  puts "Clock leaves: $repaired nets over $target ps, $copies buffer copies added"
  return $repaired
}

# Return a memory's worst input setup and hold slack and the worst hold slack of its read paths
proc memory_slacks {macro} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if { [get_property $pin name] == $::env(MACRO_CLOCK_PIN) } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack != "" && abs($slack) < 1e20 } {
      set setup [expr {min($setup, $slack)}]
    }
    set slack [get_property $pin slack_min]
    if { $slack != "" && abs($slack) < 1e20 } {
      set hold [expr {min($hold, $slack)}]
    }
  }
  set read_hold 1e30
  set path [lindex [find_timing_paths -path_delay min -from [get_cells $macro]] 0]
  if { $path != "" && [get_property $path slack] != "" } {
    set read_hold [get_property $path slack]
  }
  return [list $setup $hold $read_hold]
}

# Move each memory's clock copy along its tree until the memory's inputs meet hold without buffers
# A memory moves earlier only while its input setup at the slow corner and the hold of its read
# paths keep the floors given, and later where its input setup is under its floor. The copy keeps
# the delay measured from its tap's input to the memory, and the choice is timed again each round.
proc retime_memory_clocks {macros root_net radius hold_target setup_floor read_hold_floor rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect taps, the tree's buffers that drive no memory
  set taps {}
  dict for {name entry} [clock_tree_buffers $root_net] {
    set inst [lindex $entry 0]
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } {
      continue
    }
    set drives_memory 0
    foreach iterm [$output getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set drives_memory 1
      }
    }
    if { !$drives_memory } {
      lappend taps $inst
    }
  }

  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement

    # Choose every move on one timing, then make them all
    set moves {}
    foreach macro $macros {
      set clock_iterm [[$block findInst $macro] findITerm $::env(MACRO_CLOCK_PIN)]
      set copy [[driver_iterm [$clock_iterm getNet]] getInst]
      set clock_pin [sta::find_pin [$clock_iterm getName]]
      set late [get_property $clock_pin arrival_max_rise]
      set early [get_property $clock_pin arrival_min_rise]
      set delay [expr {$late - [get_property [sta::find_pin [$copy getName]/A] arrival_max_rise]}]
      lassign [memory_slacks $macro] setup hold read_hold
      set ratio [expr {$late / $early}]

      # Choose how far to move, in slow corner time
      set shift [expr {max(0.0, $hold_target - $hold) * $ratio}]
      set shift [expr {min($shift, $setup - $setup_floor, ($read_hold - $read_hold_floor) * $ratio)}]
      if { abs($shift) < 5.0 } {
        continue
      }
      set target [expr {$late - $shift}]

      # Pick the tap whose input arrival plus the copy's delay lands nearest the target
      lassign [iterm_center $clock_iterm] x y
      set best "NULL"
      set best_cost 0
      foreach tap $taps {
        lassign [iterm_center [$tap findITerm Y]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if { $distance > $radius } {
          continue
        }
        set arrival [get_property [sta::find_pin [$tap getName]/A] arrival_max_rise]
        if { $arrival == "" } {
          continue
        }
        set cost [expr {abs($arrival + $delay - $target) + 0.05 * $distance / $dbu}]
        if { $best == "NULL" || $cost < $best_cost } {
          set best $tap
          set best_cost $cost
        }
      }
      if { $best == "NULL" || [[$best findITerm A] getNet] == [[$copy findITerm A] getNet] } {
        continue
      }
      lappend moves [list $copy $best]
      puts [format "Memory clocks: round %d, %s at %.1f ps (setup %.1f, hold %.1f, read hold %.1f), to %.1f ps on the input of %s" \
        $round $macro $late $setup $hold $read_hold $target [$best getName]]
    }
    if { [llength $moves] == 0 } {
      break
    }
    foreach move $moves {
      lassign $move copy best
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect [[$best findITerm A] getNet]
      lassign [$best getLocation] tap_x tap_y
      $copy setLocation $tap_x $tap_y
    }
  }

  # Report where each memory ends
  estimate_parasitics -placement
  foreach macro $macros {
    set clock_pin [sta::find_pin $macro/$::env(MACRO_CLOCK_PIN)]
    lassign [memory_slacks $macro] setup hold read_hold
    puts [format "Memory clocks: %-28s clock %6.1f/%6.1f ps, input setup %6.1f, input hold %6.1f, read hold %6.1f" \
      $macro [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] $setup $hold $read_hold]
  }
}

# Insert a buffer at a clock port, ahead of every load
proc add_clock_stage {port_net master x y index} {
  set block [ord::get_db_block]
  set loads [$port_net getITerms]
  set stage [odb::dbInst_create $block $master "[$port_net getName]_delay$index"]
  set net [odb::dbNet_create $block "[$port_net getName]_delay${index}_net"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$stage findITerm A] connect $port_net
  [$stage findITerm Y] connect $net
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $stage
}

# Delay a clock at its port by a chain of buffers, until its registers' mean arrival at a corner
# reaches that of a reference clock
proc delay_clock_port {port reference master_name corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set start [mean_clock_arrival $port $corner]
  set goal [mean_clock_arrival $reference $corner]

  # Time two stages, then add what the gap needs at the second one's delay
  # Every register of the clock moves with the arrival at the port's first load, so only that pin is timed.
  set probe [sta::find_pin [[lindex [$port_net getITerms] 0] getName]]
  set probe_start [get_property $probe arrival_max_rise]
  set stages [add_clock_stage $port_net $master $x $y 1]
  estimate_parasitics -placement
  set first [expr {[get_property $probe arrival_max_rise] - $probe_start}]
  lappend stages [add_clock_stage $port_net $master $x $y 2]
  estimate_parasitics -placement
  set step [expr {[get_property $probe arrival_max_rise] - $probe_start - $first}]
  set count [expr {max(2, 2 + round(($goal - $start - $first - $step) / $step))}]
  for {set index 3} {$index <= $count} {incr index} {
    lappend stages [add_clock_stage $port_net $master $x $y $index]
  }

  # Connect supplies before the stages are held
  global_connect
  foreach stage $stages {
    $stage setDoNotTouch 1
  }
  estimate_parasitics -placement
  puts [format "Clock delay: %s from %.1f to %.1f ps at %s by %d stages of %s, %s at %.1f ps" \
    $port $start [mean_clock_arrival $port $corner] $corner $count $master_name $reference $goal]
}
