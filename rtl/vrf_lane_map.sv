module vrf_lane_map
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic go,
  input  logic iss_valid,
  input  logic [COLUMNS-1:0] iss_col_valid,
  input  logic [COLUMNS*WARP_BITS-1:0] iss_col_warp,
  input  logic [COLUMNS*2-1:0] iss_col_mask,
  input  logic [WARPS-1:0] iss_done,
  output logic [PAIRS*COLUMN_BITS-1:0] map_col,
  output logic [MAP_ALL_BITS-1:0] map_bus,
  output logic [LANES-1:0] map_mask
);

  typedef logic [COLUMNS-1:0][COLUMN_BITS-1:0] count_list;

  // bit w is the or of the bits below w, in log2 steps
  function automatic logic [WARPS-1:0] below_or(input logic [WARPS-1:0] bits);
    logic [WARPS-1:0] span;
    span = bits << 1;
    for (int step = 1; step < WARPS; step = step * 2)
      span = span | (span << step);
    return span;
  endfunction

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
  logic [COLUMN_BITS-1:0] home_of [COLUMNS];
  logic [COLUMNS-1:0] done_of;
  logic [WARPS-1:0] carried_by [COLUMNS];

  logic [WARPS-1:0] claim [PAIRS];
  logic [WARPS-1:0] keeper [PAIRS];
  logic [PAIRS-1:0] home_taken;
  logic [PAIRS-1:0] free;
  logic [COLUMNS-1:0] displaced;
  count_list displaced_rank;
  count_list free_rank;
  logic [COLUMNS-1:0] route [PAIRS];

  logic [PAIRS*COLUMN_BITS-1:0] lane_col;
  logic [MAP_ALL_BITS-1:0] lane_bus;
  logic [LANES-1:0] lane_mask;

  // selected pairs by column
  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      warp_of[c] = iss_col_warp[c*WARP_BITS +: WARP_BITS];
      home_of[c] = COLUMN_BITS'(c) - COLUMN_BITS'(warp_of[c]);
      done_of[c] = iss_done[warp_of[c]];
      for (int w = 0; w < WARPS; w++)
        carried_by[c][w] = iss_col_valid[c] & (warp_of[c] == WARP_BITS'(w));
    end

  // a pair of home j and warp w can only stand in column j + w, so the
  // lowest warp of each home is a priority over those eight columns
  always_comb
    for (int j = 0; j < PAIRS; j++) begin
      for (int w = 0; w < WARPS; w++)
        claim[j][w] = carried_by[(j + w) % COLUMNS][w];
      keeper[j] = claim[j] & ~below_or(claim[j]);
      home_taken[j] = |claim[j];
    end

  // a pair is displaced when a lower warp holds a pair of the same home,
  // which stands the same number of columns lower
  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      displaced[c] = 1'b0;
      for (int w = 1; w < WARPS; w++)
        for (int lower = 0; lower < w; lower++)
          displaced[c] = displaced[c] | (carried_by[c][w] & carried_by[(c - w + lower + COLUMNS) % COLUMNS][lower]);
    end

  assign free = ~home_taken;
  assign displaced_rank = count_below(displaced);
  assign free_rank = count_below(free);

  // source column of each lane pair
  always_comb
    for (int lane = 0; lane < PAIRS; lane++) begin
      for (int c = 0; c < COLUMNS; c++)
        route[lane][c] = free[lane] & displaced[c] & (displaced_rank[c] == free_rank[lane]);
      for (int w = 0; w < WARPS; w++)
        route[lane][(lane + w) % COLUMNS] = route[lane][(lane + w) % COLUMNS] | keeper[lane][w];
    end

  // lane fields
  always_comb
    for (int lane = 0; lane < PAIRS; lane++) begin
      lane_col[lane*COLUMN_BITS +: COLUMN_BITS] = '0;
      lane_bus[lane*MAP_BITS +: MAP_BITS] = '0;
      lane_mask[lane*2 +: 2] = '0;
      lane_bus[lane*MAP_BITS + MAP_VALID] = |route[lane];
      for (int c = 0; c < COLUMNS; c++) begin
        lane_col[lane*COLUMN_BITS +: COLUMN_BITS] = lane_col[lane*COLUMN_BITS +: COLUMN_BITS] | ({COLUMN_BITS{route[lane][c]}} & COLUMN_BITS'(c));
        lane_bus[lane*MAP_BITS + MAP_WARP_LSB +: WARP_BITS] = lane_bus[lane*MAP_BITS + MAP_WARP_LSB +: WARP_BITS] | ({WARP_BITS{route[lane][c]}} & warp_of[c]);
        lane_bus[lane*MAP_BITS + MAP_HOME_LSB +: COLUMN_BITS] = lane_bus[lane*MAP_BITS + MAP_HOME_LSB +: COLUMN_BITS] | ({COLUMN_BITS{route[lane][c]}} & home_of[c]);
        lane_bus[lane*MAP_BITS + MAP_DONE] = lane_bus[lane*MAP_BITS + MAP_DONE] | (route[lane][c] & done_of[c]);
        lane_mask[lane*2 +: 2] = lane_mask[lane*2 +: 2] | ({2{route[lane][c]}} & iss_col_mask[c*2 +: 2]);
      end
    end

  // map register
  // a plain enable, because the port list carries no scan_en for a clock gate;
  // an idle issue clears the map here, which keeps iss_valid off the column logic
  always_ff @(posedge clk)
    if (~rst_n | (go & ~iss_valid)) begin
      map_col <= '0;
      map_bus <= '0;
      map_mask <= '0;
    end
    else if (go) begin
      map_col <= lane_col;
      map_bus <= lane_bus;
      map_mask <= lane_mask;
    end

endmodule
