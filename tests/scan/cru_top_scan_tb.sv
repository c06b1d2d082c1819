// Scan shift testbench of cru_top's final netlist with the tile's: all eighteen chains at 100 MHz in scan mode.
module cru_top_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cru_pkg::*;

  localparam int CHAINS = TOP_SCAN_CHAINS;

  // DESIGN PORTS
  logic                                  core_clk;
  logic                                  ring_clk;
  logic                                  core_rst_n = 1'b1;
  logic                                  ring_rst_n = 1'b1;
  logic [PORTS-1:0]                      req_valid = '0;
  logic [PORTS*CANDIDATES-1:0]           req_cand_valid = '0;
  logic [PORTS*CANDIDATES*PORT_BITS-1:0] req_cand_port = '0;
  logic [PORTS*CANDIDATES*HOP_BITS-1:0]  req_cand_hops = '0;
  logic [PORTS-1:0]                      req_ready;
  logic [PORTS-1:0]                      dec_valid;
  logic [PORTS*PORT_BITS-1:0]            dec_port;
  logic [PORTS*CAND_BITS-1:0]            dec_cand;
  logic [PORTS-1:0]                      cred_valid = '0;
  logic [PORTS*VC_BITS-1:0]              cred_vc = '0;
  logic [PORTS-1:0]                      tx_valid = '0;
  logic [PORTS*VC_BITS-1:0]              tx_vc = '0;
  logic [PORTS-1:0]                      tx_replay = '0;
  logic [PORTS-1:0]                      ack_valid = '0;
  logic [PORTS-1:0]                      ack_nak = '0;
  logic [PORTS*SEQ_BITS-1:0]             ack_seq = '0;
  logic [PORTS*VCS-1:0]                  link_vc_avail;
  logic [PORTS-1:0]                      link_tx_allow;
  logic [PORTS-1:0]                      link_replay_valid;
  logic [PORTS*SEQ_BITS-1:0]             link_replay_seq;
  logic                                  ring_cmd_valid = 1'b0;
  logic                                  ring_cmd_ready;
  logic                                  ring_cmd_write = 1'b0;
  logic [3:0]                            ring_cmd_target = '0;
  logic [7:0]                            ring_cmd_addr = '0;
  logic [31:0]                           ring_cmd_data = '0;
  logic                                  ring_rsp_valid;
  logic [31:0]                           ring_rsp_data;
  logic                                  ring_rsp_error;
  logic                                  pwr_sw_req;
  logic                                  pwr_sw_good = 1'b0;
  logic                                  scan_en = 1'b1;
  logic                                  scan_mode = 1'b1;
  logic [CHAINS-1:0]                     scan_in = '0;
  logic [CHAINS-1:0]                     scan_out;

  cru_top dut (.*);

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
