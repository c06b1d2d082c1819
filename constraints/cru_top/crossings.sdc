# SWITCHED SUPPLY
# The board's power-good has no clock and enters through the sequencer's two-stage synchronizer. Its path to
# the first stage is bounded to one core period, and hold is not checked on an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pwr_sw_good]
set_false_path -hold -from [get_ports pwr_sw_good]

# The supply request is a static enable that the board regulator takes without a clock. Its path to the pin is
# bounded to one core period, and hold is not checked at an unclocked output.
set_max_delay 1000 -ignore_clock_latency -to [get_ports pwr_sw_req]
set_false_path -hold -to [get_ports pwr_sw_req]

# RESET BOUNDS
# The ring reset's crossing path starts at its input delay, which counts from the mean clock arrival at the
# ring_clk registers and, in shift mode, includes the tester's 3 ns. The crossing is therefore bounded to one
# core period after that arrival and delay.
set core_period [get_property [get_clocks core_clk] period]
set ring_reset_bound [expr {$core_period + [mean_clock_arrival ring_clk] + $reset_delay}]

# RING_CLK TO CORE_CLK
# The ring master holds the access fields from before its request rises until the acknowledge returns, and the
# sequencer takes them two synchronizer stages after the request. The request, the held fields, the bypass
# state and the ring reset reach core_clk only through synchronizers or as those held fields, so their paths
# into core_clk are bounded to one core period, without a hold check, instead of being timed between the
# unrelated clocks.
set ring_to_core [get_cells {u_ring_master.access_request_q* u_ring_master.cmd_write_q* u_ring_master.cmd_addr_q* u_ring_master.cmd_data_q* u_ring_master.bypass_q*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_to_core -to [get_clocks core_clk]
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]
set_max_delay $ring_reset_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks core_clk]

# CORE_CLK TO RING_CLK
# The sequencer's acknowledge, its bypass request and force, and the group's ring clock enable and ring release
# enter ring_clk only at the first stage of a synchronizer. These paths are bounded to one core period, without a
# hold check.
set core_to_ring_sync [get_cells {u_power_sequencer.access_ack_q* u_power_sequencer.bypass_request_q* u_power_sequencer.clamp_q$* u_power_sequencer.clock_enable_q* u_power_sequencer.release_q*}]
set ring_first_stages [get_cells {u_ring_master.u_ack_sync.sync_stage1* u_ring_master.u_bypass_sync.sync_stage1* u_ring_enable_sync.sync_stage1* u_ring_release_sync.sync_stage1*}]
set_max_delay 1000 -ignore_clock_latency -from $core_to_ring_sync -to $ring_first_stages
set_false_path -hold -from $core_to_ring_sync -to $ring_first_stages

# The sequencer holds the read data and error from its acknowledge until the request falls, and the ring master
# takes them into its response after the acknowledge has passed its synchronizer. These paths are bounded to one
# core period, without a hold check.
set held_response [get_cells {u_power_sequencer.access_rdata_q* u_power_sequencer.access_error_q*}]
set response_registers [get_cells {u_ring_master.rsp_data_q* u_ring_master.rsp_error_q*}]
set_max_delay 1000 -ignore_clock_latency -from $held_response -to $response_registers
set_false_path -hold -from $held_response -to $response_registers

# The switched tiles' ring scan chain passes the group's scan clamps, whose enable is a core_clk register. It
# shifts only in shift mode, where scan_mode holds the clamps open, and in the functional modes scan_en leaves
# these scan inputs unselected. These paths are bounded to one core period, without a hold check.
# The tiles' scan inputs are named as pins that the paths pass, so that the same lines serve the tiles' views
# and their netlists.
set group_scan_clamp [get_cells {u_power_sequencer.clamp_q_channel$*}]
set group_scan_inputs [get_pins {u_tile5/scan_in[2] u_tile6/scan_in[2] u_tile7/scan_in[2]}]
set_max_delay 1000 -ignore_clock_latency -from $group_scan_clamp -through $group_scan_inputs
set_false_path -hold -from $group_scan_clamp -through $group_scan_inputs
set_max_delay 1000 -ignore_clock_latency -from $group_scan_clamp -to [get_ports {scan_out[17]}]
set_false_path -hold -from $group_scan_clamp -to [get_ports {scan_out[17]}]
