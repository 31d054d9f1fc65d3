# Spare cells, inserted after global placement
# Each island of spare_islands.tcl gets the mix of spare_mix and one high and one low tie cell. Every
# spare input but a flop's clock is held by the island's tie cells and no spare output is connected.
# Each spare flop's clock pin is on the port net of one of its island's clocks (spare_flop_clock), so
# that the tree builder makes it a sink of an ungated leaf of that clock, wherever the island lies:
# a metal-only change that uses the flop needs no new clock wire, and no leaf's load changes. Spare
# gates and ties are dont_touch, so that no repair resizes, buffers or removes them; spare flops stay
# free, since a dont_touch flop stops the tree builder. The scan stitch has run before this stage, so
# no spare flop is on a chain. The plan, section Spare cells, gives the reasons.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/spare_islands.tcl

load_stage 4_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix [spare_prefix]

# Rows of the core, for a start on the site grid
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_y0 [lindex [$row getOrigin] 1]
set row_x0 [lindex [$row getOrigin] 0]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 61 "spares: no master $name"
  }
  return $master
}

# Place a cell of an island's block, left to right in rows of at most SPARE_ISLAND_WIDTH_UM
proc place_in_island {inst x y slot_var} {
  upvar $slot_var slot
  global dbu site_width row_height row_y0 row_x0
  set width [[$inst getMaster] getWidth]
  set limit [expr {round($::env(SPARE_ISLAND_WIDTH_UM) * $dbu)}]
  if { [dict get $slot used] + $width > $limit } {
    dict set slot used 0
    dict incr slot row
  }
  set rows_total $::env(SPARE_ISLAND_ROWS)
  set row_index [expr {[dict get $slot row] - $rows_total / 2}]
  set x0 [expr {round($x * $dbu) - $limit / 2 + [dict get $slot used]}]
  set x0 [expr {$row_x0 + (($x0 - $row_x0) / $site_width) * $site_width}]
  set y0 [expr {round($y * $dbu)}]
  set y0 [expr {$row_y0 + (($y0 - $row_y0) / $row_height + $row_index) * $row_height}]
  set orient [expr {(($y0 - $row_y0) / $row_height) % 2 == 0 ? "R0" : "MX"}]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  dict incr slot used $width
}

set summary [open $reports/spares.txt w]
puts $summary "# Spare islands inserted after global placement (flow/scripts/spares.tcl)"
puts $summary "# island region x_um y_um clocks cells"
set total 0
set held {}
foreach island [spare_islands $block] {
  lassign $island name region x y clocks
  set slot [dict create used 0 row 0]

  # The island's tie cells and their nets, shared by every spare input of the island
  lassign [spare_tie_masters] hi_master lo_master
  set ties {}
  foreach kind {hi lo} master_name [list $hi_master $lo_master] port [list [lindex $::env(TIE_HI) 1] [lindex $::env(TIE_LO) 1]] {
    set tie [odb::dbInst_create $block [find_master $master_name] ${prefix}${name}_tie$kind]
    set net [odb::dbNet_create $block ${prefix}${name}_$kind]
    [$tie findITerm $port] connect $net
    lappend held $tie
    place_in_island $tie $x $y slot
    dict set ties $kind $net
    incr total
  }

  set count 2
  foreach entry [spare_mix] {
    lassign $entry master_name number kind
    set master [find_master $master_name]
    set short [lindex [split $master_name _] 0]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}${name}_${short}_$index]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$mterm getIoType] != "INPUT" } {
          continue
        }
        if { [$mterm getSigType] == "CLOCK" } {
          set clock [spare_flop_clock $clocks $index]
          set bterm [$block findBTerm $clock]
          if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
            utl::error FLW 63 "spares: island $name serves $clock, which is no port of the block"
          }
          [$inst findITerm [$mterm getName]] connect [$bterm getNet]
        } else {
          [$inst findITerm [$mterm getName]] connect [dict get $ties $kind]
        }
      }
      if { ![string match SDF* $master_name] } {
        lappend held $inst
      }
      place_in_island $inst $x $y slot
      incr count
      incr total
    }
  }
  foreach kind {hi lo} {
    lappend held [dict get $ties $kind]
  }
  puts $summary [format "%-12s %-8s %8.2f %8.2f %-18s %d" $name $region $x $y [join $clocks ,] $count]
}
puts $summary "# spare cells: $total"
close $summary
utl::info FLW 62 "spares: $total spare cells in [llength [spare_islands $block]] islands"

# Hold gates, ties and tie nets once their pins and supplies are connected
# Neither a net nor a cell can be connected once it is dont_touch, and global_connect passes such
# cells over without a message.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
check_supplies
write_stage 4_2_spares
