# Final database, netlist, parasitics and reports of dir_slice

source $::env(FLOW_SCRIPTS)/settings.tcl
set timing_corners {slow fast}
read_db $::env(FLOW_DIR)/5_4_fill.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(THREADS)
set reports_dir $::env(REPORTS_DIR)
set flow_dir $::env(FLOW_DIR)

# Write the sign-off views before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef

# Time both corners on the extracted wires
# The SPEF is read once a corner, or the fast corner keeps the slow corner's annotation.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $flow_dir/6_final.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical.rpt
report_clock_skew -digits 1 > $reports_dir/6_final_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_usage -file $reports_dir/6_final_cells.rpt
