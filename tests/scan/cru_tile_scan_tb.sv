// Scan shift testbench of the tile's final netlist: all three chains at 100 MHz.
module cru_tile_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cru_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;

  // DUT PORTS
  logic                                       core_clk;
  logic                                       ring_clk;
  logic                                       core_rst_n = 1'b1;
  logic                                       ring_rst_n = 1'b1;
  logic [2:0]                                 tile_id = 3'd2;
  logic [TILE_PORTS-1:0]                      req_valid = '0;
  logic [TILE_PORTS*CANDIDATES-1:0]           req_cand_valid = '0;
  logic [TILE_PORTS*CANDIDATES*PORT_BITS-1:0] req_cand_port = '0;
  logic [TILE_PORTS*CANDIDATES*HOP_BITS-1:0]  req_cand_hops = '0;
  logic [TILE_PORTS-1:0]                      req_ready;
  logic [TILE_PORTS-1:0]                      dec_valid;
  logic [TILE_PORTS*PORT_BITS-1:0]            dec_port;
  logic [TILE_PORTS*CAND_BITS-1:0]            dec_cand;
  logic [TILE_PORTS-1:0]                      cred_valid = '0;
  logic [TILE_PORTS*VC_BITS-1:0]              cred_vc = '0;
  logic [TILE_PORTS-1:0]                      tx_valid = '0;
  logic [TILE_PORTS*VC_BITS-1:0]              tx_vc = '0;
  logic [TILE_PORTS-1:0]                      tx_replay = '0;
  logic [TILE_PORTS-1:0]                      ack_valid = '0;
  logic [TILE_PORTS-1:0]                      ack_nak = '0;
  logic [TILE_PORTS*SEQ_BITS-1:0]             ack_seq = '0;
  logic [TILE_PORTS*VCS-1:0]                  link_vc_avail;
  logic [TILE_PORTS-1:0]                      link_tx_allow;
  logic [TILE_PORTS-1:0]                      link_replay_valid;
  logic [TILE_PORTS*SEQ_BITS-1:0]             link_replay_seq;
  logic [TILE_PORTS*CONG_BITS-1:0]            cong_out;
  logic [PORTS*CONG_BITS-1:0]                 cong_in = '1;
  logic                                       ring_in_valid = 1'b0;
  logic                                       ring_in_first = 1'b0;
  logic [RING_BITS-1:0]                       ring_in_data = '0;
  logic                                       ring_out_valid;
  logic                                       ring_out_first;
  logic [RING_BITS-1:0]                       ring_out_data;
  logic                                       scan_en = 1'b1;
  logic [CHAINS-1:0]                          scan_in = '0;
  logic [CHAINS-1:0]                          scan_out;

  cru_tile dut (.*);

  // CLOCKS
  // Both clocks shift in phase at 100 MHz, and inputs change on the falling edge.
  logic shift_clk = 1'b0;

  initial forever #5 shift_clk = ~shift_clk;

  assign core_clk = shift_clk;
  assign ring_clk = shift_clk;

  `include "scan_shift.svh"

  initial begin
    shift_all();
    report();
  end

endmodule
