  // ops of several warps, each of full width and two sources of unlike parity
  function automatic void full_width_stream();
    sched.mix = new;
    sched.mix.nsrc_weights = '{0, 0, 100, 0};
    sched.mix.alike_percent = 0;
    sched.policy = 0;
  endfunction

  function automatic void random_mix();
    sched.mix = new;
    sched.mix.branch_percent = 15;
    sched.mix.arrive_percent = 25;
    sched.mix.pieces_percent = 50;
    sched.mix.shared_rpc_percent = 25;
    sched.mix.at_once_percent = 15;
    sched.mix.nsrc_weights = '{5, 10, 45, 40};
    sched.mix.alike_percent = 40;
    sched.mix.shared_pcs = 3;
    sched.mix.early_percent = 30;
    sched.mix.deep_warp = 0;
  endfunction

  function automatic int covered(string name);
    int total;
    total = model.reached.exists(name) ? model.reached[name] : 0;
    for (int s = 0; s < SLICES; s++)
      if (model.hyp[s][0].reached.exists(name)) total += model.hyp[s][0].reached[name];
    return total;
  endfunction

  // every case named must have come up in the run
  task automatic check_cover(string names[$]);
    string missing;
    missing = "";
    foreach (names[i]) begin
      $display("cover %s: %0d", names[i], covered(names[i]));
      if (covered(names[i]) == 0) missing = {missing, " '", names[i], "'"};
    end
    if (missing != "") bench_fail($sformatf("%s: never reached%s", test, missing));
  endtask

  function automatic void generate_all(bit on);
    foreach (sched.generate_on[g]) sched.generate_on[g] = on;
  endfunction

  task automatic test_workload();
    real rate;
    int latency;
    preload();
    full_width_stream();
    generate_all(1);
    lanes.percent = 50;
    loads.percent = 30;
    cycles(300);
    start_window();
    cycles(2500);
    measuring = 0;
    drain();
    rate = lowest_rate(1);
    latency = window_latency();
    $display("FIGURE warp_ops_per_cycle %0.4f", rate);
    $display("FIGURE latency_max %0d", latency);
    if (rate < 1.0) bench_fail($sformatf("workload: %0.4f full-warp issues per cycle on the slowest slice", rate));
    if (latency > 5) bench_fail($sformatf("workload: an op took %0d cycles to its first beat", latency));
  endtask

  // warps 2 and 5 of slice 1 meet at one pc with pairs 0 to 7 each
  task automatic test_split();
    int s;
    int low;
    int high;
    int staller;
    s = 1;
    low = s*WARPS + 2;
    high = s*WARPS + 5;
    staller = s*WARPS + 0;
    preload();
    issue_log_on = 1;
    for (int round = 0; round < 2; round++) begin
      bit [31:0] base;
      bit [31:0] outer;
      bit [31:0] inner;
      bit [31:0] high_taken;
      int limit;
      base = 32'h0001_0000 * (round + 1);
      outer = base + 32'h800;
      inner = base + 32'h700;
      high_taken = round == 0 ? 32'h0000_fc00 : 32'h0000_fc01;

      sched.branch_op(low, base + 32'h100, 32'h0000_ffff, outer, base + 32'h104, base + 32'h600, 0);
      sched.expect_state(low, 32'h0000_ffff, 1);
      sched.branch_op(high, base + 32'h100, 32'h0000_ffff, outer, base + 32'h104, base + 32'h600, 0);
      sched.expect_state(high, 32'h0000_ffff, 1);
      settle();
      while (!model.slice_idle(s)) @(tick);

      // hold the select loop so that both heads are in the window first
      stall_force[s] = 1;
      sched.op(staller, base + 32'h5000, 1, 2, 4, 5, 3);
      limit = 0;
      while (model.hyp[s][0].go || model.warp_ops(staller) != 0) begin
        @(tick);
        if (++limit > 100) bench_fail("split: slice 1 did not stall");
      end
      sched.branch_op(high, base + 32'h140, high_taken, inner, base + 32'h144, base + 32'h300, 1);
      sched.branch_op(low, base + 32'h140, 32'h0000_00ff, inner, base + 32'h144, base + 32'h300, 1);
      limit = 0;
      while (model.warp_ops(low) != 1 || model.warp_ops(high) != 1) begin
        @(tick);
        if (++limit > 100) bench_fail("split: the two branch ops were not taken");
      end
      cycles(3);
      logged_mask[s].delete();
      logged_map[s].delete();
      beat_log_on[s] = 1;
      stall_force[s] = 0;
      sched.expect_state(high, high_taken, 2);
      sched.expect_state(low, 32'h0000_00ff, 2);
      settle();
      beat_log_on[s] = 0;

      // lead 2 takes columns 2 to 9, warp 5 gets columns 10 to 12, then the rest a cycle later
      begin
        bit [MAP_ALL_BITS-1:0] first_map;
        bit [MAP_ALL_BITS-1:0] second_map;
        first_map = '0;
        second_map = '0;
        for (int lane = 0; lane < 8; lane++) first_map[lane*MAP_BITS +: MAP_BITS] = {1'b1, lane[3:0], 3'd2, 1'b1};
        for (int lane = 8; lane < 11; lane++) first_map[lane*MAP_BITS +: MAP_BITS] = {1'b0, 4'(lane - 3), 3'd5, 1'b1};
        for (int lane = 0; lane < 5; lane++) second_map[lane*MAP_BITS +: MAP_BITS] = {1'b1, lane[3:0], 3'd5, 1'b1};
        if (logged_mask[s].size() < 3) bench_fail($sformatf("split: %0d beats after the stall", logged_mask[s].size()));
        if (logged_mask[s][1] != 32'h003f_ffff || logged_map[s][1] != first_map)
          bench_fail($sformatf("split: first group issue mask %h map %h", logged_mask[s][1], logged_map[s][1]));
        if (logged_mask[s][2] != 32'h0000_03ff || logged_map[s][2] != second_map)
          bench_fail($sformatf("split: second issue mask %h map %h", logged_mask[s][2], logged_map[s][2]));
      end

      // both reconverge, inner row then outer row
      for (int i = 0; i < 2; i++) begin
        int g;
        bit [31:0] taken;
        g = i == 0 ? low : high;
        taken = i == 0 ? 32'h0000_00ff : high_taken;
        sched.op(g, base + 32'h144, 3, 4, 0, 6, 2);
        sched.op(g, inner, 3, 4, 0, 6, 2);
        sched.expect_state(g, 32'h0000_ffff & ~taken, 2);
        sched.op(g, base + 32'h300, 5, 6, 0, 7, 2);
        sched.op(g, inner, 5, 6, 0, 7, 2);
        sched.expect_state(g, 32'h0000_ffff, 1);
        sched.op(g, outer, 7, 8, 0, 8, 2);
        sched.expect_state(g, 32'hffff_0000, 1);
        sched.op(g, base + 32'h600, 9, 10, 0, 9, 2);
        sched.op(g, outer, 9, 10, 0, 9, 2);
        sched.expect_state(g, ALL_THREADS, 0);
      end
      settle();
    end
    sched.policy = 2;
    fork
      group_of_eight(0);
      group_of_eight(1);
      group_of_eight(2);
      group_of_eight(3);
    join
    begin
      bit [31:0] status;
      drain();
      snapshot(1, status);
      if (status != 0) bench_fail($sformatf("split: STATUS %h after outcomes that covered the mask", status));
    end
  endtask

  // Warp w of slice s runs threads 2w to 2w+3, which sit in columns 2w and 2w+1, so that every warp wins
  // columns when the warps meet at one pc. Each round the slice is held while the warps from a random lead
  // up write four such ops in random order behind a random number of fillers, so that heads meet in every
  // window slot and each warp's pc matches are used.
  task automatic group_of_eight(int s);
    int limit;
    int lead;
    for (int w = 0; w < WARPS; w++) begin
      int g;
      g = s*WARPS + w;
      sched.branch_op(g, 32'hc000, 32'hf << (2*w), 32'hc900, 32'hc004, 32'hc800, 0);
      sched.expect_state(g, 32'hf << (2*w), 1);
    end
    while (sched.slice_busy(s) || !model.slice_idle(s)) @(tick);
    for (int round = 0; round < 12; round++) begin
      for (int w = 0; w < WARPS; w++)
        repeat (vrf_random::below(4)) sched.op(s*WARPS + w, 32'hc100 + 4*w, 1, 2, 0, 3, 2);
      while (sched.slice_busy(s) || !model.slice_idle(s)) @(tick);
      stall_force[s] = 1;
      sched.op(s*WARPS, 32'hc200, 1, 2, 4, 5, 3);
      limit = 0;
      while (model.hyp[s][0].go || model.warp_ops(s*WARPS) != 0) begin
        @(tick);
        if (++limit > 100) bench_fail($sformatf("split: slice %0d did not stall", s));
      end
      lead = vrf_random::below(WARPS - 1);
      for (int w = lead; w < WARPS; w++)
        for (int k = 0; k < WINDOW_DEPTH; k++) sched.op(s*WARPS + w, 32'hc400 + 4*k, 2*k, 2*k + 3, 0, k, 2);
      limit = 0;
      while (sched.slice_busy(s)) begin
        @(tick);
        if (++limit > 200) bench_fail($sformatf("split: slice %0d did not take the group's ops", s));
      end
      stall_force[s] = 0;
      while (!model.slice_idle(s)) @(tick);
    end
    for (int w = 0; w < WARPS; w++) begin
      int g;
      g = s*WARPS + w;
      sched.op(g, 32'hc900, 1, 2, 0, 3, 2);
      sched.expect_state(g, ~(32'hf << (2*w)), 1);
      sched.op(g, 32'hc800, 1, 2, 0, 3, 2);
      sched.op(g, 32'hc900, 1, 2, 0, 3, 2);
      sched.expect_state(g, ALL_THREADS, 0);
    end
    while (sched.slice_busy(s) || !model.slice_idle(s)) @(tick);
  endtask

  task automatic eligible_warps(int count);
    real rate;
    int latency;
    full_width_stream();
    for (int s = 0; s < SLICES; s++)
      for (int w = 0; w < count; w++) sched.generate_on[s*WARPS + w] = 1;
    cycles(60);
    start_window();
    cycles(400);
    measuring = 0;
    drain();
    rate = lowest_rate(0);
    latency = window_latency();
    $display("FIGURE window_ops_per_cycle_%0d %0.4f", count, rate);
    $display("FIGURE window_latency_max_%0d %0d", count, latency);
    if (rate < 1.0) bench_fail($sformatf("window: %0.4f issues per cycle with %0d warps", rate, count));
    if (latency > 5) bench_fail($sformatf("window: latency %0d with %0d warps", latency, count));
  endtask

  task automatic test_window();
    int lead;
    int follower;
    int limit;
    preload();
    issue_log_on = 1;

    // a non-lead warp sends back to back while a lower warp leads
    lead = 3*WARPS + 1;
    follower = 3*WARPS + 6;
    sched.policy = 1;
    sched.branch_op(lead, 32'h100, 32'h0000_ffff, 32'h900, 32'h104, 32'h500, 0);
    sched.expect_state(lead, 32'h0000_ffff, 1);
    settle();
    for (int i = 0; i < 8; i++) sched.op(lead, 32'h200 + 4*i, 2, 4, 6, i, 3);
    for (int i = 0; i < 8; i++) sched.op(follower, 32'h200 + 4*i, 1, 2, 0, i, 2);
    settle();
    while (!model.idle()) @(tick);
    for (int i = 0; i < 8; i++) begin
      longint key;
      key = issue_key(3, 6, 32'h200 + 4*i);
      if (!issued_threads.exists(key) || issued_threads[key] != ALL_THREADS)
        bench_fail($sformatf("window: op %0d of warp 6 did not issue every thread", i));
    end
    sched.op(lead, 32'h900, 1, 2, 0, 1, 2);
    sched.op(lead, 32'h500, 1, 2, 0, 1, 2);
    sched.op(lead, 32'h900, 1, 2, 0, 1, 2);
    sched.expect_state(lead, ALL_THREADS, 0);
    settle();
    drain();

    // one, two and eight eligible warps
    eligible_warps(1);
    eligible_warps(2);
    eligible_warps(8);

    // warp 7 holds all its credits while warps 0 to 6 go on
    full_width_stream();
    stall_force[0] = 1;
    sched.op(0, 32'h8000, 1, 2, 0, 1, 2);
    limit = 0;
    while (model.hyp[0][0].go || model.warp_ops(0) != 0) begin
      @(tick);
      if (++limit > 100) bench_fail("window: slice 0 did not stall");
    end
    sched.op(1, 32'h8100, 1, 2, 0, 1, 2);
    sched.op(2, 32'h8200, 1, 2, 0, 1, 2);
    for (int i = 0; i < 4; i++) sched.op(7, 32'h8700 + 4*i, 3, 4, 0, 2, 2);
    limit = 0;
    while (model.warp_ops(7) != 4 || model.warp_ops(1) != 1 || model.warp_ops(2) != 1) begin
      @(tick);
      if (++limit > 100) bench_fail("window: warp 7 ops were not taken");
    end
    for (int w = 0; w < 7; w++) sched.generate_on[w] = 1;
    stall_force[0] = 0;
    cycles(20);
    start_window();
    for (int i = 0; i < 400; i++) begin
      @(tick);
      if (pins.op_ready[7] !== 1'b0 || pins.op_ready[6:0] !== 7'h7f)
        bench_fail($sformatf("window: op_ready of slice 0 is %b with warp 7 out of credits", pins.op_ready[7:0]));
    end
    measuring = 0;
    if (real'(ab_issues[0]) / real'(measured_cycles) < 1.0)
      bench_fail($sformatf("window: warps 0 to 6 made %0d issues in %0d cycles", ab_issues[0], measured_cycles));
    $display("FIGURE window_blocked_warp_ops_per_cycle %0.4f", real'(ab_issues[0]) / real'(measured_cycles));
    generate_all(0);
    drain();
    for (int i = 0; i < 4; i++)
      if (!issued_threads.exists(issue_key(0, 7, 32'h8700 + 4*i))) bench_fail("window: an op of warp 7 never issued");
  endtask

  task automatic test_parity();
    int patterns[4][3];
    preload();
    stalls(25, 6);
    sched.policy = 1;
    patterns = '{'{2, 5, 4}, '{2, 5, 7}, '{2, 4, 6}, '{3, 5, 6}};
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        int g;
        g = s*WARPS + round;
        for (int p = 0; p < 4; p++)
          sched.op(g, 32'h100 + 4*p, patterns[p][0] + 8*round, patterns[p][1] + 8*round, patterns[p][2], p, 3);
        for (int i = 0; i < 4; i++) sched.op(g + 1, 32'h200 + 4*i, 2*i, 2*i + 1, 0, i, 2);
        for (int i = 0; i < 4; i++) sched.op(g + 2, 32'h300 + 4*i, 2*i, 2*i + 2, 0, i, 2);
        for (int i = 0; i < 2; i++) sched.op(g + 3, 32'h400 + 4*i, i, 0, 0, i, 1);
        sched.op(g + 4, 32'h500, 0, 0, 0, 9, 0);
      end
      settle();
    end
    while (!model.idle()) @(tick);
    sched.mix = new;
    sched.mix.nsrc_weights = '{5, 10, 40, 45};
    sched.mix.alike_percent = 50;
    sched.policy = 2;
    sched.unready_percent = 10;
    generate_all(1);
    lanes.percent = 60;
    loads.percent = 30;
    cycles(1500);
  endtask

  task automatic check_after(int s, int w, bit [31:0] pc, bit [31:0] threads, bit [31:0] after_pc);
    longint key;
    longint prior;
    key = issue_key(s, w, pc);
    prior = issue_key(s, w, after_pc);
    if (!issued_threads.exists(key) || issued_threads[key] != threads)
      bench_fail($sformatf("reconverge: warp %0d of slice %0d issued %h at %h", w, s,
                           issued_threads.exists(key) ? issued_threads[key] : 0, pc));
    if (!last_issue.exists(prior) || first_issue[key] <= last_issue[prior])
      bench_fail($sformatf("reconverge: warp %0d of slice %0d issued %h ahead of %h had run", w, s, pc, after_pc));
  endtask

  task automatic test_reconverge();
    bit [31:0] status;
    bit [31:0] mask;
    bit [31:0] rows[STACK_ROWS];
    int g;
    int pops[SLICES];
    preload();
    issue_log_on = 1;
    lanes.percent = 50;

    // a divergence and both arrivals
    g = 1;
    sched.branch_op(g, 32'h100, 32'h0f0f_0f0f, 32'h200, 32'h110, 32'h180, 0);
    sched.expect_state(g, 32'h0f0f_0f0f, 1);
    sched.op(g, 32'h110, 1, 2, 0, 1, 2);
    sched.op(g, 32'h114, 1, 2, 0, 1, 2);
    sched.op(g, 32'h200, 1, 2, 0, 1, 2);
    sched.expect_state(g, 32'hf0f0_f0f0, 1);
    sched.op(g, 32'h180, 1, 2, 0, 1, 2);
    sched.op(g, 32'h184, 1, 2, 0, 1, 2);
    sched.op(g, 32'h200, 1, 2, 0, 1, 2);
    sched.expect_state(g, ALL_THREADS, 0);

    // nested branches that share a reconvergence pc
    g = 1*WARPS + 2;
    sched.branch_op(g, 32'h120, 32'h0000_ffff, 32'h300, 32'h130, 32'h1a0, 0);
    sched.expect_state(g, 32'h0000_ffff, 1);
    sched.branch_op(g, 32'h130, 32'h0000_00ff, 32'h300, 32'h134, 32'h160, 1);
    sched.expect_state(g, 32'h0000_00ff, 2);
    sched.op(g, 32'h134, 3, 4, 0, 2, 2);
    sched.op(g, 32'h300, 3, 4, 0, 2, 2);
    sched.expect_state(g, 32'h0000_ff00, 2);
    sched.op(g, 32'h160, 3, 4, 0, 2, 2);
    sched.op(g, 32'h300, 3, 4, 0, 2, 2);
    sched.expect_state(g, 32'hffff_0000, 1);
    sched.op(g, 32'h1a0, 3, 4, 0, 2, 2);
    sched.op(g, 32'h1a4, 3, 4, 0, 2, 2);
    sched.op(g, 32'h300, 3, 4, 0, 2, 2);
    sched.expect_state(g, ALL_THREADS, 0);

    // the same in the second path of the outer row: one op pops two rows
    g = 1*WARPS + 3;
    sched.branch_op(g, 32'h120, 32'h0000_ffff, 32'h300, 32'h130, 32'h1a0, 0);
    sched.op(g, 32'h130, 5, 6, 0, 3, 2);
    sched.op(g, 32'h300, 5, 6, 0, 3, 2);
    sched.expect_state(g, 32'hffff_0000, 1);
    sched.branch_op(g, 32'h1a0, 32'h00ff_0000, 32'h300, 32'h1b0, 32'h1c0, 0);
    sched.expect_state(g, 32'h00ff_0000, 2);
    sched.op(g, 32'h1b0, 5, 6, 0, 3, 2);
    sched.op(g, 32'h300, 5, 6, 0, 3, 2);
    sched.expect_state(g, 32'hff00_0000, 2);
    sched.op(g, 32'h1c0, 5, 6, 0, 3, 2);
    sched.op(g, 32'h300, 5, 6, 0, 3, 2);
    sched.expect_state(g, ALL_THREADS, 0);
    sched.op(g, 32'h304, 5, 6, 0, 3, 2);

    // a loop with trip counts 1 to 10 inside seven rows, so that a second loop row would overflow
    g = 2*WARPS + 4;
    mask = ALL_THREADS;
    for (int k = 0; k < 7; k++) begin
      rows[k] = mask;
      mask = mask & ~(32'h8000_0000 >> k);
      sched.branch_op(g, 32'h1000 + 32'h10*k, mask, 32'h9000 + 32'h10*k, 32'h1004 + 32'h10*k, 32'h8000 + 32'h10*k, k % 2);
      sched.expect_state(g, mask, k + 1);
    end
    begin
      bit [31:0] running;
      running = mask;
      for (int trip = 1; trip <= 10; trip++) begin
        bit [31:0] again;
        again = 0;
        for (int t = 0; t < 32; t++) if (running[t] && 1 + (t % 10) > trip) again[t] = 1;
        sched.op(g, 32'h400, 7, 8, 0, 4, 2);
        sched.branch_op(g, 32'h404, again, 32'h500, 32'h400, 32'h500, trip % 2);
        if (again != 0) running = again;
        sched.expect_state(g, running, 8);
      end
    end
    sched.op(g, 32'h500, 7, 8, 0, 4, 2);
    sched.expect_state(g, mask, 7);
    for (int k = 6; k >= 0; k--) begin
      sched.op(g, 32'h9000 + 32'h10*k, 7, 8, 0, 4, 2);
      sched.expect_state(g, rows[k] & ~mask, k + 1);
      sched.op(g, 32'h8000 + 32'h10*k, 7, 8, 0, 4, 2);
      sched.op(g, 32'h9000 + 32'h10*k, 7, 8, 0, 4, 2);
      mask = rows[k];
      sched.expect_state(g, mask, k);
    end

    // five nested divergent branches
    g = 3*WARPS + 5;
    begin
      bit [31:0] split[5];
      split = '{32'h0000_ffff, 32'h00ff_00ff, 32'h0f0f_0f0f, 32'h3333_3333, 32'h5555_5555};
      mask = ALL_THREADS;
      for (int k = 0; k < 5; k++) begin
        rows[k] = mask;
        mask = mask & split[k];
        sched.branch_op(g, 32'h3000 + 32'h10*k, mask, 32'h4000 + 32'h100*k, 32'h3004 + 32'h10*k, 32'h3800 + 32'h10*k,
                        k % 2);
        sched.expect_state(g, mask, k + 1);
        sched.op(g, 32'h3004 + 32'h10*k, 9, 10, 11, 5, 3);
      end
      for (int k = 4; k >= 0; k--) begin
        sched.op(g, 32'h4000 + 32'h100*k, 9, 10, 0, 5, 2);
        mask = rows[k] & ~mask;
        sched.expect_state(g, mask, k + 1);
        sched.op(g, 32'h3800 + 32'h10*k, 9, 11, 0, 5, 2);
        sched.op(g, 32'h4000 + 32'h100*k, 9, 10, 0, 5, 2);
        mask = rows[k];
        sched.expect_state(g, mask, k);
      end
    end
    settle();
    while (!model.idle()) @(tick);
    check_after(0, 1, 32'h200, ALL_THREADS, 32'h184);
    check_after(1, 2, 32'h300, ALL_THREADS, 32'h1a4);
    check_after(1, 3, 32'h300, ALL_THREADS, 32'h1c0);

    // four slices reconverge in one cycle at equal depth
    for (int s = 0; s < SLICES; s++) begin
      g = s*WARPS + 6;
      sched.branch_op(g, 32'h2000, 32'h0000_ffff, 32'h2900, 32'h2004, 32'h2800, 0);
      sched.branch_op(g, 32'h2004, 32'h0000_00ff, 32'h2a00, 32'h2008, 32'h2700, 0);
      sched.branch_op(g, 32'h2008, 32'h0000_000f, 32'h2b00, 32'h200c, 32'h2600, 0);
      sched.op(g, 32'h200c, 1, 2, 0, 1, 2);
      sched.op(g, 32'h2b00, 1, 2, 0, 1, 2);
      sched.op(g, 32'h2600, 1, 2, 0, 1, 2);
      sched.expect_state(g, 32'h0000_00f0, 3);
      sched.wait_idle(g, 1);
      sched.sync(g, 7);
      sched.op(g, 32'h2b00, 1, 2, 0, 1, 2);
      sched.expect_state(g, 32'h0000_00ff, 2);
      sched.op(g, 32'h2a00, 1, 2, 0, 1, 2);
      sched.op(g, 32'h2700, 1, 2, 0, 1, 2);
      sched.op(g, 32'h2a00, 1, 2, 0, 1, 2);
      sched.op(g, 32'h2900, 1, 2, 0, 1, 2);
      sched.op(g, 32'h2800, 1, 2, 0, 1, 2);
      sched.op(g, 32'h2900, 1, 2, 0, 1, 2);
      sched.expect_state(g, ALL_THREADS, 0);
    end
    settle();
    while (!model.idle()) @(tick);
    begin
      longint accepted;
      int longest;
      longest = 0;
      for (int s = 0; s < SLICES; s++) begin
        int id;
        id = accepted_id[issue_key(s, 6, 32'h2b00)];
        if (s == 0) accepted = model.accepted_at[id];
        else if (model.accepted_at[id] != accepted) bench_fail("reconverge: the four pops did not transfer in one cycle");
        if (!model.first_beat_at.exists(id)) bench_fail("reconverge: a popping op never issued");
        if (model.first_beat_at[id] - model.accepted_at[id] > longest)
          longest = int'(model.first_beat_at[id] - model.accepted_at[id]);
      end
      $display("FIGURE reconverge_pop_latency_max %0d", longest);
      if (longest > 5) bench_fail($sformatf("reconverge: a popping op took %0d cycles to its first beat", longest));
    end

    // every warp nests three divergences and leaves them, so that each warp's row below is pushed and refilled
    for (g = 0; g < GLOBAL_WARPS; g++) begin
      bit [31:0] split[3];
      split = '{32'h0f0f_0f0f, 32'h00ff_00ff, 32'h5555_5555};
      mask = ALL_THREADS;
      for (int k = 0; k < 3; k++) begin
        rows[k] = mask;
        mask = mask & split[k];
        sched.branch_op(g, 32'ha000 + 32'h10*k, mask, 32'hb000 + 32'h100*k, 32'ha004 + 32'h10*k, 32'ha800 + 32'h10*k,
                        (g + k) % 2);
        sched.expect_state(g, mask, k + 1);
        sched.op(g, 32'ha004 + 32'h10*k, 9, 10, 11, 5, 3);
      end
      for (int k = 2; k >= 0; k--) begin
        sched.op(g, 32'hb000 + 32'h100*k, 9, 10, 0, 5, 2);
        mask = rows[k] & ~mask;
        sched.expect_state(g, mask, k + 1);
        sched.op(g, 32'ha800 + 32'h10*k, 12, 10, 0, 5, 2);
        sched.op(g, 32'hb000 + 32'h100*k, 9, 10, 0, 5, 2);
        mask = rows[k];
        sched.expect_state(g, mask, k);
      end
    end
    settle();
    while (!model.idle()) @(tick);
    snapshot(1, status);
    if (status != 0) bench_fail($sformatf("reconverge: STATUS %h ahead of the nine nested divergences", status));

    // nine nested divergences: the ninth overflows
    g = 7;
    mask = ALL_THREADS;
    for (int k = 0; k < 9; k++) begin
      bit [31:0] taken;
      taken = mask & ~(32'h1 << k);
      sched.branch_op(g, 32'h5000 + 32'h10*k, taken, 32'h6000 + 32'h100*k, 32'h5004 + 32'h10*k, 32'h5800 + 32'h10*k, 0);
      if (k < STACK_ROWS) begin
        rows[k] = mask;
        mask = taken;
      end
      sched.expect_state(g, mask, k < STACK_ROWS ? k + 1 : STACK_ROWS);
    end
    sched.op(g, 32'h7000, 1, 2, 0, 1, 2);
    sched.op(g, 32'h6800, 1, 2, 0, 1, 2);
    for (int k = 7; k >= 0; k--) begin
      sched.op(g, 32'h6000 + 32'h100*k, 1, 2, 0, 1, 2);
      mask = rows[k] & ~mask;
      sched.expect_state(g, mask, k + 1);
      sched.op(g, 32'h5800 + 32'h10*k, 1, 2, 0, 1, 2);
      sched.op(g, 32'h6000 + 32'h100*k, 1, 2, 0, 1, 2);
      mask = rows[k];
      sched.expect_state(g, mask, k);
    end
    settle();
    while (!model.idle()) @(tick);
    snapshot(1, status);
    if (status != 32'h1) bench_fail($sformatf("reconverge: STATUS %h after nine nested divergences", status));
  endtask

  localparam bit [31:0] ORDER_RPC = 32'h1df0;
  localparam bit [31:0] ORDER_OUTER_RPC = 32'h3000;

  typedef enum int {ORDER_PUSH, ORDER_SECOND_PATH, ORDER_PIECES, ORDER_REPORT} order_kind_e;

  function automatic string order_name(order_kind_e kind, int rows);
    string names[4];
    names = '{"a push", "the second path of the row below", "a report in two pieces", "a uniform outcome"};
    return $sformatf("%s behind %0d rows", names[kind], rows);
  endfunction

  function automatic bit [31:0] lower_half(bit [31:0] mask);
    bit [31:0] half;
    int left;
    half = '0;
    left = $countones(mask) / 2;
    for (int t = 0; t < 32 && left > 0; t++) begin
      if (mask[t]) begin
        half[t] = 1;
        left--;
      end
    end
    return half;
  endfunction

  function automatic void one_source(int g);
    sched.steps[g][sched.steps[g].size()-1].op[OP_NSRC_LSB +: 2] = 2'd1;
  endfunction

  function automatic vrf_outcome make_outcome(int g, bit [31:0] report, bit [31:0] taken, bit [31:0] rpc,
                                              bit [31:0] taken_pc, bit [31:0] fall_pc);
    vrf_outcome item;
    item = new;
    item.warp = g;
    item.report = report;
    item.taken = taken;
    item.rpc = rpc;
    item.taken_pc = taken_pc;
    item.fall_pc = fall_pc;
    return item;
  endfunction

  function automatic void forget_issues();
    first_issue.delete();
    last_issue.delete();
    issued_threads.delete();
    accepted_id.delete();
  endfunction

  function automatic void expect_issued(int g, bit [31:0] pc, bit [31:0] threads, string what);
    longint key;
    key = issue_key(g / WARPS, g % WARPS, pc);
    if (!issued_threads.exists(key) || issued_threads[key] != threads)
      bench_fail($sformatf("outcome_order: %s: warp %0d issued %h at %h, due %h", what, g,
                           issued_threads.exists(key) ? issued_threads[key] : 32'h0, pc, threads));
  endfunction

  // Warp g nests rows at ORDER_RPC, each over the lower half of the threads before it, and sends the upper half
  // there at once, so that every row has its path bit set. With outer, the rows sit in the second path of a row
  // at ORDER_OUTER_RPC. The result is the mask of an op that pops all the rows at ORDER_RPC.
  function automatic bit [31:0] nest_rows(int g, int rows, bit outer);
    bit [31:0] mask;
    bit [31:0] popped;
    mask = ALL_THREADS;
    if (outer) begin
      sched.branch_op(g, 32'h100, 32'h0000_ffff, ORDER_OUTER_RPC, 32'h104, 32'h200, 0);
      one_source(g);
      sched.op(g, ORDER_OUTER_RPC, 1, 0, 0, 1, 1);
      sched.op(g, 32'h200, 1, 0, 0, 1, 1);
      mask = 32'hffff_0000;
      sched.expect_state(g, mask, 1);
    end
    popped = mask;
    for (int k = 0; k < rows; k++) begin
      bit [31:0] taken;
      taken = lower_half(mask);
      sched.branch_op(g, 32'h400 + 32'h40*k, taken, ORDER_RPC, 32'h800 + 32'h40*k, 32'hc00 + 32'h40*k, 0);
      one_source(g);
      sched.op(g, ORDER_RPC, 1, 0, 0, 1, 1);
      mask = mask & ~taken;
      sched.expect_state(g, mask, int'(outer) + k + 1);
    end
    return popped;
  endfunction

  // both paths of the row that a push outcome leaves over all threads, and the second arrival
  function automatic void push_paths(int g);
    sched.expect_state(g, 32'h5a5a_5a5a, 1);
    sched.op(g, 32'h2660, 1, 0, 0, 1, 1);
    sched.op(g, 32'h2664, 1, 0, 0, 1, 1);
    sched.expect_state(g, 32'ha5a5_a5a5, 1);
    sched.op(g, 32'h265c, 1, 0, 0, 1, 1);
    sched.op(g, 32'h2664, 1, 0, 0, 1, 1);
  endfunction

  function automatic void expect_push_paths(int g);
    expect_issued(g, 32'h2660, 32'h5a5a_5a5a, "the taken path");
    expect_issued(g, 32'h265c, 32'ha5a5_a5a5, "the fall-through path");
    expect_issued(g, 32'h2664, ALL_THREADS, "the second arrival at the pushed row");
  endfunction

  // An op of warp g pops every row at ORDER_RPC at edge E0, and an outcome of the kind given transfers at
  // E0 + delay, or at the edge ahead of the op for a delay of -1. The outcome must meet the stack with all the
  // rows popped, whatever the refills, and the warp's later arrivals must find only the rows it leaves.
  task automatic order_round(int g, order_kind_e kind, int rows, int delay);
    int s;
    bit [31:0] full;
    bit [31:0] taken;
    vrf_outcome items[$];
    longint op_edge;
    longint outcome_edge;
    bit op_added;
    bit queued;
    int held;
    int limit;
    s = g / WARPS;
    full = nest_rows(g, rows, kind == ORDER_SECOND_PATH);
    settle();
    while (!model.slice_idle(s)) @(tick);

    taken = full & 32'h5a5a_5a5a;
    case (kind)
      ORDER_PUSH: items.push_back(make_outcome(g, full, taken, 32'h2664, 32'h2660, 32'h265c));
      ORDER_SECOND_PATH: items.push_back(make_outcome(g, full, taken, ORDER_OUTER_RPC, 32'h5000, ORDER_OUTER_RPC));
      ORDER_PIECES: begin
        items.push_back(make_outcome(g, 32'hffff_0000, 32'h5a5a_0000, 32'h2664, 32'h2660, 32'h265c));
        items.push_back(make_outcome(g, 32'h0000_ffff, 32'h0000_5a5a, 32'h2664, 32'h2660, 32'h265c));
      end
      default: items.push_back(make_outcome(g, full, 32'h0, 32'h2664, 32'h2660, 32'h265c));
    endcase

    // the op and the outcome as the delay asks, while br_ready may hold the outcome back
    forget_issues();
    sched.arrive_after_outcome = 1;
    op_edge = -1;
    outcome_edge = -1;
    held = 0;
    op_added = 0;
    queued = 0;
    if (delay == 0) while (op_ready[g] !== 1'b1) @(tick);
    if (delay <= 0) begin
      foreach (items[i]) branch.queue.push_back(items[i]);
      queued = 1;
    end
    if (delay >= 0) begin
      sched.op(g, ORDER_RPC, 1, 0, 0, 1, 1);
      op_added = 1;
    end
    limit = 0;
    while (op_edge < 0 || !queued || branch.queue.size() > 0) begin
      @(tick);
      if (++limit > 200) bench_fail($sformatf("outcome_order: warp %0d took no op or outcome in 200 cycles", g));
      if (pins.br_valid && !pins.br_ready) held++;
      if (pins.br_valid && pins.br_ready && outcome_edge < 0) outcome_edge = model.cycle;
      if (op_added && op_edge < 0 && sched.steps[g].size() == 0) op_edge = model.cycle;
      if (!op_added && outcome_edge >= 0) begin
        sched.op(g, ORDER_RPC, 1, 0, 0, 1, 1);
        op_added = 1;
      end
      if (!queued && op_edge >= 0 && model.cycle == op_edge + delay - 1) begin
        foreach (items[i]) branch.queue.push_back(items[i]);
        queued = 1;
      end
    end
    sched.arrive_after_outcome = 0;
    @(tick);
    if (op_edge > outcome_edge + 1)
      bench_fail($sformatf("outcome_order: the op of warp %0d transferred %0d edges after the outcome", g,
                           op_edge - outcome_edge));
    $display("outcome_order: %s, warp %0d: outcome at E0%s%0d, %0d edges held at br_ready", order_name(kind, rows), g,
             outcome_edge < op_edge ? "" : "+", outcome_edge - op_edge, held);
    settle();
    while (!model.slice_idle(s)) @(tick);
    expect_issued(g, ORDER_RPC, full, $sformatf("the op popping for %s", order_name(kind, rows)));

    // later arrivals
    forget_issues();
    case (kind)
      ORDER_SECOND_PATH: begin
        sched.expect_state(g, taken, 1);
        sched.op(g, 32'h5000, 1, 0, 0, 1, 1);
        sched.op(g, ORDER_OUTER_RPC, 1, 0, 0, 1, 1);
      end
      ORDER_REPORT: begin
        sched.expect_state(g, ALL_THREADS, 0);
        sched.op(g, 32'h2664, 1, 0, 0, 1, 1);
      end
      default: push_paths(g);
    endcase
    sched.expect_state(g, ALL_THREADS, 0);
    sched.op(g, ORDER_RPC, 1, 0, 0, 1, 1);
    settle();
    while (!model.slice_idle(s)) @(tick);
    case (kind)
      ORDER_SECOND_PATH: begin
        expect_issued(g, 32'h5000, taken, "the running path");
        expect_issued(g, ORDER_OUTER_RPC, ALL_THREADS, "the second arrival at the outer row");
      end
      ORDER_REPORT: expect_issued(g, 32'h2664, ALL_THREADS, "an op at the uniform outcome's pc");
      default: expect_push_paths(g);
    endcase
    expect_issued(g, ORDER_RPC, ALL_THREADS, "an op at the popped rows' pc");
  endtask

  // Warps of different slices pop all their rows at ORDER_RPC at edge E0, and push outcomes of the warps in order
  // transfer from E0 + 1 on, a warp listed twice reporting in two pieces. Each op still waits in the top at its
  // outcome's decision, so the outcomes park in slots 0 to 2, and the warps with fewer rows leave the park while
  // slot 2 is still full. A uniform outcome of warp late follows and must be held at br_ready.
  task automatic park_round(int warps[$], int rows[$], int order[$], int late);
    bit [31:0] full[$];
    int pieces[$];
    bit [31:0] reported[$];
    vrf_outcome items[$];
    longint op_edges[$];
    longint outcome_edges[$];
    int held;
    int limit;
    string what;
    what = "";
    foreach (warps[i]) begin
      full.push_back(nest_rows(warps[i], rows[i], 0));
      pieces.push_back(0);
      reported.push_back('0);
      op_edges.push_back(-1);
      if (i > 0) what = {what, ", "};
      what = {what, $sformatf("%0d rows of warp %0d", rows[i], warps[i])};
    end
    settle();
    foreach (warps[i]) while (!model.slice_idle(warps[i] / WARPS)) @(tick);

    foreach (order[k]) pieces[order[k]]++;
    foreach (order[k]) begin
      int i;
      bit [31:0] report;
      i = order[k];
      report = full[i];
      if (pieces[i] > 1) report = full[i] & (reported[i] == 0 ? 32'hffff_0000 : 32'h0000_ffff);
      reported[i] |= report;
      items.push_back(make_outcome(warps[i], report, report & 32'h5a5a_5a5a, 32'h2664, 32'h2660, 32'h265c));
    end
    items.push_back(make_outcome(late, ALL_THREADS, 32'h0, 32'h2664, 32'h2660, 32'h265c));

    // the pops at one edge, then the outcomes back to back
    forget_issues();
    foreach (warps[i]) sched.op(warps[i], ORDER_RPC, 1, 0, 0, 1, 1);
    held = 0;
    limit = 0;
    while (op_edges[0] < 0 || branch.queue.size() > 0) begin
      bit all_sent;
      @(tick);
      if (++limit > 300) bench_fail($sformatf("outcome_order: %s took no op or outcome in 300 cycles", what));
      if (pins.br_valid && !pins.br_ready) held++;
      if (pins.br_valid && pins.br_ready) outcome_edges.push_back(model.cycle);
      all_sent = 1;
      foreach (warps[i]) begin
        if (op_edges[i] < 0 && sched.steps[warps[i]].size() == 0) op_edges[i] = model.cycle;
        if (op_edges[i] < 0) all_sent = 0;
      end
      if (all_sent && items.size() > 0) begin
        foreach (op_edges[i])
          if (op_edges[i] != op_edges[0])
            bench_fail($sformatf("outcome_order: the pops of %s did not transfer at one edge", what));
        foreach (items[k]) branch.queue.push_back(items[k]);
        items.delete();
      end
    end
    @(tick);
    foreach (order[k])
      if (outcome_edges[k] != op_edges[0] + 1 + k)
        bench_fail($sformatf("outcome_order: outcome %0d of %s transferred at E0+%0d, due at E0+%0d", k, what,
                             outcome_edges[k] - op_edges[0], k + 1));
    if (held == 0)
      bench_fail($sformatf("outcome_order: the outcome of warp %0d behind %s was never held", late, what));
    $display("outcome_order: %s: outcomes at E0+1 to E0+%0d, warp %0d's at E0+%0d, %0d edges held at br_ready",
             what, order.size(), late, outcome_edges[order.size()] - op_edges[0], held);
    settle();
    foreach (warps[i]) while (!model.slice_idle(warps[i] / WARPS)) @(tick);
    foreach (warps[i]) expect_issued(warps[i], ORDER_RPC, full[i], $sformatf("the op popping %0d rows", rows[i]));
    sched.expect_state(late, ALL_THREADS, 0);

    // later arrivals of every warp
    forget_issues();
    foreach (warps[i]) begin
      push_paths(warps[i]);
      sched.expect_state(warps[i], ALL_THREADS, 0);
      sched.op(warps[i], ORDER_RPC, 1, 0, 0, 1, 1);
    end
    settle();
    foreach (warps[i]) while (!model.slice_idle(warps[i] / WARPS)) @(tick);
    foreach (warps[i]) begin
      expect_push_paths(warps[i]);
      expect_issued(warps[i], ORDER_RPC, ALL_THREADS, "an op at the popped rows' pc");
    end
  endtask

  // no outcome of the rounds since the last snapshot may have set a status bit
  task automatic order_status(string rounds);
    bit [31:0] copied[12];
    realtime finished;
    snapshot_read(1, copied, finished);
    if (copied[3] != 0) bench_fail($sformatf("outcome_order: STATUS %h after %s", copied[3], rounds));
    snapshot_check(1, copied, finished);
  endtask

  task automatic test_outcome_order();
    int g;
    preload();
    issue_log_on = 1;

    // three rows and the outcome at the edge after the pop, as first seen
    order_round(9, ORDER_PUSH, 3, 1);
    order_status(order_name(ORDER_PUSH, 3));

    g = 0;
    for (int kind = ORDER_PUSH; kind <= ORDER_REPORT; kind++)
      for (int rows = 2; rows <= 4; rows++) begin
        for (int delay = -1; delay <= 6; delay++) begin
          order_round(g, order_kind_e'(kind), rows, delay);
          g = (g + 1) % GLOBAL_WARPS;
        end
        order_status($sformatf("the rounds of %s", order_name(order_kind_e'(kind), rows)));
      end

    // three parked outcomes: slot 0 goes back first, then slot 1, then slot 2 holds a second piece of its warp
    park_round('{3, 12, 21}, '{3, 4, 5}, '{0, 1, 2}, 27);
    park_round('{13, 22, 30}, '{4, 3, 5}, '{0, 1, 2}, 5);
    park_round('{31, 2}, '{3, 5}, '{0, 1, 1}, 9);
    order_status("the parked outcomes of three slices");

    // every warp in every slot, while the slot after it goes back first, so that an outcome that goes back
    // names no other parked warp
    for (int w = 0; w < GLOBAL_WARPS; w++) begin
      for (int slot = 0; slot < 3; slot++) begin
        int warps[$];
        int rows[$];
        int other;
        other = 0;
        warps = '{0, 0, 0};
        rows = '{4, 4, 4};
        for (int k = 0; k < 3; k++) begin
          if (k == slot) begin
            warps[k] = w;
          end else begin
            other++;
            warps[k] = ((w / WARPS + other) % SLICES) * WARPS + (w + slot + other) % WARPS;
          end
        end
        rows[slot] = 5;
        rows[(slot + 1) % 3] = 3;
        park_round(warps, rows, '{0, 1, 2}, ((w / WARPS + 3) % SLICES) * WARPS + (w + slot) % WARPS);
      end
    end
    order_status("every warp parked in every slot");
    check_cover('{"pops of two or more rows", "outcome behind a pop of two or more rows", "divergence",
                  "arrival at once in its row", "uniform outcome", "outcome in pieces", "op at the edge of an outcome",
                  "arrival at the edge after its outcome"});
  endtask

  // hold a valid on every input of the core domain
  task automatic hold_every_valid();
    @(tick);
    force_valid = 1;
    if (branch.queue.size() == 0) begin
      vrf_outcome item;
      item = new;
      item.warp = vrf_random::below(GLOBAL_WARPS);
      item.report = 0;
      item.taken = 0;
      item.rpc = 32'h2fff_fff0;
      item.taken_pc = 32'h3000_0000;
      item.fall_pc = 32'h3100_0000;
      branch.queue.push_back(item);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (lanes.queue[s].size() == 0) lanes.preload(s, vrf_random::below(WARPS), vrf_random::below(REGS), vrf_random::wide());
      lanes.queue[s][0].due = 0;
    end
    if (loads.queue.size() == 0) begin
      loads.percent = 100;
      loads.tick();
      loads.percent = 30;
    end
    hold_request = 1;
    @(held);
  endtask

  // release rst_n a third of a cycle after an edge and check that every port takes its input in the first cycle
  task automatic release_core(int held);
    cycles(held);
    @(posedge clk);
    #(period_ps / 3) rst_n = 1;
    do @(tick); while (pins.in_reset);
    for (int s = 0; s < SLICES; s++) begin
      int w;
      w = pins.op_data[s*OP_BITS + OP_WARP_LSB +: WARP_BITS];
      if (!(pins.op_valid[s] && pins.op_ready[s*WARPS + w]))
        bench_fail($sformatf("reset_core: slice %0d took no op in the first cycle", s));
      if (!(pins.wb_valid[s] && pins.wb_ready[s]))
        bench_fail($sformatf("reset_core: slice %0d took no writeback in the first cycle", s));
    end
    if (!(pins.br_valid && pins.br_ready)) bench_fail("reset_core: no outcome taken in the first cycle");
    if (!(pins.ld_valid && pins.ld_ready)) bench_fail("reset_core: no load taken in the first cycle");
    force_valid = 0;
    hold_inputs = 0;
  endtask

  // a reset pin that moved at an edge of clk would race that edge, so it moves 50 ps later
  task automatic clear_of_clk();
    longint since;
    since = (longint'($realtime) - period_ps / 2) % period_ps;
    if (since < 20 || since > period_ps - 20) #50;
  endtask

  // Every word of the snapshot is read back to back while the core domain alone is reset, its reset asserted and
  // released at several phases of pclk, with the synchronizers in use and bypassed. Each read must return the
  // snapshot, which the core reset leaves as it was.
  task automatic snapshot_over_core_resets();
    realtime assert_at[8];
    realtime release_at[8];
    bit [31:0] data;
    bit [31:0] status;
    bit reading;
    int reads;
    int in_reset[12];
    int current;
    int g;
    assert_at = '{200, 1300, 3100, 4900, 5100, 6800, 8400, 9800};
    release_at = '{7300, 300, 9100, 2600, 5000, 4400, 9900, 1700};

    // zero from power-up
    for (int r = 3; r < 12; r++) begin
      apb_read(12'(4*r), data);
      if (data != 0) bench_fail($sformatf("reset_core: %h reads %h ahead of the first snapshot", 12'(4*r), data));
    end

    // counts that differ by slice, and a report
    g = 2;
    sched.branch_op(g, 32'h100, 32'h0000_ffff, 32'h900, 32'h104, 32'h500, 0);
    sched.expect_state(g, 32'h0000_ffff, 1);
    settle();
    branch.queue.push_back(make_outcome(g, ALL_THREADS, 32'h0, 32'h2ffc, 32'h3000, 32'h3004));
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k <= s; k++) sched.op(s*WARPS + 1, 32'h200 + 4*k, 1, 2, 0, 1, 2);
    drain();
    snapshot(1, status);
    if (status != 32'h2) bench_fail($sformatf("reset_core: STATUS %h after a stray report", status));
    for (int s = 0; s < SLICES; s++)
      if (model.snapshot_issues[s] == 0 || model.snapshot_ops[s] == 0)
        bench_fail($sformatf("reset_core: slice %0d counted no issue or op ahead of the resets", s));

    reading = 1;
    reads = 0;
    current = 0;
    foreach (in_reset[i]) in_reset[i] = 0;
    fork
      while (reading) begin
        apb_read(12'(4*(3 + reads % 9)), data);
        reads++;
        if (core_in_reset) in_reset[current]++;
      end
      begin
        for (int i = 0; i < 12; i++) begin
          current = i;
          test_mode = i >= 8;
          @(posedge pclk);
          #(assert_at[i % 8]);
          clear_of_clk();
          rst_n = 0;
          repeat (2 + i % 3) @(posedge pclk);
          #(release_at[i % 8]);
          clear_of_clk();
          rst_n = 1;
          wait (!core_in_reset);
          cycles(7);
        end
        test_mode = 0;
        reading = 0;
      end
    join
    $display("reset_core: %0d reads of the snapshot over 12 core resets, in each reset %p", reads, in_reset);
    foreach (in_reset[i]) if (in_reset[i] == 0) bench_fail($sformatf("reset_core: no read while core reset %0d lasted", i));
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit [31:0] status;
    snapshot_over_core_resets();
    preload();
    random_mix();
    sched.policy = 2;
    generate_all(1);
    lanes.percent = 60;
    loads.percent = 30;
    stalls(10, 4);
    cycles(500);
    snapshot(0, status);
    if (model.snapshot_issues[0] == 0) bench_fail("reset_core: no issue counted ahead of the reset");

    hold_every_valid();
    #(period_ps / 4) rst_n = 0;
    fork
      begin
        apb_write(ADDR_SCRATCH, 32'h5a5a_0f0f);
        apb_read(ADDR_SCRATCH, data);
        apb_read(ADDR_ID, data);
      end
      release_core(16);
    join

    // the snapshot registers keep the snapshot through the core reset
    for (int r = 3; r < 12; r++) apb_read(12'(4*r), data);
    cycles(300);

    // both resets again with the synchronizers bypassed, so that each domain leaves reset at the first edge
    test_mode = 1;
    hold_every_valid();
    #(period_ps / 4) rst_n = 0;
    fork
      begin
        @(posedge pclk);
        #2000 presetn = 0;
        repeat (2) @(posedge pclk);
        #3000 presetn = 1;
        apb_read(ADDR_SCRATCH, data);
      end
      release_core(5);
    join
    test_mode = 0;
    cycles(300);
    reset_over_one_edge();
  endtask

  // rst_n is held low over exactly one edge of clk with the synchronizers bypassed, just after a writeback of
  // every slice and a load have transferred. The reset clears both while they wait in the top, so the reads
  // after it return the values written before.
  task automatic reset_over_one_edge();
    int warp[SLICES];
    int reg_index[SLICES];
    int load_slice;
    vrf_load load;
    drain();
    load_slice = vrf_random::below(SLICES);
    for (int s = 0; s < SLICES; s++) begin
      warp[s] = vrf_random::below(WARPS);
      reg_index[s] = vrf_random::below(REGS);
      lanes.preload(s, warp[s], reg_index[s], vrf_random::wide());
      lanes.preload(s, warp[s], reg_index[s] ^ 1, vrf_random::wide());
    end
    while (lanes.pending() > 0 || !model.idle()) @(tick);

    test_mode = 1;
    for (int s = 0; s < SLICES; s++) lanes.preload(s, warp[s], reg_index[s], vrf_random::wide());
    load = new;
    load.data = vrf_random::wide();
    load.mask = ALL_THREADS;
    load.warp = 5'(load_slice*WARPS + warp[load_slice]);
    load.dst = 5'(reg_index[load_slice] ^ 1);
    loads.queue.push_back(load);
    @(tick);
    if (lanes.pending() > 0 || loads.queue.size() > 0)
      bench_fail("reset_core: the writes meant to wait at the reset were not taken");
    #(period_ps / 4) rst_n = 0;
    @(posedge clk);
    #(period_ps / 3) rst_n = 1;
    @(tick);
    test_mode = 0;

    for (int s = 0; s < SLICES; s++) sched.op(s*WARPS + warp[s], 32'h4000, reg_index[s], reg_index[s] ^ 1, 0, 1, 2);
    settle();
    while (!model.idle()) @(tick);
  endtask

  // A snapshot with clear, whose write completed a given time ahead of presetn, must still be copied in the clk
  // domain, so that the next snapshot of the quiet core reads zero in every word. Note that 10,100 ps stands for
  // one period, as presetn at the very edge of pclk would race it.
  task automatic snapshot_over_apb_reset();
    int ahead[7];
    bit [31:0] copied[12];
    bit [31:0] status;
    bit zero;
    realtime finished;
    int g;
    ahead = '{100, 2500, 5000, 7500, 9900, 10100, 15000};
    drain();
    g = 1;
    sched.branch_op(g, 32'h100, 32'h0000_ffff, 32'h900, 32'h104, 32'h500, 0);
    drain();
    snapshot(1, status);
    foreach (ahead[i]) begin
      for (int s = 0; s < SLICES; s++) sched.op(s*WARPS + 2, 32'h200 + 4*i, 1, 2, 0, 1, 2);
      branch.queue.push_back(make_outcome(g, ALL_THREADS, 32'h0, 32'h2ffc, 32'h3000, 32'h3004));
      drain();
      apb_write(ADDR_SNAP, 32'h3);
      #(last_apb_edge + ahead[i] - $realtime) presetn = 0;
      repeat (3) @(posedge pclk);
      #1234 presetn = 1;
      wait (!apb_in_reset);
      snapshot_read(0, copied, finished);
      zero = 1;
      for (int r = 3; r < 12; r++) if (copied[r] != 0) zero = 0;
      if (!zero)
        bench_fail($sformatf("reset_apb: SNAP = 3 written %0d ps ahead of presetn, then STATUS %h, ISSUES %0d %0d %0d %0d, OPS %0d %0d %0d %0d",
                             ahead[i], copied[3], copied[4], copied[5], copied[6], copied[7], copied[8], copied[9],
                             copied[10], copied[11]));
      $display("reset_apb: SNAP = 3 written %0d ps ahead of presetn, then a snapshot of zero", ahead[i]);
      snapshot_check(0, copied, finished);
    end
  endtask

  task automatic test_reset_apb();
    bit [31:0] data;
    bit error;
    bit [31:0] status;
    realtime released;
    preload();
    random_mix();
    generate_all(1);
    lanes.percent = 60;
    loads.percent = 30;
    cycles(100);
    apb_write(ADDR_SCRATCH, 32'h1234_5678);
    apb_read(ADDR_SCRATCH, data);
    apb_write(ADDR_SNAP, 32'h1);
    fork
      apb_access(1, ADDR_SCRATCH, 32'hcafe_f00d, data, error);
      begin
        wait (apb_psel && apb_penable);
        #1000 presetn = 0;
        repeat (5) @(posedge pclk);
        #2000 presetn = 1;
        wait (!apb_in_reset);
        released = $realtime;
      end
    join
    if (error) bench_fail("reset_apb: the held write answered pslverr");
    if (last_apb_edge != released + 10000)
      bench_fail($sformatf("reset_apb: the held write ended at %0t, the domain left reset at %0t", last_apb_edge, released));
    scratch_due = 32'hcafe_f00d;
    apb_read(ADDR_SCRATCH, data);
    apb_read(ADDR_SNAP, data);
    if (data[8]) bench_fail("reset_apb: SNAP busy after the reset");
    snapshot(1, status);
    cycles(300);
    snapshot(0, status);
    snapshot_over_apb_reset();
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] again;
    bit [31:0] mask;
    int first_count;
    int g;
    apb_read(ADDR_ID, data);
    apb_write(ADDR_SCRATCH, 32'hffff_ffff);
    apb_read(ADDR_SCRATCH, data);
    apb_write(ADDR_SCRATCH, 32'ha5a5_5a5a);
    apb_read(ADDR_SCRATCH | 12'h3, data);
    apb_write(ADDR_SCRATCH | 12'h1, 32'h0123_4567);
    apb_read(ADDR_SCRATCH, data);
    apb_write(ADDR_ID, 32'h0);
    apb_read(ADDR_ID, data);
    apb_write(ADDR_STATUS, 32'hffff_ffff);
    apb_write(ADDR_ISSUES, 32'hffff_ffff);
    apb_write(ADDR_OPS + 12'hc, 32'hffff_ffff);
    apb_read(12'h030, data);
    apb_write(12'h030, 32'h1);
    apb_read(12'h0fc, data);
    apb_read(12'h800, data);
    apb_write(12'hffc, 32'hdead_beef);
    apb_read(12'hffc, data);
    apb_read(ADDR_SCRATCH, data);
    snapshot(1, status);
    if (status != 0) bench_fail($sformatf("apb: STATUS %h after reset", status));
    for (int r = 3; r < 12; r++) apb_read(12'(4*r), data);

    // eight rows in warp 7 of slice 0, so that each further divergence overflows
    g = 7;
    mask = ALL_THREADS;
    for (int k = 0; k < STACK_ROWS; k++) begin
      mask = mask & ~(32'h1 << k);
      sched.branch_op(g, 32'h5000 + 32'h10*k, mask, 32'h6000 + 32'h100*k, 32'h5004 + 32'h10*k, 32'h5800 + 32'h10*k, 0);
      sched.expect_state(g, mask, k + 1);
    end
    settle();
    snapshot(1, status);
    if (status != 0) bench_fail($sformatf("apb: STATUS %h ahead of any overflow", status));

    first_count = 0;
    for (int phase = 0; phase < 12; phase++) begin
      fork
        snapshot(1, status);
        begin
          vrf_outcome item;
          wait (snap_pending);
          repeat (phase) @(tick);
          item = new;
          item.warp = g;
          item.report = mask;
          item.taken = mask & 32'h0f0f_0f0f;
          item.rpc = 32'h7700;
          item.taken_pc = 32'h7704;
          item.fall_pc = 32'h7708;
          branch.queue.push_back(item);
        end
      join
      while (branch.queue.size() > 0) @(tick);
      cycles(4);
      snapshot(1, again);
      if (status[0] == again[0])
        bench_fail($sformatf("apb: overflow at phase %0d seen in %0d snapshots", phase, status[0] + again[0]));
      first_count += status[0];
    end
    $display("apb: %0d of 12 overflow events fell ahead of the copy", first_count);
    for (int r = 3; r < 12; r++) apb_read(12'(4*r), data);
  endtask

  task automatic test_random();
    bit [31:0] status;
    preload();
    random_mix();
    sched.mix.stray_percent = 3;
    sched.policy = 2;
    sched.unready_percent = 10;
    junk_when_idle = 1;
    lanes.percent = 60;
    lanes.partial_masks = 1;
    loads.percent = 35;
    stalls(8, 8);
    generate_all(1);
    fork
      // saturated and sparse phases, so that the high warps also lead and join groups
      repeat (4) begin
        sched.idle_percent = 0;
        cycles(500);
        sched.idle_percent = 50;
        cycles(500);
      end
      repeat (5) begin
        repeat (vrf_random::range(20, 60)) @(posedge pclk);
        snapshot(vrf_random::chance(50), status);
      end
    join
    check_cover('{"group", "displaced", "nsrc0", "nsrc1", "nsrc2 parity 00", "nsrc2 parity 01", "nsrc2 parity 10",
                  "nsrc2 parity 11", "nsrc3 parity 00", "nsrc3 parity 01", "nsrc3 parity 10", "nsrc3 parity 11",
                  "stall in issue", "first arrival", "pop of one row", "pops of two or more rows", "divergence",
                  "arrival at once with a push", "arrival at once in its row", "uniform outcome", "outcome in pieces",
                  "stray report", "op at the edge after its outcome", "op at the edge of an outcome", "pop then first arrival",
                  "overflow", "group with warp 0", "group with warp 1", "group with warp 2", "group with warp 3",
                  "group with warp 4", "group with warp 5", "group with warp 6", "group with warp 7"});
  endtask
