module vrf_regroup
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic go,
  input  logic op_valid,
  input  logic [OP_BITS-1:0] op_data,
  input  logic [LANES-1:0] op_mask,
  output logic [WARPS-1:0] op_done,
  output logic iss_valid,
  output logic [1:0] iss_cycle,
  output logic iss_last,
  output logic [COLUMNS-1:0] iss_col_valid,
  output logic [COLUMNS*WARP_BITS-1:0] iss_col_warp,
  output logic [COLUMNS*WARPS-1:0] iss_col_select,
  output logic [COLUMNS*2-1:0] iss_col_mask,
  output logic [WARPS-1:0] iss_done,
  output logic [PC_BITS-1:0] iss_pc,
  output logic [REG_BITS-1:0] iss_src_a,
  output logic [REG_BITS-1:0] iss_src_b,
  output logic [REG_BITS-1:0] iss_src_c,
  output logic [REG_BITS-1:0] iss_dst,
  output logic [1:0] iss_nsrc,
  output logic [CTRL_BITS-1:0] iss_ctrl
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int ENTRIES = WARPS * DEPTH;
  localparam int FIELD_BITS = OP_BITS - OP_PC_LSB;
  localparam int FIELD_SRC_A = OP_SRC_A_LSB - OP_PC_LSB;
  localparam int FIELD_SRC_B = OP_SRC_B_LSB - OP_PC_LSB;
  localparam int FIELD_SRC_C = OP_SRC_C_LSB - OP_PC_LSB;
  localparam int FIELD_DST = OP_DST_LSB - OP_PC_LSB;
  localparam int FIELD_NSRC = OP_NSRC_LSB - OP_PC_LSB;
  localparam int FIELD_CTRL = OP_CTRL_LSB - OP_PC_LSB;
  // the pc compare is registered in two halves
  localparam int PC_LO_BITS = PC_BITS / 2;

  // bit w is the or of the bits below w, in log2 steps
  function automatic logic [WARPS-1:0] below_or(input logic [WARPS-1:0] bits);
    logic [WARPS-1:0] span;
    span = bits << 1;
    for (int step = 1; step < WARPS; step = step * 2)
      span = span | (span << step);
    return span;
  endfunction

  // pairs of a thread mask, placed in the bank columns of that warp
  function automatic logic [COLUMNS-1:0] column_view(input logic [LANES-1:0] mask, input int warp);
    logic [COLUMNS-1:0] view;
    for (int column = 0; column < COLUMNS; column++)
      view[column] = |mask[2*((column - warp + COLUMNS) % COLUMNS) +: 2];
    return view;
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  // index of the last read cycle of an op
  function automatic logic [1:0] last_read(input logic [1:0] nsrc, input logic same_parity);
    logic [1:0] last;
    last = 2'd0;
    if (nsrc == 2'd3)
      last = same_parity ? 2'd2 : 2'd1;
    else if (nsrc == 2'd2)
      last = same_parity ? 2'd1 : 2'd0;
    return last;
  endfunction

  logic [WARP_BITS-1:0] op_warp;
  logic [PC_BITS-1:0] op_pc;
  logic [WARPS-1:0] op_named;
  logic [WARPS-1:0] write_warp;
  logic op_nonempty;

  logic [DEPTH-1:0] head [WARPS];
  logic [DEPTH-1:0] read_head [WARPS];
  logic [DEPTH-1:0] tail [WARPS];
  logic [DEPTH-1:0] occupied [WARPS];
  logic [DEPTH-1:0] next_slot [WARPS];
  // ready, lead and in_group stay named nets in the netlist, where a change to the select rule on the
  // routed database joins the loop
  (* keep *) logic [WARPS-1:0] ready;
  logic [WARPS-1:0] ready_kept;
  logic [WARPS-1:0] loaded;
  logic loaded_nonempty;
  logic [PAIRS-1:0] loaded_pairs;
  logic [WARPS-1:0] pending_loaded;
  logic [COLUMNS-1:0] pending_kept [WARPS];
  logic [COLUMNS-1:0] pending [WARPS];

  logic [ENTRIES-1:0] store_entry;
  logic [ENTRIES-1:0] entry_clock;
  logic [ENTRIES-1:0] entry_equal_lo;
  logic [ENTRIES-1:0] entry_equal_hi;
  logic [FIELD_BITS-1:0] entry_field [ENTRIES];
  logic [LANES-1:0] entry_mask [ENTRIES];

  logic [WARPS-1:0] same_head [WARPS];

  logic [FIELD_BITS-1:0] head_field [WARPS];
  logic [LANES-1:0] head_mask [WARPS];
  logic [LANES-1:0] next_mask [WARPS];
  logic [WARPS-1:0] head_valid;
  logic [WARPS-1:0] next_stored;
  logic [WARPS-1:0] load_incoming;
  logic [WARPS-1:0] load_next;
  logic [WARPS-1:0] kept_next;

  (* keep *) logic [WARPS-1:0] lead;
  (* keep *) logic [WARPS-1:0] in_group;
  logic [WARPS-1:0] overlap [WARPS];
  logic [WARPS-1:0] complete;
  logic [WARPS-1:0] retire;
  logic [WARPS-1:0] advance;
  logic [WARPS-1:0] candidate [COLUMNS];
  logic [WARPS-1:0] selected [COLUMNS];
  logic [COLUMNS-1:0] taken [WARPS];
  logic [COLUMNS-1:0] cleared [WARPS];
  logic [COLUMNS-1:0] pending_next [WARPS];
  logic step;
  logic any_ready;

  logic [FIELD_BITS-1:0] lead_field;
  logic [1:0] lead_last;
  logic [1:0] issue_last;
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS*WARP_BITS-1:0] column_warp;
  logic [COLUMNS*2-1:0] column_mask;
  logic issue_clock;

  // incoming op
  assign op_warp = op_data[OP_WARP_LSB +: WARP_BITS];
  assign op_pc = op_data[OP_PC_LSB +: PC_BITS];
  assign op_nonempty = |op_mask;

  always_comb
    for (int w = 0; w < WARPS; w++) begin
      op_named[w] = op_warp == WARP_BITS'(w);
      write_warp[w] = op_valid & op_named[w];
    end

  // window entries
  // the op is stored in the free tail entry of its warp whatever op_valid is,
  // because op_valid comes late; an entry is read only once occupied, and the
  // write that occupies it also rewrites its match bits
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign store_entry[e] = op_named[e / DEPTH] & tail[e / DEPTH][e % DEPTH] & ~occupied[e / DEPTH][e % DEPTH];
    // the compare is registered in two halves, each a shallower tree behind the late op_data, and the halves
    // join behind the registers, where the head select reads them
    assign entry_equal_lo[e] = op_pc[0 +: PC_LO_BITS] == entry_field[e][0 +: PC_LO_BITS];
    assign entry_equal_hi[e] = op_pc[PC_BITS-1:PC_LO_BITS] == entry_field[e][PC_BITS-1:PC_LO_BITS];

    vrf_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (store_entry[e]),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    logic [FIELD_BITS-1:0] field;
    logic [LANES-1:0] mask;

    always_ff @(posedge entry_clock[e]) begin
      field <= op_data[OP_BITS-1:OP_PC_LSB];
      mask <= op_mask;
    end

    assign entry_field[e] = field;
    assign entry_mask[e] = mask;
  end

  // pc match bits between entries of two warps
  // each bit is written by whichever of its two entries is written last, so
  // it always compares the later pc against the stored earlier one
  // the write selects come from the warp field ahead of the compare, so the
  // compare result enters only the last gate before the register
  for (genvar a = 0; a < WARPS; a++) begin : g_match_row
    assign same_head[a][a] = 1'b1;

    for (genvar b = a + 1; b < WARPS; b++) begin : g_match
      logic [DEPTH*DEPTH-1:0] same_lo;
      logic [DEPTH*DEPTH-1:0] same_hi;
      logic head_pair;

      always_ff @(posedge clk)
        for (int i = 0; i < DEPTH; i++)
          for (int j = 0; j < DEPTH; j++) begin
            same_lo[i*DEPTH+j] <= (store_entry[a*DEPTH+i] & entry_equal_lo[b*DEPTH+j])
                                  | (store_entry[b*DEPTH+j] & entry_equal_lo[a*DEPTH+i])
                                  | (~store_entry[a*DEPTH+i] & ~store_entry[b*DEPTH+j] & same_lo[i*DEPTH+j]);
            same_hi[i*DEPTH+j] <= (store_entry[a*DEPTH+i] & entry_equal_hi[b*DEPTH+j])
                                  | (store_entry[b*DEPTH+j] & entry_equal_hi[a*DEPTH+i])
                                  | (~store_entry[a*DEPTH+i] & ~store_entry[b*DEPTH+j] & same_hi[i*DEPTH+j]);
          end

      always_comb begin
        head_pair = 1'b0;
        for (int i = 0; i < DEPTH; i++)
          for (int j = 0; j < DEPTH; j++)
            head_pair = head_pair | (head[a][i] & head[b][j] & same_lo[i*DEPTH+j] & same_hi[i*DEPTH+j]);
      end

      assign same_head[a][b] = head_pair;
      assign same_head[b][a] = head_pair;
    end
  end

  // heads and the entries behind them
  always_comb
    for (int w = 0; w < WARPS; w++) begin
      next_slot[w] = rotate(head[w]);
      head_field[w] = '0;
      head_mask[w] = '0;
      next_mask[w] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_field[w] = head_field[w] | ({FIELD_BITS{read_head[w][i]}} & entry_field[w*DEPTH+i]);
        head_mask[w] = head_mask[w] | ({LANES{read_head[w][i]}} & entry_mask[w*DEPTH+i]);
        next_mask[w] = next_mask[w] | ({LANES{read_head[w][(i + DEPTH - 1) % DEPTH]}} & entry_mask[w*DEPTH+i]);
      end
      head_valid[w] = |(occupied[w] & head[w]);
      next_stored[w] = |(occupied[w] & next_slot[w]);
    end

  // lead and group
  assign lead = ready & ~below_or(ready);
  assign any_ready = |ready;

  always_comb
    for (int w = 0; w < WARPS; w++)
      in_group[w] = ready[w] & |(lead & same_head[w]);

  // one pair per column, lowest warp of the group first
  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      for (int w = 0; w < WARPS; w++)
        candidate[c][w] = in_group[w] & pending[w][c];
      selected[c] = candidate[c] & ~below_or(candidate[c]);
      for (int w = 0; w < WARPS; w++)
        taken[w][c] = selected[c][w];
    end

  // an op completes when no lower warp of the group shares one of its
  // columns, which the overlap of the pending masks gives ahead of the group
  always_comb
    for (int w = 0; w < WARPS; w++) begin
      for (int u = 0; u < WARPS; u++)
        overlap[w][u] = (u < w) & |(pending[w] & pending[u]);
      complete[w] = in_group[w] & ~|(in_group & overlap[w]);
      retire[w] = head_valid[w] & ~ready[w];
    end

  assign step = go & (~iss_valid | iss_last);
  assign advance = {WARPS{step}} & (complete | retire);

  // window state
  // read_head copies head for the entry read muxes, which keeps their load
  // off the select loop
  always_ff @(posedge clk)
    if (!rst_n)
      for (int w = 0; w < WARPS; w++) begin
        head[w] <= DEPTH'(1);
        read_head[w] <= DEPTH'(1);
        tail[w] <= DEPTH'(1);
        occupied[w] <= '0;
      end
    else
      for (int w = 0; w < WARPS; w++) begin
        if (advance[w]) begin
          head[w] <= next_slot[w];
          read_head[w] <= rotate(read_head[w]);
        end

        if (write_warp[w])
          tail[w] <= rotate(tail[w]);

        occupied[w] <= (occupied[w] & ~({DEPTH{advance[w]}} & head[w])) | ({DEPTH{write_warp[w]}} & tail[w]);
      end

  // ready and pending state of the heads
  // a warp whose head is empty or leaves without an op behind it loads the
  // incoming op; a head in the group always has a valid entry, so an empty
  // window, a retiring head and a head in the group exclude each other
  always_comb
    for (int w = 0; w < WARPS; w++) begin
      load_next[w] = step & (complete[w] | retire[w]);
      load_incoming[w] = ~head_valid[w] | (load_next[w] & ~next_stored[w]);
      if (load_incoming[w])
        kept_next[w] = 1'b0;
      else if (load_next[w])
        kept_next[w] = rst_n & |next_mask[w];
      else
        kept_next[w] = rst_n & ready[w];
    end

  // a head loaded from the incoming op keeps its ready bit and pending pairs in
  // parts, joined behind the registers, because op_valid and op_mask come too
  // late for their muxes
  always_ff @(posedge clk) begin
    ready_kept <= kept_next;
    loaded <= {WARPS{rst_n}} & load_incoming & write_warp;
    loaded_nonempty <= op_nonempty;
    for (int p = 0; p < PAIRS; p++)
      loaded_pairs[p] <= |op_mask[2*p +: 2];
    pending_loaded <= load_incoming;
  end

  assign ready = ready_kept | (loaded & {WARPS{loaded_nonempty}});

  always_comb
    for (int w = 0; w < WARPS; w++)
      for (int c = 0; c < COLUMNS; c++)
        pending[w][c] = pending_loaded[w] ? loaded_pairs[(c - w + COLUMNS) % COLUMNS] : pending_kept[w][c];

  // outside the group nothing is taken, so the cleared pairs are the pending
  // ones, and a complete head has none left
  always_comb
    for (int w = 0; w < WARPS; w++) begin
      cleared[w] = pending[w] & ~taken[w];
      if (load_next[w])
        pending_next[w] = column_view(next_mask[w], w);
      else if (step)
        pending_next[w] = cleared[w];
      else
        pending_next[w] = pending[w];
    end

  // no reset, because a head loads its pending pairs when it becomes head and
  // they are read only while its ready bit is set
  always_ff @(posedge clk)
    for (int w = 0; w < WARPS; w++)
      pending_kept[w] <= pending_next[w];

  // credits at the top keep every write off a full window
  always @(posedge clk)
    if (rst_n & op_valid)
      assert (~|(occupied[op_warp] & tail[op_warp]));

  // issue fields
  always_comb begin
    lead_field = '0;
    for (int w = 0; w < WARPS; w++)
      lead_field = lead_field | ({FIELD_BITS{lead[w]}} & head_field[w]);
  end

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      column_valid[c] = |candidate[c];
      column_warp[c*WARP_BITS +: WARP_BITS] = '0;
      column_mask[c*2 +: 2] = '0;
      for (int w = 0; w < WARPS; w++) begin
        column_warp[c*WARP_BITS +: WARP_BITS] = column_warp[c*WARP_BITS +: WARP_BITS] | ({WARP_BITS{selected[c][w]}} & WARP_BITS'(w));
        column_mask[c*2 +: 2] = column_mask[c*2 +: 2] | ({2{selected[c][w]}} & head_mask[w][2*((c - w + COLUMNS) % COLUMNS) +: 2]);
      end
    end

  // issue register
  assign lead_last = last_read(lead_field[FIELD_NSRC +: 2], lead_field[FIELD_SRC_A] == lead_field[FIELD_SRC_B]);
  assign issue_last = last_read(iss_nsrc, iss_src_a[0] == iss_src_b[0]);

  always_ff @(posedge clk)
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_cycle <= 2'd0;
      iss_last <= 1'b0;
      op_done <= '0;
    end
    else begin
      op_done <= advance;
      if (step) begin
        iss_valid <= any_ready;
        iss_cycle <= 2'd0;
        iss_last <= any_ready & (lead_last == 2'd0);
      end
      else if (go) begin
        iss_cycle <= iss_cycle + 2'd1;
        iss_last <= (iss_cycle + 2'd1) == issue_last;
      end
    end

  vrf_clock_gate u_issue_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (issue_clock)
  );

  always_ff @(posedge issue_clock)
    if (!rst_n) begin
      iss_col_valid <= '0;
      iss_done <= '0;
    end
    else begin
      iss_col_valid <= column_valid;
      iss_done <= complete;
    end

  // the selection again in one-hot form, for the lane map
  always_ff @(posedge issue_clock) begin
    for (int c = 0; c < COLUMNS; c++)
      iss_col_select[c*WARPS +: WARPS] <= selected[c];
    iss_col_warp <= column_warp;
    iss_col_mask <= column_mask;
    iss_pc <= lead_field[0 +: PC_BITS];
    iss_src_a <= lead_field[FIELD_SRC_A +: REG_BITS];
    iss_src_b <= lead_field[FIELD_SRC_B +: REG_BITS];
    iss_src_c <= lead_field[FIELD_SRC_C +: REG_BITS];
    iss_dst <= lead_field[FIELD_DST +: REG_BITS];
    iss_nsrc <= lead_field[FIELD_NSRC +: 2];
    iss_ctrl <= lead_field[FIELD_CTRL +: CTRL_BITS];
  end

endmodule
