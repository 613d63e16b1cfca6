module vrf_load_scatter
  import vrf_pkg::*;
#(
  localparam int SLICE_BITS = $clog2(SLICES),
  localparam int GLOBAL_WARP_BITS = SLICE_BITS + WARP_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICES-1:0] wb_port_rst_n,
  input  logic ld_port_rst_n,
  input  logic scan_en,

  // writeback, one port per slice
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

  // slice write ports
  output logic [SLICES-1:0] wr_valid,
  output logic [SLICES*DATA_BITS-1:0] wr_data,
  output logic [SLICES*LANES-1:0] wr_mask,
  output logic [SLICES*MAP_ALL_BITS-1:0] wr_map,
  output logic [SLICES*REG_BITS-1:0] wr_dst
);

  localparam int HOME_BITS = MAP_DONE - MAP_HOME_LSB;
  localparam int PAIR_LANES = LANES / PAIRS;

  // load register
  logic load_clk;
  logic load_valid;
  logic load_accept;
  logic load_valid_next;
  logic ld_ready_q;
  logic [SLICES-1:0] load_send;
  logic [SLICES-1:0] load_send_next;
  logic [DATA_BITS-1:0] load_data;
  logic [LANES-1:0] load_mask;
  logic [GLOBAL_WARP_BITS-1:0] load_warp;
  logic [REG_BITS-1:0] load_dst;
  logic [SLICE_BITS-1:0] load_slice;
  logic [SLICE_BITS-1:0] load_slice_next;
  logic [MAP_ALL_BITS-1:0] load_map;

  assign ld_ready = ld_ready_q & ld_port_rst_n;
  assign load_accept = ld_valid & ld_ready;

  // the gate opens on the ready register alone, as ld_valid comes too late for a clock gate's enable: a load is
  // read only while load_valid holds, which only an accept sets, so what the register takes from a cycle without
  // one is never read, and every accepted load is taken at its own edge as before
  vrf_clock_gate u_load_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ld_ready),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= ld_data;
    load_mask <= ld_mask;
    load_warp <= ld_warp;
    load_dst <= ld_dst;
  end

  assign load_slice = load_warp[WARP_BITS +: SLICE_BITS];
  assign load_valid_next = load_accept | (load_valid & ~(|load_send));
  assign load_slice_next = load_accept ? ld_warp[WARP_BITS +: SLICE_BITS] : load_slice;

  // the sends and readies of the next cycle are registered, so the write
  // multiplexers and the ready ports start at flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_send <= '0;
      ld_ready_q <= 1'b1;
    end else begin
      load_valid <= load_valid_next;
      load_send <= load_send_next;
      ld_ready_q <= ~load_valid_next | (|load_send_next);
    end
  end

  // identity map of a load
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_load_map
    assign load_map[pair*MAP_BITS + MAP_VALID] = |load_mask[pair*PAIR_LANES +: PAIR_LANES];
    assign load_map[pair*MAP_BITS + MAP_WARP_LSB +: WARP_BITS] = load_warp[WARP_BITS-1:0];
    assign load_map[pair*MAP_BITS + MAP_HOME_LSB +: HOME_BITS] = HOME_BITS'(pair);
    assign load_map[pair*MAP_BITS + MAP_DONE] = 1'b0;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic result_clk;
    logic result_valid;
    logic result_accept;
    logic result_send;
    logic result_valid_next;
    logic result_send_next;
    logic wb_ready_q;
    logic load_here;
    logic load_here_next;
    logic conflict;
    logic load_turn;
    logic load_turn_next;
    logic [DATA_BITS-1:0] result_data;
    logic [LANES-1:0] result_mask;
    logic [MAP_ALL_BITS-1:0] result_map;
    logic [REG_BITS-1:0] result_dst;

    // writeback register
    assign wb_ready[s] = wb_ready_q & wb_port_rst_n[s];
    assign result_accept = wb_valid[s] & wb_ready[s];

    // the gate opens on the ready register alone, as at the load register: a result is read only while
    // result_valid holds, which only an accept sets
    vrf_clock_gate u_result_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (wb_ready[s]),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_data <= wb_data[s*DATA_BITS +: DATA_BITS];
      result_mask <= wb_mask[s*LANES +: LANES];
      result_map <= wb_map[s*MAP_ALL_BITS +: MAP_ALL_BITS];
      result_dst <= wb_dst[s*REG_BITS +: REG_BITS];
    end

    // grant: the writeback goes at the first conflict, then they alternate
    assign load_here = load_valid & (load_slice == SLICE_BITS'(s));
    assign conflict = load_here & result_valid;
    assign result_valid_next = result_accept | (result_valid & ~result_send);
    assign load_turn_next = load_turn ^ conflict;
    assign load_here_next = load_valid_next & (load_slice_next == SLICE_BITS'(s));
    assign load_send_next[s] = load_here_next & (~result_valid_next | load_turn_next);
    assign result_send_next = result_valid_next & ~(load_here_next & load_turn_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
        result_send <= 1'b0;
        load_turn <= 1'b0;
        wb_ready_q <= 1'b1;
      end else begin
        result_valid <= result_valid_next;
        result_send <= result_send_next;
        load_turn <= load_turn_next;
        wb_ready_q <= ~result_valid_next | result_send_next;
      end
    end

    // write multiplexer
    assign wr_valid[s] = load_send[s] | result_send;
    assign wr_data[s*DATA_BITS +: DATA_BITS] = load_send[s] ? load_data : result_data;
    assign wr_mask[s*LANES +: LANES] = load_send[s] ? load_mask : result_mask;
    assign wr_map[s*MAP_ALL_BITS +: MAP_ALL_BITS] = load_send[s] ? load_map : result_map;
    assign wr_dst[s*REG_BITS +: REG_BITS] = load_send[s] ? load_dst : result_dst;
  end

endmodule
