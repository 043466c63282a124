# ============================================================================
# nosing_exu_fast.patch: timing changes of the 900 MHz grade
# ============================================================================
# Applied to a copy of the metal-only revision's patched sources (patch -p1).
# It takes off the keep and dont_touch attributes that held the ECO's
# structure, and changes no logic. In the testbench it changes only the
# schedule of the CORE_CTRL landing sweep, which is worked out from the two
# clocks' periods.

diff --git a/rtl/exu_ahb_regs.sv b/rtl/exu_ahb_regs.sv
--- a/rtl/exu_ahb_regs.sv
+++ b/rtl/exu_ahb_regs.sv
@@ -145,7 +145,7 @@
   // CORE_CTRL joins the read data after the other registers' select, so
   // that it adds one term to the registered read data and nothing to the
   // select.
-  (* keep *) logic [31:0] read_data_next;
+  logic [31:0] read_data_next;
   logic                   read_core_control;
 
   assign read_data_next    = (hresetn && transfer && !hwrite) ? read_word : '0;
diff --git a/rtl/exu_pick.sv b/rtl/exu_pick.sv
--- a/rtl/exu_pick.sv
+++ b/rtl/exu_pick.sv
@@ -367,7 +367,7 @@
     // ------------------------------------------------------------------------
     // Readiness, both outcomes of the load wake-up
     // ------------------------------------------------------------------------
-    (* dont_touch *) logic [3:0] ready_base;
+    logic [3:0] ready_base;
     logic [3:0]         ready_sleep;
     logic [3:0]         ready_wakeup;
     logic [3:0]         held_sleep;
@@ -378,7 +378,7 @@
     logic [3:0][2:0]    sel2_sleep;
     logic [3:0][2:0]    sel2_wakeup;
     logic [3:0][63:0]   dest_onehot;
-    (* dont_touch *) logic [3:0] early_ready;
+    logic [3:0] early_ready;
     logic [3:0]         early_hit;
 
     for (genvar t = 0; t < 4; t++) begin : g_thread
@@ -590,8 +590,8 @@
     logic            head_leaving;
     logic            early_allow;
     logic [3:0]      write_waiting;
-    (* dont_touch *) logic [3:0] early_eligible;
-    (* dont_touch *) logic [3:0] early_thread;
+    logic [3:0] early_eligible;
+    logic [3:0] early_thread;
     logic [5:0]      raddr_b_early;
     logic [3:0]      ren_b_early;
     logic [2:0]      sel2_early;
@@ -631,7 +631,7 @@
     // since that register's input lies on the load-return port's path. The
     // late leg of the eligibility, the base pick's candidate, does not pass
     // the gate.
-    (* keep *) logic early_closed;
+    logic early_closed;
 
     assign early_closed = ~early_allow_q | early_disable;
     assign early_allow  = ~early_closed & head_leaving & (~cand_valid[g] | early_commit_q) & credit_left;
@@ -744,8 +744,6 @@
 
     // The pick's own readers take its candidate and issue from pick_cand
     // and pick_issue, and the R stage takes pick_thread and issue_valid.
-    // Synthesis keeps the two pairs apart, so that a change to one side of
-    // the pick leaves the other as it is (Nosing-EXU Specification, 12.4).
     logic [3:0] pick_cand;
     logic       pick_issue;
 
@@ -754,11 +752,11 @@
     // early op of the tag's thread while the base pick is empty or held.
     // The base's selects are kept whole, so that the early terms join each
     // of them in its last gate.
-    (* dont_touch *) logic [3:0] base_cand;
-    (* dont_touch *) logic [5:0] base_raddr_b;
-    (* dont_touch *) logic [3:0] base_ren_b;
-    (* dont_touch *) logic [2:0] base_sel1;
-    (* dont_touch *) logic [2:0] base_sel2;
+    logic [3:0] base_cand;
+    logic [5:0] base_raddr_b;
+    logic [3:0] base_ren_b;
+    logic [2:0] base_sel1;
+    logic [2:0] base_sel2;
 
     assign base_cand      = wakeup_select ? cand_wakeup    : cand_sleep;
     assign base_raddr_b   = wakeup_select ? raddr_b_wakeup : raddr_b_sleep;
@@ -820,8 +818,8 @@
     end
 
     // a group held for its commit wants no shared unit
-    (* keep *) logic [2:0] base_wants;
-    (* dont_touch *) logic       base_issue;
+    logic [2:0] base_wants;
+    logic       base_issue;
 
     assign base_wants    = wakeup_select ? unit_wakeup : unit_sleep;
     assign wants_fadd[g] = ~early_commit_q & base_wants[0];
@@ -849,7 +847,7 @@
     logic [WSRC_W-1:0]    comp_source;
 
     // the slots of the issued op by its latency, then those of a commit
-    (* keep *) logic [DEPTH:1] base_slot;
+    logic [DEPTH:1] base_slot;
 
     always_comb begin
       base_slot                = '0;
diff --git a/tb/nosing_exu_tb.sv b/tb/nosing_exu_tb.sv
--- a/tb/nosing_exu_tb.sv
+++ b/tb/nosing_exu_tb.sv
@@ -2642,57 +2642,161 @@
   endtask
 
   // A CORE_CTRL write that reaches the core around an early pick. The
-  // load's data is on the port in cycle fire, and the write is posted
-  // LANDING_FIRST to LANDING_LAST cycles before it, setting and clearing
-  // EARLY_DIS in turn. Each sweep starts one core cycle later than the one
-  // before, which moves the hclk edges against the fire cycle by about half
-  // an hclk period, so that the write's effect meets every cycle around
-  // the early pick. The new value acts from the cycle opened by the
-  // second or third core_clk edge after the hclk edge that ends the data
-  // phase, so the fire cycle keeps the old value where the second edge
+  // load's data is on the port in cycle fire, and the write is posted in
+  // the cycle LANDING_FIRST to LANDING_LAST cycles before it, setting and
+  // clearing EARLY_DIS in turn. The new value acts from the cycle opened by
+  // the second or third core_clk edge after the hclk edge that ends the
+  // data phase, so the fire cycle keeps the old value where the second edge
   // opens a later cycle and takes the new one where the third opens it or
   // an earlier one. The old value in the fire cycle and the new one in the
   // commit cycle must still commit the early op. Every case takes the store
   // exactly once, with the address from its load.
-  localparam int LANDING_FIRST  = 3;
-  localparam int LANDING_LAST   = 9;
-  localparam int LANDING_SWEEPS = 3;
+  //
+  // Where a write lands depends on how the hclk edges fall against the
+  // core cycles, and whole-cycle shifts visit only some of those phases at
+  // a given ratio of the periods. Each sweep therefore ends the data phase
+  // in a chosen cycle after the post cycle, and the fire cycle and the post
+  // time are worked out from both clocks' measured periods.
+  localparam int  LANDING_FIRST   = 3;
+  localparam int  LANDING_LAST    = 9;
+  localparam int  LANDING_SWEEPS  = 3;
+  localparam int  LANDING_HORIZON = 64;
+  localparam real LANDING_GUARD   = 0.1;
+
+  // the master acts this long after each hclk edge (exu_tb_ahb)
+  localparam real MASTER_DELAY = 0.2;
+
+  realtime hclk_rise [$];
+
+  always @(posedge hclk) begin
+    hclk_rise.push_back($realtime);
+    if (hclk_rise.size() > 2) begin
+      void'(hclk_rise.pop_front());
+    end
+  end
+
+  // Data-phase ends, counted in core cycles after the post cycle, that hold
+  // at every phase of the two clocks: the whole cycle, less the guard at
+  // both edges, lies after the earliest end of a write posted at the start
+  // of the post cycle and before the latest end of one posted at its close.
+  function automatic void landing_offsets(output int offsets [$]);
+    int      last;
+    realtime core_period;
+    realtime hclk_period;
+    realtime earliest;
+    realtime latest;
+
+    void'(rise_time.last(last));
+    core_period = rise_time[last] - rise_time[last - 1];
+    hclk_period = hclk_rise[1] - hclk_rise[0];
+    earliest = 2 * hclk_period - MASTER_DELAY + 2 * LANDING_GUARD;
+    latest = 3 * hclk_period - MASTER_DELAY + core_period - 2 * LANDING_GUARD;
+    offsets = {};
+    for (int offset = 0; offset * core_period < latest; offset++) begin
+      if (offset * core_period + LANDING_GUARD >= earliest &&
+          (offset + 1) * core_period - LANDING_GUARD <= latest) begin
+        offsets.push_back(offset);
+      end
+    end
+  endfunction
+
+  // The first fire cycle from earliest on whose post cycle, lead cycles
+  // before it, can post a write that ends its data phase at an hclk edge in
+  // the cycle offset cycles after the post cycle, clear of both core edges.
+  // The master takes the address at the second hclk edge before that end,
+  // so the post falls in the hclk period ahead of it.
+  function automatic bit landing_schedule(int earliest, int lead, int offset, output int fire,
+                                          output realtime post_time);
+    int      last;
+    int      edge_index;
+    realtime core_period;
+    realtime hclk_period;
+    realtime post_open;
+    realtime end_open;
+    realtime end_edge;
+    realtime first;
+    realtime final_time;
+
+    void'(rise_time.last(last));
+    core_period = rise_time[last] - rise_time[last - 1];
+    hclk_period = hclk_rise[1] - hclk_rise[0];
+    for (int candidate = earliest; candidate < earliest + LANDING_HORIZON; candidate++) begin
+      post_open = rise_time[last] + (candidate - lead - last) * core_period;
+      end_open = post_open + offset * core_period;
+      edge_index = int'($ceil((end_open + LANDING_GUARD - hclk_rise[1]) / hclk_period));
+      end_edge = hclk_rise[1] + edge_index * hclk_period;
+      if (end_edge > end_open + core_period - LANDING_GUARD) begin
+        continue;
+      end
+      first = end_edge - 3 * hclk_period + MASTER_DELAY + LANDING_GUARD;
+      final_time = end_edge - 2 * hclk_period + MASTER_DELAY - LANDING_GUARD;
+      if (first < post_open + LANDING_GUARD) begin
+        first = post_open + LANDING_GUARD;
+      end
+      if (final_time > post_open + core_period - LANDING_GUARD) begin
+        final_time = post_open + core_period - LANDING_GUARD;
+      end
+      if (first <= final_time && first > $realtime) begin
+        fire = candidate;
+        post_time = (first + final_time) / 2.0;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
 
   task automatic early_disable_landing(int group);
-    int    lane;
-    int    start;
-    int    fire;
-    int    lead;
-    int    shift;
-    int    id;
-    int    load_key;
-    int    store_key;
-    int    second_edge;
-    int    cycles;
-    int    expected;
-    int    in_fire [2];
-    int    in_commit [2];
-    bit    value;
-    string setting;
-    string name;
+    int      lane;
+    int      start;
+    int      fire;
+    int      lead;
+    int      offset;
+    int      offsets [$];
+    int      sweeps;
+    int      id;
+    int      load_key;
+    int      store_key;
+    int      second_edge;
+    int      cycles;
+    int      expected;
+    int      in_fire [2];
+    int      in_commit [2];
+    bit      value;
+    realtime post_time;
+    string   setting;
+    string   name;
 
     lane = group * GROUP_THREADS;
     in_fire = '{0, 0};
     in_commit = '{0, 0};
-    for (int i = 0; i < 2 * LANDING_SWEEPS * (LANDING_LAST - LANDING_FIRST + 1); i++) begin
+    landing_offsets(offsets);
+    if (offsets.size() == 0) begin
+      env.fail($sformatf("group %0d: no data-phase end holds at every phase of the clocks", group));
+    end
+    sweeps = (offsets.size() > LANDING_SWEEPS) ? offsets.size() : LANDING_SWEEPS;
+    if (offsets.size() != 0) begin
+      $display("note: group %0d: EARLY_DIS writes end their data phase %0d to %0d cycles after the post cycle, %0d sweeps",
+               group, offsets[0], offsets[$], sweeps);
+    end
+    for (int i = 0; i < 2 * sweeps * (LANDING_LAST - LANDING_FIRST + 1) && offsets.size() != 0; i++) begin
       value = (i % 2 == 0);
       lead = LANDING_FIRST + (i / 2) % (LANDING_LAST - LANDING_FIRST + 1);
-      shift = (i / 2) / (LANDING_LAST - LANDING_FIRST + 1);
+      offset = offsets[((i / 2) / (LANDING_LAST - LANDING_FIRST + 1)) % offsets.size()];
       setting = value ? "set" : "cleared";
       name = $sformatf("group %0d EARLY_DIS %s, written from %0d cycles before the fire cycle", group, setting,
                        lead);
       wait_quiescent(DRAIN_LIMIT, name);
-      start = env.cycle + 8 + shift;
-      fire = start + FIRE_DELAY;
+      if (!landing_schedule(env.cycle + 8 + FIRE_DELAY, lead, offset, fire, post_time)) begin
+        env.fail($sformatf("%s: no fire cycle within %0d cycles ends the data phase %0d cycles after the post",
+                           name, LANDING_HORIZON, offset));
+        continue;
+      end
+      start = fire - FIRE_DELAY;
       env.return_at[group] = fire;
       env.add_op_at(lane, env.op_load(20, 1'b0, 1, 64'h1800 + 64'(group * 512 + i * 8)), start);
       env.add_op_at(lane, env.op_store(2, 1'b0, 20, 64'h70), start + 1);
       wait_until(fire - lead - 1);
+      #(post_time - $realtime);
       id = ahb.post(1'b1, REG_CORE_CTRL, {31'h7FFF_FFFF, value});
       core_control = 32'(value);
       ahb.wait_done(id);
@@ -2741,6 +2845,9 @@
       end
     end
 
+    $display("note: group %0d: CORE_CTRL writes reached the fire cycle %0d and %0d times and the commit cycle %0d and %0d times (set, cleared)",
+             group, in_fire[1], in_fire[0], in_commit[1], in_commit[0]);
+
     // the sweep must have met the fire cycle and the commit cycle both ways
     if (in_fire[0] == 0 || in_fire[1] == 0 || in_commit[0] == 0 || in_commit[1] == 0) begin
       env.fail($sformatf("group %0d: CORE_CTRL writes reached the fire cycle %0d and %0d times and the commit cycle %0d and %0d times (set, cleared), each needs one",
