# Hand-off views at one corner

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if { $corner ni {slow fast} } {
  utl::error FLW 70 "views need CORNER set to slow or fast, not '$corner'"
}
set views $::env(VIEWS_DIR)
file mkdir $views
puts "Views: $corner corner of $::env(VIEWS_ODB) into $views"

# Hold back the input drivers while the constraints are read
# write_timing_model counts a clock port's driving cell into every arc, and neither set_drive nor
# set_input_transition overrides a driving cell, so the calls are kept and made after the model.
set held_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}

# Load the routed database at this corner and extract its parasitics
set ::env(REPORT_ODB) $::env(VIEWS_ODB)
unset -nocomplain ::env(REPORT_PARASITICS) ::env(REPORT_SPEF)
source [file join [file dirname [info script]] .. checks report_session.tcl]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "Views: [llength $held_drivers] driving cell commands held back"

# Return the clock ports whose edges arrive late or with a slope, as they do behind a driving cell
proc driven_clock_ports {} {
  set driven {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      continue
    }
    foreach source [get_property $clock sources] {
      set arrival [get_property $source arrival_max_rise]
      set slew [get_property $source slew_max_rise]
      if { $arrival == "" || $slew == "" || abs($arrival) > 0.01 || $slew > 0.01 } {
        lappend driven "[get_full_name $source] (arrival $arrival ps, slew $slew ps)"
      }
    }
  }
  return $driven
}

# Stop when a clock port is still driven
set driven [driven_clock_ports]
if { $driven != {} } {
  utl::error FLW 71 "clock ports are still driven before the model is written: $driven"
}

# Return the wire capacitance that the timer sees on the core_clk port net
proc port_wire_load {} {
  tee -quiet -variable report {report_net -digits 3 core_clk}
  if { ![regexp {Wire capacitance: ([0-9.]+)} $report -> load] } {
    utl::error FLW 83 "no wire capacitance reported for core_clk"
  }
  return $load
}

# Annotate the extraction through a SPEF file
# extract_parasitics alone leaves the timer without wire parasitics in this OpenROAD, so the result
# is written out and read back, as the ECO stage does. The slow session keeps the file as a view.
# Between read_spef and write_timing_model nothing may query arrivals or slews: a query there left
# model arcs up to 140 ps off the timer's own arrivals.
puts "Views: [port_wire_load] fF of wire on core_clk before the SPEF is read"
set parasitics [expr {$corner == "slow" ? "$views/bwf.spef" : "$views/bwf_fast_scratch.spef"}]
write_spef $parasitics
read_spef $parasitics
if { $corner != "slow" } {
  file delete $parasitics
}
set load [port_wire_load]
if { $load <= 0 } {
  utl::error FLW 85 "the timer sees no wire capacitance on core_clk after reading $parasitics"
}
puts "Views: parasitics annotated, $load fF of wire on core_clk"

# Write the timing model, under a name of its own until it passes the checks below
set unchecked $views/bwf_$corner.unchecked.lib
write_timing_model -library_name bwf_$corner -cell_name $design $unchecked

# Return the end of the group that opens at or after start
proc group_end {text start} {
  set depth 0
  for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return $i
        }
      }
    }
  }
  utl::error FLW 72 "unbalanced group at offset $start of the timing model"
}

# Stop on a view that was not written
proc written {file} {
  if { ![file exists $file] || [file size $file] == 0 } {
    utl::error FLW 81 "$file was not written"
  }
  puts "Views: wrote $file"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Rewrite each forwarded clock as one arc from the clock port that feeds it
# write_timing_model times a generated clock on an output port as edge-triggered on itself, with a
# falling-edge arc of about -470 ps, so a top that derives a clock from that pin gets that latency.
# The rise from the rising-edge arc and the fall from the falling-edge arc make a combinational arc.
set text [read_text $unchecked]
foreach group $::env(FORWARD_GROUPS) {
  set port [lindex [split $group :] 0]
  set feeds {}
  foreach pin [get_fanin -to [get_ports $port] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if { [get_ports -quiet $name] != {} && [get_property [get_ports $name] direction] == "input" } {
      lappend feeds $name
    }
  }
  if { [llength $feeds] != 1 } {
    utl::error FLW 73 "$port is fed by the input ports {$feeds}, not by one clock port"
  }

  set start [string first "pin(\"$port\")" $text]
  if { $start < 0 } {
    utl::error FLW 74 "the timing model has no pin $port"
  }
  set end [group_end $text $start]
  set pin [string range $text $start $end]
  set tables [dict create]
  set at 0
  while { [set at [string first "timing()" $pin $at]] >= 0 } {
    set close [group_end $pin $at]
    set timing [string range $pin $at $close]
    regexp {timing_type : (\w+);} $timing -> type
    foreach {table edge} {cell_rise rising_edge rise_transition rising_edge cell_fall falling_edge fall_transition falling_edge} {
      if { $type == $edge && [regexp "${table}\\(\\w+\\) \\{\[^\}\]*\\}" $timing found] } {
        dict set tables $table $found
      }
    }
    set at $close
  }
  if { [dict size $tables] != 4 } {
    utl::error FLW 75 "$port lacks rising-edge or falling-edge tables in the timing model"
  }

  set arc "timing() \{\n        related_pin : \"[lindex $feeds 0]\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n"
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    append arc "        [dict get $tables $table]\n"
  }
  append arc "      \}\n    \}"
  set first [string first "timing()" $pin]
  set text [string replace $text $start $end "[string range $pin 0 [expr {$first - 1}]]$arc"]
  puts "Views: $port written as a combinational arc from [lindex $feeds 0]"
}
write_text $unchecked $text

# Arcs that integration relies on, as port pattern, timing type and related pin
set required {
  {tx0_data*} rising_edge core_clk
  {tx0_frame} rising_edge core_clk
  {tx1_data*} rising_edge core_clk
  {tx1_frame} rising_edge core_clk
  {tx_fclk0} combinational core_clk
  {tx_fclk1} combinational core_clk
  {rx_data*} setup_rising rx_clk
  {rx_data*} hold_rising rx_clk
}

# Return what the timing model lacks
# Every port needs an arc except the clock ports, the inputs that the constraints hold constant and
# the unused address bits, and no delay may be negative.
proc model_problems {text required} {
  set arcs [dict create]
  set problems {}
  set starts [regexp -all -indices -inline {\n    pin\("[^"]+"\)} $text]
  lappend starts [list [string length $text] 0]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set section [string range $text [lindex $starts $i 0] [expr {[lindex $starts $i+1 0] - 1}]]
    regexp {pin\("([^"]+)"\)} $section -> name
    foreach timing [lrange [split [string map {"timing() \{" \x01} $section] \x01] 1 end] {
      if { [regexp {related_pin : "([^"]+)";} $timing -> related] && [regexp {timing_type : (\w+);} $timing -> type] } {
        dict lappend arcs $name "$type $related"
      }
      foreach {-> values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{[^\}]*values\("([^"]*)"\)} $timing] {
        foreach value [split $values ,] {
          if { $value < 0 } {
            lappend problems "$name has a negative delay ($value ps)"
            break
          }
        }
      }
    }
  }

  foreach {pattern type related} $required {
    set ports [get_ports -quiet $pattern]
    if { $ports == {} } {
      lappend problems "no port matches $pattern"
    }
    foreach port $ports {
      set name [get_full_name $port]
      if { ![dict exists $arcs $name] || "$type $related" ni [dict get $arcs $name] } {
        lappend problems "$name has no $type arc from $related"
      }
    }
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if { $name in $clock_ports || [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1} ||
         $net == "NULL" || [llength [$net getITerms]] == 0 } {
      continue
    }
    if { ![dict exists $arcs $name] } {
      lappend problems "$name has no arc"
    }
  }
  return $problems
}

# Check the model on a copy that lacks one required arc, then on the model itself
lassign [lrange $required end-2 end] pattern type related
set victim [get_full_name [lindex [get_ports $pattern] 0]]
set start [string first "pin(\"$victim\")" $text]
set end [group_end $text $start]
set damaged [string replace $text $start $end [string map [list "timing_type : $type;" "timing_type : removed;"] [string range $text $start $end]]]
set problems [model_problems $damaged $required]
if { "$victim has no $type arc from $related" ni $problems } {
  utl::error FLW 76 "the model check passes a copy without the $type arc of $victim"
}
puts "Views: the model check finds the $type arc of $victim missing in a damaged copy"
set problems [model_problems $text $required]
foreach problem $problems {
  puts "Timing model: $problem"
}
if { $problems != {} } {
  utl::error FLW 77 "[llength $problems] problems in $unchecked"
}
set liberty $views/bwf_$corner.lib
file rename -force $unchecked $liberty
puts "Views: the model carries every required arc"
written $liberty

# Restore the drivers and write the resolved constraints
foreach driver $held_drivers {
  set_driving_cell {*}$driver
}
if { $held_drivers != {} && [driven_clock_ports] == {} } {
  utl::error FLW 78 "the clock ports show no driver although their driving cells are restored"
}
set constraints $views/bwf_$corner.sdc
write_sdc -no_timestamp $constraints
written $constraints

# Stop here at the fast corner, since the remaining views do not depend on it
if { $corner != "slow" } {
  exit
}

# Write the abstract with every used layer blocked over the whole block
set abstract $views/bwf.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Open the reserved M7 bands in the abstract
# The bands are routing blockages of the block, kept free for buses of the top, and the abstract
# writes them as obstructions like any other shape, so the M7 obstruction is cut around them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" } {
    lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set text [read_text $abstract]
set obs [string first "\n  OBS" $text]
if { $obs < 0 || ![regexp -indices -start $obs {\n\s*LAYER M7 ;\n(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n(?!\s*RECT)} $text whole] } {
  utl::error FLW 82 "the abstract has no single M7 obstruction to cut"
}
regexp -start $obs {\n(\s*)LAYER M7 ;\n(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n} $text -> layer_indent indent x0 y0 x1 y1
set left $x0
set rects ""
foreach band [lsort -real -index 0 $bands] {
  lassign $band band_x0 band_x1
  append rects [format "%sRECT  %.3f %.3f %.3f %.3f ;\n" $indent $left $y0 $band_x0 $y1]
  set left $band_x1
}
append rects [format "%sRECT  %.3f %.3f %.3f %.3f ;\n" $indent $left $y0 $x1 $y1]
set text [string replace $text [lindex $whole 0] [lindex $whole 1] "\n${layer_indent}LAYER M7 ;\n$rects"]
write_text $abstract $text
puts "Views: M7 obstruction cut around [llength $bands] reserved bands"
written $abstract

# Write the netlist without physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] } {
    dict set physical [$master getName] 1
  }
}
set netlist $views/bwf.v
write_verilog -remove_cells [dict keys $physical] $netlist
written $netlist
puts "Views: left out [join [dict keys $physical] {, }]"

# Check the parasitics written before the model
written $parasitics

# List the signal pins clockwise from the north-west corner
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1 } {
    utl::error FLW 79 "pin $name has more than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if { [$box yMax] == [$die yMax] } {
    lappend rows [list 0 $x north $name $x $y]
  } elseif { [$box xMax] == [$die xMax] } {
    lappend rows [list 1 [expr {-$y}] east $name $x $y]
  } elseif { [$box yMin] == [$die yMin] } {
    lappend rows [list 2 [expr {-$x}] south $name $x $y]
  } elseif { [$box xMin] == [$die xMin] } {
    lappend rows [list 3 $y west $name $x $y]
  } else {
    utl::error FLW 80 "pin $name lies on no edge of the die"
  }
  set layer($name) [[$box getTechLayer] getName]
  set direction($name) [string tolower [$bterm getIoType]]
}

set pin_order $views/bwf_pins.txt
set channel [open $pin_order w]
puts $channel "# Pin order of bwf, written by flow/scripts/views.tcl from $::env(VIEWS_ODB)"
puts $channel "# Edges run clockwise from the north-west corner, and positions are pin centers in um."
puts $channel [format "%-6s %-16s %-9s %-5s %9s %9s" edge pin direction layer x y]
set counts [dict create]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row -> -> edge name x y
  puts $channel [format "%-6s %-16s %-9s %-5s %9.3f %9.3f" $edge $name $direction($name) $layer($name) $x $y]
  dict incr counts $edge
}
close $channel
written $pin_order
puts "Views: pins by edge, [join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }]"
