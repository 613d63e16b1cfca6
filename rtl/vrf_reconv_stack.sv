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

  // arrival probe of the op at each dispatch input, and of the op waiting in each dispatch register
  input  logic [SLICES*PC_BITS-1:0] probe_pc,
  input  logic [SLICES*WARP_BITS-1:0] probe_warp,
  input  logic [SLICES-1:0] probe_held,
  input  logic [SLICES*PC_BITS-1:0] probe_held_pc,
  output logic [SLICES-1:0] probe_hit_top,
  output logic [SLICES-1:0] probe_path_top,
  output logic [SLICES-1:0] probe_hit_below,
  output logic [SLICES-1:0] probe_path_below,
  output logic [SLICES-1:0] probe_stable,
  output logic [GLOBAL_WARPS-1:0] probe_arrives,
  output logic [GLOBAL_WARPS-1:0] probe_waits,
  output logic [SLICES*LANES-1:0] probe_top_mask,
  output logic [SLICES*LANES-1:0] probe_active_mask,

  // actions of the dispatch registers
  input  logic [SLICES-1:0] step_transfer,
  input  logic [GLOBAL_WARPS-1:0] step_named,
  input  logic [SLICES-1:0] step_pop,
  input  logic [SLICES-1:0] step_first_top,
  input  logic [SLICES-1:0] step_first_below,

  output logic [GLOBAL_WARPS-1:0] busy_next,

  output logic overflow_event,
  output logic report_event
);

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

  // outcome pipeline: taken at its transfer t, with a snapshot of its warp at
  // t + 1, and decided up to t + 2 after any arrival of the op of t + 1
  outcome_t arriving;
  outcome_t received;
  outcome_t main;
  logic [GLOBAL_WARPS-1:0] arriving_named;
  logic [GLOBAL_WARPS-1:0] received_named;
  logic [GLOBAL_WARPS-1:0] named;
  logic received_valid;
  logic main_valid;
  logic accept;
  logic received_clk;
  logic main_clk;

  assign arriving.warp = br_warp;
  assign arriving.report = br_report;
  assign arriving.taken = br_taken;
  assign arriving.rpc = br_rpc[BYTE_PC_BITS-1:2];
  assign arriving.taken_at_rpc = br_taken_pc[BYTE_PC_BITS-1:2] == br_rpc[BYTE_PC_BITS-1:2];
  assign arriving.fall_at_rpc = br_fall_pc[BYTE_PC_BITS-1:2] == br_rpc[BYTE_PC_BITS-1:2];
  assign arriving_named = GLOBAL_WARPS'(1) << br_warp;

  logic [5:0] unused_pc_bits;
  assign unused_pc_bits = {br_rpc[1:0], br_taken_pc[1:0], br_fall_pc[1:0]};

  // one outcome is decided every cycle, so the port never waits
  assign br_ready = port_rst_n;
  assign accept = br_valid & br_ready;

  vrf_clock_gate u_received_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (received_clk)
  );

  always_ff @(posedge received_clk) begin
    received <= arriving;
    received_named <= arriving_named;
  end

  vrf_clock_gate u_main_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (received_valid),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main <= received;
    named <= received_named;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
      main_valid <= 1'b0;
    end else begin
      received_valid <= accept;
      main_valid <= received_valid;
    end
  end

  // a warp's view for a decision: its mask, rows, depth and collected outcomes
  typedef struct packed {
    logic [LANES-1:0] active;
    row_t top;
    row_t below;
    logic [DEPTH_BITS-1:0] depth;
    logic [LANES-1:0] seen;
    logic [LANES-1:0] taken;
  } view_t;

  // an arrival of a dispatch register on the warp in the same cycle; the row
  // below is stale after a pop, but nothing reads it before the refill
  function automatic view_t after_arrival(input view_t view, input logic pop, input logic first_top,
                                          input logic first_below);
    view_t next;
    next = view;
    if (first_top) begin
      next.active = view.top.mask & ~view.active;
      next.top.path = 1'b1;
    end else if (pop) begin
      next.active = first_below ? view.below.mask & ~view.top.mask : view.top.mask;
      next.top = view.below;
      next.top.path = view.below.path | first_below;
      next.depth = view.depth - DEPTH_BITS'(1);
    end
    return next;
  endfunction

  // dispatch actions on one warp, whose match with each held op is registered a cycle ahead
  typedef struct packed {
    logic pop;
    logic first_top;
    logic first_below;
  } action_t;

  function automatic action_t action_on(input logic [SLICES-1:0] here);
    action_t action;
    action.pop = |(here & step_pop);
    action.first_top = |(here & step_first_top);
    action.first_below = |(here & step_first_below);
    return action;
  endfunction

  // the transfer of this edge selects last, as it comes late
  function automatic logic [SLICES-1:0] held_in(input logic [GLOBAL_WARPS-1:0] which);
    logic [SLICES-1:0] here;
    logic [WARPS-1:0] slice_which;
    for (int s = 0; s < SLICES; s++) begin
      slice_which = which[s*WARPS +: WARPS];
      here[s] = step_transfer[s] ? slice_which[probe_warp[s*WARP_BITS +: WARP_BITS]]
                                 : |(slice_which & step_named[s*WARPS +: WARPS]);
    end
    return here;
  endfunction

  logic [SLICES-1:0] received_here;
  logic [SLICES-1:0] named_here;

  always_ff @(posedge clk) begin
    received_here <= held_in(accept ? arriving_named : received_named);
    named_here <= held_in(received_valid ? received_named : named);
  end

  // snapshot of the received warp as it stands after this edge, so that the
  // decision starts at registers
  view_t received_view;
  view_t received_after;
  view_t decided_view;
  view_t snapshot_d;
  view_t snapshot;
  action_t received_action;
  logic forward;

  always_comb begin
    received_view = '0;
    for (int g = 0; g < GLOBAL_WARPS; g++) begin
      received_view.active = received_view.active | (active[g] & {LANES{received_named[g]}});
      received_view.top = received_view.top | (top[g] & {$bits(row_t){received_named[g]}});
      received_view.below = received_view.below | (below[g] & {$bits(row_t){received_named[g]}});
      received_view.depth = received_view.depth | (depth[g] & {DEPTH_BITS{received_named[g]}});
      received_view.seen = received_view.seen | (seen[g] & {LANES{received_named[g]}});
      received_view.taken = received_view.taken | (taken[g] & {LANES{received_named[g]}});
    end
  end

  assign received_action = action_on(received_here);
  assign received_after = after_arrival(received_view, received_action.pop, received_action.first_top,
                                        received_action.first_below);
  assign forward = main_valid & (received.warp == main.warp);
  assign snapshot_d = forward ? decided_view : received_after;

  always_ff @(posedge main_clk) begin
    snapshot <= snapshot_d;
  end

  // named warp after an arrival
  view_t cur;
  action_t named_action;
  logic [LANES-1:0] cur_active;
  logic [LANES-1:0] cur_seen;
  logic [LANES-1:0] cur_taken;
  row_t cur_top;
  logic [DEPTH_BITS-1:0] cur_depth;

  assign named_action = action_on(named_here);
  assign cur = after_arrival(snapshot, named_action.pop, named_action.first_top, named_action.first_below);
  assign cur_active = cur.active;
  assign cur_seen = cur.seen;
  assign cur_taken = cur.taken;
  assign cur_top = cur.top;
  assign cur_depth = cur.depth;

  // decision on the named warp
  logic decide;
  logic [LANES-1:0] reported;
  logic [LANES-1:0] seen_next;
  logic [LANES-1:0] seen_d;
  logic [LANES-1:0] taken_next;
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

  assign decide = main_valid;
  assign reported = main.report & cur_active;
  assign seen_next = cur_seen | reported;
  assign covered = &(seen_next | ~cur_active);
  assign taken_next = cur_taken | (reported & main.taken);
  assign seen_d = covered ? '0 : seen_next;
  assign taken_d = covered ? '0 : taken_next;
  assign taken_set = cur_active & taken_next;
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

  assign decided_view.active = outcome_active;
  assign decided_view.top = outcome_top;
  assign decided_view.below = push ? cur_top : cur.below;
  assign decided_view.depth = outcome_depth;
  assign decided_view.seen = seen_d;
  assign decided_view.taken = taken_d;

  // status events are not registered here, so the status register takes them
  // two edges after the transfer
  assign overflow_event = wants_push & full;
  assign report_event = decide & |(main.report & ~cur_active);

  // rows of the warp in each dispatch register, for its arrival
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

    // top row: an outcome writes what it leaves, a pop alone moves the row below up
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
      below_q <= push_here ? cur_top : return_row;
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
        taken_q <= '0;
      end else begin
        seen_q <= seen_d;
        taken_q <= taken_d;
      end
    end

    // depth and refill; a push after a pop in one cycle leaves the row below current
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

    // refilling
    assign busy_next[g] = push_here ? 1'b0 : pop_here ? refill_wanted : pending_q & ~refill_here;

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
        assert (!(pop_here && pending_q));
        assert (!(pop_here && first_top_here));
      end
    end
  end

  // probes: the view after this edge, with a push of this edge already in. The op at the input is
  // compared with every warp at once, straight from the port, and the warp field picks a result at
  // the end; the op waiting in the dispatch register takes its own warp's rows through a one-hot
  // select, off the port's path. No op transfers while one waits, so each result has one user.
  for (genvar s = 0; s < SLICES; s++) begin : g_probe
    logic [PC_BITS-1:0] pc;
    logic [WARP_BITS-1:0] warp;
    logic [PC_BITS-1:0] held_pc;
    logic [WARPS-1:0] held_named;
    logic [WARPS-1:0] incoming_named;
    logic [WARPS-1:0] selected;
    logic [WARPS-1:0] warp_hit_top;
    logic [WARPS-1:0] warp_path_top;
    logic [WARPS-1:0] warp_hit_below;
    logic [WARPS-1:0] warp_path_below;
    logic [WARPS-1:0] warp_pops;
    logic [WARPS-1:0] warp_waits;
    logic [WARPS-1:0] warp_pushed;
    logic [WARPS-1:0][LANES-1:0] top_view;
    logic [WARPS-1:0][LANES-1:0] active_view;
    logic [LANES-1:0] top_choice;
    logic [LANES-1:0] active_choice;
    logic push_match;
    logic incoming_pushed;
    logic incoming_hit_top;
    logic incoming_path_top;
    logic incoming_hit_below;
    logic incoming_path_below;
    row_t held_top;
    row_t held_below;
    logic [DEPTH_BITS-1:0] held_depth;
    logic held_pending;
    logic held_pushed;
    logic held_push_match;
    logic held_row_hit_top;
    logic held_row_hit_below;
    logic held_hit_top;
    logic held_path_top;
    logic held_hit_below;
    logic held_path_below;

    assign pc = probe_pc[s*PC_BITS +: PC_BITS];
    assign warp = probe_warp[s*WARP_BITS +: WARP_BITS];
    assign held_pc = probe_held_pc[s*PC_BITS +: PC_BITS];
    assign held_named = step_named[s*WARPS +: WARPS];
    assign incoming_named = WARPS'(1) << warp;
    assign push_match = pc == main.rpc;

    // incoming op, every warp
    for (genvar w = 0; w < WARPS; w++) begin : g_compare
      localparam int GLOBAL = s * WARPS + w;

      assign warp_hit_top[w] = (depth[GLOBAL] != '0) & (pc == top[GLOBAL].rpc);
      assign warp_path_top[w] = top[GLOBAL].path;
      assign warp_hit_below[w] = (depth[GLOBAL] > DEPTH_BITS'(1)) & (pc == below[GLOBAL].rpc);
      assign warp_path_below[w] = below[GLOBAL].path;
      assign warp_pops[w] = warp_hit_top[w] & warp_path_top[w];
      assign warp_waits[w] = warp_pops[w] & warp_hit_below[w] & warp_path_below[w];
      assign warp_pushed[w] = push & named[GLOBAL];

      // an op of each warp with this pc, for the warp's own ready; a transfer waits when the op pops
      // and then finds the row below also at its pc on its second path
      assign probe_arrives[GLOBAL] = warp_pushed[w] ? push_match : warp_hit_top[w];
      assign probe_waits[GLOBAL] = warp_pushed[w] ? push_match & arrived & warp_pops[w] : warp_waits[w];
    end

    assign incoming_pushed = warp_pushed[warp];
    assign incoming_hit_top = incoming_pushed ? push_match : warp_hit_top[warp];
    assign incoming_path_top = incoming_pushed ? arrived : warp_path_top[warp];
    assign incoming_hit_below = incoming_pushed ? warp_hit_top[warp] : warp_hit_below[warp];
    assign incoming_path_below = incoming_pushed ? warp_path_top[warp] : warp_path_below[warp];

    // waiting op, its own warp
    always_comb begin
      held_top = '0;
      held_below = '0;
      held_depth = '0;
      held_pending = 1'b0;
      for (int w = 0; w < WARPS; w++) begin
        held_top = held_top | (top[s*WARPS + w] & {$bits(row_t){held_named[w]}});
        held_below = held_below | (below[s*WARPS + w] & {$bits(row_t){held_named[w]}});
        held_depth = held_depth | (depth[s*WARPS + w] & {DEPTH_BITS{held_named[w]}});
        held_pending = held_pending | (pending[s*WARPS + w] & held_named[w]);
      end
    end

    assign held_pushed = push & |(held_named & named[s*WARPS +: WARPS]);
    assign held_push_match = held_pc == main.rpc;
    assign held_row_hit_top = (held_depth != '0) & (held_pc == held_top.rpc);
    assign held_row_hit_below = (held_depth > DEPTH_BITS'(1)) & (held_pc == held_below.rpc);
    assign held_hit_top = held_pushed ? held_push_match : held_row_hit_top;
    assign held_path_top = held_pushed ? arrived : held_top.path;
    assign held_hit_below = held_pushed ? held_row_hit_top : held_row_hit_below;
    assign held_path_below = held_pushed ? held_top.path : held_below.path;

    assign probe_hit_top[s] = probe_held[s] ? held_hit_top : incoming_hit_top;
    assign probe_path_top[s] = probe_held[s] ? held_path_top : incoming_path_top;
    assign probe_hit_below[s] = probe_held[s] ? held_hit_below : incoming_hit_below;
    assign probe_path_below[s] = probe_held[s] ? held_path_below : incoming_path_below;
    assign probe_stable[s] = ~held_pending & ~held_pushed;

    // masks of the probed warp. A pop issues with the popped row, which a push of this edge may
    // have written, and a decision of this edge reaches the mask, as its outcome transferred two
    // edges before; both are taken per warp, so the port's warp field only selects at the end.
    assign selected = probe_held[s] ? held_named : incoming_named;

    for (genvar w = 0; w < WARPS; w++) begin : g_mask
      localparam int GLOBAL = s * WARPS + w;

      assign top_view[w] = warp_pushed[w] ? push_row.mask : top[GLOBAL].mask;
      assign active_view[w] = (decide & named[GLOBAL]) ? outcome_active : active[GLOBAL];
    end

    always_comb begin
      active_choice = '0;
      top_choice = '0;
      for (int w = 0; w < WARPS; w++) begin
        active_choice = active_choice | (active_view[w] & {LANES{selected[w]}});
        top_choice = top_choice | (top_view[w] & {LANES{selected[w]}});
      end
    end

    assign probe_top_mask[s*LANES +: LANES] = top_choice;
    assign probe_active_mask[s*LANES +: LANES] = active_choice;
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
