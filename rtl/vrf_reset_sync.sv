module vrf_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic [COPIES-1:0] port_reset_n
);

  logic first_qn;
  logic second_qn;
  logic third_qn;
  logic [COPIES-1:0] copy_qn;
  logic bypass_n;

  // test mode bypasses the stages through their asynchronous inputs, so no mux
  // follows a stage and every reset output is a flop output
  assign bypass_n = ~(test_mode & reset_pin_n);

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
    .RESETN (bypass_n),
    .SETN   (reset_pin_n),
    .QN     (second_qn)
  );

  // a third stage for the domain's registers and one copy of it per group of
  // gated outputs, to stand next to the group; all sample the one second stage,
  // so the first stage feeds nothing else and every output releases together
  DFFASRHQNx1_ASAP7_75t_L u_third (
    .CLK    (clk),
    .D      (~second_qn),
    .RESETN (bypass_n),
    .SETN   (reset_pin_n),
    .QN     (third_qn)
  );

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    DFFASRHQNx1_ASAP7_75t_L u_copy (
      .CLK    (clk),
      .D      (~second_qn),
      .RESETN (bypass_n),
      .SETN   (reset_pin_n),
      .QN     (copy_qn[i])
    );
  end

  assign reset_n = third_qn;
  assign port_reset_n = copy_qn;

endmodule
