module vrf_sram_128x64
  import vrf_pkg::*;
(
  input  logic rclk,
  input  logic wclk,
  input  logic ren,
  input  logic [ROW_BITS-1:0] raddr,
  output logic [PAIR_DATA_BITS-1:0] rdata,
  input  logic wen,
  input  logic [ROW_BITS-1:0] waddr,
  input  logic [PAIR_DATA_BITS-1:0] wdata,
  input  logic [PAIR_DATA_BITS-1:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
