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
