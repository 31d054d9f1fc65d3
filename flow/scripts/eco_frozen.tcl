# Repair and legalization that leave every start cell of a functional ECO where it was

# Note every cell's master and place
proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Note the pins on every signal net
proc note_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN/[$bterm getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Return the signal nets that are new or whose pins changed since note_nets
proc changed_nets {before_nets} {
  set changed {}
  dict for {name pins} [note_nets] {
    if { ![dict exists $before_nets $name] || [dict get $before_nets $name] != $pins } {
      lappend changed $name
    }
  }
  return $changed
}

# Stop if a cell noted before is gone, unless it is named in the list
proc check_no_cell_removed {before swept} {
  set block [ord::get_db_block]
  set allowed [dict create]
  foreach name $swept {
    dict set allowed $name 1
  }
  dict for {name cell} $before {
    if { [string match FILLER* [lindex $cell 0]] } {
      continue
    }
    if { [$block findInst $name] == "NULL" && ![dict exists $allowed $name] } {
      utl::error FLW 71 "ECO: repair removed $name"
    }
  }
}

# Tell whether a cell's box overlaps another start cell
proc overlaps_start_cell {inst before} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if { $other == $inst || ![dict exists $before [$other getName]] } {
      continue
    }
    set o [$other getBBox]
    if { [$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax] } {
      return 1
    }
  }
  return 0
}

# Put back the size of each start cell that repair resized beyond the free sites beside it
# Returns the names of the cells put back.
proc restore_grown_cells {before} {
  set block [ord::get_db_block]
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      continue
    }
    set master [lindex [dict get $before $name] 0]
    if { [[$inst getMaster] getName] == $master } {
      continue
    }
    if { [$inst getLocation] != [lindex [dict get $before $name] 1] || [overlaps_start_cell $inst $before] } {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation {*}[lindex [dict get $before $name] 1]
      lappend restored $name
    }
  }
  return $restored
}

# Legalize the cells that are not start cells, with every start cell locked, and stop if one moved
proc legalize_new_cells {before padding} {
  set block [ord::get_db_block]
  set movable {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend movable [$inst getName]
    }
  }
  # Pad through the placer's own call, since the timer's name patterns miss names with brackets
  foreach name $movable {
    dpl::set_padding_inst [$block findInst $name] $padding $padding
  }
  set targets [dict create]
  foreach name $movable {
    dict set targets $name [[$block findInst $name] getLocation]
  }
  detailed_placement
  set worst 0
  set total 0
  foreach name $movable {
    lassign [dict get $targets $name] x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set worst [expr {max($worst, $distance)}]
    incr total $distance
  }
  if { [llength $movable] > 0 } {
    set dbu [$block getDefUnits]
    puts [format "ECO: %d cells legalized, moved %.1f um on average and %.1f um at most" [llength $movable] \
      [expr {$total / double($dbu) / [llength $movable]}] [expr {$worst / double($dbu)}]]
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 1] != [$inst getLocation] } {
      utl::error FLW 69 "ECO: start cell $name moved in legalization"
    }
  }
  return [llength $movable]
}

# Repair in rounds, putting back each start cell that outgrows its free sites
# Later rounds run the steps of later_steps, which size no cell up, so that repair turns to buffers,
# clones and threshold swaps where a start cell has no room. Marking such cells dont_touch instead
# stops repair with an error where it would rewire their pins (ODB-0372).
proc repair_in_place {before steps later_steps} {
  for {set round 1} {$round <= 3} {incr round} {
    foreach step [expr {$round == 1 ? $steps : $later_steps}] {
      {*}$step
    }
    set restored [restore_grown_cells $before]
    puts "ECO: repair round $round, [llength $restored] start cells put back to their size"
    if { [llength $restored] == 0 } {
      return
    }
  }
}
