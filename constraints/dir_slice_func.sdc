# Directory slice, functional mode

# Core clock
set core_period 1250
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock
set cfg_period 20000
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Scan shift held off
# Functional mode times capture through D only, so the scan enable is held at 0.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM view exists at the typical corner only, so its delays get 10% either way and its
# setup and hold checks both grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# Router links, south edge
set router_inputs [get_ports {rtr_req_valid rtr_req_flit[*] rtr_ack_valid rtr_ack_flit[*] rtr_rsp_ready rtr_inv_ready}]
set router_outputs [get_ports {rtr_req_ready rtr_req_credit rtr_ack_ready rtr_ack_credit rtr_rsp_valid rtr_rsp_flit[*] rtr_inv_valid rtr_inv_flit[*]}]
set_input_delay {*}$core_edge -max 500 $router_inputs
set_input_delay {*}$core_edge -min 0 $router_inputs
set_output_delay {*}$core_edge -max 560 $router_outputs
set_output_delay {*}$core_edge -min 0 $router_outputs

# LLC link, north edge
set llc_inputs [get_ports {llc_req_ready llc_cpl_valid llc_cpl_data[*]}]
set llc_outputs [get_ports {llc_req_valid llc_req_data[*] llc_cpl_ready}]
set_input_delay {*}$core_edge -max 625 $llc_inputs
set_input_delay {*}$core_edge -min 0 $llc_inputs
set_output_delay {*}$core_edge -max 690 $llc_outputs
set_output_delay {*}$core_edge -min 0 $llc_outputs

# Register port, west edge
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 7000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 7000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# Scan ports, west edge
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$cfg_edge -max [expr {0.5 * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_edge -max [expr {0.5 * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asynchronous and reach only the first stage of their synchronizers.
# Bound the raw reset to one core period and drop its hold check, because the synchronizer takes up the release.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port crossing
# The request and done levels pass two-flop synchronizers, and address, data and read data are held
# by the four-phase handshake until the far side has seen the level. Bound every path between the
# domains to one core period so that the held words settle before the synchronized level uses them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold across the domains is covered by the handshake, which changes no held word while its level is up.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
