module vrf_write_path
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic wr_valid,
  input  logic [DATA_BITS-1:0] wr_data,
  input  logic [LANES-1:0] wr_mask,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MAP_ALL_BITS-1:0] wr_map,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [REG_BITS-1:0] wr_dst,

  // input register, towards the crossbar
  output logic [DATA_BITS-1:0] pair_data,
  output logic [LANES-1:0] pair_mask,
  output logic [PAIRS-1:0] pair_valid,
  output logic [PAIRS*WARP_BITS-1:0] pair_warp,
  output logic [PAIRS*COLUMN_BITS-1:0] pair_home,

  // from the crossbar
  input  logic [COLUMNS-1:0] column_valid,
  input  logic [COLUMNS*WARP_BITS-1:0] column_warp,
  input  logic [DATA_BITS-1:0] column_data,
  input  logic [COLUMNS*2-1:0] column_mask,

  // column register, towards the macros
  output logic [COLUMNS-1:0] write_valid,
  output logic [COLUMNS*WARP_BITS-1:0] write_warp,
  output logic [REG_BITS-1:0] write_reg,
  output logic [DATA_BITS-1:0] write_data,
  output logic [COLUMNS*2-1:0] write_mask
);

  logic in_valid;
  logic in_clk;
  logic [REG_BITS-1:0] in_dst;
  logic [PAIRS-1:0] map_valid;
  logic [PAIRS*WARP_BITS-1:0] map_warp;
  logic [PAIRS*COLUMN_BITS-1:0] map_home;
  logic column_clk;

  // map fields that a write uses; the done bits are not needed
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_map
    assign map_valid[pair] = wr_map[pair*MAP_BITS + MAP_VALID];
    assign map_warp[pair*WARP_BITS +: WARP_BITS] = wr_map[pair*MAP_BITS + MAP_WARP_LSB +: WARP_BITS];
    assign map_home[pair*COLUMN_BITS +: COLUMN_BITS] = wr_map[pair*MAP_BITS + MAP_HOME_LSB +: COLUMN_BITS];
  end

  // input register at edge W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid;
    end
  end

  vrf_clock_gate u_in_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    pair_data <= wr_data;
    pair_mask <= wr_mask;
    pair_valid <= map_valid;
    pair_warp <= map_warp;
    pair_home <= map_home;
    in_dst <= wr_dst;
  end

  // column register at edge W + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= column_valid & {COLUMNS{in_valid}};
    end
  end

  vrf_clock_gate u_column_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    write_warp <= column_warp;
    write_reg <= in_dst;
    write_data <= column_data;
    write_mask <= column_mask;
  end

endmodule
