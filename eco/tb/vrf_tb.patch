--- a/tb/vrf_tb.f
+++ b/tb/vrf_tb.f
@@ -1,4 +1,4 @@
-+incdir+tb
++incdir+build/eco/tb
 rtl/vrf_pkg.sv
 rtl/vrf_apb_regs.sv
 rtl/vrf_bank_array.sv
@@ -11,7 +11,7 @@
 rtl/vrf_operand_out.sv
 rtl/vrf_read_xbar.sv
 rtl/vrf_reconv_stack.sv
-rtl/vrf_regroup.sv
+build/eco/rtl/vrf_regroup.sv
 rtl/vrf_reset_sync.sv
 rtl/vrf_slice.sv
 rtl/vrf_sram_128x64.sv
@@ -24,4 +24,4 @@
 tb/cells/ICGx1_ASAP7_75t_L.sv
 model/vrf_model_pkg.sv
 tb/vrf_tb_pkg.sv
-tb/vrf_tb.sv
+build/eco/tb/vrf_tb.sv
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -180,6 +180,7 @@
   bit beat_log_on[SLICES];
   bit [LANES-1:0] logged_mask[SLICES][$];
   bit [MAP_ALL_BITS-1:0] logged_map[SLICES][$];
+  bit [PC_BITS-1:0] logged_pc[SLICES][$];
 
   // register side of the APB port
   bit [31:0] scratch_due;
@@ -383,6 +384,7 @@
       if (beat_log_on[s]) begin
         logged_mask[s].push_back(pins.opnd_mask[s*LANES +: LANES]);
         logged_map[s].push_back(pins.opnd_map[s*MAP_ALL_BITS +: MAP_ALL_BITS]);
+        logged_pc[s].push_back(pins.opnd_pc[s*PC_BITS +: PC_BITS]);
       end
       if (issue_log_on) begin
         for (int lane = 0; lane < PAIRS; lane++) begin
@@ -816,6 +818,10 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     trace = $test$plusargs("trace");
     trace_on = trace;
+
+    // +base_rule runs the bench against the select rule without the guard
+    starvation_guard = !$test$plusargs("base_rule");
+
     vrf_random::seed(seed);
     model = new;
     pins = new;
@@ -845,6 +851,7 @@
       "reset_apb": test_reset_apb();
       "apb": test_apb();
       "random": test_random();
+      "starve": test_starve();
       default: bench_fail($sformatf("no test named %s", test));
     endcase
     finish_test();
--- a/tb/vrf_tb_tests.svh
+++ b/tb/vrf_tb_tests.svh
@@ -1195,3 +1195,237 @@
                   "overflow", "group with warp 0", "group with warp 1", "group with warp 2", "group with warp 3",
                   "group with warp 4", "group with warp 5", "group with warp 6", "group with warp 7"});
   endtask
+
+  function automatic bit [31:0] starve_pc(bit [31:0] base, int w, int k);
+    return base + 32'h100*w + 32'h4 + 4*k;
+  endfunction
+
+  // The starved warps of slice s take the given masks, each short of some threads, and write their ops while the
+  // slice is held, behind two full-width ops of every warp below them; a bystander warp may write one full-width
+  // op at the first pc of the highest starved warp. The warps below then send without a gap. From the A/B beats
+  // after the hold, each starved warp must issue each op whole, alone and within eight merges per starved warp
+  // of the one before, while the bystander waits until the sending stops.
+  task automatic starve_round(int s, int starved[$], bit [31:0] masks[$], int ops, int bystander, bit [31:0] base,
+                              output real rate);
+    int lowest;
+    int hold;
+    int streamed;
+    int limit;
+    bit [31:0] hold_pc;
+
+    lowest = WARPS;
+    foreach (starved[i]) begin
+      int g;
+      g = s*WARPS + starved[i];
+      if (starved[i] < lowest) lowest = starved[i];
+      sched.branch_op(g, base + 32'h100*starved[i], masks[i], base + 32'h100*starved[i] + 32'h80,
+                      starve_pc(base, starved[i], 0), base + 32'h100*starved[i] + 32'h40, 0);
+      sched.expect_state(g, masks[i], 1);
+    end
+    settle();
+    while (!model.slice_idle(s)) @(tick);
+
+    // hold the slice with one op of warp 0 in its output
+    hold_pc = base + 32'h1000;
+    stall_force[s] = 1;
+    sched.op(s*WARPS, hold_pc, 1, 2, 0, 1, 2);
+    limit = 0;
+    while (model.hyp[s][0].go || model.warp_ops(s*WARPS) != 0) begin
+      @(tick);
+      if (++limit > 100) bench_fail($sformatf("starve: slice %0d did not stall", s));
+    end
+    foreach (starved[i])
+      for (int k = 0; k < ops; k++) sched.op(s*WARPS + starved[i], starve_pc(base, starved[i], k), 3, 4, 0, 2, 2);
+    if (bystander >= 0) sched.op(s*WARPS + bystander, starve_pc(base, starved[starved.size()-1], 0), 5, 6, 0, 3, 2);
+    for (int w = 0; w < lowest; w++)
+      if (w != bystander)
+        for (int k = 0; k < 2; k++) sched.op(s*WARPS + w, base + 32'h2000 + 32'h100*w + 4*k, 1, 2, 0, 1, 2);
+    limit = 0;
+    while (sched.slice_busy(s)) begin
+      @(tick);
+      if (++limit > 200) bench_fail($sformatf("starve: slice %0d did not take the queued ops", s));
+    end
+
+    // the warps below send while the starved ones wait
+    full_width_stream();
+    for (int w = 0; w < lowest; w++) if (w != bystander) sched.generate_on[s*WARPS + w] = 1;
+    logged_mask[s].delete();
+    logged_map[s].delete();
+    logged_pc[s].delete();
+    beat_log_on[s] = 1;
+    issue_log_on = 1;
+    stall_force[s] = 0;
+    cycles(10);
+    start_window();
+    cycles(150);
+    measuring = 0;
+    rate = real'(ab_issues[s]) / real'(measured_cycles);
+    streamed = logged_pc[s].size();
+    drain();
+    beat_log_on[s] = 0;
+
+    hold = -1;
+    for (int i = 0; i < logged_pc[s].size() && hold < 0; i++) if (logged_pc[s][i] == hold_pc[31:2]) hold = i;
+    if (hold < 0) bench_fail($sformatf("starve: no beat of the held op of slice %0d", s));
+    streamed -= hold + 1;
+
+    foreach (starved[i]) begin
+      int w;
+      int served;
+      int last;
+      string merges;
+      w = starved[i];
+      served = 0;
+      last = 0;
+      merges = "";
+      for (int b = hold + 1; b < logged_map[s].size(); b++) begin
+        bit [WARPS-1:0] warps;
+        int merge;
+        merge = b - hold;
+        warps = '0;
+        for (int lane = 0; lane < PAIRS; lane++)
+          if (logged_map[s][b][lane*MAP_BITS + MAP_VALID]) warps[logged_map[s][b][lane*MAP_BITS + MAP_WARP_LSB +: 3]] = 1;
+        if (!warps[w]) continue;
+        if (warps != WARPS'(1) << w)
+          bench_fail($sformatf("starve: merge %0d of slice %0d issued warp %0d beside others (%b)", merge, s, w, warps));
+        if (merge - last > GUARD_ROUND * starved.size())
+          bench_fail($sformatf("starve: op %0d of warp %0d of slice %0d issued %0d merges after %s, over the bound of %0d",
+                               served, w, s, merge - last, served == 0 ? "the hold" : "its last op", GUARD_ROUND * starved.size()));
+        last = merge;
+        served++;
+        merges = {merges, $sformatf(" %0d", merge)};
+      end
+      if (served != ops) bench_fail($sformatf("starve: warp %0d of slice %0d issued in %0d merges, due %0d", w, s, served, ops));
+      for (int k = 0; k < ops; k++) begin
+        longint key;
+        key = issue_key(s, w, starve_pc(base, w, k));
+        if (!issued_threads.exists(key) || issued_threads[key] != masks[i] || first_issue[key] != last_issue[key])
+          bench_fail($sformatf("starve: op %0d of warp %0d of slice %0d was not issued whole in one beat", k, w, s));
+      end
+      $display("starve: slice %0d warp %0d mask %h issued at merges%s of the %0d made while the warps below sent",
+               s, w, masks[i], merges, streamed);
+    end
+
+    // the bystander has all its threads and waits, even when a guard merge takes warp 7 at its pc
+    if (bystander >= 0) begin
+      int first;
+      first = -1;
+      for (int b = hold + 1; b < logged_map[s].size() && first < 0; b++)
+        for (int lane = 0; lane < PAIRS; lane++)
+          if (logged_map[s][b][lane*MAP_BITS + MAP_VALID] && logged_map[s][b][lane*MAP_BITS + MAP_WARP_LSB +: 3] == bystander)
+            first = b - hold;
+      if (first < 0) bench_fail($sformatf("starve: warp %0d of slice %0d never issued", bystander, s));
+      if (first <= streamed)
+        bench_fail($sformatf("starve: warp %0d of slice %0d, with all its threads, issued at merge %0d of %0d while the warps below sent",
+                             bystander, s, first, streamed));
+      $display("starve: slice %0d warp %0d at the pc of warp %0d issued at merge %0d", s, bystander,
+               starved[starved.size()-1], first);
+    end
+  endtask
+
+  // Warp 3 of slice 0 runs its even threads, one in every lane pair, and writes one op at its own pc while the
+  // slice is held. Warp 0, with all its threads, then sends one-source ops at two other pcs in turn at every edge
+  // at which it is ready. A guard merge must serve warp 3 within eight merges of the hold.
+  task automatic starve_even_threads();
+    int s;
+    int starved;
+    int sender;
+    int hold;
+    int merge;
+    int streamed;
+    int sent;
+    int limit;
+    bit sending;
+    bit [31:0] base;
+    bit [31:0] hold_pc;
+    s = 0;
+    starved = 3;
+    sender = 0;
+    base = 32'h0007_0000;
+    sched.branch_op(starved, base, 32'h5555_5555, base + 32'h80, base + 32'h4, base + 32'h40, 0);
+    sched.expect_state(starved, 32'h5555_5555, 1);
+    settle();
+    while (!model.slice_idle(s)) @(tick);
+
+    // hold the slice with one op of warp 0 in its output
+    hold_pc = base + 32'h1000;
+    stall_force[s] = 1;
+    sched.op(sender, hold_pc, 1, 0, 0, 1, 1);
+    limit = 0;
+    while (model.hyp[s][0].go || model.warp_ops(sender) != 0) begin
+      @(tick);
+      if (++limit > 100) bench_fail("starve: slice 0 did not stall");
+    end
+    sched.op(starved, base + 32'h4, 3, 0, 0, 2, 1);
+    limit = 0;
+    while (sched.slice_busy(s)) begin
+      @(tick);
+      if (++limit > 100) bench_fail("starve: slice 0 did not take the op of warp 3");
+    end
+
+    logged_mask[s].delete();
+    logged_map[s].delete();
+    logged_pc[s].delete();
+    beat_log_on[s] = 1;
+    sending = 1;
+    sent = 0;
+    fork
+      while (sending) begin
+        if (sched.steps[sender].size() < 2) begin
+          sched.op(sender, base + 32'h2000 + 4*(sent % 2), 1, 0, 0, 1, 1);
+          sent++;
+        end
+        @(tick);
+      end
+      begin
+        cycles(10);
+        stall_force[s] = 0;
+        cycles(200);
+        sending = 0;
+      end
+    join
+    streamed = logged_pc[s].size();
+    drain();
+    beat_log_on[s] = 0;
+
+    hold = -1;
+    for (int i = 0; i < logged_pc[s].size() && hold < 0; i++) if (logged_pc[s][i] == hold_pc[31:2]) hold = i;
+    if (hold < 0) bench_fail("starve: no beat of the held op of slice 0");
+    streamed -= hold + 1;
+    merge = -1;
+    for (int b = hold + 1; b < logged_map[s].size() && merge < 0; b++) begin
+      for (int lane = 0; lane < PAIRS; lane++) begin
+        if (logged_map[s][b][lane*MAP_BITS + MAP_VALID] && logged_map[s][b][lane*MAP_BITS + MAP_WARP_LSB +: 3] == starved) begin
+          merge = b - hold;
+          if (logged_mask[s][b] != 32'h5555_5555 || logged_pc[s][b] != base[31:2] + 30'h1)
+            bench_fail($sformatf("starve: merge %0d of slice 0 issued warp 3 with mask %h at pc %h", merge,
+                                 logged_mask[s][b], {logged_pc[s][b], 2'b00}));
+        end
+      end
+    end
+    if (merge < 0) bench_fail("starve: warp 3 of slice 0 never issued");
+    $display("starve: slice 0 warp 3 mask 55555555 issued at merge %0d of the %0d made while warp 0 sent", merge,
+             streamed);
+    if (merge > GUARD_ROUND)
+      bench_fail($sformatf("starve: warp 3 of slice 0 issued at merge %0d, over the bound of %0d", merge, GUARD_ROUND));
+  endtask
+
+  task automatic test_starve();
+    real rate;
+    preload();
+
+    // warp 7 alone with half its threads, and warp 6 at its first pc with all of them
+    starve_round(2, '{7}, '{32'h0000_ffff}, 4, 6, 32'h0004_0000, rate);
+    $display("FIGURE starve_issues_per_cycle %0.4f", rate);
+    if (rate < 1.0) bench_fail($sformatf("starve: %0.4f issues per cycle while warp 7 was served", rate));
+
+    // three diverged warps, one of them short of a single pair
+    starve_round(3, '{5, 6, 7}, '{32'hffff_0000, 32'h00ff_00ff, 32'h3fff_ffff}, 2, -1, 32'h0005_0000, rate);
+
+    // one thread of every pair: no column is empty, yet the warp is diverged
+    starve_even_threads();
+    starve_round(1, '{7}, '{32'h5555_5555}, 2, -1, 32'h0006_0000, rate);
+
+    check_cover('{"guard merge", "guard merge with no diverged warp", "guard over the fixed priority",
+                  "guard pointer wraps"});
+  endtask
