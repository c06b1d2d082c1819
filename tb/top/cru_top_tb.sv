// Self-checking testbench of cru_top, written from the interface specification.
`timescale 1ns/1ps

module cru_top_tb;
  import cru_pkg::*;
  import cru_model_pkg::*;

  localparam int C = CANDIDATES;
  localparam int GROUP_FIRST = 32;
  localparam int HISTORY = 16;
  localparam int FIFO_DEPTH = 16;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int DECISION_LATENCY = 4;      // accept edge to allocator edge
  localparam int FENCE_TO_ALLOCATOR = 6;    // fence edge to the first allocator edge that sees the group at 7
  localparam int POWER_WRITE_ANSWER = 16;   // landing of a top register write to the edge that sees its response (RTL)
  localparam int RING_TO_TILE0 = 3;         // ring edges from the host port's take to tile 0's request

  // DESIGN PORTS
  logic                                  core_clk = 0;
  logic                                  ring_clk = 0;
  logic                                  core_rst_n = 0;
  logic                                  ring_rst_n = 0;
  logic [PORTS-1:0]                      req_valid = '0;
  logic [PORTS*C-1:0]                    req_cand_valid = '0;
  logic [PORTS*C*PORT_BITS-1:0]          req_cand_port = '0;
  logic [PORTS*C*HOP_BITS-1:0]           req_cand_hops = '0;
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
  logic                                  ring_cmd_valid = 0;
  logic                                  ring_cmd_ready;
  logic                                  ring_cmd_write = 0;
  logic [3:0]                            ring_cmd_target = '0;
  logic [7:0]                            ring_cmd_addr = '0;
  logic [31:0]                           ring_cmd_data = '0;
  logic                                  ring_rsp_valid;
  logic [31:0]                           ring_rsp_data;
  logic                                  ring_rsp_error;
  logic                                  pwr_sw_req;
  logic                                  pwr_sw_good = 0;
  logic                                  scan_en = 0;
  logic                                  scan_mode = 0;
  logic [TOP_SCAN_CHAINS-1:0]            scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0]            scan_out;

  cru_top dut (.*);

  // CLOCKS
  // The clocks toggle after constant delays. With a delay read from a
  // variable, the simulator evaluates the whole design again in its trigger
  // region, which doubled the build, so +period_ns must give the design's
  // 1 ns.
  localparam real CORE_PERIOD = 1.0;
  real core_period = CORE_PERIOD;
  real requested_period = CORE_PERIOD;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The ring clock runs 0.3% slow so that its phase drifts across core_clk.
  initial begin
    #(0.37 * CORE_PERIOD);
    forever #(4.013 * CORE_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Loop bounds are variables so that the simulator does not unroll every port loop.
  int n_ports = PORTS;
  int n_tiles = TILES;
  int n_vcs = VCS;
  int n_cands = C;

  int core_edge = 0;
  int ring_edge = 0;

  always @(posedge core_clk) core_edge <= core_edge + 1;

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // FAILURES
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message, bit always_print = 0);
    errors++;
    if (errors <= 30 || always_print)
      $display("MISMATCH %s t=%0t core_edge=%0d ring_edge=%0d: %s", test_name, $time, core_edge, ring_edge, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s t=%0t core_edge=%0d: %s", test_name, $time, core_edge, message);
  endfunction

  // REFERENCE STATE
  cru_tile_model tile_models [TILES];
  logic [PORTS*CONG_BITS-1:0] collect_value;   // collect register after the last edge

  int  collect_input [HISTORY][PORTS];   // value entering the collect register, by edge
  bit  collect_unsure [HISTORY][PORTS];

  typedef enum int {G_OFF, G_WAKING, G_LIVE, G_FENCED, G_CLAMPED, G_FREE} group_state_t;
  group_state_t group_state = G_OFF;
  bit expect_fence = 0;
  int fence_edge = NEVER;
  int clamp_edge = NEVER;
  int off_edge = NEVER;
  int release_edge = NEVER;
  int group_dead_from = 0;          // allocator edge from which no decision may name the group
  int group_named_after_clamp = 0;
  bit hold_power_request = 0;

  // The decision register follows the clamps by one edge, so the decisions seen at an
  // edge belong to the group state of the edge before.
  bit group_held_before = 1;
  bit clear_group_pending = 0;
  logic [PORT_BITS-1:0] held_port [PORTS];
  logic [CAND_BITS-1:0] held_cand [PORTS];

  int bias_last_busy [TILES];
  int live_edge [PORTS];

  typedef struct packed {
    int accept_edge;
    logic [C-1:0] offered;
    logic [C*PORT_BITS-1:0] ports;
    logic [C*HOP_BITS-1:0] hops;
  } pending_t;

  pending_t pending [PORTS][FIFO_DEPTH];
  int pending_head [PORTS];
  int pending_count [PORTS];

  // STIMULUS STATE
  typedef struct {
    bit cred_valid;
    int cred_vc;
    bit tx_valid;
    int tx_vc;
    bit tx_replay;
    bit ack_valid;
    bit ack_nak;
    int ack_seq;
  } link_in_t;

  bit traffic_on = 0;
  bit returns_held = 0;             // live ports return no credit
  bit every_limit = 0;              // full programming sets every VC of every port to 63
  bit requests_on = 0;
  int request_mode = 0;             // 0 random over all ports, 1 dead ports cheapest, 2 watchers offer watch_port alone
  bit clear_status_first = 0;       // programming clears STATUS before the enable
  bit port_live [PORTS];
  link_in_t link_in [PORTS];
  bit req_in [PORTS];
  bit ready_seen [PORTS];
  logic [VCS-1:0] avail_seen [PORTS];
  bit allow_seen [PORTS];
  bit [VCS-1:0] avail_last [PORTS];
  bit allow_last [PORTS];
  bit replay_seen [PORTS];
  int replay_seq_seen [PORTS];

  int link_next_seq [PORTS];
  int link_cursor [PORTS];
  int link_vc_of_seq [PORTS][256];
  int link_owed [PORTS][VCS];
  int link_ramp [PORTS];
  bit link_last_valid [PORTS];
  int link_last_seq [PORTS];
  bit link_last_replay [PORTS];
  int receiver_expected [PORTS];
  bit receiver_waiting [PORTS];
  int ack_period [PORTS];
  int ack_countdown [PORTS];

  // ERROR PORTS
  // The link raises a flag in place of its own traffic of that cycle: a
  // credit return on a VC with nothing out sets cred_underflow, a launch on
  // VC 7, whose limit stays 0 and keeps link_vc_avail low, sets overrun, and
  // an ACK one past next_seq is outside the window and sets ack_window. The
  // watchers (every fourth port of tiles 0 to 3) offer watch_port as their
  // only candidate, so their decisions name it whenever its value at the
  // allocator is not 7. A flag raised at edge F makes the first allocator
  // edge that no longer sees it F+8, and a clear landing at edge C the first
  // that sees it again C+8.
  localparam int ERROR_VC = 7;
  int inject_edge [PORTS];          // edge that takes the error
  int inject_flag [PORTS];          // FLAG_* of the error
  bit inject_every [PORTS];         // an out-of-window ACK in every cycle
  int injected_edge [PORTS];
  int injected_first [PORTS];
  int watch_port = -1;
  int watch_from = NEVER;           // allocator edge from which the port must be gone
  int watch_last_before = -1;       // last allocator edge before watch_from that named it
  int watch_first_from = NEVER;     // first allocator edge from watch_from that named it

  bit core_rst_req = 1;
  bit scan_mode_req = 0;
  bit core_started = 0;

  // FIGURES
  bit measure_on = 0;
  longint measure_cycles = 0;
  longint measured_decisions = 0;
  longint measured_returns = 0;
  int max_decision_latency = 0;
  longint lag_agree [3:10];
  longint lag_disagree [3:10];
  longint decisions_checked = 0;
  longint decisions_skipped = 0;

  // SELECTION
  function automatic int table_at(int edge_number, int port, output bit unsure);
    int slot = edge_number & (HISTORY - 1);
    unsure = collect_unsure[slot][port];
    return collect_input[slot][port];
  endfunction

  // Returns the candidate index, or 7 with no route, from the values that entered the collect
  // register at table_edge.
  function automatic int select_route(pending_t request, int tile, int table_edge, output int port, output bit unsure);
    int best = 7;
    int best_cost = 1000;
    unsure = 0;
    port = 0;
    for (int c = 0; c < n_cands; c++) begin
      int value;
      int cost;
      bit value_unsure;
      int candidate_port = request.ports[c*PORT_BITS +: PORT_BITS];
      if (!request.offered[c]) continue;
      value = table_at(table_edge, candidate_port, value_unsure);
      if (value_unsure) unsure = 1;
      if (value == 7) continue;
      cost = value + bias_of(tile, request.hops[c*HOP_BITS +: HOP_BITS]);
      if (cost < best_cost) begin
        best_cost = cost;
        best = c;
        port = candidate_port;
      end
    end
    return best;
  endfunction

  // BENCH-SIDE LINK
  function automatic void link_reset(int p);
    link_next_seq[p] = 0;
    link_cursor[p] = 0;
    link_last_valid[p] = 0;
    receiver_expected[p] = 0;
    receiver_waiting[p] = 0;
    port_live[p] = 0;
  endfunction

  function automatic void drive_link(int p);
    link_in_t next;
    int start;
    bit error_now = inject_edge[p] == core_edge + 1;
    bit underflow_now = error_now && inject_flag[p] == FLAG_UNDERFLOW;
    bit overrun_now = error_now && inject_flag[p] == FLAG_OVERRUN;
    next.cred_valid = 0;
    next.cred_vc = 0;
    next.tx_valid = 0;
    next.tx_vc = 0;
    next.tx_replay = 0;
    next.ack_valid = 0;
    next.ack_nak = 0;
    next.ack_seq = 0;

    // receiver
    if (link_last_valid[p] && port_live[p]) begin
      if (!receiver_waiting[p] && link_last_seq[p] == receiver_expected[p]) begin
        if (rnd() % 300 == 0) begin
          next.ack_valid = 1;
          next.ack_nak = 1;
          next.ack_seq = receiver_expected[p];
          receiver_waiting[p] = 1;
        end else begin
          receiver_expected[p] = (receiver_expected[p] + 1) & 255;
        end
      end else if (receiver_waiting[p] && link_last_replay[p] && link_last_seq[p] == receiver_expected[p]) begin
        receiver_waiting[p] = 0;
        receiver_expected[p] = (receiver_expected[p] + 1) & 255;
      end
    end
    ack_countdown[p]--;
    if (ack_countdown[p] <= 0) ack_countdown[p] = ack_period[p];
    if (!next.ack_valid && port_live[p] && ack_countdown[p] == ack_period[p]) begin
      next.ack_valid = 1;
      next.ack_seq = receiver_expected[p];
    end

    // credit return
    if (underflow_now) begin
      tile_state_t state = tile_models[p / 8].states[0];
      if (link_owed[p][ERROR_VC] != 0 || state.count[p % 8][ERROR_VC] != 0)
        fail($sformatf("port %0d has flits out on VC %0d for an underflow", p, ERROR_VC));
      next.cred_valid = 1;
      next.cred_vc = ERROR_VC;
    end else if (!port_live[p] || (link_ramp[p] == 0 && !returns_held)) begin
      start = rnd() & (VCS - 1);
      for (int k = 0; k < n_vcs; k++) begin
        int v = (start + k) & (VCS - 1);
        if (link_owed[p][v] > 0) begin
          next.cred_valid = 1;
          next.cred_vc = v;
          link_owed[p][v]--;
          break;
        end
      end
    end else if (link_ramp[p] > 0) begin
      link_ramp[p]--;
    end

    // replay request seen one edge ago
    if (replay_seen[p] && port_live[p]) link_cursor[p] = replay_seq_seen[p];

    // launch
    // The overrun's flit is a replay outside the receiver's view, and its
    // credit comes back as any other.
    link_last_valid[p] = 0;
    if (overrun_now) begin
      tile_state_t state = tile_models[p / 8].states[0];
      if (state.limit[p % 8][ERROR_VC] != 0)
        fail($sformatf("port %0d has credit on VC %0d for an overrun", p, ERROR_VC));
      next.tx_valid = 1;
      next.tx_vc = ERROR_VC;
      next.tx_replay = 1;
      link_owed[p][ERROR_VC]++;
    end else if (traffic_on && port_live[p] && core_edge >= live_edge[p]) begin
      if (link_cursor[p] != link_next_seq[p]) begin
        int v = link_vc_of_seq[p][link_cursor[p]];
        if (avail_seen[p][v]) begin
          next.tx_valid = 1;
          next.tx_vc = v;
          next.tx_replay = 1;
          link_last_seq[p] = link_cursor[p];
          link_cursor[p] = (link_cursor[p] + 1) & 255;
        end
      end else if (allow_seen[p]) begin
        start = rnd() & (VCS - 1);
        for (int k = 0; k < n_vcs; k++) begin
          int v = (start + k) & (VCS - 1);
          if (avail_seen[p][v]) begin
            next.tx_valid = 1;
            next.tx_vc = v;
            link_vc_of_seq[p][link_next_seq[p]] = v;
            link_last_seq[p] = link_next_seq[p];
            link_next_seq[p] = (link_next_seq[p] + 1) & 255;
            link_cursor[p] = link_next_seq[p];
            break;
          end
        end
      end
      if (next.tx_valid) begin
        link_owed[p][next.tx_vc]++;
        link_last_valid[p] = 1;
        link_last_replay[p] = next.tx_replay;
      end
    end
    // A NAK of the receiver is kept, and the ACK moves to the next cycle.
    if (inject_every[p] || (error_now && inject_flag[p] == FLAG_ACK_WINDOW)) begin
      if (next.ack_valid && next.ack_nak && !inject_every[p]) begin
        inject_edge[p]++;
      end else begin
        tile_state_t state = tile_models[p / 8].states[0];
        next.ack_valid = 1;
        next.ack_nak = 0;
        next.ack_seq = (int'(state.next_seq[p % 8]) + 1) & 255;
        error_taken(p);
      end
    end else if (underflow_now || overrun_now) begin
      error_taken(p);
    end
    link_in[p] = next;
  endfunction

  function automatic void error_taken(int p);
    injected_edge[p] = core_edge + 1;
    if (injected_first[p] == NEVER) injected_first[p] = core_edge + 1;
    if (p == watch_port && watch_from == NEVER) begin
      watch_from = core_edge + 9;
      watch_first_from = NEVER;
    end
  endfunction

  function automatic void drive_request(int p);
    logic [C-1:0] offered;
    logic [C*PORT_BITS-1:0] ports;
    logic [C*HOP_BITS-1:0] hops;
    req_in[p] = requests_on;
    req_valid[p] = requests_on;
    if (!requests_on) return;
    for (int c = 0; c < n_cands; c++) begin
      bit [31:0] draw = rnd();
      offered[c] = draw[2:0] != 0;
      ports[c*PORT_BITS +: PORT_BITS] = draw[8:3];
      hops[c*HOP_BITS +: HOP_BITS] = draw[10:9];
      if (request_mode == 1 && c < 2) begin
        offered[c] = c == 1 || draw[2:0] != 0;
        ports[c*PORT_BITS + PORT_BITS - 1] = c == 1;
        hops[c*HOP_BITS +: HOP_BITS] = c == 0 ? 3 : 0;
      end
    end
    if (request_mode == 2 && p < GROUP_FIRST && p % 4 == 0) begin
      offered = 1;
      ports[PORT_BITS-1:0] = watch_port;
      hops[HOP_BITS-1:0] = 0;
    end
    req_cand_valid[p*C +: C] = offered;
    req_cand_port[p*C*PORT_BITS +: C*PORT_BITS] = ports;
    req_cand_hops[p*C*HOP_BITS +: C*HOP_BITS] = hops;
  endfunction

  bit link_pins_busy [PORTS];

  function automatic void drive_link_pins(int p);
    bit busy = link_in[p].cred_valid || link_in[p].tx_valid || link_in[p].ack_valid;
    if (!busy && !link_pins_busy[p]) return;
    link_pins_busy[p] = busy;
    cred_valid[p] = link_in[p].cred_valid;
    cred_vc[p*VC_BITS +: VC_BITS] = link_in[p].cred_vc;
    tx_valid[p] = link_in[p].tx_valid;
    tx_vc[p*VC_BITS +: VC_BITS] = link_in[p].tx_vc;
    tx_replay[p] = link_in[p].tx_replay;
    ack_valid[p] = link_in[p].ack_valid;
    ack_nak[p] = link_in[p].ack_nak;
    ack_seq[p*SEQ_BITS +: SEQ_BITS] = link_in[p].ack_seq;
  endfunction

  function automatic pending_t request_on_pins(int p, int accept_edge);
    pending_t request;
    request.accept_edge = accept_edge;
    request.offered = req_cand_valid[p*C +: C];
    request.ports = req_cand_port[p*C*PORT_BITS +: C*PORT_BITS];
    request.hops = req_cand_hops[p*C*HOP_BITS +: C*HOP_BITS];
    return request;
  endfunction

  // GROUP STATE
  function automatic bit group_held();
    return group_state == G_OFF || group_state == G_WAKING || group_state == G_CLAMPED || group_state == G_FREE;
  endfunction

  // Decisions are left out, since they reach the ports one edge after the clamps.
  function automatic bit group_outputs_zero();
    if (req_ready[PORTS-1:GROUP_FIRST] != 0) return 0;
    if (link_vc_avail[PORTS*VCS-1:GROUP_FIRST*VCS] != 0) return 0;
    if (link_tx_allow[PORTS-1:GROUP_FIRST] != 0) return 0;
    if (link_replay_valid[PORTS-1:GROUP_FIRST] != 0) return 0;
    return 1;
  endfunction

  // TILE SCOREBOARD
  // The tile model keeps one state for every edge at which an open register access may have
  // landed. Only the link outputs and req_ready are seen at the top, so the states are pruned
  // on those, and congestion or hop bias on which they still differ is left unjudged.
  function automatic tile_in_t tile_inputs(int t, bit tile_reset);
    tile_in_t in;
    in.rst_n = !tile_reset;
    in.req_valid = req_valid[8*t +: 8];
    in.req_cand_valid = req_cand_valid[8*t*C +: 8*C];
    in.req_cand_port = req_cand_port[8*t*C*PORT_BITS +: 8*C*PORT_BITS];
    in.req_cand_hops = req_cand_hops[8*t*C*HOP_BITS +: 8*C*HOP_BITS];
    in.cred_valid = cred_valid[8*t +: 8];
    in.cred_vc = cred_vc[8*t*VC_BITS +: 8*VC_BITS];
    in.tx_valid = tx_valid[8*t +: 8];
    in.tx_vc = tx_vc[8*t*VC_BITS +: 8*VC_BITS];
    in.tx_replay = tx_replay[8*t +: 8];
    in.ack_valid = ack_valid[8*t +: 8];
    in.ack_nak = ack_nak[8*t +: 8];
    in.ack_seq = ack_seq[8*t*SEQ_BITS +: 8*SEQ_BITS];
    in.cong_in = collect_value;
    return in;
  endfunction

  function automatic string link_difference(tile_out_t expected, int t, bit fenced);
    string text = "";
    logic [7:0] ready_expected = fenced ? 8'h00 : expected.req_ready;
    if (req_ready[8*t +: 8] !== ready_expected)
      text = {text, $sformatf(" req_ready=%h/%h", req_ready[8*t +: 8], ready_expected)};
    if (link_vc_avail[64*t +: 64] !== expected.link_vc_avail)
      text = {text, $sformatf(" link_vc_avail=%h/%h", link_vc_avail[64*t +: 64], expected.link_vc_avail)};
    if (link_tx_allow[8*t +: 8] !== expected.link_tx_allow)
      text = {text, $sformatf(" link_tx_allow=%h/%h", link_tx_allow[8*t +: 8], expected.link_tx_allow)};
    if (link_replay_valid[8*t +: 8] !== expected.link_replay_valid)
      text = {text, $sformatf(" link_replay_valid=%h/%h", link_replay_valid[8*t +: 8], expected.link_replay_valid)};
    for (int k = 0; k < 8; k++)
      if (expected.link_replay_valid[k] &&
          link_replay_seq[(8*t+k)*SEQ_BITS +: SEQ_BITS] !== expected.link_replay_seq[k*SEQ_BITS +: SEQ_BITS])
        text = {text, $sformatf(" link_replay_seq[%0d]=%0d/%0d", k, link_replay_seq[(8*t+k)*SEQ_BITS +: SEQ_BITS],
                                expected.link_replay_seq[k*SEQ_BITS +: SEQ_BITS])};
    return text;
  endfunction

  // Keeps the states that match the pins, returns the differences when none does.
  function automatic string prune_tile(int t, bit fenced);
    cru_tile_model model = tile_models[t];
    tile_state_t kept[$];
    bit kept_applied[$];
    if (model.states.size() == 1) begin
      tile_state_t only = model.states[0];
      return link_difference(state_outputs(only), t, fenced);
    end
    foreach (model.states[k]) begin
      tile_state_t state = model.states[k];
      if (link_difference(state_outputs(state), t, fenced) == "") begin
        kept.push_back(state);
        kept_applied.push_back(model.applied[k]);
      end
    end
    if (kept.size() == 0) begin
      tile_state_t state = model.states[0];
      return link_difference(state_outputs(state), t, fenced);
    end
    model.states = kept;
    model.applied = kept_applied;
    return "";
  endfunction

  // Congestion that tile t drives at this edge, with 8 for a port whose value the states do not agree on.
  function automatic void tile_congestion(int t, output int value [8]);
    cru_tile_model model = tile_models[t];
    tile_state_t first = model.states[0];
    for (int k = 0; k < 8; k++) value[k] = first.cong[k];
    if (model.states.size() == 1) return;
    foreach (model.states[j]) begin
      tile_state_t state = model.states[j];
      for (int k = 0; k < 8; k++) if (state.cong[k] != first.cong[k]) value[k] = 8;
    end
  endfunction

  function automatic bit bias_settled(int t);
    cru_tile_model model = tile_models[t];
    tile_state_t first;
    if (model.states.size() == 1) return 1;
    first = model.states[0];
    foreach (model.states[j]) begin
      tile_state_t state = model.states[j];
      if (state.hop_bias != first.hop_bias) return 0;
    end
    return 1;
  endfunction

  // Hop bias of each tile's first state, taken once per edge before the decisions are judged. Reading it
  // from the state at every candidate copied the whole state each time.
  bit [3:0][3:0] bias_now [TILES];

  function automatic void take_bias();
    for (int t = 0; t < n_tiles; t++) begin
      tile_state_t first = tile_models[t].states[0];
      bias_now[t] = first.hop_bias;
    end
  endfunction

  function automatic int bias_of(int t, int hops);
    return bias_now[t][hops];
  endfunction

  function automatic void clear_pending(int first, int last);
    for (int p = first; p <= last; p++) begin
      pending_head[p] = 0;
      pending_count[p] = 0;
    end
  endfunction

  // CORE EDGE
  // Times are copied into variables before any arithmetic, since the
  // simulator took $realtime as a whole number inside a real expression.
  realtime core_fall_time = 0.0;

  function automatic void core_step();
    int e = core_edge;
    bit in_reset = !core_rst_n;
    bit group_ready_all = &req_ready[PORTS-1:GROUP_FIRST];
    bit group_ready_any = |req_ready[PORTS-1:GROUP_FIRST];

    // accepted requests
    for (int p = 0; p < n_ports; p++) begin
      if (req_in[p] && ready_seen[p]) begin
        pending[p][(pending_head[p] + pending_count[p]) & (FIFO_DEPTH - 1)] = request_on_pins(p, e);
        pending_count[p]++;
      end
    end

    // group state from the ports
    case (group_state)
      G_WAKING: begin
        if (group_ready_all && !in_reset) begin
          group_state = G_LIVE;
          release_edge = e;
          group_dead_from = NEVER;
        end else if (group_ready_any) begin
          fail("only part of the group left reset");
        end
      end
      G_LIVE: begin
        if (!in_reset && !group_ready_all) begin
          group_state = G_FENCED;
          fence_edge = e;
          group_dead_from = e + FENCE_TO_ALLOCATOR;
          for (int q = GROUP_FIRST; q < n_ports; q++) collect_unsure[(e - 1) & (HISTORY - 1)][q] = 1;
          if (!expect_fence) fail("group req_ready fell without a power-down or a supply loss");
        end
      end
      G_FENCED, G_CLAMPED: begin
        if (!pwr_sw_req) begin
          group_state = G_OFF;
          off_edge = e;
          clear_pending(GROUP_FIRST, PORTS - 1);
        end
      end
      default: ;
    endcase

    // tile models, for the edge half a cycle ago
    core_fall_time = $realtime;
    for (int t = 0; t < n_tiles; t++) begin
      bit tile_reset = in_reset || (t >= 4 && group_held());
      tile_models[t].step(tile_inputs(t, tile_reset), core_fall_time - CORE_PERIOD / 2.0);
    end

    // clamps seen after the fence
    // The decision seen at the clamp edge was registered before the clamps and is still
    // judged, so the group's pending requests are dropped only after it.
    if (group_state == G_FENCED && !in_reset && group_outputs_zero()) begin
      bit differs = 0;
      for (int t = 4; t < n_tiles; t++) if (prune_tile(t, 1) != "") differs = 1;
      if (differs) begin
        group_state = G_CLAMPED;
        clamp_edge = e;
        for (int p = GROUP_FIRST; p < n_ports; p++) link_reset(p);
        clear_group_pending = 1;
      end
    end

    // link outputs and ready
    for (int t = 0; t < n_tiles; t++) begin
      bit group_tile = t >= 4;
      string difference;
      if (group_tile && group_state == G_FREE) continue;
      if (group_tile && group_held()) begin
        if (t == 4 && !group_outputs_zero())
          fail($sformatf("group outputs not at their clamp values (group state %s)", group_state.name()));
        continue;
      end
      difference = prune_tile(t, group_tile && group_state == G_FENCED);
      if (difference != "") fail($sformatf("tile %0d outputs observed/expected:%s", t, difference));
    end
    if (hold_power_request && pwr_sw_req !== 1'b1) fail("pwr_sw_req dropped while the group must stay powered");

    // value entering the collect register
    for (int t = 0; t < n_tiles; t++) begin
      int congestion [8];
      int slot = e & (HISTORY - 1);
      tile_congestion(t, congestion);
      if (!bias_settled(t) || tile_models[t].states[0].hop_bias != bias_now[t]) bias_last_busy[t] = e;
      for (int k = 0; k < 8; k++) begin
        int q = 8 * t + k;
        collect_unsure[slot][q] = 0;
        if (in_reset) begin
          collect_input[slot][q] = 7;
        end else if (q >= GROUP_FIRST && group_state != G_LIVE) begin
          collect_input[slot][q] = 7;
          if (group_state == G_FENCED && e == fence_edge) collect_unsure[slot][q] = 1;
          if (group_state == G_FREE) collect_unsure[slot][q] = 1;
        end else begin
          collect_input[slot][q] = congestion[k] == 8 ? 7 : congestion[k];
          collect_unsure[slot][q] = congestion[k] == 8;
        end
      end
    end
    for (int q = 0; q < n_ports; q++)
      collect_value[q*CONG_BITS +: CONG_BITS] = in_reset ? 3'd7 : 3'(collect_input[(e + HISTORY - 1) & (HISTORY - 1)][q]);

    // decisions
    check_decisions(e, in_reset);
    if (clear_group_pending) clear_pending(GROUP_FIRST, PORTS - 1);
    clear_group_pending = 0;
    group_held_before = group_held();

    if (in_reset) begin
      clear_pending(0, PORTS - 1);
      for (int p = 0; p < n_ports; p++) link_reset(p);
    end

    // figures
    if (measure_on) begin
      measure_cycles++;
      for (int p = 0; p < n_ports; p++) begin
        if (dec_valid[p]) measured_decisions++;
        if (link_in[p].cred_valid) measured_returns++;
      end
    end

    // observations for the link
    // The link launches on link_vc_avail and link_tx_allow registered one edge before the last, as the
    // interface's link does. A launch on a VC whose link_vc_avail was low two cycles before the edge that
    // counts it sets STATUS.overrun, which takes the port out of routing.
    for (int p = 0; p < n_ports; p++) begin
      ready_seen[p] = req_ready[p];
      avail_seen[p] = avail_last[p];
      allow_seen[p] = allow_last[p];
      avail_last[p] = link_vc_avail[p*VCS +: VCS];
      allow_last[p] = link_tx_allow[p];
      replay_seen[p] = link_replay_valid[p];
      replay_seq_seen[p] = link_replay_seq[p*SEQ_BITS +: SEQ_BITS];
    end
    if (e % 512 == 0)
      for (int p = 0; p < n_ports; p++) ack_period[p] = rnd_range(1, 24);

    // next cycle
    for (int p = 0; p < n_ports; p++) begin
      drive_link(p);
      drive_link_pins(p);
      drive_request(p);
    end
  endfunction

  function automatic void check_decisions(int e, bit in_reset);
    int allocator_edge = e + 1;
    take_bias();
    for (int p = 0; p < n_ports; p++) begin
      bit group_port = p >= GROUP_FIRST;
      bit group_quiet = group_port && group_held_before;
      logic [PORT_BITS-1:0] seen_port = dec_port[p*PORT_BITS +: PORT_BITS];
      logic [CAND_BITS-1:0] seen_cand = dec_cand[p*CAND_BITS +: CAND_BITS];
      if (group_port && group_state == G_FREE) begin
        clear_pending(p, p);
        continue;
      end

      // held and reset values
      if (in_reset || group_quiet) begin
        if (dec_valid[p] && in_reset)
          fail($sformatf("dec_valid[%0d] at a core reset edge", p));
        else if (dec_valid[p])
          fail($sformatf("dec_valid[%0d] while the group is clamped", p));
        if (seen_port !== '0 || seen_cand !== '0)
          fail($sformatf("port %0d decision fields %0d and %0d, expected 0 in reset or clamped", p, seen_port, seen_cand));
        held_port[p] = '0;
        held_cand[p] = '0;
      end else if (!dec_valid[p] && (seen_port !== held_port[p] || seen_cand !== held_cand[p])) begin
        fail($sformatf("port %0d decision fields moved to %0d and %0d without dec_valid, held %0d and %0d",
                       p, seen_port, seen_cand, held_port[p], held_cand[p]));
        held_port[p] = seen_port;
        held_cand[p] = seen_cand;
      end

      if (dec_valid[p] && !in_reset && !group_quiet) begin
        int cand = dec_cand[p*CAND_BITS +: CAND_BITS];
        int port = dec_port[p*PORT_BITS +: PORT_BITS];
        held_port[p] = seen_port;
        held_cand[p] = seen_cand;
        if (cand != 7 && port == watch_port) begin
          if (allocator_edge < watch_from) watch_last_before = allocator_edge;
          else if (watch_first_from == NEVER) watch_first_from = allocator_edge;
        end
        if (cand != 7 && port >= GROUP_FIRST && allocator_edge >= group_dead_from)
          fail($sformatf("port %0d decision names group port %0d after the group went off", p, port));
        if (cand != 7 && port >= GROUP_FIRST && clamp_edge != NEVER && allocator_edge > clamp_edge
            && allocator_edge < clamp_edge + FENCE_TO_ALLOCATOR)
          group_named_after_clamp++;
        if (pending_count[p] == 0) begin
          fail($sformatf("port %0d decision without a request", p));
        end else begin
          pending_t request = pending[p][pending_head[p]];
          int latency = allocator_edge - request.accept_edge;
          int expected_port;
          bit unsure;
          int expected_cand;
          pending_head[p] = (pending_head[p] + 1) & (FIFO_DEPTH - 1);
          pending_count[p]--;
          if (latency > max_decision_latency) max_decision_latency = latency;
          if (latency != DECISION_LATENCY)
            fail($sformatf("port %0d decision latency %0d cycles, expected %0d", p, latency, DECISION_LATENCY));
          if (cand != 7) begin
            bit value_unsure;
            int value = table_at(request.accept_edge - 2, port, value_unsure);
            if (cand >= C || !request.offered[cand] || request.ports[cand*PORT_BITS +: PORT_BITS] != port)
              fail($sformatf("port %0d decision candidate %0d port %0d was not offered", p, cand, port));
            else if (!value_unsure && value == 7)
              fail($sformatf("port %0d decision names port %0d whose value is 7", p, port));
          end
          expected_cand = select_route(request, p / 8, request.accept_edge - 2, expected_port, unsure);
          if (unsure || bias_last_busy[p / 8] >= request.accept_edge - 3) begin
            decisions_skipped++;
          end else begin
            decisions_checked++;
            if (cand != expected_cand || (cand != 7 && port != expected_port) || (cand == 7 && port != 0))
              fail($sformatf("port %0d decision cand %0d port %0d, expected cand %0d port %0d (accepted at edge %0d)",
                             p, cand, port, expected_cand, expected_port, request.accept_edge));
          end
          for (int lag = 3; lag <= 10; lag++) begin
            int lag_port;
            bit lag_unsure;
            int lag_cand = select_route(request, p / 8, allocator_edge - lag, lag_port, lag_unsure);
            if (lag_unsure || bias_last_busy[p / 8] >= request.accept_edge - 3) continue;
            if (lag_cand == cand && (cand == 7 || lag_port == port)) lag_agree[lag]++;
            else lag_disagree[lag]++;
          end
        end
      end
      while (pending_count[p] > 0 && pending[p][pending_head[p]].accept_edge + 8 <= allocator_edge) begin
        fail($sformatf("port %0d no decision for the request accepted at edge %0d", p, pending[p][pending_head[p]].accept_edge));
        pending_head[p] = (pending_head[p] + 1) & (FIFO_DEPTH - 1);
        pending_count[p]--;
      end
    end
  endfunction

  always @(negedge core_clk) if (core_started) core_step();

  // The reset and scan_mode pins have a process of their own that reads no
  // output. The simulator evaluates a process that drives them, and the logic
  // of every output that it reads, in its trigger region too.
  always @(negedge core_clk) begin
    core_rst_n <= !core_rst_req;
    scan_mode <= scan_mode_req;
  end

  // UNKNOWN OUTPUTS
  bit x_check_on = 0;

  always @(negedge core_clk) begin
    if (x_check_on) begin
      if ($isunknown({req_ready, dec_valid, link_vc_avail, link_tx_allow, link_replay_valid, pwr_sw_req, scan_out}))
        fail("unknown value on a control output");
      for (int p = 0; p < n_ports; p++) begin
        if (dec_valid[p] === 1'b1 && $isunknown({dec_port[p*PORT_BITS +: PORT_BITS], dec_cand[p*CAND_BITS +: CAND_BITS]}))
          fail($sformatf("unknown decision on port %0d", p));
        if (link_replay_valid[p] === 1'b1 && $isunknown(link_replay_seq[p*SEQ_BITS +: SEQ_BITS]))
          fail($sformatf("unknown replay sequence on port %0d", p));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (x_check_on) begin
      if ($isunknown({ring_cmd_ready, ring_rsp_valid}))
        fail("unknown value on a ring control output");
      if (ring_rsp_valid === 1'b1 && $isunknown({ring_rsp_data, ring_rsp_error}))
        fail("unknown ring response");
    end
  end

  // SUPPLY REGULATOR
  // Power good rises some cycles after the request and falls after it, and
  // stays low until the request rises again.
  bit supply_fault = 0;
  real supply_fall_cycles = 12.7;

  always @(posedge pwr_sw_req) begin
    #(37.3 * core_period);
    if (pwr_sw_req && !supply_fault) pwr_sw_good = 1;
  end

  always @(negedge pwr_sw_req) begin
    #(supply_fall_cycles * core_period);
    if (!pwr_sw_req) pwr_sw_good = 0;
  end

  // SUPPLY HANDSHAKE
  // The request stays low for at least 16 core cycles, and rises only once
  // power good has been low for the synchronizer's two stages. scan_mode
  // forces the request and is left out.
  realtime request_fall_time = 0.0;
  realtime good_fall_time = 0.0;
  realtime scan_mode_fall_time = -1.0;

  always @(negedge pwr_sw_req) request_fall_time = $realtime;
  always @(negedge pwr_sw_good) good_fall_time = $realtime;
  always @(negedge scan_mode) scan_mode_fall_time = $realtime;

  always @(posedge pwr_sw_req) begin
    if (!scan_mode && core_started) begin
      if (scan_mode_fall_time < request_fall_time && $realtime - request_fall_time < 16.0 * core_period - 0.001)
        fail($sformatf("pwr_sw_req low for %0.1f ns, the least is 16 core cycles", $realtime - request_fall_time));
      if (pwr_sw_good !== 1'b0 || $realtime - good_fall_time < 2.0 * core_period)
        fail("pwr_sw_req rose before power good was seen low");
    end
  end

  // HOST PORT MONITOR
  int ring_reset_end = 0;             // first edge that sampled the ring reset high
  bit host_outstanding = 0;
  int host_taken = 0;
  int host_taken_edge = 0;
  realtime host_taken_time = 0.0;
  realtime ring_rise_time = 0.0;
  realtime ring_period = 0.0;
  int host_answered = 0;
  bit [31:0] host_rsp_data;
  bit host_rsp_error;
  bit ring_reset_last = 1;
  int ring_resets = 0;

  always @(posedge ring_clk) begin
    realtime now;
    now = $realtime;
    ring_edge++;
    ring_period = now - ring_rise_time;
    ring_rise_time = now;
    if (ring_reset_last && ring_cmd_ready === 1'b1 && ring_edge > 1)
      fail("ring_cmd_ready high in the cycle after a ring reset edge");
    if (!ring_rst_n) begin
      if (host_outstanding) host_outstanding = 0;
      if (!ring_reset_last) ring_resets++;
      if (!ring_reset_last && host_busy && host_target < 8 && tile_models[host_target] != null)
        tile_models[host_target].abandon_access(now);
    end else begin
      if (ring_rsp_valid === 1'b1) begin
        if (!host_outstanding) begin
          fail("ring response without a command outstanding");
        end else begin
          host_outstanding = 0;
          host_answered++;
          host_rsp_data = ring_rsp_data;
          host_rsp_error = ring_rsp_error;
        end
        if (ring_rsp_error === 1'b1 && ring_rsp_data !== 32'd0)
          fail($sformatf("error response carries data %h", ring_rsp_data));
      end else if (host_outstanding && ring_cmd_ready === 1'b1) begin
        fail("ring_cmd_ready high while a command is outstanding");
      end
      if (ring_cmd_valid && ring_cmd_ready === 1'b1) begin
        host_outstanding = 1;
        host_taken++;
        host_taken_edge = ring_edge;
        host_taken_time = now;
      end
    end
    if (ring_reset_last && ring_rst_n) ring_reset_end = ring_edge;
    ring_reset_last = !ring_rst_n;
  end

  task automatic set_ring_reset(bit asserted);
    @(negedge ring_clk);
    ring_rst_n = !asserted;
  endtask


  // HOST ACCESS
  // Error expected for targets 4 to 7: 0 no, 1 yes, 2 either.
  int group_bypass_expect = 1;

  // Top register copies for the checks
  bit [31:0] top_pwr_ctrl = 0;
  bit [31:0] top_settle = 1024;
  bit [31:0] top_drain = 64;

  // A tile command cut short by a forced bypass may be answered with an error.
  bit abort_expect = 0;

  // One process drives the host port, so that each access is not expanded at every call.
  bit        host_busy = 0;
  bit        host_checked;
  bit        host_write;
  int        host_target;
  int        host_address;
  bit [31:0] host_data;
  int        host_timeout;
  bit [31:0] host_result_data;
  bit        host_result_error;
  bit        host_result_answered;

  initial forever begin
    wait (host_busy);
    host_serve();
    host_busy = 0;
  end

  task automatic host_serve();
    int taken_before = host_taken;
    int answered_before;
    int resets_before = ring_resets;
    int waited = 0;
    bit reaches_tile = host_target < 8 && !(host_target >= 4 && group_bypass_expect == 1);
    bit expect_error;
    bit either;
    bit check_data;
    bit [31:0] expected;
    access_expectation(expect_error, either, check_data, expected);
    @(negedge ring_clk);
    ring_cmd_valid = 1;
    ring_cmd_write = host_write;
    ring_cmd_target = host_target;
    ring_cmd_addr = host_address;
    ring_cmd_data = host_data;
    while (host_taken == taken_before && waited < host_timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    ring_cmd_valid = 0;
    answered_before = host_answered;
    host_result_answered = 0;
    host_result_data = 0;
    host_result_error = 0;
    if (host_taken == taken_before) begin
      fail($sformatf("command to target %0d address %h never taken", host_target, host_address));
    end else begin
      // A command that a forced bypass may cut short has no known request edge.
      if (reaches_tile) begin
        tile_models[host_target].open_access(host_write, host_address);
        if (host_write) tile_models[host_target].set_access_data(host_data);
        if (!abort_expect && !(host_target >= 4 && group_bypass_expect == 2))
          tile_models[host_target].raise_request(host_taken_time + real'(RING_TO_TILE0 + host_target) * ring_period);
      end
      while (host_answered == answered_before && waited < host_timeout && ring_resets == resets_before) begin
        @(negedge ring_clk);
        waited++;
      end
      host_result_answered = host_answered != answered_before;
      host_result_data = host_rsp_data;
      host_result_error = host_rsp_error;
    end
    if (reaches_tile && host_taken != taken_before) begin
      cru_tile_model model = tile_models[host_target];
      if (!host_result_answered) begin
        model.abandon_access();
      end else if (host_result_error && ((host_target >= 4 && group_bypass_expect == 2) || abort_expect)) begin
        model.finish_access(1);
      end else begin
        string difference = model.close_access(host_result_error, host_result_data);
        if (difference != "") fail($sformatf("tile %0d access: %s", host_target, difference));
      end
    end
    if (host_checked) access_judgement(expect_error, either, check_data, expected);
  endtask

  function automatic void access_expectation(output bit expect_error, output bit either,
                                             output bit check_data, output bit [31:0] expected);
    either = 0;
    check_data = 1;
    expected = host_write ? host_data : 0;
    if (host_target > 8) begin
      expect_error = 1;
    end else if (host_target == 8) begin
      expect_error = host_address > 3;
      if (!host_write && host_address == 0) expected = top_pwr_ctrl;
      if (!host_write && host_address == 1) check_data = 0;
      if (!host_write && host_address == 2) expected = top_settle;
      if (!host_write && host_address == 3) expected = top_drain;
    end else begin
      // the tile model judges the data
      expect_error = !address_mapped(host_address);
      check_data = 0;
      if (host_target >= 4 && group_bypass_expect == 1) expect_error = 1;
      if (host_target >= 4 && group_bypass_expect == 2) either = 1;
    end
  endfunction

  function automatic void access_judgement(bit expect_error, bit either, bit check_data, bit [31:0] expected);
    string kind = host_write ? "write" : "read";
    if (!host_result_answered) begin
      fail($sformatf("no response to %s target %0d address %h", kind, host_target, host_address));
    end else if (!either && host_result_error != expect_error) begin
      fail($sformatf("%s target %0d address %h: error %b, expected %b", kind, host_target, host_address,
                     host_result_error, expect_error));
    end else if (!host_result_error && check_data && host_result_data !== expected) begin
      fail($sformatf("%s target %0d address %h: data %h, expected %h", kind, host_target, host_address,
                     host_result_data, expected));
    end
    if (host_result_answered && !host_result_error && host_write && host_target == 8) begin
      if (host_address == 0) top_pwr_ctrl = host_data & 32'h1;
      if (host_address == 2) top_settle = host_data & 32'hFFFF;
      if (host_address == 3) top_drain = host_data & 32'hFFFF;
    end
  endfunction

  task automatic host_call(bit checked, bit write, int target, int address, bit [31:0] data, int timeout,
                           output bit [31:0] rsp_data, output bit rsp_error, output bit answered);
    wait (!host_busy);
    host_checked = checked;
    host_write = write;
    host_target = target;
    host_address = address;
    host_data = data;
    host_timeout = timeout;
    host_busy = 1;
    wait (!host_busy);
    rsp_data = host_result_data;
    rsp_error = host_result_error;
    answered = host_result_answered;
  endtask

  // Raw access, judged by the caller
  task automatic host(input bit write, input int target, input int address, input bit [31:0] data,
                      output bit [31:0] rsp_data, output bit rsp_error, output bit answered,
                      input int timeout = 600);
    host_call(0, write, target, address, data, timeout, rsp_data, rsp_error, answered);
  endtask

  // Checked access of a register whose content does not move on its own
  task automatic access(input bit write, input int target, input int address, input bit [31:0] data,
                        output bit [31:0] rsp_data, output bit rsp_error);
    bit answered;
    host_call(1, write, target, address, data, 600, rsp_data, rsp_error, answered);
  endtask

  task automatic write_reg(int target, int address, bit [31:0] data);
    bit [31:0] rsp_data;
    bit rsp_error;
    access(1, target, address, data, rsp_data, rsp_error);
  endtask

  task automatic read_reg(int target, int address, output bit [31:0] rsp_data, output bit rsp_error);
    access(0, target, address, 0, rsp_data, rsp_error);
  endtask

  task automatic expect_reg(int target, int address, bit [31:0] expected, string what);
    bit [31:0] rsp_data;
    bit rsp_error;
    read_reg(target, address, rsp_data, rsp_error);
    if (rsp_error || rsp_data !== expected)
      fail($sformatf("%s: target %0d address %h read %h (error %b), expected %h", what, target, address,
                     rsp_data, rsp_error, expected));
  endtask

  // SEQUENCES
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic start();
    // A run may hold several tests. Each starts from a power-on reset, and
    // the models start over once the core reset has acted, with the group's
    // checks off until the joint reset is done.
    if (core_started) begin
      requests_on = 0;
      traffic_on = 0;
      core_cycles(12);
      group_state = G_FREE;
      core_rst_req = 1;
      core_cycles(2);
    end
    expect_fence = 0;
    fence_edge = NEVER;
    clamp_edge = NEVER;
    off_edge = NEVER;
    release_edge = NEVER;
    group_dead_from = 0;
    group_named_after_clamp = 0;
    hold_power_request = 0;
    returns_held = 0;
    every_limit = 0;
    request_mode = 0;
    clear_status_first = 0;
    scan_mode_req = 0;
    supply_fault = 0;
    supply_fall_cycles = 12.7;
    group_bypass_expect = 1;
    abort_expect = 0;
    top_pwr_ctrl = 0;
    top_settle = 1024;
    top_drain = 64;
    watch_port = -1;
    watch_from = NEVER;
    watch_last_before = -1;
    watch_first_from = NEVER;
    for (int p = 0; p < n_ports; p++) begin
      inject_edge[p] = NEVER;
      inject_flag[p] = FLAG_ACK_WINDOW;
      inject_every[p] = 0;
      injected_edge[p] = NEVER;
      injected_first[p] = NEVER;
    end
    for (int t = 0; t < n_tiles; t++) begin
      tile_models[t] = new(t);
      bias_last_busy[t] = -100;
    end
    for (int p = 0; p < n_ports; p++) begin
      link_reset(p);
      for (int v = 0; v < n_vcs; v++) link_owed[p][v] = 0;
      ack_period[p] = rnd_range(1, 24);
      link_ramp[p] = 0;
      link_in[p] = '{default: 0};
      req_in[p] = 0;
      held_port[p] = '0;
      held_cand[p] = '0;
    end
    for (int s = 0; s < HISTORY; s++)
      for (int q = 0; q < n_ports; q++) begin
        collect_input[s][q] = 7;
        collect_unsure[s][q] = 0;
      end
    clear_pending(0, PORTS - 1);
    for (int lag = 3; lag <= 10; lag++) begin
      lag_agree[lag] = 0;
      lag_disagree[lag] = 0;
    end

    // both resets together: power-on
    core_rst_req = 1;
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    core_started = 1;
    core_cycles(4);
    core_rst_req = 0;
    set_ring_reset(0);
    repeat (3) @(negedge ring_clk);
    x_check_on = 1;
    if (group_state == G_FREE) begin
      clear_pending(GROUP_FIRST, PORTS - 1);
      group_state = G_OFF;
    end
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req is not 0 after power-on reset");
  endtask

  task automatic power_up(int settle);
    int good_edge;
    int waited = 0;
    bit [31:0] status;
    bit error;
    write_reg(8, 2, settle);
    group_state = G_WAKING;
    write_reg(8, 0, 1);
    if (pwr_sw_req !== 1'b1) fail("pwr_sw_req not raised by group_on");
    while (!pwr_sw_good && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    good_edge = core_edge + 1;
    while (group_state == G_WAKING && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (group_state != G_LIVE) begin
      fail("switched group never left reset after power-up");
      return;
    end
    // synchronizer 2, POWER_UP 1, SETTLE, CLOCK 32, UNCLAMP 1 and RELEASE 16, then the fence
    // lifts in JOIN and req_ready rises
    if (release_edge - good_edge < settle + 47 || release_edge - good_edge > settle + 56)
      fail($sformatf("group req_ready rose %0d edges after power good, expected about %0d", release_edge - good_edge,
                     settle + 51));
    waited = 0;
    do begin
      read_reg(8, 1, status, error);
      waited++;
    end while (status[3:0] != 7 && waited < 40);
    if (status[7:0] !== 8'h17) fail($sformatf("PWR_STATUS %h after power-up, expected 17", status));
    group_bypass_expect = 0;
  endtask

  // One process programs the tiles, for the same reason as the host port.
  bit       program_busy = 0;
  bit [7:0] program_mask;
  bit       program_full;
  bit [7:0] program_ports;

  initial forever begin
    wait (program_busy);
    for (int t = 0; t < n_tiles; t++) if (program_mask[t]) program_tile(t, program_full);
    program_busy = 0;
  end

  task automatic program_tiles(bit [7:0] mask, bit full, bit [7:0] ports = 8'hFF);
    wait (!program_busy);
    program_mask = mask;
    program_full = full;
    program_ports = ports;
    program_busy = 1;
    wait (!program_busy);
  endtask

  // Full programming sets all six thresholds and, on odd ports, the limits of VCs 4 to 7.
  task automatic program_tile(int t, bit full);
    int base = 8 * t;
    write_reg(t, 8'h18, 1);
    write_reg(t, 8'h19, request_mode == 1 ? 32'h0000_C520 : {16'd0, 4'(rnd_range(0, 6)), 4'(rnd_range(0, 4)), 4'(rnd_range(0, 2)), 4'd0});
    write_reg(t, 8'h1A, {3'd0, 13'(20 + rnd_range(0, 4)), 3'd0, 13'(12 + rnd_range(0, 4))});
    if (full) begin
      write_reg(t, 8'h1B, {3'd0, 13'(36 + rnd_range(0, 4)), 3'd0, 13'(28 + rnd_range(0, 4))});
      write_reg(t, 8'h1C, {3'd0, 13'(52 + rnd_range(0, 4)), 3'd0, 13'(44 + rnd_range(0, 4))});
    end
    for (int k = 0; k < n_vcs; k++) begin
      bit [31:0] limits;
      if (!program_ports[k]) continue;
      for (int i = 0; i < 4; i++) limits[8*i +: 8] = every_limit ? 63 : rnd_range(24, 64);
      write_reg(t, 2 * k, limits);
      if (full && (k % 2 == 1 || every_limit)) begin
        for (int i = 0; i < 4; i++) limits[8*i +: 8] = every_limit ? 63 : rnd_range(24, 64);
        write_reg(t, 2 * k + 1, limits);
      end
      if (clear_status_first) write_reg(t, 8'h20 + k, 32'h7);
      write_reg(t, 8'h10 + k, {16'd0, 8'(rnd_range(64, 200)), 8'd1});
      link_ramp[base + k] = rnd_range(10, 48);
      port_live[base + k] = 1;
      live_edge[base + k] = core_edge + 6;
    end
  endtask

  // Reads STATUS and OUTSTANDING of every third port, or STATUS of every port, once the link is idle, for
  // the tile model to judge. The link first returns every credit that it owes, so that the congestion value
  // in STATUS comes from a deficit that has counted all the way down.
  task automatic quiet_and_compare(int first, int last, bit every_status = 0);
    bit [31:0] data;
    bit error;
    int owed = 1;
    int waited = 0;
    traffic_on = 0;
    core_cycles(120);
    while (owed > 0 && waited < 1500) begin
      owed = 0;
      for (int p = 0; p < n_ports; p++)
        for (int v = 0; v < n_vcs; v++) owed += link_owed[p][v];
      if (owed > 0) core_cycles(1);
      waited++;
    end
    if (owed > 0) fail($sformatf("%0d credits still owed after %0d quiet cycles", owed, 120 + waited));
    for (int p = first; p <= last; p++) begin
      if (p % 3 == first % 3 || every_status) read_reg(p / 8, 8'h20 + p % 8, data, error);
      if (p % 3 == first % 3) read_reg(p / 8, 8'h28 + 2 * (p % 8) + p % 2, data, error);
    end
    traffic_on = 1;
  endtask

  task automatic power_down();
    expect_fence = 1;
    hold_power_request = 0;
    write_reg(8, 0, 0);
    group_bypass_expect = 2;
  endtask

  task automatic wait_group_off(int limit);
    int waited = 0;
    while (group_state != G_OFF && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (group_state != G_OFF) fail($sformatf("group not off after %0d cycles (state %s)", limit, group_state.name()));
    expect_fence = 0;
    group_bypass_expect = 1;
  endtask

  // RUNS
  task automatic run_workload();
    start();
    power_up(24);
    every_limit = 1;
    program_tiles(8'hFF, 1);
    expect_reg(8, 2, 24, "SETTLE after tile writes to the same address");
    traffic_on = 1;
    requests_on = 1;
    hold_power_request = 1;
    core_cycles(120);
    measure_on = 1;
    core_cycles(2500);
    measure_on = 0;
    credit_limits();
    quiet_and_compare(0, PORTS - 1, 1);
    report_figures();
  endtask

  task automatic run_power_cycle();
    bit [31:0] data;
    bit error;
    start();
    power_up(16);
    program_tiles(8'hFF, 0, 8'h55);
    traffic_on = 1;
    requests_on = 1;
    core_cycles(200);

    // down with reads in flight
    power_down();
    for (int k = 0; k < 12 && group_state != G_OFF; k++) begin
      read_reg(2, 8'h00, data, error);
      read_reg(5, 8'h02, data, error);
    end
    wait_group_off(3000);
    if (clamp_edge == NEVER) fail("no clamp seen while the group was busy");
    else if (clamp_edge - fence_edge < top_drain) fail($sformatf("clamps %0d edges after the fence, DRAIN is %0d", clamp_edge - fence_edge, top_drain));
    core_cycles(40);
    expect_reg(8, 1, 32'hC0, "PWR_STATUS after power-down");
    read_reg(6, 8'h00, data, error);
    core_cycles(200);

    // up again, program the group, traffic through it
    power_up(16);
    program_tiles(8'hF0, 0, 8'h55);
    core_cycles(400);
    quiet_and_compare(GROUP_FIRST, PORTS - 1);
  endtask

  task automatic run_group_off();
    bit [31:0] data;
    bit error;
    start();
    request_mode = 1;
    program_tiles(8'h0F, 0);
    traffic_on = 1;
    requests_on = 1;
    core_cycles(1000);
    for (int t = 4; t < n_tiles; t++) read_reg(t, 8'h19, data, error);
    expect_reg(8, 1, 32'hC0, "PWR_STATUS with the group off");
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req raised without group_on");

    // group_on withdrawn before power good
    supply_fault = 1;
    write_reg(8, 0, 1);
    if (pwr_sw_req !== 1'b1) fail("pwr_sw_req not raised by group_on");
    expect_reg(8, 1, 32'hC1, "PWR_STATUS waiting for power good");
    write_reg(8, 0, 0);
    expect_reg(8, 1, 32'hC0, "PWR_STATUS after group_on fell in POWER_UP");
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req still high after group_on fell in POWER_UP");
    supply_fault = 0;
    quiet_and_compare(0, GROUP_FIRST - 1);
  endtask

  task automatic run_power_down_busy();
    start();
    write_reg(8, 3, 2);
    power_up(16);
    program_tiles(8'hFF, 0);
    traffic_on = 1;
    requests_on = 1;
    core_cycles(200);
    power_down();
    wait_group_off(3000);
    if (fence_edge == NEVER || clamp_edge == NEVER) begin
      fail("fence or clamps not seen at the ports");
    end else begin
      if (clamp_edge <= fence_edge) fail("clamps asserted before the fence");
      if (clamp_edge - fence_edge < 8) fail($sformatf("fence lasted %0d cycles, the minimum DRAIN is 8", clamp_edge - fence_edge));
      if (fence_edge + FENCE_TO_ALLOCATOR > clamp_edge) fail("group values not at 7 at the allocator before the clamps");
    end
    core_cycles(200);
  endtask

  // group_on is written 1 while the group powers down, with a board that drops
  // power good in the cycle after the request falls. Each round writes it one
  // cycle later than the round before, from the end of STOP into OFF, and the
  // group must come up again without a loss. A write cannot land earlier in
  // the power-down, since the master switches to bypass only while idle.
  task automatic run_power_rewrite();
    int late = 0;
    start();
    supply_fall_cycles = 0.6;
    write_reg(8, 3, 8);
    power_up(10);
    for (int round = 0; round < 16; round++) begin
      int answer_edge;
      int waited = 0;
      bit [31:0] status;
      bit error;
      power_down();
      core_cycles(round);
      write_reg(8, 0, 1);
      answer_edge = core_edge;
      while (group_state != G_OFF && waited < 200) begin
        core_cycles(1);
        waited++;
      end
      if (group_state != G_OFF) begin
        fail($sformatf("round %0d: group not off after a power-down (state %s)", round, group_state.name()));
        return;
      end
      if (answer_edge - POWER_WRITE_ANSWER >= off_edge - 8 && answer_edge - POWER_WRITE_ANSWER < off_edge) late++;
      expect_fence = 0;
      group_state = G_WAKING;
      waited = 0;
      while (group_state == G_WAKING && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (group_state != G_LIVE) begin
        fail($sformatf("round %0d: group not up again after group_on was written during the power-down", round));
        return;
      end
      waited = 0;
      do begin
        read_reg(8, 1, status, error);
        waited++;
      end while (status[3:0] != 7 && waited < 40);
      if (status[7:0] !== 8'h17) fail($sformatf("round %0d: PWR_STATUS %h after the power-up, expected 17", round, status));
      expect_reg(8, 0, 32'h1, "PWR_CTRL after a power-up asked for during a power-down");
      group_bypass_expect = 0;
    end
    if (late < 4) fail($sformatf("only %0d writes of group_on landed in ISOLATE or STOP", late));
  endtask

  task automatic run_power_lost();
    bit [31:0] data;
    bit error;
    bit answered;
    real fall_time;
    start();
    power_up(16);
    program_tiles(8'hFF, 0, 8'h55);
    traffic_on = 1;
    requests_on = 1;
    core_cycles(200);

    // supply falls while a read of tile 6 is outstanding
    expect_fence = 1;
    group_bypass_expect = 2;
    fork
      host(0, 6, 8'h00, 0, data, error, answered);
      begin
        int taken_before = host_taken;
        while (host_taken == taken_before) @(negedge ring_clk);
        @(posedge ring_clk);
        #(0.29 * core_period);
        supply_fault = 1;
        pwr_sw_good = 0;
        fall_time = $realtime;
      end
    join
    if (!answered) fail("no response to the read of tile 6 after the supply loss");
    else if (!error) fail("read of tile 6 outstanding at the supply loss answered without error");
    core_cycles(200);
    if (group_state != G_OFF) fail($sformatf("group not off after the supply loss (state %s)", group_state.name()));
    if (clamp_edge == NEVER) begin
      fail("clamps not seen after the supply loss");
    end else begin
      if (clamp_edge != fence_edge) fail($sformatf("clamps %0d edges after the fence, expected together", clamp_edge - fence_edge));
      if ((clamp_edge * core_period) - fall_time > 4.0 * core_period + core_period / 2.0)
        fail($sformatf("clamps %0.2f ns after power good fell, limit 4 cycles", clamp_edge * core_period - fall_time));
    end
    if (group_named_after_clamp > 0)
      note($sformatf("%0d decisions sampled within %0d edges after the clamps named ports 32 to 63", group_named_after_clamp,
                     FENCE_TO_ALLOCATOR - 1));
    expect_fence = 0;
    group_bypass_expect = 1;
    top_pwr_ctrl = 0;
    expect_reg(8, 0, 32'h0, "PWR_CTRL after the supply loss");
    expect_reg(8, 1, 32'hE0, "PWR_STATUS after the supply loss");
    read_reg(6, 8'h00, data, error);
    write_reg(8, 1, 32'h20);
    expect_reg(8, 1, 32'hC0, "PWR_STATUS after clearing lost");

    // software asks again
    supply_fault = 0;
    power_up(16);
    program_tiles(8'hF0, 0, 8'h55);
    core_cycles(200);
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit error;
    bit answered;
    start();
    power_up(16);
    program_tiles(8'hFF, 0, 8'h55);
    traffic_on = 1;
    requests_on = 1;
    hold_power_request = 1;
    core_cycles(200);

    // reads of tiles 2 and 6 in flight
    for (int round = 0; round < 2; round++) begin
      int target = round == 0 ? 2 : 6;
      fork
        host(0, target, 8'h02, 0, data, error, answered, 1200);
        begin
          int taken_before = host_taken;
          while (host_taken == taken_before) @(negedge ring_clk);
          repeat (1 + round * 3) @(negedge ring_clk);
          @(negedge core_clk);
          core_rst_req = 1;
          core_cycles(150);
          core_rst_req = 0;
        end
      join
      if (!answered) fail($sformatf("read of tile %0d lost by a core reset", target));
      else if (error) fail($sformatf("read of tile %0d answered with an error after a core reset", target));
      core_cycles(50);
      if (round == 0) program_tiles(8'h44, 0, 8'h55);
      core_cycles(200);
    end

    // write held by the reset lands when it ends
    @(negedge core_clk);
    core_rst_req = 1;
    core_cycles(20);
    fork
      write_reg(6, 8'h04, 32'h2A2B2C2D);
      begin
        core_cycles(200);
        core_rst_req = 0;
      end
    join
    expect_reg(6, 8'h04, 32'h2A2B2C2D, "write held across a core reset");
    expect_reg(8, 1, 32'h17, "PWR_STATUS after core resets");
    program_tiles(8'h44, 0, 8'h55);
    core_cycles(400);
    quiet_and_compare(16, 55);
    hold_power_request = 0;
  endtask

  task automatic run_ring_reset();
    bit [31:0] data;
    bit error;
    bit answered;
    start();
    power_up(16);
    program_tiles(8'hFF, 0, 8'h55);
    traffic_on = 1;
    requests_on = 1;
    hold_power_request = 1;
    core_cycles(200);

    for (int round = 0; round < 2; round++) begin
      int lost_target = round == 0 ? 2 : 6;
      int next_target = round == 0 ? 6 : 2;
      fork
        host(0, lost_target, 8'h10, 0, data, error, answered, 400);
        begin
          int taken_before = host_taken;
          while (host_taken == taken_before) @(negedge ring_clk);
          repeat (1 + round * 2) @(negedge ring_clk);
          set_ring_reset(1);
          repeat (5) @(negedge ring_clk);
          set_ring_reset(0);
        end
      join
      read_reg(next_target, 8'h10, data, error);
      if (host_taken_edge != ring_reset_end + 1)
        fail($sformatf("first command after the ring reset taken at ring edge %0d, expected %0d",
                       host_taken_edge, ring_reset_end + 1));
      read_reg(lost_target, 8'h10, data, error);
      core_cycles(200);
    end
    expect_reg(8, 1, 32'h17, "PWR_STATUS after ring resets");
    quiet_and_compare(0, PORTS - 1);
    hold_power_request = 0;
  endtask

  task automatic run_host_errors();
    bit [31:0] data;
    bit error;
    start();
    expect_reg(8, 0, 32'h0, "PWR_CTRL reset");
    expect_reg(8, 1, 32'hC0, "PWR_STATUS reset");
    expect_reg(8, 2, 32'd1024, "SETTLE reset");
    expect_reg(8, 3, 32'd64, "DRAIN reset");
    for (int target = 9; target < 16; target++) begin
      read_reg(target, target * 3, data, error);
      write_reg(target, 8'h10, 32'hFFFF_FFFF);
    end
    for (int target = 4; target < 8; target++) begin
      read_reg(target, 8'h00, data, error);
      write_reg(target, 8'h10, 32'h1);
    end
    for (int t = 0; t < 4; t++) begin
      read_reg(t, 8'h1D, data, error);
      write_reg(t, 8'h1F, 32'h1);
      read_reg(t, 8'h38, data, error);
      read_reg(t, 8'hFF, data, error);
    end
    read_reg(8, 8'h04, data, error);
    write_reg(8, 8'h80, 32'h1);
    read_reg(8, 8'hFF, data, error);

    // tile registers
    expect_reg(1, 8'h1A, 32'h1FFF_1FFF, "THRESH reset");
    expect_reg(1, 8'h23, 32'h0000_0070, "STATUS of a disabled port");
    write_reg(1, 8'h05, 32'hFFFF_FFFF);
    expect_reg(1, 8'h05, 32'h7F7F_7F7F, "LIMIT unused bits");
    write_reg(1, 8'h2A, 32'h1234_5678);
    expect_reg(1, 8'h2A, 32'h0, "OUTSTANDING after a write");
    write_reg(3, 8'h19, 32'hFFFF_FFFF);
    expect_reg(3, 8'h19, 32'h0000_FFFF, "HOP_BIAS unused bits");
    write_reg(0, 8'h17, 32'hFFFF_FFFF);
    expect_reg(0, 8'h17, 32'h0000_FF01, "PORT_CTRL unused bits");

    // top registers
    write_reg(8, 1, 32'hFFFF_FFDF);
    expect_reg(8, 1, 32'hC0, "PWR_STATUS after a write");
    write_reg(8, 2, 32'hFFFF_FFFF);
    write_reg(8, 3, 32'h0001_0040);
    expect_reg(8, 2, 32'h0000_FFFF, "SETTLE unused bits");

    // group reachable once powered
    power_up(16);
    expect_reg(5, 8'h1C, 32'h1FFF_1FFF, "THRESH of tile 5");
    read_reg(6, 8'h1E, data, error);
    read_reg(7, 8'h40, data, error);
    write_reg(4, 8'h00, 32'h0102_0304);
    expect_reg(4, 8'h00, 32'h0102_0304, "LIMIT of tile 4");
    read_reg(11, 8'h00, data, error);
  endtask

  // Counts climb to their limits of 63 with the returns held, so that a count
  // that has drifted or a limit bit read wrong shows on link_vc_avail. The
  // limits are then dropped to 15, below the counts, which must keep
  // link_vc_avail at 0 while the counts stand and while returns bring them
  // down.
  task automatic credit_limits();
    int closed;

    // counts up to the limits
    returns_held = 1;
    core_cycles(800);
    closed = 0;
    for (int p = 0; p < n_ports; p++)
      for (int v = 0; v < n_vcs; v++) if (port_live[p] && !link_vc_avail[p*VCS + v]) closed++;
    if (closed < n_ports * n_vcs * 3 / 4)
      fail($sformatf("only %0d of %0d VCs reached their limits with the returns held", closed, n_ports * n_vcs));

    // limits below the counts
    for (int t = 0; t < n_tiles; t++)
      for (int k = 0; k < 16; k++) write_reg(t, k, {4{8'd15}});    // both halves of 8 ports
    core_cycles(20);
    returns_held = 0;
    core_cycles(400);
  endtask

  task automatic run_scan_mode();
    int waited;
    start();
    core_cycles(20);
    if (pwr_sw_req !== 1'b0 || req_ready[PORTS-1:GROUP_FIRST] !== '0) fail("group not off after reset");

    // forced on from OFF
    group_state = G_FREE;
    scan_mode_req = 1;
    core_cycles(3);
    if (pwr_sw_req !== 1'b1) fail("scan_mode did not force pwr_sw_req in OFF");
    waited = 0;
    while (req_ready[PORTS-1:GROUP_FIRST] !== '1 && waited < 20) begin
      core_cycles(1);
      waited++;
    end
    if (req_ready[PORTS-1:GROUP_FIRST] !== '1) fail("scan_mode did not release clamps and resets of the group");
    repeat (50) begin
      core_cycles(1);
      if (pwr_sw_req !== 1'b1 || req_ready[PORTS-1:GROUP_FIRST] !== '1) fail("scan_mode forcing not held");
    end
    scan_mode_req = 0;
    core_cycles(4);
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req still high after scan_mode fell in OFF");
    if (!group_outputs_zero()) fail("group not clamped after scan_mode fell in OFF");
    clear_pending(GROUP_FIRST, PORTS - 1);
    group_state = G_OFF;
    core_cycles(20);

    // forced on through a power-down
    power_up(16);
    program_tiles(8'h10, 0);
    traffic_on = 1;
    requests_on = 1;
    core_cycles(100);
    traffic_on = 0;
    requests_on = 0;
    core_cycles(40);
    group_state = G_FREE;
    scan_mode_req = 1;
    core_cycles(4);
    write_reg(8, 0, 0);
    top_pwr_ctrl = 0;
    repeat (400) begin
      core_cycles(1);
      if (pwr_sw_req !== 1'b1 || req_ready[PORTS-1:GROUP_FIRST] !== '1) fail("scan_mode forcing lost during power-down");
    end
    scan_mode_req = 0;
    core_cycles(4);
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req high after scan_mode fell with the group off");
    if (!group_outputs_zero()) fail("group not clamped after scan_mode fell with the group off");
    clear_pending(GROUP_FIRST, PORTS - 1);
    for (int p = GROUP_FIRST; p < n_ports; p++) link_reset(p);
    group_state = G_OFF;
    group_dead_from = core_edge + 6;
    requests_on = 1;
    core_cycles(100);
  endtask

  // CORE RESET AROUND A RING ACCESS
  // The first reset edge is swept over the core edges after the command is
  // taken. A core reset alone leaves the top registers as they were, so every
  // access to target 8 completes as if there had been no reset. Tile accesses
  // are judged by the tile model.
  task automatic run_access_reset();
    bit [31:0] data;
    bit error;
    bit answered;
    start();
    for (int length = 0; length < 2; length++) begin
      for (int offset = 0; offset < 16; offset++) begin
        for (int kind = 0; kind < 4; kind++) begin
          bit write = kind[0];
          int target = kind[1] ? 2 : 8;
          int address = kind[1] ? 8'h19 : 2;
          bit [31:0] value = {16'h0, 4'h3, 4'(offset), 4'(length), 4'(kind)};
          if (!write && target == 8) write_reg(8, 2, value);
          fork
            host(write, target, address, value, data, error, answered);
            begin
              int taken_before = host_taken;
              while (host_taken == taken_before) @(posedge ring_clk);
              repeat (offset) @(posedge core_clk);
              core_rst_req = 1;
              core_cycles(length ? 40 : 3);
              core_rst_req = 0;
            end
          join
          if (!answered) fail($sformatf("no response to target %0d after a core reset from edge %0d", target, offset + 1));
          else if (error) fail($sformatf("error response from target %0d after a core reset from edge %0d", target, offset + 1));
          else if (target == 8 && data !== value)
            fail($sformatf("target 8 %s data %h, expected %h, core reset from edge %0d", write ? "write" : "read", data,
                           value, offset + 1));
          if (target == 8) begin
            if (write) top_settle = value;
            expect_reg(8, 2, top_settle, "SETTLE after a core reset during its access");
          end
        end
      end
    end
    expect_reg(8, 1, 32'hC0, "PWR_STATUS after core resets");
  endtask

  // STALE RESPONSE AFTER A FORCED BYPASS
  // The supply falls while a tile command is in the ring, and the next command
  // follows the error response at once. A command held in tiles 0 to 3 is
  // still served there after the bypass and its response returns through
  // tile 3.
  task automatic run_bypass_stale();
    bit [31:0] data;
    bit error;
    bit answered;
    int cut_short = 0;
    start();
    for (int round = 0; round < 12; round++) begin
      int target = round < 8 ? 2 : round < 10 ? 3 : 6;
      int delay = round < 8 ? round : round < 10 ? 3 * (round - 8) + 2 : 3 * (round - 10);
      power_up(16);
      expect_fence = 1;
      group_bypass_expect = 2;
      abort_expect = 1;
      fork
        host(0, target, 8'h19, 0, data, error, answered);
        begin
          int taken_before = host_taken;
          while (host_taken == taken_before) @(negedge ring_clk);
          repeat (delay) @(negedge ring_clk);
          #(0.29 * core_period);
          supply_fault = 1;
          pwr_sw_good = 0;
        end
      join
      abort_expect = 0;
      if (!answered) fail($sformatf("no response to tile %0d after the supply loss (delay %0d)", target, delay));
      else if (error && data !== 0) fail($sformatf("error response with data %h", data));
      if (answered && error) cut_short++;
      read_reg(3, 8'h19, data, error);
      read_reg(target == 3 ? 1 : 2, 8'h1A, data, error);
      read_reg(1, 8'h19, data, error);
      core_cycles(100);
      if (group_state != G_OFF) fail($sformatf("group not off after the supply loss (state %s)", group_state.name()));
      expect_fence = 0;
      group_bypass_expect = 1;
      top_pwr_ctrl = 0;
      write_reg(8, 1, 32'h20);
      expect_reg(8, 1, 32'hC0, "PWR_STATUS after clearing lost");
      supply_fault = 0;
    end
    note($sformatf("%0d of 12 commands cut short by the forced bypass", cut_short));
    if (cut_short < 8) fail("too few commands cut short to judge the next command");
  endtask

  // RESETS AT THEIR MINIMUMS
  // A joint reset with both resets low together for exactly three ring cycles,
  // then a core reset that starts exactly 4 ns after a ring reset ends, and a
  // ring reset of one cycle that starts exactly 4 ns after a core reset ends.
  // An access follows each in its first cycle.
  task automatic run_reset_minimum();
    bit [31:0] data;
    bit error;
    bit answered;
    int end_edge;
    start();

    // joint reset with the group waiting for power good
    write_reg(8, 3, 20);
    write_reg(1, 8'h19, 32'h0000_4321);
    supply_fault = 1;
    write_reg(8, 0, 1);
    expect_reg(8, 1, 32'hC1, "PWR_STATUS waiting for power good");
    requests_on = 1;
    core_cycles(50);
    @(negedge ring_clk);
    core_rst_req = 1;
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1;
    core_rst_req = 0;
    top_pwr_ctrl = 0;
    top_drain = 64;
    fork
      read_reg(8, 0, data, error);
      begin
        end_edge = core_edge;
        while (!core_rst_n) @(negedge core_clk);
        if (req_ready[GROUP_FIRST-1:0] !== '1) fail("req_ready low in the first cycle after the joint reset");
      end
    join
    if (host_taken_edge != ring_reset_end + 1)
      fail($sformatf("first command after the joint reset taken at ring edge %0d, expected %0d", host_taken_edge,
                     ring_reset_end + 1));
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req still high after the joint reset");
    expect_reg(8, 1, 32'hC0, "PWR_STATUS after the joint reset");
    expect_reg(8, 3, 32'd64, "DRAIN after the joint reset");
    expect_reg(1, 8'h19, 32'h0, "HOP_BIAS after the joint reset");
    supply_fault = 0;

    // core reset 4 ns after a ring reset
    power_up(16);
    program_tiles(8'h22, 0, 8'h0F);
    hold_power_request = 1;
    traffic_on = 1;
    core_cycles(100);
    set_ring_reset(1);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    @(posedge ring_clk);
    #(4.0 * core_period - core_period);
    @(posedge core_clk);
    core_rst_req = 1;
    core_cycles(10);
    core_rst_req = 0;
    while (!core_rst_n) @(negedge core_clk);
    if (req_ready !== '1) fail("req_ready low in the first cycle after the core reset");
    read_reg(5, 8'h19, data, error);
    expect_reg(8, 1, 32'h17, "PWR_STATUS after a core reset 4 ns after a ring reset");
    core_cycles(100);

    // ring reset 4 ns after a core reset
    program_tiles(8'h22, 0, 8'h0F);
    core_cycles(100);
    @(negedge core_clk);
    core_rst_req = 1;
    core_cycles(10);
    core_rst_req = 0;
    do @(posedge core_clk); while (core_rst_n !== 1'b1);
    #(4.0 * core_period + 0.01);
    ring_rst_n = 0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    group_bypass_expect = 0;
    read_reg(5, 8'h19, data, error);
    if (host_taken_edge != ring_reset_end + 1)
      fail($sformatf("first command after the ring reset taken at ring edge %0d, expected %0d", host_taken_edge,
                     ring_reset_end + 1));
    expect_reg(8, 1, 32'h17, "PWR_STATUS after a ring reset 4 ns after a core reset");
    program_tiles(8'h22, 0, 8'h0F);
    core_cycles(200);
    quiet_and_compare(8, 47);
    hold_power_request = 0;
  endtask

  // FIGURES
  task automatic report_figures();
    int best_lag = 0;
    int unique_lag = 1;
    real per_port = real'(PORTS) * real'(measure_cycles);
    $display("FIGURE decisions_per_port_cycle %0.3f", real'(measured_decisions) / per_port);
    $display("FIGURE credit_updates_per_port_cycle %0.3f", real'(measured_returns) / per_port);
    $display("FIGURE decision_latency_cycles %0d", max_decision_latency);

    // cong_out is not seen at the top. The latency is counted from the edge at which the
    // reference's cong_out changes, which the quantizer registers two edges after the counters
    // take the launch, return or ACK, to the allocator edge that samples a decision using it.
    for (int lag = 3; lag <= 10; lag++) begin
      $display("NOTE lag %0d: %0d decisions agree, %0d disagree", lag, lag_agree[lag], lag_disagree[lag]);
      if (lag_disagree[lag] == 0 && lag_agree[lag] > 0) begin
        if (best_lag != 0) unique_lag = 0;
        best_lag = lag;
      end
    end
    if (best_lag == 0 || !unique_lag) fail("congestion latency not measurable from the decisions", 1);
    else $display("FIGURE congestion_latency_cycles %0d", best_lag);
    if (real'(measured_decisions) / per_port < 1.0) fail("fewer than one decision per port and cycle", 1);
    if (real'(measured_returns) / per_port < 1.0) fail("fewer than one credit update per port and cycle", 1);
    if (max_decision_latency > 4) fail("decision latency above 4 cycles", 1);
    if (best_lag > 6) fail("congestion latency above 6 cycles", 1);
    $display("NOTE decisions checked %0d, skipped %0d", decisions_checked, decisions_skipped);
  endtask

  // MAIN
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (32'h9E37_79B9 * seed);
    if ($value$plusargs("period_ns=%f", requested_period) &&
        (requested_period < 0.99 * CORE_PERIOD || requested_period > 1.01 * CORE_PERIOD))
      fail($sformatf("period_ns %0.3f asked, the bench runs core_clk at %0.3f ns only", requested_period, CORE_PERIOD), 1);
    // a list runs its tests one after another
    begin
      int first;
      string name;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          name = test_name.substr(first, i - 1);
          first = i + 1;
          case (name)
            "workload": run_workload();
            "power_cycle": run_power_cycle();
            "group_off": run_group_off();
            "power_down_busy": run_power_down_busy();
            "power_lost": run_power_lost();
            "power_rewrite": run_power_rewrite();
            "core_reset": run_core_reset();
            "ring_reset": run_ring_reset();
            "host_errors": run_host_errors();
            "scan_mode": run_scan_mode();
            "access_reset": run_access_reset();
            "bypass_stale": run_bypass_stale();
            "reset_minimum": run_reset_minimum();
            "error_route": run_error_route();
            "error_clamp": run_error_clamp();
            "error_return": run_error_return();
            default: fail($sformatf("unknown test %s", name));
          endcase
        end
      end
    end
    if (decisions_checked == 0 && requests_on) fail("no decision was checked");
    $display("NOTE %s: %0d core edges, decisions checked %0d, skipped %0d", test_name, core_edge,
             decisions_checked, decisions_skipped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400000.0 * core_period);
    $display("BENCH FAIL: watchdog after %0d core edges", core_edge);
    $error("watchdog");
    $finish;
  end

  // ERROR PORTS
  realtime core_rise_time = 0.0;
  real ring_phase_target = -1.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  task automatic watch(int port);
    watch_port = port;
    watch_from = NEVER;
    watch_last_before = -1;
    watch_first_from = NEVER;
    request_mode = 2;
  endtask

  function automatic string flag_name(int flag);
    if (flag == FLAG_UNDERFLOW) return "cred_underflow";
    if (flag == FLAG_OVERRUN) return "overrun";
    return "ack_window";
  endfunction

  // Raises a flag on port p and returns the edge F that takes it. An
  // underflow waits until the link owes nothing on the error VC.
  task automatic raise_error(int p, int flag, output int raised);
    int waited = 0;
    while (flag == FLAG_UNDERFLOW && link_owed[p][ERROR_VC] != 0 && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    watch_from = NEVER;
    injected_edge[p] = NEVER;
    inject_flag[p] = flag;
    inject_edge[p] = core_edge + 3;
    waited = 0;
    while (injected_edge[p] == NEVER && waited < 40) begin
      core_cycles(1);
      waited++;
    end
    inject_edge[p] = NEVER;
    inject_flag[p] = FLAG_ACK_WINDOW;
    raised = injected_edge[p];
    if (raised == NEVER) fail($sformatf("%s never raised on port %0d", flag_name(flag), p));
  endtask

  // Each flag in turn takes port p out of the watchers' routes within the
  // budget, shows in STATUS with congestion 7, and its clear brings the
  // routes back.
  task automatic flag_rounds(int p, string what);
    for (int flag = 0; flag < 3; flag++) begin
      int raised;
      int cleared;
      string name = {flag_name(flag), " ", what};
      raise_error(p, flag, raised);
      expect_gone(p, raised, name);
      expect_flags(p, 3'(1 << flag), {name, " set"});
      write_reg(p / 8, 8'h20 + p % 8, 32'(1 << flag));
      cleared = core_edge;
      core_cycles(20);
      if (watch_first_from == NEVER || watch_first_from > cleared + 8)
        fail($sformatf("%s: port %0d not chosen again after its clear (first at allocator edge %0d, response at %0d)",
                       name, p, watch_first_from, cleared));
      expect_flags(p, 3'b000, {name, " cleared"});
    end
  endtask

  // The watchers named the port up to allocator edge F+7 and not from F+8.
  task automatic expect_gone(int p, int raised, string what);
    while (core_edge < raised + 30) core_cycles(1);
    if (watch_last_before != raised + 7)
      fail($sformatf("%s: port %0d last chosen at allocator edge %0d, flag at edge %0d, expected %0d", what, p,
                     watch_last_before, raised, raised + 7));
    if (watch_first_from != NEVER)
      fail($sformatf("%s: port %0d chosen at allocator edge %0d with a flag set from edge %0d", what, p,
                     watch_first_from, raised));
  endtask

  task automatic expect_flags(int p, bit [2:0] flags, string what);
    bit [31:0] data;
    bit error;
    read_reg(p / 8, 8'h20 + p % 8, data, error);
    if (error || data[2:0] !== flags || (flags != 0 && data[6:4] !== 3'd7))
      fail($sformatf("%s: STATUS of port %0d %h (error %b)", what, p, data, error));
  endtask

  // Waits for a ring_clk edge at the same phase of core_clk as at every
  // earlier call, so that a host access sent from there takes the same core
  // edges through the ring and the tile's request synchronizer.
  task automatic ring_align(output int edge_number);
    int waited = 0;
    repeat (4) @(posedge ring_clk);
    forever begin
      real phase;
      @(posedge ring_clk);
      phase = ($realtime - core_rise_time) / CORE_PERIOD;
      if (ring_phase_target < 0.0 && phase > 0.2 && phase < 0.3) ring_phase_target = phase;
      if (ring_phase_target >= 0.0 && phase > ring_phase_target - 0.0001 && phase < ring_phase_target + 0.0001) break;
      waited++;
      if (waited > 4000) begin
        fail("ring_clk never came back to its aligned phase");
        break;
      end
    end
    edge_number = core_edge;
  endtask

  // A limit write to an enabled idle port of tile t from an aligned ring
  // edge. link_vc_avail follows one edge after the write lands, which gives
  // the landing edge of any aligned write to that tile.
  int landing_port = -1;
  bit landing_level;
  int landing_shown;

  always @(negedge core_clk)
    if (landing_port >= 0 && landing_shown < 0 && link_vc_avail[landing_port*VCS] === landing_level)
      landing_shown = core_edge;

  task automatic landing_of(int t, int k, bit [6:0] limit, output int landing);
    int start;
    ring_align(start);
    landing_shown = -1;
    landing_level = limit != 0;
    landing_port = 8 * t + k;
    write_reg(t, 2 * k, {4{1'b0, limit}});
    core_cycles(4);
    landing = landing_shown - 1 - start;
    if (landing_shown < 0) fail($sformatf("limit write to port %0d never showed on link_vc_avail", landing_port));
    landing_port = -1;
  endtask

  // Routes leave a port with a flag within the congestion budget and come
  // back after the clear, for each flag.
  task automatic run_error_route();
    int p = 13;
    start();
    clear_status_first = 1;
    watch(p);
    program_tiles(8'h03, 0);
    traffic_on = 1;
    requests_on = 1;
    core_cycles(150);
    if (watch_last_before < core_edge - 10) fail($sformatf("port %0d not chosen before its flag", p));
    flag_rounds(p, "in tile 1");
    core_cycles(50);
  endtask

  // A flag raised on a port of the group in every cycle from the power-down
  // to the clamps, the clamp edge included. After power-up and programming
  // the port is routed again, and each flag and its clear take it out and
  // back.
  task automatic run_error_clamp();
    int p = 44;
    start();
    clear_status_first = 1;
    watch(p);
    power_up(16);
    program_tiles(8'h21, 0);
    traffic_on = 1;
    requests_on = 1;
    core_cycles(150);
    if (watch_last_before < core_edge - 10) fail($sformatf("port %0d not chosen before the power-down", p));

    // power-down with the flag raised up to and at the clamp edge
    watch_from = NEVER;
    inject_every[p] = 1;
    power_down();
    wait_group_off(3000);
    inject_every[p] = 0;
    if (clamp_edge == NEVER || injected_first[p] == NEVER || injected_first[p] > clamp_edge || injected_edge[p] < clamp_edge)
      fail($sformatf("ack_window on port %0d raised from edge %0d to %0d, clamps at %0d", p, injected_first[p],
                     injected_edge[p], clamp_edge));
    if (watch_last_before > injected_first[p] + 7 || watch_first_from != NEVER)
      fail($sformatf("port %0d chosen at allocator edge %0d or %0d, flag from edge %0d", p, watch_last_before,
                     watch_first_from, injected_first[p]));
    core_cycles(40);

    // back up: the group's reset cleared the flag
    power_up(16);
    expect_flags(p, 3'b000, "after power-up");
    program_tiles(8'h20, 0);
    core_cycles(60);
    if (watch_first_from == NEVER) fail($sformatf("port %0d not chosen after power-up and programming", p));

    // each flag and its clear
    flag_rounds(p, "in tile 5 after power-up");
    hold_power_request = 0;
    core_cycles(50);
  endtask

  // The first request that reads the port's computed value again, accepted
  // at edge C+4 after the clear lands at edge C, may choose it, and its
  // decision reaches the allocator at C+8.
  task automatic run_error_return();
    int p = 21;
    int calibration = 7;                // port 23, enabled with no credit and idle
    int landing;
    int landing_again;
    int start_edge;
    int raised;
    start();
    clear_status_first = 1;
    watch(p);
    program_tiles(8'h04, 0, 8'h7F);
    write_reg(2, 8'h10 + calibration, {16'd0, 8'd64, 8'd1});
    traffic_on = 1;
    requests_on = 1;
    core_cycles(100);
    landing_of(2, calibration, 7'd4, landing);
    raise_error(p, FLAG_ACK_WINDOW, raised);
    expect_gone(p, raised, "ack_window");

    // clear from the aligned edge
    ring_align(start_edge);
    write_reg(p / 8, 8'h20 + p % 8, 32'h4);
    core_cycles(20);
    if (watch_first_from != start_edge + landing + 8)
      fail($sformatf("port %0d chosen again first at allocator edge %0d, clear at edge %0d, expected %0d", p,
                     watch_first_from, start_edge + landing, start_edge + landing + 8));
    landing_of(2, calibration, 7'd0, landing_again);
    if (landing_again != landing)
      fail($sformatf("aligned writes landed %0d and %0d edges after the ring edge", landing, landing_again));
    note($sformatf("aligned writes to tile 2 landed %0d core edges after the ring edge", landing));
    core_cycles(50);
  endtask

endmodule
