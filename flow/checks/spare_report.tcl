# Spare cell report

source [file join [file dirname [info script]] .. scripts spare_islands.tcl]

set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "build/bwf/6_final.odb"}]

proc stop {reason} {
  puts "spare_report: FAIL, cannot run: $reason"
  if { [info exists ::report] } {
    puts $::report "spare_report: FAIL, cannot run: $reason"
    close $::report
  }
  exit 1
}

# Read the settings
# An unset or empty bound stops the report, since a default here could hide a changed plan.
set numbers {SPARE_ISLAND_DISTANCE_UM SPARE_LEAF_DISTANCE_UM SPARE_ISLAND_SPREAD_UM SPARE_EDGE_KEEPOUT_UM
  SPARE_SHARE_MIN_PCT SPARE_SHARE_MAX_PCT CLOCK_CLUSTER_SIZE MACRO_HALO_X MACRO_HALO_Y MACRO_CHANNEL
  SPARE_EAST_FRACTION}
foreach name [concat SPARE_REPORT SPARE_PREFIX TIE_HI TIE_LO $numbers] {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    stop "$name is not set"
  }
}
foreach name $numbers {
  if { ![string is double -strict $::env($name)] } {
    stop "$name is '$::env($name)', not a number"
  }
}
set island_limit $::env(SPARE_ISLAND_DISTANCE_UM)
set leaf_limit $::env(SPARE_LEAF_DISTANCE_UM)
set spread_limit $::env(SPARE_ISLAND_SPREAD_UM)
set edge_keepout $::env(SPARE_EDGE_KEEPOUT_UM)
set cluster_size $::env(CLOCK_CLUSTER_SIZE)
set used_names [expr {[info exists ::env(SPARE_USED)] ? [regexp -all -inline {\S+} $::env(SPARE_USED)] : {}}]

file mkdir [file dirname $::env(SPARE_REPORT)]
set report [open $::env(SPARE_REPORT) w]

set checks {}
proc check {name ok detail} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  puts $line
  lappend ::checks [list $name $ok $line]
}

# Read the database
puts "spare_report: reading $odb"
if { ![file exists $odb] } {
  stop "no database at $odb"
}
if { [catch {read_db $odb} message] } {
  stop "cannot read $odb: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  stop "$odb holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set prefix [spare_prefix]
set tie_hi [lindex $::env(TIE_HI) 0]
set tie_lo [lindex $::env(TIE_LO) 0]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found port:[$bterm getName]
    }
  }
  return $found
}

proc tie_kind {driver} {
  if { [string match port:* $driver] } {
    return ""
  }
  set master [[$driver getMaster] getName]
  return [expr {$master == $::tie_hi ? "hi" : $master == $::tie_lo ? "lo" : ""}]
}

proc driver_name {driver} {
  return [expr {[string match port:* $driver] ? $driver : "[$driver getName] ([[$driver getMaster] getName])"}]
}

# Sort the instances
set macros {}
set spares [dict create]
set function_cells {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    incr physical
  } elseif { [string equal -length [string length $prefix] $prefix [$inst getName]] } {
    dict set spares [$inst getName] $inst
  } else {
    lappend function_cells $inst
  }
}
if { [catch {spare_islands $block} islands] } {
  stop "no island table: $islands"
}
if { [llength $islands] == 0 } {
  stop "the island table is empty"
}
puts [format "spare_report: %d islands, %d spare cells, %d standard cells outside the spares, %d physical-only cells left out" \
  [llength $islands] [dict size $spares] [llength $function_cells] $physical]

# List the cells an island should hold, with master and tie kind
proc expected_cells {island} {
  global prefix tie_hi tie_lo
  set cells [list [list ${prefix}${island}_tiehi $tie_hi tie] [list ${prefix}${island}_tielo $tie_lo tie]]
  foreach entry [spare_mix] {
    lassign $entry master count kind
    set short [lindex [split $master _] 0]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${prefix}${island}_${short}_$index $master $kind]
    }
  }
  return $cells
}

# Assign each spare to its island
set island_names [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} \
  [lmap island $islands {lindex $island 0}]]
set members [dict create]
set owner [dict create]
set strays {}
foreach name [dict keys $spares] {
  set found ""
  foreach island $island_names {
    if { [string match "${prefix}${island}_*" $name] } {
      set found $island
      break
    }
  }
  if { $found == "" } {
    lappend strays $name
  } else {
    dict lappend members $found $name
    dict set owner $name $found
  }
}
set unknown_used [lmap name $used_names {expr {[dict exists $spares $name] ? [continue] : $name}}]

# Check that each island holds its whole mix and both ties
# Only an island with every spare unused is complete and counts for the distance bound.
set complete {}
set incomplete {}
set partly_used {}
set island_state [dict create]
set kinds [dict create]
foreach island $islands {
  lassign $island name region x y clocks
  set missing {}
  set wrong {}
  set used_here {}
  set expected_names {}
  foreach cell [expected_cells $name] {
    lassign $cell cell_name master kind
    lappend expected_names $cell_name
    dict set kinds $cell_name $kind
    if { ![dict exists $spares $cell_name] } {
      lappend missing $cell_name
    } elseif { [[[dict get $spares $cell_name] getMaster] getName] != $master } {
      lappend wrong "$cell_name is [[[dict get $spares $cell_name] getMaster] getName], not $master"
    } elseif { $cell_name in $used_names } {
      lappend used_here $cell_name
    }
  }
  set extra [lmap cell_name [expr {[dict exists $members $name] ? [dict get $members $name] : {}}] {
    expr {$cell_name in $expected_names ? [continue] : $cell_name}
  }]
  set problems {}
  if { ![dict exists $members $name] } {
    lappend problems "no cells at all"
  } else {
    if { $missing != {} } {
      lappend problems "[llength $missing] missing: [join [lrange $missing 0 4] {, }]"
    }
    if { $wrong != {} } {
      lappend problems [join [lrange $wrong 0 4] {; }]
    }
  }
  if { $extra != {} } {
    lappend strays {*}$extra
  }
  if { $problems != {} } {
    lappend incomplete "$name ([join $problems {; }])"
    dict set island_state $name "incomplete: [join $problems {; }]"
  } elseif { $used_here != {} } {
    lappend partly_used $name
    dict set island_state $name "not complete, [llength $used_here] used: [join $used_here {, }]"
  } else {
    lappend complete $island
    dict set island_state $name complete
  }
}
set stray_problems {}
if { $strays != {} } {
  lappend stray_problems "[llength $strays] spares outside every island's mix: [join [lrange $strays 0 4] {, }]"
}
if { $unknown_used != {} } {
  lappend stray_problems "SPARE_USED names [llength $unknown_used] cells that are no spare: [join [lrange $unknown_used 0 4] {, }]"
}
set used_note [expr {$partly_used == {} ? "" : ", [llength $partly_used] with used spares ([join $partly_used {, }])"}]
check mix [expr {$incomplete == {} && $stray_problems == {}}] \
  [expr {$incomplete == {} && $stray_problems == {}
    ? "all [llength $islands] islands hold the whole mix and both ties, [llength $complete] complete$used_note"
    : "[expr {[llength $islands] - [llength $incomplete]}] of [llength $islands] islands hold their mix; [join [concat [lrange $incomplete 0 5] $stray_problems] {; }]"}]

# Check that no spare input floats and no unused spare output drives a net
# A spare flop's clock pin is held to its island's tree by the scan_and_clock check below.
set floating {}
set driving {}
foreach name [dict keys $spares] {
  set inst [dict get $spares $name]
  set used [expr {$name in $used_names}]
  set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : ""}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if { [$mterm getIoType] == "INPUT" } {
      if { $net == "NULL" } {
        lappend floating "$pin unconnected"
        continue
      }
      set net_drivers [drivers $net]
      if { $net_drivers == {} } {
        lappend floating "$pin on [$net getName], which has no driver"
      } elseif { !$used && [$mterm getSigType] != "CLOCK" } {
        foreach driver $net_drivers {
          set driver_kind [tie_kind $driver]
          if { $driver_kind == "" } {
            lappend floating "$pin driven by [driver_name $driver], no tie"
          } elseif { $kind in {hi lo} && $driver_kind != $kind } {
            lappend floating "$pin tied $driver_kind, the mix ties it $kind"
          }
        }
      }
    } elseif { [$mterm getIoType] == "OUTPUT" && $net != "NULL" && !$used } {
      set loads {}
      foreach other [$net getITerms] {
        if { $other == $iterm } {
          continue
        }
        set load [$other getInst]
        if { $kind == "tie" && [dict exists $owner [$load getName]] &&
             [dict get $owner [$load getName]] == [dict get $owner $name] && [$other isInputSignal] } {
          continue
        }
        lappend loads [$other getName]
      }
      foreach bterm [$net getBTerms] {
        lappend loads port:[$bterm getName]
      }
      if { $loads != {} } {
        lappend driving "$pin drives [$net getName] with [llength $loads] other pins: [join [lrange $loads 0 2] {, }]"
      }
    }
  }
}
check floating_inputs [expr {$floating == {} && [dict size $spares] > 0}] \
  [expr {[dict size $spares] == 0 ? "no spare cells" : $floating == {} ? "every spare input on a driven net, every unused one but a flop's clock on a tie of its kind"
    : "[llength $floating] spare inputs: [join [lrange $floating 0 5] {; }]"}]
check open_outputs [expr {$driving == {} && [dict size $spares] > 0}] \
  [expr {[dict size $spares] == 0 ? "no spare cells" : $driving == {} ? "no unused spare output drives a net, every tie net feeds its own island only"
    : "[llength $driving] spare outputs: [join [lrange $driving 0 5] {; }]"}]

# Check each spare's place: spread, macro halos, blockages and core edges
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [format "blockage at %.2f %.2f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spread [dict create]
set spread_problems {}
set keepout_problems {}
foreach island $islands {
  lassign $island island_name region island_x island_y clocks
  dict set spread $island_name 0.0
  if { ![dict exists $members $island_name] } {
    continue
  }
  foreach name [dict get $members $island_name] {
    set inst [dict get $spares $name]
    if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      lappend spread_problems "$name is not placed"
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
    dict set spread $island_name [expr {max([dict get $spread $island_name], $distance)}]
    if { $distance > $spread_limit } {
      lappend spread_problems [format "%s %.2f um from %s" $name $distance $island_name]
    }
    set box [$inst getBBox]
    foreach area [concat $halos $blockages] {
      lassign $area what x0 y0 x1 y1
      if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
        lappend keepout_problems "$name overlaps [expr {[string match blockage* $what] ? $what : "the halo of $what"}]"
      }
    }
    set west [expr {([$box xMin] - [$core xMin]) / $dbu}]
    set east [expr {([$core xMax] - [$box xMax]) / $dbu}]
    if { min($west, $east) < $edge_keepout } {
      lappend keepout_problems [format "%s %.2f um from the core's %s edge" $name [expr {min($west, $east)}] \
        [expr {$west < $east ? "west" : "east"}]]
    }
  }
}
set widest [tcl::mathfunc::max 0.0 {*}[dict values $spread]]
check spread [expr {$spread_problems == {} && [dict size $spares] > 0}] \
  [expr {[dict size $spares] == 0 ? "no spare cells" : $spread_problems == {} ? [format "every spare within %.2f um of its island's centre, limit %s um" $widest $spread_limit]
    : "[llength $spread_problems] spares: [join [lrange $spread_problems 0 5] {; }]"}]
check keepout [expr {$keepout_problems == {} && [dict size $spares] > 0}] \
  [expr {[dict size $spares] == 0 ? "no spare cells" : $keepout_problems == {} ? "no spare in a macro halo ($::env(MACRO_HALO_X) x $::env(MACRO_HALO_Y) um) or on any of\
 [llength $blockages] blockages, none within $edge_keepout um of the core's east or west edge"
    : "[llength $keepout_problems] spares: [join [lrange $keepout_problems 0 5] {; }]"}]

# Measure each standard cell's distance to the nearest complete island
puts "spare_report: distances of [llength $function_cells] cells to [llength $complete] complete islands"
set bins [lmap step {0.25 0.5 0.75 1.0} {expr {$step * $island_limit}}]
set histogram [dict create]
foreach bin [concat $bins over] {
  dict set histogram $bin 0
}
set served_count [dict create]
set served_far [dict create]
set worst -1.0
set worst_cell ""
if { $complete != {} && $function_cells != {} } {
  set centres [lmap island $complete {lrange $island 0 3}]
  foreach inst $function_cells {
    lassign [centre $inst] x y
    set nearest 1e30
    foreach island $centres {
      lassign $island island_name region island_x island_y
      set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_island $island_name
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_cell [list [$inst getName] [[$inst getMaster] getName] $x $y $nearest_island]
    }
    set bin over
    foreach limit $bins {
      if { $nearest <= $limit } {
        set bin $limit
        break
      }
    }
    dict incr histogram $bin
    dict incr served_count $nearest_island
    if { ![dict exists $served_far $nearest_island] || $nearest > [dict get $served_far $nearest_island] } {
      dict set served_far $nearest_island $nearest
    }
  }
}
if { $complete == {} } {
  check island_distance 0 "no complete island"
} elseif { $function_cells == {} } {
  check island_distance 0 "no standard cells outside the spares"
} else {
  lassign $worst_cell worst_name worst_master worst_x worst_y worst_island
  check island_distance [expr {$worst <= $island_limit}] \
    [format "largest %.2f um, limit %s um, at %s (%s) at %.2f %.2f, nearest complete island %s" \
      $worst $island_limit $worst_name $worst_master $worst_x $worst_y $worst_island]
}
set lower 0
set histogram_lines {}
foreach bin [concat $bins over] {
  set label [expr {$bin == "over" ? [format "over %g um" $lower] : [format "%g to %g um" $lower $bin]}]
  lappend histogram_lines [format "  %-16s %7d" $label [dict get $histogram $bin]]
  set lower $bin
}
puts "spare_report: distance to the nearest complete island, cells"
puts [join $histogram_lines "\n"]

# Find the clock leaf buffers and their clocks
# A leaf behind a clock gate gets its port's name with " gated", so that no spare flop counts it.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr {$gated ? "[$bterm getName] gated" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {
        set input [$driver findITerm CLK]
        set gated 1
      }
      BUF* - INV* - HB* { set input [$driver findITerm A] }
      default { return "" }
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach name [lsort [dict keys $spares]] {
  set inst [dict get $spares $name]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "CLOCK" && [$mterm getIoType] == "INPUT" } {
      lappend flops $name
      break
    }
  }
}
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set registers 0
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr sinks
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getSigType] == "CLOCK" && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      incr registers
    }
  }
  if { $registers == 0 || $driver == "" || ![regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName]] } {
    continue
  }
  incr sinks [llength [$net getBTerms]]
  lappend leaves [list $net $driver $sinks [clock_source $net] {*}[centre $driver]]
}
set leaf_clocks [dict create]
foreach leaf $leaves {
  dict incr leaf_clocks [expr {[lindex $leaf 3] == "" ? "no clock port" : [lindex $leaf 3]}]
}
puts "spare_report: [llength $leaves] clock leaf nets ([join [lmap {clock count} $leaf_clocks {format "%s %d" $clock $count}] {, }]),\
 [llength $flops] spare flops"

# Check each unused spare flop's distance to a leaf of each of its island's clocks
# A flop whose clock pin is on an ungated leaf of that clock needs no new clock wire, so its own leaf
# needs no room; any other clock of its island needs an ungated leaf with room for one more sink.
set leaf_rows {}
set leaf_problems {}
set island_clocks [dict create]
foreach island $islands {
  dict set island_clocks [lindex $island 0] [lindex $island 4]
}
set leaf_of_net [dict create]
foreach leaf $leaves {
  dict set leaf_of_net [[lindex $leaf 0] getName] $leaf
}
proc own_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm getNet] != "NULL"
         && [dict exists $::leaf_of_net [[$iterm getNet] getName]] } {
      return [dict get $::leaf_of_net [[$iterm getNet] getName]]
    }
  }
  return ""
}
foreach name $flops {
  if { $name in $used_names } {
    lappend leaf_rows [list $name - - - - - used]
    continue
  }
  if { ![dict exists $owner $name] } {
    continue
  }
  lassign [centre [dict get $spares $name]] x y
  set own [own_leaf [dict get $spares $name]]
  foreach clock [dict get $island_clocks [dict get $owner $name]] {
    if { $own != "" && [lindex $own 3] == $clock } {
      lassign $own net driver sinks source leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      lappend leaf_rows [list $name $clock [$net getName] [$driver getName] $sinks $distance \
        [expr {$distance <= $leaf_limit ? "ok, its own leaf" : "far, its own leaf"}]]
      if { $distance > $leaf_limit } {
        lappend leaf_problems [format "%s: its own %s leaf %s at %.2f um" $name $clock [$net getName] $distance]
      }
      continue
    }
    set best ""
    set best_distance 1e30
    set full 0
    foreach leaf $leaves {
      lassign $leaf net driver sinks source leaf_x leaf_y
      if { $source != $clock } {
        continue
      }
      if { $sinks >= $cluster_size } {
        incr full
        continue
      }
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $leaf
      }
    }
    if { $best == "" } {
      lappend leaf_problems "$name: no $clock leaf with fewer than $cluster_size sinks ($full full)"
      lappend leaf_rows [list $name $clock - - - - "no leaf"]
      continue
    }
    lassign $best net driver sinks
    lappend leaf_rows [list $name $clock [$net getName] [$driver getName] $sinks $best_distance \
      [expr {$best_distance <= $leaf_limit ? "ok" : "far"}]]
    if { $best_distance > $leaf_limit } {
      lappend leaf_problems [format "%s: nearest %s leaf with room %s at %.2f um" $name $clock [$net getName] $best_distance]
    }
  }
}
set leaf_worst [lindex [lsort -real -decreasing [lmap row $leaf_rows {
  expr {[string is double -strict [lindex $row 5]] ? [lindex $row 5] : [continue]}}]] 0]
if { $flops == {} } {
  check leaf_distance 0 "no spare flops"
} elseif { $leaf_worst == "" && $leaf_problems == {} } {
  check leaf_distance 1 "every spare flop is used"
} else {
  check leaf_distance [expr {$leaf_problems == {}}] \
    [expr {$leaf_problems == {} ? [format "every spare flop within %.2f um of its own ungated leaf and of a leaf with fewer than %s sinks of each other clock of its island, limit %s um" \
      $leaf_worst $cluster_size $leaf_limit]
      : "[llength $leaf_problems] of [llength $leaf_rows] flop clocks: [join [lrange $leaf_problems 0 5] {; }]"}]
}

# Check that no unused spare flop is on a scan chain and that each is clocked by its island's tree
# The clock pin must be on an ungated leaf of the island's clock that spare_flop_clock gives the flop.
proc on_tie {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return 0
  }
  set net_drivers [drivers [$iterm getNet]]
  return [expr {$net_drivers != {} && [lsearch -exact [lmap driver $net_drivers {tie_kind $driver}] ""] < 0}]
}
set chain_problems {}
set clocked [dict create]
foreach name $flops {
  if { $name in $used_names } {
    continue
  }
  set inst [dict get $spares $name]
  set expected_clock ""
  if { [dict exists $owner $name] && [regexp {_(\d+)$} $name -> flop_index] } {
    set expected_clock [spare_flop_clock [dict get $island_clocks [dict get $owner $name]] $flop_index]
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if { [$mterm getSigType] == "CLOCK" } {
      set net [[$inst findITerm $pin] getNet]
      if { $net == "NULL" } {
        lappend chain_problems "$name/$pin on no net"
      } elseif { ![dict exists $leaf_of_net [$net getName]] } {
        lappend chain_problems "$name/$pin on [$net getName], no clock leaf"
      } elseif { $expected_clock == "" || [lindex [dict get $leaf_of_net [$net getName]] 3] != $expected_clock } {
        lappend chain_problems "$name/$pin on [$net getName], a leaf of\
 '[lindex [dict get $leaf_of_net [$net getName]] 3]', not of the ungated $expected_clock"
      } else {
        dict incr clocked $expected_clock
      }
    } elseif { $pin in {SI SE} } {
      if { ![on_tie $inst $pin] } {
        set net [[$inst findITerm $pin] getNet]
        lappend chain_problems "$name/$pin on [expr {$net == "NULL" ? "no net" : [$net getName]}], no tie net"
      }
    } elseif { [$mterm getIoType] == "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} } {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend chain_problems "$name/$pin drives [$net getName]"
      }
    }
  }
}
check scan_and_clock [expr {$flops != {} && $chain_problems == {}}] \
  [expr {$flops == {} ? "no spare flops" : $chain_problems == {}
    ? "[llength $flops] spare flops with SI and SE on tie nets, QN open and CLK on an ungated leaf of their island's clock\
 ([join [lmap {clock count} $clocked {format "%s %d" $clock $count}] {, }]),\
 [llength [lmap name $flops {expr {$name in $used_names ? $name : [continue]}}]] used"
    : "[llength $chain_problems] pins: [join [lrange $chain_problems 0 5] {; }]"}]

# Check the spares' share of the standard cells
if { $function_cells == {} } {
  check share 0 "no standard cells outside the spares"
} else {
  set share [expr {100.0 * [dict size $spares] / [llength $function_cells]}]
  check share [expr {$share >= $::env(SPARE_SHARE_MIN_PCT) && $share <= $::env(SPARE_SHARE_MAX_PCT)}] \
    [format "%d spare cells over %d standard cells, %.3f%%, bounds %s%% to %s%%" [dict size $spares] \
      [llength $function_cells] $share $::env(SPARE_SHARE_MIN_PCT) $::env(SPARE_SHARE_MAX_PCT)]
}

# Write the report
puts $report "Spare cells of $odb"
puts $report ""
puts $report "Islands"
foreach island $islands {
  lassign $island name region x y clocks
  set serving [expr {[dict exists $served_count $name] ? [list [dict get $served_count $name] [dict get $served_far $name]] : {0 0.0}}]
  puts $report ""
  puts $report [format "%s, %s, centre %.2f %.2f um, clocks %s: %s" $name $region $x $y [join $clocks {, }] \
    [dict get $island_state $name]]
  puts $report [format "  largest spread %.2f um; nearest complete island to %d cells, the farthest %.2f um away" \
    [dict get $spread $name] {*}$serving]
  puts $report [format "  %-34s %-22s %9s %9s %9s  %s" cell master x_um y_um spread_um state]
  foreach cell_name [lsort [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]] {
    set inst [dict get $spares $cell_name]
    lassign [centre $inst] cell_x cell_y
    puts $report [format "  %-34s %-22s %9.2f %9.2f %9.2f  %s" $cell_name [[$inst getMaster] getName] $cell_x $cell_y \
      [expr {abs($cell_x - $x) + abs($cell_y - $y)}] [expr {$cell_name in $used_names ? "used" : "unused"}]]
  }
  foreach row $leaf_rows {
    lassign $row flop clock net driver sinks distance state
    if { ![dict exists $owner $flop] || [dict get $owner $flop] != $name } {
      continue
    }
    if { $state == "used" } {
      puts $report "  leaf of $flop: used, not measured"
    } elseif { $state == "no leaf" } {
      puts $report "  leaf of $flop, $clock: no leaf with fewer than $cluster_size sinks"
    } else {
      puts $report [format "  leaf of %s, %s: %s driven by %s, %d sinks, %.2f um (%s)" $flop $clock $net $driver $sinks $distance $state]
    }
  }
}
if { $strays != {} } {
  puts $report ""
  puts $report "Spares outside every island's mix: [join $strays {, }]"
}
puts $report ""
puts $report "Distance of each standard cell to the nearest complete island"
puts $report [format "  %-16s %7s" distance cells]
puts $report [join $histogram_lines "\n"]
puts $report ""
puts $report "Checks"
foreach item $checks {
  puts $report "  [lindex $item 2]"
}
foreach list_name {floating driving spread_problems keepout_problems leaf_problems chain_problems} {
  foreach line [set $list_name] {
    puts $report "  problem: $line"
  }
}

# Give the verdict
set failed [lmap item $checks {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}]
if { $failed == {} } {
  set verdict "spare_report: PASS, [llength $checks] of [llength $checks] checks passed"
} else {
  set verdict "spare_report: FAIL, [llength $failed] of [llength $checks] checks failed: [join $failed {, }]"
}
puts $report ""
puts $report $verdict
close $report
puts "spare_report: report in $::env(SPARE_REPORT)"
puts $verdict
if { $failed != {} } {
  exit 1
}
