# Utilization, SLVT share and M7 reservation

set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "build/bwf/6_final.odb"}]

# Budgets
# Standard cells must stay below the global placement density over the core outside the macros.
set density_limit [expr {[info exists ::env(CELL_UTILIZATION_MAX)] ? $::env(CELL_UTILIZATION_MAX)
  : [info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : ""}]
set slvt_limit [expr {[info exists ::env(SLVT_SHARE_MAX_PCT)] ? $::env(SLVT_SHARE_MAX_PCT) : 28.0}]
set m7_limit [expr {[info exists ::env(M7_RESERVED_MIN)] ? $::env(M7_RESERVED_MIN) : 1.0 / 3}]
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]

set passed 0
set failed 0
proc item {name ok detail} {
  if { $ok } {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

puts "design report: reading $odb"
if { ![file exists $odb] } {
  puts "FAIL design report: no database at $odb"
  exit 1
}
if { $spare_prefix == "" } {
  puts "FAIL design report: SPARE_PREFIX is set but empty, so every cell would count as a spare"
  exit 1
}
puts "design report: spare cells are those named $spare_prefix*"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]

# Sort instances by kind
# Fill and decap cells are CORE SPACER in the kit LEF, taps are CORE WELLTAP. Spares are told apart
# by name, whatever their master, tie cells included.
set function_area 0.0
set spare_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
set macros 0
set function 0
set spares 0
set function_slvt 0
set spare_slvt 0
set excluded [dict create]
set spare_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set type [$master getType]
  set slvt [string match *_ASAP7_75t_SL [$master getName]]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif { $type == "CORE_SPACER" } {
    set fill_area [expr {$fill_area + $area}]
    dict incr excluded [$master getName]
  } elseif { $type == "CORE_WELLTAP" } {
    set tap_area [expr {$tap_area + $area}]
    dict incr excluded [$master getName]
  } elseif { [string first $spare_prefix [$inst getName]] == 0 } {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    incr spare_slvt $slvt
    dict incr spare_masters [$master getName]
  } else {
    set function_area [expr {$function_area + $area}]
    incr function
    incr function_slvt $slvt
  }
}
set counted [expr {$function + $spares}]
set slvt [expr {$function_slvt + $spare_slvt}]
set cell_area [expr {$function_area + $spare_area + $tap_area}]
set left_out [lmap name [lsort [dict keys $excluded]] { format "%s (%d)" $name [dict get $excluded $name] }]
puts [format "design report: core %.3f x %.3f um, %d macros, %d standard cells: %d of the function, %d spares" \
  $core_width $core_height $macros $counted $function $spares]
puts "design report: left out of the cell count: [expr {$left_out == {} ? "no fill, tap or decap cells" : [join $left_out {, }]}]"

# Report the function and the spares apart
set free_area [expr {$core_area - $macro_area}]
proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}
puts [format "design report: function %d cells, %.1f um2, %.2f%% of the core outside the macros" \
  $function $function_area [percent $function_area $free_area]]
if { $spares == 0 } {
  puts "design report: no spare cells in this database"
} else {
  puts [format "design report: spares %d cells, %.1f um2, %.2f%% of the core outside the macros,\
 %.2f%% of the function's cells, %.2f%% of all standard cells" \
    $spares $spare_area [percent $spare_area $free_area] [percent $spares $function] [percent $spares $counted]]
  puts "design report: spare masters [join [lmap name [lsort [dict keys $spare_masters]] {format "%s (%d)" $name [dict get $spare_masters $name]}] {, }]"
}
puts [format "design report: taps %.1f um2; total %d standard cells, %.1f um2 with the taps" \
  $tap_area $counted $cell_area]

# Check utilization of the core outside the macros
# The figure counts the function, the spares and the taps, since every one of them takes sites.
if { $density_limit == "" } {
  item utilization 0 "no limit, set PLACE_DENSITY or CELL_UTILIZATION_MAX"
} elseif { $free_area <= 0 || $function == 0 } {
  item utilization 0 [format "no function cells or no core outside the macros (%.1f um2)" $free_area]
} else {
  set cell_share [expr {$cell_area / $free_area}]
  set total_share [expr {($cell_area + $macro_area) / $core_area}]
  item utilization [expr {$cell_share <= $density_limit}] \
    [format "function cells, spares and taps %.1f um2 over %.1f um2 of core outside the macros, %.2f%%, limit %.1f%%;\
 with %.1f um2 of macros %.2f%% of the core" \
      $cell_area $free_area [expr {100 * $cell_share}] [expr {100 * $density_limit}] \
      $macro_area [expr {100 * $total_share}]]
}

# Check the SLVT share of standard cells
# The judged share is the larger of the function's own and that of the function with the spares, so
# that LVT spares cannot dilute the function's share and SLVT spares cannot hide outside it.
if { $function == 0 } {
  item slvt_share 0 "no function cells"
} else {
  set function_share [expr {100.0 * $function_slvt / $function}]
  set all_share [expr {100.0 * $slvt / $counted}]
  set share [expr {max($function_share, $all_share)}]
  item slvt_share [expr {$share <= $slvt_limit}] \
    [format "%d of %d function cells are _ASAP7_75t_SL, %.2f%%; with the spares %d of %d, %.2f%%; judged %.2f%%, limit %.1f%%" \
      $function_slvt $function $function_share $slvt $counted $all_share $share $slvt_limit]
}

# Check the M7 reservation
# A band that spans the core height reserves its width, one that spans the core width its height.
set m7 [[ord::get_db_tech] findLayer M7]
set vertical {}
set horizontal {}
set partial 0
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] != $m7 } {
    continue
  }
  incr bands
  set x0 [expr {max([$box xMin], [$core xMin])}]
  set x1 [expr {min([$box xMax], [$core xMax])}]
  set y0 [expr {max([$box yMin], [$core yMin])}]
  set y1 [expr {min([$box yMax], [$core yMax])}]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    continue
  }
  if { [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax] } {
    lappend vertical [list $x0 $x1]
  } elseif { [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax] } {
    lappend horizontal [list $y0 $y1]
  } else {
    incr partial
  }
}

proc covered {intervals} {
  set total 0
  set reach ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if { $reach != "" && $start < $reach } {
      set start $reach
    }
    if { $end > $start } {
      incr total [expr {$end - $start}]
    }
    if { $reach == "" || $end > $reach } {
      set reach $end
    }
  }
  return $total
}

if { $bands == 0 } {
  item m7_reservation 0 "no routing blockage on M7"
} elseif { $vertical != {} && $horizontal != {} } {
  item m7_reservation 0 "[llength $vertical] bands run north to south and [llength $horizontal] east to west"
} else {
  if { $vertical != {} } {
    set along "core width"
    set share [expr {[covered $vertical] / $dbu / $core_width}]
    set count [llength $vertical]
  } else {
    set along "core height"
    set share [expr {[covered $horizontal] / $dbu / $core_height}]
    set count [llength $horizontal]
  }
  set detail [format "%d bands reserve %.2f%% of the %s, at least %.2f%%" $count [expr {100 * $share}] $along \
    [expr {100 * $m7_limit}]]
  if { $partial > 0 } {
    append detail ", $partial M7 blockages span neither core dimension and are not counted"
  }
  item m7_reservation [expr {$share >= $m7_limit}] $detail
}

# Summary
puts "design report: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
