// Four-state reset check of cru_top: no control output is unknown once reset has acted, with the switched group off and then on.
module cru_top_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cru_pkg::*;

  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_AFTER_RESET_EDGES = 3;   // two synchronizer stages and the register
  localparam int GROUP_ON_TIMEOUT = 2000;
  localparam int RUN_CORE_CYCLES = 64;
  localparam int STATE_ON = 7;

  // DESIGN PORTS
  logic                                  core_clk = 1'b0;
  logic                                  ring_clk = 1'b0;
  logic                                  core_rst_n = 1'b0;
  logic                                  ring_rst_n = 1'b0;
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
  logic                                  scan_en = 1'b0;
  logic                                  scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]            scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0]            scan_out;

  cru_top dut (.*);

  // CLOCKS
  initial forever #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // SUPPLY
  always @(pwr_sw_req) begin
    #20;
    pwr_sw_good = pwr_sw_req === 1'b1;
  end

  // CHECKS
  int unsigned errors = 0;
  int unsigned core_checks = 0;
  int unsigned ring_checks = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge core_clk) if (core_rst_n === 1'b0) core_reset_edges++;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_reset_edges++;

  always @(negedge core_clk) begin
    if (core_reset_edges >= CHECK_AFTER_RESET_EDGES) begin
      core_checks++;
      if ($isunknown({req_ready, dec_valid, link_vc_avail, link_tx_allow, link_replay_valid, pwr_sw_req})) begin
        errors++;
        if (errors <= 10)
          $display("XPROP unknown core control output at %0t: req_ready %b dec_valid %b link_tx_allow %b link_replay_valid %b pwr_sw_req %b link_vc_avail %h",
                   $time, req_ready, dec_valid, link_tx_allow, link_replay_valid, pwr_sw_req, link_vc_avail);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_edges >= CHECK_AFTER_RESET_EDGES) begin
      ring_checks++;
      if ($isunknown({ring_cmd_ready, ring_rsp_valid})) begin
        errors++;
        if (errors <= 10)
          $display("XPROP unknown ring control output at %0t: ring_cmd_ready %b ring_rsp_valid %b", $time,
                   ring_cmd_ready, ring_rsp_valid);
      end
    end
  end

  // STIMULUS
  // Data inputs carry known noise with their valids low, so that only the
  // registers' own start values can leave an output unknown.
  always @(negedge core_clk) begin
    for (int k = 0; k < PORTS * CANDIDATES * PORT_BITS; k += 32) req_cand_port[k +: 32] <= $urandom;
    for (int k = 0; k < PORTS * CANDIDATES * HOP_BITS; k += 32) req_cand_hops[k +: 32] <= $urandom;
    for (int k = 0; k < PORTS * CANDIDATES; k += 32) req_cand_valid[k +: 32] <= $urandom;
    for (int k = 0; k < PORTS * VC_BITS; k += 32) begin
      cred_vc[k +: 32] <= $urandom;
      tx_vc[k +: 32] <= $urandom;
    end
    for (int k = 0; k < PORTS * SEQ_BITS; k += 32) ack_seq[k +: 32] <= $urandom;
    tx_replay <= {$urandom, $urandom};
    ack_nak <= {$urandom, $urandom};
  end

  task automatic host_write(bit [3:0] target, bit [7:0] addr, bit [31:0] data);
    int waited = 0;
    @(negedge ring_clk);
    while (ring_cmd_ready !== 1'b1) @(negedge ring_clk);
    ring_cmd_valid = 1'b1;
    ring_cmd_write = 1'b1;
    ring_cmd_target = target;
    ring_cmd_addr = addr;
    ring_cmd_data = data;
    @(negedge ring_clk);
    ring_cmd_valid = 1'b0;
    while (ring_rsp_valid !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rsp_valid !== 1'b1 || ring_rsp_error !== 1'b0) begin
      errors++;
      $display("XPROP write of %02h to target %0d got no good response", addr, target);
    end
  endtask

  task automatic host_read(bit [3:0] target, bit [7:0] addr, output bit [31:0] data);
    int waited = 0;
    @(negedge ring_clk);
    while (ring_cmd_ready !== 1'b1) @(negedge ring_clk);
    ring_cmd_valid = 1'b1;
    ring_cmd_write = 1'b0;
    ring_cmd_target = target;
    ring_cmd_addr = addr;
    @(negedge ring_clk);
    ring_cmd_valid = 1'b0;
    while (ring_rsp_valid !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    data = ring_rsp_data;
  endtask

  // SEQUENCE
  initial begin
    bit [31:0] status;
    int waited;

    // joint reset
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    // group on with a short settle time
    host_write(4'd8, 8'h02, 32'd1);
    host_write(4'd8, 8'h00, 32'd1);
    status = '0;
    waited = 0;
    while (status[3:0] != STATE_ON && waited < GROUP_ON_TIMEOUT / 4) begin
      host_read(4'd8, 8'h01, status);
      waited++;
    end
    if (status[3:0] != STATE_ON) begin
      errors++;
      $display("XPROP switched group not on: PWR_STATUS %08h", status);
    end
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    $display("RUN cru_top: %0d core and %0d ring samples after reset, %0d unknown", core_checks, ring_checks, errors);
    if (errors != 0 || core_checks == 0 || ring_checks == 0) begin
      $display("XPROP FAIL");
      $fatal(1, "unknown control output after reset");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
