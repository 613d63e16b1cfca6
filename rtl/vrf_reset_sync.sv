module vrf_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic port_reset_n
);

  logic first_qn;
  logic second_qn;
  logic copy_qn;

  // the cell has QN only: the first stage is cleared by the pin (QN 1),
  // the second is set by it (QN 0), so the second QN is the active-low reset
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_pin_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_pin_n),
    .QN     (second_qn)
  );

  // a copy of the second stage gates the ready outputs, so that they need
  // not wait for the buffer tree of the reset
  DFFASRHQNx1_ASAP7_75t_L u_gate (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_pin_n),
    .QN     (copy_qn)
  );

  assign reset_n = test_mode ? reset_pin_n : second_qn;
  assign port_reset_n = test_mode ? reset_pin_n : copy_qn;

endmodule
