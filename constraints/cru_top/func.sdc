# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE
# Functional modes hold scan_en and scan_mode low, so the scan multiplexers select functional data and the
# sequencer drives the switched group from its own registers.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# PORT DRIVERS AND LOADS
# views.sdc sets views_without_drivers to leave the drivers out of the timing views.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE_CLK: RESET
set reset_delay 400
set_input_delay {*}$core -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# CORE_CLK: ROUTE REQUESTS AND DECISIONS
set requests [get_ports {req_valid* req_cand_valid* req_cand_port* req_cand_hops*}]
set_input_delay {*}$core -max 400 $requests
set_input_delay {*}$core -min 0 $requests

set decisions [get_ports {req_ready* dec_valid* dec_port* dec_cand*}]
set_output_delay {*}$core -max 500 $decisions
set_output_delay {*}$core -min 0 $decisions

# CORE_CLK: LINK LAYER
set link_inputs [get_ports {cred_valid* cred_vc* tx_valid* tx_vc* tx_replay* ack_valid* ack_nak* ack_seq*}]
set_input_delay {*}$core -max 450 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

set link_outputs [get_ports {link_vc_avail* link_tx_allow* link_replay_valid* link_replay_seq*}]
set_output_delay {*}$core -max 500 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# CORE_CLK: SCAN CONTROL AND CHAINS 0 TO 7 AND 9 TO 16
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set switched_scan_inputs [get_ports {scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set_input_delay {*}$core -max 400 $switched_scan_inputs
set_input_delay {*}$core -min 0 $switched_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set switched_scan_outputs [get_ports {scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_output_delay {*}$core -max 500 $switched_scan_outputs
set_output_delay {*}$core -min 0 $switched_scan_outputs

# RING_CLK: RESET
set_input_delay {*}$ring -max $reset_delay [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# RING_CLK: HOST PORT
set host_inputs [get_ports {ring_cmd_valid ring_cmd_write ring_cmd_target* ring_cmd_addr* ring_cmd_data*}]
set_input_delay {*}$ring -max 1600 $host_inputs
set_input_delay {*}$ring -min 0 $host_inputs

set host_outputs [get_ports {ring_cmd_ready ring_rsp_valid ring_rsp_data* ring_rsp_error}]
set_output_delay {*}$ring -max 1600 $host_outputs
set_output_delay {*}$ring -min 0 $host_outputs

# RING_CLK: SCAN CHAINS 8 AND 17
set_input_delay {*}$ring -max 400 [get_ports {scan_in[8] scan_in[17]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8] scan_in[17]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[8] scan_out[17]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8] scan_out[17]}]

# CLOCK DOMAIN CROSSINGS AND SWITCHED SUPPLY
source [file join [file dirname [info script]] crossings.sdc]
