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

# Write the filled database
write_stage 6_3_fill
