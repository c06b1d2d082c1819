// Reference model of a port-group tile, edge by edge on core_clk and ring_clk.
package cru_model_pkg;
  import cru_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ADDR_LIMIT = 8'h00;
  localparam logic [7:0] ADDR_PORT_CTRL = 8'h10;
  localparam logic [7:0] ADDR_QUANT_WEIGHT = 8'h18;
  localparam logic [7:0] ADDR_HOP_BIAS = 8'h19;
  localparam logic [7:0] ADDR_THRESH = 8'h1A;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_OUTSTANDING = 8'h28;

  localparam int THRESHOLDS = 6;
  localparam int MAX_DEPTH = 128;
  localparam int SCORE_BITS = 13;
  localparam int COUNT_MAX = (1 << COUNT_BITS) - 1;
  localparam int MAX_STATES = 400;          // live landing candidates per tile

  // Loop bounds held in variables keep the simulator from unrolling the
  // model's loops, which made its build several times longer.
  int port_total = TILE_PORTS;
  int vc_total = VCS;
  int candidate_total = CANDIDATES;

  localparam int FLAG_UNDERFLOW = 0;
  localparam int FLAG_OVERRUN = 1;
  localparam int FLAG_ACK_WINDOW = 2;

  // PORT VECTORS OF ONE TILE
  typedef struct packed {
    logic                                       rst_n;
    logic [TILE_PORTS-1:0]                      req_valid;
    logic [TILE_PORTS*CANDIDATES-1:0]           req_cand_valid;
    logic [TILE_PORTS*CANDIDATES*PORT_BITS-1:0] req_cand_port;
    logic [TILE_PORTS*CANDIDATES*HOP_BITS-1:0]  req_cand_hops;
    logic [TILE_PORTS-1:0]                      cred_valid;
    logic [TILE_PORTS*VC_BITS-1:0]              cred_vc;
    logic [TILE_PORTS-1:0]                      tx_valid;
    logic [TILE_PORTS*VC_BITS-1:0]              tx_vc;
    logic [TILE_PORTS-1:0]                      tx_replay;
    logic [TILE_PORTS-1:0]                      ack_valid;
    logic [TILE_PORTS-1:0]                      ack_nak;
    logic [TILE_PORTS*SEQ_BITS-1:0]             ack_seq;
    logic [PORTS*CONG_BITS-1:0]                 cong_in;
  } tile_in_t;

  typedef struct packed {
    logic [TILE_PORTS-1:0]           req_ready;
    logic [TILE_PORTS-1:0]           dec_valid;
    logic [TILE_PORTS*PORT_BITS-1:0] dec_port;
    logic [TILE_PORTS*CAND_BITS-1:0] dec_cand;
    logic [TILE_PORTS*VCS-1:0]       link_vc_avail;
    logic [TILE_PORTS-1:0]           link_tx_allow;
    logic [TILE_PORTS-1:0]           link_replay_valid;
    logic [TILE_PORTS*SEQ_BITS-1:0]  link_replay_seq;
    logic [TILE_PORTS*CONG_BITS-1:0] cong_out;
  } tile_out_t;

  // CORE STATE OF ONE TILE
  typedef struct packed {
    bit [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]           limit;
    bit [TILE_PORTS-1:0]                                    enable;
    bit [TILE_PORTS-1:0][7:0]                               depth;
    bit [2:0]                                               weight;
    bit [3:0][3:0]                                          hop_bias;
    bit [THRESHOLDS-1:0][SCORE_BITS-1:0]                    thresh;
    bit [TILE_PORTS-1:0][2:0]                               sticky;
    bit [TILE_PORTS-1:0][2:0]                               raised;       // flags set at the last edge

    bit [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]           count;
    bit [TILE_PORTS-1:0][VCS-1:0]                           avail;
    bit [TILE_PORTS-1:0][VCS-1:0]                           avail_before; // one edge earlier
    bit [TILE_PORTS-1:0][SEQ_BITS-1:0]                      next_seq;
    bit [TILE_PORTS-1:0][SEQ_BITS-1:0]                      oldest;
    bit [TILE_PORTS-1:0]                                    tx_allow;
    bit [TILE_PORTS-1:0]                                    replay_valid;
    bit [TILE_PORTS-1:0][SEQ_BITS-1:0]                      replay_seq;

    bit [TILE_PORTS-1:0]                                    stage_live;
    bit [TILE_PORTS-1:0][SCORE_BITS-1:0]                    stage_score;
    bit [TILE_PORTS-1:0][CONG_BITS-1:0]                     cong;

    bit [PORTS-1:0][CONG_BITS-1:0]                          cong_table;
    bit                                                     ready;
    bit [TILE_PORTS-1:0]                                    req_valid;
    bit [TILE_PORTS-1:0][CANDIDATES-1:0]                    req_cand_valid;
    bit [TILE_PORTS-1:0][CANDIDATES-1:0][PORT_BITS-1:0]     req_cand_port;
    bit [TILE_PORTS-1:0][CANDIDATES-1:0][HOP_BITS-1:0]      req_cand_hops;
    bit [TILE_PORTS-1:0]                                    s1_valid;
    bit [TILE_PORTS-1:0][CANDIDATES-1:0]                    s1_cand_valid;
    bit [TILE_PORTS-1:0][CANDIDATES-1:0][PORT_BITS-1:0]     s1_cand_port;
    bit [TILE_PORTS-1:0][CANDIDATES-1:0][HOP_BITS-1:0]      s1_cand_hops;
    bit [TILE_PORTS-1:0][CANDIDATES-1:0][CONG_BITS-1:0]     s1_cand_cong;
    bit [TILE_PORTS-1:0]                                    dec_valid;
    bit [TILE_PORTS-1:0][PORT_BITS-1:0]                     dec_port;
    bit [TILE_PORTS-1:0][CAND_BITS-1:0]                     dec_cand;
  } tile_state_t;

  // RESET VALUES
  function automatic tile_state_t reset_state();
    tile_state_t s;
    s = '0;
    for (int i = 0; i < THRESHOLDS; i++) s.thresh[i] = '1;
    for (int p = 0; p < TILE_PORTS; p++) s.cong[p] = CONG_UNAVAILABLE;
    for (int q = 0; q < PORTS; q++) s.cong_table[q] = CONG_UNAVAILABLE;
    return s;
  endfunction

  function automatic int effective_depth(bit [7:0] depth);
    return (depth > MAX_DEPTH) ? MAX_DEPTH : int'(depth);
  endfunction

  function automatic int deficit(const ref tile_state_t s, input int p);
    int sum = 0;
    for (int v = 0; v < vc_total; v++) sum += int'(s.count[p][v]);
    return sum;
  endfunction

  function automatic bit [CONG_BITS-1:0] level(bit [SCORE_BITS-1:0] score,
                                               bit [THRESHOLDS-1:0][SCORE_BITS-1:0] thresh);
    int n = 0;
    for (int i = 0; i < THRESHOLDS; i++) if (score >= thresh[i]) n++;
    return CONG_BITS'(n);
  endfunction

  // ONE CORE EDGE
  // Later pipeline stages are computed first so that each stage reads the
  // value its source register held before the edge.
  function automatic void step_state(ref tile_state_t s, input tile_in_t in);
    tile_state_t n;
    if (in.rst_n !== 1'b1) begin
      s = reset_state();
      return;
    end
    n = s;
    n.raised = '0;

    // DECISION
    for (int p = 0; p < port_total; p++) begin
      int best;
      int best_cost;
      best = -1;
      best_cost = 0;
      n.dec_valid[p] = s.s1_valid[p];
      if (s.s1_valid[p]) begin
        for (int c = 0; c < candidate_total; c++) begin
          int cost;
          if (!s.s1_cand_valid[p][c] || s.s1_cand_cong[p][c] == CONG_UNAVAILABLE) continue;
          cost = int'(s.s1_cand_cong[p][c]) + int'(s.hop_bias[s.s1_cand_hops[p][c]]);
          if (best < 0 || cost < best_cost) begin
            best = c;
            best_cost = cost;
          end
        end
        n.dec_cand[p] = (best < 0) ? NO_ROUTE : CAND_BITS'(best);
        n.dec_port[p] = (best < 0) ? '0 : s.s1_cand_port[p][best];
      end
    end

    // TABLE READ
    n.s1_valid = s.req_valid;
    n.s1_cand_valid = s.req_cand_valid;
    n.s1_cand_port = s.req_cand_port;
    n.s1_cand_hops = s.req_cand_hops;
    for (int p = 0; p < port_total; p++)
      for (int c = 0; c < candidate_total; c++)
        n.s1_cand_cong[p][c] = s.cong_table[s.req_cand_port[p][c]];

    // REQUEST ACCEPT
    n.req_valid = in.req_valid & {TILE_PORTS{s.ready}};
    n.req_cand_valid = in.req_cand_valid;
    n.req_cand_port = in.req_cand_port;
    n.req_cand_hops = in.req_cand_hops;
    n.cong_table = in.cong_in;
    n.ready = 1'b1;

    // QUANTIZER
    for (int p = 0; p < port_total; p++) begin
      int score;
      n.cong[p] = s.stage_live[p] ? level(s.stage_score[p], s.thresh) : CONG_UNAVAILABLE;
      score = int'(s.weight) * deficit(s, p) + int'(SEQ_BITS'(s.next_seq[p] - s.oldest[p]));
      n.stage_live[p] = s.enable[p] && s.sticky[p] == '0;
      n.stage_score[p] = SCORE_BITS'(score);
    end

    // CREDIT COUNTERS
    for (int p = 0; p < port_total; p++) begin
      n.avail_before[p] = s.avail[p];
      if (!s.enable[p]) begin
        n.count[p] = '0;
        n.avail[p] = '0;
        continue;
      end
      for (int v = 0; v < vc_total; v++) begin
        bit launch;
        bit give_back;
        int c;
        launch = in.tx_valid[p] && (in.tx_vc[p*VC_BITS +: VC_BITS] == VC_BITS'(v));
        give_back = in.cred_valid[p] && (in.cred_vc[p*VC_BITS +: VC_BITS] == VC_BITS'(v));
        c = int'(s.count[p][v]);
        if (launch && !s.avail_before[p][v]) n.raised[p][FLAG_OVERRUN] = 1'b1;
        if (give_back && c == 0) begin
          n.raised[p][FLAG_UNDERFLOW] = 1'b1;
          give_back = 1'b0;
        end
        if (launch && c == COUNT_MAX) begin
          n.raised[p][FLAG_OVERRUN] = 1'b1;
          launch = 1'b0;
          give_back = 1'b0;
        end
        c = c + int'(launch) - int'(give_back);
        n.count[p][v] = COUNT_BITS'(c);
        n.avail[p][v] = (int'(s.limit[p][v]) - c - int'(s.avail[p][v])) > 0;
      end
    end

    // RETRY TRACKER
    for (int p = 0; p < port_total; p++) begin
      n.replay_valid[p] = 1'b0;
      if (!s.enable[p]) begin
        n.next_seq[p] = '0;
        n.oldest[p] = '0;
      end else begin
        bit [SEQ_BITS-1:0] occupancy;
        bit [SEQ_BITS-1:0] seq;
        bit [SEQ_BITS-1:0] distance;
        occupancy = s.next_seq[p] - s.oldest[p];
        seq = in.ack_seq[p*SEQ_BITS +: SEQ_BITS];
        distance = seq - s.oldest[p];
        if (in.ack_valid[p]) begin
          if (!in.ack_nak[p] && distance <= occupancy) begin
            n.oldest[p] = seq;
          end else if (in.ack_nak[p] && distance <= occupancy) begin
            n.oldest[p] = seq;
            n.replay_valid[p] = 1'b1;
            n.replay_seq[p] = seq;
          end else begin
            n.raised[p][FLAG_ACK_WINDOW] = 1'b1;
          end
        end
        if (in.tx_valid[p] && !in.tx_replay[p]) n.next_seq[p] = s.next_seq[p] + 1'b1;
      end
      // the enable governs every link output, so a disabled port allows no launch
      n.tx_allow[p] = s.enable[p] && (int'(SEQ_BITS'(n.next_seq[p] - n.oldest[p])) + int'(s.tx_allow[p]))
                                      < effective_depth(s.depth[p]);
    end

    n.sticky = s.sticky | n.raised;
    s = n;
  endfunction

  // OUTPUTS
  function automatic tile_out_t state_outputs(const ref tile_state_t s);
    tile_out_t o;
    o.req_ready = {TILE_PORTS{s.ready}};
    o.dec_valid = s.dec_valid;
    o.dec_port = s.dec_port;
    o.dec_cand = s.dec_cand;
    o.link_vc_avail = s.avail;
    o.link_tx_allow = s.tx_allow;
    o.link_replay_valid = s.replay_valid;
    o.link_replay_seq = s.replay_seq;
    o.cong_out = s.cong;
    return o;
  endfunction

  // Decision and replay fields hold their last value while their valid is low.
  function automatic string compare_outputs(tile_out_t expected, tile_out_t observed);
    string text = "";
    if (observed.req_ready !== expected.req_ready)
      text = {text, $sformatf(" req_ready=%h/%h", observed.req_ready, expected.req_ready)};
    if (observed.link_vc_avail !== expected.link_vc_avail)
      text = {text, $sformatf(" link_vc_avail=%h/%h", observed.link_vc_avail, expected.link_vc_avail)};
    if (observed.link_tx_allow !== expected.link_tx_allow)
      text = {text, $sformatf(" link_tx_allow=%h/%h", observed.link_tx_allow, expected.link_tx_allow)};
    if (observed.link_replay_valid !== expected.link_replay_valid)
      text = {text, $sformatf(" link_replay_valid=%h/%h", observed.link_replay_valid, expected.link_replay_valid)};
    if (observed.cong_out !== expected.cong_out)
      text = {text, $sformatf(" cong_out=%o/%o", observed.cong_out, expected.cong_out)};
    if (observed.dec_valid !== expected.dec_valid)
      text = {text, $sformatf(" dec_valid=%h/%h", observed.dec_valid, expected.dec_valid)};
    for (int p = 0; p < port_total; p++) begin
      if (observed.dec_cand[p*CAND_BITS +: CAND_BITS] !== expected.dec_cand[p*CAND_BITS +: CAND_BITS])
        text = {text, $sformatf(" dec_cand[%0d]=%0d/%0d", p, observed.dec_cand[p*CAND_BITS +: CAND_BITS],
                                expected.dec_cand[p*CAND_BITS +: CAND_BITS])};
      if (observed.dec_port[p*PORT_BITS +: PORT_BITS] !== expected.dec_port[p*PORT_BITS +: PORT_BITS])
        text = {text, $sformatf(" dec_port[%0d]=%0d/%0d", p, observed.dec_port[p*PORT_BITS +: PORT_BITS],
                                expected.dec_port[p*PORT_BITS +: PORT_BITS])};
      if (observed.link_replay_seq[p*SEQ_BITS +: SEQ_BITS] !== expected.link_replay_seq[p*SEQ_BITS +: SEQ_BITS])
        text = {text, $sformatf(" link_replay_seq[%0d]=%0d/%0d", p, observed.link_replay_seq[p*SEQ_BITS +: SEQ_BITS],
                                expected.link_replay_seq[p*SEQ_BITS +: SEQ_BITS])};
    end
    return text;
  endfunction

  // REGISTERS
  function automatic bit address_mapped(bit [7:0] addr);
    return addr < 8'h1D || (addr >= ADDR_STATUS && addr < ADDR_OUTSTANDING + 8'd16);
  endfunction

  function automatic bit [31:0] read_register(const ref tile_state_t s, input bit [7:0] addr);
    bit [31:0] data = '0;
    int p;
    int h;
    if (addr < ADDR_PORT_CTRL || (addr >= ADDR_OUTSTANDING && addr < ADDR_OUTSTANDING + 8'd16)) begin
      bit [7:0] offset = (addr < ADDR_PORT_CTRL) ? addr : addr - ADDR_OUTSTANDING;
      p = int'(offset[3:1]);
      h = int'(offset[0]);
      for (int j = 0; j < 4; j++)
        data[8*j +: COUNT_BITS] = (addr < ADDR_PORT_CTRL) ? s.limit[p][4*h+j] : s.count[p][4*h+j];
    end else if (addr < ADDR_QUANT_WEIGHT) begin
      p = int'(addr[2:0]);
      data[0] = s.enable[p];
      data[15:8] = s.depth[p];
    end else if (addr == ADDR_QUANT_WEIGHT) begin
      data[2:0] = s.weight;
    end else if (addr == ADDR_HOP_BIAS) begin
      data[15:0] = s.hop_bias;
    end else if (addr < 8'h1D) begin
      h = int'(addr - ADDR_THRESH);
      data[12:0] = s.thresh[2*h];
      data[28:16] = s.thresh[2*h+1];
    end else if (addr >= ADDR_STATUS && addr < ADDR_OUTSTANDING) begin
      p = int'(addr[2:0]);
      data[2:0] = s.sticky[p];
      data[6:4] = s.cong[p];
      data[15:8] = s.next_seq[p] - s.oldest[p];
      data[23:16] = s.next_seq[p];
      data[31:24] = s.oldest[p];
    end
    return data;
  endfunction

  // A flag raised at the edge that a clearing write lands stays set.
  function automatic void write_register(ref tile_state_t s, input bit [7:0] addr, input bit [31:0] data);
    int p;
    int h;
    if (addr < ADDR_PORT_CTRL) begin
      p = int'(addr[3:1]);
      h = int'(addr[0]);
      for (int j = 0; j < 4; j++) s.limit[p][4*h+j] = data[8*j +: COUNT_BITS];
    end else if (addr < ADDR_QUANT_WEIGHT) begin
      p = int'(addr[2:0]);
      s.enable[p] = data[0];
      s.depth[p] = data[15:8];
    end else if (addr == ADDR_QUANT_WEIGHT) begin
      s.weight = data[2:0];
    end else if (addr == ADDR_HOP_BIAS) begin
      s.hop_bias = data[15:0];
    end else if (addr < 8'h1D) begin
      h = int'(addr - ADDR_THRESH);
      s.thresh[2*h] = data[12:0];
      s.thresh[2*h+1] = data[28:16];
    end else if (addr >= ADDR_STATUS && addr < ADDR_OUTSTANDING) begin
      p = int'(addr[2:0]);
      s.sticky[p] = (s.sticky[p] & ~data[2:0]) | s.raised[p];
    end
  endfunction

  // CORE SIDE OF ONE TILE
  // The bench gives the time of the ring edge at which the node raises its
  // request. The access then reaches the core registers at exactly the third
  // core edge after it (two synchronizer stages and the register write), or
  // at the first edge after that outside a core reset. A core edge in the
  // same time step as the request edge may or may not sample it, so both
  // landings stay candidates then. An access without that time, such as one
  // that a forced bypass may cut short, may land at any edge until its
  // response, unless the model is built for exact landings only. The model
  // keeps one state for every landing edge that the outputs have not yet
  // ruled out.
  localparam real TIE_NS = 0.0005;

  class cru_tile_model;
    int unsigned tile_id;
    tile_state_t states[$];
    bit applied[$];

    bit access_open;
    bit access_write;
    bit access_data_known;
    bit access_optional;
    bit [7:0] access_addr;
    bit [31:0] access_data;
    bit read_values[bit [31:0]];

    bit exact_only;                     // an access lands only at its request's edge
    bit request_raised;
    real request_ns;
    int unsigned edges_after;           // core edges after the request edge
    bit edge_tied;                      // a core edge in the request's time step
    bit read_taken;

    function new(int unsigned tile_id = 0, bit exact_only = 1'b0);
      this.tile_id = tile_id;
      this.exact_only = exact_only;
      states.push_back(reset_state());
      applied.push_back(1'b0);
    endfunction

    function tile_state_t state();
      return states[0];
    endfunction

    function tile_out_t outputs();
      tile_state_t s = states[0];
      return state_outputs(s);
    endfunction

    function int unsigned candidates();
      return states.size();
    endfunction

    // EDGE
    // edge_ns is the time of the core edge.
    function void step(tile_in_t in, real edge_ns);
      int unsigned count = states.size();
      bit may_land;
      bit must_land;

      // landing edge
      if (access_open && request_raised) begin
        if (edge_ns > request_ns + TIE_NS) edges_after++;
        else if (edge_ns > request_ns - TIE_NS) edge_tied = 1'b1;
      end
      if (request_raised) begin
        may_land = access_open && in.rst_n === 1'b1 && edges_after + int'(edge_tied) >= 3;
        must_land = may_land && edges_after >= 3;
      end else begin
        may_land = access_open && !exact_only && access_write && access_data_known && in.rst_n === 1'b1;
        must_land = 1'b0;
      end

      // a read takes the registers as they stand before its landing edge
      if (request_raised && may_land && !access_write && !read_taken) begin
        collect_read();
        read_taken = must_land;
      end

      for (int k = 0; k < count; k++) begin
        tile_state_t s = states[k];
        step_state(s, in);
        states[k] = s;
      end

      if (may_land && access_write && access_data_known && address_mapped(access_addr)) begin
        for (int k = 0; k < count; k++) begin
          tile_state_t s = states[k];
          if (applied[k]) continue;
          write_register(s, access_addr, access_data);
          add_state(s, 1'b1);
        end
        if (must_land) drop_unapplied();
      end
      if (!request_raised && !exact_only) collect_read();
    endfunction

    function void drop_unapplied();
      tile_state_t kept[$];
      foreach (states[k]) if (applied[k]) kept.push_back(states[k]);
      states = kept;
      applied.delete();
      foreach (states[k]) applied.push_back(1'b1);
    endfunction

    // The node raises the open access's request at the ring edge at time at_ns.
    function void raise_request(real at_ns);
      request_raised = 1'b1;
      request_ns = at_ns;
      edges_after = 0;
      edge_tied = 1'b0;
      read_values.delete();
    endfunction

    function void add_state(tile_state_t s, bit is_applied);
      foreach (states[k]) if (applied[k] == is_applied && states[k] == s) return;
      if (states.size() >= MAX_STATES) begin
        $error("cru_tile_model %0d: more than %0d landing candidates", tile_id, MAX_STATES);
        return;
      end
      states.push_back(s);
      applied.push_back(is_applied);
    endfunction

    function void collect_read();
      if (!access_open || access_write || !address_mapped(access_addr)) return;
      foreach (states[k]) begin
        tile_state_t s = states[k];
        read_values[read_register(s, access_addr)] = 1'b1;
      end
    endfunction

    // CHECK
    // Keeps the states whose outputs match. Returns an empty string, or the
    // differences (observed/expected) against the first state.
    function string check(tile_out_t observed);
      tile_state_t kept[$];
      bit kept_applied[$];
      string text;
      foreach (states[k]) begin
        tile_state_t s = states[k];
        if (compare_outputs(state_outputs(s), observed) == "") begin
          kept.push_back(s);
          kept_applied.push_back(applied[k]);
        end
      end
      if (kept.size() == 0) begin
        tile_state_t s = states[0];
        text = compare_outputs(state_outputs(s), observed);
        if (states.size() > 1) text = {text, $sformatf(" (%0d landing candidates)", states.size())};
        return text;
      end
      states = kept;
      applied = kept_applied;
      return "";
    endfunction

    // RING ACCESSES
    function void open_access(bit write, bit [7:0] addr);
      if (access_open) finish_access(1'b1);
      access_open = 1'b1;
      access_write = write;
      access_addr = addr;
      access_data = '0;
      access_data_known = 1'b0;
      access_optional = 1'b0;
      request_raised = 1'b0;
      read_taken = 1'b0;
      read_values.delete();
      if (!exact_only) collect_read();
    endfunction

    function void set_access_data(bit [31:0] data);
      access_data = data;
      access_data_known = 1'b1;
    endfunction

    // A ring reset drops the command. A request raised before the reset edge
    // (at time reset_ns, or -1 when not known) still lands at its own edge.
    // Without a request time, a write that has its data may still have
    // reached the core side, and it stays open until the next access.
    function void abandon_access(real reset_ns = -1.0);
      if (!access_open) return;
      if (request_raised) begin
        if (reset_ns >= 0.0 && reset_ns < request_ns + TIE_NS) access_open = 1'b0;
      end else if (exact_only) begin
        access_open = 1'b0;
      end else if (access_write && access_data_known) begin
        access_optional = 1'b1;
      end else begin
        access_open = 1'b0;
      end
    endfunction

    function void finish_access(bit keep_unapplied);
      tile_state_t kept[$];
      foreach (states[k]) begin
        bit duplicate = 1'b0;
        if (!keep_unapplied && !applied[k]) continue;
        foreach (kept[j]) if (kept[j] == states[k]) duplicate = 1'b1;
        if (!duplicate) kept.push_back(states[k]);
      end
      states = kept;
      applied.delete();
      foreach (states[k]) applied.push_back(1'b0);
      access_open = 1'b0;
    endfunction

    // Checks a response and settles the access. Returns "" when it is right.
    function string close_access(bit error, bit [31:0] data);
      string text = "";
      bit mapped;
      if (!access_open) return "response without an open access";
      mapped = address_mapped(access_addr);
      if (error !== !mapped)
        text = $sformatf("address %02h error=%0b expected %0b", access_addr, error, !mapped);
      else if (!mapped && data !== '0)
        text = $sformatf("address %02h error response data %08h expected 0", access_addr, data);
      else if (mapped && access_write && data !== access_data)
        text = $sformatf("address %02h write response data %08h expected %08h", access_addr, data, access_data);
      else if (mapped && !access_write && !read_values.exists(data))
        text = $sformatf("address %02h read %08h, not a value the register held during the access%s",
                         access_addr, data, read_set_text());
      if (mapped && access_write && !access_optional) begin
        bit landed = 1'b0;
        foreach (applied[k]) landed |= applied[k];
        if (!landed) begin
          text = {text, $sformatf(" write to %02h cannot have landed", access_addr)};
          finish_access(1'b1);
          return text;
        end
      end
      finish_access(!(mapped && access_write && !access_optional));
      return text;
    endfunction

    function string read_set_text();
      string text = " (";
      int shown = 0;
      foreach (read_values[value]) begin
        if (shown == 4) begin
          text = {text, " ..."};
          break;
        end
        text = {text, $sformatf(" %08h", value)};
        shown++;
      end
      return {text, " )"};
    endfunction
  endclass

  // RING NODE OF ONE TILE
  // Forwarding is exact to the ring_clk edge. The response to a held command
  // comes after a handshake of free length, so only its form and content are
  // checked.
  class cru_ring_node_model;
    bit [2:0] tile_id;
    cru_tile_model core;

    bit synced;
    bit in_packet;
    bit hold_packet;
    int unsigned beat;
    bit expect_valid;
    bit expect_first;
    bit [RING_BITS-1:0] expect_data;

    bit held;
    bit held_complete;
    bit [RING_BITS-1:0] held_header;
    bit [31:0] held_data;

    int unsigned response_beat;
    bit [RING_BITS-1:0] response_header;
    bit [31:0] response_data;

    int unsigned responses;
    int unsigned forwarded;
    bit last_error;
    bit [31:0] last_data;

    function new(bit [2:0] tile_id, cru_tile_model core);
      this.tile_id = tile_id;
      this.core = core;
    endfunction

    // edge_ns is the time of the ring edge that takes these inputs.
    function void step(bit rst_n, bit in_valid, bit in_first, bit [RING_BITS-1:0] in_data, real edge_ns);
      expect_valid = 1'b0;
      expect_first = 1'b0;
      if (!rst_n) begin
        if (held) core.abandon_access(edge_ns);
        synced = 1'b0;
        in_packet = 1'b0;
        held = 1'b0;
        held_complete = 1'b0;
        response_beat = 0;
        return;
      end
      if (!in_valid) return;
      if (in_first) begin
        synced = 1'b1;
        in_packet = 1'b1;
        beat = 1;
        hold_packet = in_data[15:14] == KIND_COMMAND && in_data[11:8] == {1'b0, tile_id};
        if (hold_packet) begin
          held = 1'b1;
          held_complete = 1'b0;
          held_header = in_data;
          held_data = '0;
          core.open_access(in_data[13], in_data[7:0]);
        end else begin
          forward(in_first, in_data);
        end
      end else if (synced && in_packet) begin
        if (hold_packet) begin
          if (beat == 1) held_data[31:16] = in_data;
          else held_data[15:0] = in_data;
          if (beat == 2) begin
            held_complete = 1'b1;
            core.set_access_data(held_data);
            core.raise_request(edge_ns);
          end
        end else begin
          forward(in_first, in_data);
        end
        beat++;
        if (beat == 3) in_packet = 1'b0;
      end
    endfunction

    function void forward(bit first, bit [RING_BITS-1:0] data);
      expect_valid = 1'b1;
      expect_first = first;
      expect_data = data;
      forwarded++;
    endfunction

    // Checks the ring output registered at the last edge. Returns "" when right.
    function string check(logic out_valid, logic out_first, logic [RING_BITS-1:0] out_data);
      string text = "";
      if (expect_valid) begin
        if (out_valid !== 1'b1 || out_first !== expect_first || out_data !== expect_data)
          text = $sformatf("ring_out %b/%b/%04h expected forwarded %b/%b/%04h", out_valid, out_first, out_data,
                           1'b1, expect_first, expect_data);
        return text;
      end
      if (out_valid === 1'b0) begin
        if (response_beat != 0) begin
          response_beat = 0;
          return "response beats not on consecutive cycles";
        end
        return "";
      end
      if (out_valid !== 1'b1) return "ring_out_valid unknown";
      if (response_beat == 0) begin
        if (!held || !held_complete) return $sformatf("ring_out beat %b/%04h with no command held", out_first, out_data);
        if (out_first !== 1'b1) return $sformatf("response header without ring_out_first (%04h)", out_data);
        if (out_data[15:14] !== KIND_RESPONSE && out_data[15:14] !== KIND_ERROR)
          text = $sformatf("response kind %0d", out_data[15:14]);
        if (out_data[13:0] !== held_header[13:0])
          text = {text, $sformatf(" response header %04h for command %04h", out_data, held_header)};
        response_header = out_data;
        response_beat = 1;
        return text;
      end
      if (out_first !== 1'b0) text = "ring_out_first on a response data beat";
      if (response_beat == 1) begin
        response_data[31:16] = out_data;
        response_beat = 2;
        return text;
      end
      response_data[15:0] = out_data;
      response_beat = 0;
      held = 1'b0;
      responses++;
      last_error = response_header[15:14] == KIND_ERROR;
      last_data = response_data;
      begin
        string access_text = core.close_access(last_error, last_data);
        if (access_text != "") text = {text, " ", access_text};
      end
      return text;
    endfunction
  endclass

endpackage
