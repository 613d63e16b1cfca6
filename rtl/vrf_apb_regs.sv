module vrf_apb_regs
  import vrf_pkg::*;
#(
  localparam int APB_ADDR_BITS = 12,
  localparam int APB_DATA_BITS = 32,
  localparam int GLOBAL_WARPS = SLICES * WARPS
) (
  // core side
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic overflow_event,
  input  logic report_event,
  input  logic [SLICES-1:0] opnd_valid,
  input  logic [SLICES-1:0] opnd_ready,
  input  logic [SLICES-1:0] opnd_beat,
  input  logic [GLOBAL_WARPS-1:0] op_done,
  input  logic snap_request_sync,
  input  logic snap_clear_sync,
  input  logic apb_reset_sync_n,
  output logic snap_ack,

  // APB side
  input  logic pclk,
  input  logic presetn,
  input  logic port_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic snap_request,
  output logic snap_clear,
  input  logic snap_ack_sync
);

  localparam int WORD_BITS = APB_ADDR_BITS - 2;
  localparam int ID_WORD = 0;
  localparam int SCRATCH_WORD = 1;
  localparam int SNAP_WORD = 2;
  localparam int STATUS_WORD = 3;
  localparam int ISSUES_WORD = 4;
  localparam int OPS_WORD = ISSUES_WORD + SLICES;
  localparam int WORDS = OPS_WORD + SLICES;
  localparam int REQUEST_BIT = 0;
  localparam int CLEAR_BIT = 1;
  localparam int BUSY_BIT = 8;
  localparam int STATUS_BITS = 2;
  localparam int DONE_BITS = $clog2(WARPS + 1);

  // core side: live status and counters
  logic copy;
  logic wipe;
  logic [SLICES-1:0] issue_seen;
  logic [GLOBAL_WARPS-1:0] done_seen;
  logic [SLICES-1:0][DONE_BITS-1:0] done_count;
  logic [STATUS_BITS-1:0] status;
  logic [SLICES-1:0][APB_DATA_BITS-1:0] issues;
  logic [SLICES-1:0][APB_DATA_BITS-1:0] ops;

  // no copy while the core domain is in reset, so that a core reset alone leaves the snapshot as it is
  assign copy = snap_request_sync & ~snap_ack & rst_n;
  assign wipe = copy & snap_clear_sync;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      done_count[s] = '0;
      for (int w = 0; w < WARPS; w++) begin
        done_count[s] = done_count[s] + DONE_BITS'(done_seen[s*WARPS + w]);
      end
    end
  end

  // issue and completion events are registered first; a wipe keeps those of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
      issue_seen <= '0;
      done_seen <= '0;
      status <= '0;
      issues <= '0;
      ops <= '0;
    end else begin
      snap_ack <= snap_request_sync;
      issue_seen <= opnd_valid & opnd_ready & ~opnd_beat;
      done_seen <= op_done;
      status <= (wipe ? '0 : status) | {report_event, overflow_event};
      // wipe after the sum, so the adders start at registers
      for (int s = 0; s < SLICES; s++) begin
        issues[s] <= wipe ? APB_DATA_BITS'(issue_seen[s]) : issues[s] + APB_DATA_BITS'(issue_seen[s]);
        ops[s] <= wipe ? APB_DATA_BITS'(done_count[s]) : ops[s] + APB_DATA_BITS'(done_count[s]);
      end
    end
  end

  // snapshot registers, written at the copy and cleared only while both domains are in reset, when no APB
  // transfer can read them
  logic snap_rst_n;
  logic snap_clk;
  logic [STATUS_BITS-1:0] snap_status;
  logic [SLICES-1:0][APB_DATA_BITS-1:0] snap_issues;
  logic [SLICES-1:0][APB_DATA_BITS-1:0] snap_ops;

  assign snap_rst_n = rst_n | apb_reset_sync_n;

  vrf_clock_gate u_snap_gate (
    .clk     (clk),
    .rst_n   (snap_rst_n),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!snap_rst_n) begin
      snap_status <= '0;
      snap_issues <= '0;
      snap_ops <= '0;
    end else begin
      snap_status <= status;
      snap_issues <= issues;
      snap_ops <= ops;
    end
  end

  // APB side
  logic setup;
  logic access;
  logic [WORD_BITS-1:0] word;
  logic snap_setup;
  logic snap_armed;
  logic snap_write;
  logic busy;
  logic [APB_DATA_BITS-1:0] scratch;
  logic [WORDS-1:0][APB_DATA_BITS-1:0] readable;
  logic [APB_DATA_BITS-1:0] read_value;
  logic [APB_DATA_BITS-1:0] read_q;
  logic error_q;

  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign word = apb_paddr[APB_ADDR_BITS-1:2];
  assign busy = snap_request | snap_ack_sync;
  assign snap_setup = setup & apb_pwrite & (word == WORD_BITS'(SNAP_WORD)) & ~busy;
  assign snap_write = access & snap_armed & apb_pwdata[REQUEST_BIT];

  logic [1:0] unused_byte_bits;
  assign unused_byte_bits = apb_paddr[1:0];

  always_comb begin
    readable = '0;
    readable[ID_WORD] = ID_VALUE;
    readable[SCRATCH_WORD] = scratch;
    readable[SNAP_WORD][REQUEST_BIT] = busy;
    readable[SNAP_WORD][CLEAR_BIT] = snap_clear;
    readable[SNAP_WORD][BUSY_BIT] = busy;
    // the snapshot is read only while no copy is under way, so that the
    // acknowledge's synchronizer qualifies every bit that crosses from clk
    readable[STATUS_WORD][STATUS_BITS-1:0] = snap_status & {STATUS_BITS{~busy}};
    for (int s = 0; s < SLICES; s++) begin
      readable[ISSUES_WORD + s] = snap_issues[s] & {APB_DATA_BITS{~busy}};
      readable[OPS_WORD + s] = snap_ops[s] & {APB_DATA_BITS{~busy}};
    end
  end

  assign read_value = (word < WORD_BITS'(WORDS)) ? readable[word] : '0;

  // read data is taken in the setup phase, as the inputs come late in the cycle
  always_ff @(posedge pclk) begin
    if (setup) begin
      read_q <= read_value;
    end
  end

  // the clear bit is taken in the setup phase, a cycle ahead of the request, so both cross cleanly. The
  // request rises at the write's own edge, so it lasts a whole pclk period even when an APB reset follows
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      error_q <= 1'b0;
      scratch <= '0;
      snap_armed <= 1'b0;
      snap_request <= 1'b0;
      snap_clear <= 1'b0;
    end else begin
      if (setup) begin
        error_q <= word >= WORD_BITS'(WORDS);
      end
      if (access & apb_pwrite & (word == WORD_BITS'(SCRATCH_WORD))) begin
        scratch <= apb_pwdata;
      end
      if (snap_setup) begin
        snap_clear <= apb_pwdata[CLEAR_BIT];
      end
      snap_armed <= snap_setup;
      snap_request <= snap_write | (snap_request & ~snap_ack_sync);
    end
  end

  assign apb_prdata = read_q;
  assign apb_pready = port_presetn;
  assign apb_pslverr = error_q;

endmodule
