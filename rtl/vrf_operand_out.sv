module vrf_operand_out
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic go,
  output logic skid_valid,

  input  logic iss_valid,
  input  logic [REG_BITS-1:0] iss_dst,
  input  logic [PC_BITS-1:0] iss_pc,
  input  logic [CTRL_BITS-1:0] iss_ctrl,

  input  logic beat_valid,
  input  logic beat_c,
  input  logic [DATA_BITS-1:0] a_data,
  input  logic [DATA_BITS-1:0] b_data,
  input  logic [MAP_ALL_BITS-1:0] map_bus,
  input  logic [LANES-1:0] map_mask,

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

  typedef struct packed {
    logic [REG_BITS-1:0] dst;
    logic [PC_BITS-1:0] pc;
    logic [CTRL_BITS-1:0] ctrl;
  } fields_t;

  typedef struct packed {
    logic [DATA_BITS-1:0] a;
    logic [DATA_BITS-1:0] b;
    logic [LANES-1:0] mask;
    logic [MAP_ALL_BITS-1:0] map;
    fields_t fields;
    logic c;
  } beat_t;

  logic fields_load;
  logic fields_clk;
  fields_t fields;
  beat_t arriving;
  logic arrive;
  logic out_valid;
  logic out_fill;
  logic skid_load;
  logic out_open;
  logic skid_open;
  logic out_valid_next;
  logic skid_valid_next;
  logic out_clk;
  logic skid_clk;
  beat_t out_next;
  beat_t out_beat;
  beat_t skid_beat;

  // op fields beside the read at E3
  assign fields_load = go & iss_valid;

  vrf_clock_gate u_fields_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (fields_load),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields <= '{dst: iss_dst, pc: iss_pc, ctrl: iss_ctrl};
  end

  assign arriving = '{a: a_data, b: b_data, mask: map_mask, map: map_bus, fields: fields, c: beat_c};

  // output beat and skid beat
  assign arrive = go & beat_valid;
  // the output beat loads while it is free or being taken; in reset it loads too (its gate is open then and
  // out_valid is 0), so that its control fields (opnd_beat, opnd_mask, opnd_map) are known once reset has acted;
  // rst_n joins on the side of the register outputs, away from opnd_ready
  assign out_fill = (skid_valid | arrive | ~rst_n) & (~out_valid | opnd_ready);
  assign skid_load = arrive & out_valid & ~opnd_ready;
  assign out_valid_next = skid_valid | arrive | (out_valid & ~opnd_ready);
  assign skid_valid_next = (skid_valid & ~opnd_ready) | skid_load;

  // the gates open on register outputs alone, and opnd_ready selects behind them, because it comes too late
  // for a clock gate's enable
  assign out_open = skid_valid | arrive;
  assign skid_open = arrive & out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      go <= 1'b1;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      // two beats held only when opnd_ready was 0
      go <= ~out_valid_next | opnd_ready;
    end
  end

  vrf_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (out_open),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // the slice zeroes a and b beside a skid beat, so an or merges them
  always_comb begin
    out_next = skid_valid ? skid_beat : arriving;
    out_next.a = ({DATA_BITS{skid_valid}} & skid_beat.a) | arriving.a;
    out_next.b = ({DATA_BITS{skid_valid}} & skid_beat.b) | arriving.b;
  end

  always_ff @(posedge out_clk)
    if (out_fill)
      out_beat <= out_next;

  vrf_clock_gate u_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (skid_open),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk)
    if (skid_load)
      skid_beat <= arriving;

  // rst_n to opnd_valid is a false path, which holds only while a reset edge clears out_valid
  assert property (@(posedge clk) !rst_n |=> !out_valid);

  assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> ~|{a_data, b_data});

  // valid falls with the reset pin, ahead of the first reset edge
  assign opnd_valid = out_valid & rst_n;
  assign opnd_a = out_beat.a;
  assign opnd_b = out_beat.b;
  assign opnd_mask = out_beat.mask;
  assign opnd_map = out_beat.map;
  assign opnd_dst = out_beat.fields.dst;
  assign opnd_pc = out_beat.fields.pc;
  assign opnd_ctrl = out_beat.fields.ctrl;
  assign opnd_beat = out_beat.c;

endmodule
