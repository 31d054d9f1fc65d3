# Clock tree, forwarded clocks and repair at both corners
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/forward.tcl
source [file dirname [info script]]/scan_order.tcl

load_stage 4_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Take the memories and the forwarding buffers off the clock before the tree
# The tree builder would put the memories on a tree of their own, clocked apart from the registers,
# and would buffer the forwarding buffers as sinks of no clock pin.
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
set forward_pins {}
foreach inst [get_cells $::env(FORWARD_BUFFER)] {
  set inst [$block findInst [get_full_name $inst]]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm A]
  lappend forward_pins $inst
  $iterm disconnect
}
puts "Clock tree: [llength $macro_pins] memory clock pins and [llength $forward_pins] forwarding buffers taken off"

# Buffer the clock at its pin
# Without it the port's driver pulls an unbuffered wire from the east edge to the root of the tree.
set pin_buffer_master [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
foreach port_name $::env(CLOCK_PIN_BUFFER_PORTS) {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $pin_buffer_master "${port_name}_pin_buffer"]
  set buffered [odb::dbNet_create $block "${port_name}_buffered"]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min([$box xMin], [$core xMax] - [$pin_buffer_master getWidth])}]
  set x [expr {max($x, [$core xMin])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$pin_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $port_name buffered at its pin by [$pin_buffer_master getName], [llength $loads] loads moved"
}

# Split each large clock gate into copies, each in the middle of a compact group of its registers
# One gate over registers spread across the die left a tree whose last level was a wide star. A copy
# shares the gate's enable and test inputs, so the function is unchanged.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
foreach inst $gates {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[iterm_center $iterm]]
    }
  }
  set groups [split_by_place $loads $::env(CLOCK_GATE_SINKS)]
  $inst swapMaster $gate_master
  set index 0
  foreach group $groups {
    if { $index == 0 } {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$inst getName]_copy${index}_net"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
    incr index
  }
  puts "Clock tree: [$inst getName] over [llength $loads] registers, [llength $groups] gates"
}
global_connect
detailed_placement

# Build the trees
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -delay_buffer_derate $::env(CLOCK_DELAY_BUFFER_DERATE) -apply_ndr none {*}$::env(CLOCK_TREE_OPTIONS)

# Hang each memory on its clock's register tree, up to MEMORY_CLOCK_LEVELS buffers above the nearest leaf
set dbu [$block getDbUnitsPerMicron]
foreach pair $macro_pins {
  lassign $pair iterm net_name
  set root [$block findNet $net_name]
  set leaves [clock_leaf_nets $root]
  lassign [hang_on_nearest_leaf $iterm $leaves [clock_tree_buffers $root] $::env(MEMORY_CLOCK_LEVELS) \
    [expr {round($::env(MEMORY_CLOCK_RADIUS) * $dbu)}]] leaf distance tap tap_distance raised
  puts [format "Clock tree: %s on a copy of %s, %d levels above leaf %s, %.1f um away (leaf %.1f um)" \
    [[$iterm getInst] getName] [$tap getName] $raised [$leaf getName] [expr {$tap_distance / double($dbu)}] \
    [expr {$distance / double($dbu)}]]
}

# Order the scan chains along the tree
order_scan_chains

# Make every lane path alike and keep repair off it
# Each lane is its register, an inverter after QN and the output buffer. Repair must neither resize
# nor buffer the cells after the register, because the forwarded clock is matched to them by hand.
# The register itself stays free, so that hold repair can still buffer its data input.
set lane_master [[ord::get_db] findMaster $::env(LANE_OUTPUT_BUFFER)]
set inverter_master [[ord::get_db] findMaster $::env(LANE_INVERTER)]
set scan_buffer_master [[ord::get_db] findMaster [lindex $::env(BUFFER_CELL) 0]]
set group_registers [dict create]
foreach group $::env(FORWARD_GROUPS) {
  lassign [split $group :] port pattern
  set lanes {}
  set registers {}
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set cells [lane_path [$bterm getName]]
    set register [lindex $cells end]
    lappend lanes [$bterm getName]

    # Remove buffers that placement repair left between the inverter and the output buffer
    set inverter [lindex $cells end-1]
    if { ![string match INV* [[$inverter getMaster] getName]] } {
      utl::error FLW 36 "lane [$bterm getName] has no inverter after its register"
    }
    foreach extra [lrange $cells 1 end-2] {
      if { ![string match BUF* [[$extra getMaster] getName]] } {
        utl::error FLW 35 "lane [$bterm getName] passes [[$extra getMaster] getName] [$extra getName]"
      }
      odb::dbInst_destroy $extra
    }
    set output_buffer [lindex $cells 0]
    set input [$output_buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect [[$inverter findITerm Y] getNet]
    if { [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
    $output_buffer swapMaster $lane_master
    $inverter swapMaster $inverter_master

    # Line the lane up beside its pin, so every lane has the same short wires
    set box [$bterm getBBox]
    set lane_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set lane_x [[$block getCoreArea] xMax]
    foreach inst [list $output_buffer $inverter $register] {
      set lane_x [expr {$lane_x - [[$inst getMaster] getWidth]}]
      $inst setLocation $lane_x $lane_y
    }

    # Drive the scan chain from a buffer of its own
    # The next flop of the chain can lie far away, and its wire on the register output would slow
    # this lane alone.
    set lane_net [[$register findITerm QN] getNet]
    set scan_loads {}
    foreach iterm [$lane_net getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] != $inverter } {
        lappend scan_loads $iterm
      }
    }
    if { [llength $scan_loads] > 0 } {
      set name "[string map {[ _ ] _} [$bterm getName]]_scan_buffer"
      set scan_buffer [odb::dbInst_create $block $scan_buffer_master $name]
      set scan_net [odb::dbNet_create $block "${name}_net"]
      [$scan_buffer findITerm A] connect $lane_net
      [$scan_buffer findITerm Y] connect $scan_net
      foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $scan_net
      }
      $scan_buffer setLocation $lane_x $lane_y
      $scan_buffer setPlacementStatus PLACED
    }
  }
  global_connect
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set cells [lane_path [$bterm getName]]
    set register [lindex $cells end]
    foreach inst $cells {
      if { $inst != $register } {
        $inst setDoNotTouch 1
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    if { $register ni $registers } {
      lappend registers $register
    }
  }
  dict set group_registers $port $registers
}

# Clock each group's lanes and forwarding buffer from one leaf of its own
# Both group leaves copy one leaf buffer and hang on its input, so the whole lane column is clocked alike.
set model_leaf [most_common_leaf [concat {*}[dict values $group_registers]]]
set model_buffer [[driver_iterm [$block findNet $model_leaf]] getInst]
set model_master [$model_buffer getMaster]
set model_input [[$model_buffer findITerm A] getNet]
foreach group $::env(FORWARD_GROUPS) {
  lassign [split $group :] port pattern
  set registers [dict get $group_registers $port]
  lassign [group_leaf "${port}_lanes" $registers $model_master $model_input] leaf leaf_count
  set forward_inst [[driver_iterm [[$block findBTerm $port] getNet]] getInst]
  [$forward_inst findITerm A] connect $leaf
  set chain [build_forward_chain $port $forward_inst [concat $::env(FORWARD_CHAIN) $::env(FORWARD_OUTPUT_BUFFER)]]
  global_connect
  foreach inst [concat $forward_inst $chain] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  puts "Forwarded clock $port: [llength $registers] lane registers moved from $leaf_count leaves onto a copy of the\
    buffer of $model_leaf, [llength $chain] cells after the forwarding buffer"
}
global_connect
detailed_placement

# Time with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Split clock buffers whose loads see slow edges
foreach round {1 2} {
  if { [repair_clock_leaves $::env(CLOCK_LEAF_SLEW_PS) $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_CLUSTER_SIZE)] == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Bring the register clock to the core clock's insertion
# In scan shift one test clock reaches every tree, and the register tree's short insertion left the
# paths between it and the core clock with over 150 ps of hold to buffer.
foreach port $::env(CLOCK_DELAY_PORTS) {
  delay_clock_port $port $::env(CLOCK_DELAY_REFERENCE) $::env(CLOCK_DELAY_CELL) slow
}

report_corners cts_before_repair
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/cts_before_repair_hold.rpt

# Leave the TX lanes out of repair
leave_out_lanes

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000

# Clock each memory early enough for its input hold
set macros {}
foreach pair $macro_pins {
  lappend macros [[[lindex $pair 0] getInst] getName]
}
retime_memory_clocks $macros [$block findNet [lindex $macro_pins 0 1]] [expr {round($::env(MEMORY_CLOCK_RADIUS) * $dbu)}] \
  $::env(MEMORY_HOLD_TARGET_PS) $::env(MEMORY_SETUP_FLOOR_PS) $::env(MEMORY_READ_HOLD_FLOOR_PS) 4
global_connect
detailed_placement
estimate_parasitics -placement

# Restore setup on the paths into the memories that moved earlier
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20

# Legalize
detailed_placement
# No optimize_mirroring: in two runs of one flow at 12 threads with equal inputs it flipped three cells
# of the tree stage differently (runs of 36764a7 and signoff-06), and every later stage differed.
check_placement -verbose
global_connect
check_supplies

# Report timing and the tree
estimate_parasitics -placement
report_corners cts
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/cts_hold.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt

write_stage 5_cts
