module vrf_collector
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic go,
  input  logic capture,
  input  logic use_held,
  input  logic [DATA_BITS-1:0] direct,
  output logic [DATA_BITS-1:0] operand
);

  logic load;
  logic held_clk;
  logic [DATA_BITS-1:0] held;

  assign load = go & capture;

  vrf_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= direct;
  end

  // direct is zero while the held operand is used
  assign operand = ({DATA_BITS{use_held}} & held) | direct;

endmodule
