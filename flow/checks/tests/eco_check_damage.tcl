# Damage two copies of the final database for the negative test of the ECO check
# Cells only change master, with the same pins on the same nets, so the database's SPEF still applies.
# The setup copy moves the cells of the worst slow corner setup path to their weakest master of the
# same function. The hold copy moves the clock buffers that only the capture clock of the worst fast
# corner hold path passes to a hold buffer, which delays the capture clock.

source [file dirname [info script]]/../../scripts/corners.tcl
set stage $::env(ECO_OUTPUT)
set ::clock_tree_built 1
load_stage $stage.odb
leave_out_lanes
foreach corner $::corners {
  read_spef -corner $corner $results/$stage.spef
}

# Database instance of a path pin, or NULL for a port, whose name has no hierarchy divider
proc pin_inst {pin} {
  if { [string first / [get_full_name $pin]] < 0 } {
    return NULL
  }
  set cells [get_cells -quiet -of_objects $pin]
  if { $cells == {} } {
    return NULL
  }
  return [sta::sta_to_db_inst $cells]
}

# Family (name without drive strength) and drive strength of an ASAP7 cell name, e.g. NAND2xp33
proc family_drive {name} {
  if { ![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_75t_[A-Z]+)$} $name -> stem drive vt] } {
    return {}
  }
  if { [string index $drive 0] == "p" } {
    set drive 0.[string range $drive 1 end]
  } else {
    set drive [string map {p .} $drive]
  }
  return [list ${stem}_$vt $drive]
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# Weakest master of the same family and pins, or NULL when the master is the weakest
proc weakest_twin {master} {
  set own [family_drive [$master getName]]
  if { $own == {} } {
    return NULL
  }
  set best NULL
  set best_drive [lindex $own 1]
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [family_drive [$candidate getName]]
      if { $other == {} || [lindex $other 0] != [lindex $own 0] || [lindex $other 1] >= $best_drive } {
        continue
      }
      if { [signal_pins $candidate] == [signal_pins $master] } {
        set best $candidate
        set best_drive [lindex $other 1]
      }
    }
  }
  return $best
}

proc swap {inst master} {
  $inst setDoNotTouch 0
  set from [[$inst getMaster] getName]
  if { ![$inst swapMaster $master] } {
    puts "cannot move [$inst getName] from $from to [$master getName]"
    exit 1
  }
  puts "moved [$inst getName] from $from to [$master getName]"
}

# Pins of a path from its start to its end; the tool may list them from the end
proc ordered_pins {path end_pin} {
  set pins [$path pins]
  if { [get_full_name [lindex $pins 0]] == [get_full_name $end_pin] } {
    set pins [lreverse $pins]
  }
  if { [get_full_name [lindex $pins end]] != [get_full_name $end_pin] } {
    puts "the path does not end at [get_full_name $end_pin]"
    exit 1
  }
  return $pins
}

# Pins of a clock path from the clock source port to the register
proc ordered_clock_pins {path} {
  set pins [$path pins]
  if { [pin_inst [lindex $pins 0]] != "NULL" && [pin_inst [lindex $pins end]] == "NULL" } {
    return [lreverse $pins]
  }
  return $pins
}

proc worst_path {corner side} {
  set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
  if { $ends == {} } {
    puts "no $side path at the $corner corner"
    exit 1
  }
  return [lindex $ends 0]
}

# Setup: the data path cells after the launch register, or after the input port, go to their weakest
# twin, and the run of buffers next to the launch register on the launch clock path, where the capture
# clock path does not pass, goes to a hold buffer. A short path can have more slack than that takes
# (signoff-07: +34.4 to +9.9 ps), so the damage goes on to the next worst path that still has such a
# cell, up to ten rounds.
set before [sta::worst_slack -corner slow -max]
set after $before
set moved {}
set exhausted {}
for { set round 1 } { $round <= 10 && $after >= 0 } { incr round } {
  # The worst of the 50 worst endpoints whose path has not been found to have nothing left to damage;
  # path objects are read afresh each round, since a change leaves them stale
  set end NULL
  foreach candidate [find_timing_paths -corner slow -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if { [get_full_name [$candidate pin]] ni $exhausted } {
      set end $candidate
      break
    }
  }
  if { $end == "NULL" } {
    break
  }
  set pins [ordered_pins [$end path] [$end pin]]
  # The capture clock's cells, read before any change, since a change leaves the path object stale
  set capture_insts {}
  foreach pin [ordered_clock_pins [$end target_clk_path]] {
    lappend capture_insts [pin_inst $pin]
  }
  set first 0
  for { set i 0 } { $i < [llength $pins] } { incr i } {
    set pin [lindex $pins $i]
    set inst [pin_inst $pin]
    if { $inst != "NULL" && [get_property $pin direction] == "output" && [[$inst getMaster] isSequential] } {
      set first [expr { $i + 1 }]
    }
  }
  set cells 0
  foreach pin [lrange $pins $first end] {
    set inst [pin_inst $pin]
    if { $inst == "NULL" || [get_property $pin direction] != "output" || [[$inst getMaster] isSequential] } {
      continue
    }
    set twin [weakest_twin [$inst getMaster]]
    if { $twin != "NULL" } {
      lappend moved $inst [$inst getMaster]
      swap $inst $twin
      incr cells
    }
  }
  set delayed 0
  foreach pin [lreverse [lrange $pins 0 [expr { $first - 2 }]]] {
    set inst [pin_inst $pin]
    if { $inst == "NULL" || [get_property $pin direction] != "output" } {
      continue
    }
    set name [[$inst getMaster] getName]
    if { ![string match BUF* $name] || $inst in $capture_insts } {
      break
    }
    regexp {_(ASAP7_75t_[A-Z]+)$} $name -> vt
    set hold_buffer [[ord::get_db] findMaster HB4xp67_$vt]
    if { $hold_buffer == "NULL" } {
      set hold_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    }
    lappend moved $inst [$inst getMaster]
    swap $inst $hold_buffer
    incr delayed
  }
  set after [sta::worst_slack -corner slow -max]
  puts [format "setup damage: round %d, %d data cells and %d launch clock buffers, slow setup worst slack %+.1f ps, was %+.1f ps" \
    $round $cells $delayed $after $before]
  if { $cells + $delayed == 0 } {
    lappend exhausted [get_full_name [lindex $pins end]]
  }
}
if { [llength $moved] == 0 || $after >= 0 } {
  puts "setup damage: no setup miss"
  exit 1
}
write_db $::env(SETUP_ODB)

# Undo the setup damage before the hold damage
for { set i [expr { [llength $moved] - 2 }] } { $i >= 0 } { incr i -2 } {
  [lindex $moved $i] swapMaster [lindex $moved [expr { $i + 1 }]]
}
set undone [sta::worst_slack -corner slow -max]
if { abs($undone - $before) > 0.05 } {
  puts [format "setup damage: slow setup worst slack %+.1f ps after the undo, was %+.1f ps" $undone $before]
  exit 1
}

# Hold: the run of buffers next to the capture register on the capture clock path, where the launch
# clock path does not pass
set end [worst_path fast min]
set launch_insts {}
foreach pin [[$end path] pins] {
  lappend launch_insts [pin_inst $pin]
}
set capture [ordered_clock_pins [$end target_clk_path]]
set before [sta::worst_slack -corner fast -min]
set count 0
foreach pin [lreverse $capture] {
  set inst [pin_inst $pin]
  if { $inst == "NULL" || [get_property $pin direction] != "output" } {
    continue
  }
  set name [[$inst getMaster] getName]
  if { ![string match BUF* $name] || $inst in $launch_insts } {
    break
  }
  regexp {_(ASAP7_75t_[A-Z]+)$} $name -> vt
  set hold_buffer [[ord::get_db] findMaster HB4xp67_$vt]
  if { $hold_buffer == "NULL" } {
    set hold_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  }
  swap $inst $hold_buffer
  incr count
}
set after [sta::worst_slack -corner fast -min]
puts [format "hold damage: %d clock buffers, fast hold worst slack %+.1f ps, was %+.1f ps" $count $after $before]
if { $count == 0 || $after >= 0 } {
  puts "hold damage: no hold miss"
  exit 1
}
write_db $::env(HOLD_ODB)
