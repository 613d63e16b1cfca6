module vrf_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import vrf_pkg::*;
  import vrf_model_pkg::*;
  import vrf_tb_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_SCRATCH = 12'h004;
  localparam bit [11:0] ADDR_SNAP = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00c;
  localparam bit [11:0] ADDR_ISSUES = 12'h010;
  localparam bit [11:0] ADDR_OPS = 12'h020;
  localparam int WATCHDOG_EDGES = 5000;
  localparam longint EDGE_LIMIT = 300000;

  // both domains in reset over this many edges of clk clear the snapshot registers, even through synchronizers
  localparam int CLEAR_EDGES = 4;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [BLOCK_CHAINS-1:0] scan_in;
  wire [BLOCK_CHAINS-1:0] scan_out;
  logic [SLICES-1:0] op_valid;
  logic [SLICES*OP_BITS-1:0] op_data;
  wire [GLOBAL_WARPS-1:0] op_ready;
  logic br_valid;
  wire br_ready;
  logic [4:0] br_warp;
  logic [31:0] br_report;
  logic [31:0] br_taken;
  logic [31:0] br_rpc;
  logic [31:0] br_taken_pc;
  logic [31:0] br_fall_pc;
  logic [SLICES-1:0] wb_valid;
  wire [SLICES-1:0] wb_ready;
  logic [SLICES*DATA_BITS-1:0] wb_data;
  logic [SLICES*LANES-1:0] wb_mask;
  logic [SLICES*MAP_ALL_BITS-1:0] wb_map;
  logic [SLICES*REG_BITS-1:0] wb_dst;
  logic ld_valid;
  wire ld_ready;
  logic [DATA_BITS-1:0] ld_data;
  logic [LANES-1:0] ld_mask;
  logic [4:0] ld_warp;
  logic [REG_BITS-1:0] ld_dst;
  wire [SLICES-1:0] opnd_valid;
  logic [SLICES-1:0] opnd_ready;
  wire [SLICES*DATA_BITS-1:0] opnd_a;
  wire [SLICES*DATA_BITS-1:0] opnd_b;
  wire [SLICES*LANES-1:0] opnd_mask;
  wire [SLICES*MAP_ALL_BITS-1:0] opnd_map;
  wire [SLICES*REG_BITS-1:0] opnd_dst;
  wire [SLICES*PC_BITS-1:0] opnd_pc;
  wire [SLICES*CTRL_BITS-1:0] opnd_ctrl;
  wire [SLICES-1:0] opnd_beat;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  vrf_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .op_ready    (op_ready),
    .br_valid    (br_valid),
    .br_ready    (br_ready),
    .br_warp     (br_warp),
    .br_report   (br_report),
    .br_taken    (br_taken),
    .br_rpc      (br_rpc),
    .br_taken_pc (br_taken_pc),
    .br_fall_pc  (br_fall_pc),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .wb_mask     (wb_mask),
    .wb_map      (wb_map),
    .wb_dst      (wb_dst),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_mask     (ld_mask),
    .ld_warp     (ld_warp),
    .ld_dst      (ld_dst),
    .opnd_valid  (opnd_valid),
    .opnd_ready  (opnd_ready),
    .opnd_a      (opnd_a),
    .opnd_b      (opnd_b),
    .opnd_mask   (opnd_mask),
    .opnd_map    (opnd_map),
    .opnd_dst    (opnd_dst),
    .opnd_pc     (opnd_pc),
    .opnd_ctrl   (opnd_ctrl),
    .opnd_beat   (opnd_beat),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  vrf_model model;
  vrf_pins pins;
  vrf_branch_unit branch;
  vrf_scheduler sched;
  vrf_lanes lanes;
  vrf_loads loads;
  event tick;
  string test;
  int seed;
  int period_ps;
  bit clocks_on;
  bit trace;

  // reset tracking
  bit core_in_reset;
  int release_edges;
  int reset_edges;
  bit judge;
  bit rst_moved;
  bit apb_in_reset;
  int apb_release_edges;
  int reset_floor;
  int both_reset_edges;

  // stimulus control
  bit hold_inputs;
  bit hold_request;
  event held;
  bit force_valid;
  bit junk_when_idle;
  int stall_percent[SLICES];
  int stall_longest[SLICES];
  bit stall_force[SLICES];
  int stall_left[SLICES];
  longint last_progress;

  // ready values seen in the middle of the cycle
  bit mid_valid;
  bit [GLOBAL_WARPS-1:0] op_ready_mid;
  bit br_ready_mid;
  bit [SLICES-1:0] wb_ready_mid;
  bit ld_ready_mid;

  // measurement window
  bit measuring;
  longint measured_cycles;
  longint full_issues[SLICES];
  longint ab_issues[SLICES];
  int window_ids[$];

  // issues by slice, warp and pc
  bit issue_log_on;
  longint first_issue[longint];
  longint last_issue[longint];
  bit [31:0] issued_threads[longint];
  int accepted_id[longint];
  bit beat_log_on[SLICES];
  bit [LANES-1:0] logged_mask[SLICES][$];
  bit [MAP_ALL_BITS-1:0] logged_map[SLICES][$];

  // register side of the APB port
  bit [31:0] scratch_due;
  bit snap_clear_due;
  bit snap_pending;
  realtime snap_written;
  realtime last_apb_edge;

  function automatic void bench_fail(string reason);
    if (reason.substr(0, 5) != "cycle ") reason = $sformatf("cycle %0d: %s", model.cycle, reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic longint issue_key(int s, int w, bit [31:0] pc);
    return (longint'(s) << 40) | (longint'(w) << 32) | longint'(pc[31:2]);
  endfunction

  // clocks
  initial begin
    clk = 0;
    pclk = 0;
    wait (clocks_on);
    fork
      forever begin
        #(period_ps / 2) clk = 1;
        #(period_ps - period_ps / 2) clk = 0;
      end
      begin
        #1700;
        forever #5000 pclk = ~pclk;
      end
    join_none
  end

  // sampling and checking at every edge of clk
  always @(posedge clk) begin
    bit leaving;
    leaving = 0;
    if (core_in_reset && rst_n === 1'b0) reset_edges++;
    if (core_in_reset && apb_in_reset) begin
      both_reset_edges++;
      if (both_reset_edges == CLEAR_EDGES) model.clear_snapshot();
    end else begin
      both_reset_edges = 0;
    end
    if (core_in_reset && rst_n === 1'b1) begin
      release_edges++;
      if (release_edges == 3) leaving = 1;
      // the operand outputs' control fields are known from the first edge after a reset of two edges or more,
      // as the output beat loads while the core is in reset (no control output unknown after reset)
      if (release_edges == 1 && reset_edges >= 2 && $isunknown({opnd_beat, opnd_mask, opnd_map}))
        bench_fail("opnd_beat, opnd_mask or opnd_map unknown at the first edge after reset");
    end
    sample();
    if (trace) show();
    model.step(pins);
    if (leaving) core_in_reset = 0;
    if (model.failed) bench_fail(model.fault);
    if (vrf_fault::raised) bench_fail(vrf_fault::text);
    if (judge && !pins.in_reset) begin
      check_pins();
      observe();
    end
    mid_valid = 0;
    rst_moved = 0;
    if (model.cycle - last_progress > WATCHDOG_EDGES)
      bench_fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_EDGES));
    if (model.cycle > EDGE_LIMIT) bench_fail("watchdog: run longer than its limit");
    ->tick;
  end

  function automatic void sample();
    pins.in_reset = core_in_reset;
    pins.quiet = !judge;
    pins.now = $realtime;
    pins.op_valid = op_valid;
    pins.op_data = op_data;
    pins.op_ready = op_ready;
    pins.br_valid = br_valid;
    pins.br_ready = br_ready;
    pins.br_warp = br_warp;
    pins.br_report = br_report;
    pins.br_taken = br_taken;
    pins.br_rpc = br_rpc;
    pins.br_taken_pc = br_taken_pc;
    pins.br_fall_pc = br_fall_pc;
    pins.wb_valid = wb_valid;
    pins.wb_ready = wb_ready;
    pins.wb_data = wb_data;
    pins.wb_mask = wb_mask;
    pins.wb_map = wb_map;
    pins.wb_dst = wb_dst;
    pins.ld_valid = ld_valid;
    pins.ld_ready = ld_ready;
    pins.ld_data = ld_data;
    pins.ld_mask = ld_mask;
    pins.ld_warp = ld_warp;
    pins.ld_dst = ld_dst;
    pins.opnd_valid = opnd_valid;
    pins.opnd_ready = opnd_ready;
    pins.opnd_a = opnd_a;
    pins.opnd_b = opnd_b;
    pins.opnd_mask = opnd_mask;
    pins.opnd_map = opnd_map;
    pins.opnd_dst = opnd_dst;
    pins.opnd_pc = opnd_pc;
    pins.opnd_ctrl = opnd_ctrl;
    pins.opnd_beat = opnd_beat;
    pins.a_unknown = '0;
    pins.b_unknown = '0;
    if ($isunknown(opnd_a) || $isunknown(opnd_b)) begin
      for (int i = 0; i < SLICES*PAIRS; i++) begin
        pins.a_unknown[i] = $isunknown(opnd_a[64*i +: 64]);
        pins.b_unknown[i] = $isunknown(opnd_b[64*i +: 64]);
      end
    end
  endfunction

  function automatic void show();
    string text;
    text = $sformatf("%0d:", model.cycle + 1);
    for (int s = 0; s < SLICES; s++) begin
      int w;
      w = op_data[s*OP_BITS + OP_WARP_LSB +: WARP_BITS];
      if (op_valid[s]) text = {text, $sformatf(" op%0d.%0d%s pc %h", s, w, op_ready[s*WARPS + w] ? "" : "(wait)",
                                               {op_data[s*OP_BITS + OP_PC_LSB +: PC_BITS], 2'b00})};
      if (opnd_valid[s]) text = {text, $sformatf(" beat%0d%s %0d pc %h mask %h", s, opnd_ready[s] ? "" : "(held)",
                                                 opnd_beat[s], {opnd_pc[s*PC_BITS +: PC_BITS], 2'b00},
                                                 opnd_mask[s*LANES +: LANES])};
      if (wb_valid[s]) text = {text, $sformatf(" wb%0d%s", s, wb_ready[s] ? "" : "(wait)")};
    end
    if (br_valid) text = {text, $sformatf(" br w%0d%s rep %h tk %h", br_warp, br_ready ? "" : "(wait)", br_report, br_taken)};
    if (ld_valid) text = {text, $sformatf(" ld w%0d%s", ld_warp, ld_ready ? "" : "(wait)")};
    text = {text, $sformatf(" ready %h", op_ready)};
    $display("%s", text);
  endfunction

  // port rules the model does not see
  function automatic void check_pins();
    if ($isunknown({op_ready, br_ready, wb_ready, ld_ready, opnd_valid}))
      bench_fail("a ready or opnd_valid is unknown");
    for (int s = 0; s < SLICES; s++) begin
      if (opnd_valid[s] && $isunknown({opnd_mask[s*LANES +: LANES], opnd_map[s*MAP_ALL_BITS +: MAP_ALL_BITS],
                                       opnd_dst[s*REG_BITS +: REG_BITS], opnd_pc[s*PC_BITS +: PC_BITS],
                                       opnd_ctrl[s*CTRL_BITS +: CTRL_BITS], opnd_beat[s]}))
        bench_fail($sformatf("slice %0d: unknown bits in a beat's fields", s));
    end
    if (mid_valid && !rst_moved) begin
      if (op_ready !== op_ready_mid || br_ready !== br_ready_mid || wb_ready !== wb_ready_mid ||
          ld_ready !== ld_ready_mid)
        bench_fail("a ready changed between edges of clk, so it is not a register output");
    end
  endfunction

  // transfers of this edge, handed to the agents
  function automatic void observe();
    for (int s = 0; s < SLICES; s++) begin
      int w;
      w = pins.op_data[s*OP_BITS + OP_WARP_LSB +: WARP_BITS];
      if (pins.op_valid[s] && pins.op_ready[s*WARPS + w]) begin
        if (sched.presented[s] != w) bench_fail($sformatf("slice %0d: transfer of an op the bench did not drive", s));
        if (model.last_id[s] >= 0) begin
          bit [31:0] pc;
          pc = {pins.op_data[s*OP_BITS + OP_PC_LSB +: PC_BITS], 2'b00};
          if (measuring) window_ids.push_back(model.last_id[s]);
          if (issue_log_on) accepted_id[issue_key(s, w, pc)] = model.last_id[s];
        end
        sched.transferred(s, w);
        last_progress = model.cycle;
      end
    end
    if (pins.br_valid && pins.br_ready) begin
      branch.sent();
      last_progress = model.cycle;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (pins.wb_valid[s] && pins.wb_ready[s]) begin
        void'(lanes.queue[s].pop_front());
        last_progress = model.cycle;
      end
    end
    if (pins.ld_valid && pins.ld_ready) begin
      void'(loads.queue.pop_front());
      last_progress = model.cycle;
    end
    if (measuring) measured_cycles++;
    for (int s = 0; s < SLICES; s++) begin
      vrf_beat seen;
      if (!(pins.opnd_valid[s] && pins.opnd_ready[s])) continue;
      seen = model.gone[s];
      last_progress = model.cycle;
      if (seen == null) bench_fail($sformatf("slice %0d: a beat left that the model did not hold", s));
      if (seen.c_beat) continue;
      lanes.beat(s, seen, model.cycle);
      branch.beat(s, seen);
      if (measuring) begin
        ab_issues[s]++;
        if (seen.mask == ALL_THREADS) full_issues[s]++;
      end
      if (beat_log_on[s]) begin
        logged_mask[s].push_back(pins.opnd_mask[s*LANES +: LANES]);
        logged_map[s].push_back(pins.opnd_map[s*MAP_ALL_BITS +: MAP_ALL_BITS]);
      end
      if (issue_log_on) begin
        for (int lane = 0; lane < PAIRS; lane++) begin
          bit [MAP_BITS-1:0] field;
          longint key;
          field = seen.map[lane*MAP_BITS +: MAP_BITS];
          if (!field[MAP_VALID]) continue;
          key = issue_key(s, field[MAP_WARP_LSB +: 3], {seen.pc, 2'b00});
          if (!first_issue.exists(key)) begin
            first_issue[key] = model.cycle;
            issued_threads[key] = '0;
          end
          last_issue[key] = model.cycle;
          issued_threads[key][2*field[MAP_HOME_LSB +: 4] +: 2] |= seen.mask[2*lane +: 2];
        end
      end
    end
  endfunction

  // inputs for the next cycle, from the outputs of this one
  always @(negedge clk) begin
    if (judge && !core_in_reset) begin
      op_ready_mid = op_ready;
      br_ready_mid = br_ready;
      wb_ready_mid = wb_ready;
      ld_ready_mid = ld_ready;
      mid_valid = 1;
    end
    if (clocks_on && !hold_inputs) drive();
    if (hold_request) begin
      hold_inputs = 1;
      hold_request = 0;
      ->held;
    end
  end

  always @(rst_n) rst_moved = 1;

  // with the synchronizers bypassed, each domain leaves reset as its pin rises
  always @(posedge rst_n) if (clocks_on && test_mode) core_in_reset = 0;
  always @(posedge presetn) if (clocks_on && test_mode) apb_in_reset = 0;

  function automatic void drive();
    sched.prepare(model.cycle, br_ready === 1'b1);
    for (int s = 0; s < SLICES; s++) begin
      int w;
      w = sched.pick(s, op_ready);
      if (w < 0 && force_valid) begin
        for (int i = 0; i < WARPS && w < 0; i++) if (sched.can_send(s*WARPS + i)) w = i;
        sched.presented[s] = w;
      end
      if (w >= 0) begin
        op_valid[s] = 1;
        op_data[s*OP_BITS +: OP_BITS] = sched.steps[s*WARPS + w][0].op;
      end else begin
        op_valid[s] = 0;
        if (junk_when_idle) op_data[s*OP_BITS +: OP_BITS] = {vrf_random::next(), vrf_random::next(), vrf_random::next()};
      end
    end

    if (branch.queue.size() > 0) begin
      vrf_outcome item;
      item = branch.queue[0];
      br_valid = 1;
      br_warp = item.warp[4:0];
      br_report = item.report;
      br_taken = item.taken;
      br_rpc = item.rpc;
      br_taken_pc = item.taken_pc;
      br_fall_pc = item.fall_pc;
    end else begin
      br_valid = 0;
      if (junk_when_idle) begin
        br_warp = vrf_random::next();
        br_report = vrf_random::next();
        br_taken = vrf_random::next();
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      if (lanes.queue[s].size() > 0 && lanes.queue[s][0].due <= model.cycle) begin
        vrf_result item;
        item = lanes.queue[s][0];
        wb_valid[s] = 1;
        wb_data[s*DATA_BITS +: DATA_BITS] = item.data;
        wb_mask[s*LANES +: LANES] = item.mask;
        wb_map[s*MAP_ALL_BITS +: MAP_ALL_BITS] = item.map;
        wb_dst[s*REG_BITS +: REG_BITS] = item.dst;
      end else begin
        wb_valid[s] = 0;
      end
    end

    loads.tick();
    if (loads.queue.size() > 0) begin
      ld_valid = 1;
      ld_data = loads.queue[0].data;
      ld_mask = loads.queue[0].mask;
      ld_warp = loads.queue[0].warp;
      ld_dst = loads.queue[0].dst;
    end else begin
      ld_valid = 0;
    end

    for (int s = 0; s < SLICES; s++) begin
      if (stall_force[s]) opnd_ready[s] = 0;
      else if (stall_left[s] > 0) begin
        stall_left[s]--;
        opnd_ready[s] = 0;
      end else if (vrf_random::chance(stall_percent[s])) begin
        stall_left[s] = vrf_random::range(1, stall_longest[s]) - 1;
        opnd_ready[s] = 0;
      end else opnd_ready[s] = 1;
    end
  endfunction

  // resets seen from the pins
  always @(negedge rst_n) begin
    if (clocks_on) begin
      core_in_reset = 1;
      release_edges = 0;
      reset_edges = 0;
      model.reset_asserted();
      sched.core_reset();
      reset_floor = model.next_id;

      // with the APB domain in reset as well, the snapshot registers may clear from here on
      if (apb_in_reset) model.snapshot_valid = 0;
      #1;
      if (judge && (op_ready !== '0 || br_ready !== 1'b0 || wb_ready !== '0 || ld_ready !== 1'b0 || opnd_valid !== '0))
        bench_fail("a ready or opnd_valid is not 0 right after rst_n fell");
    end
  end

  always @(negedge presetn) begin
    if (clocks_on) begin
      apb_in_reset = 1;
      apb_release_edges = 0;

      // a snapshot that was started completes in the clk domain and changes the registers unseen
      if (snap_pending) model.copy_unseen(snap_written, snap_clear_due);
      if (core_in_reset) model.snapshot_valid = 0;
      snap_pending = 0;
      scratch_due = 0;
      snap_clear_due = 0;
      #1;
      if (judge && apb_pready !== 1'b0) bench_fail("apb_pready is not 0 right after presetn fell");
    end
  end

  always @(posedge pclk) begin
    if (apb_in_reset) begin
      if (judge && apb_pready !== 1'b0) bench_fail("apb_pready is 1 in reset");
      if (presetn === 1'b1) begin
        apb_release_edges++;
        if (apb_release_edges == 3) apb_in_reset = 0;
      end
    end else if (judge && apb_psel && apb_penable && apb_pready !== 1'b1) begin
      bench_fail("apb_pready is 0 outside reset");
    end
  end

  // APB master
  // sampled just ahead of the edge and released just after it, so that no scheduling order matters
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    bit ready;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #4999;
      ready = apb_pready === 1'b1 && !apb_in_reset;
      if (ready && $isunknown(apb_pslverr)) bench_fail($sformatf("apb: unknown pslverr at %h", addr));
      if (ready && !write && $isunknown(apb_prdata))
        bench_fail($sformatf("apb: unknown read data at %h", addr));
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (ready) break;
    end
    last_apb_edge = $realtime;
    last_progress = model.cycle;
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  function automatic bit mapped(bit [11:0] addr);
    return addr[11:2] <= 10'd11;
  endfunction

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    apb_access(1, addr, data, ignored, error);
    if (error != !mapped(addr)) bench_fail($sformatf("apb: write to %h answered pslverr %0d", addr, error));
    if (addr[11:2] == ADDR_SCRATCH[11:2]) scratch_due = data;
    if (addr[11:2] == ADDR_SNAP[11:2]) begin
      if (snap_pending) bench_fail("bench: SNAP written while a snapshot may still be busy");
      snap_clear_due = data[1];
      if (data[0]) begin
        snap_pending = 1;
        snap_written = last_apb_edge;
      end
    end
  endtask

  // reads are checked here, except the snapshot registers while a snapshot is read out
  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, input bit raw = 0);
    bit error;
    bit [9:0] word;
    apb_access(0, addr, 0, data, error);
    word = addr[11:2];
    if (error != !mapped(addr)) bench_fail($sformatf("apb: read of %h answered pslverr %0d", addr, error));
    if (!mapped(addr)) begin
      if (data != 0) bench_fail($sformatf("apb: unmapped %h reads %h", addr, data));
      return;
    end
    case (word)
      10'd0: if (data != ID_VALUE) bench_fail($sformatf("apb: ID reads %h", data));
      10'd1: if (data != scratch_due) bench_fail($sformatf("apb: SCRATCH reads %h, written %h", data, scratch_due));
      10'd2: begin
        if (data[8] && !snap_pending) bench_fail("apb: SNAP busy with no snapshot requested");
        if (data[0] != data[8]) bench_fail($sformatf("apb: SNAP reads %h, request and busy differ", data));
        if (data[1] != snap_clear_due) bench_fail($sformatf("apb: SNAP reads %h, clear written %0d", data, snap_clear_due));
        if ((data & ~32'h103) != 0) bench_fail($sformatf("apb: SNAP reads %h, with bits set beyond request, clear and busy", data));
        if (!data[8]) snap_pending = 0;
      end
      default: begin
        if (!raw && model.snapshot_valid) begin
          bit [31:0] due;
          if (word == 10'd3) due = model.snapshot_status;
          else if (word < 10'd8) due = model.snapshot_issues[word - 4];
          else due = model.snapshot_ops[word - 8];
          if (data != due) bench_fail($sformatf("apb: %h reads %h, the snapshot held %h", addr, data, due));
        end
      end
    endcase
  endtask

  // one snapshot, read out but not yet checked against the model
  task automatic snapshot_read(input bit clear, output bit [31:0] copied[12], output realtime finished);
    bit [31:0] data;
    bit [31:0] probe;
    int probe_word;
    int polls;
    apb_write(ADDR_SNAP, {30'd0, clear, 1'b1});
    polls = 0;
    probe_word = -1;

    // a snapshot word read between two reads of busy as 1 must read zero
    do begin
      apb_read(ADDR_SNAP, data);
      if (data[8] && probe_word >= 0 && probe != 0)
        bench_fail($sformatf("apb: %h reads %h while SNAP is busy", 12'(4*probe_word), probe));
      if (data[8]) begin
        probe_word = vrf_random::range(3, 11);
        apb_read(12'(4*probe_word), probe, 1);
      end
      polls++;
      if (polls > 64) bench_fail("apb: SNAP busy for 64 reads");
    end while (data[8]);
    finished = last_apb_edge;
    for (int r = 3; r < 12; r++) apb_read(12'(4*r), copied[r], 1);
    if (probe_word >= 0 && probe != 0 && probe != copied[probe_word])
      bench_fail($sformatf("apb: %h read %h as busy fell, then %h", 12'(4*probe_word), probe, copied[probe_word]));
  endtask

  function automatic void snapshot_check(bit clear, bit [31:0] copied[12], realtime finished);
    bit [31:0] issues[SLICES];
    bit [31:0] ops[SLICES];
    bit [31:0] status;
    status = copied[3];
    for (int s = 0; s < SLICES; s++) begin
      issues[s] = copied[4 + s];
      ops[s] = copied[8 + s];
    end
    model.snapshot(snap_written, finished, clear, status, issues, ops);
    if (model.failed) bench_fail(model.fault);
  endfunction

  task automatic snapshot(input bit clear, output bit [31:0] status);
    bit [31:0] copied[12];
    realtime finished;
    snapshot_read(clear, copied, finished);
    snapshot_check(clear, copied, finished);
    status = copied[3];
  endtask

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic settle();
    while (sched.busy() || branch.queue.size() > 0) @(tick);
  endtask

  task automatic drain();
    foreach (sched.generate_on[g]) sched.generate_on[g] = 0;
    loads.percent = 0;
    while (sched.busy() || branch.queue.size() > 0 || lanes.pending() > 0 || loads.queue.size() > 0 ||
           !model.idle())
      @(tick);
    foreach (stall_force[s]) begin
      stall_force[s] = 0;
      stall_percent[s] = 0;
    end
    cycles(20);
  endtask

  task automatic start_window();
    measuring = 1;
    measured_cycles = 0;
    foreach (ab_issues[s]) begin
      ab_issues[s] = 0;
      full_issues[s] = 0;
    end
    window_ids.delete();
  endtask

  function automatic real lowest_rate(bit full);
    real lowest;
    lowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      real rate;
      rate = real'(full ? full_issues[s] : ab_issues[s]) / real'(measured_cycles);
      if (rate < lowest) lowest = rate;
    end
    return lowest;
  endfunction

  function automatic int window_latency();
    int longest;
    longest = 0;
    foreach (window_ids[i]) begin
      int id;
      id = window_ids[i];
      if (model.first_beat_at.exists(id) && model.first_beat_at[id] - model.accepted_at[id] > longest)
        longest = int'(model.first_beat_at[id] - model.accepted_at[id]);
    end
    return longest;
  endfunction

  task automatic preload();
    for (int w = 0; w < WARPS; w++)
      for (int r = 0; r < REGS; r++)
        for (int s = 0; s < SLICES; s++) lanes.preload(s, w, r, vrf_random::wide());
    while (lanes.pending() > 0 || !model.idle()) @(tick);
  endtask

  task automatic startup();
    rst_n = 0;
    presetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    op_valid = '0;
    op_data = '0;
    br_valid = 0;
    br_warp = '0;
    br_report = '0;
    br_taken = '0;
    br_rpc = '0;
    br_taken_pc = '0;
    br_fall_pc = '0;
    wb_valid = '0;
    wb_data = '0;
    wb_mask = '0;
    wb_map = '0;
    wb_dst = '0;
    ld_valid = 0;
    ld_data = '0;
    ld_mask = '0;
    ld_warp = '0;
    ld_dst = '0;
    opnd_ready = '1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    core_in_reset = 1;
    apb_in_reset = 1;
    hold_inputs = 1;
    clocks_on = 1;
    repeat (3) @(posedge pclk);
    #1234 presetn = 1;
    wait (!apb_in_reset);
    @(negedge clk);
    #(period_ps / 4) rst_n = 1;
    wait (!core_in_reset);
    judge = 1;
    hold_inputs = 0;
    @(tick);
  endtask

  task automatic finish_test();
    bit [31:0] status;
    drain();
    snapshot(0, status);
    foreach (model.op_mask[id]) begin
      if (id >= reset_floor && model.op_mask[id] != 0 && !model.first_beat_at.exists(id))
        bench_fail($sformatf("op %0d accepted at edge %0d never reached opnd_", id, model.accepted_at[id]));
    end
    $display("ops accepted %0d, discarded %0d, edges %0d", model.next_id, model.discards, model.cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void stalls(int percent, int longest);
    foreach (stall_percent[s]) begin
      stall_percent[s] = percent;
      stall_longest[s] = longest;
    end
  endfunction

  `include "vrf_tb_tests.svh"

  initial begin
    real period_ns;
    period_ns = 0.847;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    trace_on = trace;
    vrf_random::seed(seed);
    model = new;
    pins = new;
    branch = new;
    sched = new(model, branch);
    lanes = new;
    loads = new;
    foreach (stall_percent[s]) begin
      stall_percent[s] = 0;
      stall_longest[s] = 1;
      stall_force[s] = 0;
      stall_left[s] = 0;
      beat_log_on[s] = 0;
    end
    reset_floor = 0;
    last_progress = 0;
    $display("test %s seed %0d period %0d ps", test, seed, period_ps);
    startup();
    case (test)
      "workload": test_workload();
      "split": test_split();
      "window": test_window();
      "parity": test_parity();
      "reconverge": test_reconverge();
      "outcome_order": test_outcome_order();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "random": test_random();
      default: bench_fail($sformatf("no test named %s", test));
    endcase
    finish_test();
  end

endmodule
