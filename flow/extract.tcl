# Parasitics of a routed database

source $::env(FLOW_DIR)/load.tcl
read_physical_views
read_db $build_dir/$::env(EXTRACT_SOURCE).odb

# Extract in a session that writes no database, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_SOURCE).spef
puts "Wrote $build_dir/$::env(EXTRACT_SOURCE).spef"
