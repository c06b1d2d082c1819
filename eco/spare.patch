diff --git a/tb/model/cru_model_pkg.sv b/tb/model/cru_model_pkg.sv
--- a/tb/model/cru_model_pkg.sv
+++ b/tb/model/cru_model_pkg.sv
@@ -359,9 +359,18 @@
   endfunction
 
   // CORE SIDE OF ONE TILE
-  // The edge at which a ring access reaches the core registers is free, so
-  // the model keeps one state for every landing edge that the outputs have
-  // not yet ruled out.
+  // The bench gives the time of the ring edge at which the node raises its
+  // request. The access then reaches the core registers at exactly the third
+  // core edge after it (two synchronizer stages and the register write), or
+  // at the first edge after that outside a core reset. A core edge in the
+  // same time step as the request edge may or may not sample it, so both
+  // landings stay candidates then. An access without that time, such as one
+  // that a forced bypass may cut short, may land at any edge until its
+  // response, unless the model is built for exact landings only. The model
+  // keeps one state for every landing edge that the outputs have not yet
+  // ruled out.
+  localparam real TIE_NS = 0.0005;
+
   class cru_tile_model;
     int unsigned tile_id;
     tile_state_t states[$];
@@ -375,8 +384,16 @@
     bit [31:0] access_data;
     bit read_values[bit [31:0]];
 
-    function new(int unsigned tile_id = 0);
+    bit exact_only;                     // an access lands only at its request's edge
+    bit request_raised;
+    real request_ns;
+    int unsigned edges_after;           // core edges after the request edge
+    bit edge_tied;                      // a core edge in the request's time step
+    bit read_taken;
+
+    function new(int unsigned tile_id = 0, bit exact_only = 1'b0);
       this.tile_id = tile_id;
+      this.exact_only = exact_only;
       states.push_back(reset_state());
       applied.push_back(1'b0);
     endfunction
@@ -395,25 +412,64 @@
     endfunction
 
     // EDGE
-    function void step(tile_in_t in);
+    // edge_ns is the time of the core edge.
+    function void step(tile_in_t in, real edge_ns);
       int unsigned count = states.size();
+      bit may_land;
+      bit must_land;
+
+      // landing edge
+      if (access_open && request_raised) begin
+        if (edge_ns > request_ns + TIE_NS) edges_after++;
+        else if (edge_ns > request_ns - TIE_NS) edge_tied = 1'b1;
+      end
+      if (request_raised) begin
+        may_land = access_open && in.rst_n === 1'b1 && edges_after + int'(edge_tied) >= 3;
+        must_land = may_land && edges_after >= 3;
+      end else begin
+        may_land = access_open && !exact_only && access_write && access_data_known && in.rst_n === 1'b1;
+        must_land = 1'b0;
+      end
+
+      // a read takes the registers as they stand before its landing edge
+      if (request_raised && may_land && !access_write && !read_taken) begin
+        collect_read();
+        read_taken = must_land;
+      end
+
       for (int k = 0; k < count; k++) begin
         tile_state_t s = states[k];
         step_state(s, in);
         states[k] = s;
       end
 
-      // a pending write may land at this edge, never at a reset edge
-      if (access_open && access_write && access_data_known && address_mapped(access_addr) &&
-          in.rst_n === 1'b1) begin
+      if (may_land && access_write && access_data_known && address_mapped(access_addr)) begin
         for (int k = 0; k < count; k++) begin
           tile_state_t s = states[k];
           if (applied[k]) continue;
           write_register(s, access_addr, access_data);
           add_state(s, 1'b1);
         end
+        if (must_land) drop_unapplied();
       end
-      collect_read();
+      if (!request_raised && !exact_only) collect_read();
+    endfunction
+
+    function void drop_unapplied();
+      tile_state_t kept[$];
+      foreach (states[k]) if (applied[k]) kept.push_back(states[k]);
+      states = kept;
+      applied.delete();
+      foreach (states[k]) applied.push_back(1'b1);
+    endfunction
+
+    // The node raises the open access's request at the ring edge at time at_ns.
+    function void raise_request(real at_ns);
+      request_raised = 1'b1;
+      request_ns = at_ns;
+      edges_after = 0;
+      edge_tied = 1'b0;
+      read_values.delete();
     endfunction
 
     function void add_state(tile_state_t s, bit is_applied);
@@ -468,8 +524,10 @@
       access_data = '0;
       access_data_known = 1'b0;
       access_optional = 1'b0;
+      request_raised = 1'b0;
+      read_taken = 1'b0;
       read_values.delete();
-      collect_read();
+      if (!exact_only) collect_read();
     endfunction
 
     function void set_access_data(bit [31:0] data);
@@ -477,11 +535,21 @@
       access_data_known = 1'b1;
     endfunction
 
-    // A ring reset drops the command. A write that has its data may still
-    // have reached the core side, and it stays open until the next access.
-    function void abandon_access();
-      if (access_open && access_write && access_data_known) access_optional = 1'b1;
-      else access_open = 1'b0;
+    // A ring reset drops the command. A request raised before the reset edge
+    // (at time reset_ns, or -1 when not known) still lands at its own edge.
+    // Without a request time, a write that has its data may still have
+    // reached the core side, and it stays open until the next access.
+    function void abandon_access(real reset_ns = -1.0);
+      if (!access_open) return;
+      if (request_raised) begin
+        if (reset_ns >= 0.0 && reset_ns < request_ns + TIE_NS) access_open = 1'b0;
+      end else if (exact_only) begin
+        access_open = 1'b0;
+      end else if (access_write && access_data_known) begin
+        access_optional = 1'b1;
+      end else begin
+        access_open = 1'b0;
+      end
     endfunction
 
     function void finish_access(bit keep_unapplied);
@@ -576,11 +644,12 @@
       this.core = core;
     endfunction
 
-    function void step(bit rst_n, bit in_valid, bit in_first, bit [RING_BITS-1:0] in_data);
+    // edge_ns is the time of the ring edge that takes these inputs.
+    function void step(bit rst_n, bit in_valid, bit in_first, bit [RING_BITS-1:0] in_data, real edge_ns);
       expect_valid = 1'b0;
       expect_first = 1'b0;
       if (!rst_n) begin
-        if (held) core.abandon_access();
+        if (held) core.abandon_access(edge_ns);
         synced = 1'b0;
         in_packet = 1'b0;
         held = 1'b0;
@@ -610,6 +679,7 @@
           if (beat == 2) begin
             held_complete = 1'b1;
             core.set_access_data(held_data);
+            core.raise_request(edge_ns);
           end
         end else begin
           forward(in_first, in_data);
diff --git a/tb/tile/cru_tile_tb.sv b/tb/tile/cru_tile_tb.sv
--- a/tb/tile/cru_tile_tb.sv
+++ b/tb/tile/cru_tile_tb.sv
@@ -179,6 +179,7 @@
   longint unsigned accepted [TILE_PORTS][$];
   tile_out_t history [HISTORY];
   bit [TILE_PORTS-1:0][7:0] cong_seen = '0;
+  longint unsigned cong_cycles [TILE_PORTS][8];  // measured cycles at each value
 
   int core_released_cycles = 0;
 
@@ -190,6 +191,8 @@
     end
     for (int k = 0; k < HISTORY; k++) history[k] = '0;
     for (int p = 0; p < TILE_PORTS; p++) inject_flag[p] = -1;
+    for (int p = 0; p < TILE_PORTS; p++)
+      for (int value = 0; value < 8; value++) cong_cycles[p][value] = 0;
   end
 
   function automatic int occupancy_of(tile_state_t s, int p);
@@ -324,6 +327,8 @@
   endfunction
 
   // CORE LOOP
+  realtime core_fall_time = 0.0;
+
   initial begin : core_loop
     tile_in_t in;
     tile_out_t observed;
@@ -368,7 +373,8 @@
       end
       account(in, observed);
       drive(in);
-      model.step(in);
+      core_fall_time = $realtime;
+      model.step(in, core_fall_time + core_half_ns);
       if (!in.rst_n) begin
         core_checking = 1'b1;
         for (int p = 0; p < TILE_PORTS; p++) accepted[p].delete();
@@ -432,6 +438,7 @@
       if (accepted[p].size() > 0 && core_cycle + 1 - accepted[p][0] > 4)
         fail("core", $sformatf("request accepted at edge %0d on port %0d has no decision", accepted[p][0], p));
       cong_seen[p][observed.cong_out[p*CONG_BITS +: CONG_BITS]] = 1'b1;
+      if (measuring) cong_cycles[p][observed.cong_out[p*CONG_BITS +: CONG_BITS]]++;
     end
   endfunction
 
@@ -477,6 +484,13 @@
   int ring_released_cycles = 0;
   bit ring_tag = 1'b0;
 
+  // Times are copied into variables before any arithmetic, since the
+  // simulator took $realtime as a whole number inside a real expression.
+  realtime ring_rise_time = 0.0;
+  realtime ring_fall_time = 0.0;
+
+  always @(posedge ring_clk) ring_rise_time = $realtime;
+
   initial begin : ring_loop
     forever begin
       bit pop;
@@ -501,7 +515,8 @@
         ring_in_first = $urandom_range(1);
         ring_in_data = RING_BITS'($urandom);
       end
-      if (node != null) node.step(ring_rst_n, ring_in_valid, ring_in_first, ring_in_data);
+      ring_fall_time = $realtime;
+      if (node != null) node.step(ring_rst_n, ring_in_valid, ring_in_first, ring_in_data, 2.0 * ring_fall_time - ring_rise_time);
       if (!ring_rst_n) ring_checking = 1'b1;
       ring_released_cycles = ring_rst_n ? ring_released_cycles + 1 : 0;
     end
@@ -931,7 +946,7 @@
     end
     tile_id = 3'(seed % 8);
     $timeformat(-9, 3, " ns", 0);
-    model = new(tile_id);
+    model = new(tile_id, 1'b1);
     node = new(tile_id, model);
     void'($urandom(seed));
     $display("RUN %s seed %0d tile %0d core period %0.3f ns ring period %0.3f ns", test_name, seed, tile_id,
@@ -1123,7 +1138,6 @@
     ack_percent = 100;
     ack_lag = 10;
     nak_percent = 3;
-    bad_ack_percent = 1;
     core_cycles(24);
     return_percent = 100;
     core_cycles(40);
@@ -1152,6 +1166,21 @@
         fail("workload", $sformatf("decision latency %0d to %0d cycles, expected 3", min_latency, max_latency));
       if (naks_sent == 0 || replays_started == 0) fail("workload", "no NAK or replay in the workload");
     end
+
+    // congestion of every port over the window
+    // Every port is enabled and raises no flag, so it never reads 7, and a
+    // value that never moves would leave the quantizer idle.
+    for (int p = 0; p < port_count; p++) begin
+      string counts = "";
+      for (int value = 0; value < 8; value++) begin
+        counts = {counts, $sformatf(" %0d", cong_cycles[p][value])};
+        if (cong_cycles[p][value] == measured_cycles)
+          fail("workload", $sformatf("port %0d at congestion %0d for all %0d measured cycles", p, value, measured_cycles));
+      end
+      $display("workload: port %0d cycles at congestion 0 to 7:%s", p, counts);
+      if (cong_cycles[p][CONG_UNAVAILABLE] != 0)
+        fail("workload", $sformatf("port %0d unavailable for %0d measured cycles", p, cong_cycles[p][CONG_UNAVAILABLE]));
+    end
     link_on = '0;
     request_on = '0;
     core_cycles(8);
@@ -2042,6 +2071,23 @@
       expect_unavailable(p, cleared + 3, cleared + 80, 1'b0, {name, " cleared"});
       expect_reg(ADDR_STATUS + 8'(p), 32'h0, 32'h7, {name, " cleared in STATUS"});
     end
+
+    // random out-of-window ACKs in traffic, then the clear of every port
+    begin
+      int flagged = 0;
+      bad_ack_percent = 1;
+      core_cycles(600);
+      bad_ack_percent = 0;
+      core_cycles(10);
+      for (int p = 0; p < CAL_PORT; p++) begin
+        bit [31:0] data;
+        read_reg(ADDR_STATUS + 8'(p), data);
+        if (data[2]) flagged++;
+        write_reg(ADDR_STATUS + 8'(p), 32'h7);
+      end
+      if (flagged == 0) fail("error", "no port flagged a random out-of-window ACK");
+      core_cycles(40);
+    end
     link_on = '0;
     request_on = '0;
     core_cycles(20);
diff --git a/tb/top/cru_top_tb.sv b/tb/top/cru_top_tb.sv
--- a/tb/top/cru_top_tb.sv
+++ b/tb/top/cru_top_tb.sv
@@ -12,6 +12,7 @@
   localparam int NEVER = 32'h7FFF_FFFF;
   localparam int DECISION_LATENCY = 4;      // accept edge to allocator edge
   localparam int FENCE_TO_ALLOCATOR = 6;    // fence edge to the first allocator edge that sees the group at 7
+  localparam int RING_TO_TILE0 = 3;         // ring edges from the host port's take to tile 0's request
 
   // DESIGN PORTS
   logic                                  core_clk = 0;
@@ -193,13 +194,18 @@
   int ack_countdown [PORTS];
 
   // ERROR PORTS
-  // An ACK one past next_seq is outside the window and sets ack_window. The
+  // The link raises a flag in place of its own traffic of that cycle: a
+  // credit return on a VC with nothing out sets cred_underflow, a launch on
+  // VC 7, whose limit stays 0 and keeps link_vc_avail low, sets overrun, and
+  // an ACK one past next_seq is outside the window and sets ack_window. The
   // watchers (every fourth port of tiles 0 to 3) offer watch_port as their
   // only candidate, so their decisions name it whenever its value at the
   // allocator is not 7. A flag raised at edge F makes the first allocator
   // edge that no longer sees it F+8, and a clear landing at edge C the first
   // that sees it again C+8.
-  int inject_edge [PORTS];          // edge at which the ACK is taken
+  localparam int ERROR_VC = 7;
+  int inject_edge [PORTS];          // edge that takes the error
+  int inject_flag [PORTS];          // FLAG_* of the error
   bit inject_every [PORTS];         // an out-of-window ACK in every cycle
   int injected_edge [PORTS];
   int injected_first [PORTS];
@@ -269,6 +275,9 @@
   function automatic void drive_link(int p);
     link_in_t next;
     int start;
+    bit error_now = inject_edge[p] == core_edge + 1;
+    bit underflow_now = error_now && inject_flag[p] == FLAG_UNDERFLOW;
+    bit overrun_now = error_now && inject_flag[p] == FLAG_OVERRUN;
     next.cred_valid = 0;
     next.cred_vc = 0;
     next.tx_valid = 0;
@@ -302,7 +311,13 @@
     end
 
     // credit return
-    if (!port_live[p] || (link_ramp[p] == 0 && !returns_held)) begin
+    if (underflow_now) begin
+      tile_state_t state = tile_models[p / 8].states[0];
+      if (link_owed[p][ERROR_VC] != 0 || state.count[p % 8][ERROR_VC] != 0)
+        fail($sformatf("port %0d has flits out on VC %0d for an underflow", p, ERROR_VC));
+      next.cred_valid = 1;
+      next.cred_vc = ERROR_VC;
+    end else if (!port_live[p] || (link_ramp[p] == 0 && !returns_held)) begin
       start = rnd() & (VCS - 1);
       for (int k = 0; k < n_vcs; k++) begin
         int v = (start + k) & (VCS - 1);
@@ -321,8 +336,18 @@
     if (replay_seen[p] && port_live[p]) link_cursor[p] = replay_seq_seen[p];
 
     // launch
+    // The overrun's flit is a replay outside the receiver's view, and its
+    // credit comes back as any other.
     link_last_valid[p] = 0;
-    if (traffic_on && port_live[p] && core_edge >= live_edge[p]) begin
+    if (overrun_now) begin
+      tile_state_t state = tile_models[p / 8].states[0];
+      if (state.limit[p % 8][ERROR_VC] != 0)
+        fail($sformatf("port %0d has credit on VC %0d for an overrun", p, ERROR_VC));
+      next.tx_valid = 1;
+      next.tx_vc = ERROR_VC;
+      next.tx_replay = 1;
+      link_owed[p][ERROR_VC]++;
+    end else if (traffic_on && port_live[p] && core_edge >= live_edge[p]) begin
       if (link_cursor[p] != link_next_seq[p]) begin
         int v = link_vc_of_seq[p][link_cursor[p]];
         if (avail_seen[p][v]) begin
@@ -354,7 +379,7 @@
       end
     end
     // A NAK of the receiver is kept, and the ACK moves to the next cycle.
-    if (inject_every[p] || inject_edge[p] == core_edge + 1) begin
+    if (inject_every[p] || (error_now && inject_flag[p] == FLAG_ACK_WINDOW)) begin
       if (next.ack_valid && next.ack_nak && !inject_every[p]) begin
         inject_edge[p]++;
       end else begin
@@ -362,17 +387,23 @@
         next.ack_valid = 1;
         next.ack_nak = 0;
         next.ack_seq = (int'(state.next_seq[p % 8]) + 1) & 255;
-        injected_edge[p] = core_edge + 1;
-        if (injected_first[p] == NEVER) injected_first[p] = core_edge + 1;
-        if (p == watch_port && watch_from == NEVER) begin
-          watch_from = core_edge + 9;
-          watch_first_from = NEVER;
-        end
+        error_taken(p);
       end
+    end else if (underflow_now || overrun_now) begin
+      error_taken(p);
     end
     link_in[p] = next;
   endfunction
 
+  function automatic void error_taken(int p);
+    injected_edge[p] = core_edge + 1;
+    if (injected_first[p] == NEVER) injected_first[p] = core_edge + 1;
+    if (p == watch_port && watch_from == NEVER) begin
+      watch_from = core_edge + 9;
+      watch_first_from = NEVER;
+    end
+  endfunction
+
   function automatic void drive_request(int p);
     logic [C-1:0] offered;
     logic [C*PORT_BITS-1:0] ports;
@@ -554,6 +585,10 @@
   endfunction
 
   // CORE EDGE
+  // Times are copied into variables before any arithmetic, since the
+  // simulator took $realtime as a whole number inside a real expression.
+  realtime core_fall_time = 0.0;
+
   function automatic void core_step();
     int e = core_edge;
     bit in_reset = !core_rst_n;
@@ -597,10 +632,11 @@
       default: ;
     endcase
 
-    // tile models
+    // tile models, for the edge half a cycle ago
+    core_fall_time = $realtime;
     for (int t = 0; t < n_tiles; t++) begin
       bit tile_reset = in_reset || (t >= 4 && group_held());
-      tile_models[t].step(tile_inputs(t, tile_reset));
+      tile_models[t].step(tile_inputs(t, tile_reset), core_fall_time - CORE_PERIOD / 2.0);
     end
 
     // clamps seen after the fence
@@ -637,7 +673,7 @@
       int congestion [8];
       int slot = e & (HISTORY - 1);
       tile_congestion(t, congestion);
-      if (!bias_settled(t)) bias_last_busy[t] = e;
+      if (!bias_settled(t) || tile_models[t].states[0].hop_bias != bias_now[t]) bias_last_busy[t] = e;
       for (int k = 0; k < 8; k++) begin
         int q = 8 * t + k;
         collect_unsure[slot][q] = 0;
@@ -845,6 +881,9 @@
   bit host_outstanding = 0;
   int host_taken = 0;
   int host_taken_edge = 0;
+  realtime host_taken_time = 0.0;
+  realtime ring_rise_time = 0.0;
+  realtime ring_period = 0.0;
   int host_answered = 0;
   bit [31:0] host_rsp_data;
   bit host_rsp_error;
@@ -852,12 +891,18 @@
   int ring_resets = 0;
 
   always @(posedge ring_clk) begin
+    realtime now;
+    now = $realtime;
     ring_edge++;
+    ring_period = now - ring_rise_time;
+    ring_rise_time = now;
     if (ring_reset_last && ring_cmd_ready === 1'b1 && ring_edge > 1)
       fail("ring_cmd_ready high in the cycle after a ring reset edge");
     if (!ring_rst_n) begin
       if (host_outstanding) host_outstanding = 0;
       if (!ring_reset_last) ring_resets++;
+      if (!ring_reset_last && host_busy && host_target < 8 && tile_models[host_target] != null)
+        tile_models[host_target].abandon_access(now);
     end else begin
       if (ring_rsp_valid === 1'b1) begin
         if (!host_outstanding) begin
@@ -877,6 +922,7 @@
         host_outstanding = 1;
         host_taken++;
         host_taken_edge = ring_edge;
+        host_taken_time = now;
       end
     end
     if (ring_reset_last && ring_rst_n) ring_reset_end = ring_edge;
@@ -948,9 +994,12 @@
     if (host_taken == taken_before) begin
       fail($sformatf("command to target %0d address %h never taken", host_target, host_address));
     end else begin
+      // A command that a forced bypass may cut short has no known request edge.
       if (reaches_tile) begin
         tile_models[host_target].open_access(host_write, host_address);
         if (host_write) tile_models[host_target].set_access_data(host_data);
+        if (!abort_expect && !(host_target >= 4 && group_bypass_expect == 2))
+          tile_models[host_target].raise_request(host_taken_time + real'(RING_TO_TILE0 + host_target) * ring_period);
       end
       while (host_answered == answered_before && waited < host_timeout && ring_resets == resets_before) begin
         @(negedge ring_clk);
@@ -1104,6 +1153,7 @@
     watch_first_from = NEVER;
     for (int p = 0; p < n_ports; p++) begin
       inject_edge[p] = NEVER;
+      inject_flag[p] = FLAG_ACK_WINDOW;
       inject_every[p] = 0;
       injected_edge[p] = NEVER;
       injected_first[p] = NEVER;
@@ -1944,19 +1994,54 @@
     request_mode = 2;
   endtask
 
-  // Raises ack_window on port p and returns the edge F that takes it.
-  task automatic raise_window_error(int p, output int raised);
+  function automatic string flag_name(int flag);
+    if (flag == FLAG_UNDERFLOW) return "cred_underflow";
+    if (flag == FLAG_OVERRUN) return "overrun";
+    return "ack_window";
+  endfunction
+
+  // Raises a flag on port p and returns the edge F that takes it. An
+  // underflow waits until the link owes nothing on the error VC.
+  task automatic raise_error(int p, int flag, output int raised);
     int waited = 0;
+    while (flag == FLAG_UNDERFLOW && link_owed[p][ERROR_VC] != 0 && waited < 200) begin
+      core_cycles(1);
+      waited++;
+    end
     watch_from = NEVER;
     injected_edge[p] = NEVER;
+    inject_flag[p] = flag;
     inject_edge[p] = core_edge + 3;
+    waited = 0;
     while (injected_edge[p] == NEVER && waited < 40) begin
       core_cycles(1);
       waited++;
     end
     inject_edge[p] = NEVER;
+    inject_flag[p] = FLAG_ACK_WINDOW;
     raised = injected_edge[p];
-    if (raised == NEVER) fail($sformatf("ack_window never raised on port %0d", p));
+    if (raised == NEVER) fail($sformatf("%s never raised on port %0d", flag_name(flag), p));
+  endtask
+
+  // Each flag in turn takes port p out of the watchers' routes within the
+  // budget, shows in STATUS with congestion 7, and its clear brings the
+  // routes back.
+  task automatic flag_rounds(int p, string what);
+    for (int flag = 0; flag < 3; flag++) begin
+      int raised;
+      int cleared;
+      string name = {flag_name(flag), " ", what};
+      raise_error(p, flag, raised);
+      expect_gone(p, raised, name);
+      expect_flags(p, 3'(1 << flag), {name, " set"});
+      write_reg(p / 8, 8'h20 + p % 8, 32'(1 << flag));
+      cleared = core_edge;
+      core_cycles(20);
+      if (watch_first_from == NEVER || watch_first_from > cleared + 8)
+        fail($sformatf("%s: port %0d not chosen again after its clear (first at allocator edge %0d, response at %0d)",
+                       name, p, watch_first_from, cleared));
+      expect_flags(p, 3'b000, {name, " cleared"});
+    end
   endtask
 
   // The watchers named the port up to allocator edge F+7 and not from F+8.
@@ -1970,11 +2055,11 @@
                      watch_first_from, raised));
   endtask
 
-  task automatic expect_window_flag(int p, bit set, string what);
+  task automatic expect_flags(int p, bit [2:0] flags, string what);
     bit [31:0] data;
     bit error;
     read_reg(p / 8, 8'h20 + p % 8, data, error);
-    if (error || data[2:0] !== {set, 2'b00} || (set && data[6:4] !== 3'd7))
+    if (error || data[2:0] !== flags || (flags != 0 && data[6:4] !== 3'd7))
       fail($sformatf("%s: STATUS of port %0d %h (error %b)", what, p, data, error));
   endtask
 
@@ -2024,11 +2109,9 @@
   endtask
 
   // Routes leave a port with a flag within the congestion budget and come
-  // back after the clear.
+  // back after the clear, for each flag.
   task automatic run_error_route();
     int p = 13;
-    int raised;
-    int cleared;
     start();
     clear_status_first = 1;
     watch(p);
@@ -2037,27 +2120,16 @@
     requests_on = 1;
     core_cycles(150);
     if (watch_last_before < core_edge - 10) fail($sformatf("port %0d not chosen before its flag", p));
-    raise_window_error(p, raised);
-    expect_gone(p, raised, "ack_window");
-    expect_window_flag(p, 1, "ack_window set");
-    write_reg(p / 8, 8'h20 + p % 8, 32'h4);
-    cleared = core_edge;
-    core_cycles(20);
-    if (watch_first_from == NEVER || watch_first_from > cleared + 8)
-      fail($sformatf("port %0d not chosen again after its clear (first at allocator edge %0d, response at %0d)", p,
-                     watch_first_from, cleared));
-    expect_window_flag(p, 0, "ack_window cleared");
+    flag_rounds(p, "in tile 1");
     core_cycles(50);
   endtask
 
   // A flag raised on a port of the group in every cycle from the power-down
   // to the clamps, the clamp edge included. After power-up and programming
-  // the port is routed again, and a new flag and its clear take it out and
+  // the port is routed again, and each flag and its clear take it out and
   // back.
   task automatic run_error_clamp();
     int p = 44;
-    int raised;
-    int cleared;
     start();
     clear_status_first = 1;
     watch(p);
@@ -2084,19 +2156,13 @@
 
     // back up: the group's reset cleared the flag
     power_up(16);
-    expect_window_flag(p, 0, "after power-up");
+    expect_flags(p, 3'b000, "after power-up");
     program_tiles(8'h20, 0);
     core_cycles(60);
     if (watch_first_from == NEVER) fail($sformatf("port %0d not chosen after power-up and programming", p));
 
-    // a new flag and its clear
-    raise_window_error(p, raised);
-    expect_gone(p, raised, "ack_window after power-up");
-    write_reg(p / 8, 8'h20 + p % 8, 32'h4);
-    cleared = core_edge;
-    core_cycles(20);
-    if (watch_first_from == NEVER || watch_first_from > cleared + 8)
-      fail($sformatf("port %0d not chosen again after its clear", p));
+    // each flag and its clear
+    flag_rounds(p, "in tile 5 after power-up");
     hold_power_request = 0;
     core_cycles(50);
   endtask
@@ -2120,7 +2186,7 @@
     requests_on = 1;
     core_cycles(100);
     landing_of(2, calibration, 7'd4, landing);
-    raise_window_error(p, raised);
+    raise_error(p, FLAG_ACK_WINDOW, raised);
     expect_gone(p, raised, "ack_window");
 
     // clear from the aligned edge
