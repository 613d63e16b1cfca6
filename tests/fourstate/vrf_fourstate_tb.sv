`timescale 1ns/1ps
module vrf_fourstate_tb;
  import vrf_pkg::*;

  localparam int GLOBAL_WARPS = SLICES * WARPS;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  logic [SLICES-1:0] op_valid = '0;
  logic [SLICES*OP_BITS-1:0] op_data = '0;
  logic [GLOBAL_WARPS-1:0] op_ready;
  logic br_ready;
  logic [SLICES-1:0] wb_ready;
  logic ld_ready;
  logic [SLICES-1:0] opnd_valid;
  logic [SLICES*DATA_BITS-1:0] opnd_a;
  logic [SLICES*DATA_BITS-1:0] opnd_b;
  logic [SLICES*LANES-1:0] opnd_mask;
  logic [SLICES*MAP_ALL_BITS-1:0] opnd_map;
  logic [SLICES*REG_BITS-1:0] opnd_dst;
  logic [SLICES*PC_BITS-1:0] opnd_pc;
  logic [SLICES*CTRL_BITS-1:0] opnd_ctrl;
  logic [SLICES-1:0] opnd_beat;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [BLOCK_CHAINS-1:0] scan_out;

  int errors = 0;

  always #0.4235 clk = ~clk;
  always #5 pclk = ~pclk;

  vrf_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in ('0),
    .scan_out (scan_out),
    .op_valid (op_valid),
    .op_data (op_data),
    .op_ready (op_ready),
    .br_valid (1'b0),
    .br_ready (br_ready),
    .br_warp ('0),
    .br_report ('0),
    .br_taken ('0),
    .br_rpc ('0),
    .br_taken_pc ('0),
    .br_fall_pc ('0),
    .wb_valid ('0),
    .wb_ready (wb_ready),
    .wb_data ('0),
    .wb_mask ('0),
    .wb_map ('0),
    .wb_dst ('0),
    .ld_valid (1'b0),
    .ld_ready (ld_ready),
    .ld_data ('0),
    .ld_mask ('0),
    .ld_warp ('0),
    .ld_dst ('0),
    .opnd_valid (opnd_valid),
    .opnd_ready ({SLICES{1'b1}}),
    .opnd_a (opnd_a),
    .opnd_b (opnd_b),
    .opnd_mask (opnd_mask),
    .opnd_map (opnd_map),
    .opnd_dst (opnd_dst),
    .opnd_pc (opnd_pc),
    .opnd_ctrl (opnd_ctrl),
    .opnd_beat (opnd_beat),
    .apb_psel (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr ('0),
    .apb_pwdata ('0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // handshake outputs that must be 0, not 1 or X, while their domain is in reset
  function automatic logic core_quiet();
    return op_ready === '0 && br_ready === 1'b0 && wb_ready === '0 && ld_ready === 1'b0 && opnd_valid === '0;
  endfunction

  // control outputs that must be known once reset has acted
  function automatic logic core_known();
    return !$isunknown({op_ready, br_ready, wb_ready, ld_ready, opnd_valid, opnd_beat, opnd_mask, opnd_map, scan_out});
  endfunction

  task automatic fail(input string what);
    errors++;
    $error("FOURSTATE FAIL %s at %0t", what, $time);
  endtask

  initial begin
    // in reset from power-up on: the pins fall from unknown at time 0
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) begin
      #0.2;
      if (!core_quiet()) fail("core handshake not 0 in reset");
      if (apb_pready !== 1'b0) fail("apb_pready not 0 in reset");
      @(posedge clk);
    end

    // release both domains
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #0.2;
    if (!core_known()) fail("core control output unknown after reset");
    if (op_ready !== '1) fail("op_ready not all set after reset");
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
    #1;
    if ($isunknown({apb_pready, apb_pslverr})) fail("APB control output unknown after reset");

    // one op into each slice, then outputs stay known
    op_valid = '1;
    for (int slice = 0; slice < SLICES; slice++)
      op_data[slice*OP_BITS + OP_NSRC_LSB +: 2] = 2'd2;
    @(posedge clk);
    #0.2;
    op_valid = '0;
    repeat (8) begin
      @(posedge clk);
      #0.2;
      if (!core_known()) fail("core control output unknown after the first ops");
    end

    // the core reset alone, in mid-cycle
    #0.1;
    rst_n = 1'b0;
    #0.05;
    if (!core_quiet()) fail("core handshake not 0 right after rst_n falls");
    repeat (3) @(posedge clk);
    #0.2;
    if (!core_quiet()) fail("core handshake not 0 in the second reset");
    if (apb_pready !== 1'b1) fail("APB stopped during the core reset");
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.2;
    if (!core_known()) fail("core control output unknown after the second reset");

    if (errors == 0) $display("FOURSTATE PASS");
    else $fatal(1, "FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
