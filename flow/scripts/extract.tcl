# Parasitic extraction of a routed database

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $platform_dir/rcx_patterns.rules

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
