module vrf_slice
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic op_valid,
  input  logic [OP_BITS-1:0] op_data,
  input  logic [LANES-1:0] op_mask,
  output logic [WARPS-1:0] op_done,

  input  logic wr_valid,
  input  logic [DATA_BITS-1:0] wr_data,
  input  logic [LANES-1:0] wr_mask,
  input  logic [MAP_ALL_BITS-1:0] wr_map,
  input  logic [REG_BITS-1:0] wr_dst,

  output logic opnd_valid,
  input  logic opnd_ready,
  output logic [DATA_BITS-1:0] opnd_a,
  output logic [DATA_BITS-1:0] opnd_b,
  output logic [LANES-1:0] opnd_mask,
  output logic [MAP_ALL_BITS-1:0] opnd_map,
  output logic [REG_BITS-1:0] opnd_dst,
  output logic [PC_BITS-1:0] opnd_pc,
  output logic [CTRL_BITS-1:0] opnd_ctrl,
  output logic opnd_beat
);

  logic go;

  logic iss_valid;
  logic [1:0] iss_cycle;
  logic iss_last;
  logic [COLUMNS-1:0] iss_col_valid;
  logic [COLUMNS*WARP_BITS-1:0] iss_col_warp;
  logic [COLUMNS*WARPS-1:0] iss_col_select;
  logic [COLUMNS*2-1:0] iss_col_mask;
  logic [WARPS-1:0] iss_done;
  logic [PC_BITS-1:0] iss_pc;
  logic [REG_BITS-1:0] iss_src_a;
  logic [REG_BITS-1:0] iss_src_b;
  logic [REG_BITS-1:0] iss_src_c;
  logic [REG_BITS-1:0] iss_dst;
  logic [1:0] iss_nsrc;
  logic [CTRL_BITS-1:0] iss_ctrl;

  logic [PAIRS*COLUMNS-1:0] map_route;
  logic [MAP_ALL_BITS-1:0] map_bus;
  logic [LANES-1:0] map_mask;

  logic [DATA_BITS-1:0] even_data;
  logic [DATA_BITS-1:0] odd_data;
  logic beat_valid;
  logic beat_c;
  logic a_enable;
  logic b_enable;
  logic [COLUMNS-1:0] a_parity;
  logic [COLUMNS-1:0] b_parity;
  logic capture;
  logic use_collector;
  logic skid_valid;
  logic a_select;
  logic a_held;
  logic b_select;

  logic [DATA_BITS-1:0] a_direct;
  logic [DATA_BITS-1:0] a_data;
  logic [DATA_BITS-1:0] b_data;

  logic [DATA_BITS-1:0] pair_data;
  logic [LANES-1:0] pair_mask;
  logic [PAIRS-1:0] pair_valid;
  logic [PAIRS*WARP_BITS-1:0] pair_warp;
  logic [PAIRS*COLUMN_BITS-1:0] pair_home;
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS*WARP_BITS-1:0] column_warp;
  logic [DATA_BITS-1:0] column_data;
  logic [COLUMNS*2-1:0] column_mask;
  logic [COLUMNS-1:0] write_valid;
  logic [COLUMNS*WARP_BITS-1:0] write_warp;
  logic [REG_BITS-1:0] write_reg;
  logic [DATA_BITS-1:0] write_data;
  logic [COLUMNS*2-1:0] write_mask;

  // chains are stitched after placement
  assign scan_out = '0;

  // issue
  vrf_regroup u_regroup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .go             (go),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_mask        (op_mask),
    .op_done        (op_done),
    .iss_valid      (iss_valid),
    .iss_cycle      (iss_cycle),
    .iss_last       (iss_last),
    .iss_col_valid  (iss_col_valid),
    .iss_col_warp   (iss_col_warp),
    .iss_col_select (iss_col_select),
    .iss_col_mask   (iss_col_mask),
    .iss_done       (iss_done),
    .iss_pc         (iss_pc),
    .iss_src_a      (iss_src_a),
    .iss_src_b      (iss_src_b),
    .iss_src_c      (iss_src_c),
    .iss_dst        (iss_dst),
    .iss_nsrc       (iss_nsrc),
    .iss_ctrl       (iss_ctrl)
  );

  vrf_lane_map u_lane_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .go             (go),
    .iss_valid      (iss_valid),
    .iss_col_valid  (iss_col_valid),
    .iss_col_warp   (iss_col_warp),
    .iss_col_select (iss_col_select),
    .iss_col_mask   (iss_col_mask),
    .iss_done       (iss_done),
    .map_route      (map_route),
    .map_bus        (map_bus),
    .map_mask       (map_mask)
  );

  // banks
  vrf_bank_array u_bank_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .go            (go),
    .iss_valid     (iss_valid),
    .iss_cycle     (iss_cycle),
    .iss_last      (iss_last),
    .iss_col_valid (iss_col_valid),
    .iss_col_warp  (iss_col_warp),
    .iss_src_a     (iss_src_a),
    .iss_src_b     (iss_src_b),
    .iss_src_c     (iss_src_c),
    .iss_nsrc      (iss_nsrc),
    .write_valid   (write_valid),
    .write_warp    (write_warp),
    .write_reg     (write_reg),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .even_data     (even_data),
    .odd_data      (odd_data),
    .beat_valid    (beat_valid),
    .beat_c        (beat_c),
    .a_enable      (a_enable),
    .b_enable      (b_enable),
    .a_parity      (a_parity),
    .b_parity      (b_parity),
    .capture       (capture),
    .use_collector (use_collector)
  );

  // read crossbars
  // A and B are zero beside a skid beat, and the crossbar's A is zero while
  // the collector supplies it, so the output register merges them by an or
  assign a_select = a_enable & ~use_collector & ~skid_valid;
  assign a_held = use_collector & ~skid_valid;
  assign b_select = b_enable & ~skid_valid;

  vrf_read_xbar u_read_xbar_a (
    .enable    (a_select),
    .parity    (a_parity),
    .even_data (even_data),
    .odd_data  (odd_data),
    .route     (map_route),
    .data      (a_direct)
  );

  vrf_read_xbar u_read_xbar_b (
    .enable    (b_select),
    .parity    (b_parity),
    .even_data (even_data),
    .odd_data  (odd_data),
    .route     (map_route),
    .data      (b_data)
  );

  vrf_collector u_collector (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .go       (go),
    .capture  (capture),
    .use_held (a_held),
    .direct   (a_direct),
    .operand  (a_data)
  );

  // operands
  vrf_operand_out u_operand_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .go         (go),
    .skid_valid (skid_valid),
    .iss_valid  (iss_valid),
    .iss_dst    (iss_dst),
    .iss_pc     (iss_pc),
    .iss_ctrl   (iss_ctrl),
    .beat_valid (beat_valid),
    .beat_c     (beat_c),
    .a_data     (a_data),
    .b_data     (b_data),
    .map_bus    (map_bus),
    .map_mask   (map_mask),
    .opnd_valid (opnd_valid),
    .opnd_ready (opnd_ready),
    .opnd_a     (opnd_a),
    .opnd_b     (opnd_b),
    .opnd_mask  (opnd_mask),
    .opnd_map   (opnd_map),
    .opnd_dst   (opnd_dst),
    .opnd_pc    (opnd_pc),
    .opnd_ctrl  (opnd_ctrl),
    .opnd_beat  (opnd_beat)
  );

  // writes
  vrf_write_path u_write_path (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .wr_map       (wr_map),
    .wr_dst       (wr_dst),
    .pair_data    (pair_data),
    .pair_mask    (pair_mask),
    .pair_valid   (pair_valid),
    .pair_warp    (pair_warp),
    .pair_home    (pair_home),
    .column_valid (column_valid),
    .column_warp  (column_warp),
    .column_data  (column_data),
    .column_mask  (column_mask),
    .write_valid  (write_valid),
    .write_warp   (write_warp),
    .write_reg    (write_reg),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  vrf_write_xbar u_write_xbar (
    .pair_data    (pair_data),
    .pair_mask    (pair_mask),
    .pair_valid   (pair_valid),
    .pair_warp    (pair_warp),
    .pair_home    (pair_home),
    .column_valid (column_valid),
    .column_warp  (column_warp),
    .column_data  (column_data),
    .column_mask  (column_mask)
  );

endmodule
