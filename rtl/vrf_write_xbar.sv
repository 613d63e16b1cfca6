module vrf_write_xbar
  import vrf_pkg::*;
(
  input  logic [DATA_BITS-1:0] pair_data,
  input  logic [LANES-1:0] pair_mask,
  input  logic [PAIRS-1:0] pair_valid,
  input  logic [PAIRS*WARP_BITS-1:0] pair_warp,
  input  logic [PAIRS*COLUMN_BITS-1:0] pair_home,
  output logic [COLUMNS-1:0] column_valid,
  output logic [COLUMNS*WARP_BITS-1:0] column_warp,
  output logic [DATA_BITS-1:0] column_data,
  output logic [COLUMNS*2-1:0] column_mask
);

  logic [PAIRS*COLUMN_BITS-1:0] pair_column;

  // column of each lane pair, (home + warp) mod 16
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign pair_column[pair*COLUMN_BITS +: COLUMN_BITS] =
      pair_home[pair*COLUMN_BITS +: COLUMN_BITS] + COLUMN_BITS'(pair_warp[pair*WARP_BITS +: WARP_BITS]);
  end

  // one-hot and-or, at most one lane pair per column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [PAIRS-1:0] select;
    logic [PAIR_DATA_BITS-1:0] data;
    logic [1:0] mask;
    logic [WARP_BITS-1:0] warp;

    always_comb begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        select[pair] = pair_valid[pair]
                       & (pair_column[pair*COLUMN_BITS +: COLUMN_BITS] == COLUMN_BITS'(column));
      end
    end

    always_comb begin
      data = '0;
      mask = '0;
      warp = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        data = data | (pair_data[pair*PAIR_DATA_BITS +: PAIR_DATA_BITS] & {PAIR_DATA_BITS{select[pair]}});
        mask = mask | (pair_mask[pair*2 +: 2] & {2{select[pair]}});
        warp = warp | (pair_warp[pair*WARP_BITS +: WARP_BITS] & {WARP_BITS{select[pair]}});
      end
    end

    assign column_valid[column] = |select;
    assign column_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS] = data;
    assign column_mask[column*2 +: 2] = mask;
    assign column_warp[column*WARP_BITS +: WARP_BITS] = warp;
  end

endmodule
