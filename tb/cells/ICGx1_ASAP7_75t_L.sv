module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
