// Port-group tile: credits, retry and congestion for eight ports, and their route selectors.
module cru_tile
  import cru_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   ring_clk,
  input  logic                                   core_rst_n,
  input  logic                                   ring_rst_n,
  input  logic [2:0]                             tile_id,

  // ROUTE REQUESTS AND DECISIONS
  input  logic [TILE_PORTS-1:0]                  req_valid,
  input  logic [TILE_PORTS*CANDIDATES-1:0]       req_cand_valid,
  input  logic [TILE_PORTS*CANDIDATES*PORT_BITS-1:0] req_cand_port,
  input  logic [TILE_PORTS*CANDIDATES*HOP_BITS-1:0]  req_cand_hops,
  output logic [TILE_PORTS-1:0]                  req_ready,
  output logic [TILE_PORTS-1:0]                  dec_valid,
  output logic [TILE_PORTS*PORT_BITS-1:0]        dec_port,
  output logic [TILE_PORTS*CAND_BITS-1:0]        dec_cand,

  // LINK LAYER
  input  logic [TILE_PORTS-1:0]                  cred_valid,
  input  logic [TILE_PORTS*VC_BITS-1:0]          cred_vc,
  input  logic [TILE_PORTS-1:0]                  tx_valid,
  input  logic [TILE_PORTS*VC_BITS-1:0]          tx_vc,
  input  logic [TILE_PORTS-1:0]                  tx_replay,
  input  logic [TILE_PORTS-1:0]                  ack_valid,
  input  logic [TILE_PORTS-1:0]                  ack_nak,
  input  logic [TILE_PORTS*SEQ_BITS-1:0]         ack_seq,
  output logic [TILE_PORTS*VCS-1:0]              link_vc_avail,
  output logic [TILE_PORTS-1:0]                  link_tx_allow,
  output logic [TILE_PORTS-1:0]                  link_replay_valid,
  output logic [TILE_PORTS*SEQ_BITS-1:0]         link_replay_seq,

  // CONGESTION
  output logic [TILE_PORTS*CONG_BITS-1:0]        cong_out,
  input  logic [PORTS*CONG_BITS-1:0]             cong_in,

  // REGISTER RING
  input  logic                                   ring_in_valid,
  input  logic                                   ring_in_first,
  input  logic [RING_BITS-1:0]                   ring_in_data,
  output logic                                   ring_out_valid,
  output logic                                   ring_out_first,
  output logic [RING_BITS-1:0]                   ring_out_data,

  // SCAN (chains 0 and 1 core_clk, chain 2 ring_clk)
  input  logic                                   scan_en,
  input  logic [SCAN_CHAINS-1:0]                 scan_in,
  output logic [SCAN_CHAINS-1:0]                 scan_out
);

  logic                                            req_ready_reg;
  logic [PORTS-1:0][CONG_BITS-1:0]                 cong_table;

  logic [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]  limit;
  logic [TILE_PORTS-1:0]                           port_enable;
  logic [TILE_PORTS-1:0][7:0]                      depth;
  logic [TILE_PORTS-1:0][2:0]                      weight;
  logic [3:0][3:0]                                 hop_bias;
  logic [5:0][12:0]                                thresholds;

  logic [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]  outstanding;
  logic [TILE_PORTS-1:0][9:0]                      deficit;
  logic [TILE_PORTS-1:0][SEQ_BITS-1:0]             occupancy;
  logic [TILE_PORTS-1:0][SEQ_BITS-1:0]             next_seq;
  logic [TILE_PORTS-1:0][SEQ_BITS-1:0]             oldest;
  logic [TILE_PORTS-1:0]                           underflow;
  logic [TILE_PORTS-1:0]                           overrun;
  logic [TILE_PORTS-1:0]                           window_error;

  logic                                            ring_request;
  logic                                            command_write;
  logic [7:0]                                      command_addr;
  logic [31:0]                                     command_data;
  logic                                            acknowledge;
  logic [31:0]                                     read_data;
  logic                                            read_error;

  // REQUEST READY
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_ready_reg <= 1'b0;
    end else begin
      req_ready_reg <= 1'b1;
    end
  end

  assign req_ready = {TILE_PORTS{req_ready_reg}};

  // CONGESTION TABLE
  congestion_table u_table (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cong_in     (cong_in),
    .table_value (cong_table)
  );

  // PORTS
  for (genvar p = 0; p < TILE_PORTS; p++) begin : g_port

    port_credit u_credit (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (port_enable[p]),
      .limit       (limit[p]),
      .cred_valid  (cred_valid[p]),
      .cred_vc     (cred_vc[p*VC_BITS +: VC_BITS]),
      .tx_valid    (tx_valid[p]),
      .tx_vc       (tx_vc[p*VC_BITS +: VC_BITS]),
      .vc_avail    (link_vc_avail[p*VCS +: VCS]),
      .outstanding (outstanding[p]),
      .deficit     (deficit[p]),
      .underflow   (underflow[p]),
      .overrun     (overrun[p])
    );

    retry_tracker u_retry (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .enable       (port_enable[p]),
      .depth        (depth[p]),
      .tx_valid     (tx_valid[p]),
      .tx_replay    (tx_replay[p]),
      .ack_valid    (ack_valid[p]),
      .ack_nak      (ack_nak[p]),
      .ack_seq      (ack_seq[p*SEQ_BITS +: SEQ_BITS]),
      .tx_allow     (link_tx_allow[p]),
      .replay_valid (link_replay_valid[p]),
      .replay_seq   (link_replay_seq[p*SEQ_BITS +: SEQ_BITS]),
      .next_seq     (next_seq[p]),
      .oldest       (oldest[p]),
      .occupancy    (occupancy[p]),
      .window_error (window_error[p])
    );

    congestion_quantizer u_quantizer (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .enable     (port_enable[p]),
      .weight     (weight[p]),
      .thresholds (thresholds),
      .deficit    (deficit[p]),
      .occupancy  (occupancy[p]),
      .cong       (cong_out[p*CONG_BITS +: CONG_BITS])
    );

    route_selector u_selector (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .req_accept     (req_valid[p] && req_ready_reg),
      .req_cand_valid (req_cand_valid[p*CANDIDATES +: CANDIDATES]),
      .req_cand_port  (req_cand_port[p*CANDIDATES*PORT_BITS +: CANDIDATES*PORT_BITS]),
      .req_cand_hops  (req_cand_hops[p*CANDIDATES*HOP_BITS +: CANDIDATES*HOP_BITS]),
      .cong_table     (cong_table),
      .hop_bias       (hop_bias),
      .dec_valid      (dec_valid[p]),
      .dec_port       (dec_port[p*PORT_BITS +: PORT_BITS]),
      .dec_cand       (dec_cand[p*CAND_BITS +: CAND_BITS])
    );

  end

  // REGISTER RING
  ring_node u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .tile_id       (tile_id),
    .in_valid      (ring_in_valid),
    .in_first      (ring_in_first),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_first     (ring_out_first),
    .out_data      (ring_out_data),
    .request       (ring_request),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  tile_config u_config (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .request       (ring_request),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .read_error    (read_error),
    .limit         (limit),
    .port_enable   (port_enable),
    .depth         (depth),
    .weight        (weight),
    .hop_bias      (hop_bias),
    .thresholds    (thresholds),
    .outstanding   (outstanding),
    .occupancy     (occupancy),
    .next_seq      (next_seq),
    .oldest        (oldest),
    .cong          (cong_out),
    .underflow     (underflow),
    .overrun       (overrun),
    .window_error  (window_error)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL ties scan_out low and
  // leaves scan_en and scan_in unread.
  assign scan_out = '0;

endmodule
