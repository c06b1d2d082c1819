// Master of the register ring, with the host port and the switched group's bypass.
module ring_master
  import cru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // HOST PORT
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic                 cmd_write,
  input  logic [3:0]           cmd_target,
  input  logic [7:0]           cmd_addr,
  input  logic [31:0]          cmd_data,
  output logic                 rsp_valid,
  output logic [31:0]          rsp_data,
  output logic                 rsp_error,

  // RING
  output logic                 ring_out_valid,    // to tile 0
  output logic                 ring_out_first,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic                 tile3_valid,       // ring output of tile 3
  input  logic                 tile3_first,
  input  logic [RING_BITS-1:0] tile3_data,
  output logic                 group_in_valid,    // ring_in_valid of tile 4
  input  logic                 group_valid,       // clamped ring output of tile 7
  input  logic                 group_first,
  input  logic [RING_BITS-1:0] group_data,

  // BYPASS CONTROL
  input  logic                 bypass_request,    // asynchronous
  input  logic                 bypass_force,      // asynchronous
  output logic                 bypass_state,
  output logic                 group_clamp,       // clamp of the group's ring outputs

  // TOP REGISTER ACCESS
  output logic                 access_request,
  output logic                 access_write,
  output logic [7:0]           access_addr,
  output logic [31:0]          access_wdata,
  input  logic                 access_ack,        // asynchronous
  input  logic [31:0]          access_rdata,      // held while access_ack is 1
  input  logic                 access_error
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RING  = 2'd1,
    TOP   = 2'd2,
    DRAIN = 2'd3
  } phase_t;

  localparam logic [3:0] TARGET_TOP = 4'd8;

  // SYNCHRONIZERS
  logic request_bypass;
  logic force_bypass;
  logic access_done;

  // The bypass and its synchronizer have no reset and follow the sequencer,
  // which the joint reset puts into bypass. A ring reset alone then leaves the
  // bypass as the group's power state has it, however soon after a core reset
  // it comes.
  cdc_sync #(
    .WIDTH (2)
  ) u_bypass_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in ({bypass_force, bypass_request}),
    .sync_out ({force_bypass, request_bypass})
  );

  // Reset to 1 so that after a ring reset the next access waits for the
  // acknowledge of an interrupted one to fall.
  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_ack),
    .sync_out (access_done)
  );

  // REGISTERS
  phase_t                 phase_q;
  phase_t                 phase_next;
  logic                   cmd_ready_q;
  logic                   tag_q;
  logic                   cmd_write_q;
  logic [3:0]             cmd_target_q;
  logic [7:0]             cmd_addr_q;
  logic [31:0]            cmd_data_q;
  logic [1:0]             send_count_q;
  logic                   bypass_q;
  logic                   in_front_q;             // command or response still in tiles 0 to 3
  logic                   access_request_q;
  logic                   rsp_valid_q;
  logic [31:0]            rsp_data_q;
  logic                   rsp_error_q;
  logic                   out_valid_q;
  logic                   out_first_q;
  logic [RING_BITS-1:0]   out_data_q;
  logic [1:0]             rx_count_q;
  logic [RING_BITS-1:0]   rx_header_q;
  logic [RING_BITS-1:0]   rx_high_q;

  // COMMAND DECODE
  logic accept;
  logic bypassed;
  logic target_error;
  logic target_top;
  logic forced_abort;
  logic top_done;

  assign accept = cmd_valid & cmd_ready_q;
  assign bypassed = bypass_q | force_bypass;
  assign target_top = cmd_target == TARGET_TOP;
  assign target_error = (cmd_target[3] & (cmd_target[2:0] != 3'd0)) | (~cmd_target[3] & cmd_target[2] & bypassed);
  assign forced_abort = (phase_q == RING) & force_bypass & ~bypass_q;
  assign top_done = access_request_q & access_done;

  // RING RECEIVE
  logic                 rx_valid;
  logic                 rx_first;
  logic [RING_BITS-1:0] rx_data;
  logic                 bypass_next;
  logic                 packet_done;
  logic                 packet_match;
  logic                 packet_error;

  assign rx_valid = bypass_q ? tile3_valid : group_valid;
  assign rx_first = bypass_q ? tile3_first : group_first;
  assign rx_data = bypass_q ? tile3_data : group_data;

  always_comb begin
    bypass_next = bypass_q;
    if (force_bypass) begin
      bypass_next = 1'b1;
    end else if ((phase_q == IDLE) & ~accept) begin
      bypass_next = request_bypass;
    end
  end

  // The group's ring clamps take a copy of the bypass register, which the
  // layout keeps beside them rather than beside the receive logic.
  logic group_clamp_q;

  always_ff @(posedge clk) begin
    bypass_q <= bypass_next;
    group_clamp_q <= bypass_next;
  end

  // STALE PACKET IN TILES 0 TO 3
  // A command to tiles 0 to 3 cut short by a forced bypass is still served
  // there, and the ring has no backpressure. The next command waits until its
  // response has passed tile 3, or it would meet a busy node.
  logic response_passed;

  assign response_passed = tile3_valid & tile3_first & (tile3_data[15:14] != KIND_COMMAND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_front_q <= 1'b0;
    end else if (accept) begin
      in_front_q <= ~target_top & ~target_error & ~cmd_target[2];
    end else if (response_passed) begin
      in_front_q <= 1'b0;
    end
  end

  // A switch of the bypass drops a partial packet, since its source changes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_count_q <= 2'd0;
    end else if (bypass_next != bypass_q) begin
      rx_count_q <= 2'd0;
    end else if (rx_valid & rx_first) begin
      rx_count_q <= 2'd1;
    end else if (rx_valid & (rx_count_q == 2'd1)) begin
      rx_count_q <= 2'd2;
    end else begin
      rx_count_q <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid & rx_first) begin
      rx_header_q <= rx_data;
    end
    if (rx_valid & (rx_count_q == 2'd1)) begin
      rx_high_q <= rx_data;
    end
  end

  // A packet that does not carry the outstanding command's write bit, tag,
  // target and address is an old one that outlived a forced bypass, and is dropped.
  assign packet_done = rx_valid & ~rx_first & (rx_count_q == 2'd2);
  assign packet_error = rx_header_q[15:14] == KIND_ERROR;
  assign packet_match = packet_done
                      & ((rx_header_q[15:14] == KIND_RESPONSE) | packet_error)
                      & (rx_header_q[13] == cmd_write_q)
                      & (rx_header_q[12] == tag_q)
                      & (rx_header_q[11:8] == cmd_target_q)
                      & (rx_header_q[7:0] == cmd_addr_q);

  // COMMAND PHASE
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE: begin
        if (accept & target_top) begin
          phase_next = TOP;
        end else if (accept & ~target_error) begin
          phase_next = RING;
        end
      end
      RING: begin
        if (forced_abort & in_front_q & ~response_passed) begin
          phase_next = DRAIN;
        end else if (forced_abort | packet_match) begin
          phase_next = IDLE;
        end
      end
      DRAIN: begin
        if (response_passed) begin
          phase_next = IDLE;
        end
      end
      default: begin
        if (top_done) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      cmd_ready_q <= 1'b0;
      tag_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      cmd_ready_q <= (phase_q == IDLE) & (phase_next == IDLE) & ~accept;
      if (accept) begin
        tag_q <= ~tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_write_q <= cmd_write;
      cmd_target_q <= cmd_target;
      cmd_addr_q <= cmd_addr;
      cmd_data_q <= cmd_data;
    end
  end

  // RING SEND
  // A forced bypass never cuts a packet short on its way to tile 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_data_q <= '0;
      send_count_q <= 2'd0;
    end else if (accept & ~target_top & ~target_error) begin
      out_valid_q <= 1'b1;
      out_first_q <= 1'b1;
      out_data_q <= {KIND_COMMAND, cmd_write, ~tag_q, cmd_target, cmd_addr};
      send_count_q <= 2'd2;
    end else if (send_count_q == 2'd2) begin
      out_first_q <= 1'b0;
      out_data_q <= cmd_data_q[31:16];
      send_count_q <= 2'd1;
    end else if (send_count_q == 2'd1) begin
      out_data_q <= cmd_data_q[15:0];
      send_count_q <= 2'd0;
    end else begin
      out_valid_q <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_first = out_first_q;
  assign ring_out_data = out_data_q;
  assign group_in_valid = tile3_valid & ~bypass_q;

  // TOP REGISTER HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_request_q <= 1'b0;
    end else if (top_done) begin
      access_request_q <= 1'b0;
    end else if ((phase_q == TOP) & ~access_done) begin
      access_request_q <= 1'b1;
    end
  end

  assign access_request = access_request_q;
  assign access_write = cmd_write_q;
  assign access_addr = cmd_addr_q;
  assign access_wdata = cmd_data_q;

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q <= 32'd0;
      rsp_error_q <= 1'b0;
    end else if ((accept & target_error) | forced_abort) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q <= 32'd0;
      rsp_error_q <= 1'b1;
    end else if ((phase_q == RING) & packet_match) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q <= packet_error ? 32'd0 : {rx_high_q, rx_data};
      rsp_error_q <= packet_error;
    end else if (top_done) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q <= access_rdata;
      rsp_error_q <= access_error;
    end else begin
      rsp_valid_q <= 1'b0;
    end
  end

  assign cmd_ready = cmd_ready_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;
  assign rsp_error = rsp_error_q;
  assign bypass_state = bypass_q;
  assign group_clamp = group_clamp_q;

endmodule
