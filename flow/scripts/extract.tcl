# Parasitics of the routed dir_slice

source $::env(FLOW_SCRIPTS)/settings.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
read_db $::env(FLOW_DIR)/$stage.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(THREADS)

# Extract in a session that writes no database
# extract_parasitics drops the router's patches, so the ECO reads this SPEF instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$stage.spef
