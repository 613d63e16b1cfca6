module vrf_bank_column
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read,
  input  logic read_even,
  input  logic read_odd,
  input  logic [WARP_BITS-1:0] read_warp,
  input  logic [REG_BITS-2:0] even_row_reg,
  input  logic [REG_BITS-2:0] odd_row_reg,
  output logic [PAIR_DATA_BITS-1:0] even_data,
  output logic [PAIR_DATA_BITS-1:0] odd_data,

  input  logic write,
  input  logic [WARP_BITS-1:0] write_warp,
  input  logic [REG_BITS-1:0] write_reg,
  input  logic [PAIR_DATA_BITS-1:0] write_data,
  input  logic [1:0] write_mask
);

  localparam int THREAD_BITS = PAIR_DATA_BITS / 2;

  logic read_clk;
  logic write_clk;
  logic even_ren;
  logic odd_ren;
  logic even_wen;
  logic odd_wen;
  logic [ROW_BITS-1:0] write_row;
  logic [PAIR_DATA_BITS-1:0] write_bits;

  // macro clocks
  vrf_clock_gate u_read_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  vrf_clock_gate u_write_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // enables and rows
  assign even_ren = read & read_even;
  assign odd_ren = read & read_odd;
  assign even_wen = write & ~write_reg[0];
  assign odd_wen = write & write_reg[0];
  assign write_row = {write_warp, write_reg[REG_BITS-1:1]};
  assign write_bits = {{THREAD_BITS{write_mask[1]}}, {THREAD_BITS{write_mask[0]}}};

  vrf_sram_128x64 u_even (
    .rclk  (read_clk),
    .wclk  (write_clk),
    .ren   (even_ren),
    .raddr ({read_warp, even_row_reg}),
    .rdata (even_data),
    .wen   (even_wen),
    .waddr (write_row),
    .wdata (write_data),
    .wmask (write_bits)
  );

  vrf_sram_128x64 u_odd (
    .rclk  (read_clk),
    .wclk  (write_clk),
    .ren   (odd_ren),
    .raddr ({read_warp, odd_row_reg}),
    .rdata (odd_data),
    .wen   (odd_wen),
    .waddr (write_row),
    .wdata (write_data),
    .wmask (write_bits)
  );

endmodule
