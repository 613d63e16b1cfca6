module vrf_lane_map
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic go,
  input  logic iss_valid,
  input  logic [COLUMNS-1:0] iss_col_valid,
  input  logic [COLUMNS*WARP_BITS-1:0] iss_col_warp,
  input  logic [COLUMNS*WARPS-1:0] iss_col_select,
  input  logic [COLUMNS*2-1:0] iss_col_mask,
  input  logic [WARPS-1:0] iss_done,
  output logic [PAIRS*COLUMNS-1:0] map_route,
  output logic [MAP_ALL_BITS-1:0] map_bus,
  output logic [LANES-1:0] map_mask
);

  typedef logic [COLUMNS-1:0][COLUMN_BITS-1:0] count_list;

  // entry c counts the set bits below c, in log2 steps of adds
  function automatic count_list count_below(input logic [COLUMNS-1:0] bits);
    count_list sum;
    count_list last;
    for (int c = 0; c < COLUMNS; c++) begin
      sum[c] = '0;
      if (c > 0)
        sum[c][0] = bits[c-1];
    end
    for (int step = 1; step < COLUMNS; step = step * 2) begin
      last = sum;
      for (int c = step; c < COLUMNS; c++)
        sum[c] = last[c] + last[c-step];
    end
    return sum;
  endfunction

  logic [WARP_BITS-1:0] warp_of [COLUMNS];
  logic [WARPS-1:0] carried_by [COLUMNS];
  logic [WARPS-1:0] claim [PAIRS];
  logic [PAIRS-1:0] free;
  logic [COLUMNS-1:0] displaced;
  logic [COLUMNS-1:0] kept;
  logic [COLUMNS-1:0] done_of;
  count_list displaced_rank;
  count_list free_rank;

  logic map_clk;
  logic [COLUMNS-1:0] stays;
  logic [COLUMNS-1:0] moves;
  logic [COLUMNS-1:0][WARP_BITS-1:0] column_warp;
  logic [COLUMNS-1:0] column_done;
  logic [COLUMNS-1:0][1:0] column_mask;
  count_list move_rank;
  logic [PAIRS-1:0] open_lane;
  count_list open_rank;

  logic [COLUMN_BITS-1:0] column_home [COLUMNS];
  logic [COLUMNS-1:0] route [PAIRS];

  // selected pairs by column
  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      warp_of[c] = iss_col_warp[c*WARP_BITS +: WARP_BITS];
      carried_by[c] = iss_col_select[c*WARPS +: WARPS];
      done_of[c] = |(carried_by[c] & iss_done);
    end

  // a pair of home j and warp w can only stand in column j + w
  always_comb
    for (int j = 0; j < PAIRS; j++) begin
      for (int w = 0; w < WARPS; w++)
        claim[j][w] = carried_by[(j + w) % COLUMNS][w];
      free[j] = ~|claim[j];
    end

  // a pair is displaced when a lower warp holds a pair of the same home,
  // which stands the same number of columns lower
  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      displaced[c] = 1'b0;
      for (int w = 1; w < WARPS; w++)
        for (int lower = 0; lower < w; lower++)
          displaced[c] = displaced[c] | (carried_by[c][w] & carried_by[(c - w + lower + COLUMNS) % COLUMNS][lower]);
      kept[c] = iss_col_valid[c] & ~displaced[c];
    end

  assign displaced_rank = count_below(displaced);
  assign free_rank = count_below(free);

  // ranks and column fields at E3
  // the lane fields are decoded from these in the next cycle, beside the macro read
  vrf_clock_gate u_map_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (go),
    .scan_en (scan_en),
    .gclk    (map_clk)
  );

  // an idle issue loads no pair, which clears every lane
  always_ff @(posedge map_clk) begin
    stays <= {COLUMNS{rst_n & iss_valid}} & kept;
    moves <= {COLUMNS{rst_n & iss_valid}} & displaced;
  end

  always_ff @(posedge map_clk) begin
    for (int c = 0; c < COLUMNS; c++)
      column_warp[c] <= warp_of[c];
    column_done <= done_of;
    column_mask <= iss_col_mask;
    move_rank <= displaced_rank;
    open_lane <= free;
    open_rank <= free_rank;
  end

  // source column of each lane pair
  always_comb
    for (int lane = 0; lane < PAIRS; lane++) begin
      for (int c = 0; c < COLUMNS; c++)
        route[lane][c] = open_lane[lane] & moves[c] & (move_rank[c] == open_rank[lane]);
      for (int w = 0; w < WARPS; w++)
        route[lane][(lane + w) % COLUMNS] = route[lane][(lane + w) % COLUMNS] | (stays[(lane + w) % COLUMNS] & (column_warp[(lane + w) % COLUMNS] == WARP_BITS'(w)));
    end

  // lane fields
  always_comb
    for (int c = 0; c < COLUMNS; c++)
      column_home[c] = COLUMN_BITS'(c) - COLUMN_BITS'(column_warp[c]);

  always_comb
    for (int lane = 0; lane < PAIRS; lane++) begin
      map_route[lane*COLUMNS +: COLUMNS] = route[lane];
      map_bus[lane*MAP_BITS +: MAP_BITS] = '0;
      map_mask[lane*2 +: 2] = '0;
      map_bus[lane*MAP_BITS + MAP_VALID] = |route[lane];
      for (int c = 0; c < COLUMNS; c++) begin
        map_bus[lane*MAP_BITS + MAP_WARP_LSB +: WARP_BITS] = map_bus[lane*MAP_BITS + MAP_WARP_LSB +: WARP_BITS] | ({WARP_BITS{route[lane][c]}} & column_warp[c]);
        map_bus[lane*MAP_BITS + MAP_HOME_LSB +: COLUMN_BITS] = map_bus[lane*MAP_BITS + MAP_HOME_LSB +: COLUMN_BITS] | ({COLUMN_BITS{route[lane][c]}} & column_home[c]);
        map_bus[lane*MAP_BITS + MAP_DONE] = map_bus[lane*MAP_BITS + MAP_DONE] | (route[lane][c] & column_done[c]);
        map_mask[lane*2 +: 2] = map_mask[lane*2 +: 2] | ({2{route[lane][c]}} & column_mask[c]);
      end
    end

endmodule
