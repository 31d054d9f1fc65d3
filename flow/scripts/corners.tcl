# Views at the slow and fast corners, design loading and stage checks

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

# Read timing views of both Vt flavors, at both corners or at the one named in CORNER
# The memories have only a typical view, which serves at every corner.
set corner_libs [dict create \
  slow [concat $::env(LVT_LIBS) $::env(SLVT_LIBS) $::env(MACRO_LIBS)] \
  fast [concat $::env(FAST_LVT_LIBS) $::env(FAST_SLVT_LIBS) $::env(MACRO_LIBS)]]
if { [info exists ::env(CORNER)] && $::env(CORNER) != "" } {
  set corners $::env(CORNER)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Read the constraints and stop on any name that matches nothing
proc read_constraints {} {
  tee -variable messages [list source $::env(SDC_FILE)]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no|no .* matched)} $messages]
  if { $unmatched > 0 } {
    utl::error FLW 21 "$unmatched constraints in $::env(SDC_FILE) match nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

  # Keep repair away from weak, scan and gate cells
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_stage {odb} {
  read_db $::env(RESULTS_DIR)/$odb
  read_constraints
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
      }
    }
  }
  if { $open > 0 } {
    utl::error FLW 22 "$open supply pins are unconnected"
  }
  puts "Supplies: every supply pin is connected"
}

# Report worst slack and total negative slack of setup and hold at each corner
proc report_corners {name} {
  set file [open $::env(RESULTS_DIR)/reports/$name.txt w]
  foreach corner $::corners {
    foreach {check side} {setup -max hold -min} {
      set wns [sta::worst_slack -corner $corner $side]
      set tns [sta::total_negative_slack -corner $corner $side]
      puts $file [format "%-5s %-5s wns_ps %8.1f tns_ps %10.1f" $corner $check $wns $tns]
    }
  }
  close $file
  puts [exec cat $::env(RESULTS_DIR)/reports/$name.txt]
}

# Leave the TX lanes out of repair and of the stage reports
# With both corners in one session, a forwarded clock's latency mixes them, so the lane checks read
# wrong here. The lanes are judged one corner at a time by the TX skew report instead.
proc leave_out_lanes {} {
  set lane_ports {}
  foreach group $::env(FORWARD_GROUPS) {
    lappend lane_ports {*}[get_ports [lindex [split $group :] 1]]
  }
  set_false_path -to $lane_ports
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}
