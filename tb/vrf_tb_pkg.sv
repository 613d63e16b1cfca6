package vrf_tb_pkg;

  import vrf_pkg::*;
  import vrf_model_pkg::*;

  localparam bit [31:0] ALL_THREADS = 32'hffff_ffff;

  class vrf_fault;
    static bit raised = 0;
    static string text = "";

    static function void raise(string reason);
      if (!raised) begin
        raised = 1;
        text = reason;
      end
    endfunction
  endclass

  // xorshift, so that every simulator draws the same stimulus
  class vrf_random;
    static bit [63:0] state = 64'h9e37_79b9_7f4a_7c15;

    static function void seed(int value);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'h0000_0100_0000_01b3);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    static function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    static function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    static function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    static function bit chance(int percent);
      return below(100) < percent;
    endfunction

    static function bit [1023:0] wide();
      bit [1023:0] value;
      for (int i = 0; i < 32; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic bit [OP_BITS-1:0] make_op(int warp, bit [31:0] pc, int src_a, int src_b, int src_c,
                                               int dst, int nsrc, bit [CTRL_BITS-1:0] ctrl);
    bit [OP_BITS-1:0] op;
    op = '0;
    op[OP_WARP_LSB +: WARP_BITS] = warp[2:0];
    op[OP_PC_LSB +: PC_BITS] = pc[31:2];
    op[OP_SRC_A_LSB +: REG_BITS] = src_a[4:0];
    op[OP_SRC_B_LSB +: REG_BITS] = src_b[4:0];
    op[OP_SRC_C_LSB +: REG_BITS] = src_c[4:0];
    op[OP_DST_LSB +: REG_BITS] = dst[4:0];
    op[OP_NSRC_LSB +: 2] = nsrc[1:0];
    op[OP_CTRL_LSB +: CTRL_BITS] = ctrl;
    return op;
  endfunction

  typedef enum int {STEP_OP, STEP_WAIT, STEP_DELAY, STEP_SYNC, STEP_EXPECT} step_kind_e;

  class vrf_step;
    step_kind_e kind;
    bit [OP_BITS-1:0] op;
    bit branch;
    bit pieces;
    bit [31:0] taken;
    bit [31:0] rpc;
    bit [31:0] taken_pc;
    bit [31:0] fall_pc;
    bit [31:0] stray;
    int cycles;
    int group;
    bit [31:0] mask;
    int depth;
    bit whole_slice;
    longint until_cycle;
  endclass

  class vrf_outcome;
    int warp;
    bit [31:0] report;
    bit [31:0] taken;
    bit [31:0] rpc;
    bit [31:0] taken_pc;
    bit [31:0] fall_pc;
  endclass

  class vrf_branch_state;
    int id;
    bit pieces;
    bit [31:0] taken;
    bit [31:0] rpc;
    bit [31:0] taken_pc;
    bit [31:0] fall_pc;
    bit [31:0] stray;
    bit reported_all;
    int outstanding;
  endclass

  // branch unit: outcomes in program order, whole or in the pieces of the issues
  class vrf_branch_unit;
    vrf_outcome queue[$];
    vrf_branch_state open[GLOBAL_WARPS];
    int pieces_sent;

    function void clear();
      queue.delete();
      foreach (open[g]) open[g] = null;
    endfunction

    function void add(int g, bit [31:0] report, vrf_branch_state state);
      vrf_outcome item;
      item = new;
      item.warp = g;
      item.report = report | state.stray;
      item.taken = report & state.taken;
      item.rpc = state.rpc;
      item.taken_pc = state.taken_pc;
      item.fall_pc = state.fall_pc;
      queue.push_back(item);
      state.outstanding++;
    endfunction

    function void branch_taken(int g, int id, bit [31:0] mask, vrf_step step);
      vrf_branch_state state;
      state = new;
      state.id = id;
      state.pieces = step.pieces;
      state.taken = step.taken;
      state.rpc = step.rpc;
      state.taken_pc = step.taken_pc;
      state.fall_pc = step.fall_pc;
      state.stray = step.stray;
      state.outstanding = 0;
      state.reported_all = 0;
      open[g] = state;
      if (!step.pieces) begin
        add(g, mask, state);
        state.reported_all = 1;
      end
    endfunction

    // one A/B beat left the slice: report the threads of each open branch in it
    function void beat(int s, vrf_beat seen);
      for (int w = 0; w < WARPS; w++) begin
        int g;
        bit [31:0] report;
        bit done;
        bit mine;
        g = s*WARPS + w;
        if (open[g] == null || !open[g].pieces || open[g].reported_all) continue;
        mine = 0;
        foreach (seen.op_ids[i]) if (seen.op_ids[i] == open[g].id) mine = 1;
        if (!mine) continue;
        report = '0;
        done = 0;
        for (int lane = 0; lane < PAIRS; lane++) begin
          bit [MAP_BITS-1:0] field;
          field = seen.map[lane*MAP_BITS +: MAP_BITS];
          if (field[MAP_VALID] && field[MAP_WARP_LSB +: 3] == w) begin
            report[2*field[MAP_HOME_LSB +: 4] +: 2] = seen.mask[2*lane +: 2];
            if (field[MAP_DONE]) done = 1;
          end
        end
        if (report != 0) begin
          add(g, report, open[g]);
          pieces_sent++;
        end
        if (done) open[g].reported_all = 1;
      end
    endfunction

    function void sent();
      vrf_outcome item;
      item = queue.pop_front();
      if (open[item.warp] != null) open[item.warp].outstanding--;
    endfunction

    // the outcome that closes warp g's branch is driven now, and the port takes it at the next edge
    function bit closing(int g, bit ready);
      return ready && open[g] != null && open[g].reported_all && open[g].outstanding == 1 && queue.size() > 0 &&
             queue[0].warp == g;
    endfunction

    function bit settled(int g);
      if (open[g] == null) return 1;
      if (open[g].reported_all && open[g].outstanding == 0) begin
        open[g] = null;
        return 1;
      end
      return 0;
    endfunction
  endclass

  class vrf_result;
    longint due;
    bit [DATA_BITS-1:0] data;
    bit [LANES-1:0] mask;
    bit [MAP_ALL_BITS-1:0] map;
    bit [REG_BITS-1:0] dst;
  endclass

  // execution lanes: results of issues, written back through wb_
  class vrf_lanes;
    vrf_result queue[SLICES][$];
    int percent;
    int latency_low;
    int latency_high;
    bit partial_masks;

    function new();
      percent = 50;
      latency_low = 2;
      latency_high = 8;
      partial_masks = 0;
    endfunction

    function void beat(int s, vrf_beat seen, longint cycle);
      vrf_result item;
      if (seen.c_beat || !vrf_random::chance(percent)) return;
      item = new;
      item.due = cycle + vrf_random::range(latency_low, latency_high);
      item.data = vrf_random::wide();
      item.mask = seen.mask;
      if (partial_masks && vrf_random::chance(30)) item.mask &= vrf_random::next();
      item.map = seen.map;
      item.dst = seen.dst;
      queue[s].push_back(item);
    endfunction

    // one register of one warp, every thread, in home order
    function void preload(int s, int warp, int reg_index, bit [DATA_BITS-1:0] data);
      vrf_result item;
      item = new;
      item.due = 0;
      item.data = data;
      item.mask = ALL_THREADS;
      item.map = '0;
      for (int lane = 0; lane < PAIRS; lane++) begin
        item.map[lane*MAP_BITS + MAP_VALID] = 1'b1;
        item.map[lane*MAP_BITS + MAP_WARP_LSB +: 3] = warp[2:0];
        item.map[lane*MAP_BITS + MAP_HOME_LSB +: 4] = lane[3:0];
      end
      item.dst = reg_index[4:0];
      queue[s].push_back(item);
    endfunction

    function int pending();
      int total;
      total = 0;
      foreach (queue[s]) total += queue[s].size();
      return total;
    endfunction
  endclass

  class vrf_load;
    bit [DATA_BITS-1:0] data;
    bit [LANES-1:0] mask;
    bit [4:0] warp;
    bit [REG_BITS-1:0] dst;
  endclass

  // load unit: random returns at a given rate
  class vrf_loads;
    vrf_load queue[$];
    int percent;
    int slice_only;

    function new();
      percent = 0;
      slice_only = -1;
    endfunction

    function void tick();
      vrf_load item;
      if (queue.size() >= 2 || !vrf_random::chance(percent)) return;
      item = new;
      item.data = vrf_random::wide();
      item.mask = vrf_random::chance(50) ? ALL_THREADS : vrf_random::next();
      item.warp = vrf_random::below(GLOBAL_WARPS);
      if (slice_only >= 0) item.warp[4:3] = slice_only[1:0];
      item.dst = vrf_random::below(REGS);
      queue.push_back(item);
    endfunction
  endclass

  // knobs of the random programs
  class vrf_mix;
    int branch_percent;
    int arrive_percent;
    int pieces_percent;
    int shared_rpc_percent;
    int at_once_percent;
    int stray_percent;
    int nsrc_weights[4];
    int alike_percent;
    int shared_pcs;
    int early_percent;
    int deep_warp;
    bit full_width;

    function new();
      branch_percent = 0;
      arrive_percent = 0;
      pieces_percent = 50;
      shared_rpc_percent = 20;
      at_once_percent = 15;
      stray_percent = 0;
      nsrc_weights = '{0, 0, 100, 0};
      alike_percent = 0;
      shared_pcs = 0;
      early_percent = 0;
      deep_warp = -1;
      full_width = 1;
    endfunction
  endclass

  // warp scheduler: programs of steps, one op per slice and cycle
  class vrf_scheduler;
    vrf_model model;
    vrf_branch_unit branch;
    vrf_step steps[GLOBAL_WARPS][$];
    bit waiting[GLOBAL_WARPS];
    int sync_size[int];
    int last_pick[SLICES];
    int policy;
    int unready_percent;
    int idle_percent;
    bit arrive_after_outcome;
    int presented[SLICES];
    bit generate_on[GLOBAL_WARPS];
    vrf_mix mix;
    int serial[GLOBAL_WARPS];
    int next_rpc;

    function new(vrf_model m, vrf_branch_unit b);
      model = m;
      branch = b;
      policy = 0;
      unready_percent = 0;
      idle_percent = 0;
      arrive_after_outcome = 0;
      mix = new;
      next_rpc = 0;
      foreach (waiting[g]) begin
        waiting[g] = 0;
        generate_on[g] = 0;
        serial[g] = 0;
      end
      foreach (last_pick[s]) begin
        last_pick[s] = WARPS - 1;
        presented[s] = -1;
      end
    endfunction

    function void add(int g, vrf_step step);
      steps[g].push_back(step);
    endfunction

    function void op(int g, bit [31:0] pc, int src_a, int src_b, int src_c, int dst, int nsrc);
      vrf_step step;
      step = new;
      step.kind = STEP_OP;
      step.op = make_op(g % WARPS, pc, src_a, src_b, src_c, dst, nsrc, {vrf_random::next(), vrf_random::next()});
      add(g, step);
    endfunction

    function void branch_op(int g, bit [31:0] pc, bit [31:0] taken, bit [31:0] rpc, bit [31:0] taken_pc,
                            bit [31:0] fall_pc, bit pieces);
      vrf_step step;
      step = new;
      step.kind = STEP_OP;
      step.op = make_op(g % WARPS, pc, 1, 2, 0, 3, 2, {vrf_random::next(), vrf_random::next()});
      step.branch = 1;
      step.pieces = pieces;
      step.taken = taken;
      step.rpc = rpc;
      step.taken_pc = taken_pc;
      step.fall_pc = fall_pc;
      step.stray = 0;
      add(g, step);
    endfunction

    function void wait_idle(int g, bit whole_slice);
      vrf_step step;
      step = new;
      step.kind = STEP_WAIT;
      step.whole_slice = whole_slice;
      add(g, step);
    endfunction

    function void delay(int g, int cycles);
      vrf_step step;
      step = new;
      step.kind = STEP_DELAY;
      step.cycles = cycles;
      step.until_cycle = -1;
      add(g, step);
    endfunction

    function void sync(int g, int group);
      vrf_step step;
      step = new;
      step.kind = STEP_SYNC;
      step.group = group;
      add(g, step);
      if (!sync_size.exists(group)) sync_size[group] = 0;
      sync_size[group]++;
    endfunction

    function void expect_state(int g, bit [31:0] mask, int depth);
      vrf_step step;
      step = new;
      step.kind = STEP_EXPECT;
      step.mask = mask;
      step.depth = depth;
      add(g, step);
    endfunction

    function bit busy();
      foreach (steps[g]) if (steps[g].size() > 0 || waiting[g]) return 1;
      return 0;
    endfunction

    function bit slice_busy(int s);
      for (int g = s*WARPS; g < (s + 1)*WARPS; g++) if (steps[g].size() > 0 || waiting[g]) return 1;
      return 0;
    endfunction

    function void drop_all();
      foreach (steps[g]) begin
        steps[g].delete();
        waiting[g] = 0;
        generate_on[g] = 0;
      end
      sync_size.delete();
    endfunction

    // a random op or branch that keeps to the path order the stack asks for
    function void generate_step(int g);
      bit [31:0] pc;
      int nsrc;
      int src_a;
      int src_b;
      int pick;
      int total;
      bit deep;
      serial[g]++;
      pc = 32'h1000_0000 + (g << 16) + (serial[g] << 2);

      // warps of a slice that share a few pcs meet in groups, where partial masks collide on homes
      if (mix.shared_pcs > 0) pc = 32'h1800_0000 + ((g / WARPS) << 16) + (vrf_random::below(mix.shared_pcs) << 2);
      total = 0;
      foreach (mix.nsrc_weights[i]) total += mix.nsrc_weights[i];
      pick = vrf_random::below(total);
      nsrc = 0;
      for (int i = 0; i < 4; i++) begin
        if (pick < mix.nsrc_weights[i]) begin
          nsrc = i;
          break;
        end
        pick -= mix.nsrc_weights[i];
      end
      src_a = vrf_random::below(REGS);
      src_b = vrf_random::below(REGS);
      if (vrf_random::chance(mix.alike_percent)) src_b[0] = src_a[0];
      else src_b[0] = ~src_a[0];

      // one warp of each slice seldom arrives and drops one thread a divergence, so that its stack fills
      deep = g % WARPS == mix.deep_warp;
      if (model.depth[g] > 0 && vrf_random::chance(deep ? mix.arrive_percent / 5 : mix.arrive_percent)) begin
        op(g, model.top_rpc(g), src_a, src_b, vrf_random::below(REGS), vrf_random::below(REGS), nsrc);
        return;
      end
      if (vrf_random::chance(mix.branch_percent)) begin
        bit [31:0] mask;
        bit [31:0] taken;
        bit [31:0] rpc;
        bit [31:0] taken_pc;
        bit [31:0] fall_pc;
        vrf_step step;
        mask = model.active[g];
        case (vrf_random::below(6))
          0: taken = 0;
          1: taken = mask;
          default: taken = mask & vrf_random::next();
        endcase
        if (deep && vrf_random::chance(70)) taken = mask & (mask - 1);
        if (model.depth[g] > 0 && vrf_random::chance(mix.shared_rpc_percent)) rpc = model.top_rpc(g);
        else begin
          next_rpc++;
          rpc = 32'h2000_0000 + (next_rpc << 2);
        end
        taken_pc = 32'h3000_0000 + (vrf_random::below(4096) << 2);
        fall_pc = 32'h3100_0000 + (vrf_random::below(4096) << 2);
        if (vrf_random::chance(mix.at_once_percent)) begin
          if (vrf_random::chance(50)) fall_pc = rpc;
          else taken_pc = rpc;
        end
        branch_op(g, pc, taken, rpc, taken_pc, fall_pc, vrf_random::chance(mix.pieces_percent));
        step = steps[g][steps[g].size()-1];
        step.op[OP_NSRC_LSB +: 2] = nsrc[1:0];
        step.op[OP_SRC_A_LSB +: REG_BITS] = src_a[4:0];
        step.op[OP_SRC_B_LSB +: REG_BITS] = src_b[4:0];
        if (vrf_random::chance(mix.stray_percent)) step.stray = ~mask & (32'h1 << vrf_random::below(32));
        return;
      end
      op(g, pc, src_a, src_b, vrf_random::below(REGS), vrf_random::below(REGS), nsrc);
    endfunction

    // steps that are not ops, taken ahead of the slices pick
    function void prepare(longint cycle, bit br_ready);
      int arrived[int];
      for (int g = 0; g < GLOBAL_WARPS; g++) begin
        if (waiting[g] && branch.settled(g)) begin
          if (!model.settling(g)) waiting[g] = 0;
          else if (mix.early_percent > 0) send_early(g);
        end else if (waiting[g] && mix.early_percent > 0 && branch.closing(g, br_ready)) begin
          send_early(g);
        end
        if (waiting[g]) continue;
        if (steps[g].size() == 0 && generate_on[g]) generate_step(g);
        while (steps[g].size() > 0) begin
          vrf_step step;
          step = steps[g][0];
          if (step.kind == STEP_DELAY) begin
            if (step.until_cycle < 0) step.until_cycle = cycle + step.cycles;
            if (cycle < step.until_cycle) break;
            void'(steps[g].pop_front());
          end else if (step.kind == STEP_EXPECT) begin
            if (model.active[g] != step.mask || model.depth[g] != step.depth)
              vrf_fault::raise($sformatf("warp %0d has mask %h depth %0d in the model, script says %h depth %0d",
                                         g, model.active[g], model.depth[g], step.mask, step.depth));
            void'(steps[g].pop_front());
          end else if (step.kind == STEP_WAIT) begin
            if (model.warp_ops(g) != 0) break;
            if (step.whole_slice && !model.slice_idle(g / WARPS)) break;
            void'(steps[g].pop_front());
          end else if (step.kind == STEP_SYNC) begin
            if (!arrived.exists(step.group)) arrived[step.group] = 0;
            arrived[step.group]++;
            break;
          end else begin
            break;
          end
        end
      end

      // barriers release together
      foreach (arrived[group]) begin
        if (arrived[group] == sync_size[group]) begin
          for (int g = 0; g < GLOBAL_WARPS; g++)
            if (steps[g].size() > 0 && steps[g][0].kind == STEP_SYNC && steps[g][0].group == group)
              void'(steps[g].pop_front());
          sync_size.delete(group);
        end
      end
    endfunction

    // a plain op may go with the outcome or at the edge after it, and then runs with the mask from before it
    function void send_early(int g);
      if (steps[g].size() == 0 && generate_on[g]) generate_step(g);
      if (!plain(g) || !vrf_random::chance(mix.early_percent)) return;
      waiting[g] = 0;
    endfunction

    // an op that neither branches nor arrives
    function bit plain(int g);
      if (steps[g].size() == 0 || steps[g][0].kind != STEP_OP || steps[g][0].branch) return 0;
      return {steps[g][0].op[OP_PC_LSB +: PC_BITS], 2'b00} != model.top_rpc(g);
    endfunction

    // an op that may arrive waits out the edge after its warp's outcome, unless arrive_after_outcome is set
    function bit can_send(int g);
      if (waiting[g] || steps[g].size() == 0 || steps[g][0].kind != STEP_OP) return 0;
      return arrive_after_outcome || !model.settling(g) || plain(g);
    endfunction

    // the op to drive on slice s, or -1
    function int pick(int s, bit [GLOBAL_WARPS-1:0] ready);
      int chosen;
      int unready;
      chosen = -1;
      unready = -1;
      for (int i = 1; i <= WARPS; i++) begin
        int w;
        w = (policy == 1) ? i - 1 : (last_pick[s] + i) % WARPS;
        if (!can_send(s*WARPS + w)) continue;
        if (ready[s*WARPS + w]) begin
          if (chosen < 0) chosen = w;
        end else if (unready < 0) unready = w;
      end
      if (policy == 2 && chosen >= 0) begin
        int options[$];
        for (int w = 0; w < WARPS; w++) if (can_send(s*WARPS + w) && ready[s*WARPS + w]) options.push_back(w);
        chosen = options[vrf_random::below(options.size())];
      end
      if (unready >= 0 && vrf_random::chance(unready_percent)) chosen = unready;
      if (vrf_random::chance(idle_percent)) chosen = -1;
      presented[s] = chosen;
      return chosen;
    endfunction

    function void transferred(int s, int w);
      int g;
      vrf_step step;
      g = s*WARPS + w;
      step = steps[g].pop_front();
      last_pick[s] = w;
      if (step.branch && !model.last_discarded[s]) begin
        int id;
        id = model.last_id[s];
        if (model.op_mask[id] != 0) begin
          branch.branch_taken(g, id, model.op_mask[id], step);
          waiting[g] = 1;
        end
      end
    endfunction

    // a core reset empties the windows and stacks: outcomes still open are dropped
    function void core_reset();
      foreach (waiting[g]) waiting[g] = 0;
      for (int g = 0; g < GLOBAL_WARPS; g++) branch.open[g] = null;
    endfunction
  endclass

endpackage
