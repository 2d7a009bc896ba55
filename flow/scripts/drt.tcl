# Detailed routing of dir_slice

source $::env(FLOW_SCRIPTS)/settings.tcl
set clock_min_layer M4
set end_iteration $::env(DRT_END_ITERATION)
read_db $::env(FLOW_DIR)/5_1_grt.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(THREADS)
set reports_dir $::env(REPORTS_DIR)

# Route in detail
# The router stops after DRT_END_ITERATION rounds, so that a run that does not converge still
# leaves a database whose markers show where it failed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
detailed_route -droute_end_iter $end_iteration -drc_report_iter_step 1 \
    -output_drc $reports_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $reports_dir/5_2_antenna.rpt

write_db $::env(FLOW_DIR)/5_2_route.odb
