# ============================================================================
# nosing_exu_fast.patch: timing changes of the 900 MHz grade
# ============================================================================
# Applied to a copy of the metal-only revision's patched sources (patch -p1).
# It takes off the keep and dont_touch attributes that held the ECO's
# structure, and changes no logic.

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
