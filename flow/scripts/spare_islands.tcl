# Spare cell islands: where they go and what each holds
# Read by the insertion stage (spares.tcl) and by the spare report, so that both use one table.
# The plan, section Spare cells, derives the mix, the count and the bounds.

# The mix of one island: master, count, and the tie cell that holds its inputs
# The drive strengths are those that the release 1.3 ECO and the base flow's ECO passes used most.
# Inputs of AND-type gates are tied high and all others low, so each gate's output rests at a
# constant that no input can glitch. Every input of a spare flop but its clock is tied low: it takes
# no data or scan data until a metal-only change connects it, and its clock pin is a sink of the tree
# (spare_flop_clock).
proc spare_mix {} {
  return {
    {INVx1_ASAP7_75t_L 2 lo}
    {BUFx2_ASAP7_75t_L 2 lo}
    {BUFx4f_ASAP7_75t_L 1 lo}
    {BUFx6f_ASAP7_75t_L 1 lo}
    {NAND2x1_ASAP7_75t_L 2 hi}
    {NOR2x1_ASAP7_75t_L 2 lo}
    {AND2x2_ASAP7_75t_L 1 hi}
    {AOI21x1_ASAP7_75t_L 1 hi}
    {OAI21x1_ASAP7_75t_L 1 lo}
    {AOI22x1_ASAP7_75t_L 1 hi}
    {OAI22x1_ASAP7_75t_L 1 lo}
    {AO21x1_ASAP7_75t_L 1 hi}
    {OA21x2_ASAP7_75t_L 1 lo}
    {OA222x2_ASAP7_75t_L 1 lo}
    {XOR2x2_ASAP7_75t_L 1 lo}
    {XNOR2x2_ASAP7_75t_L 1 lo}
    {SDFHx1_ASAP7_75t_L 2 lo}
  }
}

# The clock of an island's spare flop number index: the island's clocks in turn, so that an island
# that serves two clocks has a flop on each and one that serves core_clk alone has both on it
proc spare_flop_clock {clocks index} {
  return [lindex $clocks [expr {$index % [llength $clocks]}]]
}

# Masters of the island's own tie cells, one of each kind an island
proc spare_tie_masters {} {
  return [list [lindex $::env(TIE_HI) 0] [lindex $::env(TIE_LO) 0]]
}

# Name prefix of every spare cell and tie net
proc spare_prefix {} {
  return $::env(SPARE_PREFIX)
}

# Island centres, in um, from the macro rows and the core's edges
# Each entry: name region x y clocks, where clocks are the domains whose leaf buffers the island's
# flops must reach. The regions follow the data flow of the floorplan (the plan, section Floorplan):
#   west   - the west strip: the stream, front-end and APB port buffers
#   channel - the twelve-micron channel of each facing macro pair, north and south rows; the first
#            north channel holds the APB registers
#   band   - the central band, a south and a north row at the channels' x: fold engine in the west,
#            the matrix columns along both macro rows, output select and correlator in the east
#   east   - the east strip, held off the TX and RX pin column at the core's east edge; RX capture
#            lies beside the second island from the south
proc spare_islands {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  # Macro extents and the channels of facing pairs (a mirrored macro, pins east, then one in R0)
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
    }
  }
  if { [llength $macros] == 0 } {
    utl::error FLW 60 "spare islands: no macros in the block"
  }
  set west_edge 1e9
  set east_edge -1e9
  set south_top -1e9
  set north_bottom 1e9
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1 orient
    set west_edge [expr {min($west_edge, $x0)}]
    set east_edge [expr {max($east_edge, $x1)}]
    if { $y1 < $middle } {
      set south_top [expr {max($south_top, $y1)}]
    } else {
      set north_bottom [expr {min($north_bottom, $y0)}]
    }
  }
  set channels {}
  foreach left $macros {
    lassign $left lx0 ly0 lx1 ly1 lorient
    if { $lorient != "MY" } {
      continue
    }
    foreach right $macros {
      lassign $right rx0 ry0 rx1 ry1 rorient
      set gap [expr {$rx0 - $lx1}]
      if { $rorient == "R0" && abs($ry0 - $ly0) < 0.01 && $gap > 2.0 && $gap < 2.0 * $::env(MACRO_CHANNEL) } {
        lappend channels [list [expr {($lx1 + $rx0) / 2.0}] [expr {($ly0 + $ly1) / 2.0}] [expr {$ly1 < $middle}]]
      }
    }
  }
  set channels [lsort -real -index 0 [lsort -integer -decreasing -index 2 $channels]]

  set islands {}
  set height [expr {$core_y1 - $core_y0}]
  set west_x [expr {($core_x0 + $west_edge) / 2.0}]
  set east_x [expr {$east_edge + ($core_x1 - $east_edge) * $::env(SPARE_EAST_FRACTION)}]
  foreach {index fraction} {0 0.125 1 0.375 2 0.625 3 0.875} {
    set y [expr {$core_y0 + $height * $fraction}]
    set east_clocks [expr {$index == 1 ? {core_clk rx_clk} : {core_clk}}]
    lappend islands [list east$index east $east_x $y $east_clocks]
  }

  # The west strip's south holds no cells, since the stream and front-end pins sit in its middle
  foreach {index fraction} {0 0.375 1 0.625 2 0.875} {
    set y [expr {$core_y0 + $height * $fraction}]
    lappend islands [list west$index west $west_x $y {core_clk}]
  }
  set band_south [expr {$south_top + ($north_bottom - $south_top) * 0.25}]
  set band_north [expr {$south_top + ($north_bottom - $south_top) * 0.75}]
  set column_xs {}
  set south_index 0
  set north_index 0
  foreach channel $channels {
    lassign $channel x y south
    if { $south } {
      lappend islands [list channel_s$south_index channel $x $y {core_clk}]
      incr south_index
    } else {
      set channel_clocks [expr {$north_index == 0 ? {core_clk apb_clk} : {core_clk}}]
      lappend islands [list channel_n$north_index channel $x $y $channel_clocks]
      incr north_index
    }
    set known 0
    foreach column $column_xs {
      if { abs($column - $x) < 0.01 } {
        set known 1
      }
    }
    if { !$known } {
      lappend column_xs $x
    }
  }
  set index 0
  foreach x [lsort -real $column_xs] {
    lappend islands [list band_s$index band $x $band_south {core_clk}]
    lappend islands [list band_n$index band $x $band_north {core_clk}]
    incr index
  }
  return $islands
}
