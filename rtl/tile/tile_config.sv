// Tile registers, served one access per handshake with the ring node.
module tile_config
  import cru_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // RING SIDE (held while the request is high)
  input  logic                                            request,
  input  logic                                            command_write,
  input  logic [7:0]                                      command_addr,
  input  logic [31:0]                                     command_data,
  output logic                                            acknowledge,
  output logic [31:0]                                     read_data,
  output logic                                            read_error,

  // SETTINGS
  output logic [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]  limit,
  output logic [TILE_PORTS-1:0]                           port_enable,
  output logic [TILE_PORTS-1:0][7:0]                      depth,
  output logic [TILE_PORTS-1:0][2:0]                      weight,      // copy per port
  output logic [3:0][3:0]                                 hop_bias,
  output logic [5:0][12:0]                                thresholds,

  // PORT STATE
  input  logic [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]  outstanding,
  input  logic [TILE_PORTS-1:0][SEQ_BITS-1:0]             occupancy,
  input  logic [TILE_PORTS-1:0][SEQ_BITS-1:0]             next_seq,
  input  logic [TILE_PORTS-1:0][SEQ_BITS-1:0]             oldest,
  input  logic [TILE_PORTS-1:0][CONG_BITS-1:0]            cong,
  input  logic [TILE_PORTS-1:0]                           underflow,
  input  logic [TILE_PORTS-1:0]                           overrun,
  input  logic [TILE_PORTS-1:0]                           window_error
);

  logic                              request_seen;
  logic                              execute;
  logic                              write_strobe;
  logic                              hit_limit;
  logic                              hit_port_ctrl;
  logic                              hit_weight;
  logic                              hit_bias;
  logic                              hit_thresh;
  logic                              hit_status;
  logic                              hit_outstanding;
  logic [2:0]                        port_index;           // LIMIT and OUTSTANDING
  logic                              half;
  logic [1:0]                        thresh_index;
  logic [2:0]                        outstanding_port;
  logic [TILE_PORTS-1:0][2:0]        sticky;               // window, overrun, underflow
  logic [TILE_PORTS-1:0][2:0]        sticky_clear;
  logic [3:0][COUNT_BITS-1:0]        limit_fields;
  logic [3:0][COUNT_BITS-1:0]        outstanding_fields;
  logic [2:0]                        ctrl_index;           // PORT_CTRL and STATUS
  logic [31:0]                       read_word;
  logic [31:0]                       thresh_word;

  // The ring side resets the request, so the handshake needs no core reset.
  cdc_sync u_sync_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  // HANDSHAKE
  // A core reset holds an acknowledge that is already high and starts no
  // access. An access that landed before the reset is then not carried out
  // again, and its read data stays put while the ring side takes it.
  assign execute = request_seen && !acknowledge && rst_n;
  assign write_strobe = execute && command_write;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen && (acknowledge || rst_n);
  end

  // ADDRESS DECODE
  assign hit_limit = command_addr[7:4] == 4'h0;
  assign hit_port_ctrl = command_addr[7:3] == 5'b00010;
  assign hit_weight = command_addr == 8'h18;
  assign hit_bias = command_addr == 8'h19;
  assign hit_thresh = command_addr == 8'h1A || command_addr == 8'h1B || command_addr == 8'h1C;
  assign hit_status = command_addr[7:3] == 5'b00100;
  assign hit_outstanding = command_addr >= 8'h28 && command_addr <= 8'h37;

  assign outstanding_port = 3'((command_addr - 8'h28) >> 1);
  assign port_index = hit_limit ? command_addr[3:1] : outstanding_port;
  assign half = command_addr[0];
  assign ctrl_index = command_addr[2:0];
  assign thresh_index = 2'(command_addr - 8'h1A);

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= '0;
      port_enable <= '0;
      depth <= '0;
      weight <= '0;
      hop_bias <= '0;
      thresholds <= {6{13'h1FFF}};
    end else if (write_strobe) begin
      if (hit_limit) begin
        for (int k = 0; k < 4; k++) begin
          limit[port_index][{half, 2'(k)}] <= command_data[8*k +: COUNT_BITS];
        end
      end
      if (hit_port_ctrl) begin
        port_enable[ctrl_index] <= command_data[0];
        depth[ctrl_index] <= command_data[15:8];
      end
      if (hit_weight) begin
        weight <= {TILE_PORTS{command_data[2:0]}};
      end
      if (hit_bias) begin
        hop_bias <= command_data[15:0];
      end
      if (hit_thresh) begin
        thresholds[{thresh_index, 1'b0}] <= command_data[12:0];
        thresholds[{thresh_index, 1'b1}] <= command_data[28:16];
      end
    end
  end

  // STICKY STATUS
  // An event in the cycle of a clearing write sets the flag again.
  always_comb begin
    for (int p = 0; p < TILE_PORTS; p++) begin
      sticky_clear[p] = {3{write_strobe && hit_status && ctrl_index == 3'(p)}} & command_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      for (int p = 0; p < TILE_PORTS; p++) begin
        sticky[p] <= (sticky[p] & ~sticky_clear[p]) | {window_error[p], overrun[p], underflow[p]};
      end
    end
  end

  // READ MUX
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      limit_fields[k] = limit[port_index][{half, 2'(k)}];
      outstanding_fields[k] = outstanding[port_index][{half, 2'(k)}];
    end
  end

  always_comb begin
    thresh_word = '0;
    for (int i = 0; i < 3; i++) begin
      thresh_word = thresh_word | ({32{hit_thresh && thresh_index == 2'(i)}} & {3'h0, thresholds[2*i+1], 3'h0, thresholds[2*i]});
    end
  end

  assign read_word =
      ({32{hit_limit}} & {1'b0, limit_fields[3], 1'b0, limit_fields[2], 1'b0, limit_fields[1], 1'b0, limit_fields[0]})
    | ({32{hit_port_ctrl}} & {16'h0, depth[ctrl_index], 7'h0, port_enable[ctrl_index]})
    | ({32{hit_weight}} & {29'h0, weight[0]})
    | ({32{hit_bias}} & {16'h0, hop_bias})
    | thresh_word
    | ({32{hit_status}} & {oldest[ctrl_index], next_seq[ctrl_index], occupancy[ctrl_index], 1'b0, cong[ctrl_index], 1'b0, sticky[ctrl_index]})
    | ({32{hit_outstanding}} & {1'b0, outstanding_fields[3], 1'b0, outstanding_fields[2], 1'b0, outstanding_fields[1], 1'b0, outstanding_fields[0]});

  // RESPONSE HOLD
  // No reset here: the ring side may be sampling these when a core reset arrives,
  // and they change only when the next request is served.
  always_ff @(posedge clk) begin
    if (execute) begin
      read_data <= read_word;
      read_error <= !(hit_limit || hit_port_ctrl || hit_weight || hit_bias || hit_thresh || hit_status || hit_outstanding);
    end
  end

endmodule
