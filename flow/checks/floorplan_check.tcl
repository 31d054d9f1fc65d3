# Floorplan and scan check

set placed_odb $::env(PLACED_ODB)
if { [info exists ::env(FLOORPLAN_ODB)] } {
  set floorplan_odb $::env(FLOORPLAN_ODB)
} else {
  set floorplan_odb [file join [file dirname $placed_odb] 2_floorplan.odb]
}

set passed 0
set failed 0
proc item {name ok detail} {
  global passed failed
  if { $ok } {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Read the placed design
puts "floorplan check: reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set grid [microns [$tech getManufacturingGrid]]

# Check utilization at the floorplan
proc utilization {odb_block} {
  set dbu [$odb_block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$odb_block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER} } {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set box [$odb_block getCoreArea]
  return [expr {100.0 * $area / ([$box dx] * double([$box dy]) / ($dbu * $dbu))}]
}
if { [file exists $floorplan_odb] } {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set percent [utilization [[$floorplan_db getChip] getBlock]]
  set target [expr {100.0 * $::env(UTILIZATION)}]
  item utilization [near $percent $target 2.0] \
    [format "%.2f%% at the floorplan, target %.1f%% within 2 points" $percent $target]
} else {
  item utilization 0 "no floorplan database at $floorplan_odb"
}
item utilization_placed 1 [format "%.2f%% after placement, for the record" [utilization $block]]

# Check the outline
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
item outline [near $aspect $::env(ASPECT) 0.02] \
  [format "core %.2f x %.2f um, aspect %.3f, target %.1f" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect $::env(ASPECT)]

# Hold the die to the frozen outline and its area to the goal
set die_area [expr {$die_width * $die_height}]
item die_outline [expr {[near $die_width $::env(DIE_WIDTH) $grid] && [near $die_height $::env(DIE_HEIGHT) $grid]}] \
  [format "die %.3f x %.3f um, frozen outline %.2f x %.2f um" $die_width $die_height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
item die_area [expr {$die_area <= $::env(DIE_AREA_MAX)}] \
  [format "%.2f um2, at most %d" $die_area $::env(DIE_AREA_MAX)]

# Find the macros of each row, west to east
set south_row {codebook2 codebook3 codebook4 codebook5 bank_a0 bank_b0 bank_a1 bank_b1 bank_a2 bank_b2}
set north_row {codebook0 codebook1 bank_a3 bank_b3 bank_a4 bank_b4 bank_a5 bank_b5 pilot0 pilot1}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
item macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros, 20 planned"

proc find_macro {name} {
  foreach inst $::macros {
    if { [regexp "(^|\\.)$name\\.macro\$" [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

# Check orientation, placement status and grid of every macro
set bad {}
foreach inst $macros {
  lassign [$inst getOrigin] x y
  if { [$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}
       || $x % [$tech getManufacturingGrid] != 0 || $y % [$tech getManufacturingGrid] != 0 } {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
item macro_orientation [expr {$bad == {}}] \
  [expr {$bad == {} ? "every macro placed in R0 or MY on the manufacturing grid" : "wrong: [join $bad {, }]"}]

# Check each row: flush with its core edge, in order, facing pairs, channels and joints
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set blockages [lmap blockage [$block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set blockage
}]
foreach row {south north} names [list $south_row $north_row] {
  set problems {}
  set insts {}
  foreach name $names {
    set inst [find_macro $name]
    if { $inst == "" } {
      lappend problems "$name missing"
    } else {
      lappend insts $inst
    }
  }
  if { $problems != {} } {
    item macro_row_$row 0 [join $problems {, }]
    continue
  }

  # Flush with the edge
  foreach inst $insts name $names {
    set box [$inst getBBox]
    if { $row == "south" && ![near [microns [$box yMin]] $core_y0 $grid] } {
      lappend problems "$name is not on the south core edge"
    }
    if { $row == "north" && ![near [microns [$box yMax]] $core_y1 $grid] } {
      lappend problems "$name is not on the north core edge"
    }
  }

  # Facing pairs, west to east, with a channel inside and a blocked gap between
  for {set pair 0} {$pair < 5} {incr pair} {
    set west [lindex $insts [expr {2 * $pair}]]
    set east [lindex $insts [expr {2 * $pair + 1}]]
    set west_name [lindex $names [expr {2 * $pair}]]
    set east_name [lindex $names [expr {2 * $pair + 1}]]
    if { [$west getOrient] != "MY" || [$east getOrient] != "R0" } {
      lappend problems "$west_name/$east_name are [$west getOrient]/[$east getOrient], not MY/R0"
    }
    set inside [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if { ![near $inside $channel $grid] } {
      lappend problems [format "channel %s/%s is %.3f um, not %.3f" $west_name $east_name $inside $channel]
    }
    if { $pair == 4 } {
      continue
    }
    set next [lindex $insts [expr {2 * $pair + 2}]]
    set next_name [lindex $names [expr {2 * $pair + 2}]]
    set x0 [[$east getBBox] xMax]
    set x1 [[$next getBBox] xMin]
    if { ![near [microns [expr {$x1 - $x0}]] $gap $grid] } {
      lappend problems [format "joint %s/%s is %.3f um, not %.3f" $east_name $next_name [microns [expr {$x1 - $x0}]] $gap]
      continue
    }
    set covered 0
    foreach blockage $blockages {
      set box [$blockage getBBox]
      if { [$box xMin] <= $x0 && [$box xMax] >= $x1 &&
           [$box yMin] <= [[$east getBBox] yMin] && [$box yMax] >= [[$east getBBox] yMax] } {
        set covered 1
      }
    }
    if { !$covered } {
      lappend problems "joint $east_name/$next_name has no hard placement blockage"
    }
  }
  item macro_row_$row [expr {$problems == {}}] \
    [expr {$problems == {} ? "[join $names { }] flush with the core edge, facing pairs, blocked joints" : [join $problems {; }]}]
}

# Check pin sides by interface
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] <= [$die xMin] } { lappend sides west }
      if { [$box xMax] >= [$die xMax] } { lappend sides east }
      if { [$box yMin] <= [$die yMin] } { lappend sides south }
      if { [$box yMax] >= [$die yMax] } { lappend sides north }
    }
  }
  return [lsort -unique $sides]
}
proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rules {
  {s_axis_* west any}
  {dfe_* west any}
  {tx0_* east north}
  {tx1_* east north}
  {tx_fclk* east north}
  {rx_* east south}
  {core_* east any}
  {apb_* north west}
  {scan_* north west}
  {test_mode north west}
}
set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set rule ""
  foreach candidate $rules {
    if { [string match [lindex $candidate 0] $name] } {
      set rule $candidate
      break
    }
  }
  if { $rule == "" } {
    lappend problems "$name has no planned side"
    continue
  }
  lassign $rule pattern side half
  if { [llength [$bterm getBPins]] == 0 } {
    lappend problems "$name has no pin"
    continue
  }
  incr checked
  if { [pin_side $bterm] != $side } {
    lappend problems "$name on [pin_side $bterm], not $side"
    continue
  }
  lassign [pin_center $bterm] x y
  set where [expr {$side in {east west} ? ($y > $middle_y ? "north" : "south") : ($x < $middle_x ? "west" : "east")}]
  if { $half != "any" && $where != $half } {
    lappend problems "$name in the $where half of the $side edge, not the $half half"
  }
}
item pin_sides [expr {$problems == {}}] \
  [expr {$problems == {} ? "$checked ports on their planned edges" : "[llength $problems] wrong: [join [lrange $problems 0 9] {; }]"}]

# Check routing layers: signals on M2 to M7 only
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $level < $lowest || $level > $highest } {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if { [info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)] } {
  set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
}
if { $max_level < 0 } {
  lappend problems "neither the flow settings nor the database set the signal routing layers"
} elseif { $min_level < $lowest || $max_level > $highest || $max_level < $min_level } {
  lappend problems "signals are routed on levels $min_level to $max_level"
}
item routing_layers [expr {$problems == {}}] \
  [expr {$problems == {} ? "signal pins and routing on M2 to M7" : [join [lrange $problems 0 9] {; }]}]

# Check the M7 reservation: bands of routing blockage of equal width and pitch over the whole block
set m7 [$tech findLayer M7]
set m7_pitch [microns [$m7 getPitch]]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] != "M7" } {
    continue
  }
  lappend bands [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
set bands [lsort -real -index 0 $bands]
set problems {}
if { [llength $bands] < 2 } {
  lappend problems "[llength $bands] M7 bands"
} else {
  set widths [lmap band $bands { expr {[lindex $band 1] - [lindex $band 0]} }]
  set starts [lmap band $bands { lindex $band 0 }]
  set pitches {}
  for {set i 1} {$i < [llength $starts]} {incr i} {
    lappend pitches [expr {[lindex $starts $i] - [lindex $starts [expr {$i - 1}]]}]
  }
  set spread_width [expr {[tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths]}]
  set spread_pitch [expr {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches]}]
  if { $spread_width > $m7_pitch || $spread_pitch > $m7_pitch } {
    lappend problems [format "bands differ by %.3f um in width and %.3f um in pitch" $spread_width $spread_pitch]
  }
  foreach band $bands {
    if { [lindex $band 2] > [microns [$die yMin]] || [lindex $band 3] < [microns [$die yMax]] } {
      lappend problems [format "band at %.3f um does not span the block" [lindex $band 0]]
    }
  }
  set fraction [expr {[tcl::mathop::+ {*}$widths] / $die_width}]
  if { $fraction < 0.32 || $fraction > 0.35 } {
    lappend problems [format "bands reserve %.1f%% of M7, not a third" [expr {100 * $fraction}]]
  }
}
item m7_reservation [expr {$problems == {}}] \
  [expr {$problems == {} ? [format "%d bands of %.3f um, %.1f%% of the M7 tracks" [llength $bands] [lindex $widths 0] [expr {100 * $fraction}]] : [join $problems {; }]}]

# Check that the sign-off feed points lie on supply straps of their own nets
set handle [open signoff/bwf.toml]
set configuration [read $handle]
close $handle
set problems {}
set points 0
foreach net {VDD VSS} {
  if { ![regexp "sources\\.$net = \\\[(\[^=\]*)\\\]\n" $configuration -> body] } {
    lappend problems "no feed points for $net"
    continue
  }
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  foreach {match layer x y} [regexp -all -inline {"(M[0-9]+)", ([0-9.]+), ([0-9.]+)} $body] {
    incr points
    set on 0
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if { $shape_layer == $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set on 1
        break
      }
    }
    if { !$on } {
      lappend problems "$net point ($x, $y) on $layer touches no $net strap"
    }
  }
}
item feed_points [expr {$problems == {}}] \
  [expr {$problems == {} ? "$points feed points in signoff/bwf.toml lie on their nets' straps" : "[llength $problems] off: [join [lrange $problems 0 5] {; }]"}]

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    switch -glob $cell {
      ICG* { set input [$inst findITerm CLK] }
      BUF* - INV* - HB* { set input [$inst findITerm A] }
      default { return "" }
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Check scan chains: each from scan_in to scan_out within one clock domain, never ending on a
# synchronizer's first stage
# An unused spare flop (named by SPARE_PREFIX, QN open) is on no chain by design and is counted apart
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm QN]
  if { $spare_prefix != "" && [string first $spare_prefix [$inst getName]] == 0
       && ($output == "NULL" || [$output getNet] == "NULL") } {
    incr spare_flops
    continue
  }
  incr scan_flops
}
puts "floorplan check: $spare_flops unused spare flops left out of the scan count"

set chains 0
set chained 0
set problems {}
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { if {![string match scan_in* [$b getName]]} continue; set b }]] {
  set name [$bterm getName]
  set loads [scan_loads [$bterm getNet]]
  set flops {}
  set end ""
  while { 1 } {
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if { [llength $next] == 1 } {
      set flop [lindex $next 0 1]
      if { [lsearch -exact $flops $flop] >= 0 || [llength $flops] > 100000 } {
        lappend problems "$name loops"
        break
      }
      lappend flops $flop
      set loads [scan_loads [[$flop findITerm QN] getNet]]
      continue
    }
    if { [llength $next] > 1 } {
      lappend problems "$name forks after [llength $flops] flops"
      break
    }
    set end [lindex [lsearch -all -inline -glob [lmap port $ports { lindex $port 1 }] scan_out*] 0]
    break
  }
  if { $flops == {} } {
    continue
  }
  incr chains
  incr chained [llength $flops]
  if { $end == "" } {
    lappend problems "$name reaches no scan output after [llength $flops] flops"
  }
  set roots [lsort -unique [lmap flop $flops { clock_root [$flop findITerm CLK] }]]
  if { [llength $roots] != 1 || $roots == "{}" } {
    lappend problems "$name spans clocks [join $roots {, }]"
  }

  # The functional constraints time each scan output against the clock of its chain by index
  regexp {([0-9]+)} $name -> index
  set planned core_clk
  if { $index == 14 } {
    set planned apb_clk
  } elseif { $index == 15 } {
    set planned rx_clk
  }
  if { [llength $roots] == 1 && $roots != $planned } {
    lappend problems "$name holds $roots flops, planned $planned"
  }
  set last [[lindex $flops end] getName]
  foreach pattern $::env(SYNC_FIRST_STAGE) {
    if { [string match $pattern $last] } {
      lappend problems "$name ends on synchronizer stage $last"
    }
  }
  puts [format "  chain %-12s %5d flops, %s to %s" $name [llength $flops] [lindex $roots 0] $end]
}
if { $chains == 0 } {
  lappend problems "no stitched chain from a scan_in port ($scan_flops scan flops)"
} elseif { $chains != $::env(SCAN_CHAINS) } {
  lappend problems "$chains chains, $::env(SCAN_CHAINS) planned"
}
if { $chained != $scan_flops } {
  lappend problems "$chained of $scan_flops scan flops are on a chain"
}
item scan_chains [expr {$problems == {}}] \
  [expr {$problems == {} ? "$chains chains hold all $chained scan flops, each in one clock domain" : [join [lrange $problems 0 9] {; }]}]

# Summary
puts "floorplan check: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
