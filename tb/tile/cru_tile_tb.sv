// Self-checking testbench of one port-group tile against the reference model.
module cru_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cru_pkg::*;
  import cru_model_pkg::*;

  localparam real RING_PERIOD_NS = 4.003;     // drifts 3 ps a cycle against core_clk
  localparam int RING_TIMEOUT = 300;          // ring cycles per access
  localparam int WATCHDOG_CORE_CYCLES = 60000;
  localparam int HISTORY = 256;
  localparam int REPORT_LIMIT = 40;

  // DUT PORTS
  logic                                       core_clk;
  logic                                       ring_clk;
  logic                                       core_rst_n;
  logic                                       ring_rst_n;
  logic [2:0]                                 tile_id;
  logic [TILE_PORTS-1:0]                      req_valid;
  logic [TILE_PORTS*CANDIDATES-1:0]           req_cand_valid;
  logic [TILE_PORTS*CANDIDATES*PORT_BITS-1:0] req_cand_port;
  logic [TILE_PORTS*CANDIDATES*HOP_BITS-1:0]  req_cand_hops;
  logic [TILE_PORTS-1:0]                      req_ready;
  logic [TILE_PORTS-1:0]                      dec_valid;
  logic [TILE_PORTS*PORT_BITS-1:0]            dec_port;
  logic [TILE_PORTS*CAND_BITS-1:0]            dec_cand;
  logic [TILE_PORTS-1:0]                      cred_valid;
  logic [TILE_PORTS*VC_BITS-1:0]              cred_vc;
  logic [TILE_PORTS-1:0]                      tx_valid;
  logic [TILE_PORTS*VC_BITS-1:0]              tx_vc;
  logic [TILE_PORTS-1:0]                      tx_replay;
  logic [TILE_PORTS-1:0]                      ack_valid;
  logic [TILE_PORTS-1:0]                      ack_nak;
  logic [TILE_PORTS*SEQ_BITS-1:0]             ack_seq;
  logic [TILE_PORTS*VCS-1:0]                  link_vc_avail;
  logic [TILE_PORTS-1:0]                      link_tx_allow;
  logic [TILE_PORTS-1:0]                      link_replay_valid;
  logic [TILE_PORTS*SEQ_BITS-1:0]             link_replay_seq;
  logic [TILE_PORTS*CONG_BITS-1:0]            cong_out;
  logic [PORTS*CONG_BITS-1:0]                 cong_in;
  logic                                       ring_in_valid;
  logic                                       ring_in_first;
  logic [RING_BITS-1:0]                       ring_in_data;
  logic                                       ring_out_valid;
  logic                                       ring_out_first;
  logic [RING_BITS-1:0]                       ring_out_data;
  logic                                       scan_en;
  logic [SCAN_CHAINS-1:0]                     scan_in;
  logic [SCAN_CHAINS-1:0]                     scan_out;

  cru_tile dut (.*);

  // Loop bounds held in variables keep the test loops from being unrolled
  // around every inlined access, which multiplied the build time.
  int port_count = TILE_PORTS;
  int half_count = 2;

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  real core_half_ns = 0.5;
  int unsigned errors = 0;
  longint unsigned core_cycle = 0;
  longint unsigned ring_cycle = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit finished = 1'b0;
  bit test_started = 1'b0;
  bit test_done = 1'b0;

  cru_tile_model model;
  cru_ring_node_model node;

  int unsigned errors_by_kind [string];

  function automatic void fail(string where, string text);
    errors++;
    if (errors_by_kind.exists(where)) errors_by_kind[where]++;
    else errors_by_kind[where] = 1;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s core_cycle %0d ring_cycle %0d at %0t:%s%s", where, core_cycle, ring_cycle,
               $time, (text.len() > 0 && text[0] == " ") ? "" : " ", text);
  endfunction

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    if ($value$plusargs("test=%s", test_name)) ;
    begin
      real period_ns;
      period_ns = 1.0;
      if ($value$plusargs("period_ns=%f", period_ns)) ;
      core_half_ns = period_ns / 2.0;
    end
  end

  initial begin
    #1;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #1.0;
    #(0.137 * (seed % 7));
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // STIMULUS CONTROLS
  bit core_reset_hold = 1'b1;
  bit ring_reset_hold = 1'b1;
  bit [TILE_PORTS-1:0] request_on = '0;
  int unsigned request_percent = 100;
  int unsigned offer_percent = 85;
  bit [TILE_PORTS-1:0] link_on = '0;
  int unsigned launch_percent = 100;
  int unsigned return_percent = 100;
  int unsigned ack_percent = 60;
  int unsigned nak_percent = 0;
  int unsigned bad_ack_percent = 0;
  int unsigned ack_lag = 8;
  bit [TILE_PORTS-1:0] ack_hold = '0;
  bit [TILE_PORTS-1:0] launch_hold = '0;
  bit [TILE_PORTS-1:0] return_hold = '0;
  bit cong_random = 1'b0;
  int unsigned cong_dead_percent = 10;
  logic [PORTS*CONG_BITS-1:0] cong_drive = '1;

  // ERROR INJECTION
  // A test names the core cycle and the STATUS flag, and the port's link
  // raises it in that cycle in place of its own traffic.
  localparam int ERROR_VC = 7;                  // limit 0 in the error tests
  int inject_flag [TILE_PORTS];                 // FLAG_* bit, or -1
  longint unsigned inject_cycle [TILE_PORTS];

  // DIRECTED INPUTS
  bit [TILE_PORTS-1:0] plan_link = '0;          // link inputs come from the plan
  bit [TILE_PORTS-1:0] plan_tx = '0;
  bit [TILE_PORTS-1:0][VC_BITS-1:0] plan_tx_vc = '0;
  bit [TILE_PORTS-1:0] plan_tx_replay = '0;
  bit [TILE_PORTS-1:0] plan_credit = '0;
  bit [TILE_PORTS-1:0][VC_BITS-1:0] plan_credit_vc = '0;
  bit [TILE_PORTS-1:0] plan_ack = '0;
  bit [TILE_PORTS-1:0] plan_nak = '0;
  bit [TILE_PORTS-1:0][SEQ_BITS-1:0] plan_seq = '0;
  bit [TILE_PORTS-1:0] plan_request = '0;
  bit [TILE_PORTS-1:0][CANDIDATES-1:0] plan_offered = '0;
  bit [TILE_PORTS-1:0][CANDIDATES-1:0][PORT_BITS-1:0] plan_ports = '0;
  bit [TILE_PORTS-1:0][CANDIDATES-1:0][HOP_BITS-1:0] plan_hops = '0;
  bit plan_pending = 1'b0;
  bit plan_after_reset = 1'b0;
  longint unsigned plan_cycle = 0;

  // LINK AND RECEIVER STATE
  tile_out_t seen = '0;                         // what the link samples in this cycle
  bit [TILE_PORTS-1:0] replaying = '0;
  bit [TILE_PORTS-1:0][SEQ_BITS-1:0] replay_position = '0;
  bit [TILE_PORTS-1:0][SEQ_BITS-1:0] link_next = '0;
  int held_downstream [TILE_PORTS][VCS];
  bit [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0] bench_limit = '0;
  bit [TILE_PORTS-1:0][7:0] bench_depth = '0;
  bit scoreboard_on = 1'b0;
  int max_held [TILE_PORTS];
  int max_occupancy [TILE_PORTS];
  int unsigned replays_started = 0;
  int unsigned naks_sent = 0;

  // FIGURE COUNTERS
  bit measuring = 1'b0;
  longint unsigned measured_cycles = 0;
  longint unsigned measured_decisions = 0;
  longint unsigned measured_requests = 0;
  longint unsigned measured_returns = 0;
  longint unsigned measured_launches = 0;
  int max_latency = 0;
  int min_latency = 1000;
  longint unsigned accepted [TILE_PORTS][$];
  tile_out_t history [HISTORY];
  bit [TILE_PORTS-1:0][7:0] cong_seen = '0;
  longint unsigned cong_cycles [TILE_PORTS][8];  // measured cycles at each value

  int core_released_cycles = 0;

  initial begin
    for (int p = 0; p < TILE_PORTS; p++) begin
      max_held[p] = 0;
      max_occupancy[p] = 0;
      for (int v = 0; v < VCS; v++) held_downstream[p][v] = 0;
    end
    for (int k = 0; k < HISTORY; k++) history[k] = '0;
    for (int p = 0; p < TILE_PORTS; p++) inject_flag[p] = -1;
    for (int p = 0; p < TILE_PORTS; p++)
      for (int value = 0; value < 8; value++) cong_cycles[p][value] = 0;
  end

  function automatic int occupancy_of(tile_state_t s, int p);
    return int'(SEQ_BITS'(s.next_seq[p] - s.oldest[p]));
  endfunction

  // RANDOM TRAFFIC
  function automatic void add_requests(ref tile_in_t in);
    for (int p = 0; p < TILE_PORTS; p++) begin
      if (!request_on[p] || $urandom_range(99) >= request_percent) continue;
      in.req_valid[p] = 1'b1;
      for (int c = 0; c < CANDIDATES; c++) begin
        int index = p * CANDIDATES + c;
        in.req_cand_valid[index] = $urandom_range(99) < offer_percent;
        in.req_cand_port[index*PORT_BITS +: PORT_BITS] = PORT_BITS'($urandom_range(PORTS - 1));
        in.req_cand_hops[index*HOP_BITS +: HOP_BITS] = HOP_BITS'($urandom_range(3));
      end
    end
  endfunction

  function automatic void add_congestion(ref tile_in_t in);
    if (cong_random) begin
      for (int q = 0; q < PORTS; q++) begin
        if ($urandom_range(3) != 0) continue;
        if ($urandom_range(99) < cong_dead_percent) cong_drive[q*CONG_BITS +: CONG_BITS] = CONG_UNAVAILABLE;
        else cong_drive[q*CONG_BITS +: CONG_BITS] = CONG_BITS'($urandom_range(6));
      end
    end
    in.cong_in = cong_drive;
  endfunction

  // The link launches on the link_vc_avail and link_tx_allow that it sampled
  // at the last edge, and the receiver acknowledges within the window.
  function automatic void add_link(ref tile_in_t in, input tile_state_t s);
    for (int p = 0; p < TILE_PORTS; p++) begin
      int occupancy;
      bit injecting;
      if (!link_on[p]) continue;
      occupancy = occupancy_of(s, p);
      injecting = inject_flag[p] >= 0 && inject_cycle[p] == core_cycle;

      // receiver
      if (!injecting && !ack_hold[p] && $urandom_range(99) < ack_percent) begin
        int roll = $urandom_range(99);
        if (roll < bad_ack_percent) begin
          in.ack_valid[p] = 1'b1;
          in.ack_nak[p] = $urandom_range(1);
          in.ack_seq[p*SEQ_BITS +: SEQ_BITS] = ($urandom_range(1) == 1)
              ? SEQ_BITS'(s.oldest[p] + occupancy + 1 + $urandom_range(3))
              : SEQ_BITS'(s.oldest[p] - 1 - $urandom_range(3));
        end else if (roll < bad_ack_percent + nak_percent && occupancy > 0) begin
          in.ack_valid[p] = 1'b1;
          in.ack_nak[p] = 1'b1;
          in.ack_seq[p*SEQ_BITS +: SEQ_BITS] = SEQ_BITS'(s.oldest[p] + $urandom_range(occupancy));
          naks_sent++;
        end else begin
          int lowest = (occupancy > ack_lag) ? occupancy - ack_lag : 0;
          in.ack_valid[p] = 1'b1;
          in.ack_nak[p] = 1'b0;
          in.ack_seq[p*SEQ_BITS +: SEQ_BITS] = SEQ_BITS'(s.oldest[p] + $urandom_range(occupancy, lowest));
        end
      end

      // credit return from the downstream buffer
      if (!injecting && !return_hold[p] && $urandom_range(99) < return_percent) begin
        int choices[$];
        for (int v = 0; v < VCS; v++) if (held_downstream[p][v] > 0) choices.push_back(v);
        if (choices.size() > 0) begin
          int v = choices[$urandom_range(choices.size() - 1)];
          in.cred_valid[p] = 1'b1;
          in.cred_vc[p*VC_BITS +: VC_BITS] = VC_BITS'(v);
          held_downstream[p][v]--;
        end
      end

      // launch, skipping replayed flits that an ACK has freed
      if (seen.link_replay_valid[p]) begin
        replaying[p] = 1'b1;
        replay_position[p] = seen.link_replay_seq[p*SEQ_BITS +: SEQ_BITS];
        replays_started++;
      end
      if (replaying[p] && SEQ_BITS'(replay_position[p] - s.oldest[p]) > SEQ_BITS'(link_next[p] - s.oldest[p]))
        replay_position[p] = s.oldest[p];
      if (replaying[p] && replay_position[p] == link_next[p]) replaying[p] = 1'b0;
      if (!injecting && !launch_hold[p] && $urandom_range(99) < launch_percent) begin
        int choices[$];
        for (int v = 0; v < VCS; v++)
          if (seen.link_vc_avail[p*VCS + v]) choices.push_back(v);
        if (choices.size() > 0 && (replaying[p] || seen.link_tx_allow[p])) begin
          int v = choices[$urandom_range(choices.size() - 1)];
          in.tx_valid[p] = 1'b1;
          in.tx_vc[p*VC_BITS +: VC_BITS] = VC_BITS'(v);
          in.tx_replay[p] = replaying[p];
          if (replaying[p]) replay_position[p]++;
          else link_next[p]++;
          held_downstream[p][v]++;
        end
      end
    end
  endfunction

  // An underflow is a return on a VC with no flit out, an overrun a launch on
  // ERROR_VC, whose limit of 0 keeps link_vc_avail low, and an ACK one past
  // next_seq is outside the window.
  function automatic void add_error(ref tile_in_t in, input tile_state_t s);
    for (int p = 0; p < TILE_PORTS; p++) begin
      int vc;
      if (inject_flag[p] < 0 || inject_cycle[p] != core_cycle) continue;
      case (inject_flag[p])
        FLAG_UNDERFLOW: begin
          vc = -1;
          for (int v = VCS - 1; v >= 0; v--) if (vc < 0 && s.count[p][v] == 0 && held_downstream[p][v] == 0) vc = v;
          if (vc < 0) fail("bench", $sformatf("port %0d has no VC without flits for an underflow", p));
          in.cred_valid[p] = 1'b1;
          in.cred_vc[p*VC_BITS +: VC_BITS] = VC_BITS'(vc);
        end
        FLAG_OVERRUN: begin
          if (s.limit[p][ERROR_VC] != 0) fail("bench", $sformatf("port %0d has credit on VC %0d for an overrun", p, ERROR_VC));
          in.tx_valid[p] = 1'b1;
          in.tx_vc[p*VC_BITS +: VC_BITS] = VC_BITS'(ERROR_VC);
          in.tx_replay[p] = 1'b1;
          if (link_on[p]) held_downstream[p][ERROR_VC]++;
        end
        default: begin
          in.ack_valid[p] = 1'b1;
          in.ack_nak[p] = 1'b0;
          in.ack_seq[p*SEQ_BITS +: SEQ_BITS] = SEQ_BITS'(s.next_seq[p] + 1'b1);
        end
      endcase
      inject_flag[p] = -1;
    end
  endfunction

  // CORE LOOP
  realtime core_fall_time = 0.0;

  initial begin : core_loop
    tile_in_t in;
    tile_out_t observed;
    forever begin
      @(negedge core_clk);
      core_cycle++;
      observed.req_ready = req_ready;
      observed.dec_valid = dec_valid;
      observed.dec_port = dec_port;
      observed.dec_cand = dec_cand;
      observed.link_vc_avail = link_vc_avail;
      observed.link_tx_allow = link_tx_allow;
      observed.link_replay_valid = link_replay_valid;
      observed.link_replay_seq = link_replay_seq;
      observed.cong_out = cong_out;
      history[core_cycle % HISTORY] = observed;
      if (core_checking && !finished) check_core(observed);
      check_expectations();

      // inputs for this cycle
      in = '0;
      in.rst_n = !core_reset_hold;
      // fields without their valid carry noise
      for (int k = 0; k < TILE_PORTS * CANDIDATES; k++) begin
        in.req_cand_valid[k] = $urandom_range(1);
        in.req_cand_port[k*PORT_BITS +: PORT_BITS] = PORT_BITS'($urandom);
        in.req_cand_hops[k*HOP_BITS +: HOP_BITS] = HOP_BITS'($urandom);
      end
      in.cred_vc = (TILE_PORTS*VC_BITS)'($urandom);
      in.tx_vc = (TILE_PORTS*VC_BITS)'($urandom);
      in.tx_replay = TILE_PORTS'($urandom);
      in.ack_nak = TILE_PORTS'($urandom);
      in.ack_seq = {$urandom, $urandom};
      add_congestion(in);
      add_requests(in);
      add_link(in, model.state());
      add_error(in, model.state());
      if (plan_pending && (!plan_after_reset || (in.rst_n && core_released_cycles == 1))) begin
        apply_plan(in);
        plan_cycle = core_cycle;
        plan_pending = 1'b0;
      end
      account(in, observed);
      drive(in);
      core_fall_time = $realtime;
      model.step(in, core_fall_time + core_half_ns);
      if (!in.rst_n) begin
        core_checking = 1'b1;
        for (int p = 0; p < TILE_PORTS; p++) accepted[p].delete();
      end
      core_released_cycles = in.rst_n ? core_released_cycles + 1 : 0;
      seen = observed;
      scoreboard();
    end
  end

  task automatic drive(tile_in_t in);
    core_rst_n = in.rst_n;
    req_valid = in.req_valid;
    req_cand_valid = in.req_cand_valid;
    req_cand_port = in.req_cand_port;
    req_cand_hops = in.req_cand_hops;
    cred_valid = in.cred_valid;
    cred_vc = in.cred_vc;
    tx_valid = in.tx_valid;
    tx_vc = in.tx_vc;
    tx_replay = in.tx_replay;
    ack_valid = in.ack_valid;
    ack_nak = in.ack_nak;
    ack_seq = in.ack_seq;
    cong_in = in.cong_in;
  endtask

  initial begin
    tile_in_t in;
    in = '0;
    in.cong_in = '1;
    drive(in);
    scan_en = 1'b0;
    scan_in = '0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  end

  // CORE CHECKS
  function automatic void check_core(tile_out_t observed);
    string text;
    if ($isunknown(observed)) fail("core", "unknown output");
    text = model.check(observed);
    if (text != "") fail("core", text);
    for (int p = 0; p < TILE_PORTS; p++) begin
      if (observed.dec_valid[p] === 1'b1) begin
        longint unsigned accept_edge;
        int latency;
        if (accepted[p].size() == 0) begin
          fail("core", $sformatf("dec_valid[%0d] with no accepted request", p));
          continue;
        end
        accept_edge = accepted[p].pop_front();
        latency = int'(core_cycle + 1 - accept_edge);
        if (latency > max_latency) max_latency = latency;
        if (latency < min_latency) min_latency = latency;
        if (measuring) measured_decisions++;
      end
      if (accepted[p].size() > 0 && core_cycle + 1 - accepted[p][0] > 4)
        fail("core", $sformatf("request accepted at edge %0d on port %0d has no decision", accepted[p][0], p));
      cong_seen[p][observed.cong_out[p*CONG_BITS +: CONG_BITS]] = 1'b1;
      if (measuring) cong_cycles[p][observed.cong_out[p*CONG_BITS +: CONG_BITS]]++;
    end
  endfunction

  // Records what the edge after this cycle accepts, for the latency figure.
  function automatic void account(tile_in_t in, tile_out_t observed);
    tile_state_t s = model.state();
    for (int p = 0; p < TILE_PORTS; p++) begin
      if (in.rst_n && in.req_valid[p] && observed.req_ready[p] === 1'b1) begin
        accepted[p].push_back(core_cycle + 1);
        if (measuring) measured_requests++;
      end
      if (measuring && s.enable[p]) begin
        if (in.cred_valid[p] && s.count[p][in.cred_vc[p*VC_BITS +: VC_BITS]] != 0) measured_returns++;
        if (in.tx_valid[p]) measured_launches++;
      end
    end
    if (measuring) measured_cycles++;
  endfunction

  // Credits never below 0 and the window never above the depth.
  function automatic void scoreboard();
    tile_state_t s = model.state();
    if (!scoreboard_on) return;
    for (int p = 0; p < TILE_PORTS; p++) begin
      int occupancy = occupancy_of(s, p);
      if (occupancy > max_occupancy[p]) max_occupancy[p] = occupancy;
      if (occupancy > effective_depth(bench_depth[p]))
        fail("scoreboard", $sformatf("port %0d window %0d above depth %0d", p, occupancy,
                                     effective_depth(bench_depth[p])));
      for (int v = 0; v < VCS; v++) begin
        if (held_downstream[p][v] > max_held[p]) max_held[p] = held_downstream[p][v];
        if (held_downstream[p][v] > int'(bench_limit[p][v]))
          fail("scoreboard", $sformatf("port %0d vc %0d has %0d flits out on %0d credits", p, v,
                                       held_downstream[p][v], bench_limit[p][v]));
      end
    end
  endfunction

  // RING LOOP
  logic [RING_BITS-1:0] ring_beats [$];
  bit ring_firsts [$];
  bit ring_wait_release = 1'b0;
  int ring_released_cycles = 0;
  bit ring_tag = 1'b0;

  // Times are copied into variables before any arithmetic, since the
  // simulator took $realtime as a whole number inside a real expression.
  realtime ring_rise_time = 0.0;
  realtime ring_fall_time = 0.0;

  always @(posedge ring_clk) ring_rise_time = $realtime;

  initial begin : ring_loop
    forever begin
      bit pop;
      @(negedge ring_clk);
      ring_cycle++;
      if (ring_checking && !finished) begin
        string text;
        if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown({ring_out_first, ring_out_data})))
          fail("ring", "unknown ring output");
        text = node.check(ring_out_valid, ring_out_first, ring_out_data);
        if (text != "") fail("ring", text);
      end
      ring_rst_n = !ring_reset_hold;
      pop = ring_beats.size() > 0 && (!ring_wait_release || (ring_rst_n && ring_released_cycles == 1));
      if (pop) begin
        ring_in_valid = 1'b1;
        ring_in_first = ring_firsts.pop_front();
        ring_in_data = ring_beats.pop_front();
        ring_wait_release = 1'b0;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_first = $urandom_range(1);
        ring_in_data = RING_BITS'($urandom);
      end
      ring_fall_time = $realtime;
      if (node != null) node.step(ring_rst_n, ring_in_valid, ring_in_first, ring_in_data, 2.0 * ring_fall_time - ring_rise_time);
      if (!ring_rst_n) ring_checking = 1'b1;
      ring_released_cycles = ring_rst_n ? ring_released_cycles + 1 : 0;
    end
  end

  task automatic ring_push(bit first, logic [RING_BITS-1:0] data);
    ring_beats.push_back(data);
    ring_firsts.push_back(first);
  endtask

  task automatic ring_packet(bit [1:0] kind, bit write, bit [3:0] target, bit [7:0] addr, bit [31:0] data);
    ring_push(1'b1, {kind, write, ring_tag, target, addr});
    ring_push(1'b0, data[31:16]);
    ring_push(1'b0, data[15:0]);
    ring_tag = ~ring_tag;
  endtask

  task automatic ring_wait_idle();
    int waited = 0;
    while (ring_beats.size() > 0 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // RING HOST
  // Every register access goes through this one process, and the tests only
  // queue a request and wait for its number.
  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    bit check;
    bit [31:0] expected;
    bit [31:0] mask;
    string label;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int unsigned ring_submitted = 0;
  int unsigned ring_completed = 0;
  bit [31:0] ring_result_data = '0;
  bit ring_result_error = 1'b0;

  initial begin : ring_host
    forever begin
      ring_request_t request;
      int unsigned responses_at_start;
      int waited;
      while (ring_requests.size() == 0) @(posedge ring_clk);
      request = ring_requests.pop_front();
      responses_at_start = node.responses;
      waited = 0;
      ring_packet(KIND_COMMAND, request.write, {1'b0, tile_id}, request.addr, request.data);
      while (node.responses == responses_at_start && waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
      end
      if (node.responses == responses_at_start) begin
        fail("ring", $sformatf("no response to %s of %02h", request.write ? "write" : "read", request.addr));
        ring_result_data = '0;
        ring_result_error = 1'b1;
      end else begin
        ring_result_data = node.last_data;
        ring_result_error = node.last_error;
      end
      if (request.check && (ring_result_error || (ring_result_data & request.mask) !== (request.expected & request.mask)))
        fail("register", $sformatf("%s: %02h read %08h error %b, expected %08h under mask %08h", request.label,
                                   request.addr, ring_result_data, ring_result_error, request.expected, request.mask));
      ring_completed++;
    end
  end

  task automatic ring_submit(bit write, bit [7:0] addr, bit [31:0] data, bit check, bit [31:0] expected,
                             bit [31:0] mask, string label);
    ring_request_t request;
    int unsigned ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    request.label = label;
    ring_requests.push_back(request);
    ring_submitted++;
    ticket = ring_submitted;
    wait (ring_completed >= ticket);
  endtask

  task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] data, output bit [31:0] read_data,
                             output bit error);
    ring_submit(write, addr, data, 1'b0, '0, '0, "");
    read_data = ring_result_data;
    error = ring_result_error;
  endtask

  task automatic write_reg(bit [7:0] addr, bit [31:0] data);
    ring_submit(1'b1, addr, data, 1'b0, '0, '0, "");
  endtask

  task automatic read_reg(bit [7:0] addr, output bit [31:0] data);
    ring_submit(1'b0, addr, '0, 1'b0, '0, '0, "");
    data = ring_result_data;
  endtask

  task automatic expect_reg(bit [7:0] addr, bit [31:0] expected, bit [31:0] mask = '1, string label = "readback");
    ring_submit(1'b0, addr, '0, 1'b1, expected, mask, label);
  endtask

  // PROGRAMMING
  task automatic set_limits(int p, bit [VCS-1:0][COUNT_BITS-1:0] limits);
    for (int h = 0; h < half_count; h++) begin
      bit [31:0] data = '0;
      for (int j = 0; j < 4; j++) data[8*j +: COUNT_BITS] = limits[4*h+j];
      write_reg(ADDR_LIMIT + 8'(2*p + h), data);
    end
    bench_limit[p] = limits;
  endtask

  task automatic set_port(int p, bit enable, bit [7:0] depth);
    write_reg(ADDR_PORT_CTRL + 8'(p), {16'h0, depth, 7'h0, enable});
    bench_depth[p] = depth;
  endtask

  function automatic bit [VCS-1:0][COUNT_BITS-1:0] same_limits(int value);
    bit [VCS-1:0][COUNT_BITS-1:0] limits;
    for (int v = 0; v < VCS; v++) limits[v] = COUNT_BITS'(value);
    return limits;
  endfunction

  task automatic set_thresholds(int t0, int t1, int t2, int t3, int t4, int t5);
    write_reg(ADDR_THRESH, {3'b0, 13'(t1), 3'b0, 13'(t0)});
    write_reg(ADDR_THRESH + 8'd1, {3'b0, 13'(t3), 3'b0, 13'(t2)});
    write_reg(ADDR_THRESH + 8'd2, {3'b0, 13'(t5), 3'b0, 13'(t4)});
  endtask

  // Clears the link's view of a port that the DUT has just cleared.
  task automatic forget_link(int p, bit keep_downstream);
    replaying[p] = 1'b0;
    link_next[p] = '0;
    if (!keep_downstream) for (int v = 0; v < VCS; v++) held_downstream[p][v] = 0;
  endtask

  // DIRECTED CYCLES
  task automatic directed(output longint unsigned cycle);
    @(posedge core_clk);
    plan_pending = 1'b1;
    wait (!plan_pending);
    cycle = plan_cycle;
  endtask

  function automatic void apply_plan(ref tile_in_t in);
    for (int p = 0; p < TILE_PORTS; p++) begin
      if (plan_link[p]) begin
        in.tx_valid[p] = plan_tx[p];
        in.tx_vc[p*VC_BITS +: VC_BITS] = plan_tx_vc[p];
        in.tx_replay[p] = plan_tx_replay[p];
        in.cred_valid[p] = plan_credit[p];
        in.cred_vc[p*VC_BITS +: VC_BITS] = plan_credit_vc[p];
        in.ack_valid[p] = plan_ack[p];
        in.ack_nak[p] = plan_nak[p];
        in.ack_seq[p*SEQ_BITS +: SEQ_BITS] = plan_seq[p];
      end
      if (plan_request[p]) begin
        in.req_valid[p] = 1'b1;
        for (int c = 0; c < CANDIDATES; c++) begin
          int index = p * CANDIDATES + c;
          in.req_cand_valid[index] = plan_offered[p][c];
          in.req_cand_port[index*PORT_BITS +: PORT_BITS] = plan_ports[p][c];
          in.req_cand_hops[index*HOP_BITS +: HOP_BITS] = plan_hops[p][c];
        end
      end
    end
    plan_link = '0;
    plan_tx = '0;
    plan_credit = '0;
    plan_ack = '0;
    plan_request = '0;
  endfunction

  function automatic void put_idle(int p);
    plan_link[p] = 1'b1;
  endfunction

  function automatic void put_tx(int p, int vc, bit replay);
    plan_link[p] = 1'b1;
    plan_tx[p] = 1'b1;
    plan_tx_vc[p] = VC_BITS'(vc);
    plan_tx_replay[p] = replay;
  endfunction

  function automatic void put_credit(int p, int vc);
    plan_link[p] = 1'b1;
    plan_credit[p] = 1'b1;
    plan_credit_vc[p] = VC_BITS'(vc);
  endfunction

  function automatic void put_ack(int p, bit nak, int seq);
    plan_link[p] = 1'b1;
    plan_ack[p] = 1'b1;
    plan_nak[p] = nak;
    plan_seq[p] = SEQ_BITS'(seq);
  endfunction

  // Candidates past the fourth are left unoffered.
  function automatic void request_of(int p, bit [3:0] offered, int port0, int hop0, int port1, int hop1,
                                     int port2, int hop2, int port3, int hop3);
    plan_request[p] = 1'b1;
    plan_offered[p] = CANDIDATES'(offered);
    plan_ports[p] = '0;
    plan_hops[p] = '0;
    plan_ports[p][0] = PORT_BITS'(port0);
    plan_hops[p][0] = HOP_BITS'(hop0);
    plan_ports[p][1] = PORT_BITS'(port1);
    plan_hops[p][1] = HOP_BITS'(hop1);
    plan_ports[p][2] = PORT_BITS'(port2);
    plan_hops[p][2] = HOP_BITS'(hop2);
    plan_ports[p][3] = PORT_BITS'(port3);
    plan_hops[p][3] = HOP_BITS'(hop3);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic tile_out_t output_at(longint unsigned cycle);
    return history[cycle % HISTORY];
  endfunction

  // EXPECTATIONS
  // Directed checks are queued with the cycle whose output they read, and the
  // core loop checks them once that cycle has been sampled.
  typedef struct {
    bit replay;
    longint unsigned cycle;
    int port;
    bit valid;
    int first;
    int second;
    string label;
  } expectation_t;

  expectation_t expectations [$];

  task automatic expect_decision(longint unsigned request_cycle, int p, int cand, int port, string label);
    expectation_t entry;
    entry.replay = 1'b0;
    entry.cycle = request_cycle + 3;
    entry.port = p;
    entry.valid = 1'b1;
    entry.first = cand;
    entry.second = port;
    entry.label = label;
    expectations.push_back(entry);
  endtask

  task automatic expect_replay(longint unsigned ack_cycle, int p, bit valid, int seq, string label);
    expectation_t entry;
    entry.replay = 1'b1;
    entry.cycle = ack_cycle + 1;
    entry.port = p;
    entry.valid = valid;
    entry.first = seq;
    entry.second = 0;
    entry.label = label;
    expectations.push_back(entry);
  endtask

  function automatic void check_expectations();
    for (int k = 0; k < expectations.size(); k++) begin
      expectation_t entry = expectations[k];
      tile_out_t o;
      int p;
      if (entry.cycle > core_cycle) continue;
      o = output_at(entry.cycle);
      p = entry.port;
      if (entry.replay) begin
        if (o.link_replay_valid[p] !== entry.valid ||
            (entry.valid && o.link_replay_seq[p*SEQ_BITS +: SEQ_BITS] !== SEQ_BITS'(entry.first)))
          fail("retry", $sformatf("%s: port %0d replay %b/%0d expected %b/%0d", entry.label, p,
                                  o.link_replay_valid[p], o.link_replay_seq[p*SEQ_BITS +: SEQ_BITS],
                                  entry.valid, entry.first));
      end else if (o.dec_valid[p] !== 1'b1 || o.dec_cand[p*CAND_BITS +: CAND_BITS] !== CAND_BITS'(entry.first) ||
                   o.dec_port[p*PORT_BITS +: PORT_BITS] !== PORT_BITS'(entry.second)) begin
        fail("route", $sformatf("%s: port %0d decision %b/%0d/%0d expected 1/%0d/%0d", entry.label, p, o.dec_valid[p],
                                o.dec_cand[p*CAND_BITS +: CAND_BITS], o.dec_port[p*PORT_BITS +: PORT_BITS],
                                entry.first, entry.second));
      end
      expectations.delete(k);
      k--;
    end
  endfunction

  task automatic expect_status(int p, int occupancy, int next_seq, int oldest, bit [2:0] flags, string label);
    expect_reg(ADDR_STATUS + 8'(p), {8'(oldest), 8'(next_seq), 8'(occupancy), 5'h0, flags}, 32'hffff_ff07, label);
  endtask

  // RESETS
  task automatic reset_both();
    core_reset_hold = 1'b1;
    ring_reset_hold = 1'b1;
    core_cycles(16);
    repeat (3) @(posedge ring_clk);
    @(posedge core_clk);
    core_reset_hold = 1'b0;
    @(posedge ring_clk);
    ring_reset_hold = 1'b0;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic program_ports(int limit_low, int limit_high, bit [7:0] depth, bit [TILE_PORTS-1:0] enables);
    for (int p = 0; p < port_count; p++) begin
      bit [VCS-1:0][COUNT_BITS-1:0] limits;
      for (int v = 0; v < VCS; v++) limits[v] = COUNT_BITS'($urandom_range(limit_high, limit_low));
      set_limits(p, limits);
    end
    for (int p = 0; p < port_count; p++) set_port(p, enables[p], depth);
  endtask

  // WATCHDOG
  initial begin
    while (core_cycle < WATCHDOG_CORE_CYCLES) @(posedge core_clk);
    fail("watchdog", $sformatf("%s did not finish in %0d core cycles", test_name, WATCHDOG_CORE_CYCLES));
    finish_run();
  end

  function automatic void finish_run();
    finished = 1'b1;
    if (expectations.size() != 0) fail("bench", $sformatf("%0d directed checks never reached their cycle", expectations.size()));
    if (ring_requests.size() != 0) fail("bench", $sformatf("%0d register accesses never sent", ring_requests.size()));
    $display("RUN %s seed %0d tile %0d: %0d core cycles, %0d ring cycles, %0d ring responses, %0d mismatches",
             test_name, seed, tile_id, core_cycle, ring_cycle, node.responses, errors);
    foreach (errors_by_kind[kind]) $display("MISMATCHES %s %0d", kind, errors_by_kind[kind]);
    if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
      $fatal(1, "%s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // ASSERTIONS
  logic [PORTS*CONG_BITS-1:0] cong_in_delay [3];
  logic [TILE_PORTS*CANDIDATES*PORT_BITS-1:0] cand_port_delay [3];
  logic [TILE_PORTS*CANDIDATES-1:0] cand_valid_delay [3];
  logic [TILE_PORTS-1:0] accept_delay [3];
  logic [2:0] core_rst_delay = '0;
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    cong_in_delay[0] <= cong_in;
    cong_in_delay[1] <= cong_in_delay[0];
    cong_in_delay[2] <= cong_in_delay[1];
    cand_port_delay[0] <= req_cand_port;
    cand_port_delay[1] <= cand_port_delay[0];
    cand_port_delay[2] <= cand_port_delay[1];
    cand_valid_delay[0] <= req_cand_valid;
    cand_valid_delay[1] <= cand_valid_delay[0];
    cand_valid_delay[2] <= cand_valid_delay[1];
    accept_delay[0] <= req_valid & req_ready;
    accept_delay[1] <= accept_delay[0];
    accept_delay[2] <= accept_delay[1];
    core_rst_delay <= {core_rst_delay[1:0], core_rst_n === 1'b1};
    if (core_rst_n === 1'b0) core_reset_seen <= 1'b1;
  end

  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_reset_seen <= 1'b1;

  for (genvar p = 0; p < TILE_PORTS; p++) begin : g_port
    logic [CAND_BITS-1:0] cand;
    logic [PORT_BITS-1:0] chosen_port;
    logic [CONG_BITS-1:0] chosen_cong;
    logic chosen_offered;
    assign cand = dec_cand[p*CAND_BITS +: CAND_BITS];
    assign chosen_port = (cand < CANDIDATES) ? cand_port_delay[2][(p*CANDIDATES + cand)*PORT_BITS +: PORT_BITS] : '0;
    assign chosen_offered = (cand < CANDIDATES) ? cand_valid_delay[2][p*CANDIDATES + cand] : 1'b0;
    assign chosen_cong = cong_in_delay[2][chosen_port*CONG_BITS +: CONG_BITS];

    // a decision never names a candidate whose table value was 7
    a_no_dead_port: assert property (@(posedge core_clk) disable iff (finished)
      core_rst_delay == 3'b111 && dec_valid[p] && cand != NO_ROUTE |-> chosen_offered && chosen_cong != CONG_UNAVAILABLE &&
                                           dec_port[p*PORT_BITS +: PORT_BITS] == chosen_port)
      else fail("assertion", $sformatf("port %0d decision names candidate %0d (port %0d, table %0d)", p,
                                       $sampled(cand), $sampled(chosen_port), $sampled(chosen_cong)));

    a_no_route: assert property (@(posedge core_clk) disable iff (finished)
      core_reset_seen && dec_valid[p] |-> cand < CANDIDATES || (cand == NO_ROUTE && dec_port[p*PORT_BITS +: PORT_BITS] == '0))
      else fail("assertion", $sformatf("port %0d decision candidate %0d port %0d", p, $sampled(cand),
                                       $sampled(dec_port[p*PORT_BITS +: PORT_BITS])));

    // one decision per accepted request, three edges later
    a_decision_once: assert property (@(posedge core_clk) disable iff (finished)
      core_rst_delay == 3'b111 |-> dec_valid[p] === accept_delay[2][p])
      else fail("assertion", $sformatf("port %0d dec_valid %b for an accept of %b three edges earlier", p,
                                       $sampled(dec_valid[p]), $sampled(accept_delay[2][p])));
  end

  a_core_known: assert property (@(posedge core_clk) disable iff (finished)
    core_reset_seen |-> !$isunknown({req_ready, dec_valid, dec_port, dec_cand, link_vc_avail, link_tx_allow,
                                     link_replay_valid, link_replay_seq, cong_out}))
    else fail("assertion", "unknown core output after reset");

  a_core_reset_outputs: assert property (@(posedge core_clk) disable iff (finished)
    core_rst_n === 1'b0 |=> req_ready == '0 && dec_valid == '0 && link_replay_valid == '0 &&
                            link_vc_avail == '0 && link_tx_allow == '0 && &cong_out)
    else fail("assertion", "core outputs not at their reset values in reset");

  a_ring_known: assert property (@(posedge ring_clk) disable iff (finished)
    ring_reset_seen |-> !$isunknown(ring_out_valid))
    else fail("assertion", "unknown ring_out_valid after reset");

  a_ring_reset_outputs: assert property (@(posedge ring_clk) disable iff (finished)
    ring_rst_n === 1'b0 |=> ring_out_valid == 1'b0)
    else fail("assertion", "ring_out_valid high in reset");

  // TESTS
  string error_tests [$];

  initial begin : main
    // Without +seed each test takes its own, so the runs cover several tile numbers.
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      for (int i = 0; i < test_name.len(); i++) seed += int'(test_name[i]);
    end
    tile_id = 3'(seed % 8);
    $timeformat(-9, 3, " ns", 0);
    model = new(tile_id, 1'b1);
    node = new(tile_id, model);
    void'($urandom(seed));
    $display("RUN %s seed %0d tile %0d core period %0.3f ns ring period %0.3f ns", test_name, seed, tile_id,
             2.0 * core_half_ns, RING_PERIOD_NS);
    // The error tests may run one after another in one run, named in a list.
    if (test_name.substr(0, 5) == "error_") begin
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          error_tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      foreach (error_tests[k]) begin
        if (!(error_tests[k] inside {"error_flags", "error_clear", "error_reenable", "error_race"})) begin
          fail("bench", {"unknown test ", error_tests[k]});
          finish_run();
        end
      end
    end else if (!(test_name inside {"workload", "loops", "acknak", "core_reset", "ring_reset", "route", "registers",
                                     "congestion", "access_reset"})) begin
      fail("bench", {"unknown test ", test_name});
      finish_run();
    end
    test_started = 1'b1;
    wait (test_done);
    core_cycles(8);
    ring_wait_idle();
    core_cycles(8);
    finish_run();
  end

  // Each test runs in a process of its own, which keeps the build short.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "loops") begin
      test_loops();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "acknak") begin
      test_acknak();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "route") begin
      test_route();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "congestion") begin
      test_congestion();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "access_reset") begin
      test_access_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (error_tests.size() > 0) begin
      foreach (error_tests[k]) begin
        $display("RUN %s", error_tests[k]);
        case (error_tests[k])
          "error_flags": test_error_flags();
          "error_clear": test_error_clear();
          "error_reenable": test_error_reenable();
          default: test_error_race();
        endcase
      end
      test_done = 1'b1;
    end
  end

  // DIRECTED HELPERS
  task automatic launch_new(int p, int count, int vc);
    for (int i = 0; i < count; i++) begin
      longint unsigned cycle;
      put_idle(p);
      put_tx(p, vc, 1'b0);
      if (i > 0) put_credit(p, vc);
      directed(cycle);
    end
    send_credit(p, vc);
  endtask

  task automatic send_credit(int p, int vc);
    longint unsigned cycle;
    put_idle(p);
    put_credit(p, vc);
    directed(cycle);
  endtask

  task automatic send_ack(int p, bit nak, int seq, output longint unsigned cycle);
    put_idle(p);
    put_ack(p, nak, seq);
    directed(cycle);
  endtask

  // new flit with an ACK or NAK
  task automatic launch_and_ack(int p, int vc, bit nak, int seq, output longint unsigned cycle);
    put_idle(p);
    put_tx(p, vc, 1'b0);
    put_ack(p, nak, seq);
    directed(cycle);
    send_credit(p, vc);
  endtask


  task automatic set_cong(int port, int value);
    cong_drive[port*CONG_BITS +: CONG_BITS] = CONG_BITS'(value);
  endtask

  task automatic wait_model(int p, int occupancy, int limit_cycles, string label);
    int waited = 0;
    while (occupancy_of(model.state(), p) != occupancy && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit_cycles) fail("bench", $sformatf("%s: port %0d never reached occupancy %0d", label, p, occupancy));
  endtask

  task automatic clear_flags(int p);
    write_reg(ADDR_STATUS + 8'(p), 32'h7);
  endtask

  // WORKLOAD
  task automatic test_workload();
    reset_both();
    write_reg(ADDR_QUANT_WEIGHT, 32'd2);
    set_thresholds(12, 30, 50, 75, 100, 130);
    write_reg(ADDR_HOP_BIAS, {16'h0, 16'($urandom)});
    program_ports(40, 64, 8'd128, '1);
    set_port(7, 1'b1, 8'd200);
    cong_random = 1'b1;
    cong_dead_percent = 12;
    request_on = '1;
    request_percent = 100;
    link_on = '1;
    launch_percent = 100;
    return_percent = 0;
    ack_percent = 100;
    ack_lag = 10;
    nak_percent = 3;
    core_cycles(24);
    return_percent = 100;
    core_cycles(40);

    measuring = 1'b1;
    for (int p = 0; p < port_count; p += 3) begin
      bit [31:0] data;
      read_reg(ADDR_STATUS + 8'(p), data);
      read_reg(ADDR_OUTSTANDING + 8'(2 * p + 1), data);
    end
    while (measured_cycles < 3000) core_cycles(10);
    measuring = 1'b0;

    begin
      real port_cycles = real'(measured_cycles) * TILE_PORTS;
      real decisions = real'(measured_decisions) / port_cycles;
      real returns = real'(measured_returns) / port_cycles;
      real launches = real'(measured_launches) / port_cycles;
      $display("FIGURE decisions_per_port_cycle %0.3f", decisions);
      $display("FIGURE credit_updates_per_port_cycle %0.3f", returns);
      $display("FIGURE decision_latency_cycles %0d", max_latency);
      $display("workload: %0d cycles, %0d requests, launches %0.3f per port cycle, %0d NAKs, %0d replays",
               measured_cycles, measured_requests, launches, naks_sent, replays_started);
      if (launches < 0.99) fail("workload", $sformatf("links launched %0.3f per port cycle", launches));
      if (max_latency != 3 || min_latency != 3)
        fail("workload", $sformatf("decision latency %0d to %0d cycles, expected 3", min_latency, max_latency));
      if (naks_sent == 0 || replays_started == 0) fail("workload", "no NAK or replay in the workload");
    end

    // congestion of every port over the window
    // Every port is enabled and raises no flag, so it never reads 7, and a
    // value that never moves would leave the quantizer idle.
    for (int p = 0; p < port_count; p++) begin
      string counts = "";
      for (int value = 0; value < 8; value++) begin
        counts = {counts, $sformatf(" %0d", cong_cycles[p][value])};
        if (cong_cycles[p][value] == measured_cycles)
          fail("workload", $sformatf("port %0d at congestion %0d for all %0d measured cycles", p, value, measured_cycles));
      end
      $display("workload: port %0d cycles at congestion 0 to 7:%s", p, counts);
      if (cong_cycles[p][CONG_UNAVAILABLE] != 0)
        fail("workload", $sformatf("port %0d unavailable for %0d measured cycles", p, cong_cycles[p][CONG_UNAVAILABLE]));
    end
    link_on = '0;
    request_on = '0;
    core_cycles(8);
  endtask

  // CREDIT AND REPLAY LOOPS
  task automatic test_loops();
    longint unsigned cycle;
    bit [VCS-1:0][COUNT_BITS-1:0] limits;
    reset_both();
    set_limits(0, same_limits(1));
    set_limits(1, same_limits(2));
    limits = '0;
    limits[0] = 1;
    set_limits(2, limits);
    limits = '0;
    limits[5] = 2;
    set_limits(3, limits);
    for (int p = 4; p < port_count; p++) set_limits(p, same_limits(64));
    for (int p = 0; p < 4; p++) set_port(p, 1'b1, 8'd128);
    set_port(4, 1'b1, 8'd1);
    set_port(5, 1'b1, 8'd2);
    set_port(6, 1'b1, 8'd128);
    set_port(7, 1'b1, 8'd200);
    core_cycles(4);
    scoreboard_on = 1'b1;
    link_on = '1;
    launch_percent = 100;
    return_percent = 35;
    ack_percent = 50;
    ack_lag = 3;
    nak_percent = 2;
    ack_hold = 8'hC0;
    wait_model(6, MAX_DEPTH, 3000, "full window");
    wait_model(7, MAX_DEPTH, 600, "full window above 128");
    core_cycles(40);

    // full replay at depth 128
    send_ack(6, 1'b1, int'(model.state().oldest[6]), cycle);
    expect_replay(cycle, 6, 1'b1, int'(model.state().oldest[6]), "NAK at full depth");
    core_cycles(400);
    send_ack(7, 1'b0, int'(model.state().next_seq[7]), cycle);
    ack_hold = '0;
    core_cycles(1200);

    link_on = '0;
    core_cycles(40);
    scoreboard_on = 1'b0;
    for (int p = 0; p < port_count; p++) expect_reg(ADDR_STATUS + 8'(p), 32'h0, 32'h7);
    if (max_held[0] != 1 || max_held[2] != 1) fail("loops", $sformatf("limit 1 reached %0d and %0d", max_held[0], max_held[2]));
    if (max_held[1] != 2 || max_held[3] != 2) fail("loops", $sformatf("limit 2 reached %0d and %0d", max_held[1], max_held[3]));
    if (max_occupancy[4] != 1 || max_occupancy[5] != 2)
      fail("loops", $sformatf("depths 1 and 2 reached %0d and %0d", max_occupancy[4], max_occupancy[5]));
    if (max_occupancy[6] != MAX_DEPTH || max_occupancy[7] != MAX_DEPTH)
      fail("loops", $sformatf("depth 128 reached %0d and %0d", max_occupancy[6], max_occupancy[7]));
    if (replays_started == 0) fail("loops", "no replay");
  endtask

  // ACK AND NAK WINDOWS
  task automatic test_acknak();
    longint unsigned cycle;
    longint unsigned second;
    reset_both();
    program_ports(64, 64, 8'd128, '1);
    set_port(2, 1'b1, 8'd4);
    set_port(3, 1'b1, 8'd4);
    core_cycles(6);
    link_on = 8'hF0;
    request_on = '1;
    cong_random = 1'b1;
    ack_percent = 70;
    nak_percent = 8;
    bad_ack_percent = 4;

    // oldest 10, next 14, flit 10 corrupted
    launch_new(0, 14, 0);
    send_ack(0, 1'b0, 10, cycle);
    expect_status(0, 4, 14, 10, 3'b000, "ACK 10");
    send_ack(0, 1'b1, 10, cycle);
    expect_replay(cycle, 0, 1'b1, 10, "NAK 10");
    send_ack(0, 1'b1, 9, cycle);
    expect_replay(cycle, 0, 1'b0, 0, "NAK 9");
    expect_status(0, 4, 14, 10, 3'b100, "NAK 9 dropped");
    send_ack(0, 1'b0, 14, cycle);
    expect_status(0, 0, 14, 14, 3'b100, "ACK 14");
    clear_flags(0);
    expect_status(0, 0, 14, 14, 3'b000, "flags cleared");

    // NAK naming next_seq after a replayed copy was corrupted
    begin
      put_idle(2);
      put_tx(2, 0, 1'b0);
      directed(cycle);
      put_idle(2);
      put_tx(2, 0, 1'b1);
      directed(cycle);
      core_cycles(2);
      send_ack(2, 1'b1, 1, cycle);
      expect_replay(cycle, 2, 1'b1, 1, "NAK at next after a replayed copy");
      send_credit(2, 0);
      send_credit(2, 0);
      expect_status(2, 0, 1, 1, 3'b000, "NAK at next after a replayed copy");
    end

    // replay request for a flit that the next ACK frees
    begin
      longint unsigned second_cycle;
      launch_new(3, 2, 0);
      send_ack(3, 1'b1, 0, cycle);
      send_ack(3, 1'b0, 1, second_cycle);
      expect_replay(cycle, 3, 1'b1, 0, "NAK 0 before ACK 1");
      if (second_cycle != cycle + 1) fail("bench", "NAK and ACK not in consecutive cycles");
      if (output_at(second_cycle + 1).link_replay_valid[3] !== 1'b0) fail("retry", "replay request repeated after ACK 1");
      expect_status(3, 1, 2, 1, 3'b000, "NAK 0 then ACK 1");
    end

    // exact ranges at oldest 14, occupancy 5
    launch_new(0, 5, 1);
    send_ack(0, 1'b0, 20, cycle);
    expect_status(0, 5, 19, 14, 3'b100, "ACK one past next");
    clear_flags(0);
    send_ack(0, 1'b0, 13, cycle);
    expect_status(0, 5, 19, 14, 3'b100, "ACK one before oldest");
    clear_flags(0);
    send_ack(0, 1'b1, 20, cycle);
    expect_replay(cycle, 0, 1'b0, 0, "NAK one past next");
    send_ack(0, 1'b1, 13, cycle);
    expect_replay(cycle, 0, 1'b0, 0, "NAK one before oldest");
    expect_status(0, 5, 19, 14, 3'b100, "NAK out of the window");
    clear_flags(0);
    send_ack(0, 1'b0, 14, cycle);
    expect_status(0, 5, 19, 14, 3'b000, "ACK at oldest");
    send_ack(0, 1'b1, 14, cycle);
    expect_replay(cycle, 0, 1'b1, 14, "NAK at oldest");
    send_ack(0, 1'b1, 18, cycle);
    expect_replay(cycle, 0, 1'b1, 18, "NAK at the last flit");
    expect_status(0, 1, 19, 18, 3'b000, "NAK at the last flit");
    send_ack(0, 1'b1, 19, cycle);
    expect_replay(cycle, 0, 1'b1, 19, "NAK at next");
    expect_status(0, 0, 19, 19, 3'b000, "NAK at next");
    send_ack(0, 1'b1, 19, cycle);
    expect_replay(cycle, 0, 1'b1, 19, "NAK at next on an empty window");
    send_ack(0, 1'b0, 19, cycle);
    expect_status(0, 0, 19, 19, 3'b000, "ACK on an empty window");
    send_ack(0, 1'b1, 20, cycle);
    expect_replay(cycle, 0, 1'b0, 0, "NAK past next on an empty window");
    expect_status(0, 0, 19, 19, 3'b100, "NAK past next on an empty window");
    clear_flags(0);

    // ACK and NAK in the same cycle as a launch
    launch_and_ack(0, 2, 1'b0, 20, cycle);
    expect_status(0, 1, 20, 19, 3'b100, "ACK of the flit launched with it");
    clear_flags(0);
    launch_and_ack(0, 2, 1'b0, 20, cycle);
    expect_status(0, 1, 21, 20, 3'b000, "ACK with a launch");
    launch_and_ack(0, 2, 1'b1, 21, cycle);
    expect_replay(cycle, 0, 1'b1, 21, "NAK at next with a launch");
    expect_status(0, 1, 22, 21, 3'b000, "NAK at next with a launch");
    launch_and_ack(0, 2, 1'b1, 23, cycle);
    expect_replay(cycle, 0, 1'b0, 0, "NAK of the flit launched with it");
    expect_status(0, 2, 23, 21, 3'b100, "NAK of the flit launched with it");
    clear_flags(0);
    launch_and_ack(0, 2, 1'b1, 21, cycle);
    expect_replay(cycle, 0, 1'b1, 21, "NAK with a launch");
    expect_status(0, 3, 24, 21, 3'b000, "NAK with a launch");

    // NAK during a replay
    link_on[1] = 1'b1;
    ack_hold[1] = 1'b1;
    wait_model(1, 20, 400, "window of 20");
    launch_hold[1] = 1'b1;
    core_cycles(3);
    send_ack(1, 1'b1, int'(model.state().oldest[1]) + 2, cycle);
    expect_replay(cycle, 1, 1'b1, int'(model.state().oldest[1]), "first NAK");
    launch_hold[1] = 1'b0;
    core_cycles(4);
    if (!replaying[1]) fail("acknak", "link not replaying for the second NAK");
    send_ack(1, 1'b1, int'(model.state().oldest[1]) + 3, second);
    expect_replay(second, 1, 1'b1, int'(model.state().oldest[1]), "NAK during a replay");
    ack_hold[1] = 1'b0;
    core_cycles(60);

    // ranges across the sequence wrap on port 0
    launch_new(0, 240, 3);
    send_ack(0, 1'b0, 250, cycle);
    expect_status(0, 14, 8, 250, 3'b000, "window across the wrap");
    send_ack(0, 1'b0, 9, cycle);
    expect_status(0, 14, 8, 250, 3'b100, "ACK past next across the wrap");
    send_ack(0, 1'b0, 249, cycle);
    send_ack(0, 1'b1, 9, cycle);
    expect_replay(cycle, 0, 1'b0, 0, "NAK past next across the wrap");
    expect_status(0, 14, 8, 250, 3'b100, "ACK and NAK out of the window across the wrap");
    clear_flags(0);
    send_ack(0, 1'b1, 6, cycle);
    expect_replay(cycle, 0, 1'b1, 6, "NAK across the wrap");
    send_ack(0, 1'b0, 8, cycle);
    expect_status(0, 0, 8, 8, 3'b000, "ACK of everything across the wrap");

    link_on = '0;
    request_on = '0;
    core_cycles(10);
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    int unsigned responses;
    int underflow_ports;
    reset_both();
    write_reg(ADDR_QUANT_WEIGHT, 32'd1);
    set_thresholds(4, 12, 24, 40, 60, 90);
    write_reg(ADDR_HOP_BIAS, 32'h0000_3120);
    program_ports(8, 32, 8'd64, '1);
    link_on = '1;
    request_on = '1;
    cong_random = 1'b1;
    return_percent = 30;
    ack_percent = 50;
    nak_percent = 3;
    core_cycles(300);

    // reset in traffic with a write waiting
    core_reset_hold = 1'b1;
    return_hold = '1;
    core_cycles(4);
    responses = node.responses;
    fork
      write_reg(ADDR_HOP_BIAS, 32'h0000_9a5c);
    join_none
    core_cycles(120);
    if (node.responses != responses) fail("core_reset", "ring write answered while the core was in reset");

    // access in the first cycle after reset
    for (int p = 0; p < port_count; p++) begin
      request_of(p, 4'b1111, 8 * p, 0, 8 * p + 1, 1, 8 * p + 2, 2, 8 * p + 3, 3);
      put_credit(p, p);
      put_tx(p, (p + 1) % VCS, 1'b0);
    end
    @(posedge core_clk);
    plan_after_reset = 1'b1;
    plan_pending = 1'b1;
    core_reset_hold = 1'b0;
    wait (!plan_pending);
    plan_after_reset = 1'b0;
    for (int p = 0; p < port_count; p++) forget_link(p, 1'b1);
    for (int p = 0; p < port_count; p++)
      if (output_at(plan_cycle).req_ready[p] !== 1'b1) fail("core_reset", $sformatf("req_ready[%0d] low in the first cycle after reset", p));
    while (core_cycle < plan_cycle + 3) @(posedge core_clk);
    if (output_at(plan_cycle + 3).dec_valid !== '1)
      fail("core_reset", "no decision for a request in the first cycle after reset");
    while (node.responses == responses) @(posedge ring_clk);
    expect_reg(ADDR_HOP_BIAS, 32'h0000_9a5c);

    // late credit returns before new launches
    launch_hold = '1;
    program_ports(8, 32, 8'd64, '1);
    return_percent = 100;
    return_hold = '0;
    core_cycles(60);
    launch_hold = '0;
    return_percent = 30;
    core_cycles(340);
    underflow_ports = 0;
    for (int p = 0; p < port_count; p++) begin
      bit [31:0] data;
      read_reg(ADDR_STATUS + 8'(p), data);
      if (data[0]) underflow_ports++;
      read_reg(ADDR_OUTSTANDING + 8'(2 * p), data);
    end
    if (underflow_ports == 0) fail("core_reset", "no late credit return was flagged as an underflow");

    // read held across a second reset
    fork
      begin
        bit [31:0] data;
        read_reg(ADDR_PORT_CTRL + 8'd3, data);
      end
    join_none
    while (!(node.held && node.held_complete)) @(posedge ring_clk);
    core_reset_hold = 1'b1;
    core_cycles(80);
    core_reset_hold = 1'b0;
    for (int p = 0; p < port_count; p++) forget_link(p, 1'b1);
    ring_wait_idle();
    while (node.held) @(posedge ring_clk);
    program_ports(16, 48, 8'd100, '1);
    core_cycles(300);
    link_on = '0;
    request_on = '0;
    core_cycles(20);
  endtask

  // RING RESET ALONE
  task automatic test_ring_reset();
    int unsigned responses;
    bit [31:0] data;
    reset_both();
    program_ports(16, 48, 8'd96, '1);
    link_on = '1;
    request_on = '1;
    cong_random = 1'b1;
    return_percent = 60;
    ack_percent = 60;
    nak_percent = 2;

    // forwarding
    ring_packet(KIND_COMMAND, 1'b0, {1'b0, tile_id ^ 3'd1}, 8'h20, 32'h0);
    ring_packet(KIND_COMMAND, 1'b1, 4'd8, 8'h00, 32'h1234_5678);
    ring_packet(KIND_COMMAND, 1'b0, 4'd9, 8'h01, 32'h0);
    ring_packet(KIND_COMMAND, 1'b1, 4'd15, 8'h10, 32'hffff_ffff);
    ring_packet(KIND_RESPONSE, 1'b0, {1'b0, tile_id}, 8'h19, 32'hcafe_0001);
    ring_packet(KIND_ERROR, 1'b1, {1'b0, tile_id}, 8'h42, 32'h0);
    ring_packet(2'd3, 1'b0, {1'b0, tile_id}, 8'h00, 32'h5a5a_a5a5);
    ring_wait_idle();
    if (node.forwarded != 21) fail("ring_reset", $sformatf("%0d beats forwarded, expected 21", node.forwarded));
    write_reg(ADDR_HOP_BIAS, 32'h0000_4321);

    // reset with a read held in the node
    responses = node.responses;
    ring_packet(KIND_COMMAND, 1'b0, {1'b0, tile_id}, ADDR_STATUS + 8'd2, 32'h0);
    while (!(node.held && node.held_complete)) @(posedge ring_clk);
    ring_reset_hold = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_packet(KIND_COMMAND, 1'b1, 4'd8, 8'h02, 32'h0000_0400);
    repeat (6) @(posedge ring_clk);

    // command in the first cycle after the reset
    ring_wait_release = 1'b1;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset_hold = 1'b0;
      end
    join_none
    read_reg(ADDR_HOP_BIAS, data);
    if (node.responses != responses + 1) fail("ring_reset", "the held read was answered after the reset");
    if (data !== 32'h0000_4321) fail("ring_reset", $sformatf("HOP_BIAS %08h after a ring reset", data));

    // reset that ends in the middle of a packet
    ring_reset_hold = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_push(1'b1, {KIND_COMMAND, 1'b0, 1'b0, 4'd8, 8'h01});
    repeat (4) @(posedge ring_clk);
    ring_wait_release = 1'b1;
    ring_push(1'b0, 16'hdead);
    ring_push(1'b0, 16'hbeef);
    ring_packet(KIND_COMMAND, 1'b0, 4'd8, 8'h01, 32'h0);
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset_hold = 1'b0;
      end
    join_none
    expect_reg(ADDR_HOP_BIAS, 32'h0000_4321);

    // reset with a write held in the node
    ring_packet(KIND_COMMAND, 1'b1, {1'b0, tile_id}, ADDR_HOP_BIAS, 32'h0000_8888);
    while (!(node.held && node.held_complete)) @(posedge ring_clk);
    ring_reset_hold = 1'b1;
    repeat (5) @(posedge ring_clk);
    ring_reset_hold = 1'b0;
    repeat (2) @(posedge ring_clk);
    read_reg(ADDR_HOP_BIAS, data);
    if (data !== 32'h0000_4321 && data !== 32'h0000_8888)
      fail("ring_reset", $sformatf("HOP_BIAS %08h after a write cut by a ring reset", data));
    write_reg(ADDR_QUANT_WEIGHT, 32'd3);
    expect_reg(ADDR_QUANT_WEIGHT, 32'd3);
    core_cycles(200);
    link_on = '0;
    request_on = '0;
    core_cycles(20);
  endtask

  // CORE RESET AROUND A RING ACCESS
  // The first reset edge is swept from the first to the thirteenth core edge
  // after the node raises its request. From the fifth edge on the access has
  // landed before the reset, so a read returns the value from before the reset
  // and a write is not carried out again after it.
  task automatic test_access_reset();
    reset_both();
    request_on = '1;
    cong_random = 1'b1;
    for (int length = 0; length < 2; length++) begin
      for (int offset = 0; offset < 13; offset++) begin
        for (int write = 0; write < 2; write++) begin
          bit [31:0] original = {16'h0, 4'hA, 4'(offset), 4'(length), 4'(write)};
          bit [31:0] written = {16'h0, 4'h5, 4'(offset), 4'(length), 4'(write)};
          bit [31:0] data;
          bit error;
          bit done = 1'b0;
          bit landed = offset >= 4;
          string label = $sformatf("%s with a %0d-cycle reset from core edge %0d after the request",
                                   write ? "write" : "read", length ? 40 : 3, offset + 1);
          write_reg(ADDR_HOP_BIAS, original);
          fork
            begin
              ring_access(1'(write), ADDR_HOP_BIAS, written, data, error);
              done = 1'b1;
            end
          join_none
          while (!(node.held && node.held_complete)) @(posedge ring_clk);
          repeat (offset) @(posedge core_clk);
          core_reset_hold = 1'b1;
          core_cycles(length ? 40 : 3);
          core_reset_hold = 1'b0;
          wait (done);
          if (error) fail("access_reset", {label, ": error response"});
          else if (write && data !== written) fail("access_reset", $sformatf("%s: response data %08h", label, data));
          else if (!write && landed && data !== original)
            fail("access_reset", $sformatf("%s: read %08h, expected %08h from before the reset", label, data, original));
          read_reg(ADDR_HOP_BIAS, data);
          if (write && landed && data !== 32'h0)
            fail("access_reset", $sformatf("%s: HOP_BIAS %08h after the reset, the write ran again", label, data));
          else if (write && data !== 32'h0 && data !== written)
            fail("access_reset", $sformatf("%s: HOP_BIAS %08h after the reset", label, data));
          else if (!write && data !== 32'h0)
            fail("access_reset", $sformatf("%s: HOP_BIAS %08h after the reset", label, data));
        end
      end
    end
    request_on = '0;
    core_cycles(20);
  endtask

  // ROUTE SELECTION
  task automatic test_route();
    longint unsigned cycle;
    int hop_classes = 4;
    int bias_rounds = 12;
    reset_both();
    write_reg(ADDR_HOP_BIAS, {16'h0, 4'd15, 4'd3, 4'd6, 4'd0});
    for (int q = 0; q < PORTS; q++) set_cong(q, (q < 32) ? $urandom_range(6) : 7);
    set_cong(12, 3);
    set_cong(5, 2);
    set_cong(6, 2);
    set_cong(7, 6);
    set_cong(8, 6);
    for (int q = 20; q < 24; q++) set_cong(q, 1);
    core_cycles(4);

    // a dead port is never chosen, even when cheapest by bias
    request_of(0, 4'b0011, 44, 0, 12, 1, 0, 0, 0, 0);
    request_of(1, 4'b0011, 12, 1, 44, 0, 0, 0, 0, 0);
    request_of(2, 4'b0011, 5, 0, 6, 0, 0, 0, 0, 0);
    request_of(3, 4'b1100, 1, 0, 2, 0, 5, 0, 6, 0);
    request_of(4, 4'b1001, 6, 2, 0, 0, 0, 0, 5, 0);
    request_of(5, 4'b1111, 32, 0, 40, 1, 50, 2, 63, 3);
    request_of(6, 4'b0000, 5, 0, 6, 0, 12, 0, 20, 0);
    request_of(7, 4'b1110, 20, 0, 7, 3, 8, 3, 44, 0);
    directed(cycle);
    expect_decision(cycle, 0, 1, 12, "port 12 at 3 + 6 against dead port 44 at 7 + 0");
    expect_decision(cycle, 1, 0, 12, "dead port 44 second");
    expect_decision(cycle, 2, 0, 5, "tie to the lower index");
    expect_decision(cycle, 3, 2, 5, "tie among the upper candidates");
    expect_decision(cycle, 4, 3, 5, "cheaper upper candidate");
    expect_decision(cycle, 5, 7, 0, "every candidate dead");
    expect_decision(cycle, 6, 7, 0, "no candidate offered");
    expect_decision(cycle, 7, 1, 7, "cheapest not offered, cost 21 ties");

    // hop bias table
    for (int round = 0; round < hop_classes; round++) begin
      bit [3:0][3:0] bias;
      for (int h = 0; h < 4; h++) bias[h] = (h == round) ? 4'(round) : 4'(4 + 3 * h);
      write_reg(ADDR_HOP_BIAS, {16'h0, bias});
      core_cycles(2);
      for (int p = 0; p < port_count; p++) begin
        int shift = p % 4;
        request_of(p, 4'b1111, 20, shift, 21, (shift + 1) % 4, 22, (shift + 2) % 4, 23, (shift + 3) % 4);
      end
      directed(cycle);
      for (int p = 0; p < port_count; p++) begin
        int winner = (round - (p % 4) + 4) % 4;
        expect_decision(cycle, p, winner, 20 + winner, $sformatf("hop class %0d cheapest", round));
      end
    end

    // random candidates against a changing table and bias
    request_on = '1;
    request_percent = 90;
    offer_percent = 70;
    cong_random = 1'b1;
    cong_dead_percent = 30;
    for (int round = 0; round < bias_rounds; round++) begin
      write_reg(ADDR_HOP_BIAS, {16'h0, 16'($urandom)});
      core_cycles(100);
    end
    request_on = '0;
    core_cycles(10);
  endtask

  // REGISTERS
  function automatic bit [31:0] register_mask(bit [7:0] addr);
    if (addr < ADDR_PORT_CTRL) return 32'h7f7f_7f7f;
    if (addr < ADDR_QUANT_WEIGHT) return 32'h0000_ff01;
    if (addr == ADDR_QUANT_WEIGHT) return 32'h0000_0007;
    if (addr == ADDR_HOP_BIAS) return 32'h0000_ffff;
    return 32'h1fff_1fff;
  endfunction

  task automatic test_registers();
    longint unsigned cycle;
    bit [7:0] unmapped [10] = '{8'h1d, 8'h1e, 8'h1f, 8'h38, 8'h3f, 8'h40, 8'h7f, 8'h80, 8'hc3, 8'hff};
    int unmapped_count = 10;
    int register_end = int'(ADDR_OUTSTANDING) + 16;
    int config_end = 8'h1d;
    int status_start = int'(ADDR_STATUS);
    reset_both();

    // reset values
    for (int a = 0; a < register_end; a++) begin
      bit [31:0] expected = '0;
      if (!address_mapped(8'(a))) continue;
      if (a >= ADDR_THRESH && a < 8'h1d) expected = 32'h1fff_1fff;
      if (a >= ADDR_STATUS && a < ADDR_OUTSTANDING) expected = 32'h0000_0070;
      expect_reg(8'(a), expected);
    end

    // every register written and read back
    for (int a = 0; a < config_end; a++) begin
      bit [31:0] data = $urandom;
      if (a >= ADDR_PORT_CTRL && a < ADDR_QUANT_WEIGHT) data[0] = 1'b0;
      write_reg(8'(a), data);
      expect_reg(8'(a), data & register_mask(8'(a)));
    end
    for (int a = status_start; a < register_end; a++) begin
      write_reg(8'(a), 32'hffff_fff8);
      expect_reg(8'(a), (a < ADDR_OUTSTANDING) ? 32'h0000_0070 : 32'h0);
    end

    // unmapped addresses
    for (int k = 0; k < unmapped_count; k++) begin
      bit [31:0] data;
      bit error;
      ring_access(1'b1, unmapped[k], 32'hffff_ffff, data, error);
      if (!error || data !== '0) fail("registers", $sformatf("write to %02h gave error %b data %08h", unmapped[k], error, data));
      ring_access(1'b0, unmapped[k], 32'h0, data, error);
      if (!error || data !== '0) fail("registers", $sformatf("read of %02h gave error %b data %08h", unmapped[k], error, data));
    end
    expect_reg(ADDR_HOP_BIAS, model.state().hop_bias);

    // sticky flags and write 1 to clear
    begin
      bit [VCS-1:0][COUNT_BITS-1:0] limits = same_limits(4);
      limits[2] = '0;
      set_limits(2, limits);
    end
    set_limits(3, same_limits(0));
    set_port(2, 1'b1, 8'd64);
    set_port(3, 1'b1, 8'd64);
    core_cycles(4);
    send_credit(2, 1);
    begin
      put_idle(2);
      put_tx(2, 2, 1'b0);
      put_ack(2, 1'b0, 5);
      directed(cycle);
    end
    expect_reg(ADDR_STATUS + 8'd2, 32'h0000_0007, 32'h0000_0007);
    write_reg(ADDR_STATUS + 8'd2, 32'h0000_0002);
    expect_reg(ADDR_STATUS + 8'd2, 32'h0000_0005, 32'h0000_0007);
    write_reg(ADDR_STATUS + 8'd2, 32'h0000_0000);
    expect_reg(ADDR_STATUS + 8'd2, 32'h0000_0005, 32'h0000_0007);
    write_reg(ADDR_STATUS + 8'd2, 32'h0000_0005);
    expect_reg(ADDR_STATUS + 8'd2, 32'h0000_0000, 32'h0000_0007);

    // count held at 127 by replayed launches on a VC with no credit
    for (int i = 0; i < 130; i++) begin
      put_idle(3);
      put_tx(3, 4, 1'b1);
      directed(cycle);
    end
    expect_reg(ADDR_OUTSTANDING + 8'd7, 32'h0000_007f, 32'h0000_007f);
    expect_reg(ADDR_STATUS + 8'd3, 32'h0000_0002, 32'h0000_0007);
    write_reg(ADDR_STATUS + 8'd3, 32'h0000_0002);
    put_idle(3);
    put_tx(3, 4, 1'b1);
    put_credit(3, 4);
    directed(cycle);
    expect_reg(ADDR_OUTSTANDING + 8'd7, 32'h0000_007f, 32'h0000_007f);
    expect_reg(ADDR_STATUS + 8'd3, 32'h0000_0002, 32'h0000_0007);
    for (int i = 0; i < 128; i++) send_credit(3, 4);
    expect_reg(ADDR_OUTSTANDING + 8'd7, 32'h0, 32'h0000_007f);
    expect_reg(ADDR_STATUS + 8'd3, 32'h0000_0003, 32'h0000_0007);
    write_reg(ADDR_STATUS + 8'd3, 32'h0000_0007);

    // flag raised after the clearing write has landed
    // The request reaches the core side through a two-stage synchronizer, so
    // the write lands by the fourth core edge after the ring edge that raises
    // it, and an underflow at the sixth edge must survive the access.
    send_credit(2, 6);
    begin
      bit clear_done = 1'b0;
      fork
        begin
          write_reg(ADDR_STATUS + 8'd2, 32'h0000_0001);
          clear_done = 1'b1;
        end
      join_none
      while (!(node.held && node.held_complete)) @(posedge ring_clk);
      core_cycles(4);
      send_credit(2, 6);
      while (!clear_done) @(posedge ring_clk);
    end
    expect_reg(ADDR_STATUS + 8'd2, 32'h0000_0001, 32'h0000_0001, "underflow after a landed clear");
    write_reg(ADDR_STATUS + 8'd2, 32'h0000_0007);

    // limit changes and a disable while traffic flows
    set_limits(0, same_limits(8));
    set_limits(1, same_limits(6));
    set_port(0, 1'b1, 8'd32);
    set_port(1, 1'b1, 8'd32);
    link_on = 8'h03;
    request_on = '1;
    cong_random = 1'b1;
    return_percent = 40;
    ack_percent = 60;
    core_cycles(60);
    set_limits(0, same_limits(2));
    core_cycles(40);
    set_limits(0, same_limits(30));
    core_cycles(40);
    set_limits(0, same_limits(0));
    core_cycles(40);
    set_limits(0, same_limits(16));
    set_port(1, 1'b0, 8'd32);
    forget_link(1, 1'b1);
    core_cycles(60);
    expect_reg(ADDR_OUTSTANDING + 8'd2, 32'h0);
    expect_reg(ADDR_OUTSTANDING + 8'd3, 32'h0);
    set_port(1, 1'b1, 8'd32);
    core_cycles(200);
    link_on = '0;
    request_on = '0;
    core_cycles(20);
  endtask

  // CONGESTION
  task automatic test_congestion();
    longint unsigned cycle;
    reset_both();
    set_thresholds(10, 20, 30, 40, 50, 60);
    for (int p = 0; p < port_count; p++) set_limits(p, same_limits(64));
    for (int p = 0; p < port_count; p++) set_port(p, 1'b1, 8'd128);
    core_cycles(4);

    // occupancy alone, with weight 0
    link_on = 8'h01;
    ack_hold = 8'h01;
    ack_percent = 100;
    ack_lag = 0;
    return_percent = 100;
    wait_model(0, 70, 400, "occupancy 70");
    ack_hold[0] = 1'b0;
    ack_percent = 20;
    ack_lag = 1;
    core_cycles(200);

    // deficit with weights 3 and 7
    write_reg(ADDR_QUANT_WEIGHT, 32'd3);
    set_thresholds(30, 60, 90, 120, 150, 180);
    ack_percent = 100;
    ack_lag = 0;
    return_hold = 8'h02;
    link_on = 8'h03;
    core_cycles(80);
    launch_hold = 8'h02;
    return_hold = '0;
    return_percent = 100;
    core_cycles(100);
    write_reg(ADDR_QUANT_WEIGHT, 32'd7);
    launch_hold = '0;
    return_hold = 8'h02;
    core_cycles(40);
    return_hold = '0;
    launch_hold = 8'h02;
    core_cycles(60);
    launch_hold = '0;

    // disabled port reads 7
    set_port(0, 1'b0, 8'd128);
    forget_link(0, 1'b0);
    core_cycles(10);
    set_port(0, 1'b1, 8'd128);
    core_cycles(40);
    link_on = '0;
    core_cycles(20);

    // the table follows cong_in one edge later
    write_reg(ADDR_HOP_BIAS, 32'h0);
    set_cong(30, 1);
    set_cong(31, 2);
    core_cycles(3);
    request_of(2, 4'b0011, 30, 0, 31, 0, 0, 0, 0, 0);
    directed(cycle);
    expect_decision(cycle, 2, 0, 30, "before the change");
    request_of(2, 4'b0011, 30, 0, 31, 0, 0, 0, 0, 0);
    @(posedge core_clk);
    set_cong(30, 5);
    plan_pending = 1'b1;
    wait (!plan_pending);
    expect_decision(plan_cycle, 2, 1, 31, "cong_in changed in the request cycle");
    request_of(2, 4'b0011, 30, 0, 31, 0, 0, 0, 0, 0);
    @(posedge core_clk);
    plan_pending = 1'b1;
    @(posedge core_clk);
    set_cong(30, 0);
    expect_decision(plan_cycle, 2, 1, 31, "cong_in changed after the request cycle");
    core_cycles(4);

    // reset reads 7
    core_reset_hold = 1'b1;
    core_cycles(6);
    core_reset_hold = 1'b0;
    core_cycles(10);
    for (int p = 0; p < 2; p++)
      for (int value_index = 0; value_index < 8; value_index++)
        if (!cong_seen[p][value_index]) fail("congestion", $sformatf("port %0d never showed congestion %0d", p, value_index));
  endtask

  // ERROR PORTS
  // A port with a STATUS flag set reports congestion 7. A flag set at edge F
  // gives 7 on cong_out from edge F+2, and a clear that lands at edge C with
  // every flag 0 afterwards gives the computed value again from edge C+2.
  // Inputs applied in core cycle c are taken at edge c, and what edge c
  // registers is in history[c+1]. So a flag raised in cycle F shows 7 from
  // history[F+3], and a clear landing at edge C shows a value from
  // history[C+3].
  localparam int CAL_PORT = 7;                  // idle, for the landing edge of aligned accesses

  realtime core_rise_time = 0.0;
  real ring_phase_target = -1.0;
  int ring_landing = -1;                        // core edges from the aligned ring edge to the landing

  always @(posedge core_clk) core_rise_time = $realtime;

  function automatic string flag_name(int flag);
    if (flag == FLAG_UNDERFLOW) return "cred_underflow";
    if (flag == FLAG_OVERRUN) return "overrun";
    return "ack_window";
  endfunction

  function automatic bit [CONG_BITS-1:0] cong_at(longint unsigned cycle, int p);
    tile_out_t o = output_at(cycle);
    return o.cong_out[p*CONG_BITS +: CONG_BITS];
  endfunction

  // cong_out of port p in history[first] to history[last] is 7, or a computed value.
  task automatic expect_unavailable(int p, longint unsigned first, longint unsigned last, bit unavailable, string label);
    if (last - first >= HISTORY - 8) fail("bench", {label, ": window longer than the history"});
    while (core_cycle < last) @(posedge core_clk);
    for (longint unsigned c = first; c <= last; c++) begin
      if ((cong_at(c, p) == CONG_UNAVAILABLE) != unavailable) begin
        string expected = unavailable ? "7" : "a computed value";
        fail("error", $sformatf("%s: port %0d cong_out %0d in cycle %0d, expected %s", label, p, cong_at(c, p), c, expected));
        break;
      end
    end
  endtask

  function automatic void schedule_error(int p, int flag, longint unsigned cycle);
    if (cycle <= core_cycle) fail("bench", $sformatf("error on port %0d scheduled for cycle %0d, already past", p, cycle));
    inject_flag[p] = flag;
    inject_cycle[p] = cycle;
  endfunction

  task automatic inject_error(int p, int flag, output longint unsigned cycle);
    int waited = 0;
    if (flag == FLAG_UNDERFLOW) begin
      while ((held_downstream[p][ERROR_VC] != 0 || model.state().count[p][ERROR_VC] != 0) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
    end
    cycle = core_cycle + 2;
    schedule_error(p, flag, cycle);
    while (core_cycle <= cycle) @(posedge core_clk);
    if (inject_flag[p] >= 0) fail("bench", $sformatf("%s on port %0d not raised", flag_name(flag), p));
  endtask

  function automatic bit [31:0] status_of(bit [2:0] flags);
    return {25'h0, CONG_UNAVAILABLE, 1'b0, flags};
  endfunction

  // Waits for a ring_clk edge at the same phase of core_clk as at every
  // earlier call, so that an access sent from there takes the same core edges
  // through the request synchronizer. The phase steps by a few picoseconds a
  // ring cycle and comes back within a few hundred ring cycles.
  task automatic ring_align(output longint unsigned cycle);
    real period = 2.0 * core_half_ns;
    int waited = 0;
    repeat (4) @(posedge ring_clk);
    forever begin
      real phase;
      @(posedge ring_clk);
      phase = ($realtime - core_rise_time) / period;
      if (ring_phase_target < 0.0 && phase > 0.2 && phase < 0.3) ring_phase_target = phase;
      if (ring_phase_target >= 0.0 && phase > ring_phase_target - 0.0001 && phase < ring_phase_target + 0.0001) break;
      waited++;
      if (waited > 4000) begin
        fail("bench", "ring_clk never came back to its aligned phase");
        break;
      end
    end
    cycle = core_cycle;
  endtask

  // Sends a write from an aligned ring edge and returns its landing edge.
  task automatic aligned_write(bit [7:0] addr, bit [31:0] data, output longint unsigned landing);
    longint unsigned start;
    if (ring_landing < 0) fail("bench", "aligned write before the landing edge was measured");
    ring_align(start);
    landing = start + longint'(ring_landing);
    @(negedge ring_clk);
    write_reg(addr, data);
  endtask

  // A limit write to the idle CAL_PORT shows its landing edge C on
  // link_vc_avail, which rises at edge C+1.
  task automatic calibrate_landing();
    longint unsigned start;
    int found = -1;
    set_limits(CAL_PORT, '0);
    set_port(CAL_PORT, 1'b1, 8'd64);
    core_cycles(4);
    ring_align(start);
    @(negedge ring_clk);
    write_reg(ADDR_LIMIT + 8'(2 * CAL_PORT), 32'h0404_0404);
    for (int v = 0; v < 4; v++) bench_limit[CAL_PORT][v] = 7'd4;
    core_cycles(2);
    for (longint unsigned c = start + 1; c <= core_cycle && found < 0; c++)
      if (output_at(c).link_vc_avail[CAL_PORT*VCS] === 1'b1) found = int'(c - start) - 2;
    if (found < 4) fail("bench", $sformatf("limit write to port %0d never showed on link_vc_avail", CAL_PORT));
    else if (ring_landing >= 0 && found != ring_landing)
      fail("bench", $sformatf("aligned write landed %0d edges after the ring edge, before %0d", found, ring_landing));
    ring_landing = found;
  endtask

  task automatic error_setup(bit traffic);
    reset_both();
    link_on = '0;
    request_on = '0;
    cong_random = 1'b0;
    launch_hold = '0;
    return_hold = '0;
    ack_hold = '0;
    launch_percent = 100;
    return_percent = 100;
    ack_percent = 60;
    ack_lag = 8;
    nak_percent = 2;
    bad_ack_percent = 0;
    for (int p = 0; p < port_count; p++) begin
      forget_link(p, 1'b0);
      inject_flag[p] = -1;
    end
    write_reg(ADDR_QUANT_WEIGHT, 32'd1);
    set_thresholds(4, 12, 24, 40, 60, 90);
    calibrate_landing();
    for (int p = 0; p < CAL_PORT; p++) begin
      bit [VCS-1:0][COUNT_BITS-1:0] limits;
      for (int v = 0; v < VCS; v++) limits[v] = COUNT_BITS'($urandom_range(48, 16));
      limits[ERROR_VC] = '0;
      set_limits(p, limits);
      set_port(p, 1'b1, 8'd64);
    end
    core_cycles(4);
    if (traffic) begin
      link_on = 8'h7f;
      request_on = '1;
      cong_random = 1'b1;
      core_cycles(60);
    end
  endtask

  // Each flag alone in traffic, and its clear.
  task automatic test_error_flags();
    error_setup(1'b1);
    for (int flag = 0; flag < 3; flag++) begin
      int p = 1 + 2 * flag;
      string name = flag_name(flag);
      longint unsigned raised;
      longint unsigned cleared;
      inject_error(p, flag, raised);
      expect_unavailable(p, raised - 30, raised + 2, 1'b0, {name, " before the flag"});
      expect_unavailable(p, raised + 3, raised + 80, 1'b1, {name, " set"});
      expect_reg(ADDR_STATUS + 8'(p), status_of(3'(1 << flag)), 32'h77, {name, " alone in STATUS"});
      aligned_write(ADDR_STATUS + 8'(p), 32'(1 << flag), cleared);
      expect_unavailable(p, cleared - 20, cleared + 2, 1'b1, {name, " before its clear"});
      expect_unavailable(p, cleared + 3, cleared + 80, 1'b0, {name, " cleared"});
      expect_reg(ADDR_STATUS + 8'(p), 32'h0, 32'h7, {name, " cleared in STATUS"});
    end

    // random out-of-window ACKs in traffic, then the clear of every port
    begin
      int flagged = 0;
      bad_ack_percent = 1;
      core_cycles(600);
      bad_ack_percent = 0;
      core_cycles(10);
      for (int p = 0; p < CAL_PORT; p++) begin
        bit [31:0] data;
        read_reg(ADDR_STATUS + 8'(p), data);
        if (data[2]) flagged++;
        write_reg(ADDR_STATUS + 8'(p), 32'h7);
      end
      if (flagged == 0) fail("error", "no port flagged a random out-of-window ACK");
      core_cycles(40);
    end
    link_on = '0;
    request_on = '0;
    core_cycles(20);
  endtask

  // Two flags, and a clear of one of them.
  task automatic test_error_clear();
    error_setup(1'b1);
    for (int round = 0; round < 3; round++) begin
      int p = 2 * round;
      int first = round;
      int second = (round + 2) % 3;
      bit [2:0] both = 3'((1 << first) | (1 << second));
      longint unsigned raised;
      longint unsigned second_raised;
      longint unsigned cleared;
      inject_error(p, first, raised);
      core_cycles(6);
      inject_error(p, second, second_raised);
      expect_unavailable(p, raised + 3, second_raised + 40, 1'b1, "two flags set");
      expect_reg(ADDR_STATUS + 8'(p), status_of(both), 32'h77, "two flags in STATUS");
      aligned_write(ADDR_STATUS + 8'(p), 32'(1 << first), cleared);
      expect_unavailable(p, cleared - 20, cleared + 120, 1'b1, {flag_name(first), " cleared, ", flag_name(second), " still set"});
      expect_reg(ADDR_STATUS + 8'(p), status_of(3'(1 << second)), 32'h77, "one flag left in STATUS");
      write_reg(ADDR_STATUS + 8'(p), 32'(1 << first));
      expect_unavailable(p, core_cycle - 60, core_cycle, 1'b1, {flag_name(first), " cleared again"});
      aligned_write(ADDR_STATUS + 8'(p), 32'(1 << second), cleared);
      expect_unavailable(p, cleared - 20, cleared + 2, 1'b1, {flag_name(second), " before its clear"});
      expect_unavailable(p, cleared + 3, cleared + 80, 1'b0, {"both flags cleared, last ", flag_name(second)});
    end
    link_on = '0;
    request_on = '0;
    core_cycles(20);
  endtask

  // Disable, new limits and enable with a flag still set, then the enable
  // sequence that clears STATUS before the enable.
  task automatic test_error_reenable();
    int p = 3;
    longint unsigned raised;
    longint unsigned enabled;
    longint unsigned cleared;
    bit [VCS-1:0][COUNT_BITS-1:0] limits = same_limits(20);
    limits[ERROR_VC] = '0;
    error_setup(1'b1);

    // without a STATUS write
    inject_error(p, FLAG_ACK_WINDOW, raised);
    expect_unavailable(p, raised + 3, raised + 40, 1'b1, "ack_window set");
    set_port(p, 1'b0, 8'd64);
    forget_link(p, 1'b0);
    core_cycles(10);
    set_limits(p, limits);
    aligned_write(ADDR_PORT_CTRL + 8'(p), {16'h0, 8'd48, 7'h0, 1'b1}, enabled);
    bench_depth[p] = 8'd48;
    expect_unavailable(p, enabled - 20, enabled + 160, 1'b1, "enabled again with ack_window set");
    expect_reg(ADDR_STATUS + 8'(p), status_of(3'b100), 32'h77, "ack_window kept across the enable");
    aligned_write(ADDR_STATUS + 8'(p), 32'h7, cleared);
    expect_unavailable(p, cleared - 20, cleared + 2, 1'b1, "enabled port before the clear");
    expect_unavailable(p, cleared + 3, cleared + 80, 1'b0, "enabled port after the clear");

    // STATUS cleared before the enable
    inject_error(p, FLAG_UNDERFLOW, raised);
    expect_unavailable(p, raised + 3, raised + 40, 1'b1, "cred_underflow set");
    set_port(p, 1'b0, 8'd48);
    forget_link(p, 1'b0);
    core_cycles(10);
    limits = same_limits(12);
    limits[ERROR_VC] = '0;
    set_limits(p, limits);
    write_reg(ADDR_STATUS + 8'(p), 32'h7);
    expect_reg(ADDR_STATUS + 8'(p), status_of(3'b000), 32'h77, "STATUS cleared while disabled");
    aligned_write(ADDR_PORT_CTRL + 8'(p), {16'h0, 8'd64, 7'h0, 1'b1}, enabled);
    bench_depth[p] = 8'd64;
    expect_unavailable(p, enabled - 20, enabled + 2, 1'b1, "disabled port before its enable");
    expect_unavailable(p, enabled + 3, enabled + 120, 1'b0, "port enabled after the clear");
    link_on = '0;
    request_on = '0;
    core_cycles(20);
  endtask

  // CLEAR RACING A NEW ERROR
  // Each repetition starts from a core reset with ack_window set on an idle
  // port, and sends the clearing write from the aligned ring edge, so that it
  // lands at the same edge C every time. A new error is raised at edge C+d,
  // for d from -4 to 4. Before C the clear removes it too. At C the flag
  // stays set, so the port never leaves 7. After C the port shows a computed
  // value from C+2 to C+d+1 and 7 again from C+d+2.
  task automatic test_error_race();
    int p = 2;
    error_setup(1'b0);
    for (int flag = 0; flag < 3; flag++) begin
      int stayed = 0;
      int stayed_offset = 0;
      for (int offset = -4; offset <= 4; offset++) begin
        string label = $sformatf("%s at C%s%0d", flag_name(flag), offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
        longint unsigned start;
        longint unsigned raised;
        longint unsigned landing;
        longint unsigned error_edge;
        longint unsigned last;
        bit never_left = 1'b1;

        // same start
        core_reset_hold = 1'b1;
        core_cycles(4);
        core_reset_hold = 1'b0;
        for (int q = 0; q < port_count; q++) forget_link(q, 1'b0);
        core_cycles(2);
        set_port(p, 1'b1, 8'd64);
        core_cycles(4);
        inject_error(p, FLAG_ACK_WINDOW, raised);
        expect_unavailable(p, raised + 3, raised + 6, 1'b1, "ack_window before the race");

        // race
        ring_align(start);
        landing = start + longint'(ring_landing);
        error_edge = landing + longint'(offset);
        schedule_error(p, flag, error_edge);
        @(negedge ring_clk);
        write_reg(ADDR_STATUS + 8'(p), 32'h7);
        last = (error_edge > landing ? error_edge : landing) + 16;
        while (core_cycle < last) @(posedge core_clk);
        for (longint unsigned c = start + 1; c <= last; c++) begin
          bit expected;
          bit seen = cong_at(c, p) == CONG_UNAVAILABLE;
          if (c <= landing + 2) expected = 1'b1;
          else if (offset < 0) expected = 1'b0;
          else if (offset == 0) expected = 1'b1;
          else expected = c >= error_edge + 3;
          if (!seen) never_left = 1'b0;
          if (seen != expected) begin
            string value = expected ? "7" : "a computed value";
            fail("race", $sformatf("%s: port %0d cong_out %0d in cycle %0d, clear at %0d, expected %s", label, p,
                                   cong_at(c, p), c, landing, value));
            break;
          end
        end
        if (never_left) begin
          stayed++;
          stayed_offset = offset;
        end
        expect_reg(ADDR_STATUS + 8'(p), offset < 0 ? 32'h0 : 32'(1 << flag), 32'h7, {label, ": STATUS"});
      end
      if (stayed != 1 || stayed_offset != 0)
        fail("race", $sformatf("%s: %0d offsets kept the port at 7, expected only C", flag_name(flag), stayed));
    end

    // the landing edge has not moved
    core_reset_hold = 1'b1;
    core_cycles(4);
    core_reset_hold = 1'b0;
    core_cycles(2);
    calibrate_landing();
    $display("NOTE aligned writes landed %0d core edges after the ring edge", ring_landing);
  endtask

endmodule
