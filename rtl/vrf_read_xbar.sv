module vrf_read_xbar
  import vrf_pkg::*;
(
  input  logic enable,
  input  logic [COLUMNS-1:0] parity,
  input  logic [DATA_BITS-1:0] even_data,
  input  logic [DATA_BITS-1:0] odd_data,
  input  logic [PAIRS*COLUMNS-1:0] route,
  output logic [DATA_BITS-1:0] data
);

  logic [DATA_BITS-1:0] column_data;

  // parity swap
  for (genvar column = 0; column < COLUMNS; column++) begin : g_swap
    assign column_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS] = parity[column] ? odd_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS] : even_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS];
  end

  // one-hot and-or, zero where no column is selected
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [COLUMNS-1:0] select;
    logic [PAIR_DATA_BITS-1:0] merged;

    assign select = {COLUMNS{enable}} & route[pair*COLUMNS +: COLUMNS];

    always_comb begin
      merged = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        merged = merged | (column_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS] & {PAIR_DATA_BITS{select[column]}});
      end
    end

    assign data[pair*PAIR_DATA_BITS +: PAIR_DATA_BITS] = merged;
  end

endmodule
