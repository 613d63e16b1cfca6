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

  // arrival probe: the op at each dispatch input is compared at its transfer, and answered for in the
  // cycle after; the op waiting in each dispatch register is compared from registers
  input  logic [SLICES*PC_BITS-1:0] probe_pc,
  input  logic [SLICES*WARP_BITS-1:0] probe_warp,
  input  logic [SLICES-1:0] probe_valid,
  input  logic [SLICES-1:0] probe_held,
  input  logic [SLICES*PC_BITS-1:0] probe_held_pc,
  output logic [SLICES-1:0] probe_hit,
  output logic [SLICES-1:0] probe_pop,
  output logic [SLICES-1:0] probe_first_below,
  output logic [SLICES-1:0] probe_waits,
  output logic [SLICES-1:0] probe_issue,
  output logic [GLOBAL_WARPS-1:0] probe_arrived,
  output logic [SLICES-1:0] probe_stable,
  output logic [SLICES*LANES-1:0] probe_top_mask,
  output logic [SLICES*LANES-1:0] probe_active_mask,

  // actions of the dispatch registers
  input  logic [SLICES-1:0] step_transfer,
  input  logic [SLICES-1:0] step_resumed,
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
  localparam int PARK_DEPTH = 3;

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
  logic [GLOBAL_WARPS-1:0] refill_deep;
  logic [GLOBAL_WARPS-1:0] refill_bank;
  logic [GLOBAL_WARPS-1:0][PAIR_BITS-1:0] refill_pair;
  logic [GLOBAL_WARPS-1:0][LANES-1:0] seen;
  logic [GLOBAL_WARPS-1:0][LANES-1:0] taken;

  // refill returns and stack memory
  logic [GLOBAL_WARPS-1:0] return_named;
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
  logic [GLOBAL_WARPS-1:0] named;
  logic received_valid;
  logic main_valid;
  logic main_behind;
  logic accept;
  logic load;
  logic [GLOBAL_WARPS-1:0] load_named;
  logic received_clk;
  logic main_clk;

  // outcomes parked while an op of their warp still pops rows in its dispatch register
  outcome_t [PARK_DEPTH-1:0] park;
  logic [PARK_DEPTH-1:0] park_valid;
  logic [PARK_DEPTH-1:0][PARK_DEPTH-1:0] park_behind;
  logic [PARK_DEPTH-1:0][GLOBAL_WARPS-1:0] park_named;
  logic [GLOBAL_WARPS-1:0] parked;
  logic [GLOBAL_WARPS-1:0] waiting_warp;
  logic [PARK_DEPTH-1:0] park_gone;
  logic [PARK_DEPTH-1:0] park_free;
  logic [PARK_DEPTH-1:0] park_choice;
  logic [PARK_DEPTH-1:0] park_slot;
  logic [PARK_DEPTH-1:0] park_take;
  logic park_any;
  logic unpark;
  outcome_t unparked;
  logic hold;
  logic decide;
  logic push;

  assign arriving.warp = br_warp;
  assign arriving.report = br_report;
  assign arriving.taken = br_taken;
  assign arriving.rpc = br_rpc[BYTE_PC_BITS-1:2];
  assign arriving.taken_at_rpc = br_taken_pc[BYTE_PC_BITS-1:2] == br_rpc[BYTE_PC_BITS-1:2];
  assign arriving.fall_at_rpc = br_fall_pc[BYTE_PC_BITS-1:2] == br_rpc[BYTE_PC_BITS-1:2];
  assign arriving_named = GLOBAL_WARPS'(1) << br_warp;

  logic [5:0] unused_pc_bits;
  assign unused_pc_bits = {br_rpc[1:0], br_taken_pc[1:0], br_fall_pc[1:0]};

  // The port waits while an outcome is parked. This bounds the park at that outcome and the two behind it
  // in the pipeline, and lets the park empty ahead of later outcomes.
  assign br_ready = port_rst_n & ~park_any;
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
  end

  // A parked outcome goes back once no op of its warp waits and no older outcome of that warp is parked.
  // It is chosen a cycle ahead, so that only registers select the loaded warp, and a new outcome goes first,
  // as it is due at its own t + 2.
  always_comb begin
    parked = '0;
    unparked = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      park_named[i] = (GLOBAL_WARPS'(1) << park[i].warp) & {GLOBAL_WARPS{park_valid[i]}};
      parked = parked | park_named[i];
      unparked = unparked | (park[i] & {$bits(outcome_t){park_take[i]}});
    end
    for (int g = 0; g < GLOBAL_WARPS; g++) begin
      waiting_warp[g] = probe_held[g / WARPS] & step_named[g];
    end
    park_gone = park_take & {PARK_DEPTH{unpark}};
    for (int i = 0; i < PARK_DEPTH; i++) begin
      park_free[i] = park_valid[i] & ~park_gone[i] & ~|(park_named[i] & waiting_warp)
                     & ~|(park_behind[i] & ~park_gone);
    end
    park_choice = park_free & ~(park_free - PARK_DEPTH'(1));
    park_slot = ~park_valid & ~(~park_valid - PARK_DEPTH'(1));
  end

  assign unpark = ~received_valid & |park_take;
  assign load = received_valid | unpark;

  vrf_clock_gate u_main_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main <= received_valid ? received : unparked;
    named <= load_named;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
      main_valid <= 1'b0;
      main_behind <= 1'b0;
    end else begin
      received_valid <= accept;
      main_valid <= load;
      // a new outcome of a parked warp, or of the warp parked at this edge, parks behind it
      main_behind <= received_valid & |(load_named & (parked | (named & {GLOBAL_WARPS{hold}})));
    end
  end

  // an outcome that parks takes the lowest free slot, behind the older ones of its warp
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_park
    logic slot_clk;
    outcome_t entry;
    logic [PARK_DEPTH-1:0] behind;

    vrf_clock_gate u_slot_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (hold & park_slot[i]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= main;
    end

    always_ff @(posedge clk) begin
      if (hold & park_slot[i]) begin
        for (int j = 0; j < PARK_DEPTH; j++) begin
          behind[j] <= park_valid[j] & ~park_gone[j] & |(park_named[j] & named);
        end
      end else begin
        behind <= behind & ~park_gone;
      end
    end

    assign park[i] = entry;
    assign park_behind[i] = behind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_take <= '0;
      park_any <= 1'b0;
    end else begin
      park_valid <= (park_valid & ~park_gone) | (park_slot & {PARK_DEPTH{hold}});
      park_take <= park_choice;
      park_any <= |((park_valid & ~park_gone) | (park_slot & {PARK_DEPTH{hold}}));
    end
  end

  // the warp of the outcome that main loads at the next edge, kept in a register for the selects by warp
  logic [GLOBAL_WARPS-1:0] choice_named;

  always_comb begin
    choice_named = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      choice_named = choice_named | (park_named[i] & {GLOBAL_WARPS{park_choice[i]}});
    end
  end

  always_ff @(posedge clk) begin
    load_named <= accept ? arriving_named : choice_named;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hold && !(|park_slot)));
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

  // read only in the cycle after an outcome transfers, so it follows br_warp whatever br_valid is;
  // br_warp comes late, so its warp is compared rather than decoded
  function automatic logic [SLICES-1:0] held_at(input logic [GLOBAL_WARP_BITS-1:0] warp);
    logic [SLICES-1:0] here;
    logic [WARP_BITS-1:0] local_warp;
    logic [WARPS-1:0] slice_named;
    local_warp = warp[WARP_BITS-1:0];
    for (int s = 0; s < SLICES; s++) begin
      slice_named = step_named[s*WARPS +: WARPS];
      here[s] = (warp[GLOBAL_WARP_BITS-1:WARP_BITS] == (GLOBAL_WARP_BITS-WARP_BITS)'(s))
                & (step_transfer[s] ? probe_warp[s*WARP_BITS +: WARP_BITS] == local_warp
                                    : slice_named[local_warp]);
    end
    return here;
  endfunction

  logic [SLICES-1:0] received_here;
  logic [SLICES-1:0] named_here;

  always_ff @(posedge clk) begin
    received_here <= held_at(br_warp);
    named_here <= held_in(load_named);
  end

  // snapshot of the loaded warp as it stands after this edge, so that the
  // decision starts at registers
  view_t load_view;
  view_t load_after;
  view_t decided_view;
  view_t snapshot_d;
  view_t snapshot;
  action_t load_action;
  logic [GLOBAL_WARPS-1:0] refill_due;
  logic landing;
  logic forward;

  always_comb begin
    load_view = '0;
    for (int g = 0; g < GLOBAL_WARPS; g++) begin
      load_view.active = load_view.active | (active[g] & {LANES{load_named[g]}});
      load_view.top = load_view.top | (top[g] & {$bits(row_t){load_named[g]}});
      load_view.below = load_view.below | (below[g] & {$bits(row_t){load_named[g]}});
      load_view.depth = load_view.depth | (depth[g] & {DEPTH_BITS{load_named[g]}});
      load_view.seen = load_view.seen | (seen[g] & {LANES{load_named[g]}});
      load_view.taken = load_view.taken | (taken[g] & {LANES{load_named[g]}});
    end
  end

  // No op of a parked warp acts as its outcome goes back, because its ready bit is 0. A refill that lands
  // at this edge is copied in, because the decision can follow a pop whose refill was still to come (a
  // parked outcome, or a second outcome of the warp forwarded from the first), unless a push of this edge
  // has made it stale. A snapshot forwarded from a decision that parks is not used, as its outcome parks too.
  assign load_action = action_on(received_here & {SLICES{received_valid}});
  assign load_after = after_arrival(load_view, load_action.pop, load_action.first_top, load_action.first_below);
  assign forward = main_valid & |(load_named & named);
  assign landing = |(refill_due & load_named);

  always_comb begin
    if (forward) begin
      snapshot_d = decided_view;
      if (landing & ~push) begin
        snapshot_d.below = return_row;
      end
    end else begin
      snapshot_d = load_after;
      if (landing) begin
        snapshot_d.below = return_row;
      end
    end
  end

  always_ff @(posedge main_clk) begin
    snapshot <= snapshot_d;
  end

  // decision on the named warp, worked out with and without a first arrival in this cycle, so that the
  // act of the dispatch registers only selects the result; a pop parks the outcome
  typedef struct packed {
    view_t next;
    logic push;
    logic overflow;
    logic report;
  } decision_t;

  logic arrived;
  logic [SLICES-1:0] popping;

  // An op that pops a further row waits in its dispatch register for the refill, so an outcome of its warp
  // parks until that op has acted. It parks at any pop of its warp, as only the pop is known early enough,
  // and behind a parked outcome of its warp.
  assign popping = step_pop | (probe_held & ~step_resumed);
  assign hold = main_valid & (|(named_here & popping) | main_behind);
  assign decide = main_valid & ~hold;
  assign arrived = main.taken_at_rpc ^ main.fall_at_rpc;

  function automatic decision_t decision_on(input view_t view);
    decision_t result;
    logic [LANES-1:0] reported;
    logic [LANES-1:0] seen_next;
    logic [LANES-1:0] taken_next;
    logic covered;
    logic [LANES-1:0] taken_set;
    logic [LANES-1:0] other_set;
    logic [LANES-1:0] running;
    logic split;
    logic same_row;
    logic full;
    logic diverge;
    logic rejoin;
    logic wants_push;

    reported = main.report & view.active;
    seen_next = view.seen | reported;
    covered = &(seen_next | ~view.active);
    taken_next = view.taken | (reported & main.taken);
    taken_set = view.active & taken_next;
    other_set = view.active & ~taken_set;
    split = (|taken_set) & (|other_set);
    running = main.fall_at_rpc ? taken_set : other_set;
    same_row = (view.depth != '0) & view.top.path & (view.top.rpc == main.rpc);
    full = view.depth == DEPTH_BITS'(STACK_ROWS);

    diverge = main_valid & covered & split & ~(main.taken_at_rpc & main.fall_at_rpc);
    rejoin = diverge & arrived & same_row;
    wants_push = diverge & ~rejoin;

    result.next = view;
    result.push = wants_push & ~full;
    if (rejoin | result.push) begin
      result.next.active = arrived ? running : taken_set;
    end
    if (result.push) begin
      result.next.top.rpc = main.rpc;
      result.next.top.path = arrived;
      result.next.top.mask = view.active;
      result.next.below = view.top;
      result.next.depth = view.depth + DEPTH_BITS'(1);
    end
    result.next.seen = covered ? '0 : seen_next;
    result.next.taken = covered ? '0 : taken_next;
    result.overflow = wants_push & full;
    result.report = main_valid & |(main.report & ~view.active);
    return result;
  endfunction

  action_t named_action;
  decision_t decision_still;
  decision_t decision_first_top;
  decision_t decision;

  view_t view_first_top;
  view_t arrival_view;

  assign named_action = action_on(named_here);
  assign view_first_top = after_arrival(snapshot, 1'b0, 1'b1, 1'b0);
  assign arrival_view = after_arrival(snapshot, named_action.pop, named_action.first_top, named_action.first_below);
  assign decision_still = decision_on(snapshot);
  assign decision_first_top = decision_on(view_first_top);
  assign decision = named_action.first_top ? decision_first_top : decision_still;

  // state of the named warp after the decision, on one bus for all warps,
  // so that the warps' enables need not wait for the decision
  logic [LANES-1:0] outcome_active;
  row_t outcome_top;
  logic [DEPTH_BITS-1:0] outcome_depth;
  logic [LANES-1:0] seen_d;
  logic [LANES-1:0] taken_d;
  logic decided_push;

  // A parked outcome leaves the warp as the arrival of its cycle does. The hold comes late, so it selects
  // the result and a few enables, away from the decision's own selects.
  assign decided_view = hold ? arrival_view : decision.next;
  assign decided_push = decision.push;
  assign push = decided_push & ~hold;
  assign outcome_active = decided_view.active;
  assign outcome_top = decided_view.top;
  assign outcome_depth = decided_view.depth;
  assign seen_d = decision.next.seen;
  assign taken_d = decision.next.taken;

  // status events are not registered here, so the status register takes them at the decision,
  // two edges after the transfer unless the outcome parked
  assign overflow_event = decision.overflow & ~hold;
  assign report_event = decision.report & ~hold;

  // the decision as the probes see it, without an arrival, which keeps act off their paths. An op that
  // transfers at the edge of a decision on its warp follows no arrival of that warp, as its ready bit was 0,
  // and a decision on the warp of a waiting op is parked until that op has acted.
  logic probe_push;
  logic [LANES-1:0] decided_active_q;

  assign probe_push = decision_still.push;

  always_ff @(posedge clk) begin
    decided_active_q <= decision_still.next.active;
  end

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
    logic collect_here;
    logic returning;
    logic refill_here;
    logic refill_wanted;
    logic [DEPTH_BITS-1:0] pending_level;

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
    // a parked outcome writes the warp back as its arrival leaves it, and the collected outcomes wait at their gate
    assign outcome_here = main_valid & named[g];
    assign collect_here = decide & named[g];

    assign returning = return_named[g];
    assign refill_here = pending_q & returning & ~push_here;
    assign refill_wanted = depth_q > DEPTH_BITS'(2);

    // a pop may read in its own cycle (below); later the pending flag asks
    assign pending_level = depth_q - DEPTH_BITS'(2);
    assign refill_want[g] = pending_q & ~returning;
    assign refill_bank[g] = pending_level[0];
    assign refill_pair[g] = pair_of(pending_level);
    assign refill_deep[g] = refill_wanted;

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
      below_q <= push_here ? decided_view.below : return_row;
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
      .enable  (collect_here),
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

    // refilling, or an outcome parked or parking at a pop
    assign busy_next[g] = parked[g]
                          | (push_here ? 1'b0 : pop_here ? refill_wanted | outcome_here : pending_q & ~refill_here);
    assign refill_due[g] = pending_q & returning;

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

  // probes. The op at each input is compared with every warp's rows straight from the port, and the
  // results are registered. What else the outcome needs is known earlier in the cycle, and is
  // registered beside them as one-hot selects by warp: the op taken, whether a push of that edge
  // put a row over its warp's top, and the top's path bit. The outcome then takes the compare
  // registers at its first gates. The waiting op's outcome is registered whole, as its warp's rows
  // stay as they are at the edge where it acts.
  for (genvar s = 0; s < SLICES; s++) begin : g_probe
    logic [PC_BITS-1:0] pc;
    logic [WARP_BITS-1:0] warp;
    logic [PC_BITS-1:0] held_pc;
    logic [WARPS-1:0] held_named;
    logic [WARPS-1:0] incoming_named;
    logic [WARPS-1:0] selected;
    logic [WARPS-1:0] taking;
    logic [WARPS-1:0] pushed;
    logic [WARPS-1:0] closed;
    logic [WARPS-1:0] warp_hit_top;
    logic [WARPS-1:0] warp_hit_below;
    logic [WARPS-1:0][LANES-1:0] top_view;
    logic [WARPS-1:0][LANES-1:0] active_view;
    logic [LANES-1:0] top_held;
    logic [LANES-1:0] active_held;
    logic [LANES-1:0] top_choice;
    logic [LANES-1:0] active_choice;
    row_t held_top;
    row_t held_below;
    logic [DEPTH_BITS-1:0] held_depth;
    logic held_pending;
    logic held_hit;
    logic held_hit_next;
    logic mask_clk;

    // registered at the edge
    logic [WARPS-1:0] top_hit_q;
    logic [WARPS-1:0] below_hit_q;
    logic [WARPS-1:0] push_hit_q;
    logic [WARPS-1:0] plain_q;
    logic [WARPS-1:0] plain_closed_q;
    logic [WARPS-1:0] pushed_q;
    logic [WARPS-1:0] top_issue_q;
    logic pushed_any_q;
    logic pushed_closed_q;
    logic decided_any_q;
    logic held_hit_q;
    logic held_pops_q;
    logic held_first_next_q;
    logic held_waits_q;
    logic held_issue_q;
    logic [LANES-1:0] top_mask_q;
    logic [LANES-1:0] active_mask_q;

    // outcome of the op taken at the last edge
    logic [WARPS-1:0] hit;
    logic [WARPS-1:0] hit_next;
    logic [WARPS-1:0] path;
    logic [WARPS-1:0] path_next;
    logic [WARPS-1:0] first_next;
    logic [WARPS-1:0] waits;

    assign pc = probe_pc[s*PC_BITS +: PC_BITS];
    assign warp = probe_warp[s*WARP_BITS +: WARP_BITS];
    assign held_pc = probe_held_pc[s*PC_BITS +: PC_BITS];
    assign held_named = step_named[s*WARPS +: WARPS];
    assign incoming_named = WARPS'(1) << warp;
    assign selected = probe_held[s] ? held_named : incoming_named;

    // incoming op, every warp
    for (genvar w = 0; w < WARPS; w++) begin : g_compare
      localparam int GLOBAL = s * WARPS + w;

      assign warp_hit_top[w] = (depth[GLOBAL] != '0) & (pc == top[GLOBAL].rpc);
      assign warp_hit_below[w] = (depth[GLOBAL] > DEPTH_BITS'(1)) & (pc == below[GLOBAL].rpc);
      assign taking[w] = step_transfer[s] & incoming_named[w];
      assign pushed[w] = probe_push & named[GLOBAL];
      assign closed[w] = (depth[GLOBAL] != '0) & top[GLOBAL].path;
    end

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

    assign probe_stable[s] = ~held_pending;

    assign held_hit = (held_depth != '0) & (held_pc == held_top.rpc);
    assign held_hit_next = (held_depth > DEPTH_BITS'(1)) & (held_pc == held_below.rpc);

    always_ff @(posedge clk) begin
      top_hit_q <= warp_hit_top;
      below_hit_q <= warp_hit_below;
      // one copy a warp, beside that warp's own compare results
      push_hit_q <= {WARPS{pc == main.rpc}};
      plain_q <= taking & ~pushed;
      plain_closed_q <= taking & ~pushed & closed;
      pushed_q <= taking & pushed;
      // a miss on the warp's old top lets the op issue, as its top or below a pushed row with path 1
      top_issue_q <= taking & (~pushed | {WARPS{arrived}});
      pushed_any_q <= |(taking & pushed);
      pushed_closed_q <= arrived & |(taking & pushed);
      decided_any_q <= decide & |(selected & named[s*WARPS +: WARPS]);
      held_hit_q <= held_hit;
      held_pops_q <= held_hit & held_top.path;
      held_first_next_q <= held_hit & held_top.path & held_hit_next & ~held_below.path;
      held_waits_q <= held_hit & held_top.path & held_hit_next & held_below.path;
      held_issue_q <= ~held_hit | (held_top.path & ~held_hit_next);
    end

    // masks of the probed warp before the edge; a push or decision of the edge is put in after it.
    // The port's warp field indexes the masks directly, as it comes late.
    always_comb begin
      active_held = '0;
      top_held = '0;
      for (int w = 0; w < WARPS; w++) begin
        active_held = active_held | (active[s*WARPS + w] & {LANES{held_named[w]}});
        top_held = top_held | (top[s*WARPS + w].mask & {LANES{held_named[w]}});
        active_view[w] = active[s*WARPS + w];
        top_view[w] = top[s*WARPS + w].mask;
      end
    end

    assign active_choice = probe_held[s] ? active_held : active_view[warp];
    assign top_choice = probe_held[s] ? top_held : top_view[warp];

    // the gate opens on the input's valid or a waiting op, ahead of the transfer, which comes too late for a
    // clock gate's enable. The masks are read only in the cycle after a transfer or a waiting op, when the slice
    // takes them with op_valid, and at the edge before each such cycle they load as they did on the transfer
    // alone; an input that is not taken loads masks that nothing reads before the next load
    vrf_clock_gate u_mask_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (probe_valid[s] | probe_held[s]),
      .scan_en (scan_en),
      .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      top_mask_q <= top_choice;
      active_mask_q <= active_choice;
    end

    // a push put its row on top and the old top below. The decision takes sums of products of the
    // registers, in which each compare register meets a select at the first gate.
    for (genvar w = 0; w < WARPS; w++) begin : g_outcome
      localparam int GLOBAL = s * WARPS + w;

      assign hit[w] = (plain_q[w] & top_hit_q[w]) | (pushed_q[w] & push_hit_q[w]);
      assign hit_next[w] = pushed_q[w] ? top_hit_q[w] : below_hit_q[w];
      assign path[w] = top[GLOBAL].path;
      assign path_next[w] = below[GLOBAL].path;
      assign first_next[w] = hit[w] & path[w] & hit_next[w] & ~path_next[w];
      assign waits[w] = hit[w] & path[w] & hit_next[w] & path_next[w];
      assign probe_arrived[GLOBAL] = hit[w];
    end

    assign probe_hit[s] = |(plain_q & top_hit_q) | (pushed_any_q & push_hit_q[0]) | (step_resumed[s] & held_hit_q);
    assign probe_pop[s] = |(plain_closed_q & top_hit_q) | (pushed_closed_q & push_hit_q[0])
                          | (step_resumed[s] & held_pops_q);
    assign probe_first_below[s] = |first_next | (step_resumed[s] & held_first_next_q);
    assign probe_waits[s] = |waits | (step_resumed[s] & held_waits_q);
    assign probe_issue[s] = |(top_issue_q & ~top_hit_q) | |(plain_closed_q & ~below_hit_q) | (pushed_any_q & ~push_hit_q[0])
                            | (step_resumed[s] & held_issue_q);
    // a pushed row holds the active mask from before the push, which is the one captured
    assign probe_top_mask[s*LANES +: LANES] = pushed_any_q ? active_mask_q : top_mask_q;
    assign probe_active_mask[s*LANES +: LANES] = decided_any_q ? decided_active_q : active_mask_q;

    // a transfer meets no arrival on its warp, as that warp's ready bit was 0, so the
    // probes' view of the decision holds for the warp that they read
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(step_transfer[s] && |(incoming_named & held_named) && (step_pop[s] || step_first_top[s])));
      end
    end
  end

  // a push writes the old top, which becomes the row below, to the stack memory,
  // so every row under the top has a current copy there
  logic write_next;
  logic write_clk;
  logic [DEPTH_BITS-1:0] write_level;

  assign write_next = push & (decided_view.depth > DEPTH_BITS'(1));
  assign write_level = decided_view.depth - DEPTH_BITS'(2);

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
    write_row <= decided_view.below;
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

  // background refill: one read a cycle, so a single return bus feeds the rows below. Waiting
  // refills go first, round robin over the warps, and a pop of this cycle reads at once only when
  // none waits, so that the act of the dispatch registers passes a four-way choice alone.
  function automatic logic [GLOBAL_WARPS-1:0] lowest(input logic [GLOBAL_WARPS-1:0] bits);
    logic [GLOBAL_WARPS-1:0] lower;
    lower = bits << 1;
    for (int step = 1; step < GLOBAL_WARPS; step = step * 2) begin
      lower = lower | (lower << step);
    end
    return bits & ~lower;
  endfunction

  logic [GLOBAL_WARPS-1:0] above;
  logic [GLOBAL_WARPS-1:0] want_above;
  logic [GLOBAL_WARPS-1:0] grant;
  logic waited;
  logic [GLOBAL_WARP_BITS-1:0] waited_pick;
  logic waited_bank;
  logic [SRAM_ADDR_BITS-1:0] waited_addr;
  logic [SLICES-1:0] early;
  logic [SLICES-1:0] early_first;
  logic early_before;
  logic [SLICES-1:0][GLOBAL_WARP_BITS-1:0] early_pick;
  logic [SLICES-1:0] early_bank;
  logic [SLICES-1:0][SRAM_ADDR_BITS-1:0] early_addr;
  logic [GLOBAL_WARP_BITS-1:0] pick;
  logic read_any;
  logic read_bank;
  logic [SRAM_ADDR_BITS-1:0] read_addr;
  logic [GLOBAL_WARPS-1:0] read_named;
  logic return_bank;
  logic [SRAM_BITS-1:0] return_data;
  logic unused_spare;

  // waiting refills; the warps after the last read are kept as a mask
  assign want_above = refill_want & above;
  assign grant = |want_above ? lowest(want_above) : lowest(refill_want);
  assign waited = |refill_want;

  always_comb begin
    waited_pick = '0;
    waited_bank = 1'b0;
    waited_addr = '0;
    for (int g = 0; g < GLOBAL_WARPS; g++) begin
      waited_pick = waited_pick | (GLOBAL_WARP_BITS'(g) & {GLOBAL_WARP_BITS{grant[g]}});
      waited_bank = waited_bank | (refill_bank[g] & grant[g]);
      waited_addr = waited_addr | ({GLOBAL_WARP_BITS'(g), refill_pair[g]} & {SRAM_ADDR_BITS{grant[g]}});
    end
  end

  // pops of this cycle, one a dispatch register
  for (genvar s = 0; s < SLICES; s++) begin : g_early
    logic deep;
    logic [DEPTH_BITS-1:0] level;
    logic [GLOBAL_WARP_BITS-1:0] warp;
    logic [DEPTH_BITS-1:0] early_level;

    always_comb begin
      deep = 1'b0;
      level = '0;
      warp = '0;
      for (int w = 0; w < WARPS; w++) begin
        deep = deep | (refill_deep[s*WARPS + w] & step_named[s*WARPS + w]);
        level = level | (depth[s*WARPS + w] & {DEPTH_BITS{step_named[s*WARPS + w]}});
        warp = warp | (GLOBAL_WARP_BITS'(s*WARPS + w) & {GLOBAL_WARP_BITS{step_named[s*WARPS + w]}});
      end
    end

    assign early_level = level - DEPTH_BITS'(3);
    assign early[s] = step_pop[s] & deep;
    assign early_pick[s] = warp;
    assign early_bank[s] = early_level[0];
    assign early_addr[s] = {warp, pair_of(early_level)};
  end

  always_comb begin
    early_before = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      early_first[s] = early[s] & ~early_before;
      early_before = early_before | early[s];
    end
  end

  always_comb begin
    pick = waited_pick;
    read_bank = waited_bank;
    read_addr = waited_addr;
    read_named = grant;
    if (!waited) begin
      pick = '0;
      read_bank = 1'b0;
      read_addr = '0;
      for (int s = 0; s < SLICES; s++) begin
        pick = pick | (early_pick[s] & {GLOBAL_WARP_BITS{early_first[s]}});
        read_bank = read_bank | (early_bank[s] & early_first[s]);
        read_addr = read_addr | (early_addr[s] & {SRAM_ADDR_BITS{early_first[s]}});
      end
      for (int g = 0; g < GLOBAL_WARPS; g++) begin
        read_named[g] = early_first[g / WARPS] & step_named[g];
      end
    end
  end

  assign read_any = waited | (|early);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
      return_named <= '0;
    end else begin
      if (read_any) begin
        above <= ~((GLOBAL_WARPS'(2) << pick) - GLOBAL_WARPS'(1));
      end
      return_named <= read_named;
    end
  end

  always_ff @(posedge clk) begin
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
