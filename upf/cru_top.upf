upf_version 2.1

# POWER DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_tile4 u_tile5 u_tile6 u_tile7}

# SUPPLY PORTS AND NETS
# VDD_SW is switched by the board regulator, so the block holds no power switch.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# POWER STATES
add_port_state VDD -state {ON 0.63}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GROUND 0}

create_pst cru_states -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst cru_states -state {ON ON GROUND}
add_pst_state switched_off -pst cru_states -state {ON OFF GROUND}

# ISOLATION
# The clamps are ordinary AND and OR gates in the RTL (iso_clamp_low and iso_clamp_high instances of cru_top),
# placed in always-on rows. These strategies describe them, with the sequencer's clamp and fence outputs and the
# ring master's bypass as the isolation signals, so that an implementation tool must not add cells of its own.
set links_west {}
set links_east {}
set ready_west {}
set ready_east {}
set channel {}
set ring {}
set congestion {}
foreach tile {4 5 6 7} {
    set side [expr {$tile < 6 ? "west" : "east"}]
    foreach port {link_vc_avail link_tx_allow link_replay_valid link_replay_seq} {
        lappend links_$side u_tile$tile/$port
    }
    lappend ready_$side u_tile$tile/req_ready
    foreach port {dec_valid dec_port dec_cand scan_out} {
        lappend channel u_tile$tile/$port
    }
    foreach port {ring_out_valid ring_out_first ring_out_data} {
        lappend ring u_tile$tile/$port
    }
    lappend congestion u_tile$tile/cong_out
}

foreach side {west east} {
    set_isolation iso_links_$side -domain PD_SW -elements [set links_$side] \
        -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -location parent \
        -isolation_signal u_power_sequencer/clamp_$side -isolation_sense high
    set_isolation iso_ready_$side -domain PD_SW -elements [set ready_$side] \
        -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -location parent \
        -isolation_signal u_power_sequencer/fence_$side -isolation_sense high
}

set_isolation iso_channel -domain PD_SW -elements $channel \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -location parent \
    -isolation_signal u_power_sequencer/clamp_channel -isolation_sense high

# The ring outputs are clamped on ring_clk from a copy of the ring master's bypass register (ring_clamp in cru_top).
set_isolation iso_ring -domain PD_SW -elements $ring \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -location parent \
    -isolation_signal ring_clamp -isolation_sense high

# Congestion clamps high, to 7, the value of an unavailable port.
set_isolation iso_congestion -domain PD_SW -elements $congestion \
    -clamp_value 1 -isolation_power_net VDD -isolation_ground_net VSS -location parent \
    -isolation_signal u_power_sequencer/fence_channel -isolation_sense high
