# Global routing of dir_slice

source $::env(FLOW_SCRIPTS)/settings.tcl

# Global routing settings
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set hold_margin 10

set timing_corners {slow fast}
read_db $::env(FLOW_DIR)/4_cts.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $dont_use_cells
set reports_dir $::env(REPORTS_DIR)

# Route globally
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

# Repair timing on the global routes
# scan_en is freed for hold repair of the shift paths and its own paths are false, as in the
# clock tree stage.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
repair_timing -setup -max_passes $repair_passes -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

# Legalize the new cells and route their nets
# Overflow left here is reported and left to the detailed router, which reports what it cannot clear.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_1_congestion_repair.rpt
global_connect
check_placement -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports_dir/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports_dir/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_1_grt_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(FLOW_DIR)/5_1_grt.odb
