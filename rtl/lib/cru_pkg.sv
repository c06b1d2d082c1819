// Sizes shared by the tile and the top.
package cru_pkg;

  localparam int CANDIDATES = 6;        // candidates per route request, set from the first synthesis
  localparam int TILES = 8;
  localparam int TILE_PORTS = 8;
  localparam int PORTS = TILES * TILE_PORTS;
  localparam int VCS = 8;

  localparam int PORT_BITS = 6;
  localparam int VC_BITS = 3;
  localparam int HOP_BITS = 2;
  localparam int CONG_BITS = 3;
  localparam int SEQ_BITS = 8;
  localparam int COUNT_BITS = 7;        // outstanding flits per VC
  localparam int CAND_BITS = 3;

  localparam logic [CONG_BITS-1:0] CONG_UNAVAILABLE = 3'd7;
  localparam logic [CAND_BITS-1:0] NO_ROUTE = 3'd7;

  localparam int RING_BITS = 16;
  localparam int SCAN_CHAINS = 3;       // per tile: two core, one ring
  localparam int TOP_SCAN_CHAINS = 18;  // always-on 0 to 8, switched 9 to 17

  // RING PACKET HEADER
  localparam logic [1:0] KIND_COMMAND = 2'b00;
  localparam logic [1:0] KIND_RESPONSE = 2'b01;
  localparam logic [1:0] KIND_ERROR = 2'b10;

endpackage
