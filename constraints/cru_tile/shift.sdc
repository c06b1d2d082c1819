# CLOCKS
# The tester shifts both chains at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 120 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE
# Shift mode holds the shift enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives and strobes every port within 3 ns of the 10 ns shift cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE_CLK
set core_inputs [get_ports {core_rst_n req_valid* req_cand_* cred_* tx_* ack_* cong_in* scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {req_ready* dec_* link_* cong_out* scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING_CLK
set ring_inputs [get_ports {ring_rst_n tile_id* ring_in_* scan_in[2]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_* scan_out[2]}]
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK DOMAIN CROSSINGS
source [file join [file dirname [info script]] crossings.sdc]
