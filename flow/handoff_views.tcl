set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set_thread_count $::env(VIEW_THREADS)

# parasitics by the platform's extraction rules
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# The port budgets count from the tree's mean arrival, which the constraints
# find only once they are told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# slack in the log
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
