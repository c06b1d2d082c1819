# TIMING
# Sign-off applies 5% of on-chip variation at SS, so every stage times with it.
set flow(derate_early) 0.95
set flow(derate_late) 1.05
set flow(dont_use) $::env(FLOW_DONT_USE)
set flow(min_layer) M2
set flow(max_layer) M7

# FLOORPLAN
set flow(max_channel) 12.0
set flow(macro_halo) 0.54
set flow(tap_distance) 25
set flow(link_patterns) {req_* cred_* tx_* ack_* link_*}
set flow(decision_patterns) {dec_*}
set flow(ports) 64
set flow(tile_ports) 8
set flow(top_logic_cells) {u_congestion_collect.* u_power_sequencer.*}
set flow(ring_master_cells) {u_ring_master.*}
set flow(clock_gate_cells) {u_core_clock_gate.* u_ring_clock_gate.*}

# PINS
set flow(south_layers) {M3 M5 M7}
set flow(north_layers) {M5 M7}
# Decisions on the notch's west edge stay on M4. The M7 straps along that
# edge drop via stacks to the rails, and their M6 pads leave a pin on M6 no
# legal way out.
set flow(notch_west_layers) {M4}
set flow(notch_south_layers) {M5 M7}
set flow(pin_length) 0.2
set flow(pin_tracks) 2
# The router reads the notch as a wide obstruction on every layer, which wants
# 72 nm of space, so pins on the notch edges stop 80 nm short of it.
set flow(notch_setback) 0.08

# POWER GRID
# M8 and M9 carry only supply. With straps of 1.6 um every 25 um the top's
# static drop at full load read 2.55% on VDD and 3.60% on VDD_SW against the
# 1.8% share, mostly in the mesh between the bumps and the tiles' M6 pins.
# Straps at the layers' widest (2.0 um) every 12.5 um brought VDD and VSS
# under it and VDD_SW to 1.85%, so they stand every 10 um, where each
# 16 um bump reaches two straps of its net.
set flow(rail_width) 0.018
set flow(m7_width) 0.544
set flow(m7_spacing) 0.256
set flow(m7_pitch) 10.8
# The M7 pair beside each tile's edge must land on the rows outside the tile,
# or the rails there reach a strap only about 10 um away. With an offset of
# 2.0 um the VSS strap at the east edge of column 0 lay over the tile's halo,
# and a large clock buffer there dropped VSS by 13.1 mV (2.07%).
set flow(m7_offset) 3.4
set flow(m7_west_offset) 10.0
set flow(m8_width) 2.0
set flow(m8_spacing) 1.0
set flow(m8_pitch) 10.0
set flow(m8_offset) 5.0
# The mesh's first M8 pair lies on the switched rectangle's south edge, so the
# M7 straps over the always-on rows of the south margin below it (the column
# gap's clock buffers and tie cells) reach no M8 strap. The grid generator
# then filled that gap by itself with two 0.5 um straps 60 nm apart, where
# the kit asks 500 nm between straps 0.5 to 1.0 um wide. The margin gets its
# own pair instead. At 1.0 um width its VDD strap lay 1.0 um below the mesh's
# first VSS strap beside the rectangle and was cut back to the rectangle's
# span, away from every M9 strap, so the pair is 0.8 um wide and 0.6 um apart.
set flow(m8_margin_width) 0.8
set flow(m8_margin_spacing) 0.6
set flow(m8_margin_offset) 0.4
set flow(m9_width) 2.0
set flow(m9_spacing) 1.0
set flow(m9_pitch) 10.0
set flow(m9_offset) 5.0
set flow(v6_cut_pitch) 0.078
set flow(v8_cut_pitch) 0.114

# BUMPS
# Pads of 16 um on the 50 um array feed the M9 straps under them.
set flow(bump_layer) M9
set flow(bump_pitch) 50.0
set flow(bump_pad) 16.0
set flow(bump_point_step) 2.0
set flow(bump_point_size) 1.6

# PLACEMENT
# Top nets are long and the router takes them to M4 to M7, while the kit's
# estimate averages in the thin lower layers at twice the resistance.
set flow(signal_rc_layers) {M4 M5 M6 M7}
set flow(place_density) 0.55
set flow(max_fanout) 24
set flow(port_buffer) BUFx3_ASAP7_75t_R
set flow(link_hold_buffer) BUFx2_ASAP7_75t_R
set flow(reach_buffer) BUFx12f_ASAP7_75t_L
set flow(broadcast_pins) {cong_in*}
set flow(test_inputs) {scan_en scan_mode}
set flow(test_wire_length) 120
# Repair aims 10 ps above zero, because extraction after detailed routing took
# up to 6 ps from the last estimate on the port links of tile 7.
set flow(setup_margin) 10

# SCAN
# The top's core flops are shared out over the ends of the eight core chains
# of tiles 0 to 3, and its ring flops end the ring chain behind tile 3, so
# that every tile's scan inputs stay as the RTL wired them.
set flow(scan_flop) {^DFFHQN(x[0-9])_}
set flow(scan_twin) {SDFH\1_}
set flow(scan_exclude) {sync_stage}
set flow(scan_enable) scan_en
set flow(scan_chains) {
  {core_clk {
    {u_tile0 scan_out[0] scan_out[0]} {u_tile0 scan_out[1] scan_out[1]}
    {u_tile1 scan_out[0] scan_out[2]} {u_tile1 scan_out[1] scan_out[3]}
    {u_tile2 scan_out[0] scan_out[4]} {u_tile2 scan_out[1] scan_out[5]}
    {u_tile3 scan_out[0] scan_out[6]} {u_tile3 scan_out[1] scan_out[7]}
  }}
  {ring_clk {
    {u_tile3 scan_out[2] scan_out[8]}
  }}
}

# CLOCK TREE
# Clock wires are estimated on the middle layers, where the router takes the
# long clock nets, rather than the kit's average.
set flow(clock_rc_layers) {M5 M6}
set flow(cts_root_buffer) BUFx24_ASAP7_75t_L
set flow(cts_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set flow(cts_cluster_size) 20
set flow(cts_cluster_diameter) 40
set flow(cts_max_slew) 55
set flow(cts_max_skew) 30
# The final timing of the routed layout found up to 8 ps less hold at FF than
# the last repair's own estimate, so hold is repaired to 15 ps.
set flow(hold_margin) 15
set flow(balance_buffer) BUFx4_ASAP7_75t_L
set flow(balance_tolerance) 10
set flow(balance_rounds) 12
set flow(landing_tolerance) 10
set flow(landing_buffers) 4
# Port links into a tile keep this setup margin at SS through the tile's
# view: on the routed layout of the closing run the view read 26 to 31 ps
# more than the die's own timing through the tile's cells. A tile is delayed
# by the small buffer only while its outputs keep the floor, which is the
# buffer's delay at SS and a little more, for the repair to restore.
set flow(link_inputs) {cred_* tx_valid* tx_vc* tx_replay* ack_*}
set flow(link_setup_target) 42
set flow(link_buffer) BUFx2_ASAP7_75t_L
set flow(link_output_floor) 20
# FF sessions see no SS setup, so hold repair there keeps a wide setup margin
# at FF, where paths are about a third faster.
set flow(fast_setup_margin) 300

# ROUTING
set flow(grt_adjustment) 0.25
set flow(strongest_buffer) BUFx24_ASAP7_75t_L
set flow(eco_setup_margin) 5
set flow(eco_hold_margin) 10
# Without port drivers, as the hand-off views are timed, the east links into
# tile 6 missed hold at FF by 3.9 ps once the tile was landed later.
set flow(eco_view_hold_margin) 3
set flow(droute_iterations) 64
set flow(droute_seed) 1
# A gap takes a decap or filler of its neighbours' threshold flavor, so the
# implant layers stay whole. The decaps also steady the rails.
set flow(fill_cells) {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend flow(fill_cells) ${cell}_ASAP7_75t_$vt
  }
}
