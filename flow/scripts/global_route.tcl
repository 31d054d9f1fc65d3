# Global routing and repair on its parasitics
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage 5_1_shift.odb
leave_out_lanes

# Route globally and stop on overflow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global route parasitics, rerouting only what changed
estimate_parasitics -global_routing
report_corners global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Check antennas on the global route
# The kit's technology LEF carries no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antenna_global_route.rpt

# Report timing on the global route
global_connect
check_supplies
check_placement
estimate_parasitics -global_routing
report_corners global_route
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/global_route_hold.rpt

write_stage 6_1_global_route
write_guides $results/6_1_global_route.guide
