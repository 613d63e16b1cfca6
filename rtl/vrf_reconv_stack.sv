module vrf_reconv_stack
  import vrf_pkg::*;
#(
  localparam int GLOBAL_WARPS = SLICES * WARPS,
  localparam int GLOBAL_WARP_BITS = $clog2(GLOBAL_WARPS),
  localparam int BYTE_PC_BITS = PC_BITS + 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // outcomes
  input  logic br_valid,
  output logic br_ready,
  input  logic [GLOBAL_WARP_BITS-1:0] br_warp,
  input  logic [LANES-1:0] br_report,
  input  logic [LANES-1:0] br_taken,
  input  logic [BYTE_PC_BITS-1:0] br_rpc,
  input  logic [BYTE_PC_BITS-1:0] br_taken_pc,
  input  logic [BYTE_PC_BITS-1:0] br_fall_pc,

  // arrival probe, one per slice
  input  logic [SLICES*PC_BITS-1:0] probe_pc,
  input  logic [SLICES*WARP_BITS-1:0] probe_warp,
  output logic [SLICES-1:0] probe_hit_top,
  output logic [SLICES-1:0] probe_path_top,
  output logic [SLICES-1:0] probe_hit_below,
  output logic [SLICES-1:0] probe_path_below,
  output logic [SLICES-1:0] probe_stable,

  // actions of the dispatch registers
  input  logic [GLOBAL_WARPS-1:0] step_named,
  input  logic [SLICES-1:0] step_pop,
  input  logic [SLICES-1:0] step_first_top,
  input  logic [SLICES-1:0] step_first_below,

  output logic [SLICES*LANES-1:0] step_active_mask,
  output logic [SLICES*LANES-1:0] step_top_mask,
  output logic [GLOBAL_WARPS-1:0] busy_next,

  output logic overflow_event,
  output logic report_event
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int DEPTH_BITS = $clog2(STACK_ROWS + 1);
  localparam int BANKS = 2;
  localparam int PAIR_BITS = $clog2(STACK_ROWS / BANKS);
  localparam int SRAM_ADDR_BITS = GLOBAL_WARP_BITS + PAIR_BITS;
  localparam int SRAM_BITS = BYTE_PC_BITS + LANES;

  typedef struct packed {
    logic [PC_BITS-1:0] rpc;
    logic path;
    logic [LANES-1:0] mask;
  } row_t;

  typedef struct packed {
    logic [GLOBAL_WARP_BITS-1:0] warp;
    logic [LANES-1:0] report;
    logic [LANES-1:0] taken;
    logic [PC_BITS-1:0] rpc;
    logic taken_at_rpc;
    logic fall_at_rpc;
  } outcome_t;

  // per-warp state, gathered for the selects
  logic [GLOBAL_WARPS-1:0][LANES-1:0] active;
  row_t [GLOBAL_WARPS-1:0] top;
  row_t [GLOBAL_WARPS-1:0] below;
  logic [GLOBAL_WARPS-1:0][DEPTH_BITS-1:0] depth;
  logic [GLOBAL_WARPS-1:0] pending;
  logic [GLOBAL_WARPS-1:0] refill_want;
  logic [GLOBAL_WARPS-1:0] refill_bank;
  logic [GLOBAL_WARPS-1:0][PAIR_BITS-1:0] refill_pair;
  logic [GLOBAL_WARPS-1:0][LANES-1:0] seen;
  logic [GLOBAL_WARPS-1:0][LANES-1:0] taken;

  // refill returns and stack memory
  logic return_valid;
  logic [GLOBAL_WARP_BITS-1:0] return_warp;
  row_t return_row;
  logic [BANKS-1:0][SRAM_BITS-1:0] read_data;
  logic write_valid;
  logic write_bank;
  logic [SRAM_ADDR_BITS-1:0] write_addr;
  row_t write_row;
  logic [SRAM_BITS-1:0] write_data;

  // rows of one warp are stored at {warp, level / 2}, in the bank of the level parity
  function automatic logic [PAIR_BITS-1:0] pair_of(input logic [DEPTH_BITS-1:0] level);
    return PAIR_BITS'(level >> 1);
  endfunction

  // outcome registers: a main one being decided and a skid behind it
  outcome_t arriving;
  outcome_t main;
  outcome_t skid;
  logic [GLOBAL_WARPS-1:0] named;
  logic [GLOBAL_WARPS-1:0] arriving_named;
  logic [GLOBAL_WARPS-1:0] skid_named;
  logic main_valid;
  logic skid_valid;
  logic ready_q;
  logic accept;
  logic hold;
  logic decide;
  logic advance;
  logic main_clk;
  logic skid_clk;

  assign arriving.warp = br_warp;
  assign arriving.report = br_report;
  assign arriving.taken = br_taken;
  assign arriving.rpc = br_rpc[BYTE_PC_BITS-1:2];
  assign arriving.taken_at_rpc = br_taken_pc[BYTE_PC_BITS-1:2] == br_rpc[BYTE_PC_BITS-1:2];
  assign arriving.fall_at_rpc = br_fall_pc[BYTE_PC_BITS-1:2] == br_rpc[BYTE_PC_BITS-1:2];

  logic [5:0] unused_pc_bits;
  assign unused_pc_bits = {br_rpc[1:0], br_taken_pc[1:0], br_fall_pc[1:0]};

  assign br_ready = ready_q & port_rst_n;
  assign accept = br_valid & br_ready;

  // warps that a dispatch register changes in this cycle
  logic [GLOBAL_WARPS-1:0] touched;

  for (genvar g = 0; g < GLOBAL_WARPS; g++) begin : g_touched
    assign touched[g] = (step_pop[g / WARPS] | step_first_top[g / WARPS]) & step_named[g];
  end

  // an outcome waits a cycle where a dispatch register changes the same warp,
  // so that the op sent with it acts first, as it took the mask from before;
  // it waits once more where its snapshot missed such a change
  logic stale;

  assign hold = main_valid & |(named & touched);
  assign decide = main_valid & ~hold & ~stale;
  assign advance = ~main_valid | decide;

  vrf_clock_gate u_main_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance & (skid_valid | accept)),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  vrf_clock_gate u_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~advance & accept),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  // the named warp is kept one-hot, as it selects all the state below
  assign arriving_named = GLOBAL_WARPS'(1) << br_warp;

  always_ff @(posedge main_clk) begin
    main <= skid_valid ? skid : arriving;
    named <= skid_valid ? skid_named : arriving_named;
  end

  always_ff @(posedge skid_clk) begin
    skid <= arriving;
    skid_named <= arriving_named;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      main_valid <= advance ? (skid_valid | accept) : 1'b1;
      skid_valid <= ~advance & (skid_valid | accept);
      ready_q <= advance | ~(skid_valid | accept);
    end
  end

  // decision on the named warp
  logic [LANES-1:0] reported;
  logic [LANES-1:0] seen_next;
  logic [LANES-1:0] seen_d;
  logic [LANES-1:0] taken_d;
  logic covered;
  logic [LANES-1:0] taken_set;
  logic [LANES-1:0] other_set;
  logic split;
  logic arrived;
  logic [LANES-1:0] running;
  logic same_row;
  logic full;
  logic diverge;
  logic rejoin;
  logic wants_push;
  logic push;
  logic set_active;
  logic [LANES-1:0] new_active;
  row_t push_row;

  // snapshot of the warp that the main register holds in the next cycle,
  // taken with the decision of this cycle, so the decision starts at registers
  logic [GLOBAL_WARP_BITS-1:0] source_warp;
  logic [GLOBAL_WARPS-1:0] source_named;
  logic source_valid;
  logic forward;
  logic [LANES-1:0] source_active;
  logic [LANES-1:0] source_seen;
  logic [LANES-1:0] source_taken;
  row_t source_top;
  logic [DEPTH_BITS-1:0] source_depth;
  logic [LANES-1:0] cur_active;
  logic [LANES-1:0] cur_seen;
  logic [LANES-1:0] cur_taken;
  row_t cur_top;
  logic [DEPTH_BITS-1:0] cur_depth;

  assign source_warp = ~advance ? main.warp : skid_valid ? skid.warp : arriving.warp;
  assign source_named = ~advance ? named : skid_valid ? skid_named : arriving_named;
  assign source_valid = ~advance | skid_valid | accept;
  assign forward = decide & (source_warp == main.warp);

  always_comb begin
    source_active = '0;
    source_seen = '0;
    source_taken = '0;
    source_top = '0;
    source_depth = '0;
    for (int g = 0; g < GLOBAL_WARPS; g++) begin
      source_active = source_active | (active[g] & {LANES{source_named[g]}});
      source_seen = source_seen | (seen[g] & {LANES{source_named[g]}});
      source_taken = source_taken | (taken[g] & {LANES{source_named[g]}});
      source_top = source_top | (top[g] & {$bits(row_t){source_named[g]}});
      source_depth = source_depth | (depth[g] & {DEPTH_BITS{source_named[g]}});
    end
  end

  always_ff @(posedge clk) begin
    cur_active <= (forward & set_active) ? new_active : source_active;
    cur_seen <= forward ? seen_d : source_seen;
    cur_taken <= forward ? taken_d : source_taken;
    cur_top <= (forward & push) ? push_row : source_top;
    cur_depth <= (forward & push) ? cur_depth + DEPTH_BITS'(1) : source_depth;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= source_valid & |(source_named & touched);
    end
  end

  // ops of a warp whose outcome waits for a fresh snapshot are held back a cycle
  logic [GLOBAL_WARPS-1:0] outcome_wait;

  assign outcome_wait = source_named & touched & {GLOBAL_WARPS{source_valid}};

  assign reported = main.report & cur_active;
  assign seen_next = cur_seen | reported;
  assign covered = &(seen_next | ~cur_active);
  assign taken_d = (reported & main.taken) | (~reported & cur_taken);
  assign seen_d = covered ? '0 : seen_next;
  assign taken_set = cur_active & taken_d;
  assign other_set = cur_active & ~taken_set;
  assign split = (|taken_set) & (|other_set);
  assign arrived = main.taken_at_rpc ^ main.fall_at_rpc;
  assign running = main.fall_at_rpc ? taken_set : other_set;
  assign same_row = (cur_depth != '0) & cur_top.path & (cur_top.rpc == main.rpc);
  assign full = cur_depth == DEPTH_BITS'(STACK_ROWS);

  assign diverge = decide & covered & split & ~(main.taken_at_rpc & main.fall_at_rpc);
  assign rejoin = diverge & arrived & same_row;
  assign wants_push = diverge & ~rejoin;
  assign push = wants_push & ~full;
  assign set_active = rejoin | push;
  assign new_active = arrived ? running : taken_set;

  assign push_row.rpc = main.rpc;
  assign push_row.path = arrived;
  assign push_row.mask = cur_active;

  // state of the named warp after the decision, on one bus for all warps,
  // so that the warps' enables need not wait for the decision
  logic [LANES-1:0] outcome_active;
  row_t outcome_top;
  logic [DEPTH_BITS-1:0] outcome_depth;

  assign outcome_active = set_active ? new_active : cur_active;
  assign outcome_top = push ? push_row : cur_top;
  assign outcome_depth = push ? cur_depth + DEPTH_BITS'(1) : cur_depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      report_event <= 1'b0;
    end else begin
      overflow_event <= wants_push & full;
      report_event <= decide & |(main.report & ~cur_active);
    end
  end

  // rows of the warp in each dispatch register, for the mask attach and the arrivals
  logic [SLICES-1:0][LANES-1:0] step_active;
  logic [SLICES-1:0][LANES-1:0] step_top;
  logic [SLICES-1:0][LANES-1:0] step_below;
  logic [SLICES-1:0][LANES-1:0] step_new_active;

  for (genvar s = 0; s < SLICES; s++) begin : g_step
    always_comb begin
      step_active[s] = '0;
      step_top[s] = '0;
      step_below[s] = '0;
      for (int w = 0; w < WARPS; w++) begin
        step_active[s] = step_active[s] | (active[s*WARPS + w] & {LANES{step_named[s*WARPS + w]}});
        step_top[s] = step_top[s] | (top[s*WARPS + w].mask & {LANES{step_named[s*WARPS + w]}});
        step_below[s] = step_below[s] | (below[s*WARPS + w].mask & {LANES{step_named[s*WARPS + w]}});
      end
    end

    // first arrival: the row less the finished path; pop: the row; pop and a
    // first arrival at the next row: that row less the one just popped
    always_comb begin
      if (step_first_below[s]) begin
        step_new_active[s] = step_below[s] & ~step_top[s];
      end else if (step_pop[s]) begin
        step_new_active[s] = step_top[s];
      end else begin
        step_new_active[s] = step_top[s] & ~step_active[s];
      end
    end

    assign step_active_mask[s*LANES +: LANES] = step_active[s];
    assign step_top_mask[s*LANES +: LANES] = step_top[s];
  end

  // warps
  for (genvar g = 0; g < GLOBAL_WARPS; g++) begin : g_warp
    localparam int SLICE = g / WARPS;

    logic stepped;
    logic pop_here;
    logic first_top_here;
    logic first_below_here;
    logic push_here;
    logic outcome_here;
    logic returning;
    logic refill_here;
    logic refill_wanted;
    logic early;
    logic [DEPTH_BITS-1:0] pending_level;
    logic [DEPTH_BITS-1:0] early_level;

    logic row_clk;
    logic below_clk;
    logic active_clk;
    logic collect_clk;
    logic [PC_BITS-1:0] top_rpc_q;
    logic [LANES-1:0] top_mask_q;
    logic top_path_q;
    row_t below_q;
    logic [LANES-1:0] active_q;
    logic [LANES-1:0] seen_q;
    logic [LANES-1:0] taken_q;
    logic [DEPTH_BITS-1:0] depth_q;
    logic pending_q;

    assign stepped = step_named[g];
    assign pop_here = step_pop[SLICE] & stepped;
    assign first_top_here = step_first_top[SLICE] & stepped;
    assign first_below_here = step_first_below[SLICE] & stepped;
    assign push_here = push & named[g];
    assign outcome_here = decide & named[g];

    assign returning = return_valid & (return_warp == GLOBAL_WARP_BITS'(g));
    assign refill_here = pending_q & returning & ~push_here;
    assign refill_wanted = depth_q > DEPTH_BITS'(2);

    // a pop asks for its refill in its own cycle; later the pending flag asks
    assign pending_level = depth_q - DEPTH_BITS'(2);
    assign early_level = depth_q - DEPTH_BITS'(3);
    assign early = pop_here & refill_wanted;
    assign refill_want[g] = early | (pending_q & ~returning);
    assign refill_bank[g] = pop_here ? early_level[0] : pending_level[0];
    assign refill_pair[g] = pair_of(pop_here ? early_level : pending_level);

    // top row: mask and pc change at a push or pop, the path bit also at a first arrival
    vrf_clock_gate u_row_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (outcome_here | pop_here),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      top_rpc_q <= outcome_here ? outcome_top.rpc : below_q.rpc;
      top_mask_q <= outcome_here ? outcome_top.mask : below_q.mask;
    end

    always_ff @(posedge clk) begin
      if (outcome_here) begin
        top_path_q <= outcome_top.path;
      end else if (pop_here) begin
        top_path_q <= below_q.path | first_below_here;
      end else if (first_top_here) begin
        top_path_q <= 1'b1;
      end
    end

    // row below the top
    vrf_clock_gate u_below_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (push_here | refill_here),
      .scan_en (scan_en),
      .gclk    (below_clk)
    );

    always_ff @(posedge below_clk) begin
      below_q <= push_here ? top[g] : return_row;
    end

    // active mask
    vrf_clock_gate u_active_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (outcome_here | pop_here | first_top_here),
      .scan_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_q <= '1;
      end else begin
        active_q <= outcome_here ? outcome_active : step_new_active[SLICE];
      end
    end

    // outcomes collected so far
    vrf_clock_gate u_collect_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (outcome_here),
      .scan_en (scan_en),
      .gclk    (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      if (!rst_n) begin
        seen_q <= '0;
      end else begin
        seen_q <= seen_d;
      end
      taken_q <= taken_d;
    end

    // depth and refill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        depth_q <= '0;
        pending_q <= 1'b0;
      end else begin
        if (outcome_here) begin
          depth_q <= outcome_depth;
        end else if (pop_here) begin
          depth_q <= depth_q - DEPTH_BITS'(1);
        end
        if (push_here) begin
          pending_q <= 1'b0;
        end else if (pop_here) begin
          pending_q <= refill_wanted;
        end else if (refill_here) begin
          pending_q <= 1'b0;
        end
      end
    end

    // refilling, or holding back ops for a waiting outcome
    assign busy_next[g] = (push_here ? 1'b0 : pop_here ? refill_wanted : pending_q & ~refill_here)
                          | outcome_wait[g];

    assign active[g] = active_q;
    assign top[g].rpc = top_rpc_q;
    assign top[g].path = top_path_q;
    assign top[g].mask = top_mask_q;
    assign below[g] = below_q;
    assign depth[g] = depth_q;
    assign pending[g] = pending_q;
    assign seen[g] = seen_q;
    assign taken[g] = taken_q;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(outcome_here && (pop_here || first_top_here)));
        assert (!(pop_here && pending_q));
      end
    end
  end

  // probes: the view after this edge, with a push of this edge already in
  for (genvar s = 0; s < SLICES; s++) begin : g_probe
    logic [GLOBAL_WARP_BITS-1:0] warp;
    logic [PC_BITS-1:0] pc;
    logic [PC_BITS-1:0] top_rpc;
    logic [PC_BITS-1:0] below_rpc;
    logic top_path;
    logic below_path;
    logic [DEPTH_BITS-1:0] probe_depth;
    logic pushed;
    logic top_match;
    logic below_match;
    logic push_match;

    assign warp = {SLICE_BITS'(s), probe_warp[s*WARP_BITS +: WARP_BITS]};
    assign pc = probe_pc[s*PC_BITS +: PC_BITS];
    assign top_rpc = top[warp].rpc;
    assign top_path = top[warp].path;
    assign below_rpc = below[warp].rpc;
    assign below_path = below[warp].path;
    assign probe_depth = depth[warp];
    assign pushed = push & named[warp];

    assign top_match = pc == top_rpc;
    assign below_match = pc == below_rpc;
    assign push_match = pc == main.rpc;

    assign probe_hit_top[s] = pushed ? push_match : (probe_depth != '0) & top_match;
    assign probe_path_top[s] = pushed ? arrived : top_path;
    assign probe_hit_below[s] = pushed ? (probe_depth != '0) & top_match
                                       : (probe_depth > DEPTH_BITS'(1)) & below_match;
    assign probe_path_below[s] = pushed ? top_path : below_path;
    assign probe_stable[s] = ~pending[warp] & ~pushed;
  end

  // a push writes the old top, which becomes the row below, to the stack memory,
  // so every row under the top has a current copy there
  logic write_next;
  logic write_clk;
  logic [DEPTH_BITS-1:0] write_level;

  assign write_next = push & (cur_depth != '0);
  assign write_level = cur_depth - DEPTH_BITS'(1);

  vrf_clock_gate u_write_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write_next),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= write_level[0];
    write_addr <= {main.warp, pair_of(write_level)};
    write_row <= cur_top;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  // stored pc word: pc[31:2], a zero, then the path bit
  assign write_data = {write_row.rpc, 1'b0, write_row.path, write_row.mask};

  // background refill: one read a cycle, round robin over the warps, so a
  // single return bus feeds the rows below; the grant is one-hot to keep the
  // read address close behind the dispatch registers
  function automatic logic [GLOBAL_WARPS-1:0] lowest(input logic [GLOBAL_WARPS-1:0] bits);
    logic [GLOBAL_WARPS-1:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < GLOBAL_WARPS; i++) begin
      lower[i] = lower[i-1] | bits[i-1];
    end
    return bits & ~lower;
  endfunction

  logic [GLOBAL_WARPS-1:0] above;
  logic [GLOBAL_WARPS-1:0] want_above;
  logic [GLOBAL_WARPS-1:0] grant;
  logic [GLOBAL_WARP_BITS-1:0] pointer;
  logic [GLOBAL_WARP_BITS-1:0] pick;
  logic read_any;
  logic read_bank;
  logic [SRAM_ADDR_BITS-1:0] read_addr;
  logic return_bank;
  logic [SRAM_BITS-1:0] return_data;
  logic unused_spare;

  assign above = ~((GLOBAL_WARPS'(1) << pointer) - GLOBAL_WARPS'(1));
  assign want_above = refill_want & above;
  assign grant = |want_above ? lowest(want_above) : lowest(refill_want);
  assign read_any = |refill_want;

  always_comb begin
    pick = '0;
    read_bank = 1'b0;
    read_addr = '0;
    for (int g = 0; g < GLOBAL_WARPS; g++) begin
      pick = pick | (GLOBAL_WARP_BITS'(g) & {GLOBAL_WARP_BITS{grant[g]}});
      read_bank = read_bank | (refill_bank[g] & grant[g]);
      read_addr = read_addr | ({GLOBAL_WARP_BITS'(g), refill_pair[g]} & {SRAM_ADDR_BITS{grant[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      return_valid <= 1'b0;
    end else begin
      if (read_any) begin
        pointer <= pick + GLOBAL_WARP_BITS'(1);
      end
      return_valid <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    return_warp <= pick;
    return_bank <= read_bank;
  end

  assign return_data = return_bank ? read_data[1] : read_data[0];
  assign return_row.rpc = return_data[SRAM_BITS-1 -: PC_BITS];
  assign return_row.path = return_data[LANES];
  assign return_row.mask = return_data[LANES-1:0];
  assign unused_spare = return_data[LANES+1];

  vrf_sram_128x64 u_stack_sram0 (
    .rclk  (clk),
    .wclk  (clk),
    .ren   (read_any & ~read_bank),
    .raddr (read_addr),
    .rdata (read_data[0]),
    .wen   (write_valid & ~write_bank),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask ('1)
  );

  vrf_sram_128x64 u_stack_sram1 (
    .rclk  (clk),
    .wclk  (clk),
    .ren   (read_any & read_bank),
    .raddr (read_addr),
    .rdata (read_data[1]),
    .wen   (write_valid & write_bank),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask ('1)
  );

endmodule
