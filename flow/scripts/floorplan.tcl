# Floorplan
source [file dirname [info script]]/load.tcl

# Read the netlist
read_verilog $results/1_synth.v
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macro rows, west to east, each pair mirrored then plain
set south_row {codebook2 codebook3 codebook4 codebook5 bank_a0 bank_b0 bank_a1 bank_b1 bank_a2 bank_b2}
set north_row {codebook0 codebook1 bank_a3 bank_b3 bank_a4 bank_b4 bank_a5 bank_b5 pilot0 pilot1}

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "(^|\\.)$name\\.macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 10 "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Core and pair sizes
# The core height is a multiple of 2.16 um, where rows (0.27 um) and the M4 tracks of the macro pins
# (0.048 um) coincide, so both macro rows sit flush with the core edges and on track.
set aspect $::env(ASPECT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {5 * $pair_width + 4 * $gap}]

# Build rows, macros and taps for one core height
proc build_floorplan {height} {
  global block aspect margin_x margin_y south_row north_row macro_width macro_height
  global channel gap pair_width row_width
  set width [expr {$aspect * $height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # Place the pairs from the west edge of the row
  set west_strip [expr {$width - $row_width - $::env(EAST_STRIP)}]
  set row_x [expr {$margin_x + 0.054 * round($west_strip / 0.054)}]
  foreach names [list $south_row $north_row] y [list $margin_y [expr {$margin_y + $height - $macro_height}]] {
    for {set pair 0} {$pair < 5} {incr pair} {
      set x [expr {$row_x + $pair * ($pair_width + $gap)}]
      place_macro -macro_name [[find_macro [lindex $names [expr {2 * $pair}]]] getName] \
        -location [list $x $y] -orientation MY
      place_macro -macro_name [[find_macro [lindex $names [expr {2 * $pair + 1}]]] getName] \
        -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
      if { $pair < 4 } {
        set gap_x [expr {$x + $pair_width}]
        odb::dbBlockage_create $block [um $gap_x] [um $y] [um [expr {$gap_x + $gap}]] [um [expr {$y + $macro_height}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      $inst setPlacementStatus FIRM
    }
  }

  # Insert taps, with rows cut around the macros
  tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
  return $west_strip
}

proc tap_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_WELLTAP" } {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

# Build the frozen outline
# The core was sized once from the frozen netlist at the starting utilization. Later hold buffers
# or sizing must fit inside it, so the height is a fixed figure rather than derived again.
set height $::env(CORE_HEIGHT)
set west_strip [build_floorplan $height]
set taps [tap_area]
set width [expr {$aspect * $height}]
check_macros

# Place pins evenly on the tracks of one edge, in list order
# West and east run north to south, north runs west to east.
proc spread_pins {pins side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if { $side == "north" } {
    set layer $::env(PIN_LAYER_VERTICAL)
  } else {
    set layer $::env(PIN_LAYER_HORIZONTAL)
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [$block findTrackGrid $tech_layer]
  if { $side == "north" } {
    lassign [$tracks getGridPatternX 0] origin lines step
  } else {
    lassign [$tracks getGridPatternY 0] origin lines step
  }
  set pitch [expr {$step / double($dbu)}]
  set offset [expr {$origin / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set count [llength $pins]
  set spacing [expr {($to - $from) / double($count)}]
  if { $spacing < 2 * $pitch } {
    utl::error FLW 11 "$count pins do not fit on the $side edge between $from and $to um"
  }
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $spacing}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $side {
      west  { set location [list 0 [expr {$to + $from - $along}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$to + $from - $along}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    if { $side == "north" } {
      set size [list $width [expr {4 * $width}]]
    } else {
      set size [list [expr {4 * $width}] $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      if { ![string match $pattern [$bterm getName]] } { continue }
      $bterm getName
    }]]
    if { $matched == {} } {
      utl::error FLW 12 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc reversed {names} {
  return [lreverse $names]
}

# Pins by interface
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set band_y0 [expr {$core_y0 + $macro_height}]
set band_y1 [expr {$core_y1 - $macro_height}]

# Stream and front end, west edge, facing the central band
spread_pins [concat [reversed [ports s_axis_tdata*]] [reversed [ports s_axis_tuser*]] \
  [ports s_axis_tvalid s_axis_tready dfe_sym_strobe dfe_tdd_guard]] west $band_y0 $band_y1

# TX groups, east edge, north half, each forwarded clock and frame lane amid its lanes
set tx1 [reversed [ports tx1_data*]]
set tx0 [reversed [ports tx0_data*]]
spread_pins [concat [lrange $tx1 0 15] [ports tx_fclk1 tx1_frame] [lrange $tx1 16 end] \
  [lrange $tx0 0 15] [ports tx_fclk0 tx0_frame] [lrange $tx0 16 end]] \
  east [expr {$middle_y + 4}] $core_y1

# Core clock and reset, east edge, middle
spread_pins [ports core_clk core_rst_n] east [expr {$middle_y - 2}] [expr {$middle_y + 2}]

# RX loopback, east edge, south half, clock amid its lanes
set rx [reversed [ports rx_data*]]
spread_pins [concat [lrange $rx 0 15] [ports rx_clk] [lrange $rx 16 end] [ports rx_rst_n]] \
  east $core_y0 [expr {$middle_y - 4}]

# APB and test, north edge, west half
spread_pins [concat [ports apb_clk apb_rst_n apb_psel apb_penable apb_pwrite] \
  [ports apb_paddr* apb_pwdata* apb_prdata*] [ports apb_pready apb_pslverr apb_irq] \
  [ports scan_en test_mode scan_in* scan_out*]] north $core_x0 [expr {($core_x0 + $core_x1) / 2}]

set unplaced [lmap bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] > 0 } { continue }
  $bterm getName
}]
if { $unplaced != {} } {
  utl::error FLW 13 "ports without a pin: $unplaced"
}

# Limit signal and clock routing to M2 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve M7 bands for the fiber-port buses
# A third of the M7 tracks, in bands of equal width and pitch centered on the die.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set tracks [expr {int($die_width / $m7_pitch)}]
set bands [expr {max(1, round($tracks / double($::env(M7_BAND_PITCH_TRACKS))))}]
set band_pitch_tracks [expr {$tracks / $bands}]
set band_tracks [expr {int(ceil($tracks / (3.0 * $bands)))}]
set band_pitch [expr {$band_pitch_tracks * $m7_pitch}]
set band_width [expr {$band_tracks * $m7_pitch}]
set band_start [expr {($die_width - $bands * $band_pitch) / 2 + ($band_pitch - $band_width) / 2}]
set band_start [expr {$m7_pitch * round($band_start / $m7_pitch)}]
set reserved {}
for {set band 0} {$band < $bands} {incr band} {
  set x [expr {$band_start + $band * $band_pitch}]
  odb::dbObstruction_create $block $m7 [um $x] 0 [um [expr {$x + $band_width}]] [um $die_height]
  lappend reserved [format "%.3f %.3f" $x [expr {$x + $band_width}]]
}

# Connect supplies of taps and cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# Report the floorplan
set core_area [expr {$width * $height}]
set used [expr {($cell_area + $macro_area + $taps) / $core_area}]
set report [open $reports/floorplan.txt w]
puts $report [format "die_um              %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um             %.3f x %.3f at (%.3f, %.3f)" $width $height $core_x0 $core_y0]
puts $report [format "cell_area_um2       %.1f" $cell_area]
puts $report [format "macro_area_um2      %.1f" $macro_area]
puts $report [format "tap_area_um2        %.1f" $taps]
puts $report [format "utilization_pct     %.2f" [expr {100 * $used}]]
puts $report [format "macro_row_um        %.3f (channel %.2f, gap %.2f)" $row_width $channel $gap]
puts $report [format "west_strip_um       %.3f" $west_strip]
puts $report [format "east_strip_um       %.3f" [expr {$width - $row_width - $west_strip}]]
puts $report [format "central_band_um     %.3f" [expr {$height - 2 * $macro_height}]]
puts $report [format "m7_tracks           %d" $tracks]
puts $report [format "m7_band_pitch_um    %.3f (%d tracks)" $band_pitch $band_pitch_tracks]
puts $report [format "m7_band_width_um    %.3f (%d tracks)" $band_width $band_tracks]
puts $report [format "m7_bands            %d, reserving %.1f%% of the tracks" $bands [expr {100.0 * $bands * $band_tracks / $tracks}]]
puts $report "m7_band_x_um        [join $reserved {, }]"
close $report
puts [exec cat $reports/floorplan.txt]

write_stage 2_floorplan
