module vrf_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // open while in reset, so that gated registers take their reset
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
