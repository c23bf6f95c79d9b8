define_corners $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set_thread_count $::env(VIEW_THREADS)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# slack in the log
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
