module vrf_dispatch
  import vrf_pkg::*;
#(
  localparam int GLOBAL_WARPS = SLICES * WARPS,
  localparam int CREDIT_BITS = $clog2(WINDOW_DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // decoded ops
  input  logic [SLICES-1:0] op_valid,
  input  logic [SLICES*OP_BITS-1:0] op_data,
  output logic [GLOBAL_WARPS-1:0] op_ready,

  // arrival probe and mask from the stack
  output logic [SLICES*PC_BITS-1:0] probe_pc,
  output logic [SLICES*WARP_BITS-1:0] probe_warp,
  output logic [SLICES-1:0] probe_held,
  output logic [SLICES*PC_BITS-1:0] probe_held_pc,
  input  logic [SLICES-1:0] probe_hit,
  input  logic [SLICES-1:0] probe_pop,
  input  logic [SLICES-1:0] probe_first_below,
  input  logic [SLICES-1:0] probe_waits,
  input  logic [SLICES-1:0] probe_issue,
  input  logic [GLOBAL_WARPS-1:0] probe_arrived,
  input  logic [SLICES-1:0] probe_stable,
  input  logic [SLICES*LANES-1:0] probe_top_mask,
  input  logic [SLICES*LANES-1:0] probe_active_mask,

  // stack actions of the dispatch registers
  output logic [SLICES-1:0] step_transfer,
  output logic [SLICES-1:0] step_resumed,
  output logic [GLOBAL_WARPS-1:0] step_named,
  output logic [SLICES-1:0] step_pop,
  output logic [SLICES-1:0] step_first_top,
  output logic [SLICES-1:0] step_first_below,

  input  logic [GLOBAL_WARPS-1:0] busy_next,

  // slice op ports
  output logic [SLICES-1:0] slice_op_valid,
  output logic [SLICES*OP_BITS-1:0] slice_op_data,
  output logic [SLICES*LANES-1:0] slice_op_mask,
  input  logic [GLOBAL_WARPS-1:0] slice_op_done
);

  logic [GLOBAL_WARPS-1:0] ready_q;

  assign op_ready = ready_q & {GLOBAL_WARPS{port_rst_n}};

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [OP_BITS-1:0] incoming;
    logic [WARP_BITS-1:0] incoming_warp;
    logic [WARPS-1:0] incoming_named;
    logic [WARPS-1:0] take;
    logic transfer;
    logic act_next;

    logic op_open;
    logic op_clk;
    logic [OP_BITS-1:0] held_op;
    logic [PC_BITS-1:0] held_pc;
    logic [WARPS-1:0] held_named;
    logic waiting;
    logic act;
    logic resumed;

    logic pop;
    logic first_top;
    logic first_below;
    logic keep_waiting;
    logic issue;
    logic discard;
    logic wait_next;

    assign incoming = op_data[s*OP_BITS +: OP_BITS];
    assign incoming_warp = incoming[OP_WARP_LSB +: WARP_BITS];
    assign incoming_named = WARPS'(1) << incoming_warp;

    // one-hot by warp, so that the ready bits need no select by the port's warp field
    assign take = {WARPS{op_valid[s]}} & incoming_named & op_ready[s*WARPS +: WARPS];
    assign transfer = |take;

    // the input's probe comes straight from the port; the waiting op has a probe of its own
    assign probe_pc[s*PC_BITS +: PC_BITS] = incoming[OP_PC_LSB +: PC_BITS];
    assign probe_warp[s*WARP_BITS +: WARP_BITS] = incoming_warp;
    assign probe_held[s] = waiting;
    assign probe_held_pc[s*PC_BITS +: PC_BITS] = held_pc;

    // dispatch register (E0). The gate opens on the port's valid while no op waits or starts to wait, as the
    // transfer, which waits for the ready bits, comes too late for a clock gate's enable. Every transfer falls in
    // such a cycle. The register is read in the cycle after a transfer, and held while its op waits; an op that
    // is not taken is loaded only where nothing reads it before the next load
    assign op_open = op_valid[s] & ~waiting & ~keep_waiting;

    vrf_clock_gate u_op_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (op_open),
      .scan_en (scan_en),
      .gclk    (op_clk)
    );

    // the warp is also kept one-hot, for the selects behind the register, and the pc
    // has a copy of its own for the stack, so that held_op drives the slice alone
    always_ff @(posedge op_clk) begin
      held_op <= incoming;
      held_pc <= incoming[OP_PC_LSB +: PC_BITS];
      held_named <= incoming_named;
    end

    // the held op acts the cycle after its transfer, a waiting op the cycle after a stable probe
    assign act_next = transfer | (waiting & ~act & probe_stable[s]);

    // resumed marks the act of a waiting op, whose outcome the stack registers apart
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        act <= 1'b0;
        resumed <= 1'b0;
      end else begin
        waiting <= wait_next;
        act <= act_next;
        resumed <= waiting & ~act & probe_stable[s];
      end
    end

    // action of the held op; the stack's outcome is 0 in a cycle without act
    assign pop = probe_pop[s];
    assign first_top = probe_hit[s] & ~probe_pop[s];
    assign first_below = probe_first_below[s];
    assign keep_waiting = probe_waits[s];
    assign issue = probe_issue[s];
    assign discard = first_top | first_below;
    assign wait_next = keep_waiting | (waiting & ~act);

    assign step_transfer[s] = transfer;
    assign step_resumed[s] = resumed;
    assign step_named[s*WARPS +: WARPS] = held_named;
    assign step_pop[s] = pop;
    assign step_first_top[s] = first_top;
    assign step_first_below[s] = first_below;

    // send to the slice (E1)
    // op_valid and op_mask follow the decision, so they reach the slice later than op_data;
    // an issued op that hit the top has popped it, so the hit alone picks the mask
    assign slice_op_valid[s] = issue;
    assign slice_op_data[s*OP_BITS +: OP_BITS] = held_op;
    assign slice_op_mask[s*LANES +: LANES] = probe_hit[s] ? probe_top_mask[s*LANES +: LANES]
                                                          : probe_active_mask[s*LANES +: LANES];

    // credits and ready
    for (genvar w = 0; w < WARPS; w++) begin : g_warp
      localparam int GLOBAL = s * WARPS + w;
      logic [CREDIT_BITS-1:0] credit;
      logic [CREDIT_BITS-1:0] credit_kept;
      logic [CREDIT_BITS-1:0] credit_next;
      logic taken;
      logic give_done;
      logic give_discard;
      logic empty_next;
      logic ready;

      assign taken = take[w];
      assign give_done = slice_op_done[GLOBAL];
      assign give_discard = discard & held_named[w];
      // the transfer of this edge comes late, so it only selects between two sums
      assign credit_kept = credit + CREDIT_BITS'(give_done) + CREDIT_BITS'(give_discard);
      assign credit_next = taken ? credit_kept - CREDIT_BITS'(1) : credit_kept;

      // no free credit after this edge, without waiting for the sum
      assign empty_next = ~give_done & ~give_discard
                          & ((credit == '0) | ((credit == CREDIT_BITS'(1)) & taken));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit <= CREDIT_BITS'(WINDOW_DEPTH);
          ready <= 1'b1;
        end else begin
          credit <= credit_next;
          ready <= ~empty_next & ~busy_next[GLOBAL] & ~wait_next;
        end
      end

      // an arrival of the op taken at the last edge is known only behind the compare registers, so
      // it clears the bit here: for its own warp, and for the whole slice when the op must wait
      assign ready_q[GLOBAL] = ready & ~keep_waiting & ~probe_arrived[GLOBAL];

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (credit_next <= CREDIT_BITS'(WINDOW_DEPTH));
          assert (empty_next == (credit_next == '0));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(transfer && waiting));
        assert (!(issue || discard || keep_waiting) || act);
      end
    end
  end

endmodule
