# Power grid
source [file dirname [info script]]/load.tcl

load_stage 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# Find the gaps between the reserved M7 bands
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set bands [lsort -real -index 0 $bands]
if { [llength $bands] < 2 } {
  utl::error FLW 20 "no reserved M7 bands in the floorplan"
}
set band_pitch [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set band_width [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put the M7 pair of each pitch in the middle of the free tracks between two bands
# M7 carries supply only there, so every via stack from M6 to M8 stays out of the reserved bands.
set m7_width 0.544
set m7_spacing 0.96
set gap_middle [expr {[lindex $bands 0 1] + ($band_pitch - $band_width) / 2}]
set m7_offset [expr {$gap_middle - $m7_width - $m7_spacing / 2 - $core_x0}]
while { $m7_offset < 0 } {
  set m7_offset [expr {$m7_offset + $band_pitch}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $m7_offset

# M8 straps, a VSS one under each VSS bump
# The count stops below the top M6 straps. With one strap more, pdngen stretches the M7 straps past them
# into space that the router uses.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.84 -number_of_straps 26

# M9 straps, starting with VDD
# This order puts the bumps of both rails on the centre of a strap.
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.016 -pitch [expr {$band_pitch / 2}] -offset 1.184 \
  -starts_with POWER

# Via pitches that the kit's spacing rules need on V6 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid, M5 straps across the M4 supply pins of each memory
define_pdn_grid -name memory -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
  tee -variable messages [list check_power_grid -net $net -error_file $reports/power_grid_$net.rpt]
  if { [regexp -nocase {unconnected|not connected} $messages] } {
    utl::error FLW 21 "the $net grid has unconnected parts, see $reports/power_grid_$net.rpt"
  }
}
# Stop on supply metal or vias on M7 inside a reserved band
set intrusions 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if { $m7 ni $layers } {
        continue
      }
      set x0 [expr {[$shape xMin] / double($dbu)}]
      set x1 [expr {[$shape xMax] / double($dbu)}]
      foreach band $bands {
        if { $x1 > [lindex $band 0] && $x0 < [lindex $band 1] } {
          incr intrusions
        }
      }
    }
  }
}
if { $intrusions > 0 } {
  utl::error FLW 22 "$intrusions supply shapes on M7 lie in reserved bands"
}
puts "Reserved M7 bands: free of supply shapes"
check_supplies
check_macros
check_constraints

write_stage 3_pdn
