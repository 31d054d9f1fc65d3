# Timing of an ECO's result in one mode, on parasitics extracted afresh
source [file dirname [info script]]/corners.tcl

set mode $::env(ECO_MODE)
set stage $::env(ECO_OUTPUT)
set ::clock_tree_built 1
load_stage $stage.odb
if { $mode == "func" } {
  leave_out_lanes
}
foreach corner $::corners {
  read_spef -corner $corner $results/$stage.spef
}
report_corners ${stage}_$mode

# Keep the worst setup and hold path of each corner, and the slew and capacitance misses
set paths $reports/${stage}_${mode}_paths.rpt
file delete $paths
foreach corner $::corners {
  foreach side {max min} {
    report_checks -corner $corner -path_delay $side -format full_clock_expanded -fields {slew capacitance} \
      -digits 1 >> $paths
  }
}
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_${mode}_electrical.rpt
puts "ECO check: $mode mode, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
