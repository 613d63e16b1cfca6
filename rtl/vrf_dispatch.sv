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

  // arrival probe of the stack
  output logic [SLICES*PC_BITS-1:0] probe_pc,
  output logic [SLICES*WARP_BITS-1:0] probe_warp,
  input  logic [SLICES-1:0] probe_hit_top,
  input  logic [SLICES-1:0] probe_path_top,
  input  logic [SLICES-1:0] probe_hit_below,
  input  logic [SLICES-1:0] probe_path_below,
  input  logic [SLICES-1:0] probe_stable,

  // stack actions of the dispatch registers
  output logic [GLOBAL_WARPS-1:0] step_named,
  output logic [SLICES-1:0] step_pop,
  output logic [SLICES-1:0] step_first_top,
  output logic [SLICES-1:0] step_first_below,

  input  logic [SLICES*LANES-1:0] step_active_mask,
  input  logic [SLICES*LANES-1:0] step_top_mask,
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
    logic transfer;
    logic arrives;
    logic will_wait;

    logic op_clk;
    logic [OP_BITS-1:0] held_op;
    logic [WARP_BITS-1:0] held_warp;
    logic [WARPS-1:0] held_named;
    logic held_valid;
    logic waiting;
    logic probe_valid;
    logic hit_top;
    logic path_top;
    logic hit_below;
    logic path_below;

    logic new_op;
    logic pop;
    logic first_top;
    logic first_below;
    logic keep_waiting;
    logic issue;
    logic discard;
    logic wait_next;
    logic block_next;

    assign incoming = op_data[s*OP_BITS +: OP_BITS];
    assign incoming_warp = incoming[OP_WARP_LSB +: WARP_BITS];
    assign transfer = op_valid[s] & op_ready[s*WARPS + int'(incoming_warp)];

    // the waiting op owns the probe; no op of its slice transfers meanwhile
    assign probe_pc[s*PC_BITS +: PC_BITS] = waiting ? held_op[OP_PC_LSB +: PC_BITS]
                                                    : incoming[OP_PC_LSB +: PC_BITS];
    assign probe_warp[s*WARP_BITS +: WARP_BITS] = waiting ? held_warp : incoming_warp;

    assign arrives = transfer & probe_hit_top[s];
    assign will_wait = arrives & probe_path_top[s] & probe_hit_below[s] & probe_path_below[s];

    // dispatch register (E0)
    vrf_clock_gate u_op_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (transfer),
      .scan_en (scan_en),
      .gclk    (op_clk)
    );

    // the warp is also kept one-hot, for the selects behind the register
    always_ff @(posedge op_clk) begin
      held_op <= incoming;
      held_named <= WARPS'(1) << incoming_warp;
    end

    assign held_warp = held_op[OP_WARP_LSB +: WARP_BITS];

    always_ff @(posedge clk) begin
      hit_top <= probe_hit_top[s];
      path_top <= probe_path_top[s];
      hit_below <= probe_hit_below[s];
      path_below <= probe_path_below[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        waiting <= 1'b0;
        probe_valid <= 1'b0;
      end else begin
        held_valid <= transfer | wait_next;
        waiting <= wait_next;
        probe_valid <= waiting & ~pop & probe_stable[s];
      end
    end

    // action of the held op; a waiting op acts once its probe has seen the
    // refilled row below
    assign new_op = held_valid & ~waiting;
    assign pop = (new_op & hit_top & path_top) | (waiting & probe_valid);
    assign first_top = new_op & hit_top & ~path_top;
    assign first_below = pop & hit_below & ~path_below;
    assign keep_waiting = pop & hit_below & path_below;
    assign issue = (new_op & ~hit_top) | (pop & ~hit_below);
    assign discard = first_top | first_below;
    assign wait_next = keep_waiting | (waiting & ~probe_valid);
    assign block_next = will_wait | wait_next;

    assign step_named[s*WARPS +: WARPS] = held_named;
    assign step_pop[s] = pop;
    assign step_first_top[s] = first_top;
    assign step_first_below[s] = first_below;

    // send to the slice (E1): only the mask select follows the register
    assign slice_op_valid[s] = issue;
    assign slice_op_data[s*OP_BITS +: OP_BITS] = held_op;
    assign slice_op_mask[s*LANES +: LANES] = pop ? step_top_mask[s*LANES +: LANES]
                                                 : step_active_mask[s*LANES +: LANES];

    // credits and ready
    for (genvar w = 0; w < WARPS; w++) begin : g_warp
      localparam int GLOBAL = s * WARPS + w;
      logic [CREDIT_BITS-1:0] credit;
      logic [CREDIT_BITS-1:0] credit_kept;
      logic [CREDIT_BITS-1:0] credit_next;
      logic take;
      logic give_done;
      logic give_discard;
      logic empty_next;
      logic ready;

      assign take = transfer & (incoming_warp == WARP_BITS'(w));
      assign give_done = slice_op_done[GLOBAL];
      assign give_discard = discard & held_named[w];
      // the transfer of this edge comes late, so it only selects between two sums
      assign credit_kept = credit + CREDIT_BITS'(give_done) + CREDIT_BITS'(give_discard);
      assign credit_next = take ? credit_kept - CREDIT_BITS'(1) : credit_kept;

      // no free credit after this edge, without waiting for the sum
      assign empty_next = ~give_done & ~give_discard
                          & ((credit == '0) | ((credit == CREDIT_BITS'(1)) & take));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit <= CREDIT_BITS'(WINDOW_DEPTH);
          ready <= 1'b1;
        end else begin
          credit <= credit_next;
          ready <= ~empty_next & ~busy_next[GLOBAL] & ~block_next
                   & ~(arrives & (incoming_warp == WARP_BITS'(w)));
        end
      end

      assign ready_q[GLOBAL] = ready;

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
      end
    end
  end

endmodule
