source flow/setup.tcl

read_physical_views
read_def $::env(EXTRACTION_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACTION_SPEF)
