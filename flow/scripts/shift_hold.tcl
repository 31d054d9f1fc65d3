# Hold repair in scan shift
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage 5_cts.odb
estimate_parasitics -placement
report_corners shift_before_repair

# Repair the hold misses that only shift has
# One scan clock drives every tree in shift, so paths between the clock domains, from the scan and
# reset inputs and to the outputs are timed against trees of different insertion there alone.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -max_buffer_percent 10

# Legalize
detailed_placement
# No optimize_mirroring: in two runs of one flow at 12 threads with equal inputs it flipped three cells
# of the tree stage differently (runs of 36764a7 and signoff-06), and every later stage differed.
check_placement -verbose
global_connect
check_supplies

# Report timing in shift
estimate_parasitics -placement
report_corners shift
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/shift_hold.rpt

write_stage 5_1_shift
