# Hold buffers by stage and path class

source [file join [file dirname [info script]] report_session.tcl]
suppress_message STA 1010
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set corner $::env(CORNER)
set scene [sta::cmd_scene]
set mode [expr {[llength [get_clocks -quiet scan_clk]] > 0 ? "shift" : "func"}]
set margin [expr {$mode == "shift" ? $::env(SHIFT_HOLD_MARGIN_PS) : $::env(HOLD_MARGIN_PS)}]
set hold_name {^hold[0-9]+$}
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
if { $spare_prefix == "" } {
  utl::error FLW 63 "SPARE_PREFIX is set but empty, so no cell could be told apart as a spare"
}
set classes {memory scan input register crossing output other unchecked}
set failures 0
puts "Hold buffers: [file tail $::env(REPORT_ODB)] at $corner in $mode mode ($::env(SDC_FILE))"

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc mean {values} {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
}

proc value {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# Read the hold buffer names of a stage database
# Each database is read into a database of its own, so the design under timing stays loaded.
proc stage_hold_names {path} {
  if { ![file exists $path] } {
    utl::error FLW 61 "stage database $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if { [regexp $::hold_name [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

# Read the count a stage log gives for its hold repair
proc logged_count {log} {
  if { ![file exists $log] } {
    return "-"
  }
  set text [exec cat $log]
  set counts [regexp -all -inline {Inserted ([0-9]+) hold buffers} $text]
  if { [llength $counts] == 0 } {
    return "-"
  }
  set total 0
  foreach {- count} $counts {
    incr total $count
  }
  return $total
}

# Name each hold buffer's stage by the first stage database that holds it
# The stage before the tree must hold none, or the names would not tell repair apart.
set results $::env(RESULTS_DIR)
set stages {cts shift global_route eco}
set stage_files {place 4_place.odb cts 5_cts.odb shift 5_1_shift.odb global_route 6_1_global_route.odb}
set stage_logs {cts cts.log shift shift_hold.log global_route global_route.log eco eco.log}
set stage_of [dict create]
foreach {stage file} $stage_files {
  set names [stage_hold_names $results/$file]
  if { $stage == "place" } {
    if { [llength $names] > 0 } {
      fail "[llength $names] cells of $file already carry hold buffer names"
    }
    continue
  }
  foreach name $names {
    if { ![dict exists $stage_of $name] } {
      dict set stage_of $name $stage
    }
  }
}

# Collect the hold buffers and count the spares apart
# A spare buffer or inverter is dont_touch with its output open until a metal change puts it to use,
# and even then it is no hold buffer, so spares are sorted out before the hold name is matched.
set buffers {}
set spare_kinds [dict create]
set spare_unused 0
set spare_used {}
foreach inst [$block getInsts] {
  if { [string first $spare_prefix [$inst getName]] == 0 } {
    set master_name [[$inst getMaster] getName]
    set driving 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set driving 1
      }
    }
    if { [regexp {^(BUF|INV|HB)} $master_name] } {
      dict incr spare_kinds "buffers and inverters"
      if { $driving } {
        lappend spare_used [$inst getName]
      } elseif { [$inst isDoNotTouch] } {
        incr spare_unused
      }
    } elseif { [regexp {^(SDF|DFF)} $master_name] } {
      dict incr spare_kinds flops
    } elseif { [string match TIE* $master_name] } {
      dict incr spare_kinds ties
    } else {
      dict incr spare_kinds gates
    }
    continue
  }
  if { ![regexp $hold_name [$inst getName]] } {
    continue
  }
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  lappend buffers $inst
  if { ![dict exists $stage_of [$inst getName]] } {
    dict set stage_of [$inst getName] eco
  }
}
if { [llength $buffers] == 0 } {
  utl::error FLW 62 "no hold buffers in $::env(REPORT_ODB)"
}
if { [dict size $spare_kinds] == 0 } {
  puts "Spare cells: none named $spare_prefix*"
} else {
  puts "Spare cells named $spare_prefix*, none counted as a hold buffer:\
    [join [lmap {kind number} $spare_kinds {format "%d %s" $number $kind}] {, }]"
  set spare_buffers [expr {[dict exists $spare_kinds "buffers and inverters"] ? [dict get $spare_kinds "buffers and inverters"] : 0}]
  puts "Spare buffers and inverters: $spare_unused dont_touch with the output open, [llength $spare_used] driving a net,\
    [expr {$spare_buffers - $spare_unused - [llength $spare_used]}] open but free to repair"
  foreach name [lrange $spare_used 0 9] {
    puts "  spare in use: $name"
  }
}

puts ""
puts [format "%-13s %8s %8s %8s %8s" stage log added removed final]
set final_names [dict create]
foreach inst $buffers {
  dict set final_names [$inst getName] 1
}
set added [dict create]
set removed [dict create]
dict for {name stage} $stage_of {
  dict incr added $stage
  if { ![dict exists $final_names $name] } {
    dict incr removed $stage
  }
}
foreach stage $stages {
  set logged [logged_count $results/logs/[dict get $stage_logs $stage]]
  set stage_added [value $added $stage]
  set stage_removed [value $removed $stage]
  puts [format "%-13s %8s %8d %8d %8d" $stage $logged $stage_added $stage_removed [expr {$stage_added - $stage_removed}]]
  if { $logged != "-" && $logged != $stage_added } {
    puts "Note: the $stage log counts $logged hold buffers, its database adds $stage_added"
  }
}

# Walk a clock pin back to its port, through buffers, inverters and clock gates
proc clock_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while { $net != "NULL" && [llength $nets] < 64 } {
    set name [$net getName]
    if { [dict exists $::clock_path_of $name] } {
      set nets [concat [dict get $::clock_path_of $name] $nets]
      break
    }
    set nets [linsert $nets 0 $name]
    if { [llength [$net getBTerms]] > 0 } {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  set start [$iterm getNet]
  if { $start != "NULL" } {
    dict set ::clock_path_of [$start getName] $nets
  }
  return $nets
}
set clock_path_of [dict create]

proc clock_pin {inst} {
  foreach name [list CLK $::env(MACRO_CLOCK_PIN)] {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# Return how many tree levels above the lower clock pin two clock paths part, or tree for two clock
# ports, and the capture minus the launch clock arrival
proc clock_relation {capture_clock launch_clock} {
  set capture_nets [clock_nets $capture_clock]
  set launch_nets [clock_nets $launch_clock]
  set common 0
  while { $common < min([llength $capture_nets], [llength $launch_nets]) &&
          [lindex $capture_nets $common] == [lindex $launch_nets $common] } {
    incr common
  }
  set levels [expr {$common == 0 ? "tree" : max([llength $capture_nets], [llength $launch_nets]) - $common}]
  set capture_arrival [clock_arrival [sta::find_pin [$capture_clock getName]]]
  set launch_arrival [clock_arrival [sta::find_pin [$launch_clock getName]]]
  set skew [expr {$capture_arrival == "" || $launch_arrival == "" ? "" : $capture_arrival - $launch_arrival}]
  return [list $levels $skew]
}

# Return the clock gate above a clock pin, by the name it had before the tree split it, or the port
proc gate_group {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      regsub {_copy[0-9]+$} [$inst getName] {} gate
      return $gate
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a net through buffers and inverters to the pins it finally drives
proc chain_sinks {net} {
  if { [dict exists $::sinks_of [$net getName]] } {
    return [dict get $::sinks_of [$net getName]]
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list bterm $bterm]
  }
  dict set ::sinks_of [$net getName] $sinks
  return $sinks
}
set sinks_of [dict create]

# Time a sink and name its path class
# A sink is judged by its worst hold path, to the sink itself when it is a timing check and through it
# otherwise: the launching register or port, both clock arrivals, how far up the tree the two clock
# paths part, the library hold time, and the hold buffers on the path with their cell delays.
proc pin_type {iterm} {
  regsub {_ASAP7_75t_S?L$} [[[$iterm getInst] getMaster] getName] {} cell
  return "$cell/[[$iterm getMTerm] getName]"
}

proc judge_sink {sink} {
  lassign $sink kind object
  set name [$object getName]
  set record [dict create name $name type port class unchecked slack "" unbuffered "" skew "" levels "" \
    launch "" end "" hold "" buffers {}]
  if { $kind == "iterm" } {
    dict set record type [pin_type $object]
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    fail "sink $name not found by the timer"
    return $record
  }
  set check [expr {$kind == "bterm" || [[[$object getInst] getMaster] isBlock] ||
    [regexp {^(SDF|DFF|ICG)} [[[$object getInst] getMaster] getName]]}]
  set path [lindex [find_timing_paths -path_delay min {*}[expr {$check ? [list -to $pin] : [list -through $pin]}]] 0]
  if { $path == "" || [get_property $path slack] == "" || abs([get_property $path slack]) > 1e20 } {
    return $record
  }
  dict set record slack [get_property $path slack]
  dict set record hold [expr {[$path margin] * 1e12}]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  dict set record launch [get_full_name $start]

  # Hold buffers on the path and their cell delays
  set previous ""
  set on_path {}
  foreach point [get_property $path points] {
    set point_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if { [regexp {^(hold[0-9]+)/Y$} $point_name -> buffer] && $previous != "" } {
      lappend on_path [list $buffer [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  dict set record buffers $on_path
  set delay 0.0
  foreach item $on_path {
    set delay [expr {$delay + [lindex $item 1]}]
  }
  dict set record unbuffered [expr {[dict get $record slack] - $delay}]

  # Endpoint, and the clock pins of capture and launch
  set end_iterm "NULL"
  set capture_clock "NULL"
  if { ![$end is_top_level_port] } {
    set end_iterm [sta::sta_to_db_pin $end]
    dict set record end [[$end_iterm getInst] getName]
    set capture_clock [clock_pin [$end_iterm getInst]]
    if { !$check } {
      dict set record type "[dict get $record type] to [pin_type $end_iterm]"
    }
  }
  set launch_clock "NULL"
  if { ![$start is_top_level_port] } {
    set launch_clock [clock_pin [sta::sta_to_db_inst [$start instance]]]
  }

  # Clock arrivals and the tree level where the two clock paths part
  if { $capture_clock != "NULL" && $launch_clock != "NULL" } {
    lassign [clock_relation $capture_clock $launch_clock] levels skew
    dict set record levels $levels
    dict set record skew $skew
  }

  # Path class, by the endpoint first and by the launch after
  if { $end_iterm == "NULL" } {
    dict set record class output
    return $record
  }
  set end_master [[$end_iterm getInst] getMaster]
  set end_pin [[$end_iterm getMTerm] getName]
  if { [$end_master isBlock] } {
    dict set record class memory
  } elseif { [string match SDF* [$end_master getName]] && $end_pin == "SI" } {
    dict set record class scan
  } elseif { [$start is_top_level_port] } {
    dict set record class input
  } elseif { [regexp {^(SDF|DFF)} [$end_master getName]] && $end_pin == "D" } {
    dict set record class [expr {[dict get $record levels] == "tree" ? "crossing" : "register"}]
  } else {
    dict set record class other
  }
  return $record
}

# Trace every hold buffer to its sinks and time each sink once
puts ""
puts "Tracing [llength $buffers] hold buffers"
set judged [dict create]
set buffer_sinks [dict create]
foreach inst $buffers {
  set sinks [chain_sinks [[$inst findITerm Y] getNet]]
  if { [llength $sinks] == 0 } {
    fail "[$inst getName] drives no pin"
  }
  set names {}
  foreach sink $sinks {
    set name [[lindex $sink 1] getName]
    if { ![dict exists $judged $name] } {
      dict set judged $name [judge_sink $sink]
    }
    lappend names $name
  }
  dict set buffer_sinks [$inst getName] [lsort -unique $names]
}
puts "Timed [dict size $judged] sinks"

# Give each buffer the class of the sink that needs it most
# A buffer on a register output often serves the next scan flop and the functional logic at once. It is
# put in the class of the sink whose slack without the hold buffers on its worst path is lowest.
set class_of [dict create]
set chosen_sink [dict create]
set mixed 0
foreach inst $buffers {
  set found {}
  set best ""
  foreach name [dict get $buffer_sinks [$inst getName]] {
    set record [dict get $judged $name]
    lappend found [dict get $record class]
    if { [dict get $record class] == "unchecked" } {
      continue
    }
    if { $best == "" || [dict get $record unbuffered] < [dict get $judged $best unbuffered] } {
      set best $name
    }
  }
  if { [llength [lsort -unique $found]] > 1 } {
    incr mixed
  }
  dict set class_of [$inst getName] [expr {$best == "" ? "unchecked" : [dict get $judged $best class]}]
  dict set chosen_sink [$inst getName] $best
}

# Sum count, area and power by class and stage
# Power is left out in shift, whose test clock runs at a tenth of the functional rate.
set with_power [expr {$mode == "func"}]
if { $with_power } {
  set_power_activity -input -activity 0.1 -duty 0.5
  set design_power [lindex [sta::design_power $scene] 3]
}
set count [dict create]
set area [dict create]
set power [dict create]
foreach inst $buffers {
  set key [list [dict get $class_of [$inst getName]] [dict get $stage_of [$inst getName]]]
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set watts [expr {$with_power ? [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3] : 0.0}]
  foreach group [list $key [list [lindex $key 0] all] [list all [lindex $key 1]] {all all}] {
    dict incr count $group
    dict set area $group [expr {([dict exists $area $group] ? [dict get $area $group] : 0.0) + $cell_area}]
    dict set power $group [expr {([dict exists $power $group] ? [dict get $power $group] : 0.0) + $watts}]
  }
}

puts ""
puts "Hold buffers by path class and stage, $corner, $mode"
puts [format "%-10s %7s %7s %7s %7s %7s %10s %9s %7s" class cts shift gr eco total area_um2 power_mW share]
foreach class [concat $classes all] {
  if { ![dict exists $count [list $class all]] } {
    continue
  }
  set line [format "%-10s" $class]
  foreach stage [concat $stages all] {
    append line [format " %7s" [value $count [list $class $stage]]]
  }
  append line [format " %10.2f" [dict get $area [list $class all]]]
  if { $with_power } {
    set watts [dict get $power [list $class all]]
    append line [format " %9.3f %6.2f%%" [expr {$watts * 1e3}] [expr {100.0 * $watts / $design_power}]]
  } else {
    append line [format " %9s %7s" - -]
  }
  puts $line
}
puts "Buffers whose sinks fall in more than one class: $mixed, each counted in the class of the sink that needs it most"
if { $with_power } {
  puts "Power by stage: [join [lmap stage $stages {format "%s %.3f mW" $stage [expr {[value $power [list all $stage]] * 1e3}]}] {, }]"
  puts [format "Design power %.1f mW at %s, input activity 0.1 and duty 0.5, propagated from the inputs and registers" \
    [expr {$design_power * 1e3}] $corner]
}

# List the sink pins of the unsorted classes
set types [dict create]
dict for {name record} $judged {
  if { [dict get $record class] in {other unchecked} } {
    dict incr types "[dict get $record class] [dict get $record type]"
  }
}
if { [dict size $types] > 0 } {
  puts ""
  puts "Sinks left in other and unchecked, by pin"
  foreach {type number} [lsort -stride 2 -index 1 -integer -decreasing $types] {
    puts [format "  %-40s %6d" $type $number]
  }
}

# Tabulate the sinks by how far up the tree their launch and capture clocks part
# Buffers are those on each sink's worst hold path, so a buffer shared by two sinks counts twice.
proc level_bucket {levels} {
  if { $levels == "" || $levels == "tree" } {
    return [expr {$levels == "" ? "none" : "tree"}]
  }
  return [expr {$levels >= 6 ? "6+" : $levels}]
}
puts ""
puts "Sinks by how far up the tree launch and capture clocks part, ps"
puts [format "%-9s %-6s %6s %8s %9s %9s %8s %9s %10s" class parted sinks buffers mean_skew max_skew hold slack unbuffered]
foreach class {memory scan register crossing input output other} {
  set rows [dict create]
  dict for {name record} $judged {
    if { [dict get $record class] == $class } {
      dict lappend rows [level_bucket [dict get $record levels]] $record
    }
  }
  foreach bucket {0 1 2 3 4 5 6+ tree none} {
    if { ![dict exists $rows $bucket] } {
      continue
    }
    set records [dict get $rows $bucket]
    set skews {}
    set holds {}
    set slacks {}
    set unbuffered {}
    set on_paths 0
    foreach record $records {
      if { [dict get $record skew] != "" } {
        lappend skews [dict get $record skew]
      }
      lappend holds [dict get $record hold]
      lappend slacks [dict get $record slack]
      set delay 0.0
      foreach item [dict get $record buffers] {
        set delay [expr {$delay + [lindex $item 1]}]
      }
      lappend unbuffered [expr {[dict get $record slack] - $delay}]
      incr on_paths [llength [dict get $record buffers]]
    }
    set label [expr {$bucket == 0 ? "leaf" : $bucket}]
    puts [format "%-9s %-6s %6d %8d %9s %9s %8.1f %9.1f %10.1f" $class $label [llength $records] $on_paths \
      [expr {[llength $skews] ? [format %.1f [mean $skews]] : "-"}] \
      [expr {[llength $skews] ? [format %.1f [tcl::mathfunc::max {*}$skews]] : "-"}] \
      [mean $holds] [mean $slacks] [mean $unbuffered]]
  }
}
puts "Skew is the capture minus the launch clock arrival, each the mean of early and late. Parted counts the"
puts "tree levels above the lower clock pin up to the net both share: leaf is one net, tree two clock ports."
puts "Buffers are those on each sink's worst hold path, hold the library hold time, and unbuffered the slack"
puts "less the cell delay of those buffers."

# Compare each memory's clock with the registers that launch into it
# The memories hang on copies of register leaf buffers, placed beside the leaf buffer and not beside the
# memory, so the copy's wire to the clock pin adds to the memory's arrival. Setup is the worst slack into
# the memory and read the worst slack out of it, both at this corner.
set macro_rows [dict create]
dict for {name record} $judged {
  if { [dict get $record class] == "memory" } {
    dict lappend macro_rows [dict get $record end] $record
  }
}
set macro_buffers [dict create]
dict for {name sink} $chosen_sink {
  if { [dict get $class_of $name] == "memory" } {
    dict incr macro_buffers [dict get $judged $sink end]
  }
}
puts ""
puts "Memories and their launching registers, ps"
puts [format "%-28s %5s %7s %8s %8s %7s %7s %8s %7s %7s" memory sinks buffers clock launch skew max_skew copy_um setup read]
foreach macro [lsort [dict keys $macro_rows]] {
  set inst [$block findInst $macro]
  set clock_iterm [clock_pin $inst]
  set arrival [clock_arrival [sta::find_pin [$clock_iterm getName]]]
  set skews {}
  foreach record [dict get $macro_rows $macro] {
    if { [dict get $record skew] != "" } {
      lappend skews [dict get $record skew]
    }
  }
  set copy_distance "-"
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set copy_box [$iterm getBBox]
      set pin_box [$clock_iterm getBBox]
      set distance [expr {abs([$copy_box xCenter] - [$pin_box xCenter]) + abs([$copy_box yCenter] - [$pin_box yCenter])}]
      set copy_distance [format %.1f [expr {$distance / $dbu}]]
    }
  }
  set setup ""
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if { $slack != "" && abs($slack) < 1e20 && ($setup == "" || $slack < $setup) } {
      set setup $slack
    }
  }
  set read_path [lindex [find_timing_paths -path_delay max -from [get_cells $macro]] 0]
  set read [expr {$read_path == "" ? "-" : [format %.1f [get_property $read_path slack]]}]
  if { $arrival == "" } {
    fail "memory $macro has no clock arrival"
    continue
  }
  set skew_text [expr {[llength $skews] ? [format "%.1f %.1f %.1f" [expr {$arrival - [mean $skews]}] [mean $skews] \
    [tcl::mathfunc::max {*}$skews]] : "- - -"}]
  puts [format "%-28s %5d %7d %8.1f %8s %7s %7s %8s %7s %7s" $macro [llength [dict get $macro_rows $macro]] \
    [expr {[dict exists $macro_buffers $macro] ? [dict get $macro_buffers $macro] : 0}] $arrival {*}$skew_text \
    $copy_distance [expr {$setup == "" ? "-" : [format %.1f $setup]}] $read]
}

# Walk each scan chain from its scan input and compare neighbouring flops
# A link is the connection from one flop's output to the next flop's SI pin. Chains are stitched by
# place before the tree exists, so a link can join flops under different clock gates or leaves. Ordered
# gate by gate, or leaf by leaf, a chain would cross only as often as it holds gates or leaves, less one.
proc next_scan_flop {net} {
  foreach sink [chain_sinks $net] {
    lassign $sink kind object
    if { $kind == "iterm" && [[$object getMTerm] getName] == "SI" } {
      return [$object getInst]
    }
  }
  return "NULL"
}

proc link_buffers {net flop} {
  set found {}
  set iterm [$flop findITerm SI]
  set current [$iterm getNet]
  while { $current != "NULL" && $current != $net } {
    set driver "NULL"
    foreach candidate [$current getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    if { [regexp $::hold_name [[$driver getInst] getName]] } {
      lappend found [[$driver getInst] getName]
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      break
    }
    set current [$input getNet]
  }
  return $found
}

set links [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } {
    continue
  }
  incr chain_count
  set previous "NULL"
  set net [$bterm getNet]
  set leaves {}
  set gates {}
  set steps 0
  while { [set flop [next_scan_flop $net]] != "NULL" && $steps < 100000 } {
    incr steps
    set clock [clock_pin $flop]
    set leaf [[$clock getNet] getName]
    set gate [gate_group $clock]
    lappend leaves $leaf
    lappend gates $gate
    if { $previous != "NULL" } {
      set previous_clock [clock_pin $previous]
      set across [expr {$gate != [gate_group $previous_clock] ? "gate" : ($leaf != [[$previous_clock getNet] getName] ? "leaf" : "none")}]
      lassign [clock_relation $clock $previous_clock] levels skew
      set on_link [link_buffers [[$previous findITerm QN] getNet] $flop]
      dict lappend links $across [list $skew $on_link]
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict lappend links chains [list [llength [lsort -unique $leaves]] [llength [lsort -unique $gates]] \
    [llength [lsort -unique [lmap leaf $leaves gate $gates {list $gate $leaf}]]]]
}
if { $chain_count == 0 } {
  fail "no scan input port found"
} else {
  puts ""
  puts "Scan links of $chain_count chains by what the two flops' clocks cross, ps"
  puts [format "%-8s %7s %9s %8s %8s %9s %13s" across links buffered buffers of_scan max_skew buffered_skew]
  foreach across {gate leaf none} {
    if { ![dict exists $links $across] } {
      continue
    }
    set skews {}
    set buffered_skews {}
    set buffered 0
    set link_total 0
    set scan_total 0
    foreach link [dict get $links $across] {
      lassign $link skew on_link
      if { $skew != "" } {
        lappend skews $skew
      }
      if { [llength $on_link] > 0 && $skew != "" } {
        lappend buffered_skews $skew
      }
      if { [llength $on_link] > 0 } {
        incr buffered
        incr link_total [llength $on_link]
      }
      foreach buffer $on_link {
        if { [dict get $class_of $buffer] == "scan" } {
          incr scan_total
        }
      }
    }
    puts [format "%-8s %7d %9d %8d %8d %9s %13s" $across [llength [dict get $links $across]] $buffered $link_total \
      $scan_total [expr {[llength $skews] ? [format %.1f [tcl::mathfunc::max {*}$skews]] : "-"}] \
      [expr {[llength $buffered_skews] ? [format %.1f [mean $buffered_skews]] : "-"}]]
  }
  puts "of_scan: buffers on the links that fall in the scan class; buffered_skew: mean skew of the buffered links"
  set leaf_least 0
  set gate_least 0
  foreach chain [dict get $links chains] {
    lassign $chain leaf_total gate_total pair_total
    incr gate_least [expr {$gate_total - 1}]
    incr leaf_least [expr {$pair_total - 1}]
  }
  puts "Ordered gate by gate the chains would cross gates $gate_least times, ordered leaf by leaf within each gate\
    they would cross leaves or gates $leaf_least times"
}

# Estimate the buffers each class still needs when its capture clock moves earlier
# Each sink needs enough of its own path's hold buffers, at their mean delay, to bring the slack they
# leave back to the margin. A buffer that no sink of its class needs could go. Buffers on no worst
# path are counted as needed. The estimate holds for this corner only and for the routed wires.
proc needed_buffers {class advance} {
  set kept [dict create]
  set on_paths [dict create]
  set demands {}
  dict for {name record} $::judged {
    if { [dict get $record class] != $class } {
      continue
    }
    set path_buffers {}
    set delay 0.0
    foreach item [dict get $record buffers] {
      lassign $item buffer buffer_delay
      if { [dict exists $::class_of $buffer] && [dict get $::class_of $buffer] == $class } {
        lappend path_buffers $buffer
        dict set on_paths $buffer 1
      }
      set delay [expr {$delay + $buffer_delay}]
    }
    if { [llength [dict get $record buffers]] == 0 } {
      continue
    }
    set shift [expr {$advance == "skew" ? max(0.0, [dict get $record skew] == "" ? 0.0 : [dict get $record skew]) : $advance}]
    set short [expr {$::margin - [dict get $record unbuffered] - $shift}]
    set mean_delay [expr {$delay / [llength [dict get $record buffers]]}]
    set count [expr {$short <= 0 ? 0 : min([llength $path_buffers], int(ceil($short / $mean_delay)))}]
    lappend demands [list $count $path_buffers]
  }
  foreach demand [lsort -integer -decreasing -index 0 $demands] {
    lassign $demand count path_buffers
    set have 0
    foreach buffer $path_buffers {
      if { [dict exists $kept $buffer] } {
        incr have
      }
    }
    foreach buffer $path_buffers {
      if { $have >= $count } {
        break
      }
      if { ![dict exists $kept $buffer] } {
        dict set kept $buffer 1
        incr have
      }
    }
  }
  dict for {buffer class_name} $::class_of {
    if { $class_name == $class && ![dict exists $on_paths $buffer] } {
      dict set kept $buffer 1
    }
  }
  return [dict size $kept]
}
puts ""
puts "Buffers each class would need at this corner, by how much earlier its capture clock arrives"
puts [format "%-9s %7s %7s %7s %7s %7s %7s %7s" class present now no_skew 20ps 40ps 60ps 80ps]
foreach class {memory scan register crossing input output} {
  set present [value $count [list $class all]]
  if { $present == 0 } {
    continue
  }
  set line [format "%-9s %7d" $class $present]
  foreach advance {0 skew 20 40 60 80} {
    append line [format " %7d" [needed_buffers $class $advance]]
  }
  puts $line
}
puts "now: the routed timing as it is; no_skew: each capture clock as early as its launch, where it is later"

# Name the clock port at the root of a clock pin's tree
proc tree_of {iterm} {
  if { $iterm == "NULL" } {
    return "-"
  }
  set net [$::block findNet [lindex [clock_nets $iterm] 0]]
  if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
    return "-"
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc launch_clock_pin {record} {
  set pin [sta::find_pin [dict get $record launch]]
  if { $pin == "NULL" || $pin == "" || [$pin is_top_level_port] } {
    return "NULL"
  }
  return [clock_pin [[sta::sta_to_db_pin $pin] getInst]]
}

proc worst {values} {
  return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
}

# Count the buffers of a class by a key of the sink each was given to
proc buffers_by {class key_command} {
  set counts [dict create]
  dict for {name sink} $::chosen_sink {
    if { [dict get $::class_of $name] == $class } {
      dict incr counts [{*}$key_command [dict get $::judged $sink]]
    }
  }
  return $counts
}

# Clock arrival at flop and memory clock pins, by the port at the root of each tree
# Pins the timer gives no arrival are counted apart, because a clock the mode stops leaves their
# paths untimed.
# Spare flops whose clock pin is on no tree are counted apart, since their clock is tied.
set tree_arrivals [dict create]
set tree_pins [dict create]
set spare_flops_off_tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]] } {
    continue
  }
  set iterm [clock_pin $inst]
  if { $iterm == "NULL" } {
    continue
  }
  set tree [tree_of $iterm]
  if { $tree == "-" && [string first $spare_prefix [$inst getName]] == 0 } {
    incr spare_flops_off_tree
    continue
  }
  dict incr tree_pins $tree
  set arrival [clock_arrival [sta::find_pin [$iterm getName]]]
  if { $arrival != "" } {
    dict lappend tree_arrivals $tree $arrival
  }
}
if { [dict size $tree_arrivals] == 0 } {
  fail "no flop or memory clock pin has a clock arrival"
}
puts ""
puts "Clock trees at $corner in $mode mode, arrival at flop and memory clock pins, ps"
puts [format "%-10s %6s %7s %8s %8s %8s" tree pins untimed mean earliest latest]
foreach tree [lsort [dict keys $tree_pins]] {
  set arrivals [expr {[dict exists $tree_arrivals $tree] ? [dict get $tree_arrivals $tree] : {}}]
  set untimed [expr {[dict get $tree_pins $tree] - [llength $arrivals]}]
  if { [llength $arrivals] == 0 } {
    puts [format "%-10s %6d %7d %8s %8s %8s" $tree [dict get $tree_pins $tree] $untimed - - -]
    continue
  }
  puts [format "%-10s %6d %7d %8.1f %8.1f %8.1f" $tree [dict get $tree_pins $tree] $untimed [mean $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "Untimed pins have no clock arrival in this mode. The tree is named by its clock port, - where none is found."
puts "Spare flops on no tree, left out of the table: $spare_flops_off_tree"

# Split the crossing class by launch and capture tree
proc tree_pair {record} {
  set capture [clock_pin [$::block findInst [dict get $record end]]]
  return "[tree_of [launch_clock_pin $record]] [tree_of $capture]"
}
set crossing_rows [dict create]
dict for {name record} $judged {
  if { [dict get $record class] == "crossing" } {
    dict lappend crossing_rows [tree_pair $record] $record
  }
}
if { [dict size $crossing_rows] > 0 } {
  set crossing_buffers [buffers_by crossing tree_pair]
  puts ""
  puts "Crossing sinks by launch and capture tree, ps"
  puts [format "%-10s %-10s %6s %8s %9s %9s %8s %10s" launch capture sinks buffers mean_skew max_skew slack unbuffered]
  foreach pair [lsort [dict keys $crossing_rows]] {
    set records [dict get $crossing_rows $pair]
    set skews [lmap record $records {dict get $record skew}]
    set skews [lsearch -all -inline -not -exact $skews ""]
    puts [format "%-10s %-10s %6d %8d %9s %9s %8s %10s" {*}$pair [llength $records] [value $crossing_buffers $pair] \
      [expr {[llength $skews] ? [format %.1f [mean $skews]] : "-"}] \
      [expr {[llength $skews] ? [format %.1f [tcl::mathfunc::max {*}$skews]] : "-"}] \
      [worst [lmap record $records {dict get $record slack}]] \
      [worst [lmap record $records {dict get $record unbuffered}]]]
  }
  puts "Buffers are counted by the sink each was given to; slack and unbuffered are the worst of the pair."
}

# Tabulate the input and output class by port bus
proc port_bus {record} {
  set port [expr {[dict get $record class] == "input" ? [dict get $record launch] : [dict get $record name]}]
  regsub {\[[0-9]+\]$} $port {} bus
  return $bus
}
set port_rows [dict create]
dict for {name record} $judged {
  if { [dict get $record class] in {input output} } {
    dict lappend port_rows [list [dict get $record class] [port_bus $record]] $record
  }
}
if { [dict size $port_rows] > 0 } {
  set port_buffers [dict create]
  foreach class {input output} {
    dict for {bus number} [buffers_by $class port_bus] {
      dict set port_buffers [list $class $bus] $number
    }
  }
  puts ""
  puts "Input and output sinks by port, ps"
  puts [format "%-7s %-22s %6s %8s %8s %10s" class port sinks buffers slack unbuffered]
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $port_rows]]] {
    set records [dict get $port_rows $key]
    puts [format "%-7s %-22s %6d %8d %8s %10s" {*}$key [llength $records] [value $port_buffers $key] \
      [worst [lmap record $records {dict get $record slack}]] \
      [worst [lmap record $records {dict get $record unbuffered}]]]
  }
  puts "Input sinks are grouped by the launching port, output sinks by the port they reach."
}

# Give each memory's hold buffers and worst hold slack by input group
# Every memory is listed, also those whose inputs carry no hold buffer in this mode.
set input_groups {address {addr_in*} data {wd_in*} enable {we_in ce_in}}
proc input_group {pin_name} {
  foreach {group patterns} $::input_groups {
    foreach pattern $patterns {
      if { [string match $pattern $pin_name] } {
        return $group
      }
    }
  }
  return ""
}
proc memory_group {record} {
  regexp {[^/]+$} [dict get $record name] pin_name
  return [list [dict get $record end] [input_group $pin_name]]
}
set group_buffers [buffers_by memory memory_group]
puts ""
puts "Memory inputs by group, hold buffers and worst hold slack, ps"
puts [format "%-28s %8s %8s %8s %8s %8s %8s" memory addr_buf addr_hold data_buf data_hold en_buf en_hold]
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories [$inst getName]
  }
}
if { [llength $memories] == 0 } {
  fail "no memory found in $::env(REPORT_ODB)"
}
foreach memory [lsort $memories] {
  set line [format "%-28s" $memory]
  foreach {group patterns} $input_groups {
    set slacks {}
    set pin_count 0
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $memory/$pattern] {
        incr pin_count
        set slack [get_property $pin slack_min]
        if { $slack != "" && abs($slack) < 1e20 } {
          lappend slacks $slack
        }
      }
    }
    if { $pin_count == 0 } {
      fail "memory $memory has no $group pins ($patterns)"
    }
    append line [format " %8d %8s" [value $group_buffers [list $memory $group]] [worst $slacks]]
  }
  puts $line
}
puts "Buffers are the memory class buffers given to a pin of the group; hold is the worst hold slack of its pins."

# Write one line a buffer for comparison across corners and modes
if { [info exists ::env(HOLD_BUFFER_TABLE)] && $::env(HOLD_BUFFER_TABLE) != "" } {
  set table [open $::env(HOLD_BUFFER_TABLE) w]
  puts $table "buffer\tstage\tclass\tsink\tend\tlaunch\tskew\tparted\tslack\tunbuffered"
  foreach inst $buffers {
    set name [$inst getName]
    set sink [dict get $chosen_sink $name]
    if { $sink == "" } {
      puts $table "$name\t[dict get $stage_of $name]\tunchecked\t-\t-\t-\t-\t-\t-\t-"
      continue
    }
    set record [dict get $judged $sink]
    puts $table [join [list $name [dict get $stage_of $name] [dict get $record class] $sink [dict get $record end] \
      [dict get $record launch] [dict get $record skew] [dict get $record levels] [dict get $record slack] \
      [dict get $record unbuffered]] "\t"]
  }
  close $table
  puts "Buffer table written to $::env(HOLD_BUFFER_TABLE)"
}

# Give the verdict
if { $failures > 0 } {
  puts "FAIL: hold_buffers $corner $mode, $failures problems above"
  exit 1
}
puts "PASS: hold_buffers $corner $mode, [llength $buffers] hold buffers traced to [dict size $judged] sinks"
