# Repair and legalization that leave every start cell of a functional ECO where it was

# Note every cell's master and place
proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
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
  detailed_placement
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

# Repair in rounds: a start cell that outgrows its free sites is put back and kept out of the next round
proc repair_in_place {before kept_nets steps} {
  set kept_cells {}
  for {set round 1} {$round <= 3} {incr round} {
    if { [llength $kept_cells] > 0 } {
      set_dont_touch [get_cells $kept_cells]
    }
    foreach step $steps {
      {*}$step
    }
    if { [llength $kept_cells] > 0 } {
      unset_dont_touch [get_cells $kept_cells]
    }
    set restored [restore_grown_cells $before]
    puts "ECO: repair round $round, [llength $restored] start cells put back to their size"
    if { [llength $restored] == 0 } {
      return
    }
    set kept_cells [lsort -unique [concat $kept_cells $restored]]
  }
}
