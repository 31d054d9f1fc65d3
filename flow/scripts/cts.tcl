# Clock tree, forwarded clocks and repair at both corners
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/forward.tcl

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

# Build the trees
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -balance_levels -apply_ndr none

# Hang each memory on the nearest leaf of its clock's register tree
foreach pair $macro_pins {
  lassign $pair iterm net_name
  set leaves [clock_leaf_nets [$block findNet $net_name]]
  lassign [hang_on_nearest_leaf $iterm $leaves] leaf distance
  puts [format "Clock tree: %s beside %s, whose driver is %.1f um away" [[$iterm getInst] getName] [$leaf getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Make every lane path alike and keep repair off it
# Each lane is its register, an inverter after QN and the output buffer. Repair must neither resize
# nor buffer the cells after the register, because the forwarded clock is matched to them by hand.
# The register itself stays free, so that hold repair can still buffer its data input.
set lane_master [[ord::get_db] findMaster $::env(LANE_OUTPUT_BUFFER)]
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
    [lindex $cells 0] swapMaster $lane_master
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
  set chain [build_forward_chain $port $forward_inst [concat $::env(FORWARD_CHAIN) $::env(LANE_OUTPUT_BUFFER)]]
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
report_corners cts_before_repair
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/cts_before_repair_hold.rpt

# Leave the TX lanes out of repair
leave_out_lanes

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20

# Legalize
detailed_placement
optimize_mirroring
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
