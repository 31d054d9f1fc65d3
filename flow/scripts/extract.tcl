# Parasitics of a routed database, in a session of their own
# Extraction drops the router's patches from the loaded block, so a session that goes on to route
# must read the SPEF instead.
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $results/$::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$::env(EXTRACT_SPEF)
