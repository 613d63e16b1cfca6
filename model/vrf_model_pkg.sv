package vrf_model_pkg;

  import vrf_pkg::*;

  localparam int GLOBAL_WARPS = SLICES * WARPS;

  // a pop may hold op_ready low this many edges after the edge of the pop
  localparam int REFILL_EDGES = 6;

  // a multi-pop op may wait in the top this many edges at most
  localparam int DEFER_LIMIT = 64;
  localparam int HYPOTHESIS_LIMIT = 64;

  localparam int HISTORY_DEPTH = 4096;

  // an event reaches its counter up to this many edges after the model sees it
  localparam int COUNT_DELAY = 2;

  bit trace_on = 0;

  // select rule of the ECO revision: every eighth merge may go to one diverged warp alone
  bit starvation_guard = 0;
  localparam int GUARD_ROUND = 8;

  // pins sampled at one edge of clk
  class vrf_pins;
    bit in_reset;
    bit quiet;
    realtime now;
    bit [SLICES-1:0] op_valid;
    bit [SLICES*OP_BITS-1:0] op_data;
    bit [GLOBAL_WARPS-1:0] op_ready;
    bit br_valid;
    bit br_ready;
    bit [4:0] br_warp;
    bit [31:0] br_report;
    bit [31:0] br_taken;
    bit [31:0] br_rpc;
    bit [31:0] br_taken_pc;
    bit [31:0] br_fall_pc;
    bit [SLICES-1:0] wb_valid;
    bit [SLICES-1:0] wb_ready;
    bit [SLICES*DATA_BITS-1:0] wb_data;
    bit [SLICES*LANES-1:0] wb_mask;
    bit [SLICES*MAP_ALL_BITS-1:0] wb_map;
    bit [SLICES*REG_BITS-1:0] wb_dst;
    bit ld_valid;
    bit ld_ready;
    bit [DATA_BITS-1:0] ld_data;
    bit [LANES-1:0] ld_mask;
    bit [4:0] ld_warp;
    bit [REG_BITS-1:0] ld_dst;
    bit [SLICES-1:0] opnd_valid;
    bit [SLICES-1:0] opnd_ready;
    bit [SLICES*DATA_BITS-1:0] opnd_a;
    bit [SLICES*DATA_BITS-1:0] opnd_b;
    bit [SLICES*LANES-1:0] opnd_mask;
    bit [SLICES*MAP_ALL_BITS-1:0] opnd_map;
    bit [SLICES*REG_BITS-1:0] opnd_dst;
    bit [SLICES*PC_BITS-1:0] opnd_pc;
    bit [SLICES*CTRL_BITS-1:0] opnd_ctrl;
    bit [SLICES-1:0] opnd_beat;
    bit [SLICES*PAIRS-1:0] a_unknown;
    bit [SLICES*PAIRS-1:0] b_unknown;
  endclass

  class vrf_op;
    int id;
    bit [2:0] warp;
    bit [PC_BITS-1:0] pc;
    bit [4:0] src_a;
    bit [4:0] src_b;
    bit [4:0] src_c;
    bit [4:0] dst;
    bit [1:0] nsrc;
    bit [CTRL_BITS-1:0] ctrl;
    bit [LANES-1:0] mask;
    bit [LANES-1:0] pending;
    longint head_since;

    function void unpack(bit [OP_BITS-1:0] raw);
      warp = raw[OP_WARP_LSB +: WARP_BITS];
      pc = raw[OP_PC_LSB +: PC_BITS];
      src_a = raw[OP_SRC_A_LSB +: REG_BITS];
      src_b = raw[OP_SRC_B_LSB +: REG_BITS];
      src_c = raw[OP_SRC_C_LSB +: REG_BITS];
      dst = raw[OP_DST_LSB +: REG_BITS];
      nsrc = raw[OP_NSRC_LSB +: 2];
      ctrl = raw[OP_CTRL_LSB +: CTRL_BITS];
    endfunction

    function vrf_op copy();
      vrf_op c;
      c = new;
      c.id = id;
      c.warp = warp;
      c.pc = pc;
      c.src_a = src_a;
      c.src_b = src_b;
      c.src_c = src_c;
      c.dst = dst;
      c.nsrc = nsrc;
      c.ctrl = ctrl;
      c.mask = mask;
      c.pending = pending;
      c.head_since = head_since;
      return c;
    endfunction
  endclass

  // one beat as it stands at the opnd_ pins
  class vrf_beat;
    bit [DATA_BITS-1:0] a;
    bit [DATA_BITS-1:0] b;
    bit [DATA_BITS-1:0] a_care;
    bit [DATA_BITS-1:0] b_care;
    bit [LANES-1:0] mask;
    bit [MAP_ALL_BITS-1:0] map;
    bit [REG_BITS-1:0] dst;
    bit [PC_BITS-1:0] pc;
    bit [CTRL_BITS-1:0] ctrl;
    bit c_beat;
    int op_ids[$];

    function vrf_beat copy();
      vrf_beat c;
      c = new;
      c.a = a;
      c.b = b;
      c.a_care = a_care;
      c.b_care = b_care;
      c.mask = mask;
      c.map = map;
      c.dst = dst;
      c.pc = pc;
      c.ctrl = ctrl;
      c.c_beat = c_beat;
      c.op_ids = op_ids;
      return c;
    endfunction

    function string describe();
      string text;
      text = $sformatf("beat %0d pc %h dst %0d mask %h", c_beat, pc, dst, mask);
      for (int lane = 0; lane < PAIRS; lane++) begin
        if (map[lane*MAP_BITS + MAP_VALID])
          text = {text, $sformatf(" L%0d=w%0d/h%0d%s", lane, map[lane*MAP_BITS + MAP_WARP_LSB +: 3],
                                  map[lane*MAP_BITS + MAP_HOME_LSB +: 4],
                                  map[lane*MAP_BITS + MAP_DONE] ? "d" : "")};
      end
      return text;
    endfunction
  endclass

  // an issue between its select edge and its last beat
  class vrf_issue;
    longint select_adv;
    int ab_after;
    int c_after;
    int read_a;
    int read_b;
    int read_c;
    int reads;
    bit [4:0] src_a;
    bit [4:0] src_b;
    bit [4:0] src_c;
    bit lane_valid[PAIRS];
    bit [2:0] lane_warp[PAIRS];
    bit [3:0] lane_home[PAIRS];
    vrf_beat ab;
    vrf_beat c;

    function vrf_issue copy();
      vrf_issue n;
      n = new;
      n.select_adv = select_adv;
      n.ab_after = ab_after;
      n.c_after = c_after;
      n.read_a = read_a;
      n.read_b = read_b;
      n.read_c = read_c;
      n.reads = reads;
      n.src_a = src_a;
      n.src_b = src_b;
      n.src_c = src_c;
      n.lane_valid = lane_valid;
      n.lane_warp = lane_warp;
      n.lane_home = lane_home;
      n.ab = ab.copy();
      if (c != null) n.c = c.copy();
      return n;
    endfunction

    function int last_adv();
      return int'(select_adv) + ((c_after > 0) ? c_after : ab_after) + 1;
    endfunction
  endclass

  // a write on its way to the macros
  class vrf_write;
    longint visible;
    int slice;
    bit [4:0] dst;
    int count;
    bit [2:0] warp[LANES];
    bit [4:0] thread[LANES];
    bit [31:0] data[LANES];
  endclass

  class vrf_regfile;
    bit [31:0] value[SLICES][WARPS][REGS][LANES];
    bit known[SLICES][WARPS][REGS][LANES];
    vrf_write queue[$];

    function new();
      foreach (known[s, w, r, t]) known[s][w][r][t] = 0;
    endfunction

    function void apply(longint cycle);
      while (queue.size() > 0 && queue[0].visible <= cycle) begin
        vrf_write entry;
        entry = queue.pop_front();
        for (int i = 0; i < entry.count; i++) begin
          value[entry.slice][entry.warp[i]][entry.dst][entry.thread[i]] = entry.data[i];
          known[entry.slice][entry.warp[i]][entry.dst][entry.thread[i]] = 1;
        end
      end
    endfunction

    // a reset may or may not let a write that is already sent reach the macros
    function void forget_pending(longint cycle);
      apply(cycle);
      foreach (queue[q]) begin
        for (int i = 0; i < queue[q].count; i++)
          known[queue[q].slice][queue[q].warp[i]][queue[q].dst][queue[q].thread[i]] = 0;
      end
      queue.delete();
    endfunction

    function void read_pair(int slice, int warp, int reg_index, int home,
                            output bit [63:0] data, output bit [63:0] care);
      for (int t = 0; t < 2; t++) begin
        data[32*t +: 32] = value[slice][warp][reg_index][2*home + t];
        care[32*t +: 32] = known[slice][warp][reg_index][2*home + t] ? 32'hffff_ffff : 32'h0;
      end
    endfunction
  endclass

  // one slice: windows, select loop, reads and output
  class vrf_slice_model;
    int index;
    vrf_regfile regs;
    vrf_op window[WARPS][WINDOW_DEPTH];
    int count[WARPS];
    int credits[WARPS];
    bit go;
    vrf_beat out[$];
    vrf_issue flight[$];
    longint adv;
    longint next_select;
    longint issues;
    longint ops;
    vrf_op deferred;
    longint deferred_since;
    vrf_beat gone;
    int returning[WARPS];
    bit [2:0] guard_count;
    bit [2:0] guard_pointer;
    int reached[string];

    function new(int slice, vrf_regfile file);
      index = slice;
      regs = file;
      clear();
    endfunction

    function void clear();
      foreach (count[w]) begin
        count[w] = 0;
        credits[w] = 0;
        returning[w] = 0;
      end
      go = 1;
      out.delete();
      flight.delete();
      adv = 0;
      next_select = 1;
      deferred = null;
      guard_count = 3'd0;
      guard_pointer = 3'd7;
    endfunction

    function vrf_slice_model copy();
      vrf_slice_model n;
      n = new(index, regs);
      for (int w = 0; w < WARPS; w++) begin
        n.count[w] = count[w];
        n.credits[w] = credits[w];
        n.returning[w] = returning[w];
        for (int i = 0; i < count[w]; i++) n.window[w][i] = window[w][i].copy();
      end
      n.go = go;
      foreach (out[i]) n.out.push_back(out[i].copy());
      foreach (flight[i]) n.flight.push_back(flight[i].copy());
      n.adv = adv;
      n.next_select = next_select;
      n.issues = issues;
      n.ops = ops;
      if (deferred != null) n.deferred = deferred.copy();
      n.deferred_since = deferred_since;
      n.guard_count = guard_count;
      n.guard_pointer = guard_pointer;
      n.reached = reached;
      return n;
    endfunction

    // state that decides what the slice does from now on
    function string signature(longint cycle);
      string text;
      text = $sformatf("%0d %0d %0d %0d %0d %0d|", go, adv, next_select, deferred != null, guard_count, guard_pointer);
      for (int w = 0; w < WARPS; w++) begin
        text = {text, $sformatf("%0d:%0d/%0d", w, credits[w], returning[w])};
        for (int i = 0; i < count[w]; i++)
          text = {text, $sformatf(",%0d/%h/%0d", window[w][i].id, window[w][i].pending,
                                  (window[w][i].head_since < cycle) ? 0 : 1)};
        text = {text, ";"};
      end
      foreach (out[i]) text = {text, $sformatf("o%0d/%0d", out[i].op_ids.size() ? out[i].op_ids[0] : -1, out[i].c_beat)};
      foreach (flight[i]) begin
        text = {text, $sformatf("f%0d", flight[i].select_adv)};
        for (int k = 0; k < flight[i].ab.op_ids.size(); k++) text = {text, $sformatf(".%0d", flight[i].ab.op_ids[k])};
      end
      return text;
    endfunction

    function bit idle();
      if (out.size() > 0 || flight.size() > 0 || deferred != null) return 0;
      foreach (count[w]) if (count[w] > 0) return 0;
      return 1;
    endfunction

    function int warp_ops(int warp);
      return count[warp] + ((deferred != null && deferred.warp == warp) ? 1 : 0);
    endfunction

    // compare the slice's pins with the head of the output
    function string compare(vrf_pins pins);
      vrf_beat head;
      bit [DATA_BITS-1:0] a;
      bit [DATA_BITS-1:0] b;
      bit valid;
      valid = pins.opnd_valid[index];
      if (out.size() == 0) begin
        if (valid) return "opnd_valid is 1 with no beat due";
        return "";
      end
      head = out[0];
      if (!valid) return $sformatf("opnd_valid is 0, due: %s", head.describe());
      a = pins.opnd_a[index*DATA_BITS +: DATA_BITS];
      b = pins.opnd_b[index*DATA_BITS +: DATA_BITS];
      if (pins.opnd_beat[index] != head.c_beat)
        return $sformatf("opnd_beat %0d, due: %s", pins.opnd_beat[index], head.describe());
      if (pins.opnd_mask[index*LANES +: LANES] != head.mask)
        return $sformatf("opnd_mask %h, due %h: %s", pins.opnd_mask[index*LANES +: LANES], head.mask,
                         head.describe());
      if (pins.opnd_map[index*MAP_ALL_BITS +: MAP_ALL_BITS] != head.map)
        return $sformatf("opnd_map %h, due %h: %s", pins.opnd_map[index*MAP_ALL_BITS +: MAP_ALL_BITS],
                         head.map, head.describe());
      if (pins.opnd_pc[index*PC_BITS +: PC_BITS] != head.pc)
        return $sformatf("opnd_pc %h, due %h", pins.opnd_pc[index*PC_BITS +: PC_BITS], head.pc);
      if (pins.opnd_dst[index*REG_BITS +: REG_BITS] != head.dst)
        return $sformatf("opnd_dst %0d, due %0d: %s", pins.opnd_dst[index*REG_BITS +: REG_BITS], head.dst,
                         head.describe());
      if (pins.opnd_ctrl[index*CTRL_BITS +: CTRL_BITS] != head.ctrl)
        return $sformatf("opnd_ctrl %h, due %h", pins.opnd_ctrl[index*CTRL_BITS +: CTRL_BITS], head.ctrl);
      for (int lane = 0; lane < PAIRS; lane++) begin
        if (pins.a_unknown[index*PAIRS + lane] && head.a_care[64*lane +: 64] != 0)
          return $sformatf("opnd_a lane %0d is unknown: %s", lane, head.describe());
        if (pins.b_unknown[index*PAIRS + lane] && head.b_care[64*lane +: 64] != 0)
          return $sformatf("opnd_b lane %0d is unknown: %s", lane, head.describe());
        if (((a[64*lane +: 64] ^ head.a[64*lane +: 64]) & head.a_care[64*lane +: 64]) != 0)
          return $sformatf("opnd_a lane %0d %h, due %h: %s", lane, a[64*lane +: 64], head.a[64*lane +: 64],
                           head.describe());
        if (((b[64*lane +: 64] ^ head.b[64*lane +: 64]) & head.b_care[64*lane +: 64]) != 0)
          return $sformatf("opnd_b lane %0d %h, due %h: %s", lane, b[64*lane +: 64], head.b[64*lane +: 64],
                           head.describe());
      end
      return "";
    endfunction

    function void promote(int warp, longint cycle);
      for (int i = 1; i < count[warp]; i++) window[warp][i-1] = window[warp][i];
      count[warp]--;
      window[warp][count[warp]] = null;
      if (count[warp] > 0) window[warp][0].head_since = cycle;
    endfunction

    function void finish(int warp, longint cycle);
      ops++;
      returning[warp]++;
      promote(warp, cycle);
    endfunction

    // a head is diverged when some but not all of its threads are pending
    function bit diverged(bit [LANES-1:0] pending);
      return pending != 0 && pending != '1;
    endfunction

    // the warp that a guard merge serves, or -1
    function int guard_choice(bit eligible[WARPS]);
      for (int offset = 1; offset <= WARPS; offset++) begin
        int w;
        w = (guard_pointer + offset) % WARPS;
        if (eligible[w] && diverged(window[w][0].pending)) return w;
      end
      return -1;
    endfunction

    function void select(longint cycle);
      bit eligible[WARPS];
      bit member[WARPS];
      int lead;
      int chosen;
      int chosen_warp[COLUMNS];
      int chosen_pair[COLUMNS];
      bit [1:0] chosen_threads[COLUMNS];
      bit [LANES-1:0] prior[WARPS];
      int owner[PAIRS];
      bit lane_used[PAIRS];
      int lane_of[COLUMNS];
      vrf_issue issue;
      vrf_op head;
      int reads;

      for (int w = 0; w < WARPS; w++) eligible[w] = count[w] > 0 && window[w][0].head_since < cycle;

      // retire empty heads
      for (int w = 0; w < WARPS; w++) begin
        if (eligible[w] && window[w][0].mask == 0) begin
          reached["retired"]++;
          finish(w, cycle);
          eligible[w] = 0;
        end
      end

      // lead and group
      lead = -1;
      for (int w = WARPS - 1; w >= 0; w--) if (eligible[w] && window[w][0].pending != 0) lead = w;
      if (lead < 0) begin
        next_select = adv + 1;
        return;
      end

      // guard merge
      chosen = -1;
      if (starvation_guard) begin
        if (guard_count == 3'd7) begin
          chosen = guard_choice(eligible);
          reached[chosen < 0 ? "guard merge with no diverged warp" : "guard merge"]++;
          if (chosen >= 0 && chosen != lead) reached["guard over the fixed priority"]++;
          if (chosen >= 0 && chosen <= guard_pointer) reached["guard pointer wraps"]++;
        end
        guard_count++;
        if (chosen >= 0) begin
          lead = chosen;
          guard_pointer = chosen[2:0];
        end
      end

      head = window[lead][0];
      for (int w = 0; w < WARPS; w++) begin
        if (chosen >= 0) member[w] = w == chosen;
        else member[w] = eligible[w] && window[w][0].pending != 0 && window[w][0].pc == head.pc;
        prior[w] = member[w] ? window[w][0].pending : '0;
      end

      // per-column select and clear
      for (int column = 0; column < COLUMNS; column++) begin
        chosen_warp[column] = -1;
        for (int w = 0; w < WARPS; w++) begin
          int pair;
          pair = (column - w + COLUMNS) % COLUMNS;
          if (chosen_warp[column] < 0 && member[w] && window[w][0].pending[2*pair +: 2] != 0) begin
            chosen_warp[column] = w;
            chosen_pair[column] = pair;
            chosen_threads[column] = window[w][0].pending[2*pair +: 2];
            window[w][0].pending[2*pair +: 2] = 2'b00;
          end
        end
      end

      // thread map
      foreach (owner[h]) owner[h] = -1;
      foreach (lane_used[l]) lane_used[l] = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (chosen_warp[column] >= 0) begin
          int home;
          home = chosen_pair[column];
          if (owner[home] < 0 || chosen_warp[column] < owner[home]) owner[home] = chosen_warp[column];
        end
      end
      for (int column = 0; column < COLUMNS; column++) begin
        lane_of[column] = -1;
        if (chosen_warp[column] >= 0 && owner[chosen_pair[column]] == chosen_warp[column]) begin
          lane_of[column] = chosen_pair[column];
          lane_used[chosen_pair[column]] = 1;
        end
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (chosen_warp[column] >= 0 && lane_of[column] < 0) begin
          for (int lane = 0; lane < PAIRS && lane_of[column] < 0; lane++) begin
            if (!lane_used[lane]) begin
              lane_of[column] = lane;
              lane_used[lane] = 1;
            end
          end
        end
      end

      // kinds of issue
      begin
        int members;
        members = 0;
        foreach (member[w]) members += member[w];
        if (members > 1) begin
          reached["group"]++;
          foreach (member[w]) if (member[w]) reached[$sformatf("group with warp %0d", w)]++;
        end
        for (int column = 0; column < COLUMNS; column++)
          if (chosen_warp[column] >= 0 && lane_of[column] != chosen_pair[column]) begin
            reached["displaced"]++;
            break;
          end
        if (head.nsrc < 2) reached[$sformatf("nsrc%0d", head.nsrc)]++;
        else reached[$sformatf("nsrc%0d parity %0d%0d", head.nsrc, head.src_a[0], head.src_b[0])]++;
      end

      // the issue and its read plan
      issue = new;
      issue.select_adv = adv;
      issue.src_a = head.src_a;
      issue.src_b = head.src_b;
      issue.src_c = head.src_c;
      issue.read_a = 0;
      issue.read_b = 0;
      issue.read_c = 0;
      issue.c_after = 0;
      case (head.nsrc)
        2'd0: begin reads = 1; issue.ab_after = 1; end
        2'd1: begin reads = 1; issue.ab_after = 1; issue.read_a = 1; end
        2'd2: begin
          if (head.src_a[0] != head.src_b[0]) begin
            reads = 1; issue.ab_after = 1; issue.read_a = 1; issue.read_b = 1;
          end else begin
            reads = 2; issue.ab_after = 2; issue.read_a = 1; issue.read_b = 2;
          end
        end
        default: begin
          if (head.src_a[0] != head.src_b[0]) begin
            reads = 2; issue.ab_after = 1; issue.c_after = 2; issue.read_a = 1; issue.read_b = 1; issue.read_c = 2;
          end else begin
            reads = 3; issue.ab_after = 2; issue.c_after = 3; issue.read_a = 1; issue.read_b = 2; issue.read_c = 3;
          end
        end
      endcase

      issue.ab = new;
      issue.ab.a = '0;
      issue.ab.b = '0;
      issue.ab.a_care = '1;
      issue.ab.b_care = '1;
      issue.ab.mask = '0;
      issue.ab.map = '0;
      issue.ab.dst = head.dst;
      issue.ab.pc = head.pc;
      issue.ab.ctrl = head.ctrl;
      issue.ab.c_beat = 0;
      foreach (issue.lane_valid[l]) issue.lane_valid[l] = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (chosen_warp[column] >= 0) begin
          int lane;
          int w;
          lane = lane_of[column];
          w = chosen_warp[column];
          issue.lane_valid[lane] = 1;
          issue.lane_warp[lane] = w[2:0];
          issue.lane_home[lane] = chosen_pair[column][3:0];
          issue.ab.mask[2*lane +: 2] = chosen_threads[column];
          issue.ab.map[lane*MAP_BITS + MAP_VALID] = 1'b1;
          issue.ab.map[lane*MAP_BITS + MAP_WARP_LSB +: 3] = w[2:0];
          issue.ab.map[lane*MAP_BITS + MAP_HOME_LSB +: 4] = chosen_pair[column][3:0];
          issue.ab.map[lane*MAP_BITS + MAP_DONE] = (window[w][0].pending == 0);
        end
      end
      for (int w = 0; w < WARPS; w++)
        if (member[w] && prior[w] != window[w][0].pending) issue.ab.op_ids.push_back(window[w][0].id);
      if (head.nsrc == 2'd3) begin
        issue.c = issue.ab.copy();
        issue.c.c_beat = 1;
      end
      issue.reads = reads;
      flight.push_back(issue);
      next_select = adv + reads;

      if (trace_on)
        $display("  slice %0d selects at %0d: lead %0d pc %h, %0d reads, %s", index, cycle, lead,
                 {head.pc, 2'b00}, reads, issue.ab.describe());

      // completions
      for (int w = 0; w < WARPS; w++)
        if (member[w] && window[w][0].pending == 0) finish(w, cycle);
    endfunction

    function void capture(vrf_issue issue, int source, bit [4:0] reg_index);
      for (int lane = 0; lane < PAIRS; lane++) begin
        if (issue.lane_valid[lane]) begin
          bit [63:0] data;
          bit [63:0] care;
          regs.read_pair(index, issue.lane_warp[lane], reg_index, issue.lane_home[lane], data, care);
          case (source)
            0: begin issue.ab.a[64*lane +: 64] = data; issue.ab.a_care[64*lane +: 64] = care; end
            1: begin issue.ab.b[64*lane +: 64] = data; issue.ab.b_care[64*lane +: 64] = care; end
            default: begin issue.c.a[64*lane +: 64] = data; issue.c.a_care[64*lane +: 64] = care; end
          endcase
        end
      end
    endfunction

    function void write_window(vrf_op op, longint cycle);
      vrf_op entry;
      entry = op.copy();
      entry.pending = entry.mask;
      entry.head_since = cycle;
      if (count[entry.warp] >= WINDOW_DEPTH) begin
        $display("model: window of warp %0d in slice %0d overfull", entry.warp, index);
        return;
      end
      window[entry.warp][count[entry.warp]] = entry;
      count[entry.warp]++;
    endfunction

    // one edge of clk: output, advance, window write, go
    function void step(longint cycle, bit ready, vrf_op incoming);
      gone = null;

      // credits of the ops completed at the last edge
      foreach (returning[w]) begin
        credits[w] -= returning[w];
        returning[w] = 0;
      end
      if (out.size() > 0 && ready) begin
        gone = out.pop_front();
        if (!gone.c_beat) issues++;
      end
      if (!go) begin
        foreach (flight[i])
          if (adv > flight[i].select_adv && adv < flight[i].select_adv + flight[i].reads) reached["stall in issue"]++;
      end
      if (go) begin
        adv++;
        foreach (flight[i]) begin
          if (flight[i].select_adv + flight[i].ab_after + 1 == adv) out.push_back(flight[i].ab);
          if (flight[i].c_after > 0 && flight[i].select_adv + flight[i].c_after + 1 == adv)
            out.push_back(flight[i].c);
        end
        foreach (flight[i]) begin
          if (flight[i].read_a > 0 && flight[i].select_adv + flight[i].read_a == adv) capture(flight[i], 0, flight[i].src_a);
          if (flight[i].read_b > 0 && flight[i].select_adv + flight[i].read_b == adv) capture(flight[i], 1, flight[i].src_b);
          if (flight[i].read_c > 0 && flight[i].select_adv + flight[i].read_c == adv) capture(flight[i], 2, flight[i].src_c);
        end
        while (flight.size() > 0 && flight[0].last_adv() <= adv) void'(flight.pop_front());
        if (adv == next_select) select(cycle);
      end
      if (incoming != null) write_window(incoming, cycle);
      go = (out.size() == 0) || (out.size() == 1 && ready);
    endfunction
  endclass

  // an outcome taken at one edge, decided at the next once the ops of that edge have acted
  class vrf_taken_outcome;
    int warp;
    bit [31:0] report;
    bit [31:0] taken;
    bit [31:0] rpc;
    bit [31:0] taken_pc;
    bit [31:0] fall_pc;
  endclass

  // counts at one edge; while the entry edge of a waiting op is open, the least and the most of its slice's entries
  class vrf_history;
    realtime when;
    longint cycle;
    longint issues[SLICES];
    longint ops[SLICES];
    longint issues_most[SLICES];
    longint ops_most[SLICES];
    longint overflows;
    longint reports;
  endclass

  // the block: slices, writes, reconvergence stacks, status and counters
  class vrf_model;
    vrf_regfile regs;
    vrf_slice_model hyp[SLICES][$];
    vrf_op incoming[SLICES];
    vrf_beat gone[SLICES];
    longint cycle;
    bit failed;
    string fault;
    bit was_reset;

    // reconvergence
    bit [LANES-1:0] active[GLOBAL_WARPS];
    bit [LANES-1:0] row_mask[GLOBAL_WARPS][STACK_ROWS];
    bit [31:0] row_rpc[GLOBAL_WARPS][STACK_ROWS];
    bit row_path[GLOBAL_WARPS][STACK_ROWS];
    int depth[GLOBAL_WARPS];
    bit [LANES-1:0] got_report[GLOBAL_WARPS];
    bit [LANES-1:0] got_taken[GLOBAL_WARPS];
    longint refill_until[GLOBAL_WARPS];
    longint hold_until[SLICES];
    longint arrived_at[GLOBAL_WARPS];
    longint outcome_at[GLOBAL_WARPS];
    longint deep_pop_until[GLOBAL_WARPS];
    longint op_at[GLOBAL_WARPS];
    vrf_taken_outcome received;
    longint overflows;
    longint reports;
    int reached[string];

    // writes waiting in the top
    bit wb_full[SLICES];
    bit [DATA_BITS-1:0] wb_data[SLICES];
    bit [LANES-1:0] wb_mask[SLICES];
    bit [MAP_ALL_BITS-1:0] wb_map[SLICES];
    bit [REG_BITS-1:0] wb_dst[SLICES];
    bit ld_full;
    bit [DATA_BITS-1:0] ld_data;
    bit [LANES-1:0] ld_mask;
    bit [4:0] ld_warp;
    bit [REG_BITS-1:0] ld_dst;
    bit load_won_last[SLICES];
    bit wb_ready_due[SLICES];
    bit ld_ready_due;
    bit [GLOBAL_WARPS-1:0] op_ready_due;
    bit [GLOBAL_WARPS-1:0] op_ready_may_drop;
    string op_ready_why[GLOBAL_WARPS];

    // op bookkeeping
    int next_id;
    longint accepted_at[int];
    longint first_beat_at[int];
    bit [LANES-1:0] op_mask[int];
    int discards;
    int last_id[SLICES];
    bit last_discarded[SLICES];
    int last_pops[SLICES];

    // snapshot
    vrf_history history[$];
    longint issues_base[SLICES];
    longint ops_base[SLICES];
    longint issues_spread[SLICES];
    longint ops_spread[SLICES];
    bit unseen_clear;
    realtime unseen_after;
    longint status_low[2];
    longint status_high[2];
    bit snapshot_valid;
    bit [31:0] snapshot_status;
    bit [31:0] snapshot_issues[SLICES];
    bit [31:0] snapshot_ops[SLICES];

    function new();
      regs = new;
      cycle = 0;
      failed = 0;
      fault = "";
      next_id = 0;
      discards = 0;
      overflows = 0;
      reports = 0;
      snapshot_valid = 0;
      unseen_clear = 0;
      for (int s = 0; s < SLICES; s++) begin
        vrf_slice_model slice;
        slice = new(s, regs);
        hyp[s].push_back(slice);
      end
      clear_state();
    endfunction

    function void fail(string text);
      if (!failed) begin
        failed = 1;
        fault = $sformatf("cycle %0d: %s", cycle, text);
      end
    endfunction

    function void clear_state();
      for (int s = 0; s < SLICES; s++) begin
        vrf_slice_model slice;
        slice = hyp[s][0];
        hyp[s].delete();
        slice.clear();
        hyp[s].push_back(slice);
        incoming[s] = null;
        wb_full[s] = 0;
        load_won_last[s] = 1;
        wb_ready_due[s] = 1;
        hold_until[s] = 0;
      end
      for (int g = 0; g < GLOBAL_WARPS; g++) begin
        active[g] = '1;
        depth[g] = 0;
        got_report[g] = '0;
        got_taken[g] = '0;
        refill_until[g] = 0;
        arrived_at[g] = -1;
        outcome_at[g] = -1;
        deep_pop_until[g] = -1;
        op_at[g] = -1;
      end
      received = null;
      ld_full = 0;
      ld_ready_due = 1;
      op_ready_due = '1;
      op_ready_may_drop = '0;
      for (int s = 0; s < SLICES; s++) begin
        issues_base[s] = hyp[s][0].issues;
        ops_base[s] = hyp[s][0].ops;
        issues_spread[s] = 0;
        ops_spread[s] = 0;
      end
      status_low = '{overflows, reports};
      status_high = status_low;
    endfunction

    // both domains in reset together: the snapshot registers read zero until the next copy
    function void clear_snapshot();
      snapshot_valid = 1;
      snapshot_status = '0;
      foreach (snapshot_issues[s]) begin
        snapshot_issues[s] = '0;
        snapshot_ops[s] = '0;
      end
    endfunction

    // A reset of the APB domain hid a copy requested after the given time. With clear, the counters start again
    // at some edge between that time and the next request.
    function void copy_unseen(realtime after, bit clear);
      snapshot_valid = 0;
      if (clear) begin
        unseen_clear = 1;
        unseen_after = after;
      end
    endfunction

    function vrf_history current();
      vrf_history h;
      h = new;
      h.cycle = cycle;
      for (int s = 0; s < SLICES; s++) begin
        h.issues[s] = hyp[s][0].issues;
        h.ops[s] = hyp[s][0].ops;
        h.issues_most[s] = h.issues[s];
        h.ops_most[s] = h.ops[s];
        for (int i = 1; i < hyp[s].size(); i++) begin
          if (hyp[s][i].issues < h.issues[s]) h.issues[s] = hyp[s][i].issues;
          if (hyp[s][i].ops < h.ops[s]) h.ops[s] = hyp[s][i].ops;
          if (hyp[s][i].issues > h.issues_most[s]) h.issues_most[s] = hyp[s][i].issues;
          if (hyp[s][i].ops > h.ops_most[s]) h.ops_most[s] = hyp[s][i].ops;
        end
      end
      h.overflows = overflows;
      h.reports = reports;
      return h;
    endfunction

    // rst_n fell between two edges of clk
    function void reset_asserted();
      regs.forget_pending(cycle + 1);
      clear_state();
      was_reset = 1;
    endfunction

    function void check_reset_pins(vrf_pins pins);
      if (pins.op_ready != 0) fail($sformatf("op_ready %h in reset", pins.op_ready));
      if (pins.br_ready) fail("br_ready in reset");
      if (pins.wb_ready != 0) fail($sformatf("wb_ready %b in reset", pins.wb_ready));
      if (pins.ld_ready) fail("ld_ready in reset");
      if (pins.opnd_valid != 0) fail($sformatf("opnd_valid %b in reset", pins.opnd_valid));
    endfunction

    function void step(vrf_pins pins);
      cycle++;
      if (pins.in_reset) begin
        if (!pins.quiet) check_reset_pins(pins);
        clear_state();
        was_reset = 1;
        record(pins.now);
        return;
      end
      regs.apply(cycle);
      check_readies(pins);
      if (was_reset && !pins.br_ready) fail("br_ready is 0 in the first cycle after reset");
      was_reset = 0;
      for (int s = 0; s < SLICES; s++) slice_edge(s, pins);
      send_writes();
      take_writes(pins);
      take_ops(pins);
      decide_received();
      take_outcome(pins);
      due_readies();
      record(pins.now);
    endfunction

    function void check_readies(vrf_pins pins);
      for (int s = 0; s < SLICES; s++)
        if (pins.wb_ready[s] != wb_ready_due[s])
          fail($sformatf("wb_ready[%0d] is %0d, due %0d", s, pins.wb_ready[s], wb_ready_due[s]));
      if (pins.ld_ready != ld_ready_due) fail($sformatf("ld_ready is %0d, due %0d", pins.ld_ready, ld_ready_due));
      for (int g = 0; g < GLOBAL_WARPS; g++) begin
        if (pins.op_ready[g] && !op_ready_due[g])
          fail($sformatf("op_ready[%0d] is 1 %s", g, op_ready_why[g]));
        if (!pins.op_ready[g] && op_ready_due[g] && !op_ready_may_drop[g])
          fail($sformatf("op_ready[%0d] is 0 with a free credit", g));
      end
    endfunction

    function void slice_edge(int s, vrf_pins pins);
      vrf_slice_model keep[$];
      vrf_slice_model spawned[$];
      string first;
      bit slice_ready;
      first = "";
      for (int i = 0; i < hyp[s].size(); i++) begin
        string text;
        text = hyp[s][i].compare(pins);
        if (trace_on && hyp[s].size() > 1)
          $display("  slice %0d entry %0d of %0d: %s", s, i, hyp[s].size(), text == "" ? "fits" : text);
        if (text == "") keep.push_back(hyp[s][i]);
        else if (first == "") first = text;
        else first = {first, $sformatf("; entry %0d: %s", i, text)};
      end
      if (keep.size() == 0) begin
        fail($sformatf("slice %0d: %s", s, first));
        return;
      end

      // first beat of each op at the pins
      if (pins.opnd_valid[s]) begin
        vrf_beat head;
        head = keep[0].out[0];
        foreach (head.op_ids[i]) begin
          int id;
          id = head.op_ids[i];
          if (!first_beat_at.exists(id)) first_beat_at[id] = cycle - 1;
        end
      end

      // a waiting op is known to be in the window once its slice shows op_ready
      slice_ready = pins.op_ready[s*WARPS +: WARPS] != 0;
      hyp[s].delete();
      foreach (keep[i]) begin
        if (keep[i].deferred != null) begin
          vrf_slice_model entered;
          entered = keep[i].copy();
          entered.deferred = null;
          entered.step(cycle, pins.opnd_ready[s], keep[i].deferred);
          spawned.push_back(entered);
          if (!slice_ready && cycle - keep[i].deferred_since < DEFER_LIMIT) begin
            keep[i].step(cycle, pins.opnd_ready[s], incoming[s]);
            spawned.push_back(keep[i]);
          end
        end else begin
          keep[i].step(cycle, pins.opnd_ready[s], incoming[s]);
          spawned.push_back(keep[i]);
        end
      end
      incoming[s] = null;
      gone[s] = spawned[0].gone;

      // merge hypotheses that will behave alike
      if (spawned.size() > 1) begin
        string seen[string];
        foreach (spawned[i]) begin
          string key;
          key = spawned[i].signature(cycle + 1);
          if (!seen.exists(key)) begin
            seen[key] = "";
            hyp[s].push_back(spawned[i]);
          end
        end
      end else begin
        hyp[s] = spawned;
      end
      if (hyp[s].size() > HYPOTHESIS_LIMIT) fail($sformatf("slice %0d: entry edge of a waiting op unresolved", s));
      if (hyp[s].size() > 1 || hyp[s][0].deferred != null) hold_until[s] = cycle + REFILL_EDGES;
    endfunction

    function void send_one(int s, bit load);
      vrf_write entry;
      entry = new;
      entry.visible = cycle + 3;
      entry.slice = s;
      entry.count = 0;
      if (load) begin
        entry.dst = ld_dst;
        for (int t = 0; t < LANES; t++) begin
          if (ld_mask[t]) begin
            entry.warp[entry.count] = ld_warp[2:0];
            entry.thread[entry.count] = t[4:0];
            entry.data[entry.count] = ld_data[32*t +: 32];
            entry.count++;
          end
        end
        ld_full = 0;
      end else begin
        entry.dst = wb_dst[s];
        for (int lane = 0; lane < PAIRS; lane++) begin
          bit [MAP_BITS-1:0] field;
          field = wb_map[s][lane*MAP_BITS +: MAP_BITS];
          if (field[MAP_VALID]) begin
            for (int t = 0; t < 2; t++) begin
              if (wb_mask[s][2*lane + t]) begin
                entry.warp[entry.count] = field[MAP_WARP_LSB +: 3];
                entry.thread[entry.count] = {field[MAP_HOME_LSB +: 4], t[0]};
                entry.data[entry.count] = wb_data[s][64*lane + 32*t +: 32];
                entry.count++;
              end
            end
          end
        end
        wb_full[s] = 0;
      end
      regs.queue.push_back(entry);
    endfunction

    function bit load_goes(int s);
      bit load_waits;
      load_waits = ld_full && ld_warp[4:3] == s[1:0];
      if (!load_waits) return 0;
      if (!wb_full[s]) return 1;
      return !load_won_last[s];
    endfunction

    function void send_writes();
      for (int s = 0; s < SLICES; s++) begin
        bit load;
        bit conflict;
        conflict = wb_full[s] && ld_full && ld_warp[4:3] == s[1:0];
        load = load_goes(s);
        if (conflict) load_won_last[s] = load;
        if (load) send_one(s, 1);
        else if (wb_full[s]) send_one(s, 0);
      end
    endfunction

    function void take_writes(vrf_pins pins);
      for (int s = 0; s < SLICES; s++) begin
        if (pins.wb_valid[s] && pins.wb_ready[s]) begin
          if (wb_full[s]) fail($sformatf("slice %0d took a writeback over a waiting one", s));
          wb_full[s] = 1;
          wb_data[s] = pins.wb_data[s*DATA_BITS +: DATA_BITS];
          wb_mask[s] = pins.wb_mask[s*LANES +: LANES];
          wb_map[s] = pins.wb_map[s*MAP_ALL_BITS +: MAP_ALL_BITS];
          wb_dst[s] = pins.wb_dst[s*REG_BITS +: REG_BITS];
        end
      end
      if (pins.ld_valid && pins.ld_ready) begin
        if (ld_full) fail("the block took a load over a waiting one");
        ld_full = 1;
        ld_data = pins.ld_data;
        ld_mask = pins.ld_mask;
        ld_warp = pins.ld_warp;
        ld_dst = pins.ld_dst;
      end
    endfunction

    function void take_ops(vrf_pins pins);
      for (int s = 0; s < SLICES; s++) begin
        vrf_op op;
        int g;
        int pops;
        bit discarded;
        last_id[s] = -1;
        if (!pins.op_valid[s]) continue;
        op = new;
        op.unpack(pins.op_data[s*OP_BITS +: OP_BITS]);
        if (!pins.op_ready[s*WARPS + op.warp]) continue;
        op.id = next_id++;
        accepted_at[op.id] = cycle;
        g = s*WARPS + op.warp;
        begin
          vrf_slice_model keep[$];
          for (int i = 0; i < hyp[s].size(); i++) begin
            hyp[s][i].credits[op.warp]++;
            if (hyp[s][i].credits[op.warp] <= WINDOW_DEPTH) keep.push_back(hyp[s][i]);
          end
          if (keep.size() == 0) fail($sformatf("warp %0d took an op with no credit", g));
          else hyp[s] = keep;
        end

        // arrivals
        pops = 0;
        discarded = 0;
        while (depth[g] > 0 && op.pc == row_rpc[g][depth[g]-1][31:2]) begin
          int top;
          top = depth[g] - 1;
          if (!row_path[g][top]) begin
            active[g] = row_mask[g][top] & ~active[g];
            row_path[g][top] = 1;
            discarded = 1;
            break;
          end
          active[g] = row_mask[g][top];
          depth[g]--;
          pops++;
        end
        if (pops > 0) refill_until[g] = cycle + REFILL_EDGES;
        if (pops > 1) deep_pop_until[g] = cycle + REFILL_EDGES * pops;
        if (pops > 0 || discarded) arrived_at[g] = cycle;
        if (discarded) reached[pops > 0 ? "pop then first arrival" : "first arrival"]++;
        if (pops > 0) reached[pops > 1 ? "pops of two or more rows" : "pop of one row"]++;
        op_at[g] = cycle;
        if (received != null && received.warp == g && (pops > 0 || discarded))
          reached["arrival at the edge after its outcome"]++;
        if (pins.br_valid && pins.br_ready && pins.br_warp == g) reached["op at the edge of an outcome"]++;
        last_id[s] = op.id;
        last_discarded[s] = discarded;
        last_pops[s] = pops;
        if (discarded) begin
          discards++;
          for (int i = 0; i < hyp[s].size(); i++) hyp[s][i].credits[op.warp]--;
          if (pops > 1) hold_until[s] = cycle + REFILL_EDGES * pops;
          continue;
        end
        op.mask = active[g];
        op.pending = active[g];
        op_mask[op.id] = active[g];
        if (pops > 1) begin
          for (int i = 0; i < hyp[s].size(); i++) begin
            hyp[s][i].deferred = op.copy();
            hyp[s][i].deferred_since = cycle;
          end
          hold_until[s] = cycle + REFILL_EDGES * pops;
        end else begin
          incoming[s] = op;
        end
      end
    endfunction

    function void push_row(int g, bit [LANES-1:0] mask, bit [31:0] rpc, bit path);
      row_mask[g][depth[g]] = mask;
      row_rpc[g][depth[g]] = rpc;
      row_path[g][depth[g]] = path;
      depth[g]++;
    endfunction

    function void act(int g, bit push, bit [31:0] rpc, bit path, bit [LANES-1:0] running);
      if (op_at[g] == cycle) reached["op at the edge after its outcome"]++;
      if (push) push_row(g, active[g], rpc, path);
      active[g] = running;
    endfunction

    function void arrive_at_once(int g, bit [LANES-1:0] running, bit [31:0] rpc);
      if (depth[g] > 0 && row_rpc[g][depth[g]-1][31:2] == rpc[31:2] && row_path[g][depth[g]-1]) begin
        reached["arrival at once in its row"]++;
        act(g, 0, rpc, 1, running);
      end else if (depth[g] == STACK_ROWS) begin
        reached["overflow"]++;
        overflows++;
      end else begin
        reached["arrival at once with a push"]++;
        act(g, 1, rpc, 1, running);
      end
    endfunction

    function void decide(int g, bit [31:0] rpc, bit [31:0] taken_pc, bit [31:0] fall_pc);
      bit [LANES-1:0] taken;
      bit [LANES-1:0] other;
      bit taken_at_rpc;
      bit fall_at_rpc;
      taken = got_taken[g] & active[g];
      other = active[g] & ~taken;
      if (taken == 0 || taken == active[g]) begin
        reached["uniform outcome"]++;
        return;
      end
      taken_at_rpc = taken_pc[31:2] == rpc[31:2];
      fall_at_rpc = fall_pc[31:2] == rpc[31:2];
      if (taken_at_rpc && fall_at_rpc) return;
      if (fall_at_rpc) arrive_at_once(g, taken, rpc);
      else if (taken_at_rpc) arrive_at_once(g, other, rpc);
      else if (depth[g] == STACK_ROWS) begin
        reached["overflow"]++;
        overflows++;
      end else begin
        reached["divergence"]++;
        act(g, 1, rpc, 0, taken);
      end
    endfunction

    function void take_outcome(vrf_pins pins);
      if (!(pins.br_valid && pins.br_ready)) return;
      received = new;
      received.warp = pins.br_warp;
      received.report = pins.br_report;
      received.taken = pins.br_taken;
      received.rpc = pins.br_rpc;
      received.taken_pc = pins.br_taken_pc;
      received.fall_pc = pins.br_fall_pc;
      outcome_at[received.warp] = cycle;
    endfunction

    // The outcome of the last edge meets the warp as every op up to this edge left it, pops of several rows
    // included, and so acts on the ops from the next edge on.
    function void decide_received();
      int g;
      bit [LANES-1:0] mask;
      if (received == null) return;
      g = received.warp;
      mask = active[g];
      if (cycle <= deep_pop_until[g]) reached["outcome behind a pop of two or more rows"]++;
      if ((received.report & ~mask) != 0) begin
        reached["stray report"]++;
        reports++;
      end
      if ((got_report[g] | (received.report & mask)) != mask) reached["outcome in pieces"]++;
      got_report[g] |= received.report & mask;
      got_taken[g] |= received.taken & received.report & mask;
      if ((got_report[g] & mask) == mask) begin
        decide(g, received.rpc, received.taken_pc, received.fall_pc);
        got_report[g] = '0;
        got_taken[g] = '0;
      end
      received = null;
    endfunction

    function void due_readies();
      for (int s = 0; s < SLICES; s++) begin
        bit load;
        load = load_goes(s);
        wb_ready_due[s] = !wb_full[s] || !load;
      end
      ld_ready_due = !ld_full || load_goes(int'(ld_warp[4:3]));
      for (int g = 0; g < GLOBAL_WARPS; g++) begin
        int s;
        s = g / WARPS;
        op_ready_due[g] = hyp[s][0].credits[g % WARPS] < WINDOW_DEPTH;
        op_ready_why[g] = "with no free credit";
        op_ready_may_drop[g] = refill_until[g] > cycle || hold_until[s] > cycle;
        // several entry edges still open: the credit count is not known exactly
        if (hyp[s].size() > 1 || hyp[s][0].deferred != null) op_ready_due[g] = 1;
        if (arrived_at[g] == cycle) begin
          op_ready_due[g] = 0;
          op_ready_why[g] = "in the cycle after an arrival";
        end
      end
    endfunction

    function void record(realtime now);
      vrf_history h;
      h = current();
      h.when = now;
      history.push_back(h);
      if (history.size() > HISTORY_DEPTH) void'(history.pop_front());
    endfunction

    function string show_counts(vrf_history h);
      return $sformatf("status %0d%0d issues %0d %0d %0d %0d ops %0d %0d %0d %0d", h.reports > status_low[1],
                       h.overflows > status_low[0], h.issues[0] - issues_base[0], h.issues[1] - issues_base[1],
                       h.issues[2] - issues_base[2], h.issues[3] - issues_base[3], h.ops[0] - ops_base[0],
                       h.ops[1] - ops_base[1], h.ops[2] - ops_base[2], h.ops[3] - ops_base[3]);
    endfunction

    // the counter started again at a count between base and base + spread
    function bit count_fits(longint low, longint high, longint base, longint spread, bit [31:0] value);
      return longint'(value) >= low - base - spread && longint'(value) <= high - base;
    endfunction

    // the unseen copy took place at an edge after unseen_after and ahead of the next request
    function void place_unseen_copy(realtime request);
      vrf_history first;
      vrf_history last;
      first = null;
      last = null;
      for (int i = COUNT_DELAY; i < history.size(); i++) begin
        if (history[i].when <= unseen_after || history[i].when >= request) continue;
        if (first == null) first = history[i - COUNT_DELAY];
        last = history[i];
      end
      unseen_clear = 0;
      if (first == null) begin
        fail("no edge left in the history for the copy that a reset of the APB domain hid");
        return;
      end
      for (int s = 0; s < SLICES; s++) begin
        issues_base[s] = first.issues[s];
        issues_spread[s] = last.issues_most[s] - first.issues[s];
        ops_base[s] = first.ops[s];
        ops_spread[s] = last.ops_most[s] - first.ops[s];
      end
      status_low = '{first.overflows, first.reports};
      status_high = '{last.overflows, last.reports};
    endfunction

    // The copy took place at an edge strictly between the two times. Each event reaches its counter up
    // to two edges late, so a counter holds at least the events up to two edges before the copy and at
    // most those up to it. With clear, every counter starts again after the events it handed over.
    function void snapshot(realtime after, realtime prior, bit clear, bit [31:0] status,
                           bit [31:0] issues[SLICES], bit [31:0] ops[SLICES]);
      bit found;
      string closest;
      longint next_low[2];
      longint next_high[2];
      if (unseen_clear) place_unseen_copy(after);
      found = 0;
      closest = "";
      next_low = '{-1, -1};
      next_high = '{-1, -1};
      for (int i = COUNT_DELAY; i < history.size(); i++) begin
        vrf_history late;
        vrf_history early;
        bit fits;
        longint low[2];
        longint high[2];
        early = history[i];
        late = history[i - COUNT_DELAY];
        if (early.when <= after || early.when >= prior) continue;
        if (closest == "") closest = $sformatf("%s at edge %0d", show_counts(early), early.cycle);
        fits = 1;
        for (int s = 0; s < SLICES; s++) begin
          if (!count_fits(late.issues[s], early.issues_most[s], issues_base[s], issues_spread[s], issues[s])) fits = 0;
          if (!count_fits(late.ops[s], early.ops_most[s], ops_base[s], ops_spread[s], ops[s])) fits = 0;
        end

        // Each status bit has a range of event counts at its last clear. With clear, the range that
        // follows is that of the events the copy took in, else the range narrowed by what it showed.
        for (int b = 0; b < 2; b++) begin
          longint least;
          longint most;
          least = (b == 0) ? late.overflows : late.reports;
          most = (b == 0) ? early.overflows : early.reports;
          if (status[b] && clear) begin
            low[b] = (least > status_low[b] + 1) ? least : status_low[b] + 1;
            high[b] = most;
          end else if (status[b]) begin
            low[b] = status_low[b];
            high[b] = (most - 1 < status_high[b]) ? most - 1 : status_high[b];
          end else begin
            low[b] = (least > status_low[b]) ? least : status_low[b];
            high[b] = (most < status_high[b]) ? most : status_high[b];
          end
          if (low[b] > high[b]) fits = 0;
        end
        if (status[31:2] != 0) fits = 0;
        if (!fits) continue;
        for (int b = 0; b < 2; b++) begin
          if (!found || low[b] < next_low[b]) next_low[b] = low[b];
          if (!found || high[b] > next_high[b]) next_high[b] = high[b];
        end
        found = 1;
      end
      if (!found) begin
        fail($sformatf("snapshot status %h issues %0d %0d %0d %0d ops %0d %0d %0d %0d fits no edge; first: %s",
                       status, issues[0], issues[1], issues[2], issues[3], ops[0], ops[1], ops[2], ops[3], closest));
        return;
      end
      if (clear) begin
        for (int s = 0; s < SLICES; s++) begin
          issues_base[s] += issues[s];
          ops_base[s] += ops[s];
        end
      end
      status_low = next_low;
      status_high = next_high;
      snapshot_valid = 1;
      snapshot_status = status;
      snapshot_issues = issues;
      snapshot_ops = ops;
    endfunction

    function bit settling(int g);
      return outcome_at[g] == cycle;
    endfunction

    // queries for the bench
    function bit slice_idle(int s);
      if (incoming[s] != null) return 0;
      for (int i = 0; i < hyp[s].size(); i++) if (!hyp[s][i].idle()) return 0;
      return 1;
    endfunction

    function bit idle();
      if (ld_full || regs.queue.size() > 0) return 0;
      for (int s = 0; s < SLICES; s++) if (wb_full[s] || !slice_idle(s)) return 0;
      return 1;
    endfunction

    function int warp_ops(int g);
      int s;
      s = g / WARPS;
      return hyp[s][0].warp_ops(g % WARPS) + ((incoming[s] != null && incoming[s].warp == g % WARPS) ? 1 : 0);
    endfunction

    function bit [31:0] top_rpc(int g);
      return depth[g] > 0 ? row_rpc[g][depth[g]-1] : 32'hffff_fffc;
    endfunction

    function bit top_path(int g);
      return depth[g] > 0 ? row_path[g][depth[g]-1] : 1'b0;
    endfunction
  endclass

endpackage
