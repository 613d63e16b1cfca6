--- a/rtl/vrf_regroup.sv
+++ b/rtl/vrf_regroup.sv
@@ -98,6 +98,7 @@
   logic [ENTRIES-1:0] entry_equal_hi;
   logic [FIELD_BITS-1:0] entry_field [ENTRIES];
   logic [LANES-1:0] entry_mask [ENTRIES];
+  logic [ENTRIES-1:0] entry_full;
 
   logic [WARPS-1:0] same_head [WARPS];
 
@@ -112,6 +113,8 @@
 
   (* keep *) logic [WARPS-1:0] lead;
   (* keep *) logic [WARPS-1:0] in_group;
+  logic [WARPS-1:0] issue_lead;
+  logic [WARPS-1:0] issue_group;
   logic [WARPS-1:0] overlap [WARPS];
   logic [WARPS-1:0] complete;
   logic [WARPS-1:0] retire;
@@ -124,6 +127,17 @@
   logic step;
   logic any_ready;
 
+  logic merge;
+  logic guard;
+  logic [WARPS-1:0] head_full;
+  logic [WARPS-1:0] diverged;
+  logic [WARPS-1:0] after_pointer;
+  logic [WARPS-1:0] diverged_after;
+  logic [WARPS-1:0] chosen;
+  logic [2:0] chosen_warp;
+  logic [2:0] guard_count;
+  logic [2:0] guard_pointer;
+
   logic [FIELD_BITS-1:0] lead_field;
   logic [1:0] lead_last;
   logic [1:0] issue_last;
@@ -164,14 +178,17 @@
 
     logic [FIELD_BITS-1:0] field;
     logic [LANES-1:0] mask;
+    logic full;
 
     always_ff @(posedge entry_clock[e]) begin
       field <= op_data[OP_BITS-1:OP_PC_LSB];
       mask <= op_mask;
+      full <= &op_mask;
     end
 
     assign entry_field[e] = field;
     assign entry_mask[e] = mask;
+    assign entry_full[e] = full;
   end
 
   // pc match bits between entries of two warps
@@ -234,11 +251,53 @@
     for (int w = 0; w < WARPS; w++)
       in_group[w] = ready[w] & |(lead & same_head[w]);
 
+  // starvation guard
+  // the guard reaches the loop only through the muxes on the lead and the
+  // group, and takes its select from registers, so that it joins the loop at
+  // the group without lengthening it
+  assign merge = step & any_ready;
+
+  // pairs are cleared whole, so a head keeps all 32 threads pending while its
+  // entry's mask is full and every pair is pending, which a head loaded at the
+  // last edge always has
+  always_comb
+    for (int w = 0; w < WARPS; w++) begin
+      head_full[w] = |(read_head[w] & entry_full[w*DEPTH +: DEPTH]);
+      diverged[w] = ready[w] & ~(head_full[w] & (pending_loaded[w] | &pending_kept[w]));
+      after_pointer[w] = 3'(w) > guard_pointer;
+    end
+
+  assign diverged_after = diverged & after_pointer;
+  assign chosen = |diverged_after ? diverged_after & ~below_or(diverged_after) : diverged & ~below_or(diverged);
+  assign guard = merge & (guard_count == 3'd7) & |diverged;
+  assign issue_lead = guard ? chosen : lead;
+  assign issue_group = guard ? chosen : in_group;
+
+  always_comb begin
+    chosen_warp = '0;
+    for (int w = 0; w < WARPS; w++)
+      chosen_warp = chosen_warp | ({3{chosen[w]}} & 3'(w));
+  end
+
+  // the count moves at every merge, also at an eighth merge without a
+  // diverged warp, where the pointer stays
+  always_ff @(posedge clk)
+    if (!rst_n) begin
+      guard_count <= 3'd0;
+      guard_pointer <= 3'd7;
+    end
+    else begin
+      if (merge)
+        guard_count <= guard_count + 3'd1;
+      if (guard)
+        guard_pointer <= chosen_warp;
+    end
+
   // one pair per column, lowest warp of the group first
   always_comb
     for (int c = 0; c < COLUMNS; c++) begin
       for (int w = 0; w < WARPS; w++)
-        candidate[c][w] = in_group[w] & pending[w][c];
+        candidate[c][w] = issue_group[w] & pending[w][c];
       selected[c] = candidate[c] & ~below_or(candidate[c]);
       for (int w = 0; w < WARPS; w++)
         taken[w][c] = selected[c][w];
@@ -250,7 +309,7 @@
     for (int w = 0; w < WARPS; w++) begin
       for (int u = 0; u < WARPS; u++)
         overlap[w][u] = (u < w) & |(pending[w] & pending[u]);
-      complete[w] = in_group[w] & ~|(in_group & overlap[w]);
+      complete[w] = issue_group[w] & ~|(issue_group & overlap[w]);
       retire[w] = head_valid[w] & ~ready[w];
     end
 
@@ -344,7 +403,7 @@
   always_comb begin
     lead_field = '0;
     for (int w = 0; w < WARPS; w++)
-      lead_field = lead_field | ({FIELD_BITS{lead[w]}} & head_field[w]);
+      lead_field = lead_field | ({FIELD_BITS{issue_lead[w]}} & head_field[w]);
   end
 
   always_comb
