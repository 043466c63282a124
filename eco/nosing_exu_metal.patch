# ============================================================================
# nosing_exu_metal.patch: early pick disable bit in CORE_CTRL
# ============================================================================
# Applied to a copy of rtl/, model/ and tb/ after the ECO patch (patch -p1).

diff --git a/rtl/exu_ahb_regs.sv b/rtl/exu_ahb_regs.sv
index 72f888c..32a5f25 100644
--- a/rtl/exu_ahb_regs.sv
+++ b/rtl/exu_ahb_regs.sv
@@ -26,6 +26,7 @@ module exu_ahb_regs
 
   // core side
   output logic [THREADS-1:0]         thread_enable,
+  output logic                       early_disable,
   input  logic [ERR_SOURCES-1:0]     err_event,
   input  logic [EVENT_COUNTERS-1:0]  count_event
 );
@@ -38,6 +39,7 @@ module exu_ahb_regs
   localparam logic [9:0]  WORD_ERR_STATUS = 10'h002;
   localparam logic [9:0]  WORD_ERR_IRQ_EN = 10'h003;
   localparam logic [9:0]  WORD_SNAP_CTRL  = 10'h004;
+  localparam logic [9:0]  WORD_CORE_CTRL  = 10'h005;
   localparam logic [6:0]  WORD_COUNT_GROUP = 7'h01;
   localparam logic [31:0] ID_VALUE        = 32'h4E58_0001;
   localparam logic [2:0]  SIZE_WORD       = 3'b010;
@@ -49,8 +51,11 @@ module exu_ahb_regs
   logic                                write_error_status;
   logic                                write_irq_enable;
   logic                                write_snapshot;
+  logic                                write_core_control;
   logic [THREADS-1:0]                  stored_thread_enable;
   logic [THREADS-1:0]                  thread_enable_next;
+  logic                                stored_early_disable;
+  logic                                early_disable_next;
   logic [ERR_SOURCES-1:0]              error_status;
   logic [ERR_SOURCES-1:0]              error_status_next;
   logic [ERR_SOURCES-1:0]              error_clear;
@@ -78,11 +83,13 @@ module exu_ahb_regs
       write_error_status  <= 1'b0;
       write_irq_enable    <= 1'b0;
       write_snapshot      <= 1'b0;
+      write_core_control  <= 1'b0;
     end else begin
       write_thread_enable <= write_word & (word_address == WORD_THREAD_EN);
       write_error_status  <= write_word & (word_address == WORD_ERR_STATUS);
       write_irq_enable    <= write_word & (word_address == WORD_ERR_IRQ_EN);
       write_snapshot      <= write_word & (word_address == WORD_SNAP_CTRL);
+      write_core_control  <= write_word & (word_address == WORD_CORE_CTRL);
     end
   end
 
@@ -91,6 +98,7 @@ module exu_ahb_regs
   // --------------------------------------------------------------------------
   assign thread_enable_next = write_thread_enable ? hwdata[THREADS-1:0] : stored_thread_enable;
   assign irq_enable_next    = write_irq_enable ? hwdata[ERR_SOURCES-1:0] : irq_enable;
+  assign early_disable_next = write_core_control ? hwdata[0] : stored_early_disable;
 
   // A clear and a new event in the same cycle leave the bit set.
   assign error_clear       = write_error_status ? hwdata[ERR_SOURCES-1:0] : '0;
@@ -102,11 +110,13 @@ module exu_ahb_regs
       error_status         <= '0;
       irq_enable           <= '0;
       status_irq           <= 1'b0;
+      stored_early_disable <= 1'b0;
     end else begin
       stored_thread_enable <= thread_enable_next;
       error_status         <= error_status_next;
       irq_enable           <= irq_enable_next;
       status_irq           <= |(error_status & irq_enable);
+      stored_early_disable <= early_disable_next;
     end
   end
 
@@ -132,12 +142,17 @@ module exu_ahb_regs
     endcase
   end
 
+  // CORE_CTRL joins the read data after the other registers' select, so
+  // that it adds one term to the registered read data and nothing to the
+  // select.
+  (* keep *) logic [31:0] read_data_next;
+  logic                   read_core_control;
+
+  assign read_data_next    = (hresetn && transfer && !hwrite) ? read_word : '0;
+  assign read_core_control = hresetn & transfer & ~hwrite & (word_address == WORD_CORE_CTRL);
+
   always_ff @(posedge hclk) begin
-    if (hresetn && transfer && !hwrite) begin
-      hrdata <= read_word;
-    end else begin
-      hrdata <= '0;
-    end
+    hrdata <= read_data_next | {31'b0, read_core_control & early_disable_next};
   end
 
   // --------------------------------------------------------------------------
@@ -154,6 +169,21 @@ module exu_ahb_regs
     .q     (thread_enable)
   );
 
+  // --------------------------------------------------------------------------
+  // Early pick disable into core_clk
+  // --------------------------------------------------------------------------
+  // The core side starts disabled in its own reset and takes the stored bit
+  // two cycles after it ends, so no early pick fires on a stale value.
+  exu_sync #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b1)
+  ) u_early_disable_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n),
+    .d     (stored_early_disable),
+    .q     (early_disable)
+  );
+
   // --------------------------------------------------------------------------
   // Error events into hclk
   // --------------------------------------------------------------------------
diff --git a/rtl/exu_pick.sv b/rtl/exu_pick.sv
index d7c35ed..3c39b2b 100644
--- a/rtl/exu_pick.sv
+++ b/rtl/exu_pick.sv
@@ -19,6 +19,7 @@ module exu_pick
   input  logic [1:0][OP_W-1:0]            arrival_op,
   input  logic [1:0][DEC_W-1:0]           arrival_dec,
   input  logic [7:0]                      thread_enable,
+  input  logic                            early_disable,
 
   // load-return buffer heads
   input  logic [1:0]                      lhead_next_valid,
@@ -625,7 +626,15 @@ module exu_pick
     assign credit_left  = ~early_commit_q | (|credit_q[2:1]);
     assign entry_left   = ~commit_load;
     assign head_leaving = ~lh_valid_q | wakeup_select_q | cs1_load | lhead_drop[g];
-    assign early_allow  = early_allow_q & head_leaving & (~cand_valid[g] | early_commit_q) & credit_left;
+
+    // The disable closes the group's eligibility at early_allow_q's output,
+    // since that register's input lies on the load-return port's path. The
+    // late leg of the eligibility, the base pick's candidate, does not pass
+    // the gate.
+    (* keep *) logic early_closed;
+
+    assign early_closed = ~early_allow_q | early_disable;
+    assign early_allow  = ~early_closed & head_leaving & (~cand_valid[g] | early_commit_q) & credit_left;
 
     // A scheduled write that clears a pending integer register (multiply,
     // scratchpad read, or a load that claimed its slot ahead) keeps its
@@ -699,6 +708,11 @@ module exu_pick
         lhead_next_valid[g] && (lhead_next_tag[g] == {1'b0, 2'(t), head_op[4*g+t][OP_RS1_HI:OP_RS1_LO]}));
     end
 
+    // while disabled nothing fires and no R-stage gate opens; a commit
+    // may still follow a fire of the cycle before
+    early_off_no_fire: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1)
+      early_disable |-> !early_fire[g] && !early_open[g]);
+
     // in the commit cycle the head copy holds the load, and the thread's
     // head is still the early op
     early_commit_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1)
diff --git a/rtl/nosing_exu.sv b/rtl/nosing_exu.sv
index e688d26..c57e775 100644
--- a/rtl/nosing_exu.sv
+++ b/rtl/nosing_exu.sv
@@ -114,6 +114,7 @@ module nosing_exu
   logic [1:0][3:0]              arrival_accept;
   logic [1:0]                   fe_overflow;
   logic [7:0]                   thread_enable;
+  logic                         early_disable;
 
   // pick
   logic [1:0]                   issue_valid;
@@ -281,6 +282,7 @@ module nosing_exu
     .arrival_op        (arrival_op),
     .arrival_dec       (arrival_dec),
     .thread_enable     (thread_enable),
+    .early_disable     (early_disable),
     .lhead_next_valid  (lhead_next_valid),
     .lhead_next_tag    (lhead_next_tag),
     .lhead_shift       (lhead_shift),
@@ -795,6 +797,7 @@ module nosing_exu
     .hrdata        (hrdata),
     .status_irq    (status_irq),
     .thread_enable (thread_enable),
+    .early_disable (early_disable),
     .err_event     (err_event),
     .count_event   (count_event)
   );
diff --git a/tb/exu_tb_ahb.sv b/tb/exu_tb_ahb.sv
index 5e61520..ae7c659 100644
--- a/tb/exu_tb_ahb.sv
+++ b/tb/exu_tb_ahb.sv
@@ -37,6 +37,7 @@ module exu_tb_ahb (
   int          next_id;
   logic [31:0] result [int];
   bit          finished [int];
+  realtime     end_time [int];
   int          reset_left;
   logic        sampled_ready;
   logic [31:0] sampled_rdata;
@@ -74,6 +75,7 @@ module exu_tb_ahb (
     if (data_valid && sampled_ready) begin
       result[data_phase.id] = sampled_rdata;
       finished[data_phase.id] = 1'b1;
+      end_time[data_phase.id] = $realtime - 0.2;
       data_valid = 1'b0;
     end
 
diff --git a/tb/nosing_exu_tb.sv b/tb/nosing_exu_tb.sv
index 016fe8e..0242e7b 100644
--- a/tb/nosing_exu_tb.sv
+++ b/tb/nosing_exu_tb.sv
@@ -18,6 +18,7 @@ module nosing_exu_tb;
   localparam logic [11:0] REG_ERR_STATUS = 12'h008;
   localparam logic [11:0] REG_ERR_IRQ_EN = 12'h00C;
   localparam logic [11:0] REG_SNAP_CTRL  = 12'h010;
+  localparam logic [11:0] REG_CORE_CTRL  = 12'h014;
   localparam logic [11:0] REG_COUNT      = 12'h020;
   localparam logic [31:0] ID_VALUE       = 32'h4E58_0001;
 
@@ -28,6 +29,10 @@ module nosing_exu_tb;
   localparam int ORDER_LOADS   = 6;
   localparam int TIE_CYCLES    = 100;
 
+  // load data on the port to the E cycle of a dependent address op, with
+  // the base's wake-up
+  localparam int BASE_LOAD_TO_ADDRESS = 3;
+
   // --------------------------------------------------------------------------
   // Design ports
   // --------------------------------------------------------------------------
@@ -331,11 +336,39 @@ module nosing_exu_tb;
   // Helpers
   // --------------------------------------------------------------------------
   logic [31:0] irq_enable;
+  logic [31:0] core_control;
+  realtime     rise_time [int];
 
   task automatic core_cycles(int count);
     repeat (count) @(posedge core_clk);
   endtask
 
+  // time of the core_clk edge that opens each cycle
+  always @(posedge core_clk) begin
+    if (env != null) begin
+      rise_time[env.cycle + 1] = $realtime;
+    end
+  end
+
+  // the cycle opened by the count-th core_clk edge after a time
+  function automatic int cycle_after_time(realtime when, int count);
+    int c;
+    c = env.cycle;
+    while (c > 1 && rise_time.exists(c) && rise_time[c] > when) begin
+      c--;
+    end
+    return c + count;
+  endfunction
+
+  // A CORE_CTRL write acts on the core side within two hclk and four core
+  // cycles of its data phase. The bits above EARLY_DIS are written as ones.
+  task automatic set_early_disable(bit value);
+    ahb.write(REG_CORE_CTRL, {31'h7FFF_FFFF, value});
+    core_control = 32'(value);
+    repeat (2) @(posedge hclk);
+    core_cycles(4);
+  endtask
+
   task automatic wait_quiescent(int limit, string what);
     int waited;
     waited = 0;
@@ -471,6 +504,7 @@ module nosing_exu_tb;
     expect_register(REG_ID, ID_VALUE, "ID");
     expect_register(REG_THREAD_EN, 32'(env.enable_mask), "THREAD_EN");
     expect_register(REG_ERR_IRQ_EN, irq_enable, "ERR_IRQ_EN");
+    expect_register(REG_CORE_CTRL, core_control, "CORE_CTRL");
     expect_register(12'h0F0, 32'd0, "unmapped word");
     check_errors();
     check_irq();
@@ -678,6 +712,7 @@ module nosing_exu_tb;
   // request, which an independent load measures first with the request port
   // ready. A dependent picked in the cycle after the data is on the port
   // counts three, and one picked in the cycle of the data counts two.
+  // load_to_address_disabled_cycles is the same with EARLY_DIS set.
   task automatic test_workload();
     real         int_rate;
     real         fadd_rate;
@@ -691,6 +726,7 @@ module nosing_exu_tb;
     int          store_key;
     int          redirect_cycles;
     int          load_to_address;
+    int          load_to_address_disabled;
 
     for (int t = 0; t < THREADS; t++) begin
       env.plan_init(t);
@@ -764,6 +800,19 @@ module nosing_exu_tb;
     wait_quiescent(DRAIN_LIMIT, "load to address");
     store_key = env.last_key[0];
     load_to_address = env.request_cycle_of[store_key] - offset + 2 - env.return_cycle_of[load_key];
+
+    // the same with the early pick disabled
+    set_early_disable(1'b1);
+    env.add_op(0, env.op_load(22, 1'b0, 2, 64'h300));
+    while (env.plan[0].size() != 0) begin
+      @(posedge core_clk);
+    end
+    load_key = env.last_key[0];
+    env.add_op(0, env.op_store(3, 1'b0, 22, 64'h8));
+    wait_quiescent(DRAIN_LIMIT, "load to address, early pick disabled");
+    store_key = env.last_key[0];
+    load_to_address_disabled = env.request_cycle_of[store_key] - offset + 2 - env.return_cycle_of[load_key];
+    set_early_disable(1'b0);
     env.fixed_delay = -1;
 
     // rates with both groups ready, and the uncontended latencies
@@ -775,6 +824,10 @@ module nosing_exu_tb;
       env.fail($sformatf("redirect %0d cycles after the branch arrived (expected %0d), load to address %0d cycles (at most %0d)",
                          redirect_cycles, 1 + LAT_ALU, load_to_address, LOAD_TO_ADDRESS));
     end
+    if (load_to_address_disabled != BASE_LOAD_TO_ADDRESS) begin
+      env.fail($sformatf("load to address %0d cycles with EARLY_DIS set, expected %0d", load_to_address_disabled,
+                         BASE_LOAD_TO_ADDRESS));
+    end
 
     $display("FIGURE int_ops_per_cycle %0.4f", int_rate);
     $display("FIGURE fp_adds_per_cycle %0.4f", fadd_rate);
@@ -782,6 +835,7 @@ module nosing_exu_tb;
     $display("FIGURE multiply_passes %0d", FP_MUL_PASSES);
     $display("FIGURE branch_redirect_cycles %0d", redirect_cycles);
     $display("FIGURE load_to_address_cycles %0d", load_to_address);
+    $display("FIGURE load_to_address_disabled_cycles %0d", load_to_address_disabled);
     $display("note: pick to request offset %0d cycles", offset);
 
     // every unit, for switching activity
@@ -890,6 +944,7 @@ module nosing_exu_tb;
     logic [31:0] value;
     int          snap_id;
     int          enable_id;
+    int          control_id;
     int unsigned low [8];
     int unsigned done_before [THREADS];
 
@@ -898,6 +953,7 @@ module nosing_exu_tb;
     env.delay_max = 15;
     env.set_mix_all(MIX_RANDOM);
     check_first_send("power-up reset");
+    set_early_disable(1'b1);
     done_before = env.thread_done;
     core_cycles(300);
     check_progress("power-up reset", done_before);
@@ -924,6 +980,7 @@ module nosing_exu_tb;
 
     // the register block keeps its state
     expect_register(REG_THREAD_EN, 32'h0000_00F7, "THREAD_EN in core reset");
+    expect_register(REG_CORE_CTRL, 32'h0000_0001, "CORE_CTRL in core reset");
     check_errors();
     ahb.read(REG_SNAP_CTRL, value);
     if (value[1] !== 1'b1) begin
@@ -954,6 +1011,7 @@ module nosing_exu_tb;
     env.release_core_reset();
     @(posedge core_rst_n);
     enable_id = ahb.post(1'b1, REG_THREAD_EN, 32'h0000_00FF);
+    control_id = ahb.post(1'b0, REG_CORE_CTRL, 32'd0);
     snap_id = ahb.post(1'b1, REG_SNAP_CTRL, 32'd1);
     ahb.wait_done(enable_id);
     env.set_enable_mask(8'hFF);
@@ -966,6 +1024,10 @@ module nosing_exu_tb;
       end
     end
     expect_register(REG_THREAD_EN, 32'h0000_00FF, "THREAD_EN written in the first cycle after core reset");
+    if (ahb.result[control_id] !== 32'h0000_0001) begin
+      env.fail($sformatf("CORE_CTRL read %h in the second hclk cycle after core reset, expected 1",
+                         ahb.result[control_id]));
+    end
     check_first_send("core reset in traffic");
 
     done_before = env.thread_done;
@@ -979,6 +1041,11 @@ module nosing_exu_tb;
       $display("note: credits were lost, so the register dump and final checks are left out");
       finish_run();
     end
+
+    // core_rst_n alone kept EARLY_DIS
+    early_pick_check("EARLY_DIS kept through core reset");
+    set_early_disable(1'b0);
+    early_pick_check("EARLY_DIS cleared after core reset");
   endtask
 
   // ==========================================================================
@@ -990,7 +1057,13 @@ module nosing_exu_tb;
     int          assert_cycle;
     int          snap_id;
     int          ignored_id;
+    int          ignored_control_id;
     int          irq_id;
+    int          control_id;
+
+    // the early pick disabled before the reset
+    set_early_disable(1'b1);
+    early_pick_check("EARLY_DIS set before hresetn");
 
     env.mau_thread = 6;
     env.ready_percent = 90;
@@ -1013,7 +1086,9 @@ module nosing_exu_tb;
     snap_id = ahb.post(1'b1, REG_SNAP_CTRL, 32'd1);
     env.add_op(1, env.illegal_op(4));
     ignored_id = ahb.post(1'b1, REG_THREAD_EN, 32'h0000_0000, 3'd2, 1'b1);
+    ignored_control_id = ahb.post(1'b1, REG_CORE_CTRL, 32'h0000_0001, 3'd2, 1'b1);
     irq_id = ahb.post(1'b1, REG_ERR_IRQ_EN, 32'h0000_007F);
+    control_id = ahb.post(1'b0, REG_CORE_CTRL, 32'd0);
     env.hold_for_release = 1'b1;
     repeat (2) @(posedge hclk);
     assert_cycle = env.cycle;
@@ -1021,7 +1096,12 @@ module nosing_exu_tb;
     ahb.reset(6);
     env.register_block_reset(assert_cycle);
     irq_enable = 32'h0000_007F;
+    core_control = '0;
     ahb.wait_done(irq_id);
+    ahb.wait_done(control_id);
+    if (ahb.result[control_id] !== 32'd0) begin
+      env.fail($sformatf("CORE_CTRL read %h in the second cycle after hresetn, expected 0", ahb.result[control_id]));
+    end
 
     expect_register(REG_ERR_IRQ_EN, irq_enable, "ERR_IRQ_EN written in the first cycle after hresetn");
     expect_register(REG_THREAD_EN, 32'h0000_00FF, "THREAD_EN after hresetn");
@@ -1054,6 +1134,9 @@ module nosing_exu_tb;
     // the core counted on through the register block's reset
     snapshot_bounded(held);
     env.set_mix_all(MIX_NONE);
+
+    // hresetn alone cleared EARLY_DIS, so the early pick is back
+    early_pick_check("after hresetn alone");
   endtask
 
   // ==========================================================================
@@ -1068,7 +1151,7 @@ module nosing_exu_tb;
     env.set_mix_all(MIX_NO_BRANCH);
     core_cycles(200);
     for (int i = 0; i < 8; i++) begin
-      set_enables(masks[i]);
+      write_enables_and_control(masks[i], i % 2 == 0);
       core_cycles(30);
       done_before = env.thread_done;
       core_cycles(220);
@@ -1206,6 +1289,8 @@ module nosing_exu_tb;
     // access rules
     ahb.write(REG_THREAD_EN, 32'd0, 3'd0);
     expect_register(REG_THREAD_EN, 32'h0000_00FF, "THREAD_EN after a byte write");
+    ahb.write(REG_CORE_CTRL, 32'd1, 3'd0);
+    expect_register(REG_CORE_CTRL, 32'd0, "CORE_CTRL after a byte write");
     ahb.write(REG_ID, 32'd0);
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     ahb.write(12'h0F0, 32'hFFFF_FFFF);
@@ -1691,7 +1776,6 @@ module nosing_exu_tb;
   // the request port is idle, which a store shows by completing in that
   // cycle, so its E cycle less the transfer cycle of its load is the
   // load-to-address time.
-  localparam int BASE_LOAD_TO_ADDRESS = 3;
   localparam int BYPASS_DELAY         = 8;
 
   function automatic int address_cycles(int load_key, int dependent_key);
@@ -1725,9 +1809,10 @@ module nosing_exu_tb;
   // An early case has its load taken into an empty buffer, or one whose
   // only entry leaves in that cycle, and its dependent is picked in the
   // cycle of the transfer. In a late case an older load waits in the
-  // buffer, and the dependent keeps the base wake-up.
+  // buffer, and the dependent keeps the base wake-up. An early case with
+  // EARLY_DIS set takes the base wake-up too.
   task automatic check_bypass(string name, int keys [$], int load_key, int dependent_key, logic [63:0] offset,
-                              bit early, bit dependent_load = 1'b0);
+                              bit early, bit dependent_load = 1'b0, bit disabled = 1'b0);
     int          transfer;
     int          request;
     int          cycles;
@@ -1764,12 +1849,14 @@ module nosing_exu_tb;
                          env.request_addr_of[dependent_key], expected, env.return_data_of[load_key]));
     end
     cycles = address_cycles(load_key, dependent_key);
-    if (early) begin
+    if (disabled) begin
+      bound = $sformatf("%0d with EARLY_DIS set", BASE_LOAD_TO_ADDRESS);
+    end else if (early) begin
       bound = $sformatf("%0d", LOAD_TO_ADDRESS);
     end else begin
       bound = $sformatf("at least %0d", BASE_LOAD_TO_ADDRESS);
     end
-    if (early ? cycles != LOAD_TO_ADDRESS : cycles < BASE_LOAD_TO_ADDRESS) begin
+    if (disabled ? cycles != BASE_LOAD_TO_ADDRESS : early ? cycles != LOAD_TO_ADDRESS : cycles < BASE_LOAD_TO_ADDRESS) begin
       env.fail($sformatf("%s: load to address %0d cycles, expected %s", name, cycles, bound));
     end
     $display("note: %s: load data taken in cycle %0d, dependent request in cycle %0d, load to address %0d cycles (%s)",
@@ -1777,16 +1864,18 @@ module nosing_exu_tb;
   endtask
 
   // a load returns into an empty buffer under its waiting store or load
-  task automatic bypass_single(int group, bit dependent_load);
+  task automatic bypass_single(int group, bit dependent_load, bit disabled = 1'b0);
     int          lane;
     int          start;
     int          load_key;
     int          store_key;
     int          keys [$];
+    string       suffix;
     string       name;
 
     lane = group * GROUP_THREADS;
-    name = $sformatf("group %0d single return, dependent %s", group, dependent_load ? "load" : "store");
+    suffix = disabled ? ", EARLY_DIS set" : "";
+    name = $sformatf("group %0d single return, dependent %s%s", group, dependent_load ? "load" : "store", suffix);
     wait_quiescent(DRAIN_LIMIT, name);
     start = env.cycle + 8;
     env.add_op_at(lane, env.op_load(20, 1'b0, 1, 64'h0B00 + 64'(group * 16 + dependent_load * 8)), start);
@@ -1801,7 +1890,7 @@ module nosing_exu_tb;
     store_key = planned_key(lane, start + 1, name);
     if (load_key >= 0 && store_key >= 0) begin
       keys = '{load_key};
-      check_bypass(name, keys, load_key, store_key, 64'h10, 1'b1, dependent_load);
+      check_bypass(name, keys, load_key, store_key, 64'h10, 1'b1, dependent_load, disabled);
     end
   endtask
 
@@ -2513,6 +2602,191 @@ module nosing_exu_tb;
              queued[2], env.request_cycle_of[early_key], env.request_cycle_of[other_key]);
   endtask
 
+  // ==========================================================================
+  // CORE_CTRL: the early pick turned off and on
+  // ==========================================================================
+  // A single return under a waiting store in each group, on an idle
+  // cluster: three cycles from load data to address while EARLY_DIS is set,
+  // two while it is clear.
+  task automatic early_pick_check(string what);
+    int saved_ready;
+    int saved_stall;
+    int saved_return;
+    int saved_hold;
+    int saved_delay;
+
+    drain(what);
+    saved_ready = env.ready_percent;
+    saved_stall = env.stall_percent;
+    saved_return = env.return_percent;
+    saved_hold = env.hold_percent;
+    saved_delay = env.fixed_delay;
+    env.ready_percent = 100;
+    env.stall_percent = 0;
+    env.return_percent = 100;
+    env.hold_percent = 0;
+    env.fixed_delay = BYPASS_DELAY;
+    for (int g = 0; g < GROUPS; g++) begin
+      env.plan_init(g * GROUP_THREADS);
+    end
+    wait_quiescent(DRAIN_LIMIT, what);
+    for (int g = 0; g < GROUPS; g++) begin
+      bypass_single(g, 1'b0, core_control[0]);
+    end
+    $display("note: %s: load to address checked with EARLY_DIS %0d", what, core_control[0]);
+    env.ready_percent = saved_ready;
+    env.stall_percent = saved_stall;
+    env.return_percent = saved_return;
+    env.hold_percent = saved_hold;
+    env.fixed_delay = saved_delay;
+  endtask
+
+  // A CORE_CTRL write that reaches the core around an early pick. The
+  // load's data is on the port in cycle fire, and the write is posted
+  // LANDING_FIRST to LANDING_LAST cycles before it, setting and clearing
+  // EARLY_DIS in turn. Each sweep starts one core cycle later than the one
+  // before, which moves the hclk edges against the fire cycle by about half
+  // an hclk period, so that the write's effect meets every cycle around
+  // the early pick. The new value acts from the cycle opened by the
+  // second or third core_clk edge after the hclk edge that ends the data
+  // phase, so the fire cycle keeps the old value where the second edge
+  // opens a later cycle and takes the new one where the third opens it or
+  // an earlier one. The old value in the fire cycle and the new one in the
+  // commit cycle must still commit the early op. Every case takes the store
+  // exactly once, with the address from its load.
+  localparam int LANDING_FIRST  = 3;
+  localparam int LANDING_LAST   = 9;
+  localparam int LANDING_SWEEPS = 3;
+
+  task automatic early_disable_landing(int group);
+    int    lane;
+    int    start;
+    int    fire;
+    int    lead;
+    int    shift;
+    int    id;
+    int    load_key;
+    int    store_key;
+    int    second_edge;
+    int    cycles;
+    int    expected;
+    int    in_fire [2];
+    int    in_commit [2];
+    bit    value;
+    string setting;
+    string name;
+
+    lane = group * GROUP_THREADS;
+    in_fire = '{0, 0};
+    in_commit = '{0, 0};
+    for (int i = 0; i < 2 * LANDING_SWEEPS * (LANDING_LAST - LANDING_FIRST + 1); i++) begin
+      value = (i % 2 == 0);
+      lead = LANDING_FIRST + (i / 2) % (LANDING_LAST - LANDING_FIRST + 1);
+      shift = (i / 2) / (LANDING_LAST - LANDING_FIRST + 1);
+      setting = value ? "set" : "cleared";
+      name = $sformatf("group %0d EARLY_DIS %s, written from %0d cycles before the fire cycle", group, setting,
+                       lead);
+      wait_quiescent(DRAIN_LIMIT, name);
+      start = env.cycle + 8 + shift;
+      fire = start + FIRE_DELAY;
+      env.return_at[group] = fire;
+      env.add_op_at(lane, env.op_load(20, 1'b0, 1, 64'h1800 + 64'(group * 512 + i * 8)), start);
+      env.add_op_at(lane, env.op_store(2, 1'b0, 20, 64'h70), start + 1);
+      wait_until(fire - lead - 1);
+      id = ahb.post(1'b1, REG_CORE_CTRL, {31'h7FFF_FFFF, value});
+      core_control = 32'(value);
+      ahb.wait_done(id);
+      wait_quiescent(DRAIN_LIMIT, name);
+      repeat (2) @(posedge hclk);
+      core_cycles(4);
+
+      load_key = planned_key(lane, start, name);
+      store_key = planned_key(lane, start + 1, name);
+      if (load_key < 0 || store_key < 0) begin
+        continue;
+      end
+      if (env.return_cycle_of[load_key] != fire) begin
+        env.fail($sformatf("%s: load data taken in cycle %0d, planned for cycle %0d", name,
+                           env.return_cycle_of[load_key], fire));
+        continue;
+      end
+
+      // the old value, the new one, or either in the fire cycle
+      second_edge = cycle_after_time(ahb.end_time[id], 2);
+      if (second_edge + 1 <= fire) begin
+        expected = value ? BASE_LOAD_TO_ADDRESS : LOAD_TO_ADDRESS;
+      end else if (second_edge > fire) begin
+        expected = value ? LOAD_TO_ADDRESS : BASE_LOAD_TO_ADDRESS;
+      end else begin
+        expected = -1;
+      end
+      in_fire[value] += int'(second_edge == fire);
+      in_commit[value] += int'(second_edge == fire + 1);
+
+      cycles = address_cycles(load_key, store_key);
+      if (env.request_addr_of[store_key] !== env.return_data_of[load_key] + 64'h70 ||
+          env.request_cycle_of[store_key] != env.complete_cycle_of[store_key]) begin
+        env.fail($sformatf("%s: store requested in cycle %0d with address %h and completed in cycle %0d, expected address %h and completion with the request",
+                           name, env.request_cycle_of[store_key], env.request_addr_of[store_key],
+                           env.complete_cycle_of[store_key], env.return_data_of[load_key] + 64'h70));
+      end
+      if ((cycles != LOAD_TO_ADDRESS && cycles != BASE_LOAD_TO_ADDRESS) || (expected >= 0 && cycles != expected)) begin
+        env.fail($sformatf("%s: load to address %0d cycles, data phase ended at %0.3f ns, new value from cycle %0d or %0d, fire cycle %0d; expected %0s",
+                           name, cycles, ahb.end_time[id], second_edge, second_edge + 1, fire,
+                           (expected >= 0) ? $sformatf("%0d", expected) : "2 or 3"));
+      end
+      if (second_edge == fire || second_edge == fire + 1) begin
+        $display("note: %s: new value from cycle %0d or %0d, fire cycle %0d, load to address %0d cycles", name,
+                 second_edge, second_edge + 1, fire, cycles);
+      end
+    end
+
+    // the sweep must have met the fire cycle and the commit cycle both ways
+    if (in_fire[0] == 0 || in_fire[1] == 0 || in_commit[0] == 0 || in_commit[1] == 0) begin
+      env.fail($sformatf("group %0d: CORE_CTRL writes reached the fire cycle %0d and %0d times and the commit cycle %0d and %0d times (set, cleared), each needs one",
+                         group, in_fire[1], in_fire[0], in_commit[1], in_commit[0]));
+    end
+  endtask
+
+  // THREAD_EN and CORE_CTRL written back to back with differing data in bit
+  // 0, the second register read right after its write and the first one
+  // after that
+  task automatic write_enables_and_control(logic [7:0] mask, bit enables_first);
+    int          ids [4];
+    logic [11:0] order [4];
+    logic [31:0] data [4];
+    logic [31:0] expected [4];
+    bit          value;
+
+    value = ~mask[0];
+    if (enables_first) begin
+      order = '{REG_THREAD_EN, REG_CORE_CTRL, REG_CORE_CTRL, REG_THREAD_EN};
+      data = '{32'(mask), 32'(value), 32'd0, 32'd0};
+    end else begin
+      order = '{REG_CORE_CTRL, REG_THREAD_EN, REG_THREAD_EN, REG_CORE_CTRL};
+      data = '{32'(value), 32'(mask), 32'd0, 32'd0};
+    end
+    for (int i = 0; i < 4; i++) begin
+      ids[i] = ahb.post(i < 2, order[i], data[i]);
+      expected[i] = (order[i] == REG_THREAD_EN) ? 32'(mask) : 32'(value);
+    end
+    for (int i = 0; i < 4; i++) begin
+      ahb.wait_done(ids[i]);
+      if (order[i] == REG_THREAD_EN && i < 2) begin
+        env.set_enable_mask(mask);
+      end
+    end
+    core_control = 32'(value);
+    for (int i = 2; i < 4; i++) begin
+      if (ahb.result[ids[i]] !== expected[i]) begin
+        env.fail($sformatf("%s read %h after writes of %s %h and %s %h back to back, expected %h",
+                           (order[i] == REG_THREAD_EN) ? "THREAD_EN" : "CORE_CTRL", ahb.result[ids[i]],
+                           (order[0] == REG_THREAD_EN) ? "THREAD_EN" : "CORE_CTRL", data[0],
+                           (order[1] == REG_THREAD_EN) ? "THREAD_EN" : "CORE_CTRL", data[1], expected[i]));
+      end
+    end
+  endtask
+
   task automatic load_bypass_phase();
     env.ready_percent = 100;
     env.return_percent = 100;
@@ -2544,6 +2818,18 @@ module nosing_exu_tb;
       end
       bypass_last_credit(g);
     end
+
+    // EARLY_DIS set, then clear again, and writes around an early pick
+    set_early_disable(1'b1);
+    for (int g = 0; g < GROUPS; g++) begin
+      bypass_single(g, 1'b0, 1'b1);
+      bypass_single(g, 1'b1, 1'b1);
+    end
+    set_early_disable(1'b0);
+    for (int g = 0; g < GROUPS; g++) begin
+      bypass_single(g, 1'b0);
+      early_disable_landing(g);
+    end
     env.fixed_delay = -1;
   endtask
 
@@ -2866,6 +3152,7 @@ module nosing_exu_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     irq_enable = '0;
+    core_control = '0;
     env = new(seed);
     env.verbose = $test$plusargs("verbose");
     if (test_name == "reset_core") begin
