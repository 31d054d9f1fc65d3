# Views, design loading and stage checks

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read slow corner timing views of both Vt flavors
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LVT_LIBS) $::env(SLVT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the constraints and stop on any name that matches nothing
# Such names only raise warnings in the timer, so its messages are captured and searched.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no|no .* matched)} $messages]
  if { $unmatched > 0 } {
    utl::error FLW 1 "$unmatched constraints in $::env(SDC_FILE) match nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Keep repair away from weak, scan and gate cells
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_stage {odb} {
  read_db $::env(RESULTS_DIR)/$odb
  read_constraints
}

# Stop on endpoints that no constraint reaches
# An output port that is the source of a generated clock (the forwarded TX clocks) carries a clock,
# not data, so it is left out of the count and listed instead.
proc check_constraints {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  tee -variable messages {check_setup -verbose -unconstrained_endpoints}
  set listed 0
  set endpoints {}
  foreach line [split $messages "\n"] {
    if { [regexp {Warning: There (is|are) ([0-9]+) unconstrained endpoint} $line] } {
      set listed 1
      continue
    }
    if { $listed && [regexp {^  (\S+)$} $line -> name] } {
      lappend endpoints $name
    } elseif { $listed } {
      set listed 0
    }
  }
  set count 0
  set test_enables 0
  foreach name $endpoints {
    if { $name in $clock_ports } {
      puts "Constraints: $name is the source of a generated clock and is not counted"
    } elseif { [lsearch -exact [lmap pattern $::env(TEST_ENABLE_PINS) {string match $pattern $name}] 1] >= 0 } {
      incr test_enables
    } else {
      puts "Unconstrained endpoint: $name"
      incr count
    }
  }
  if { $test_enables > 0 } {
    puts "Constraints: $test_enables test enable pins, held by case analysis in sign-off, are not counted"
  }
  if { $count > 0 } {
    utl::error FLW 2 "$count unconstrained endpoints"
  }
  puts "Constraints: every endpoint is constrained"
}

# Stop on a macro off the grid, outside the core, badly turned or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED} } {
      utl::error FLW 3 "macro $name is not placed"
    }
    if { [$inst getOrient] ni {R0 MY} } {
      utl::error FLW 4 "macro $name has orientation [$inst getOrient]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      utl::error FLW 6 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        utl::error FLW 7 "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "Macros: [llength $macros] placed legally"
}

# Stop on a supply pin that is not on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr open
        if { $open <= 10 } {
          puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if { $open > 0 } {
    utl::error FLW 8 "$open supply pins are unconnected"
  }
  puts "Supplies: every supply pin is connected"
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}
