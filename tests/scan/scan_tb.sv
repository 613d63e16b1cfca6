`timescale 1ns/1ps
module scan_tb;
  `include "scan_chains.svh"

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic seen [CHAINS][CLOCKS+1];

  always #(HALF_PERIOD) clock = ~clock;

  `include "scan_dut.svh"

  // pattern: a run of six ones, the chain number with each bit followed by its complement, then 0011
  // repeated; no run of six appears anywhere else, so the pattern and its complement have one alignment
  function automatic logic pattern(int chain, int position);
    int pair;
    if (position < 8) return !(position == 0 || position == 7);
    if (position < 24) begin
      pair = (position - 8) / 2;
      return chain[7 - pair] ^ ((position - 8) % 2);
    end
    return (position % 4) >= 2;
  endfunction

  // clocks after which chain `source` shows its own pattern at scan_out[chain], or -1
  function automatic int delay_of(int chain, int source, output logic inverted);
    bit same, opposite;
    for (int delay = 1; delay + WINDOW - 1 <= CLOCKS; delay++) begin
      same = 1;
      opposite = 1;
      for (int bit_index = 0; bit_index < WINDOW && (same || opposite); bit_index++) begin
        same &= seen[chain][delay + bit_index] === pattern(source, bit_index);
        opposite &= seen[chain][delay + bit_index] === !pattern(source, bit_index);
      end
      if (same || opposite) begin
        inverted = opposite;
        return delay;
      end
    end
    return -1;
  endfunction

  int failed = 0;
  int checked = 0;
  int wrong;
  int first_wrong;
  int measured;
  int source;
  logic inverted;
  logic expected;
  string note;
  string failures;

  initial begin
    // shift: scan_in changes and scan_out is sampled on the falling edge
    for (int cycle = 0; cycle < CLOCKS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle + 1] = scan_out[chain];
    end

    // every bit after exactly the chain length; each flop passes on QN, so an odd chain inverts
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first_wrong = -1;
      for (int position = 0; LENGTHS[chain] + position <= CLOCKS; position++) begin
        expected = pattern(chain, position) ^ (LENGTHS[chain] % 2);
        if (seen[chain][LENGTHS[chain] + position] !== expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = LENGTHS[chain] + position;
        end
        checked++;
      end
      measured = delay_of(chain, chain, inverted);
      note = "";
      if (measured < 0) begin
        for (source = 0; source < CHAINS; source++) begin
          measured = delay_of(chain, source, inverted);
          if (measured >= 0) break;
        end
        if (measured >= 0)
          $sformat(note, ", shows the pattern of chain %0d after %0d clocks", source, measured);
        else
          note = ", shows no chain's pattern";
        measured = -1;
      end else if (inverted != LENGTHS[chain] % 2) begin
        note = ", inverted";
      end
      if (wrong == 0 && measured == LENGTHS[chain] && note == "") begin
        $display("chain %0d: %0d flops, measured %0d, %0d bits returned", chain, LENGTHS[chain], measured,
                 CLOCKS - LENGTHS[chain] + 1);
      end else begin
        failed++;
        failures = {failures, $sformatf(" %0d", chain)};
        $display("SCAN FAIL chain %0d: %0d flops, measured %s, %0d of %0d bits wrong from clock %0d%s", chain,
                 LENGTHS[chain], measured < 0 ? "none" : $sformatf("%0d", measured), wrong,
                 CLOCKS - LENGTHS[chain] + 1, first_wrong, note);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d clocks, %0d bits checked", CHAINS, CLOCKS, checked);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains:%s", failed, CHAINS, failures);
    end
    $finish;
  end
endmodule
