diff --git a/rtl/tile/congestion_quantizer.sv b/rtl/tile/congestion_quantizer.sv
--- a/rtl/tile/congestion_quantizer.sv
+++ b/rtl/tile/congestion_quantizer.sv
@@ -5,6 +5,7 @@ module congestion_quantizer
   input  logic                        clk,
   input  logic                        rst_n,
   input  logic                        enable,
+  input  logic                        error,
   input  logic [2:0]                  weight,
   input  logic [5:0][12:0]            thresholds,
   input  logic [9:0]                  deficit,
@@ -21,7 +22,7 @@ module congestion_quantizer
     if (!rst_n) begin
       live <= 1'b0;
     end else begin
-      live <= enable;
+      live <= enable && !error;
     end
   end
 
diff --git a/rtl/tile/cru_tile.sv b/rtl/tile/cru_tile.sv
--- a/rtl/tile/cru_tile.sv
+++ b/rtl/tile/cru_tile.sv
@@ -55,6 +55,7 @@ module cru_tile
 
   logic [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]  limit;
   logic [TILE_PORTS-1:0]                           port_enable;
+  logic [TILE_PORTS-1:0]                           port_error;
   logic [TILE_PORTS-1:0][7:0]                      depth;
   logic [TILE_PORTS-1:0][2:0]                      weight;
   logic [3:0][3:0]                                 hop_bias;
@@ -138,6 +139,7 @@ module cru_tile
       .clk        (core_clk),
       .rst_n      (core_rst_n),
       .enable     (port_enable[p]),
+      .error      (port_error[p]),
       .weight     (weight[p]),
       .thresholds (thresholds),
       .deficit    (deficit[p]),
@@ -193,6 +195,7 @@ module cru_tile
     .read_error    (read_error),
     .limit         (limit),
     .port_enable   (port_enable),
+    .port_error    (port_error),
     .depth         (depth),
     .weight        (weight),
     .hop_bias      (hop_bias),
diff --git a/rtl/tile/tile_config.sv b/rtl/tile/tile_config.sv
--- a/rtl/tile/tile_config.sv
+++ b/rtl/tile/tile_config.sv
@@ -17,6 +17,7 @@ module tile_config
   // SETTINGS
   output logic [TILE_PORTS-1:0][VCS-1:0][COUNT_BITS-1:0]  limit,
   output logic [TILE_PORTS-1:0]                           port_enable,
+  output logic [TILE_PORTS-1:0]                           port_error,  // any sticky flag set
   output logic [TILE_PORTS-1:0][7:0]                      depth,
   output logic [TILE_PORTS-1:0][2:0]                      weight,      // copy per port
   output logic [3:0][3:0]                                 hop_bias,
@@ -139,6 +140,13 @@ module tile_config
     end
   end
 
+  // PORT ERRORS
+  always_comb begin
+    for (int p = 0; p < TILE_PORTS; p++) begin
+      port_error[p] = |sticky[p];
+    end
+  end
+
   // READ MUX
   always_comb begin
     for (int k = 0; k < 4; k++) begin
diff --git a/tb/model/cru_model_pkg.sv b/tb/model/cru_model_pkg.sv
--- a/tb/model/cru_model_pkg.sv
+++ b/tb/model/cru_model_pkg.sv
@@ -180,7 +180,7 @@ package cru_model_pkg;
       int score;
       n.cong[p] = s.stage_live[p] ? level(s.stage_score[p], s.thresh) : CONG_UNAVAILABLE;
       score = int'(s.weight) * deficit(s, p) + int'(SEQ_BITS'(s.next_seq[p] - s.oldest[p]));
-      n.stage_live[p] = s.enable[p];
+      n.stage_live[p] = s.enable[p] && s.sticky[p] == '0;
       n.stage_score[p] = SCORE_BITS'(score);
     end
 
diff --git a/tb/tile/cru_tile_tb.sv b/tb/tile/cru_tile_tb.sv
--- a/tb/tile/cru_tile_tb.sv
+++ b/tb/tile/cru_tile_tb.sv
@@ -128,6 +128,13 @@ module cru_tile_tb;
   int unsigned cong_dead_percent = 10;
   logic [PORTS*CONG_BITS-1:0] cong_drive = '1;
 
+  // ERROR INJECTION
+  // A test names the core cycle and the STATUS flag, and the port's link
+  // raises it in that cycle in place of its own traffic.
+  localparam int ERROR_VC = 7;                  // limit 0 in the error tests
+  int inject_flag [TILE_PORTS];                 // FLAG_* bit, or -1
+  longint unsigned inject_cycle [TILE_PORTS];
+
   // DIRECTED INPUTS
   bit [TILE_PORTS-1:0] plan_link = '0;          // link inputs come from the plan
   bit [TILE_PORTS-1:0] plan_tx = '0;
@@ -182,6 +189,7 @@ module cru_tile_tb;
       for (int v = 0; v < VCS; v++) held_downstream[p][v] = 0;
     end
     for (int k = 0; k < HISTORY; k++) history[k] = '0;
+    for (int p = 0; p < TILE_PORTS; p++) inject_flag[p] = -1;
   end
 
   function automatic int occupancy_of(tile_state_t s, int p);
@@ -218,11 +226,13 @@ module cru_tile_tb;
   function automatic void add_link(ref tile_in_t in, input tile_state_t s);
     for (int p = 0; p < TILE_PORTS; p++) begin
       int occupancy;
+      bit injecting;
       if (!link_on[p]) continue;
       occupancy = occupancy_of(s, p);
+      injecting = inject_flag[p] >= 0 && inject_cycle[p] == core_cycle;
 
       // receiver
-      if (!ack_hold[p] && $urandom_range(99) < ack_percent) begin
+      if (!injecting && !ack_hold[p] && $urandom_range(99) < ack_percent) begin
         int roll = $urandom_range(99);
         if (roll < bad_ack_percent) begin
           in.ack_valid[p] = 1'b1;
@@ -244,7 +254,7 @@ module cru_tile_tb;
       end
 
       // credit return from the downstream buffer
-      if (!return_hold[p] && $urandom_range(99) < return_percent) begin
+      if (!injecting && !return_hold[p] && $urandom_range(99) < return_percent) begin
         int choices[$];
         for (int v = 0; v < VCS; v++) if (held_downstream[p][v] > 0) choices.push_back(v);
         if (choices.size() > 0) begin
@@ -264,7 +274,7 @@ module cru_tile_tb;
       if (replaying[p] && SEQ_BITS'(replay_position[p] - s.oldest[p]) > SEQ_BITS'(link_next[p] - s.oldest[p]))
         replay_position[p] = s.oldest[p];
       if (replaying[p] && replay_position[p] == link_next[p]) replaying[p] = 1'b0;
-      if (!launch_hold[p] && $urandom_range(99) < launch_percent) begin
+      if (!injecting && !launch_hold[p] && $urandom_range(99) < launch_percent) begin
         int choices[$];
         for (int v = 0; v < VCS; v++)
           if (seen.link_vc_avail[p*VCS + v]) choices.push_back(v);
@@ -281,6 +291,38 @@ module cru_tile_tb;
     end
   endfunction
 
+  // An underflow is a return on a VC with no flit out, an overrun a launch on
+  // ERROR_VC, whose limit of 0 keeps link_vc_avail low, and an ACK one past
+  // next_seq is outside the window.
+  function automatic void add_error(ref tile_in_t in, input tile_state_t s);
+    for (int p = 0; p < TILE_PORTS; p++) begin
+      int vc;
+      if (inject_flag[p] < 0 || inject_cycle[p] != core_cycle) continue;
+      case (inject_flag[p])
+        FLAG_UNDERFLOW: begin
+          vc = -1;
+          for (int v = VCS - 1; v >= 0; v--) if (vc < 0 && s.count[p][v] == 0 && held_downstream[p][v] == 0) vc = v;
+          if (vc < 0) fail("bench", $sformatf("port %0d has no VC without flits for an underflow", p));
+          in.cred_valid[p] = 1'b1;
+          in.cred_vc[p*VC_BITS +: VC_BITS] = VC_BITS'(vc);
+        end
+        FLAG_OVERRUN: begin
+          if (s.limit[p][ERROR_VC] != 0) fail("bench", $sformatf("port %0d has credit on VC %0d for an overrun", p, ERROR_VC));
+          in.tx_valid[p] = 1'b1;
+          in.tx_vc[p*VC_BITS +: VC_BITS] = VC_BITS'(ERROR_VC);
+          in.tx_replay[p] = 1'b1;
+          if (link_on[p]) held_downstream[p][ERROR_VC]++;
+        end
+        default: begin
+          in.ack_valid[p] = 1'b1;
+          in.ack_nak[p] = 1'b0;
+          in.ack_seq[p*SEQ_BITS +: SEQ_BITS] = SEQ_BITS'(s.next_seq[p] + 1'b1);
+        end
+      endcase
+      inject_flag[p] = -1;
+    end
+  endfunction
+
   // CORE LOOP
   initial begin : core_loop
     tile_in_t in;
@@ -318,6 +360,7 @@ module cru_tile_tb;
       add_congestion(in);
       add_requests(in);
       add_link(in, model.state());
+      add_error(in, model.state());
       if (plan_pending && (!plan_after_reset || (in.rst_n && core_released_cycles == 1))) begin
         apply_plan(in);
         plan_cycle = core_cycle;
@@ -878,6 +921,8 @@ module cru_tile_tb;
     else fail("assertion", "ring_out_valid high in reset");
 
   // TESTS
+  string error_tests [$];
+
   initial begin : main
     // Without +seed each test takes its own, so the runs cover several tile numbers.
     if (!$value$plusargs("seed=%d", seed)) begin
@@ -891,8 +936,23 @@ module cru_tile_tb;
     void'($urandom(seed));
     $display("RUN %s seed %0d tile %0d core period %0.3f ns ring period %0.3f ns", test_name, seed, tile_id,
              2.0 * core_half_ns, RING_PERIOD_NS);
-    if (!(test_name inside {"workload", "loops", "acknak", "core_reset", "ring_reset", "route", "registers",
-                            "congestion", "access_reset"})) begin
+    // The error tests may run one after another in one run, named in a list.
+    if (test_name.substr(0, 5) == "error_") begin
+      int first = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          error_tests.push_back(test_name.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+      foreach (error_tests[k]) begin
+        if (!(error_tests[k] inside {"error_flags", "error_clear", "error_reenable", "error_race"})) begin
+          fail("bench", {"unknown test ", error_tests[k]});
+          finish_run();
+        end
+      end
+    end else if (!(test_name inside {"workload", "loops", "acknak", "core_reset", "ring_reset", "route", "registers",
+                                     "congestion", "access_reset"})) begin
       fail("bench", {"unknown test ", test_name});
       finish_run();
     end
@@ -977,6 +1037,22 @@ module cru_tile_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (error_tests.size() > 0) begin
+      foreach (error_tests[k]) begin
+        $display("RUN %s", error_tests[k]);
+        case (error_tests[k])
+          "error_flags": test_error_flags();
+          "error_clear": test_error_clear();
+          "error_reenable": test_error_reenable();
+          default: test_error_race();
+        endcase
+      end
+      test_done = 1'b1;
+    end
+  end
+
   // DIRECTED HELPERS
   task automatic launch_new(int p, int count, int vc);
     for (int i = 0; i < count; i++) begin
@@ -1794,4 +1870,333 @@ module cru_tile_tb;
         if (!cong_seen[p][value_index]) fail("congestion", $sformatf("port %0d never showed congestion %0d", p, value_index));
   endtask
 
+  // ERROR PORTS
+  // A port with a STATUS flag set reports congestion 7. A flag set at edge F
+  // gives 7 on cong_out from edge F+2, and a clear that lands at edge C with
+  // every flag 0 afterwards gives the computed value again from edge C+2.
+  // Inputs applied in core cycle c are taken at edge c, and what edge c
+  // registers is in history[c+1]. So a flag raised in cycle F shows 7 from
+  // history[F+3], and a clear landing at edge C shows a value from
+  // history[C+3].
+  localparam int CAL_PORT = 7;                  // idle, for the landing edge of aligned accesses
+
+  realtime core_rise_time = 0.0;
+  real ring_phase_target = -1.0;
+  int ring_landing = -1;                        // core edges from the aligned ring edge to the landing
+
+  always @(posedge core_clk) core_rise_time = $realtime;
+
+  function automatic string flag_name(int flag);
+    if (flag == FLAG_UNDERFLOW) return "cred_underflow";
+    if (flag == FLAG_OVERRUN) return "overrun";
+    return "ack_window";
+  endfunction
+
+  function automatic bit [CONG_BITS-1:0] cong_at(longint unsigned cycle, int p);
+    tile_out_t o = output_at(cycle);
+    return o.cong_out[p*CONG_BITS +: CONG_BITS];
+  endfunction
+
+  // cong_out of port p in history[first] to history[last] is 7, or a computed value.
+  task automatic expect_unavailable(int p, longint unsigned first, longint unsigned last, bit unavailable, string label);
+    if (last - first >= HISTORY - 8) fail("bench", {label, ": window longer than the history"});
+    while (core_cycle < last) @(posedge core_clk);
+    for (longint unsigned c = first; c <= last; c++) begin
+      if ((cong_at(c, p) == CONG_UNAVAILABLE) != unavailable) begin
+        string expected = unavailable ? "7" : "a computed value";
+        fail("error", $sformatf("%s: port %0d cong_out %0d in cycle %0d, expected %s", label, p, cong_at(c, p), c, expected));
+        break;
+      end
+    end
+  endtask
+
+  function automatic void schedule_error(int p, int flag, longint unsigned cycle);
+    if (cycle <= core_cycle) fail("bench", $sformatf("error on port %0d scheduled for cycle %0d, already past", p, cycle));
+    inject_flag[p] = flag;
+    inject_cycle[p] = cycle;
+  endfunction
+
+  task automatic inject_error(int p, int flag, output longint unsigned cycle);
+    int waited = 0;
+    if (flag == FLAG_UNDERFLOW) begin
+      while ((held_downstream[p][ERROR_VC] != 0 || model.state().count[p][ERROR_VC] != 0) && waited < 400) begin
+        @(posedge core_clk);
+        waited++;
+      end
+    end
+    cycle = core_cycle + 2;
+    schedule_error(p, flag, cycle);
+    while (core_cycle <= cycle) @(posedge core_clk);
+    if (inject_flag[p] >= 0) fail("bench", $sformatf("%s on port %0d not raised", flag_name(flag), p));
+  endtask
+
+  function automatic bit [31:0] status_of(bit [2:0] flags);
+    return {25'h0, CONG_UNAVAILABLE, 1'b0, flags};
+  endfunction
+
+  // Waits for a ring_clk edge at the same phase of core_clk as at every
+  // earlier call, so that an access sent from there takes the same core edges
+  // through the request synchronizer. The phase steps by a few picoseconds a
+  // ring cycle and comes back within a few hundred ring cycles.
+  task automatic ring_align(output longint unsigned cycle);
+    real period = 2.0 * core_half_ns;
+    int waited = 0;
+    repeat (4) @(posedge ring_clk);
+    forever begin
+      real phase;
+      @(posedge ring_clk);
+      phase = ($realtime - core_rise_time) / period;
+      if (ring_phase_target < 0.0 && phase > 0.2 && phase < 0.3) ring_phase_target = phase;
+      if (ring_phase_target >= 0.0 && phase > ring_phase_target - 0.0001 && phase < ring_phase_target + 0.0001) break;
+      waited++;
+      if (waited > 4000) begin
+        fail("bench", "ring_clk never came back to its aligned phase");
+        break;
+      end
+    end
+    cycle = core_cycle;
+  endtask
+
+  // Sends a write from an aligned ring edge and returns its landing edge.
+  task automatic aligned_write(bit [7:0] addr, bit [31:0] data, output longint unsigned landing);
+    longint unsigned start;
+    if (ring_landing < 0) fail("bench", "aligned write before the landing edge was measured");
+    ring_align(start);
+    landing = start + longint'(ring_landing);
+    @(negedge ring_clk);
+    write_reg(addr, data);
+  endtask
+
+  // A limit write to the idle CAL_PORT shows its landing edge C on
+  // link_vc_avail, which rises at edge C+1.
+  task automatic calibrate_landing();
+    longint unsigned start;
+    int found = -1;
+    set_limits(CAL_PORT, '0);
+    set_port(CAL_PORT, 1'b1, 8'd64);
+    core_cycles(4);
+    ring_align(start);
+    @(negedge ring_clk);
+    write_reg(ADDR_LIMIT + 8'(2 * CAL_PORT), 32'h0404_0404);
+    for (int v = 0; v < 4; v++) bench_limit[CAL_PORT][v] = 7'd4;
+    core_cycles(2);
+    for (longint unsigned c = start + 1; c <= core_cycle && found < 0; c++)
+      if (output_at(c).link_vc_avail[CAL_PORT*VCS] === 1'b1) found = int'(c - start) - 2;
+    if (found < 4) fail("bench", $sformatf("limit write to port %0d never showed on link_vc_avail", CAL_PORT));
+    else if (ring_landing >= 0 && found != ring_landing)
+      fail("bench", $sformatf("aligned write landed %0d edges after the ring edge, before %0d", found, ring_landing));
+    ring_landing = found;
+  endtask
+
+  task automatic error_setup(bit traffic);
+    reset_both();
+    link_on = '0;
+    request_on = '0;
+    cong_random = 1'b0;
+    launch_hold = '0;
+    return_hold = '0;
+    ack_hold = '0;
+    launch_percent = 100;
+    return_percent = 100;
+    ack_percent = 60;
+    ack_lag = 8;
+    nak_percent = 2;
+    bad_ack_percent = 0;
+    for (int p = 0; p < port_count; p++) begin
+      forget_link(p, 1'b0);
+      inject_flag[p] = -1;
+    end
+    write_reg(ADDR_QUANT_WEIGHT, 32'd1);
+    set_thresholds(4, 12, 24, 40, 60, 90);
+    calibrate_landing();
+    for (int p = 0; p < CAL_PORT; p++) begin
+      bit [VCS-1:0][COUNT_BITS-1:0] limits;
+      for (int v = 0; v < VCS; v++) limits[v] = COUNT_BITS'($urandom_range(48, 16));
+      limits[ERROR_VC] = '0;
+      set_limits(p, limits);
+      set_port(p, 1'b1, 8'd64);
+    end
+    core_cycles(4);
+    if (traffic) begin
+      link_on = 8'h7f;
+      request_on = '1;
+      cong_random = 1'b1;
+      core_cycles(60);
+    end
+  endtask
+
+  // Each flag alone in traffic, and its clear.
+  task automatic test_error_flags();
+    error_setup(1'b1);
+    for (int flag = 0; flag < 3; flag++) begin
+      int p = 1 + 2 * flag;
+      string name = flag_name(flag);
+      longint unsigned raised;
+      longint unsigned cleared;
+      inject_error(p, flag, raised);
+      expect_unavailable(p, raised - 30, raised + 2, 1'b0, {name, " before the flag"});
+      expect_unavailable(p, raised + 3, raised + 80, 1'b1, {name, " set"});
+      expect_reg(ADDR_STATUS + 8'(p), status_of(3'(1 << flag)), 32'h77, {name, " alone in STATUS"});
+      aligned_write(ADDR_STATUS + 8'(p), 32'(1 << flag), cleared);
+      expect_unavailable(p, cleared - 20, cleared + 2, 1'b1, {name, " before its clear"});
+      expect_unavailable(p, cleared + 3, cleared + 80, 1'b0, {name, " cleared"});
+      expect_reg(ADDR_STATUS + 8'(p), 32'h0, 32'h7, {name, " cleared in STATUS"});
+    end
+    link_on = '0;
+    request_on = '0;
+    core_cycles(20);
+  endtask
+
+  // Two flags, and a clear of one of them.
+  task automatic test_error_clear();
+    error_setup(1'b1);
+    for (int round = 0; round < 3; round++) begin
+      int p = 2 * round;
+      int first = round;
+      int second = (round + 2) % 3;
+      bit [2:0] both = 3'((1 << first) | (1 << second));
+      longint unsigned raised;
+      longint unsigned second_raised;
+      longint unsigned cleared;
+      inject_error(p, first, raised);
+      core_cycles(6);
+      inject_error(p, second, second_raised);
+      expect_unavailable(p, raised + 3, second_raised + 40, 1'b1, "two flags set");
+      expect_reg(ADDR_STATUS + 8'(p), status_of(both), 32'h77, "two flags in STATUS");
+      aligned_write(ADDR_STATUS + 8'(p), 32'(1 << first), cleared);
+      expect_unavailable(p, cleared - 20, cleared + 120, 1'b1, {flag_name(first), " cleared, ", flag_name(second), " still set"});
+      expect_reg(ADDR_STATUS + 8'(p), status_of(3'(1 << second)), 32'h77, "one flag left in STATUS");
+      write_reg(ADDR_STATUS + 8'(p), 32'(1 << first));
+      expect_unavailable(p, core_cycle - 60, core_cycle, 1'b1, {flag_name(first), " cleared again"});
+      aligned_write(ADDR_STATUS + 8'(p), 32'(1 << second), cleared);
+      expect_unavailable(p, cleared - 20, cleared + 2, 1'b1, {flag_name(second), " before its clear"});
+      expect_unavailable(p, cleared + 3, cleared + 80, 1'b0, {"both flags cleared, last ", flag_name(second)});
+    end
+    link_on = '0;
+    request_on = '0;
+    core_cycles(20);
+  endtask
+
+  // Disable, new limits and enable with a flag still set, then the enable
+  // sequence that clears STATUS before the enable.
+  task automatic test_error_reenable();
+    int p = 3;
+    longint unsigned raised;
+    longint unsigned enabled;
+    longint unsigned cleared;
+    bit [VCS-1:0][COUNT_BITS-1:0] limits = same_limits(20);
+    limits[ERROR_VC] = '0;
+    error_setup(1'b1);
+
+    // without a STATUS write
+    inject_error(p, FLAG_ACK_WINDOW, raised);
+    expect_unavailable(p, raised + 3, raised + 40, 1'b1, "ack_window set");
+    set_port(p, 1'b0, 8'd64);
+    forget_link(p, 1'b0);
+    core_cycles(10);
+    set_limits(p, limits);
+    aligned_write(ADDR_PORT_CTRL + 8'(p), {16'h0, 8'd48, 7'h0, 1'b1}, enabled);
+    bench_depth[p] = 8'd48;
+    expect_unavailable(p, enabled - 20, enabled + 160, 1'b1, "enabled again with ack_window set");
+    expect_reg(ADDR_STATUS + 8'(p), status_of(3'b100), 32'h77, "ack_window kept across the enable");
+    aligned_write(ADDR_STATUS + 8'(p), 32'h7, cleared);
+    expect_unavailable(p, cleared - 20, cleared + 2, 1'b1, "enabled port before the clear");
+    expect_unavailable(p, cleared + 3, cleared + 80, 1'b0, "enabled port after the clear");
+
+    // STATUS cleared before the enable
+    inject_error(p, FLAG_UNDERFLOW, raised);
+    expect_unavailable(p, raised + 3, raised + 40, 1'b1, "cred_underflow set");
+    set_port(p, 1'b0, 8'd48);
+    forget_link(p, 1'b0);
+    core_cycles(10);
+    limits = same_limits(12);
+    limits[ERROR_VC] = '0;
+    set_limits(p, limits);
+    write_reg(ADDR_STATUS + 8'(p), 32'h7);
+    expect_reg(ADDR_STATUS + 8'(p), status_of(3'b000), 32'h77, "STATUS cleared while disabled");
+    aligned_write(ADDR_PORT_CTRL + 8'(p), {16'h0, 8'd64, 7'h0, 1'b1}, enabled);
+    bench_depth[p] = 8'd64;
+    expect_unavailable(p, enabled - 20, enabled + 2, 1'b1, "disabled port before its enable");
+    expect_unavailable(p, enabled + 3, enabled + 120, 1'b0, "port enabled after the clear");
+    link_on = '0;
+    request_on = '0;
+    core_cycles(20);
+  endtask
+
+  // CLEAR RACING A NEW ERROR
+  // Each repetition starts from a core reset with ack_window set on an idle
+  // port, and sends the clearing write from the aligned ring edge, so that it
+  // lands at the same edge C every time. A new error is raised at edge C+d,
+  // for d from -4 to 4. Before C the clear removes it too. At C the flag
+  // stays set, so the port never leaves 7. After C the port shows a computed
+  // value from C+2 to C+d+1 and 7 again from C+d+2.
+  task automatic test_error_race();
+    int p = 2;
+    error_setup(1'b0);
+    for (int flag = 0; flag < 3; flag++) begin
+      int stayed = 0;
+      int stayed_offset = 0;
+      for (int offset = -4; offset <= 4; offset++) begin
+        string label = $sformatf("%s at C%s%0d", flag_name(flag), offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+        longint unsigned start;
+        longint unsigned raised;
+        longint unsigned landing;
+        longint unsigned error_edge;
+        longint unsigned last;
+        bit never_left = 1'b1;
+
+        // same start
+        core_reset_hold = 1'b1;
+        core_cycles(4);
+        core_reset_hold = 1'b0;
+        for (int q = 0; q < port_count; q++) forget_link(q, 1'b0);
+        core_cycles(2);
+        set_port(p, 1'b1, 8'd64);
+        core_cycles(4);
+        inject_error(p, FLAG_ACK_WINDOW, raised);
+        expect_unavailable(p, raised + 3, raised + 6, 1'b1, "ack_window before the race");
+
+        // race
+        ring_align(start);
+        landing = start + longint'(ring_landing);
+        error_edge = landing + longint'(offset);
+        schedule_error(p, flag, error_edge);
+        @(negedge ring_clk);
+        write_reg(ADDR_STATUS + 8'(p), 32'h7);
+        last = (error_edge > landing ? error_edge : landing) + 16;
+        while (core_cycle < last) @(posedge core_clk);
+        for (longint unsigned c = start + 1; c <= last; c++) begin
+          bit expected;
+          bit seen = cong_at(c, p) == CONG_UNAVAILABLE;
+          if (c <= landing + 2) expected = 1'b1;
+          else if (offset < 0) expected = 1'b0;
+          else if (offset == 0) expected = 1'b1;
+          else expected = c >= error_edge + 3;
+          if (!seen) never_left = 1'b0;
+          if (seen != expected) begin
+            string value = expected ? "7" : "a computed value";
+            fail("race", $sformatf("%s: port %0d cong_out %0d in cycle %0d, clear at %0d, expected %s", label, p,
+                                   cong_at(c, p), c, landing, value));
+            break;
+          end
+        end
+        if (never_left) begin
+          stayed++;
+          stayed_offset = offset;
+        end
+        expect_reg(ADDR_STATUS + 8'(p), offset < 0 ? 32'h0 : 32'(1 << flag), 32'h7, {label, ": STATUS"});
+      end
+      if (stayed != 1 || stayed_offset != 0)
+        fail("race", $sformatf("%s: %0d offsets kept the port at 7, expected only C", flag_name(flag), stayed));
+    end
+
+    // the landing edge has not moved
+    core_reset_hold = 1'b1;
+    core_cycles(4);
+    core_reset_hold = 1'b0;
+    core_cycles(2);
+    calibrate_landing();
+    $display("NOTE aligned writes landed %0d core edges after the ring edge", ring_landing);
+  endtask
+
 endmodule
diff --git a/tb/top/cru_top_tb.sv b/tb/top/cru_top_tb.sv
--- a/tb/top/cru_top_tb.sv
+++ b/tb/top/cru_top_tb.sv
@@ -166,13 +166,16 @@ module cru_top_tb;
   bit returns_held = 0;             // live ports return no credit
   bit every_limit = 0;              // full programming sets every VC of every port to 63
   bit requests_on = 0;
-  int request_mode = 0;             // 0 random over all ports, 1 dead ports cheapest
+  int request_mode = 0;             // 0 random over all ports, 1 dead ports cheapest, 2 watchers offer watch_port alone
+  bit clear_status_first = 0;       // programming clears STATUS before the enable
   bit port_live [PORTS];
   link_in_t link_in [PORTS];
   bit req_in [PORTS];
   bit ready_seen [PORTS];
   logic [VCS-1:0] avail_seen [PORTS];
   bit allow_seen [PORTS];
+  bit [VCS-1:0] avail_last [PORTS];
+  bit allow_last [PORTS];
   bit replay_seen [PORTS];
   int replay_seq_seen [PORTS];
 
@@ -189,6 +192,22 @@ module cru_top_tb;
   int ack_period [PORTS];
   int ack_countdown [PORTS];
 
+  // ERROR PORTS
+  // An ACK one past next_seq is outside the window and sets ack_window. The
+  // watchers (every fourth port of tiles 0 to 3) offer watch_port as their
+  // only candidate, so their decisions name it whenever its value at the
+  // allocator is not 7. A flag raised at edge F makes the first allocator
+  // edge that no longer sees it F+8, and a clear landing at edge C the first
+  // that sees it again C+8.
+  int inject_edge [PORTS];          // edge at which the ACK is taken
+  bit inject_every [PORTS];         // an out-of-window ACK in every cycle
+  int injected_edge [PORTS];
+  int injected_first [PORTS];
+  int watch_port = -1;
+  int watch_from = NEVER;           // allocator edge from which the port must be gone
+  int watch_last_before = -1;       // last allocator edge before watch_from that named it
+  int watch_first_from = NEVER;     // first allocator edge from watch_from that named it
+
   bit core_rst_req = 1;
   bit scan_mode_req = 0;
   bit core_started = 0;
@@ -334,6 +353,23 @@ module cru_top_tb;
         link_last_replay[p] = next.tx_replay;
       end
     end
+    // A NAK of the receiver is kept, and the ACK moves to the next cycle.
+    if (inject_every[p] || inject_edge[p] == core_edge + 1) begin
+      if (next.ack_valid && next.ack_nak && !inject_every[p]) begin
+        inject_edge[p]++;
+      end else begin
+        tile_state_t state = tile_models[p / 8].states[0];
+        next.ack_valid = 1;
+        next.ack_nak = 0;
+        next.ack_seq = (int'(state.next_seq[p % 8]) + 1) & 255;
+        injected_edge[p] = core_edge + 1;
+        if (injected_first[p] == NEVER) injected_first[p] = core_edge + 1;
+        if (p == watch_port && watch_from == NEVER) begin
+          watch_from = core_edge + 9;
+          watch_first_from = NEVER;
+        end
+      end
+    end
     link_in[p] = next;
   endfunction
 
@@ -355,6 +391,11 @@ module cru_top_tb;
         hops[c*HOP_BITS +: HOP_BITS] = c == 0 ? 3 : 0;
       end
     end
+    if (request_mode == 2 && p < GROUP_FIRST && p % 4 == 0) begin
+      offered = 1;
+      ports[PORT_BITS-1:0] = watch_port;
+      hops[HOP_BITS-1:0] = 0;
+    end
     req_cand_valid[p*C +: C] = offered;
     req_cand_port[p*C*PORT_BITS +: C*PORT_BITS] = ports;
     req_cand_hops[p*C*HOP_BITS +: C*HOP_BITS] = hops;
@@ -636,10 +677,15 @@ module cru_top_tb;
     end
 
     // observations for the link
+    // The link launches on link_vc_avail and link_tx_allow registered one edge before the last, as the
+    // interface's link does. A launch on a VC whose link_vc_avail was low two cycles before the edge that
+    // counts it sets STATUS.overrun, which takes the port out of routing.
     for (int p = 0; p < n_ports; p++) begin
       ready_seen[p] = req_ready[p];
-      avail_seen[p] = link_vc_avail[p*VCS +: VCS];
-      allow_seen[p] = link_tx_allow[p];
+      avail_seen[p] = avail_last[p];
+      allow_seen[p] = allow_last[p];
+      avail_last[p] = link_vc_avail[p*VCS +: VCS];
+      allow_last[p] = link_tx_allow[p];
       replay_seen[p] = link_replay_valid[p];
       replay_seq_seen[p] = link_replay_seq[p*SEQ_BITS +: SEQ_BITS];
     end
@@ -689,6 +735,10 @@ module cru_top_tb;
         int port = dec_port[p*PORT_BITS +: PORT_BITS];
         held_port[p] = seen_port;
         held_cand[p] = seen_cand;
+        if (cand != 7 && port == watch_port) begin
+          if (allocator_edge < watch_from) watch_last_before = allocator_edge;
+          else if (watch_first_from == NEVER) watch_first_from = allocator_edge;
+        end
         if (cand != 7 && port >= GROUP_FIRST && allocator_edge >= group_dead_from)
           fail($sformatf("port %0d decision names group port %0d after the group went off", p, port));
         if (cand != 7 && port >= GROUP_FIRST && clamp_edge != NEVER && allocator_edge > clamp_edge
@@ -1019,6 +1069,45 @@ module cru_top_tb;
   endtask
 
   task automatic start();
+    // A run may hold several tests. Each starts from a power-on reset, and
+    // the models start over once the core reset has acted, with the group's
+    // checks off until the joint reset is done.
+    if (core_started) begin
+      requests_on = 0;
+      traffic_on = 0;
+      core_cycles(12);
+      group_state = G_FREE;
+      core_rst_req = 1;
+      core_cycles(2);
+    end
+    expect_fence = 0;
+    fence_edge = NEVER;
+    clamp_edge = NEVER;
+    release_edge = NEVER;
+    group_dead_from = 0;
+    group_named_after_clamp = 0;
+    hold_power_request = 0;
+    returns_held = 0;
+    every_limit = 0;
+    request_mode = 0;
+    clear_status_first = 0;
+    scan_mode_req = 0;
+    supply_fault = 0;
+    group_bypass_expect = 1;
+    abort_expect = 0;
+    top_pwr_ctrl = 0;
+    top_settle = 1024;
+    top_drain = 64;
+    watch_port = -1;
+    watch_from = NEVER;
+    watch_last_before = -1;
+    watch_first_from = NEVER;
+    for (int p = 0; p < n_ports; p++) begin
+      inject_edge[p] = NEVER;
+      inject_every[p] = 0;
+      injected_edge[p] = NEVER;
+      injected_first[p] = NEVER;
+    end
     for (int t = 0; t < n_tiles; t++) begin
       tile_models[t] = new(t);
       bias_last_busy[t] = -100;
@@ -1054,6 +1143,10 @@ module cru_top_tb;
     set_ring_reset(0);
     repeat (3) @(negedge ring_clk);
     x_check_on = 1;
+    if (group_state == G_FREE) begin
+      clear_pending(GROUP_FIRST, PORTS - 1);
+      group_state = G_OFF;
+    end
     if (pwr_sw_req !== 1'b0) fail("pwr_sw_req is not 0 after power-on reset");
   endtask
 
@@ -1133,6 +1226,7 @@ module cru_top_tb;
         for (int i = 0; i < 4; i++) limits[8*i +: 8] = every_limit ? 63 : rnd_range(24, 64);
         write_reg(t, 2 * k + 1, limits);
       end
+      if (clear_status_first) write_reg(t, 8'h20 + k, 32'h7);
       write_reg(t, 8'h10 + k, {16'd0, 8'(rnd_range(64, 200)), 8'd1});
       link_ramp[base + k] = rnd_range(10, 48);
       port_live[base + k] = 1;
@@ -1141,12 +1235,23 @@ module cru_top_tb;
   endtask
 
   // Reads STATUS and OUTSTANDING of every third port, or STATUS of every port, once the link is idle, for
-  // the tile model to judge.
+  // the tile model to judge. The link first returns every credit that it owes, so that the congestion value
+  // in STATUS comes from a deficit that has counted all the way down.
   task automatic quiet_and_compare(int first, int last, bit every_status = 0);
     bit [31:0] data;
     bit error;
+    int owed = 1;
+    int waited = 0;
     traffic_on = 0;
     core_cycles(120);
+    while (owed > 0 && waited < 1500) begin
+      owed = 0;
+      for (int p = 0; p < n_ports; p++)
+        for (int v = 0; v < n_vcs; v++) owed += link_owed[p][v];
+      if (owed > 0) core_cycles(1);
+      waited++;
+    end
+    if (owed > 0) fail($sformatf("%0d credits still owed after %0d quiet cycles", owed, 120 + waited));
     for (int p = first; p <= last; p++) begin
       if (p % 3 == first % 3 || every_status) read_reg(p / 8, 8'h20 + p % 8, data, error);
       if (p % 3 == first % 3) read_reg(p / 8, 8'h28 + 2 * (p % 8) + p % 2, data, error);
@@ -1775,21 +1880,36 @@ module cru_top_tb;
     if ($value$plusargs("period_ns=%f", requested_period) &&
         (requested_period < 0.99 * CORE_PERIOD || requested_period > 1.01 * CORE_PERIOD))
       fail($sformatf("period_ns %0.3f asked, the bench runs core_clk at %0.3f ns only", requested_period, CORE_PERIOD), 1);
-    case (test_name)
-      "workload": run_workload();
-      "power_cycle": run_power_cycle();
-      "group_off": run_group_off();
-      "power_down_busy": run_power_down_busy();
-      "power_lost": run_power_lost();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "host_errors": run_host_errors();
-      "scan_mode": run_scan_mode();
-      "access_reset": run_access_reset();
-      "bypass_stale": run_bypass_stale();
-      "reset_minimum": run_reset_minimum();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // a list runs its tests one after another
+    begin
+      int first;
+      string name;
+      first = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          name = test_name.substr(first, i - 1);
+          first = i + 1;
+          case (name)
+            "workload": run_workload();
+            "power_cycle": run_power_cycle();
+            "group_off": run_group_off();
+            "power_down_busy": run_power_down_busy();
+            "power_lost": run_power_lost();
+            "core_reset": run_core_reset();
+            "ring_reset": run_ring_reset();
+            "host_errors": run_host_errors();
+            "scan_mode": run_scan_mode();
+            "access_reset": run_access_reset();
+            "bypass_stale": run_bypass_stale();
+            "reset_minimum": run_reset_minimum();
+            "error_route": run_error_route();
+            "error_clamp": run_error_clamp();
+            "error_return": run_error_return();
+            default: fail($sformatf("unknown test %s", name));
+          endcase
+        end
+      end
+    end
     if (decisions_checked == 0 && requests_on) fail("no decision was checked");
     $display("NOTE %s: %0d core edges, decisions checked %0d, skipped %0d", test_name, core_edge,
              decisions_checked, decisions_skipped);
@@ -1810,4 +1930,211 @@ module cru_top_tb;
     $finish;
   end
 
+  // ERROR PORTS
+  realtime core_rise_time = 0.0;
+  real ring_phase_target = -1.0;
+
+  always @(posedge core_clk) core_rise_time = $realtime;
+
+  task automatic watch(int port);
+    watch_port = port;
+    watch_from = NEVER;
+    watch_last_before = -1;
+    watch_first_from = NEVER;
+    request_mode = 2;
+  endtask
+
+  // Raises ack_window on port p and returns the edge F that takes it.
+  task automatic raise_window_error(int p, output int raised);
+    int waited = 0;
+    watch_from = NEVER;
+    injected_edge[p] = NEVER;
+    inject_edge[p] = core_edge + 3;
+    while (injected_edge[p] == NEVER && waited < 40) begin
+      core_cycles(1);
+      waited++;
+    end
+    inject_edge[p] = NEVER;
+    raised = injected_edge[p];
+    if (raised == NEVER) fail($sformatf("ack_window never raised on port %0d", p));
+  endtask
+
+  // The watchers named the port up to allocator edge F+7 and not from F+8.
+  task automatic expect_gone(int p, int raised, string what);
+    while (core_edge < raised + 30) core_cycles(1);
+    if (watch_last_before != raised + 7)
+      fail($sformatf("%s: port %0d last chosen at allocator edge %0d, flag at edge %0d, expected %0d", what, p,
+                     watch_last_before, raised, raised + 7));
+    if (watch_first_from != NEVER)
+      fail($sformatf("%s: port %0d chosen at allocator edge %0d with a flag set from edge %0d", what, p,
+                     watch_first_from, raised));
+  endtask
+
+  task automatic expect_window_flag(int p, bit set, string what);
+    bit [31:0] data;
+    bit error;
+    read_reg(p / 8, 8'h20 + p % 8, data, error);
+    if (error || data[2:0] !== {set, 2'b00} || (set && data[6:4] !== 3'd7))
+      fail($sformatf("%s: STATUS of port %0d %h (error %b)", what, p, data, error));
+  endtask
+
+  // Waits for a ring_clk edge at the same phase of core_clk as at every
+  // earlier call, so that a host access sent from there takes the same core
+  // edges through the ring and the tile's request synchronizer.
+  task automatic ring_align(output int edge_number);
+    int waited = 0;
+    repeat (4) @(posedge ring_clk);
+    forever begin
+      real phase;
+      @(posedge ring_clk);
+      phase = ($realtime - core_rise_time) / CORE_PERIOD;
+      if (ring_phase_target < 0.0 && phase > 0.2 && phase < 0.3) ring_phase_target = phase;
+      if (ring_phase_target >= 0.0 && phase > ring_phase_target - 0.0001 && phase < ring_phase_target + 0.0001) break;
+      waited++;
+      if (waited > 4000) begin
+        fail("ring_clk never came back to its aligned phase");
+        break;
+      end
+    end
+    edge_number = core_edge;
+  endtask
+
+  // A limit write to an enabled idle port of tile t from an aligned ring
+  // edge. link_vc_avail follows one edge after the write lands, which gives
+  // the landing edge of any aligned write to that tile.
+  int landing_port = -1;
+  bit landing_level;
+  int landing_shown;
+
+  always @(negedge core_clk)
+    if (landing_port >= 0 && landing_shown < 0 && link_vc_avail[landing_port*VCS] === landing_level)
+      landing_shown = core_edge;
+
+  task automatic landing_of(int t, int k, bit [6:0] limit, output int landing);
+    int start;
+    ring_align(start);
+    landing_shown = -1;
+    landing_level = limit != 0;
+    landing_port = 8 * t + k;
+    write_reg(t, 2 * k, {4{1'b0, limit}});
+    core_cycles(4);
+    landing = landing_shown - 1 - start;
+    if (landing_shown < 0) fail($sformatf("limit write to port %0d never showed on link_vc_avail", landing_port));
+    landing_port = -1;
+  endtask
+
+  // Routes leave a port with a flag within the congestion budget and come
+  // back after the clear.
+  task automatic run_error_route();
+    int p = 13;
+    int raised;
+    int cleared;
+    start();
+    clear_status_first = 1;
+    watch(p);
+    program_tiles(8'h03, 0);
+    traffic_on = 1;
+    requests_on = 1;
+    core_cycles(150);
+    if (watch_last_before < core_edge - 10) fail($sformatf("port %0d not chosen before its flag", p));
+    raise_window_error(p, raised);
+    expect_gone(p, raised, "ack_window");
+    expect_window_flag(p, 1, "ack_window set");
+    write_reg(p / 8, 8'h20 + p % 8, 32'h4);
+    cleared = core_edge;
+    core_cycles(20);
+    if (watch_first_from == NEVER || watch_first_from > cleared + 8)
+      fail($sformatf("port %0d not chosen again after its clear (first at allocator edge %0d, response at %0d)", p,
+                     watch_first_from, cleared));
+    expect_window_flag(p, 0, "ack_window cleared");
+    core_cycles(50);
+  endtask
+
+  // A flag raised on a port of the group in every cycle from the power-down
+  // to the clamps, the clamp edge included. After power-up and programming
+  // the port is routed again, and a new flag and its clear take it out and
+  // back.
+  task automatic run_error_clamp();
+    int p = 44;
+    int raised;
+    int cleared;
+    start();
+    clear_status_first = 1;
+    watch(p);
+    power_up(16);
+    program_tiles(8'h21, 0);
+    traffic_on = 1;
+    requests_on = 1;
+    core_cycles(150);
+    if (watch_last_before < core_edge - 10) fail($sformatf("port %0d not chosen before the power-down", p));
+
+    // power-down with the flag raised up to and at the clamp edge
+    watch_from = NEVER;
+    inject_every[p] = 1;
+    power_down();
+    wait_group_off(3000);
+    inject_every[p] = 0;
+    if (clamp_edge == NEVER || injected_first[p] == NEVER || injected_first[p] > clamp_edge || injected_edge[p] < clamp_edge)
+      fail($sformatf("ack_window on port %0d raised from edge %0d to %0d, clamps at %0d", p, injected_first[p],
+                     injected_edge[p], clamp_edge));
+    if (watch_last_before > injected_first[p] + 7 || watch_first_from != NEVER)
+      fail($sformatf("port %0d chosen at allocator edge %0d or %0d, flag from edge %0d", p, watch_last_before,
+                     watch_first_from, injected_first[p]));
+    core_cycles(40);
+
+    // back up: the group's reset cleared the flag
+    power_up(16);
+    expect_window_flag(p, 0, "after power-up");
+    program_tiles(8'h20, 0);
+    core_cycles(60);
+    if (watch_first_from == NEVER) fail($sformatf("port %0d not chosen after power-up and programming", p));
+
+    // a new flag and its clear
+    raise_window_error(p, raised);
+    expect_gone(p, raised, "ack_window after power-up");
+    write_reg(p / 8, 8'h20 + p % 8, 32'h4);
+    cleared = core_edge;
+    core_cycles(20);
+    if (watch_first_from == NEVER || watch_first_from > cleared + 8)
+      fail($sformatf("port %0d not chosen again after its clear", p));
+    hold_power_request = 0;
+    core_cycles(50);
+  endtask
+
+  // The first request that reads the port's computed value again, accepted
+  // at edge C+4 after the clear lands at edge C, may choose it, and its
+  // decision reaches the allocator at C+8.
+  task automatic run_error_return();
+    int p = 21;
+    int calibration = 7;                // port 23, enabled with no credit and idle
+    int landing;
+    int landing_again;
+    int start_edge;
+    int raised;
+    start();
+    clear_status_first = 1;
+    watch(p);
+    program_tiles(8'h04, 0, 8'h7F);
+    write_reg(2, 8'h10 + calibration, {16'd0, 8'd64, 8'd1});
+    traffic_on = 1;
+    requests_on = 1;
+    core_cycles(100);
+    landing_of(2, calibration, 7'd4, landing);
+    raise_window_error(p, raised);
+    expect_gone(p, raised, "ack_window");
+
+    // clear from the aligned edge
+    ring_align(start_edge);
+    write_reg(p / 8, 8'h20 + p % 8, 32'h4);
+    core_cycles(20);
+    if (watch_first_from != start_edge + landing + 8)
+      fail($sformatf("port %0d chosen again first at allocator edge %0d, clear at edge %0d, expected %0d", p,
+                     watch_first_from, start_edge + landing, start_edge + landing + 8));
+    landing_of(2, calibration, 7'd0, landing_again);
+    if (landing_again != landing)
+      fail($sformatf("aligned writes landed %0d and %0d edges after the ring edge", landing, landing_again));
+    note($sformatf("aligned writes to tile 2 landed %0d core edges after the ring edge", landing));
+    core_cycles(50);
+  endtask
+
 endmodule
