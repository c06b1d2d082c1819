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
# Functional modes hold the shift enable low, so the scan multiplexers select functional data.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# views.sdc sets views_without_drivers to leave the drivers out of the timing views.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# The top spends most of each cycle on wire: decisions of tile 5 travel about 300 um to the notch edge, and the
# resets fan out from the inner corner to all eight tiles. Tile outputs therefore leave a register near the
# pin within 200 ps, and the top gets the rest of its own budget. Inputs keep the top's budget plus 100 ps,
# except the reset, which crosses the die and gets 250 ps. The congestion ports face the top's collect
# register: cong_out keeps 300 ps in the tile and gives 700 ps to the clamp and the trip to the register,
# and the register drives cong_in across up to 360 um in 500 ps from its clock edge.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE_CLK: RESET
set_input_delay {*}$core -max 650 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# CORE_CLK: ROUTE REQUESTS AND DECISIONS
set requests [get_ports {req_valid* req_cand_valid* req_cand_port* req_cand_hops*}]
set_input_delay {*}$core -max 500 $requests
set_input_delay {*}$core -min 0 $requests

set decisions [get_ports {req_ready* dec_valid* dec_port* dec_cand*}]
set_output_delay {*}$core -max 800 $decisions
set_output_delay {*}$core -min 0 $decisions

# CORE_CLK: LINK LAYER
set link_inputs [get_ports {cred_valid* cred_vc* tx_valid* tx_vc* tx_replay* ack_valid* ack_nak* ack_seq*}]
set_input_delay {*}$core -max 550 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

set link_outputs [get_ports {link_vc_avail* link_tx_allow* link_replay_valid* link_replay_seq*}]
set_output_delay {*}$core -max 800 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# CORE_CLK: CONGESTION
set_output_delay {*}$core -max 700 [get_ports cong_out*]
set_output_delay {*}$core -min 0 [get_ports cong_out*]
set_input_delay {*}$core -max 500 [get_ports cong_in*]
set_input_delay {*}$core -min 0 [get_ports cong_in*]

# CORE_CLK: SCAN CHAINS 0 AND 1
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max 800 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]

# RING_CLK: RESET AND TILE NUMBER
set_input_delay {*}$ring -max 1700 [get_ports {ring_rst_n tile_id*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n tile_id*}]

# RING_CLK: RING LINKS
set_input_delay {*}$ring -max 1700 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 1700 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# RING_CLK: SCAN CHAIN 2
set_input_delay {*}$ring -max 1700 [get_ports {scan_in[2]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring -max 1700 [get_ports {scan_out[2]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2]}]

# CLOCK DOMAIN CROSSINGS
source [file join [file dirname [info script]] crossings.sdc]
