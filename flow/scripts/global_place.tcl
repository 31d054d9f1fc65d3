# Global placement and scan
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

load_stage 3_pdn.odb
set block [ord::get_db_block]

# Swap flops for their scan twins
replace_scan_flops
global_connect

# Keep the forwarded clock buffers, then drop synthesis buffers for repair to redo
foreach port {tx_fclk0 tx_fclk1} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
remove_buffers

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch scan chains by place
stitch_scan_chains $::env(SCAN_CHAINS)

global_connect
check_supplies
check_macros
check_constraints

# Report the estimate before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 4_1_global_place
