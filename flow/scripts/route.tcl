# Detailed routing, fill and final database
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage 6_1_global_route.odb
leave_out_lanes
read_guides $results/6_1_global_route.guide

# Route in detail on the global guides
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna_route.rpt
write_stage 6_2_route

# Fill every free site of every row, leaving the taps in place
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies

# Write the final database before extraction, which drops the router's patches
write_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::corners {
  read_spef -corner $corner $results/6_final.spef
}
report_corners final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/final_hold.rpt
