// Top register stage on the decisions of all 64 ports, after the clamps.
module decision_register
  import cru_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PORTS-1:0]           valid_in,
  input  logic [PORTS*PORT_BITS-1:0] port_in,
  input  logic [PORTS*CAND_BITS-1:0] cand_in,
  output logic [PORTS-1:0]           valid_out,
  output logic [PORTS*PORT_BITS-1:0] port_out,
  output logic [PORTS*CAND_BITS-1:0] cand_out
);

  // The data is taken every cycle, not only with a valid, so that a clamped
  // tile shows 0 here as it does at its clamps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
      port_out <= '0;
      cand_out <= '0;
    end else begin
      valid_out <= valid_in;
      port_out <= port_in;
      cand_out <= cand_in;
    end
  end

endmodule
