module vrf_bank_array
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic go,

  input  logic iss_valid,
  input  logic [1:0] iss_cycle,
  input  logic iss_last,
  input  logic [COLUMNS-1:0] iss_col_valid,
  input  logic [COLUMNS*WARP_BITS-1:0] iss_col_warp,
  input  logic [REG_BITS-1:0] iss_src_a,
  input  logic [REG_BITS-1:0] iss_src_b,
  input  logic [REG_BITS-1:0] iss_src_c,
  input  logic [1:0] iss_nsrc,

  input  logic [COLUMNS-1:0] write_valid,
  input  logic [COLUMNS*WARP_BITS-1:0] write_warp,
  input  logic [REG_BITS-1:0] write_reg,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic [COLUMNS*2-1:0] write_mask,

  output logic [DATA_BITS-1:0] even_data,
  output logic [DATA_BITS-1:0] odd_data,

  // what the macros hold after E3
  output logic beat_valid,
  output logic beat_c,
  output logic a_enable,
  output logic b_enable,
  output logic [COLUMNS-1:0] a_parity,
  output logic [COLUMNS-1:0] b_parity,
  output logic capture,
  output logic use_collector
);

  localparam logic [1:0] FIRST_CYCLE = 2'd0;
  localparam logic [1:0] SECOND_CYCLE = 2'd1;

  logic shared_parity;
  logic read_both;
  logic read_to_collector;
  logic read_b_alone;
  logic read_c;
  logic read_a;
  logic read_b;
  logic [REG_BITS-1:0] a_reg;
  logic a_even;
  logic a_odd;
  logic b_even;
  logic b_odd;
  logic read_even;
  logic read_odd;
  logic [REG_BITS-2:0] even_row_reg;
  logic [REG_BITS-2:0] odd_row_reg;

  // read cycle schedule
  assign shared_parity = iss_nsrc[1] & (iss_src_a[0] == iss_src_b[0]);
  assign read_both = ~shared_parity & (iss_cycle == FIRST_CYCLE);
  assign read_to_collector = shared_parity & (iss_cycle == FIRST_CYCLE);
  assign read_b_alone = shared_parity & (iss_cycle == SECOND_CYCLE);
  assign read_c = (&iss_nsrc) & iss_last;

  // side A carries C in its own cycle
  assign read_a = (read_both & (|iss_nsrc)) | read_to_collector | read_c;
  assign read_b = (read_both & iss_nsrc[1]) | read_b_alone;
  assign a_reg = read_c ? iss_src_c : iss_src_a;

  // macro parity of each side
  assign a_even = read_a & ~a_reg[0];
  assign a_odd = read_a & a_reg[0];
  assign b_even = read_b & ~iss_src_b[0];
  assign b_odd = read_b & iss_src_b[0];
  assign read_even = iss_valid & (a_even | b_even);
  assign read_odd = iss_valid & (a_odd | b_odd);
  assign even_row_reg = a_even ? a_reg[REG_BITS-1:1] : iss_src_b[REG_BITS-1:1];
  assign odd_row_reg = a_odd ? a_reg[REG_BITS-1:1] : iss_src_b[REG_BITS-1:1];

  // columns
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic read;

    assign read = go & iss_col_valid[column] & (read_even | read_odd);

    vrf_bank_column u_column (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read         (read),
      .read_even    (read_even),
      .read_odd     (read_odd),
      .read_warp    (iss_col_warp[column*WARP_BITS +: WARP_BITS]),
      .even_row_reg (even_row_reg),
      .odd_row_reg  (odd_row_reg),
      .even_data    (even_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS]),
      .odd_data     (odd_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS]),
      .write        (write_valid[column]),
      .write_warp   (write_warp[column*WARP_BITS +: WARP_BITS]),
      .write_reg    (write_reg),
      .write_data   (write_data[column*PAIR_DATA_BITS +: PAIR_DATA_BITS]),
      .write_mask   (write_mask[column*2 +: 2])
    );
  end

  // read state at E3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_c <= 1'b0;
      a_enable <= 1'b0;
      b_enable <= 1'b0;
      a_parity <= '0;
      b_parity <= '0;
      capture <= 1'b0;
      use_collector <= 1'b0;
    end else if (go) begin
      beat_valid <= iss_valid & ~read_to_collector;
      beat_c <= read_c;
      a_enable <= iss_valid & read_a;
      b_enable <= iss_valid & read_b;
      // a copy of each parity per column, so that each drives only its own column's swap
      a_parity <= {COLUMNS{a_reg[0]}};
      b_parity <= {COLUMNS{iss_src_b[0]}};
      capture <= iss_valid & read_to_collector;
      use_collector <= iss_valid & read_b_alone;
    end
  end

endmodule
