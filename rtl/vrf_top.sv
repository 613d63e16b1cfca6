module vrf_top
  import vrf_pkg::*;
#(
  localparam int SLICE_BITS = $clog2(SLICES),
  localparam int GLOBAL_WARPS = SLICES * WARPS,
  localparam int GLOBAL_WARP_BITS = SLICE_BITS + WARP_BITS,
  localparam int BYTE_PC_BITS = PC_BITS + 2,
  localparam int APB_ADDR_BITS = 12,
  localparam int APB_DATA_BITS = 32
) (
  // clocks, resets and test
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [BLOCK_CHAINS-1:0] scan_in,
  output logic [BLOCK_CHAINS-1:0] scan_out,

  // decoded ops
  input  logic [SLICES-1:0] op_valid,
  input  logic [SLICES*OP_BITS-1:0] op_data,
  output logic [GLOBAL_WARPS-1:0] op_ready,

  // branch outcomes
  input  logic br_valid,
  output logic br_ready,
  input  logic [GLOBAL_WARP_BITS-1:0] br_warp,
  input  logic [LANES-1:0] br_report,
  input  logic [LANES-1:0] br_taken,
  input  logic [BYTE_PC_BITS-1:0] br_rpc,
  input  logic [BYTE_PC_BITS-1:0] br_taken_pc,
  input  logic [BYTE_PC_BITS-1:0] br_fall_pc,

  // writeback
  input  logic [SLICES-1:0] wb_valid,
  output logic [SLICES-1:0] wb_ready,
  input  logic [SLICES*DATA_BITS-1:0] wb_data,
  input  logic [SLICES*LANES-1:0] wb_mask,
  input  logic [SLICES*MAP_ALL_BITS-1:0] wb_map,
  input  logic [SLICES*REG_BITS-1:0] wb_dst,

  // load return
  input  logic ld_valid,
  output logic ld_ready,
  input  logic [DATA_BITS-1:0] ld_data,
  input  logic [LANES-1:0] ld_mask,
  input  logic [GLOBAL_WARP_BITS-1:0] ld_warp,
  input  logic [REG_BITS-1:0] ld_dst,

  // operands
  output logic [SLICES-1:0] opnd_valid,
  input  logic [SLICES-1:0] opnd_ready,
  output logic [SLICES*DATA_BITS-1:0] opnd_a,
  output logic [SLICES*DATA_BITS-1:0] opnd_b,
  output logic [SLICES*LANES-1:0] opnd_mask,
  output logic [SLICES*MAP_ALL_BITS-1:0] opnd_map,
  output logic [SLICES*REG_BITS-1:0] opnd_dst,
  output logic [SLICES*PC_BITS-1:0] opnd_pc,
  output logic [SLICES*CTRL_BITS-1:0] opnd_ctrl,
  output logic [SLICES-1:0] opnd_beat,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // core reset copies: one per group of ready outputs and one per slice
  localparam int OP_GATE = 0;
  localparam int BR_GATE = 1;
  localparam int LD_GATE = 2;
  localparam int WB_GATE = 3;
  localparam int SLICE_GATE = WB_GATE + SLICES;
  localparam int CORE_COPIES = SLICE_GATE + SLICES;

  logic core_rst_n;
  logic [CORE_COPIES-1:0] core_port_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic apb_rst_n;
  logic apb_port_rst_n;

  // resets
  vrf_reset_sync #(
    .COPIES (CORE_COPIES)
  ) u_core_reset (
    .clk          (clk),
    .reset_pin_n  (rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_rst_n),
    .port_reset_n (core_port_rst_n)
  );

  assign slice_rst_n = core_port_rst_n[SLICE_GATE +: SLICES];

  vrf_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_pin_n  (presetn),
    .test_mode    (test_mode),
    .reset_n      (apb_rst_n),
    .port_reset_n (apb_port_rst_n)
  );

  // issue side
  logic [SLICES*PC_BITS-1:0] probe_pc;
  logic [SLICES*WARP_BITS-1:0] probe_warp;
  logic [SLICES-1:0] probe_held;
  logic [SLICES*PC_BITS-1:0] probe_held_pc;
  logic [SLICES-1:0] probe_hit;
  logic [SLICES-1:0] probe_pop;
  logic [SLICES-1:0] probe_first_below;
  logic [SLICES-1:0] probe_waits;
  logic [SLICES-1:0] probe_issue;
  logic [GLOBAL_WARPS-1:0] probe_arrived;
  logic [SLICES-1:0] probe_stable;
  logic [SLICES*LANES-1:0] probe_top_mask;
  logic [SLICES*LANES-1:0] probe_active_mask;
  logic [SLICES-1:0] step_transfer;
  logic [SLICES-1:0] step_resumed;
  logic [GLOBAL_WARPS-1:0] step_named;
  logic [SLICES-1:0] step_pop;
  logic [SLICES-1:0] step_first_top;
  logic [SLICES-1:0] step_first_below;
  logic [GLOBAL_WARPS-1:0] busy_next;
  logic overflow_event;
  logic report_event;

  logic [SLICES-1:0] slice_op_valid;
  logic [SLICES*OP_BITS-1:0] slice_op_data;
  logic [SLICES*LANES-1:0] slice_op_mask;
  logic [GLOBAL_WARPS-1:0] slice_op_done;

  vrf_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n[OP_GATE]),
    .scan_en          (scan_en),
    .op_valid         (op_valid),
    .op_data          (op_data),
    .op_ready         (op_ready),
    .probe_pc         (probe_pc),
    .probe_warp       (probe_warp),
    .probe_held       (probe_held),
    .probe_held_pc    (probe_held_pc),
    .probe_hit        (probe_hit),
    .probe_pop        (probe_pop),
    .probe_first_below (probe_first_below),
    .probe_waits      (probe_waits),
    .probe_issue      (probe_issue),
    .probe_arrived    (probe_arrived),
    .probe_stable     (probe_stable),
    .probe_top_mask   (probe_top_mask),
    .probe_active_mask (probe_active_mask),
    .step_transfer    (step_transfer),
    .step_resumed     (step_resumed),
    .step_named       (step_named),
    .step_pop         (step_pop),
    .step_first_top   (step_first_top),
    .step_first_below (step_first_below),
    .busy_next        (busy_next),
    .slice_op_valid   (slice_op_valid),
    .slice_op_data    (slice_op_data),
    .slice_op_mask    (slice_op_mask),
    .slice_op_done    (slice_op_done)
  );

  vrf_reconv_stack u_stack (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n[BR_GATE]),
    .scan_en          (scan_en),
    .br_valid         (br_valid),
    .br_ready         (br_ready),
    .br_warp          (br_warp),
    .br_report        (br_report),
    .br_taken         (br_taken),
    .br_rpc           (br_rpc),
    .br_taken_pc      (br_taken_pc),
    .br_fall_pc       (br_fall_pc),
    .probe_pc         (probe_pc),
    .probe_warp       (probe_warp),
    .probe_valid      (op_valid),
    .probe_held       (probe_held),
    .probe_held_pc    (probe_held_pc),
    .probe_hit        (probe_hit),
    .probe_pop        (probe_pop),
    .probe_first_below (probe_first_below),
    .probe_waits      (probe_waits),
    .probe_issue      (probe_issue),
    .probe_arrived    (probe_arrived),
    .probe_stable     (probe_stable),
    .probe_top_mask   (probe_top_mask),
    .probe_active_mask (probe_active_mask),
    .step_transfer    (step_transfer),
    .step_resumed     (step_resumed),
    .step_named       (step_named),
    .step_pop         (step_pop),
    .step_first_top   (step_first_top),
    .step_first_below (step_first_below),
    .busy_next        (busy_next),
    .overflow_event   (overflow_event),
    .report_event     (report_event)
  );

  // write side
  logic [SLICES-1:0] wr_valid;
  logic [SLICES*DATA_BITS-1:0] wr_data;
  logic [SLICES*LANES-1:0] wr_mask;
  logic [SLICES*MAP_ALL_BITS-1:0] wr_map;
  logic [SLICES*REG_BITS-1:0] wr_dst;

  vrf_load_scatter u_scatter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wb_port_rst_n (core_port_rst_n[WB_GATE +: SLICES]),
    .ld_port_rst_n (core_port_rst_n[LD_GATE]),
    .scan_en       (scan_en),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_mask       (wb_mask),
    .wb_map        (wb_map),
    .wb_dst        (wb_dst),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_mask       (ld_mask),
    .ld_warp       (ld_warp),
    .ld_dst        (ld_dst),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .wr_map        (wr_map),
    .wr_dst        (wr_dst)
  );

  // registers and the snapshot handshake
  logic snap_request;
  logic snap_clear;
  logic snap_request_sync;
  logic snap_clear_sync;
  logic snap_ack;
  logic snap_ack_sync;
  logic apb_reset_sync_n;

  vrf_apb_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .overflow_event    (overflow_event),
    .report_event      (report_event),
    .opnd_valid        (opnd_valid),
    .opnd_ready        (opnd_ready),
    .opnd_beat         (opnd_beat),
    .op_done           (slice_op_done),
    .snap_request_sync (snap_request_sync),
    .snap_clear_sync   (snap_clear_sync),
    .apb_reset_sync_n  (apb_reset_sync_n),
    .snap_ack          (snap_ack),
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .port_presetn      (apb_port_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .snap_request      (snap_request),
    .snap_clear        (snap_clear),
    .snap_ack_sync     (snap_ack_sync)
  );

  vrf_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk),
    .d   ({snap_clear, snap_request}),
    .q   ({snap_clear_sync, snap_request_sync})
  );

  // the APB domain's reset, for the snapshot registers' clear
  vrf_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_reset_sync_n)
  );

  vrf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // the top's own chains are stitched by the flow
  logic unused_top_scan;

  assign unused_top_scan = ^scan_in[SLICES*SLICE_CHAINS +: TOP_CHAINS];
  assign scan_out[SLICES*SLICE_CHAINS +: TOP_CHAINS] = '0;

  // slices
  vrf_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .op_valid   (slice_op_valid[0]),
    .op_data    (slice_op_data[0*OP_BITS +: OP_BITS]),
    .op_mask    (slice_op_mask[0*LANES +: LANES]),
    .op_done    (slice_op_done[0*WARPS +: WARPS]),
    .wr_valid   (wr_valid[0]),
    .wr_data    (wr_data[0*DATA_BITS +: DATA_BITS]),
    .wr_mask    (wr_mask[0*LANES +: LANES]),
    .wr_map     (wr_map[0*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .wr_dst     (wr_dst[0*REG_BITS +: REG_BITS]),
    .opnd_valid (opnd_valid[0]),
    .opnd_ready (opnd_ready[0]),
    .opnd_a     (opnd_a[0*DATA_BITS +: DATA_BITS]),
    .opnd_b     (opnd_b[0*DATA_BITS +: DATA_BITS]),
    .opnd_mask  (opnd_mask[0*LANES +: LANES]),
    .opnd_map   (opnd_map[0*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .opnd_dst   (opnd_dst[0*REG_BITS +: REG_BITS]),
    .opnd_pc    (opnd_pc[0*PC_BITS +: PC_BITS]),
    .opnd_ctrl  (opnd_ctrl[0*CTRL_BITS +: CTRL_BITS]),
    .opnd_beat  (opnd_beat[0])
  );

  vrf_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .op_valid   (slice_op_valid[1]),
    .op_data    (slice_op_data[1*OP_BITS +: OP_BITS]),
    .op_mask    (slice_op_mask[1*LANES +: LANES]),
    .op_done    (slice_op_done[1*WARPS +: WARPS]),
    .wr_valid   (wr_valid[1]),
    .wr_data    (wr_data[1*DATA_BITS +: DATA_BITS]),
    .wr_mask    (wr_mask[1*LANES +: LANES]),
    .wr_map     (wr_map[1*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .wr_dst     (wr_dst[1*REG_BITS +: REG_BITS]),
    .opnd_valid (opnd_valid[1]),
    .opnd_ready (opnd_ready[1]),
    .opnd_a     (opnd_a[1*DATA_BITS +: DATA_BITS]),
    .opnd_b     (opnd_b[1*DATA_BITS +: DATA_BITS]),
    .opnd_mask  (opnd_mask[1*LANES +: LANES]),
    .opnd_map   (opnd_map[1*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .opnd_dst   (opnd_dst[1*REG_BITS +: REG_BITS]),
    .opnd_pc    (opnd_pc[1*PC_BITS +: PC_BITS]),
    .opnd_ctrl  (opnd_ctrl[1*CTRL_BITS +: CTRL_BITS]),
    .opnd_beat  (opnd_beat[1])
  );

  vrf_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .op_valid   (slice_op_valid[2]),
    .op_data    (slice_op_data[2*OP_BITS +: OP_BITS]),
    .op_mask    (slice_op_mask[2*LANES +: LANES]),
    .op_done    (slice_op_done[2*WARPS +: WARPS]),
    .wr_valid   (wr_valid[2]),
    .wr_data    (wr_data[2*DATA_BITS +: DATA_BITS]),
    .wr_mask    (wr_mask[2*LANES +: LANES]),
    .wr_map     (wr_map[2*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .wr_dst     (wr_dst[2*REG_BITS +: REG_BITS]),
    .opnd_valid (opnd_valid[2]),
    .opnd_ready (opnd_ready[2]),
    .opnd_a     (opnd_a[2*DATA_BITS +: DATA_BITS]),
    .opnd_b     (opnd_b[2*DATA_BITS +: DATA_BITS]),
    .opnd_mask  (opnd_mask[2*LANES +: LANES]),
    .opnd_map   (opnd_map[2*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .opnd_dst   (opnd_dst[2*REG_BITS +: REG_BITS]),
    .opnd_pc    (opnd_pc[2*PC_BITS +: PC_BITS]),
    .opnd_ctrl  (opnd_ctrl[2*CTRL_BITS +: CTRL_BITS]),
    .opnd_beat  (opnd_beat[2])
  );

  vrf_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .op_valid   (slice_op_valid[3]),
    .op_data    (slice_op_data[3*OP_BITS +: OP_BITS]),
    .op_mask    (slice_op_mask[3*LANES +: LANES]),
    .op_done    (slice_op_done[3*WARPS +: WARPS]),
    .wr_valid   (wr_valid[3]),
    .wr_data    (wr_data[3*DATA_BITS +: DATA_BITS]),
    .wr_mask    (wr_mask[3*LANES +: LANES]),
    .wr_map     (wr_map[3*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .wr_dst     (wr_dst[3*REG_BITS +: REG_BITS]),
    .opnd_valid (opnd_valid[3]),
    .opnd_ready (opnd_ready[3]),
    .opnd_a     (opnd_a[3*DATA_BITS +: DATA_BITS]),
    .opnd_b     (opnd_b[3*DATA_BITS +: DATA_BITS]),
    .opnd_mask  (opnd_mask[3*LANES +: LANES]),
    .opnd_map   (opnd_map[3*MAP_ALL_BITS +: MAP_ALL_BITS]),
    .opnd_dst   (opnd_dst[3*REG_BITS +: REG_BITS]),
    .opnd_pc    (opnd_pc[3*PC_BITS +: PC_BITS]),
    .opnd_ctrl  (opnd_ctrl[3*CTRL_BITS +: CTRL_BITS]),
    .opnd_beat  (opnd_beat[3])
  );

endmodule
