read_db $::env(VIEW_ODB)
set_thread_count $::env(VIEW_THREADS)

set rules $::env(VIEW_RULES)
set_extraction_rules_file $rules
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_SPEF)
