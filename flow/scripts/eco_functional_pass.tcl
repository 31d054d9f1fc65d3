# Timing pass of a functional ECO on its routed database, in one mode
# As the base flow's ECO pass (eco.tcl), except that no cell of the pass's input moves or goes: a cell
# that repair resizes beyond the free sites beside it is put back, no buffer is removed, and only the
# nets whose pins changed and the nets on new and resized cells are routed again.
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_frozen.tcl

set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set ::clock_tree_built 1
load_stage $input.odb
if { $mode in {func hold} } {
  leave_out_lanes
}
set block [ord::get_db_block]

# Time on the routed parasitics, one annotation a corner
foreach corner $::corners {
  read_spef -corner $corner $results/$input.spef
}
report_corners ${output}_before
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_before_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $mode mode, $electrical slew and capacitance misses before repair"

# Leave the database as it is when nothing fails
set failing [expr {$mode == "func" ? $electrical : 0}]
foreach corner $::corners {
  foreach side [expr {$mode == "hold" ? {-min} : {-max -min}}] {
    set limit [expr {$mode == "func" && $side == "-max" ? $::env(ECO_SETUP_MARGIN_PS) : 0}]
    if { [sta::worst_slack -corner $corner $side] < $limit } {
      incr failing
    }
  }
}
if { $failing == 0 } {
  puts "ECO: no setup or hold violation remains, the routed database is written unchanged"
  rename_clashing_nets
  write_stage $output
  file copy -force $results/$input.spef $results/$output.spef
  if { $output == "6_final" } {
    write_def $results/6_final.def
    write_verilog $results/6_final.v
  }
  exit
}

set before [note_cells]
remove_fillers
global_route -start_incremental

# Time each net that repair changes on a placement estimate, and every other net on the SPEF
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $results/$input.spef
}

# Repair as the base flow's ECO pass does, with the same margins
if { $mode == "func" } {
  set steps [list \
    [list repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)] \
    [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000 -skip_buffering -skip_buffer_removal] \
    [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5] \
    [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000 -skip_buffering -skip_buffer_removal]]
} elseif { $mode == "hold" } {
  set steps [list [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5]]
} else {
  set steps [list [list repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN_PS) -max_buffer_percent 5]]
}
set later_steps {}
foreach step $steps {
  if { [lsearch -exact $step -setup] >= 0 } {
    lappend later_steps [concat [lsearch -all -inline -not -exact $step -skip_buffering] -sequence vt_swap,swap]
  } elseif { [lindex $step 0] == "repair_timing" } {
    lappend later_steps $step
  }
}
set nets_before [note_nets]
repair_in_place $before $steps $later_steps
report_corners ${output}_repaired
check_no_cell_removed $before {}

# Legalize what repair added, then route the nets on new and resized cells again
set placed [legalize_new_cells $before 2]
set rerouted [dict create]
foreach name [changed_nets $nets_before] {
  drop_wires [$block findNet $name] rerouted
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![dict exists $rerouted [$net getName]] } {
      drop_wires $net rerouted
    }
  }
}
puts "ECO: $placed cells new, [dict size $rerouted] nets to route again"
global_route -end_incremental
set rerouted_count [dict size $rerouted]
route_eco $reports/eco_drc.rpt rerouted $results/${output}_retry.odb
puts "ECO: routed clean in the first session, $rerouted_count nets routed again"
finish_eco $output
