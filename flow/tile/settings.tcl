# TIMING
set flow(dont_use) $::env(FLOW_DONT_USE)
set flow(min_layer) M2
set flow(max_layer) M6

# FLOORPLAN
set flow(west_layers) {M4 M6}
set flow(north_layers) {M5}
set flow(pin_corner_keep) 2.0
set flow(tap_distance) 25

# POWER GRID
set flow(rail_width) 0.018
set flow(m5_width) 0.12
set flow(m5_spacing) 0.072
set flow(m5_pitch) 5.4
set flow(m5_offset) 0.3
set flow(m6_width) 0.288
set flow(m6_spacing) 0.096
set flow(m6_pitch) 5.4
set flow(m6_offset) 0.513

# SCAN
set flow(scan_flop) {^DFFHQN(x[0-9])_}
set flow(scan_twin) {SDFH\1_}
set flow(scan_exclude) {(^|\.)u_sync}
set flow(scan_enable) scan_en
# The core flops are cut into a west and an east half, chains 0 and 1.
set flow(scan_chains) {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
  {ring_clk scan_in[2] scan_out[2]}
}

# PLACEMENT
# At a target density of 0.62 the placer packed the logic towards the west
# pins and left the east sixth of the core to fill, with the selectors' read
# nets 6% over what the router can take. At 0.55 the cells reach the east
# edge and the first global route has no overflow.
set flow(place_density) 0.55
set flow(port_buffer) BUFx3_ASAP7_75t_R
set flow(max_fanout) 24
set flow(setup_margin) 0

# Registers that drive the decision, link and congestion outputs are placed
# behind their pins, together with their output inverter and the port buffer,
# because the top gives these ports only a few hundred ps after the clock.
set flow(fast_outputs) {req_ready* dec_* link_* cong_out*}
set flow(fast_output_depth) 1.0

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's upper levels run.
set flow(clock_layer) M5
set flow(clock_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set flow(clock_root) BUFx16f_ASAP7_75t_L
set flow(clock_max_skew) 25
set flow(clock_sink_slew) 50

# TIMING REPAIR
# Hold inside the tile reads a few ps worse in the top's flat timing than
# alone, and detailed routing took another 2 to 3 ps at the fast corner from
# the global routes' figure, so repair keeps 10 ps in hand.
set flow(hold_margin) 10

# ROUTING
# The platform's flat 0.25 left ten horizontal gcell edges over their derated
# capacity around the selectors, with M4 and M6 at 42 and 44% use against 33
# to 36% on the vertical layers. The edges carry the table's read nets, which
# fan out to 15 to 24 mux inputs. M4 and M6 give up less (one M6 edge stayed
# one track over at 0.15), and M2 keeps its share for pin access beside the
# rails.
set flow(route_adjustment) {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.1}
# A gap between cells of one threshold flavor takes a filler of that flavor,
# whose implant matches its neighbours.
set flow(fill_cells) {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend flow(fill_cells) ${cell}_ASAP7_75t_$vt
  }
}

# PORT REPORT
set flow(output_groups) {
  decision core_clk {req_ready* dec_*}
  link core_clk link_*
  congestion core_clk cong_out*
  ring ring_clk ring_out_*
  scan core_clk {scan_out[0] scan_out[1]}
  ring_scan ring_clk scan_out[2]
}
set flow(input_ports) {core_rst_n core_clk ring_rst_n ring_clk}
