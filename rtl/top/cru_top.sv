// Credit, retry and congestion unit: eight port-group tiles and the shared logic.
module cru_top
  import cru_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   ring_clk,
  input  logic                                   core_rst_n,
  input  logic                                   ring_rst_n,

  // ROUTE REQUESTS AND DECISIONS
  input  logic [PORTS-1:0]                       req_valid,
  input  logic [PORTS*CANDIDATES-1:0]            req_cand_valid,
  input  logic [PORTS*CANDIDATES*PORT_BITS-1:0]  req_cand_port,
  input  logic [PORTS*CANDIDATES*HOP_BITS-1:0]   req_cand_hops,
  output logic [PORTS-1:0]                       req_ready,
  output logic [PORTS-1:0]                       dec_valid,
  output logic [PORTS*PORT_BITS-1:0]             dec_port,
  output logic [PORTS*CAND_BITS-1:0]             dec_cand,

  // LINK LAYER
  input  logic [PORTS-1:0]                       cred_valid,
  input  logic [PORTS*VC_BITS-1:0]               cred_vc,
  input  logic [PORTS-1:0]                       tx_valid,
  input  logic [PORTS*VC_BITS-1:0]               tx_vc,
  input  logic [PORTS-1:0]                       tx_replay,
  input  logic [PORTS-1:0]                       ack_valid,
  input  logic [PORTS-1:0]                       ack_nak,
  input  logic [PORTS*SEQ_BITS-1:0]              ack_seq,
  output logic [PORTS*VCS-1:0]                   link_vc_avail,
  output logic [PORTS-1:0]                       link_tx_allow,
  output logic [PORTS-1:0]                       link_replay_valid,
  output logic [PORTS*SEQ_BITS-1:0]              link_replay_seq,

  // HOST REGISTER PORT (ring_clk)
  input  logic                                   ring_cmd_valid,
  output logic                                   ring_cmd_ready,
  input  logic                                   ring_cmd_write,
  input  logic [3:0]                             ring_cmd_target,
  input  logic [7:0]                             ring_cmd_addr,
  input  logic [31:0]                            ring_cmd_data,
  output logic                                   ring_rsp_valid,
  output logic [31:0]                            ring_rsp_data,
  output logic                                   ring_rsp_error,

  // SWITCHED SUPPLY
  output logic                                   pwr_sw_req,
  input  logic                                   pwr_sw_good,   // asynchronous

  // SCAN (0 to 7 always-on core, 8 always-on ring, 9 to 16 switched core, 17 switched ring)
  input  logic                                   scan_en,
  input  logic                                   scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]             scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]             scan_out
);

  // TILE BUSES
  // Raw tile outputs, then the same after the clamps of tiles 4 to 7.
  logic [TILES-1:0][TILE_PORTS-1:0]           tile_req_ready;
  logic [TILES-1:0][TILE_PORTS-1:0]           tile_dec_valid;
  logic [TILES-1:0][TILE_PORTS*PORT_BITS-1:0] tile_dec_port;
  logic [TILES-1:0][TILE_PORTS*CAND_BITS-1:0] tile_dec_cand;
  logic [TILES-1:0][TILE_PORTS*VCS-1:0]       tile_link_vc_avail;
  logic [TILES-1:0][TILE_PORTS-1:0]           tile_link_tx_allow;
  logic [TILES-1:0][TILE_PORTS-1:0]           tile_link_replay_valid;
  logic [TILES-1:0][TILE_PORTS*SEQ_BITS-1:0]  tile_link_replay_seq;
  logic [TILES-1:0][TILE_PORTS*CONG_BITS-1:0] tile_cong_out;
  logic [TILES-1:0]                           tile_ring_valid;
  logic [TILES-1:0]                           tile_ring_first;
  logic [TILES-1:0][RING_BITS-1:0]            tile_ring_data;
  logic [TILES-1:0][SCAN_CHAINS-1:0]          tile_scan_out;

  logic [TILES-1:0][TILE_PORTS-1:0]           safe_req_ready;
  logic [TILES-1:0][TILE_PORTS-1:0]           safe_dec_valid;
  logic [TILES-1:0][TILE_PORTS*PORT_BITS-1:0] safe_dec_port;
  logic [TILES-1:0][TILE_PORTS*CAND_BITS-1:0] safe_dec_cand;
  logic [TILES-1:0][TILE_PORTS*VCS-1:0]       safe_link_vc_avail;
  logic [TILES-1:0][TILE_PORTS-1:0]           safe_link_tx_allow;
  logic [TILES-1:0][TILE_PORTS-1:0]           safe_link_replay_valid;
  logic [TILES-1:0][TILE_PORTS*SEQ_BITS-1:0]  safe_link_replay_seq;
  logic [TILES-1:0][TILE_PORTS*CONG_BITS-1:0] safe_cong_out;
  logic [TILES-1:TILES/2]                     safe_ring_valid;
  logic [TILES-1:TILES/2]                     safe_ring_first;
  logic [TILES-1:TILES/2][RING_BITS-1:0]      safe_ring_data;
  logic [TILES-1:TILES/2][SCAN_CHAINS-1:0]    safe_scan_out;

  logic [PORTS*CONG_BITS-1:0]                 cong_broadcast;
  logic [TILES/2-1:0][TILE_PORTS-1:0]         group_req_valid;

  // POWER SEQUENCER
  logic        clamp_west;
  logic        clamp_east;
  logic        clamp_channel;
  logic        fence_west;
  logic        fence_east;
  logic        fence_channel;
  logic        clock_enable;
  logic        group_release;
  logic        bypass_request;
  logic        bypass_force;
  logic        bypass_state;
  logic        group_clamp;
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;

  power_sequencer u_power_sequencer (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .pwr_sw_good    (pwr_sw_good),
    .pwr_sw_req     (pwr_sw_req),
    .clamp_west     (clamp_west),
    .clamp_east     (clamp_east),
    .clamp_channel  (clamp_channel),
    .fence_west     (fence_west),
    .fence_east     (fence_east),
    .fence_channel  (fence_channel),
    .clock_enable   (clock_enable),
    .group_release  (group_release),
    .bypass_request (bypass_request),
    .bypass_force   (bypass_force),
    .bypass_state   (bypass_state),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // RING MASTER
  logic                 master_ring_valid;
  logic                 master_ring_first;
  logic [RING_BITS-1:0] master_ring_data;
  logic                 group_ring_in_valid;

  ring_master u_ring_master (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .cmd_valid      (ring_cmd_valid),
    .cmd_ready      (ring_cmd_ready),
    .cmd_write      (ring_cmd_write),
    .cmd_target     (ring_cmd_target),
    .cmd_addr       (ring_cmd_addr),
    .cmd_data       (ring_cmd_data),
    .rsp_valid      (ring_rsp_valid),
    .rsp_data       (ring_rsp_data),
    .rsp_error      (ring_rsp_error),
    .ring_out_valid (master_ring_valid),
    .ring_out_first (master_ring_first),
    .ring_out_data  (master_ring_data),
    .tile3_valid    (tile_ring_valid[3]),
    .tile3_first    (tile_ring_first[3]),
    .tile3_data     (tile_ring_data[3]),
    .group_in_valid (group_ring_in_valid),
    .group_valid    (safe_ring_valid[7]),
    .group_first    (safe_ring_first[7]),
    .group_data     (safe_ring_data[7]),
    .bypass_request (bypass_request),
    .bypass_force   (bypass_force),
    .bypass_state   (bypass_state),
    .group_clamp    (group_clamp),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // RING CLAMPS
  // The group's ring outputs are clamped from the master's copy of its own
  // bypass, on ring_clk, not from the sequencer's clamp enable. A clamp that switched
  // between ring edges could cut a beat that a ring register still takes.
  logic ring_clamp;

  assign ring_clamp = group_clamp & ~scan_mode;

  // SWITCHED GROUP CLOCKS AND RESETS
  // The ring enable synchronizer is never reset, so a ring reset alone keeps
  // the group's ring clock running while its nodes take their reset.
  logic ring_clock_enable;
  logic ring_release;
  logic group_core_clk;
  logic group_ring_clk;
  logic group_core_rst_n;
  logic group_ring_rst_n;

  cdc_sync u_ring_enable_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (clock_enable),
    .sync_out (ring_clock_enable)
  );

  cdc_sync u_ring_release_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (group_release),
    .sync_out (ring_release)
  );

  clock_gate u_core_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (group_core_clk)
  );

  clock_gate u_ring_clock_gate (
    .clk         (ring_clk),
    .enable      (ring_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (group_ring_clk)
  );

  assign group_core_rst_n = core_rst_n & group_release;
  assign group_ring_rst_n = ring_rst_n & ring_release;

  // CONGESTION COLLECT
  congestion_collect u_congestion_collect (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cong_from_tiles (safe_cong_out),
    .cong_to_tiles   (cong_broadcast)
  );

  // ALWAYS-ON TILES
  cru_tile u_tile0 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .tile_id           (3'd0),
    .req_valid         (req_valid[0 +: TILE_PORTS]),
    .req_cand_valid    (req_cand_valid[0 +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[0 +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[0 +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[0]),
    .dec_valid         (tile_dec_valid[0]),
    .dec_port          (tile_dec_port[0]),
    .dec_cand          (tile_dec_cand[0]),
    .cred_valid        (cred_valid[0 +: TILE_PORTS]),
    .cred_vc           (cred_vc[0 +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[0 +: TILE_PORTS]),
    .tx_vc             (tx_vc[0 +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[0 +: TILE_PORTS]),
    .ack_valid         (ack_valid[0 +: TILE_PORTS]),
    .ack_nak           (ack_nak[0 +: TILE_PORTS]),
    .ack_seq           (ack_seq[0 +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[0]),
    .link_tx_allow     (tile_link_tx_allow[0]),
    .link_replay_valid (tile_link_replay_valid[0]),
    .link_replay_seq   (tile_link_replay_seq[0]),
    .cong_out          (tile_cong_out[0]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (master_ring_valid),
    .ring_in_first     (master_ring_first),
    .ring_in_data      (master_ring_data),
    .ring_out_valid    (tile_ring_valid[0]),
    .ring_out_first    (tile_ring_first[0]),
    .ring_out_data     (tile_ring_data[0]),
    .scan_en           (scan_en),
    .scan_in           ({scan_in[8], scan_in[1:0]}),
    .scan_out          (tile_scan_out[0])
  );

  cru_tile u_tile1 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .tile_id           (3'd1),
    .req_valid         (req_valid[1*TILE_PORTS +: TILE_PORTS]),
    .req_cand_valid    (req_cand_valid[1*TILE_PORTS*CANDIDATES +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[1*TILE_PORTS*CANDIDATES*PORT_BITS +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[1*TILE_PORTS*CANDIDATES*HOP_BITS +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[1]),
    .dec_valid         (tile_dec_valid[1]),
    .dec_port          (tile_dec_port[1]),
    .dec_cand          (tile_dec_cand[1]),
    .cred_valid        (cred_valid[1*TILE_PORTS +: TILE_PORTS]),
    .cred_vc           (cred_vc[1*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[1*TILE_PORTS +: TILE_PORTS]),
    .tx_vc             (tx_vc[1*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[1*TILE_PORTS +: TILE_PORTS]),
    .ack_valid         (ack_valid[1*TILE_PORTS +: TILE_PORTS]),
    .ack_nak           (ack_nak[1*TILE_PORTS +: TILE_PORTS]),
    .ack_seq           (ack_seq[1*TILE_PORTS*SEQ_BITS +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[1]),
    .link_tx_allow     (tile_link_tx_allow[1]),
    .link_replay_valid (tile_link_replay_valid[1]),
    .link_replay_seq   (tile_link_replay_seq[1]),
    .cong_out          (tile_cong_out[1]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (tile_ring_valid[0]),
    .ring_in_first     (tile_ring_first[0]),
    .ring_in_data      (tile_ring_data[0]),
    .ring_out_valid    (tile_ring_valid[1]),
    .ring_out_first    (tile_ring_first[1]),
    .ring_out_data     (tile_ring_data[1]),
    .scan_en           (scan_en),
    .scan_in           ({tile_scan_out[0][2], scan_in[3:2]}),
    .scan_out          (tile_scan_out[1])
  );

  cru_tile u_tile2 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .tile_id           (3'd2),
    .req_valid         (req_valid[2*TILE_PORTS +: TILE_PORTS]),
    .req_cand_valid    (req_cand_valid[2*TILE_PORTS*CANDIDATES +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[2*TILE_PORTS*CANDIDATES*PORT_BITS +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[2*TILE_PORTS*CANDIDATES*HOP_BITS +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[2]),
    .dec_valid         (tile_dec_valid[2]),
    .dec_port          (tile_dec_port[2]),
    .dec_cand          (tile_dec_cand[2]),
    .cred_valid        (cred_valid[2*TILE_PORTS +: TILE_PORTS]),
    .cred_vc           (cred_vc[2*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[2*TILE_PORTS +: TILE_PORTS]),
    .tx_vc             (tx_vc[2*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[2*TILE_PORTS +: TILE_PORTS]),
    .ack_valid         (ack_valid[2*TILE_PORTS +: TILE_PORTS]),
    .ack_nak           (ack_nak[2*TILE_PORTS +: TILE_PORTS]),
    .ack_seq           (ack_seq[2*TILE_PORTS*SEQ_BITS +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[2]),
    .link_tx_allow     (tile_link_tx_allow[2]),
    .link_replay_valid (tile_link_replay_valid[2]),
    .link_replay_seq   (tile_link_replay_seq[2]),
    .cong_out          (tile_cong_out[2]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (tile_ring_valid[1]),
    .ring_in_first     (tile_ring_first[1]),
    .ring_in_data      (tile_ring_data[1]),
    .ring_out_valid    (tile_ring_valid[2]),
    .ring_out_first    (tile_ring_first[2]),
    .ring_out_data     (tile_ring_data[2]),
    .scan_en           (scan_en),
    .scan_in           ({tile_scan_out[1][2], scan_in[5:4]}),
    .scan_out          (tile_scan_out[2])
  );

  cru_tile u_tile3 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .tile_id           (3'd3),
    .req_valid         (req_valid[3*TILE_PORTS +: TILE_PORTS]),
    .req_cand_valid    (req_cand_valid[3*TILE_PORTS*CANDIDATES +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[3*TILE_PORTS*CANDIDATES*PORT_BITS +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[3*TILE_PORTS*CANDIDATES*HOP_BITS +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[3]),
    .dec_valid         (tile_dec_valid[3]),
    .dec_port          (tile_dec_port[3]),
    .dec_cand          (tile_dec_cand[3]),
    .cred_valid        (cred_valid[3*TILE_PORTS +: TILE_PORTS]),
    .cred_vc           (cred_vc[3*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[3*TILE_PORTS +: TILE_PORTS]),
    .tx_vc             (tx_vc[3*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[3*TILE_PORTS +: TILE_PORTS]),
    .ack_valid         (ack_valid[3*TILE_PORTS +: TILE_PORTS]),
    .ack_nak           (ack_nak[3*TILE_PORTS +: TILE_PORTS]),
    .ack_seq           (ack_seq[3*TILE_PORTS*SEQ_BITS +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[3]),
    .link_tx_allow     (tile_link_tx_allow[3]),
    .link_replay_valid (tile_link_replay_valid[3]),
    .link_replay_seq   (tile_link_replay_seq[3]),
    .cong_out          (tile_cong_out[3]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (tile_ring_valid[2]),
    .ring_in_first     (tile_ring_first[2]),
    .ring_in_data      (tile_ring_data[2]),
    .ring_out_valid    (tile_ring_valid[3]),
    .ring_out_first    (tile_ring_first[3]),
    .ring_out_data     (tile_ring_data[3]),
    .scan_en           (scan_en),
    .scan_in           ({tile_scan_out[2][2], scan_in[7:6]}),
    .scan_out          (tile_scan_out[3])
  );

  assign safe_req_ready[3:0] = tile_req_ready[3:0];
  assign safe_dec_valid[3:0] = tile_dec_valid[3:0];
  assign safe_dec_port[3:0] = tile_dec_port[3:0];
  assign safe_dec_cand[3:0] = tile_dec_cand[3:0];
  assign safe_link_vc_avail[3:0] = tile_link_vc_avail[3:0];
  assign safe_link_tx_allow[3:0] = tile_link_tx_allow[3:0];
  assign safe_link_replay_valid[3:0] = tile_link_replay_valid[3:0];
  assign safe_link_replay_seq[3:0] = tile_link_replay_seq[3:0];
  assign safe_cong_out[3:0] = tile_cong_out[3:0];

  // SWITCHED TILES
  // The fence also holds the group's requests off, so that a tile never
  // decides on a request that its clamped req_ready did not accept.
  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_fence_req_t4 (
    .clamp    (fence_west),
    .data_in  (req_valid[4*TILE_PORTS +: TILE_PORTS]),
    .data_out (group_req_valid[0])
  );

  cru_tile u_tile4 (
    .core_clk          (group_core_clk),
    .ring_clk          (group_ring_clk),
    .core_rst_n        (group_core_rst_n),
    .ring_rst_n        (group_ring_rst_n),
    .tile_id           (3'd4),
    .req_valid         (group_req_valid[0]),
    .req_cand_valid    (req_cand_valid[4*TILE_PORTS*CANDIDATES +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[4*TILE_PORTS*CANDIDATES*PORT_BITS +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[4*TILE_PORTS*CANDIDATES*HOP_BITS +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[4]),
    .dec_valid         (tile_dec_valid[4]),
    .dec_port          (tile_dec_port[4]),
    .dec_cand          (tile_dec_cand[4]),
    .cred_valid        (cred_valid[4*TILE_PORTS +: TILE_PORTS]),
    .cred_vc           (cred_vc[4*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[4*TILE_PORTS +: TILE_PORTS]),
    .tx_vc             (tx_vc[4*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[4*TILE_PORTS +: TILE_PORTS]),
    .ack_valid         (ack_valid[4*TILE_PORTS +: TILE_PORTS]),
    .ack_nak           (ack_nak[4*TILE_PORTS +: TILE_PORTS]),
    .ack_seq           (ack_seq[4*TILE_PORTS*SEQ_BITS +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[4]),
    .link_tx_allow     (tile_link_tx_allow[4]),
    .link_replay_valid (tile_link_replay_valid[4]),
    .link_replay_seq   (tile_link_replay_seq[4]),
    .cong_out          (tile_cong_out[4]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (group_ring_in_valid),
    .ring_in_first     (tile_ring_first[3]),
    .ring_in_data      (tile_ring_data[3]),
    .ring_out_valid    (tile_ring_valid[4]),
    .ring_out_first    (tile_ring_first[4]),
    .ring_out_data     (tile_ring_data[4]),
    .scan_en           (scan_en),
    .scan_in           ({scan_in[17], scan_in[10:9]}),
    .scan_out          (tile_scan_out[4])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_iso_ready_t4 (
    .clamp    (fence_west),
    .data_in  (tile_req_ready[4]),
    .data_out (safe_req_ready[4])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(1+PORT_BITS+CAND_BITS))
  ) u_iso_dec_t4 (
    .clamp    (clamp_channel),
    .data_in  ({tile_dec_valid[4], tile_dec_port[4], tile_dec_cand[4]}),
    .data_out ({safe_dec_valid[4], safe_dec_port[4], safe_dec_cand[4]})
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(VCS+2+SEQ_BITS))
  ) u_iso_link_t4 (
    .clamp    (clamp_west),
    .data_in  ({tile_link_vc_avail[4], tile_link_tx_allow[4], tile_link_replay_valid[4], tile_link_replay_seq[4]}),
    .data_out ({safe_link_vc_avail[4], safe_link_tx_allow[4], safe_link_replay_valid[4], safe_link_replay_seq[4]})
  );

  iso_clamp_high #(
    .WIDTH (TILE_PORTS*CONG_BITS)
  ) u_iso_cong_t4 (
    .clamp    (fence_channel),
    .data_in  (tile_cong_out[4]),
    .data_out (safe_cong_out[4])
  );

  iso_clamp_low #(
    .WIDTH (2+RING_BITS)
  ) u_iso_ring_t4 (
    .clamp    (ring_clamp),
    .data_in  ({tile_ring_valid[4], tile_ring_first[4], tile_ring_data[4]}),
    .data_out ({safe_ring_valid[4], safe_ring_first[4], safe_ring_data[4]})
  );

  iso_clamp_low #(
    .WIDTH (SCAN_CHAINS)
  ) u_iso_scan_t4 (
    .clamp    (clamp_channel),
    .data_in  (tile_scan_out[4]),
    .data_out (safe_scan_out[4])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_fence_req_t5 (
    .clamp    (fence_west),
    .data_in  (req_valid[5*TILE_PORTS +: TILE_PORTS]),
    .data_out (group_req_valid[1])
  );

  cru_tile u_tile5 (
    .core_clk          (group_core_clk),
    .ring_clk          (group_ring_clk),
    .core_rst_n        (group_core_rst_n),
    .ring_rst_n        (group_ring_rst_n),
    .tile_id           (3'd5),
    .req_valid         (group_req_valid[1]),
    .req_cand_valid    (req_cand_valid[5*TILE_PORTS*CANDIDATES +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[5*TILE_PORTS*CANDIDATES*PORT_BITS +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[5*TILE_PORTS*CANDIDATES*HOP_BITS +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[5]),
    .dec_valid         (tile_dec_valid[5]),
    .dec_port          (tile_dec_port[5]),
    .dec_cand          (tile_dec_cand[5]),
    .cred_valid        (cred_valid[5*TILE_PORTS +: TILE_PORTS]),
    .cred_vc           (cred_vc[5*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[5*TILE_PORTS +: TILE_PORTS]),
    .tx_vc             (tx_vc[5*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[5*TILE_PORTS +: TILE_PORTS]),
    .ack_valid         (ack_valid[5*TILE_PORTS +: TILE_PORTS]),
    .ack_nak           (ack_nak[5*TILE_PORTS +: TILE_PORTS]),
    .ack_seq           (ack_seq[5*TILE_PORTS*SEQ_BITS +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[5]),
    .link_tx_allow     (tile_link_tx_allow[5]),
    .link_replay_valid (tile_link_replay_valid[5]),
    .link_replay_seq   (tile_link_replay_seq[5]),
    .cong_out          (tile_cong_out[5]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (safe_ring_valid[4]),
    .ring_in_first     (safe_ring_first[4]),
    .ring_in_data      (safe_ring_data[4]),
    .ring_out_valid    (tile_ring_valid[5]),
    .ring_out_first    (tile_ring_first[5]),
    .ring_out_data     (tile_ring_data[5]),
    .scan_en           (scan_en),
    .scan_in           ({safe_scan_out[4][2], scan_in[12:11]}),
    .scan_out          (tile_scan_out[5])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_iso_ready_t5 (
    .clamp    (fence_west),
    .data_in  (tile_req_ready[5]),
    .data_out (safe_req_ready[5])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(1+PORT_BITS+CAND_BITS))
  ) u_iso_dec_t5 (
    .clamp    (clamp_channel),
    .data_in  ({tile_dec_valid[5], tile_dec_port[5], tile_dec_cand[5]}),
    .data_out ({safe_dec_valid[5], safe_dec_port[5], safe_dec_cand[5]})
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(VCS+2+SEQ_BITS))
  ) u_iso_link_t5 (
    .clamp    (clamp_west),
    .data_in  ({tile_link_vc_avail[5], tile_link_tx_allow[5], tile_link_replay_valid[5], tile_link_replay_seq[5]}),
    .data_out ({safe_link_vc_avail[5], safe_link_tx_allow[5], safe_link_replay_valid[5], safe_link_replay_seq[5]})
  );

  iso_clamp_high #(
    .WIDTH (TILE_PORTS*CONG_BITS)
  ) u_iso_cong_t5 (
    .clamp    (fence_channel),
    .data_in  (tile_cong_out[5]),
    .data_out (safe_cong_out[5])
  );

  iso_clamp_low #(
    .WIDTH (2+RING_BITS)
  ) u_iso_ring_t5 (
    .clamp    (ring_clamp),
    .data_in  ({tile_ring_valid[5], tile_ring_first[5], tile_ring_data[5]}),
    .data_out ({safe_ring_valid[5], safe_ring_first[5], safe_ring_data[5]})
  );

  iso_clamp_low #(
    .WIDTH (SCAN_CHAINS)
  ) u_iso_scan_t5 (
    .clamp    (clamp_channel),
    .data_in  (tile_scan_out[5]),
    .data_out (safe_scan_out[5])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_fence_req_t6 (
    .clamp    (fence_east),
    .data_in  (req_valid[6*TILE_PORTS +: TILE_PORTS]),
    .data_out (group_req_valid[2])
  );

  cru_tile u_tile6 (
    .core_clk          (group_core_clk),
    .ring_clk          (group_ring_clk),
    .core_rst_n        (group_core_rst_n),
    .ring_rst_n        (group_ring_rst_n),
    .tile_id           (3'd6),
    .req_valid         (group_req_valid[2]),
    .req_cand_valid    (req_cand_valid[6*TILE_PORTS*CANDIDATES +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[6*TILE_PORTS*CANDIDATES*PORT_BITS +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[6*TILE_PORTS*CANDIDATES*HOP_BITS +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[6]),
    .dec_valid         (tile_dec_valid[6]),
    .dec_port          (tile_dec_port[6]),
    .dec_cand          (tile_dec_cand[6]),
    .cred_valid        (cred_valid[6*TILE_PORTS +: TILE_PORTS]),
    .cred_vc           (cred_vc[6*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[6*TILE_PORTS +: TILE_PORTS]),
    .tx_vc             (tx_vc[6*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[6*TILE_PORTS +: TILE_PORTS]),
    .ack_valid         (ack_valid[6*TILE_PORTS +: TILE_PORTS]),
    .ack_nak           (ack_nak[6*TILE_PORTS +: TILE_PORTS]),
    .ack_seq           (ack_seq[6*TILE_PORTS*SEQ_BITS +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[6]),
    .link_tx_allow     (tile_link_tx_allow[6]),
    .link_replay_valid (tile_link_replay_valid[6]),
    .link_replay_seq   (tile_link_replay_seq[6]),
    .cong_out          (tile_cong_out[6]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (safe_ring_valid[5]),
    .ring_in_first     (safe_ring_first[5]),
    .ring_in_data      (safe_ring_data[5]),
    .ring_out_valid    (tile_ring_valid[6]),
    .ring_out_first    (tile_ring_first[6]),
    .ring_out_data     (tile_ring_data[6]),
    .scan_en           (scan_en),
    .scan_in           ({safe_scan_out[5][2], scan_in[14:13]}),
    .scan_out          (tile_scan_out[6])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_iso_ready_t6 (
    .clamp    (fence_east),
    .data_in  (tile_req_ready[6]),
    .data_out (safe_req_ready[6])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(1+PORT_BITS+CAND_BITS))
  ) u_iso_dec_t6 (
    .clamp    (clamp_channel),
    .data_in  ({tile_dec_valid[6], tile_dec_port[6], tile_dec_cand[6]}),
    .data_out ({safe_dec_valid[6], safe_dec_port[6], safe_dec_cand[6]})
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(VCS+2+SEQ_BITS))
  ) u_iso_link_t6 (
    .clamp    (clamp_east),
    .data_in  ({tile_link_vc_avail[6], tile_link_tx_allow[6], tile_link_replay_valid[6], tile_link_replay_seq[6]}),
    .data_out ({safe_link_vc_avail[6], safe_link_tx_allow[6], safe_link_replay_valid[6], safe_link_replay_seq[6]})
  );

  iso_clamp_high #(
    .WIDTH (TILE_PORTS*CONG_BITS)
  ) u_iso_cong_t6 (
    .clamp    (fence_channel),
    .data_in  (tile_cong_out[6]),
    .data_out (safe_cong_out[6])
  );

  iso_clamp_low #(
    .WIDTH (2+RING_BITS)
  ) u_iso_ring_t6 (
    .clamp    (ring_clamp),
    .data_in  ({tile_ring_valid[6], tile_ring_first[6], tile_ring_data[6]}),
    .data_out ({safe_ring_valid[6], safe_ring_first[6], safe_ring_data[6]})
  );

  iso_clamp_low #(
    .WIDTH (SCAN_CHAINS)
  ) u_iso_scan_t6 (
    .clamp    (clamp_channel),
    .data_in  (tile_scan_out[6]),
    .data_out (safe_scan_out[6])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_fence_req_t7 (
    .clamp    (fence_east),
    .data_in  (req_valid[7*TILE_PORTS +: TILE_PORTS]),
    .data_out (group_req_valid[3])
  );

  cru_tile u_tile7 (
    .core_clk          (group_core_clk),
    .ring_clk          (group_ring_clk),
    .core_rst_n        (group_core_rst_n),
    .ring_rst_n        (group_ring_rst_n),
    .tile_id           (3'd7),
    .req_valid         (group_req_valid[3]),
    .req_cand_valid    (req_cand_valid[7*TILE_PORTS*CANDIDATES +: TILE_PORTS*CANDIDATES]),
    .req_cand_port     (req_cand_port[7*TILE_PORTS*CANDIDATES*PORT_BITS +: TILE_PORTS*CANDIDATES*PORT_BITS]),
    .req_cand_hops     (req_cand_hops[7*TILE_PORTS*CANDIDATES*HOP_BITS +: TILE_PORTS*CANDIDATES*HOP_BITS]),
    .req_ready         (tile_req_ready[7]),
    .dec_valid         (tile_dec_valid[7]),
    .dec_port          (tile_dec_port[7]),
    .dec_cand          (tile_dec_cand[7]),
    .cred_valid        (cred_valid[7*TILE_PORTS +: TILE_PORTS]),
    .cred_vc           (cred_vc[7*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_valid          (tx_valid[7*TILE_PORTS +: TILE_PORTS]),
    .tx_vc             (tx_vc[7*TILE_PORTS*VC_BITS +: TILE_PORTS*VC_BITS]),
    .tx_replay         (tx_replay[7*TILE_PORTS +: TILE_PORTS]),
    .ack_valid         (ack_valid[7*TILE_PORTS +: TILE_PORTS]),
    .ack_nak           (ack_nak[7*TILE_PORTS +: TILE_PORTS]),
    .ack_seq           (ack_seq[7*TILE_PORTS*SEQ_BITS +: TILE_PORTS*SEQ_BITS]),
    .link_vc_avail     (tile_link_vc_avail[7]),
    .link_tx_allow     (tile_link_tx_allow[7]),
    .link_replay_valid (tile_link_replay_valid[7]),
    .link_replay_seq   (tile_link_replay_seq[7]),
    .cong_out          (tile_cong_out[7]),
    .cong_in           (cong_broadcast),
    .ring_in_valid     (safe_ring_valid[6]),
    .ring_in_first     (safe_ring_first[6]),
    .ring_in_data      (safe_ring_data[6]),
    .ring_out_valid    (tile_ring_valid[7]),
    .ring_out_first    (tile_ring_first[7]),
    .ring_out_data     (tile_ring_data[7]),
    .scan_en           (scan_en),
    .scan_in           ({safe_scan_out[6][2], scan_in[16:15]}),
    .scan_out          (tile_scan_out[7])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS)
  ) u_iso_ready_t7 (
    .clamp    (fence_east),
    .data_in  (tile_req_ready[7]),
    .data_out (safe_req_ready[7])
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(1+PORT_BITS+CAND_BITS))
  ) u_iso_dec_t7 (
    .clamp    (clamp_channel),
    .data_in  ({tile_dec_valid[7], tile_dec_port[7], tile_dec_cand[7]}),
    .data_out ({safe_dec_valid[7], safe_dec_port[7], safe_dec_cand[7]})
  );

  iso_clamp_low #(
    .WIDTH (TILE_PORTS*(VCS+2+SEQ_BITS))
  ) u_iso_link_t7 (
    .clamp    (clamp_east),
    .data_in  ({tile_link_vc_avail[7], tile_link_tx_allow[7], tile_link_replay_valid[7], tile_link_replay_seq[7]}),
    .data_out ({safe_link_vc_avail[7], safe_link_tx_allow[7], safe_link_replay_valid[7], safe_link_replay_seq[7]})
  );

  iso_clamp_high #(
    .WIDTH (TILE_PORTS*CONG_BITS)
  ) u_iso_cong_t7 (
    .clamp    (fence_channel),
    .data_in  (tile_cong_out[7]),
    .data_out (safe_cong_out[7])
  );

  iso_clamp_low #(
    .WIDTH (2+RING_BITS)
  ) u_iso_ring_t7 (
    .clamp    (ring_clamp),
    .data_in  ({tile_ring_valid[7], tile_ring_first[7], tile_ring_data[7]}),
    .data_out ({safe_ring_valid[7], safe_ring_first[7], safe_ring_data[7]})
  );

  iso_clamp_low #(
    .WIDTH (SCAN_CHAINS)
  ) u_iso_scan_t7 (
    .clamp    (clamp_channel),
    .data_in  (tile_scan_out[7]),
    .data_out (safe_scan_out[7])
  );

  // DECISION REGISTER
  // Decisions of the far tiles cannot reach the notch edges within the port
  // budget, so every port's decision takes one more register after the clamps.
  decision_register u_decision_register (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .valid_in  (safe_dec_valid),
    .port_in   (safe_dec_port),
    .cand_in   (safe_dec_cand),
    .valid_out (dec_valid),
    .port_out  (dec_port),
    .cand_out  (dec_cand)
  );

  // OUTPUTS
  assign req_ready = safe_req_ready;
  assign link_vc_avail = safe_link_vc_avail;
  assign link_tx_allow = safe_link_tx_allow;
  assign link_replay_valid = safe_link_replay_valid;
  assign link_replay_seq = safe_link_replay_seq;

  // SCAN CHAINS
  // Every core chain of a tile is a chain of its own. The ring chains run
  // through tiles 0 to 3 and through tiles 4 to 7. The layout appends the
  // top's own flops to chains 0 to 8.
  assign scan_out[8:0] = {tile_scan_out[3][2], tile_scan_out[3][1:0], tile_scan_out[2][1:0],
                          tile_scan_out[1][1:0], tile_scan_out[0][1:0]};
  assign scan_out[17:9] = {safe_scan_out[7][2], safe_scan_out[7][1:0], safe_scan_out[6][1:0],
                           safe_scan_out[5][1:0], safe_scan_out[4][1:0]};

endmodule
