# ============================================================================
# nosing_exu_lp.patch: macro clock gates of the low-power revision
# ============================================================================
# Applied to a copy of the metal-only revision's patched sources (patch -p1).
# It takes off the keep and dont_touch attributes that held the ECO's
# structure, as the 900 MHz grade does, and puts a clock gate in front of
# each macro clock pin. The gate enables come from registers. The macros'
# own read and write enables, and every other line of logic, are unchanged.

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
diff --git a/rtl/exu_mau.sv b/rtl/exu_mau.sv
--- a/rtl/exu_mau.sv
+++ b/rtl/exu_mau.sv
@@ -565,6 +565,9 @@
 
   // Thread accesses reach the macros in their own cycle, so a read in the
   // next cycle sees a write. The MAU owns the ports while busy.
+  // The port enables come from registers alone (busy, the E stage, the
+  // multiplier's done and the step state), so they also open the macros'
+  // clock gates.
   assign thread_read0 = spad_valid & ~spad_write & ~spad_bank;
   assign thread_read1 = spad_valid & ~spad_write & spad_bank;
   assign ren0         = busy | thread_read0;
@@ -577,23 +580,29 @@
   assign wdata1       = busy ? add_word : spad_wdata;
 
   exu_rf_macro u_spad0 (
-    .clk   (clk),
-    .ren   (ren0),
-    .raddr (raddr0),
-    .rdata (rdata0),
-    .wen   (wen0),
-    .waddr (spad_word),
-    .wdata (spad_wdata)
+    .clk         (clk),
+    .scan_en     (scan_en),
+    .rclk_enable (ren0),
+    .ren         (ren0),
+    .raddr       (raddr0),
+    .rdata       (rdata0),
+    .wclk_enable (wen0),
+    .wen         (wen0),
+    .waddr       (spad_word),
+    .wdata       (spad_wdata)
   );
 
   exu_rf_macro u_spad1 (
-    .clk   (clk),
-    .ren   (ren1),
-    .raddr (raddr1),
-    .rdata (rdata1),
-    .wen   (wen1),
-    .waddr (waddr1),
-    .wdata (wdata1)
+    .clk         (clk),
+    .scan_en     (scan_en),
+    .rclk_enable (ren1),
+    .ren         (ren1),
+    .raddr       (raddr1),
+    .rdata       (rdata1),
+    .wclk_enable (wen1),
+    .wen         (wen1),
+    .waddr       (waddr1),
+    .wdata       (wdata1)
   );
 
   logic read_q;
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
diff --git a/rtl/exu_rf_macro.sv b/rtl/exu_rf_macro.sv
--- a/rtl/exu_rf_macro.sv
+++ b/rtl/exu_rf_macro.sv
@@ -4,25 +4,60 @@
 
 module exu_rf_macro (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        rclk_enable,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [63:0] rdata,
+  input  logic        wclk_enable,
   input  logic        wen,
   input  logic [5:0]  waddr,
   input  logic [63:0] wdata
 );
 
+  // read and write clocks
+  logic rclk;
+  logic wclk;
+
+  exu_clock_gate u_rclk_gate (
+    .clk     (clk),
+    .enable  (rclk_enable),
+    .scan_en (scan_en),
+    .gclk    (rclk)
+  );
+
+  exu_clock_gate u_wclk_gate (
+    .clk     (clk),
+    .enable  (wclk_enable),
+    .scan_en (scan_en),
+    .gclk    (wclk)
+  );
+
   // every write is a full word
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (rclk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (wclk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
     .wmask_in  ({64{1'b1}})
   );
 
+  // A gate that is closed in a cycle with its port enabled leaves the
+  // macro's last read data on rdata, or the old word in the array, with no
+  // other sign. Only the simulator reads these checks.
+  always_ff @(posedge clk) begin
+    if (ren === 1'b1 && scan_en === 1'b0) begin
+      assert (rclk_enable === 1'b1)
+        else $error("rclk gate closed in a read cycle of %m");
+    end
+    if (wen === 1'b1 && scan_en === 1'b0) begin
+      assert (wclk_enable === 1'b1)
+        else $error("wclk gate closed in a write cycle of %m");
+    end
+  end
+
 endmodule
diff --git a/rtl/nosing_exu.sv b/rtl/nosing_exu.sv
--- a/rtl/nosing_exu.sv
+++ b/rtl/nosing_exu.sv
@@ -152,6 +152,8 @@
   logic [1:0][5:0]              bank_waddr;
   logic [1:0][XLEN-1:0]         wdata;
   logic [1:0][XLEN-1:0]         wdata_last;
+  logic [1:0][3:0]              rclk_enable_a;
+  logic [1:0][3:0]              rclk_enable_b;
 
   // integer pipelines
   logic [1:0]                   fadd_valid;
@@ -325,166 +327,238 @@
   );
 
   // ==========================================================================
+  // Macro clock enables
+  // ==========================================================================
+  // A bank's read clock runs while any enabled thread of the bank holds a
+  // valid head op that reads the bank's file on that port. The pick reads
+  // only head ops, the early op's store data included, so this covers every
+  // read. The terms come from registers, so that neither the ports nor the
+  // pick's arbitration reach a gate enable. The write clocks take bank_wen,
+  // which is a register.
+  always_comb begin
+    rclk_enable_a = '0;
+    rclk_enable_b = '0;
+    for (int g = 0; g < 2; g++) begin
+      for (int t = 0; t < 4; t++) begin
+        rclk_enable_a[g][{head_dec[g][t][DEC_SRC1_FP], t[1]}] = rclk_enable_a[g][{head_dec[g][t][DEC_SRC1_FP], t[1]}]
+                                                                | (thread_enable[4*g+t] & head_valid[g][t]
+                                                                   & head_dec[g][t][DEC_SRC1]);
+        rclk_enable_b[g][{head_dec[g][t][DEC_SRC2_FP], t[1]}] = rclk_enable_b[g][{head_dec[g][t][DEC_SRC2_FP], t[1]}]
+                                                                | (thread_enable[4*g+t] & head_valid[g][t]
+                                                                   & head_dec[g][t][DEC_SRC2]);
+      end
+    end
+  end
+
+  // ==========================================================================
   // Register files
   // ==========================================================================
   exu_rf_macro u_irf_b0_a (
-    .clk   (core_clk),
-    .ren   (ren_a[0][0]),
-    .raddr (raddr_a[0]),
-    .rdata (irf_rdata_a[0]),
-    .wen   (bank_wen[0][0]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[0][0]),
+    .ren         (ren_a[0][0]),
+    .raddr       (raddr_a[0]),
+    .rdata       (irf_rdata_a[0]),
+    .wclk_enable (bank_wen[0][0]),
+    .wen         (bank_wen[0][0]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_irf_b0_b (
-    .clk   (core_clk),
-    .ren   (ren_b[0][0]),
-    .raddr (raddr_b[0]),
-    .rdata (irf_rdata_b[0]),
-    .wen   (bank_wen[0][0]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[0][0]),
+    .ren         (ren_b[0][0]),
+    .raddr       (raddr_b[0]),
+    .rdata       (irf_rdata_b[0]),
+    .wclk_enable (bank_wen[0][0]),
+    .wen         (bank_wen[0][0]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_irf_b1_a (
-    .clk   (core_clk),
-    .ren   (ren_a[0][1]),
-    .raddr (raddr_a[0]),
-    .rdata (irf_rdata_a[1]),
-    .wen   (bank_wen[0][1]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[0][1]),
+    .ren         (ren_a[0][1]),
+    .raddr       (raddr_a[0]),
+    .rdata       (irf_rdata_a[1]),
+    .wclk_enable (bank_wen[0][1]),
+    .wen         (bank_wen[0][1]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_irf_b1_b (
-    .clk   (core_clk),
-    .ren   (ren_b[0][1]),
-    .raddr (raddr_b[0]),
-    .rdata (irf_rdata_b[1]),
-    .wen   (bank_wen[0][1]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[0][1]),
+    .ren         (ren_b[0][1]),
+    .raddr       (raddr_b[0]),
+    .rdata       (irf_rdata_b[1]),
+    .wclk_enable (bank_wen[0][1]),
+    .wen         (bank_wen[0][1]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_irf_b2_a (
-    .clk   (core_clk),
-    .ren   (ren_a[1][0]),
-    .raddr (raddr_a[1]),
-    .rdata (irf_rdata_a[2]),
-    .wen   (bank_wen[1][0]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[1][0]),
+    .ren         (ren_a[1][0]),
+    .raddr       (raddr_a[1]),
+    .rdata       (irf_rdata_a[2]),
+    .wclk_enable (bank_wen[1][0]),
+    .wen         (bank_wen[1][0]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   exu_rf_macro u_irf_b2_b (
-    .clk   (core_clk),
-    .ren   (ren_b[1][0]),
-    .raddr (raddr_b[1]),
-    .rdata (irf_rdata_b[2]),
-    .wen   (bank_wen[1][0]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[1][0]),
+    .ren         (ren_b[1][0]),
+    .raddr       (raddr_b[1]),
+    .rdata       (irf_rdata_b[2]),
+    .wclk_enable (bank_wen[1][0]),
+    .wen         (bank_wen[1][0]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   exu_rf_macro u_irf_b3_a (
-    .clk   (core_clk),
-    .ren   (ren_a[1][1]),
-    .raddr (raddr_a[1]),
-    .rdata (irf_rdata_a[3]),
-    .wen   (bank_wen[1][1]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[1][1]),
+    .ren         (ren_a[1][1]),
+    .raddr       (raddr_a[1]),
+    .rdata       (irf_rdata_a[3]),
+    .wclk_enable (bank_wen[1][1]),
+    .wen         (bank_wen[1][1]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   exu_rf_macro u_irf_b3_b (
-    .clk   (core_clk),
-    .ren   (ren_b[1][1]),
-    .raddr (raddr_b[1]),
-    .rdata (irf_rdata_b[3]),
-    .wen   (bank_wen[1][1]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[1][1]),
+    .ren         (ren_b[1][1]),
+    .raddr       (raddr_b[1]),
+    .rdata       (irf_rdata_b[3]),
+    .wclk_enable (bank_wen[1][1]),
+    .wen         (bank_wen[1][1]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   exu_rf_macro u_frf_b0_a (
-    .clk   (core_clk),
-    .ren   (ren_a[0][2]),
-    .raddr (raddr_a[0]),
-    .rdata (frf_rdata_a[0]),
-    .wen   (bank_wen[0][2]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[0][2]),
+    .ren         (ren_a[0][2]),
+    .raddr       (raddr_a[0]),
+    .rdata       (frf_rdata_a[0]),
+    .wclk_enable (bank_wen[0][2]),
+    .wen         (bank_wen[0][2]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_frf_b0_b (
-    .clk   (core_clk),
-    .ren   (ren_b[0][2]),
-    .raddr (raddr_b[0]),
-    .rdata (frf_rdata_b[0]),
-    .wen   (bank_wen[0][2]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[0][2]),
+    .ren         (ren_b[0][2]),
+    .raddr       (raddr_b[0]),
+    .rdata       (frf_rdata_b[0]),
+    .wclk_enable (bank_wen[0][2]),
+    .wen         (bank_wen[0][2]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_frf_b1_a (
-    .clk   (core_clk),
-    .ren   (ren_a[0][3]),
-    .raddr (raddr_a[0]),
-    .rdata (frf_rdata_a[1]),
-    .wen   (bank_wen[0][3]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[0][3]),
+    .ren         (ren_a[0][3]),
+    .raddr       (raddr_a[0]),
+    .rdata       (frf_rdata_a[1]),
+    .wclk_enable (bank_wen[0][3]),
+    .wen         (bank_wen[0][3]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_frf_b1_b (
-    .clk   (core_clk),
-    .ren   (ren_b[0][3]),
-    .raddr (raddr_b[0]),
-    .rdata (frf_rdata_b[1]),
-    .wen   (bank_wen[0][3]),
-    .waddr (bank_waddr[0]),
-    .wdata (wdata[0])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[0][3]),
+    .ren         (ren_b[0][3]),
+    .raddr       (raddr_b[0]),
+    .rdata       (frf_rdata_b[1]),
+    .wclk_enable (bank_wen[0][3]),
+    .wen         (bank_wen[0][3]),
+    .waddr       (bank_waddr[0]),
+    .wdata       (wdata[0])
   );
 
   exu_rf_macro u_frf_b2_a (
-    .clk   (core_clk),
-    .ren   (ren_a[1][2]),
-    .raddr (raddr_a[1]),
-    .rdata (frf_rdata_a[2]),
-    .wen   (bank_wen[1][2]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[1][2]),
+    .ren         (ren_a[1][2]),
+    .raddr       (raddr_a[1]),
+    .rdata       (frf_rdata_a[2]),
+    .wclk_enable (bank_wen[1][2]),
+    .wen         (bank_wen[1][2]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   exu_rf_macro u_frf_b2_b (
-    .clk   (core_clk),
-    .ren   (ren_b[1][2]),
-    .raddr (raddr_b[1]),
-    .rdata (frf_rdata_b[2]),
-    .wen   (bank_wen[1][2]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[1][2]),
+    .ren         (ren_b[1][2]),
+    .raddr       (raddr_b[1]),
+    .rdata       (frf_rdata_b[2]),
+    .wclk_enable (bank_wen[1][2]),
+    .wen         (bank_wen[1][2]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   exu_rf_macro u_frf_b3_a (
-    .clk   (core_clk),
-    .ren   (ren_a[1][3]),
-    .raddr (raddr_a[1]),
-    .rdata (frf_rdata_a[3]),
-    .wen   (bank_wen[1][3]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_a[1][3]),
+    .ren         (ren_a[1][3]),
+    .raddr       (raddr_a[1]),
+    .rdata       (frf_rdata_a[3]),
+    .wclk_enable (bank_wen[1][3]),
+    .wen         (bank_wen[1][3]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   exu_rf_macro u_frf_b3_b (
-    .clk   (core_clk),
-    .ren   (ren_b[1][3]),
-    .raddr (raddr_b[1]),
-    .rdata (frf_rdata_b[3]),
-    .wen   (bank_wen[1][3]),
-    .waddr (bank_waddr[1]),
-    .wdata (wdata[1])
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .rclk_enable (rclk_enable_b[1][3]),
+    .ren         (ren_b[1][3]),
+    .raddr       (raddr_b[1]),
+    .rdata       (frf_rdata_b[3]),
+    .wclk_enable (bank_wen[1][3]),
+    .wen         (bank_wen[1][3]),
+    .waddr       (bank_waddr[1]),
+    .wdata       (wdata[1])
   );
 
   // ==========================================================================
