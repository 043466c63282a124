// ============================================================================
// nosing_exu_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module nosing_exu_tb;

  import exu_pkg::*;
  import exu_model_pkg::*;
  import exu_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_THREAD_EN  = 12'h004;
  localparam logic [11:0] REG_ERR_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_SNAP_CTRL  = 12'h010;
  localparam logic [11:0] REG_COUNT      = 12'h020;
  localparam logic [31:0] ID_VALUE       = 32'h4E58_0001;

  localparam int WINDOW        = 1000;
  localparam int WARMUP        = 150;
  localparam int DRAIN_LIMIT   = 6000;
  localparam int STREAM_CYCLES = 200;
  localparam int ORDER_LOADS   = 6;
  localparam int TIE_CYCLES    = 100;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------
  logic                   core_clk;
  logic                   core_rst_n;
  logic                   hclk;
  logic                   hresetn;

  logic                   fe0_valid;
  logic [1:0]             fe0_thread;
  logic [OP_W-1:0]        fe0_op;
  logic [3:0]             fe0_credit;
  logic                   fe1_valid;
  logic [1:0]             fe1_thread;
  logic [OP_W-1:0]        fe1_op;
  logic [3:0]             fe1_credit;

  logic                   redirect0_valid;
  logic [1:0]             redirect0_thread;
  logic [XLEN-1:0]        redirect0_pc;
  logic                   complete0_valid;
  logic [1:0]             complete0_thread;
  logic [TAG_W-1:0]       complete0_tag;
  logic                   complete0_status;
  logic                   redirect1_valid;
  logic [1:0]             redirect1_thread;
  logic [XLEN-1:0]        redirect1_pc;
  logic                   complete1_valid;
  logic [1:0]             complete1_thread;
  logic [TAG_W-1:0]       complete1_tag;
  logic                   complete1_status;

  logic                   lsu0_req_valid;
  logic                   lsu0_req_ready;
  logic                   lsu0_req_kind;
  logic [LSU_TAG_W-1:0]   lsu0_req_tag;
  logic [XLEN-1:0]        lsu0_req_addr;
  logic [XLEN-1:0]        lsu0_req_data;
  logic                   lsu0_load_valid;
  logic                   lsu0_load_ready;
  logic [LSU_TAG_W-1:0]   lsu0_load_tag;
  logic [XLEN-1:0]        lsu0_load_data;
  logic                   lsu1_req_valid;
  logic                   lsu1_req_ready;
  logic                   lsu1_req_kind;
  logic [LSU_TAG_W-1:0]   lsu1_req_tag;
  logic [XLEN-1:0]        lsu1_req_addr;
  logic [XLEN-1:0]        lsu1_req_data;
  logic                   lsu1_load_valid;
  logic                   lsu1_load_ready;
  logic [LSU_TAG_W-1:0]   lsu1_load_tag;
  logic [XLEN-1:0]        lsu1_load_data;

  logic                   hsel;
  logic [11:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [31:0]            hwdata;
  logic                   hready;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  logic                   status_irq;

  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design, register bus master and protocol checks
  // --------------------------------------------------------------------------
  nosing_exu dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .fe0_valid        (fe0_valid),
    .fe0_thread       (fe0_thread),
    .fe0_op           (fe0_op),
    .fe0_credit       (fe0_credit),
    .fe1_valid        (fe1_valid),
    .fe1_thread       (fe1_thread),
    .fe1_op           (fe1_op),
    .fe1_credit       (fe1_credit),
    .redirect0_valid  (redirect0_valid),
    .redirect0_thread (redirect0_thread),
    .redirect0_pc     (redirect0_pc),
    .complete0_valid  (complete0_valid),
    .complete0_thread (complete0_thread),
    .complete0_tag    (complete0_tag),
    .complete0_status (complete0_status),
    .redirect1_valid  (redirect1_valid),
    .redirect1_thread (redirect1_thread),
    .redirect1_pc     (redirect1_pc),
    .complete1_valid  (complete1_valid),
    .complete1_thread (complete1_thread),
    .complete1_tag    (complete1_tag),
    .complete1_status (complete1_status),
    .lsu0_req_valid   (lsu0_req_valid),
    .lsu0_req_ready   (lsu0_req_ready),
    .lsu0_req_kind    (lsu0_req_kind),
    .lsu0_req_tag     (lsu0_req_tag),
    .lsu0_req_addr    (lsu0_req_addr),
    .lsu0_req_data    (lsu0_req_data),
    .lsu0_load_valid  (lsu0_load_valid),
    .lsu0_load_ready  (lsu0_load_ready),
    .lsu0_load_tag    (lsu0_load_tag),
    .lsu0_load_data   (lsu0_load_data),
    .lsu1_req_valid   (lsu1_req_valid),
    .lsu1_req_ready   (lsu1_req_ready),
    .lsu1_req_kind    (lsu1_req_kind),
    .lsu1_req_tag     (lsu1_req_tag),
    .lsu1_req_addr    (lsu1_req_addr),
    .lsu1_req_data    (lsu1_req_data),
    .lsu1_load_valid  (lsu1_load_valid),
    .lsu1_load_ready  (lsu1_load_ready),
    .lsu1_load_tag    (lsu1_load_tag),
    .lsu1_load_data   (lsu1_load_data),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .status_irq       (status_irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  exu_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hrdata    (hrdata)
  );

  logic core_armed;
  logic ahb_armed;

  exu_tb_protocol protocol (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .core_armed     (core_armed),
    .ahb_armed      (ahb_armed),
    .req_valid      ({lsu1_req_valid, lsu0_req_valid}),
    .req_ready      ({lsu1_req_ready, lsu0_req_ready}),
    .req_kind       ({lsu1_req_kind, lsu0_req_kind}),
    .req_tag        ({lsu1_req_tag, lsu0_req_tag}),
    .req_addr       ({lsu1_req_addr, lsu0_req_addr}),
    .req_data       ({lsu1_req_data, lsu0_req_data}),
    .load_valid     ({lsu1_load_valid, lsu0_load_valid}),
    .load_ready     ({lsu1_load_ready, lsu0_load_ready}),
    .load_tag       ({lsu1_load_tag, lsu0_load_tag}),
    .load_data      ({lsu1_load_data, lsu0_load_data}),
    .fe_credit      ({fe1_credit, fe0_credit}),
    .redirect_valid ({redirect1_valid, redirect0_valid}),
    .complete_valid ({complete1_valid, complete0_valid}),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .status_irq     (status_irq)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real   period_ns;
  string test_name;
  int    seed;

  exu_tb_env env;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // hclk starts off the core edges; the clocks are asynchronous
  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side ports, one decision per core cycle
  // --------------------------------------------------------------------------
  initial begin
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fe0_valid = 1'b0;
    fe0_thread = '0;
    fe0_op = '0;
    fe1_valid = 1'b0;
    fe1_thread = '0;
    fe1_op = '0;
    lsu0_req_ready = 1'b0;
    lsu0_load_valid = 1'b0;
    lsu0_load_tag = '0;
    lsu0_load_data = '0;
    lsu1_req_ready = 1'b0;
    lsu1_load_valid = 1'b0;
    lsu1_load_tag = '0;
    lsu1_load_data = '0;
    core_armed = 1'b0;
    ahb_armed = 1'b0;
  end

  // Outputs are sampled mid-cycle, where every register has settled, and
  // inputs change shortly after the rising edge, never on it, so that no
  // flop behind a clock gate or a clock buffer races the bench.
  always @(negedge core_clk) begin
    group_out_t sampled [GROUPS];
    if (env != null) begin
      sampled[0].credit          = fe0_credit;
      sampled[0].redirect_valid  = redirect0_valid;
      sampled[0].redirect_thread = redirect0_thread;
      sampled[0].redirect_pc     = redirect0_pc;
      sampled[0].complete_valid  = complete0_valid;
      sampled[0].complete_thread = complete0_thread;
      sampled[0].complete_tag    = complete0_tag;
      sampled[0].complete_status = complete0_status;
      sampled[0].req_valid       = lsu0_req_valid;
      sampled[0].req_kind        = lsu0_req_kind;
      sampled[0].req_tag         = lsu0_req_tag;
      sampled[0].req_addr        = lsu0_req_addr;
      sampled[0].req_data        = lsu0_req_data;
      sampled[0].load_ready      = lsu0_load_ready;
      sampled[1].credit          = fe1_credit;
      sampled[1].redirect_valid  = redirect1_valid;
      sampled[1].redirect_thread = redirect1_thread;
      sampled[1].redirect_pc     = redirect1_pc;
      sampled[1].complete_valid  = complete1_valid;
      sampled[1].complete_thread = complete1_thread;
      sampled[1].complete_tag    = complete1_tag;
      sampled[1].complete_status = complete1_status;
      sampled[1].req_valid       = lsu1_req_valid;
      sampled[1].req_kind        = lsu1_req_kind;
      sampled[1].req_tag         = lsu1_req_tag;
      sampled[1].req_addr        = lsu1_req_addr;
      sampled[1].req_data        = lsu1_req_data;
      sampled[1].load_ready      = lsu1_load_ready;
      env.step(sampled, hresetn);
    end
  end

  always @(posedge core_clk) begin
    if (env != null) begin
      #(period_ns * 0.1);
      core_rst_n      = env.rst_pin;
      core_armed      = env.armed && env.rst_pin;
      fe0_valid       = env.drv[0].fe_valid;
      fe0_thread      = env.drv[0].fe_thread;
      fe0_op          = env.drv[0].fe_op;
      fe1_valid       = env.drv[1].fe_valid;
      fe1_thread      = env.drv[1].fe_thread;
      fe1_op          = env.drv[1].fe_op;
      lsu0_req_ready  = env.drv[0].req_ready;
      lsu0_load_valid = env.drv[0].load_valid;
      lsu0_load_tag   = env.drv[0].load_tag;
      lsu0_load_data  = env.drv[0].load_data;
      lsu1_req_ready  = env.drv[1].req_ready;
      lsu1_load_valid = env.drv[1].load_valid;
      lsu1_load_tag   = env.drv[1].load_tag;
      lsu1_load_data  = env.drv[1].load_data;
    end
  end

  always @(posedge hclk) begin
    if (hresetn) begin
      ahb_armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  logic [31:0] irq_enable;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiescent(int limit, string what);
    int waited;
    waited = 0;
    while (!(env.plans_empty() && env.quiescent())) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        env.describe_state();
        env.fail($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic drain(string what);
    env.stop_random = 1'b1;
    wait_quiescent(DRAIN_LIMIT, what);
    core_cycles(4);
    env.stop_random = 1'b0;
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    ahb.read(addr, value);
    if (value !== expected) begin
      env.fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  task automatic check_errors();
    logic [31:0] value;
    ahb.read(REG_ERR_STATUS, value);
    env.check_error_status(value);
  endtask

  // status_irq follows the status and the enables one hclk cycle later
  task automatic check_irq();
    logic [31:0] status;
    ahb.read(REG_ERR_STATUS, status);
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    if (status_irq !== |(status & irq_enable)) begin
      env.fail($sformatf("status_irq %b with ERR_STATUS %h and ERR_IRQ_EN %h", status_irq, status, irq_enable));
    end
  endtask

  task automatic clear_errors(logic [ERR_SOURCES-1:0] mask);
    ahb.write(REG_ERR_STATUS, 32'(mask));
    env.errors_cleared(mask);
  endtask

  task automatic wait_snapshot();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      ahb.read(REG_SNAP_CTRL, value);
      polls++;
      if (polls > 40) begin
        env.fail("snapshot still busy after 40 reads");
        finish_run();
      end
    end while (value[0] !== 1'b0);
  endtask

  function automatic int unsigned counter_low(int k);
    case (k)
      0:       return env.count_completions[0];
      1:       return env.count_completions[1];
      2:       return env.count_redirects[0];
      3:       return env.count_redirects[1];
      4:       return env.fadd_done;
      5:       return env.fmul_done;
      6:       return env.count_lsu[0];
      default: return env.count_lsu[1];
    endcase
  endfunction

  function automatic int unsigned counter_high(int k);
    case (k)
      4:       return env.fadd_sent;
      5:       return env.fmul_sent;
      default: return counter_low(k);
    endcase
  endfunction

  // snapshot in traffic: each count lies between the counts seen at the
  // request and at the end of the handshake
  task automatic snapshot_bounded(output logic [31:0] held [8]);
    int unsigned low [8];
    int unsigned high [8];
    for (int k = 0; k < 8; k++) begin
      low[k] = counter_low(k);
    end
    ahb.write(REG_SNAP_CTRL, 32'd1);
    wait_snapshot();
    for (int k = 0; k < 8; k++) begin
      high[k] = counter_high(k);
    end
    for (int k = 0; k < 8; k++) begin
      ahb.read(REG_COUNT + 12'(4 * k), held[k]);
      if ($isunknown(held[k]) || held[k] < low[k] || held[k] > high[k]) begin
        env.fail($sformatf("COUNT_%0d read %0d, expected %0d to %0d", k, held[k], low[k], high[k]));
      end
    end
  endtask

  task automatic snapshot_exact();
    ahb.write(REG_SNAP_CTRL, 32'd1);
    wait_snapshot();
    for (int k = 0; k < 8; k++) begin
      expect_register(REG_COUNT + 12'(4 * k), counter_high(k), $sformatf("COUNT_%0d", k));
    end
  endtask

  // Registers are seen only through stores, so every defined register is
  // stored once the random ops have stopped.
  task automatic dump_registers(string what);
    env.stop_random = 1'b1;
    wait_quiescent(DRAIN_LIMIT, what);
    for (int t = 0; t < THREADS; t++) begin
      if (env.enable_mask[t]) begin
        env.plan_dump(t);
      end
    end
    wait_quiescent(DRAIN_LIMIT, what);
    env.stop_random = 1'b0;
  endtask

  task automatic final_checks();
    dump_registers("register dump");
    drain("final drain");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_THREAD_EN, 32'(env.enable_mask), "THREAD_EN");
    expect_register(REG_ERR_IRQ_EN, irq_enable, "ERR_IRQ_EN");
    expect_register(12'h0F0, 32'd0, "unmapped word");
    check_errors();
    check_irq();
    snapshot_exact();
  endtask

  task automatic finish_run();
    core_cycles(4);
    $display("FIGURE cycles %0d", env.cycle);
    if (env.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", env.failures);
    end
    $finish;
  endtask

  task automatic set_enables(logic [7:0] mask);
    ahb.write(REG_THREAD_EN, 32'(mask));
    env.set_enable_mask(mask);
  endtask

  task automatic start_traffic();
    while (!(env.armed && env.reset_flushed)) begin
      @(posedge core_clk);
    end
    core_cycles(12);
    while (!ahb_armed) begin
      @(posedge hclk);
    end
    @(posedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  // ==========================================================================
  // Ties for the shared units, both groups ready
  // ==========================================================================
  // Every thread sends independent FP adds, so a group whose buffers hold an
  // unpicked op that arrived before cycle p has an FP add as its chosen op
  // in p. In a cycle in which both groups have one, the priority bit names
  // the only group that issues, and it flips. This must be the first use of
  // a shared unit since reset, because group 0 wins the first tie.
  task automatic fadd_tie_stream(inout bit turn);
    int          start;
    int unsigned start_sends [GROUPS];
    int          arrive [GROUPS][$];
    int          pick [GROUPS][$];
    int          last;
    int          waiting [GROUPS];
    int          issued [GROUPS];
    int          ties;
    int          alone;
    int          wrong;
    int          first_wrong;
    int          winner;
    string       detail;

    wait_quiescent(DRAIN_LIMIT, "FP adder ties");
    start = env.cycle;
    start_sends = env.fe_sends;
    env.set_mix_all(MIX_FADD);
    core_cycles(TIE_CYCLES);
    env.set_mix_all(MIX_NONE);
    wait_quiescent(DRAIN_LIMIT, "FP adder ties");

    // pick cycles from the completions
    last = start;
    for (int t = 0; t < THREADS; t++) begin
      for (int k = t * 64; k < t * 64 + 64; k++) begin
        if (env.send_cycle_of[k] > start) begin
          arrive[t / GROUP_THREADS].push_back(env.send_cycle_of[k]);
          pick[t / GROUP_THREADS].push_back(env.complete_cycle_of[k] - LAT_FADD);
          if (env.complete_cycle_of[k] - LAT_FADD > last) begin
            last = env.complete_cycle_of[k] - LAT_FADD;
          end
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (arrive[g].size() != int'(env.fe_sends[g] - start_sends[g])) begin
        env.fail($sformatf("FP adder ties: group %0d sent %0d ops but %0d were found by tag", g,
                           env.fe_sends[g] - start_sends[g], arrive[g].size()));
        return;
      end
    end

    // each cycle against the priority bit
    ties = 0;
    alone = 0;
    wrong = 0;
    first_wrong = -1;
    detail = "";
    for (int p = start + 1; p <= last; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        waiting[g] = 0;
        issued[g] = 0;
        foreach (arrive[g][i]) begin
          waiting[g] += int'(arrive[g][i] < p && pick[g][i] >= p);
          issued[g] += int'(pick[g][i] == p);
        end
      end
      if (waiting[0] != 0 && waiting[1] != 0) begin
        winner = int'(turn);
        if (issued[winner] != 1 || issued[1 - winner] != 0) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = p;
            detail = $sformatf("tie %0d in cycle %0d: group 0 issued %0d and group 1 %0d FP adds, group %0d alone must issue",
                               ties + 1, p, issued[0], issued[1], winner);
          end
        end
        ties++;
        turn = ~turn;
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          if (issued[g] != int'(waiting[g] != 0)) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = p;
              detail = $sformatf("cycle %0d without a tie: group %0d had %0d FP adds waiting and issued %0d",
                                 p, g, waiting[g], issued[g]);
            end
          end
        end
        alone += int'(waiting[0] != 0 || waiting[1] != 0);
      end
    end

    if (wrong != 0) begin
      env.fail($sformatf("FP adder ties: %0d of %0d cycles against the priority bit, first %s",
                         wrong, last - start, detail));
    end else if (ties < TIE_CYCLES / 2) begin
      env.fail($sformatf("FP adder ties: only %0d ties in %0d cycles", ties, last - start));
    end
    $display("note: FP adder ties: %0d ops of group 0 and %0d of group 1, %0d ties and %0d cycles with one group waiting, %0d cycles against the priority bit",
             arrive[0].size(), arrive[1].size(), ties, alone, wrong);
  endtask

  // One op in each group, sent in one cycle to an idle cluster, so that
  // both are chosen in the next cycle and meet at one shared unit.
  task automatic single_tie(int thread, op_fields_t first, op_fields_t second, string unit_name, inout bit turn,
                            output int won);
    int when;
    int key [GROUPS];
    int picked [GROUPS];
    int winner;

    wait_quiescent(DRAIN_LIMIT, unit_name);
    when = env.cycle + 4;
    env.add_op_at(thread, first, when);
    env.add_op_at(thread + GROUP_THREADS, second, when);
    wait_quiescent(DRAIN_LIMIT, unit_name);
    key[0] = key_sent(thread, when);
    key[1] = key_sent(thread + GROUP_THREADS, when);
    if (key[0] < 0 || key[1] < 0) begin
      env.fail($sformatf("%s tie: both ops were not sent in cycle %0d", unit_name, when));
      won = -1;
      return;
    end
    picked[0] = env.complete_cycle_of[key[0]] - unit_latency(first.unit);
    picked[1] = env.complete_cycle_of[key[1]] - unit_latency(second.unit);
    won = (picked[1] < picked[0]) ? 1 : 0;

    winner = int'(turn);
    if (picked[winner] != when + 1 || picked[1 - winner] <= when + 1) begin
      env.fail($sformatf("%s tie in cycle %0d: group 0 picked in cycle %0d and group 1 in %0d, group %0d must win",
                         unit_name, when + 1, picked[0], picked[1], winner));
    end
    turn = ~turn;
  endtask

  // The same bit serves all three shared units, so its state after the
  // stream carries over to ties on the multiplier array and the scratchpad.
  task automatic shared_unit_ties();
    bit turn;
    int won [3];
    int bank;
    int word;
    int other_bank;
    int other_word;

    turn = 1'b0;
    fadd_tie_stream(turn);
    single_tie(0, env.op_reg(UNIT_FMUL, FMUL_MUL, 9, 1, 2), env.op_reg(UNIT_IMUL, IMUL_LO, 9, 3, 4),
               "multiplier array", turn, won[0]);
    env.spad_word(1, 0, bank, word);
    env.spad_word(1 + GROUP_THREADS, 0, other_bank, other_word);
    single_tie(1, env.op_spad(1'b1, bank, word, 2), env.op_spad(1'b1, other_bank, other_word, 3),
               "scratchpad", turn, won[1]);
    single_tie(2, env.op_reg(UNIT_FADD, FADD_SUB, 10, 5, 6), env.op_reg(UNIT_FADD, FADD_ADD, 10, 7, 1),
               "FP adder", turn, won[2]);
    $display("note: single ties on the multiplier array, the scratchpad and the FP adder won by groups %0d, %0d and %0d",
             won[0], won[1], won[2]);
  endtask

  // ==========================================================================
  // workload: throughput and latency figures, then every unit for activity
  // ==========================================================================
  // load_to_address_cycles is the E cycle of a store whose base register is
  // a load's destination (its pick cycle plus two) minus the cycle in which
  // the load data is on the load-return port. The pick cycle is taken as the
  // cycle of the store's request on the port less the offset from pick to
  // request, which an independent load measures first with the request port
  // ready. The base counts three (dependent picked in the cycle after the
  // data is on the port); a pick in the cycle of the data counts two.
  task automatic test_workload();
    real         int_rate;
    real         fadd_rate;
    real         fmul_rate;
    int unsigned start_count;
    int unsigned start_sends [GROUPS];
    int unsigned start_done [THREADS];
    int          start_cycle;
    int          offset;
    int          load_key;
    int          store_key;
    int          redirect_cycles;
    int          load_to_address;

    for (int t = 0; t < THREADS; t++) begin
      env.plan_init(t);
    end
    wait_quiescent(DRAIN_LIMIT, "register set-up");
    shared_unit_ties();

    // integer ops, both groups
    env.set_mix_all(MIX_INT);
    core_cycles(WARMUP);
    start_count = env.int_done;
    start_sends = env.fe_sends;
    start_done = env.thread_done;
    start_cycle = env.cycle;
    core_cycles(WINDOW);
    int_rate = real'(env.int_done - start_count) / real'(env.cycle - start_cycle);

    // with all four ready, the least recently picked thread is each in turn
    for (int t = 0; t < THREADS; t++) begin
      if ((env.thread_done[t] - start_done[t]) * 4 < (env.cycle - start_cycle) * 95 / 100) begin
        env.fail($sformatf("thread %0d completed %0d integer ops in %0d cycles, less than a quarter of its group",
                           t, env.thread_done[t] - start_done[t], env.cycle - start_cycle));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (env.fe_sends[g] - start_sends[g] < (env.cycle - start_cycle) * 99 / 100) begin
        $display("note: front end %0d sent %0d ops in %0d cycles", g, env.fe_sends[g] - start_sends[g],
                 env.cycle - start_cycle);
      end
    end
    env.set_mix_all(MIX_NONE);
    dump_registers("integer window");

    // FP adds, both groups
    env.set_mix_all(MIX_FADD);
    core_cycles(WARMUP);
    start_count = env.fadd_done;
    start_cycle = env.cycle;
    core_cycles(WINDOW);
    fadd_rate = real'(env.fadd_done - start_count) / real'(env.cycle - start_cycle);
    env.set_mix_all(MIX_NONE);
    dump_registers("FP add window");

    // FP multiplies, both groups
    env.set_mix_all(MIX_FMUL);
    core_cycles(WARMUP);
    start_count = env.fmul_done;
    start_cycle = env.cycle;
    core_cycles(WINDOW);
    fmul_rate = real'(env.fmul_done - start_count) / real'(env.cycle - start_cycle);
    env.set_mix_all(MIX_NONE);
    dump_registers("FP multiply window");

    // mispredicted branch on an idle cluster
    env.add_op(0, env.op_branch(BR_EQ, 1, 1, 1'b0, 64'h0000_7FF0_1234_5678));
    wait_quiescent(DRAIN_LIMIT, "redirect latency");
    redirect_cycles = env.last_redirect_latency;
    check_latencies();

    // pick-to-request offset, then a load feeding a store's address
    env.fixed_delay = 6;
    env.add_op(0, env.op_load(20, 1'b0, 1, 64'h100));
    wait_quiescent(DRAIN_LIMIT, "request offset");
    offset = env.request_cycle_of[env.last_key[0]] - env.send_cycle_of[env.last_key[0]] - 1;
    env.add_op(0, env.op_load(21, 1'b0, 2, 64'h200));
    while (env.plan[0].size() != 0) begin
      @(posedge core_clk);
    end
    load_key = env.last_key[0];
    env.add_op(0, env.op_store(3, 1'b0, 21, 64'h8));
    wait_quiescent(DRAIN_LIMIT, "load to address");
    store_key = env.last_key[0];
    load_to_address = env.request_cycle_of[store_key] - offset + 2 - env.return_cycle_of[load_key];
    env.fixed_delay = -1;

    // rates with both groups ready, and the uncontended latencies
    if (int_rate < 1.99 || fadd_rate < 0.99 || fmul_rate * FP_MUL_PASSES < 0.99) begin
      env.fail($sformatf("throughput %0.4f integer, %0.4f FP add, %0.4f FP multiply ops a cycle, expected 2, 1 and 1/%0d",
                         int_rate, fadd_rate, fmul_rate, FP_MUL_PASSES));
    end
    if (redirect_cycles != 1 + LAT_ALU || load_to_address > 3) begin
      env.fail($sformatf("redirect %0d cycles after the branch arrived (expected %0d), load to address %0d cycles (at most 3)",
                         redirect_cycles, 1 + LAT_ALU, load_to_address));
    end

    $display("FIGURE int_ops_per_cycle %0.4f", int_rate);
    $display("FIGURE fp_adds_per_cycle %0.4f", fadd_rate);
    $display("FIGURE fp_muls_per_cycle %0.4f", fmul_rate);
    $display("FIGURE multiply_passes %0d", FP_MUL_PASSES);
    $display("FIGURE branch_redirect_cycles %0d", redirect_cycles);
    $display("FIGURE load_to_address_cycles %0d", load_to_address);
    $display("note: pick to request offset %0d cycles", offset);

    // every unit, for switching activity
    env.mau_thread = 2;
    env.mau_max_words = 4;
    env.mau_percent = 3;
    env.ready_percent = 90;
    env.delay_max = 12;
    env.set_mix_all(MIX_RANDOM);
    core_cycles(1500);
    env.set_mix_all(MIX_NONE);
  endtask

  // One op at a time on an idle cluster: it is picked in the cycle after it
  // arrives and completes in its write cycle, the pick cycle plus its unit's
  // latency; a store's request leaves in that same cycle.
  task automatic latency_case(op_fields_t f, int latency, string name);
    int key;
    env.add_op(1, f);
    wait_quiescent(DRAIN_LIMIT, name);
    key = env.last_key[1];
    if (env.complete_cycle_of[key] - env.send_cycle_of[key] != 1 + latency) begin
      env.fail($sformatf("%s: completed %0d cycles after arriving, expected %0d", name,
                         env.complete_cycle_of[key] - env.send_cycle_of[key], 1 + latency));
    end
    if (f.unit == UNIT_STORE && env.request_cycle_of[key] - env.send_cycle_of[key] != 1 + LAT_ALU) begin
      env.fail($sformatf("%s: request left %0d cycles after arriving, expected %0d", name,
                         env.request_cycle_of[key] - env.send_cycle_of[key], 1 + LAT_ALU));
    end
  endtask

  task automatic check_latencies();
    latency_case(env.op_reg(UNIT_ALU, ALU_ADD, 9, 1, 2), LAT_ALU, "ALU op");
    latency_case(env.op_reg(UNIT_SHIFT, SHIFT_SRA, 9, 1, 2), LAT_ALU, "shift");
    latency_case(env.op_branch(BR_NE, 1, 1, 1'b0, 64'h40), LAT_ALU, "branch");
    latency_case(env.op_store(9, 1'b0, 1, 64'h10), LAT_ALU, "store");
    latency_case(env.op_reg(UNIT_IMUL, IMUL_LO, 9, 1, 2), LAT_IMUL, "integer multiply");
    latency_case(env.op_reg(UNIT_IMUL, IMUL_HIU, 9, 1, 2), LAT_IMUL, "integer multiply high");
    latency_case(env.op_reg(UNIT_FADD, FADD_SUB, 9, 1, 2), LAT_FADD, "FP add");
    latency_case(env.op_reg(UNIT_FMUL, FMUL_MUL, 9, 1, 2), LAT_FMUL, "FP multiply");
    latency_case(env.op_spad(1'b1, 1, 18, 9), LAT_SPAD, "scratchpad write");
    latency_case(env.op_spad(1'b0, 1, 18, 10), LAT_SPAD, "scratchpad read");
  endtask

  // ==========================================================================
  // random: mixed traffic on every unit with back-pressure
  // ==========================================================================
  task automatic test_random();
    logic [31:0] held [8];
    env.allow_illegal = 1'b1;
    env.mau_thread = (seed % 2 == 0) ? 6 : 2;
    env.mau_max_words = 6;
    env.ready_percent = 85;
    env.stall_percent = 1;
    env.stall_min = 5;
    env.stall_max = 30;
    env.delay_min = 1;
    env.delay_max = 20;
    env.return_percent = 80;
    env.hold_percent = 1;
    env.set_mix_all(MIX_RANDOM);
    core_cycles(2500);
    snapshot_bounded(held);
    check_errors();
    core_cycles(2500);
    env.set_mix_all(MIX_NONE);
  endtask

  // ==========================================================================
  // reset_core: core_rst_n alone in traffic
  // ==========================================================================
  // The bench front end of this run stays in reset through edge
  // FRONT_END_EDGE of every release of core_rst_n, the latest that the
  // interface allows, so a credit shown earlier is lost. The run selects it
  // before the power-up release.
  task automatic check_first_send(string what);
    while (env.cycle <= env.cycle_after_edge(GRANT_EDGE + 1) + 1) begin
      @(posedge core_clk);
    end
    if (!env.credits_lost && env.first_send_after_reset != env.first_grant_after_reset + 1) begin
      env.fail($sformatf("%s: front end did not send in the first cycle after the grant (grant %0d, send %0d)",
                         what, env.first_grant_after_reset, env.first_send_after_reset));
    end
    $display("note: %s: released in cycle %0d, front end out of reset from cycle %0d, first grant %0d, first send %0d",
             what, env.reset_release_cycle, env.cycle_after_edge(FRONT_END_EDGE), env.first_grant_after_reset,
             env.first_send_after_reset);
  endtask

  // every thread that holds its credits completes ops
  task automatic check_progress(string what, int unsigned done_before [THREADS]);
    string idle;
    idle = "";
    for (int t = 0; t < THREADS; t++) begin
      if (env.counted_credits[t] >= 2 && env.thread_done[t] == done_before[t]) begin
        idle = {idle, $sformatf(" %0d", t)};
      end
    end
    if (idle != "") begin
      env.fail($sformatf("%s: threads%s received their credits but completed nothing", what, idle));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] held [8];
    logic [31:0] copy [8];
    logic [31:0] value;
    int          snap_id;
    int          enable_id;
    int unsigned low [8];
    int unsigned done_before [THREADS];

    env.mau_thread = 2;
    env.ready_percent = 90;
    env.delay_max = 15;
    env.set_mix_all(MIX_RANDOM);
    check_first_send("power-up reset");
    done_before = env.thread_done;
    core_cycles(300);
    check_progress("power-up reset", done_before);
    set_enables(8'hF7);
    env.add_op(0, env.illegal_op(0));
    env.add_op(5, env.illegal_op(11));
    core_cycles(300);
    snapshot_bounded(held);
    check_errors();

    // reset with a snapshot and an error in flight
    for (int k = 0; k < 8; k++) begin
      low[k] = counter_low(k);
    end
    env.add_op(1, env.illegal_op(3));
    snap_id = ahb.post(1'b1, REG_SNAP_CTRL, 32'd1);
    core_cycles(2);
    env.request_core_reset(1 << 20);
    ahb.wait_done(snap_id);
    while (core_rst_n) begin
      @(posedge core_clk);
    end
    core_cycles(12);

    // the register block keeps its state
    expect_register(REG_THREAD_EN, 32'h0000_00F7, "THREAD_EN in core reset");
    check_errors();
    ahb.read(REG_SNAP_CTRL, value);
    if (value[1] !== 1'b1) begin
      env.fail($sformatf("SNAP_CTRL read %h in core reset, expected bit 1 set", value));
    end
    wait_snapshot();
    for (int k = 0; k < 8; k++) begin
      ahb.read(REG_COUNT + 12'(4 * k), copy[k]);
      if ($isunknown(copy[k]) || copy[k] !== held[k] && (copy[k] < low[k] || copy[k] > env.counts_at_flush[k])) begin
        env.fail($sformatf("COUNT_%0d read %0d after a snapshot cut by the core reset, expected %0d or %0d to %0d",
                           k, copy[k], held[k], low[k], env.counts_at_flush[k]));
      end
    end

    // snapshot requested in reset completes and keeps the held copy
    ahb.write(REG_SNAP_CTRL, 32'd1);
    wait_snapshot();
    for (int k = 0; k < 8; k++) begin
      expect_register(REG_COUNT + 12'(4 * k), copy[k], $sformatf("COUNT_%0d after a snapshot in core reset", k));
    end
    ahb.read(REG_SNAP_CTRL, value);
    if (value !== 32'd2 || core_rst_n !== 1'b0) begin
      env.fail($sformatf("SNAP_CTRL read %h at the end of the core reset, expected 2", value));
    end

    // a register write in the first hclk cycle after the release, and an
    // op in the first cycle the credits allow
    env.release_core_reset();
    @(posedge core_rst_n);
    enable_id = ahb.post(1'b1, REG_THREAD_EN, 32'h0000_00FF);
    snap_id = ahb.post(1'b1, REG_SNAP_CTRL, 32'd1);
    ahb.wait_done(enable_id);
    env.set_enable_mask(8'hFF);
    wait_snapshot();
    for (int k = 0; k < 8; k++) begin
      ahb.read(REG_COUNT + 12'(4 * k), value);
      if ($isunknown(value) || value !== copy[k] && value > counter_high(k)) begin
        env.fail($sformatf("COUNT_%0d read %0d after a snapshot at the release, expected %0d or at most %0d",
                           k, value, copy[k], counter_high(k)));
      end
    end
    expect_register(REG_THREAD_EN, 32'h0000_00FF, "THREAD_EN written in the first cycle after core reset");
    check_first_send("core reset in traffic");

    done_before = env.thread_done;
    core_cycles(600);
    check_progress("core reset in traffic", done_before);
    snapshot_bounded(held);
    env.set_mix_all(MIX_NONE);

    // threads that lost their credits can never drain
    if (env.credits_lost) begin
      $display("note: credits were lost, so the register dump and final checks are left out");
      finish_run();
    end
  endtask

  // ==========================================================================
  // reset_ahb: hresetn alone in traffic
  // ==========================================================================
  task automatic test_reset_ahb();
    logic [31:0] held [8];
    logic [31:0] value;
    int          assert_cycle;
    int          snap_id;
    int          ignored_id;
    int          irq_id;

    env.mau_thread = 6;
    env.ready_percent = 90;
    env.delay_max = 15;
    env.set_mix_all(MIX_RANDOM);
    core_cycles(200);
    set_enables(8'hDB);
    irq_enable = 32'h0000_000C;
    ahb.write(REG_ERR_IRQ_EN, irq_enable);
    env.add_op(0, env.illegal_op(1));
    env.add_op(4, env.illegal_op(2));
    core_cycles(150);
    check_errors();
    check_irq();
    snapshot_bounded(held);
    core_cycles(100);

    // reset with a snapshot and an error in flight; a write offered during
    // the reset must be ignored and the one queued behind it taken first
    snap_id = ahb.post(1'b1, REG_SNAP_CTRL, 32'd1);
    env.add_op(1, env.illegal_op(4));
    ignored_id = ahb.post(1'b1, REG_THREAD_EN, 32'h0000_0000, 3'd2, 1'b1);
    irq_id = ahb.post(1'b1, REG_ERR_IRQ_EN, 32'h0000_007F);
    env.hold_for_release = 1'b1;
    repeat (2) @(posedge hclk);
    assert_cycle = env.cycle;
    env.set_enable_mask(8'hFF);
    ahb.reset(6);
    env.register_block_reset(assert_cycle);
    irq_enable = 32'h0000_007F;
    ahb.wait_done(irq_id);

    expect_register(REG_ERR_IRQ_EN, irq_enable, "ERR_IRQ_EN written in the first cycle after hresetn");
    expect_register(REG_THREAD_EN, 32'h0000_00FF, "THREAD_EN after hresetn");
    repeat (20) @(posedge hclk);
    ahb.read(REG_SNAP_CTRL, value);
    if (value[0] !== 1'b0) begin
      env.fail($sformatf("SNAP_CTRL read %h after hresetn, expected idle", value));
    end
    for (int k = 0; k < 8; k++) begin
      expect_register(REG_COUNT + 12'(4 * k), 32'd0, $sformatf("COUNT_%0d after hresetn", k));
    end
    check_errors();
    check_irq();
    if (env.release_send_cycle != env.ahb_release_cycle + 1) begin
      env.fail($sformatf("no front-end op in the first core cycle after hresetn (released %0d, sent %0d)",
                         env.ahb_release_cycle, env.release_send_cycle));
    end

    // what the reset left open is cleared, and events set bits again
    core_cycles(200);
    clear_errors('1);
    check_errors();
    check_irq();
    env.add_op(1, env.illegal_op(5));
    env.add_op(6, env.illegal_op(11));
    core_cycles(150);
    check_errors();
    check_irq();

    // the core counted on through the register block's reset
    snapshot_bounded(held);
    env.set_mix_all(MIX_NONE);
  endtask

  // ==========================================================================
  // enables: thread enables changed under load
  // ==========================================================================
  task automatic test_enables();
    logic [7:0]  masks [8];
    int unsigned done_before [THREADS];
    masks = '{8'hA5, 8'h5A, 8'h0F, 8'hF0, 8'h81, 8'h00, 8'h7E, 8'hFF};
    env.ready_percent = 90;
    env.delay_max = 12;
    env.set_mix_all(MIX_NO_BRANCH);
    core_cycles(200);
    for (int i = 0; i < 8; i++) begin
      set_enables(masks[i]);
      core_cycles(30);
      done_before = env.thread_done;
      core_cycles(220);
      for (int t = 0; t < THREADS; t++) begin
        if (masks[i][t] && env.thread_done[t] == done_before[t]) begin
          env.fail($sformatf("thread %0d enabled by %h made no progress", t, masks[i]));
        end
      end
    end
    env.set_mix_all(MIX_NONE);
  endtask

  // ==========================================================================
  // backpressure: every valid/ready port held off
  // ==========================================================================
  task automatic test_backpressure();
    env.set_mix_all(MIX_MEMORY);
    env.ready_percent = 60;
    env.stall_percent = 2;
    env.stall_min = 20;
    env.stall_max = 80;
    env.delay_min = 1;
    env.delay_max = 30;
    env.return_percent = 70;
    env.hold_percent = 2;
    core_cycles(1000);

    // both request ports stalled during a burst from all threads
    env.stall_percent = 0;
    env.stall_left[0] = 150;
    env.stall_left[1] = 150;
    core_cycles(160);

    // returns held back, then offered every cycle
    env.hold_percent = 0;
    env.hold_left[0] = 80;
    env.hold_left[1] = 80;
    env.ready_percent = 100;
    env.return_percent = 100;
    core_cycles(400);
    env.ready_percent = 70;
    env.return_percent = 50;
    core_cycles(500);
    env.set_mix_all(MIX_NONE);
    env.ready_percent = 100;
    env.return_percent = 100;
    $display("note: request ready held low %b, load ready fell %b",
             {env.req_ready_low_seen[1], env.req_ready_low_seen[0]},
             {env.load_ready_fell[1], env.load_ready_fell[0]});
  endtask

  // ==========================================================================
  // errors: every error source, interrupt and register access rules
  // ==========================================================================
  task automatic test_errors();
    logic [31:0] value;
    logic [7:0]  tag;
    int          thread;

    for (int t = 0; t < THREADS; t++) begin
      env.plan_init(t);
    end
    wait_quiescent(DRAIN_LIMIT, "register set-up");
    expect_register(REG_ERR_STATUS, 32'd0, "ERR_STATUS after reset");

    // op for a thread with no credit, every thread
    for (thread = 0; thread < THREADS; thread++) begin
      set_enables(env.enable_mask & ~(8'd1 << thread));
      core_cycles(10);
      env.add_op(thread, env.op_mov(9, 64'h0000_0009_0000_0009));
      env.add_op(thread, env.op_mov(10, 64'h0000_0010_0000_0010));
      while (env.credits[thread] != 0 || env.plan[thread].size() != 0) begin
        @(posedge core_clk);
      end
      core_cycles(4);
      env.inject_overflow[thread] = 1'b1;
      while (env.inject_overflow[thread]) begin
        @(posedge core_clk);
      end
      core_cycles(60);
      check_errors();
      clear_errors(7'(1 << (thread < GROUP_THREADS ? ERR_FE0_OVERFLOW : ERR_FE1_OVERFLOW)));
      set_enables(env.enable_mask | (8'd1 << thread));
      env.add_op(thread, env.op_store(9, 1'b0, 1, 64'h40));
      env.add_op(thread, env.op_store(10, 1'b0, 1, 64'h48));
      wait_quiescent(DRAIN_LIMIT, "overflow");
    end

    // every kind of illegal op, each group
    for (int g = 0; g < GROUPS; g++) begin
      for (int kind = 0; kind < 11; kind++) begin
        env.add_op(g * GROUP_THREADS + kind % GROUP_THREADS, env.illegal_op(kind));
      end
      wait_quiescent(DRAIN_LIMIT, "illegal ops");
      core_cycles(60);
      check_errors();
    end

    // load return naming a register with no load outstanding
    for (int g = 0; g < GROUPS; g++) begin
      thread = g * GROUP_THREADS + 3;
      env.add_op(thread, env.op_mov(17, 64'h1717_1717_0000_0017));
      wait_quiescent(DRAIN_LIMIT, "load tag set-up");
      tag = {1'b0, 2'd3, 5'd17};
      env.inject_bogus_return(g, tag, 64'hDEAD_BEEF_DEAD_BEEF);
      core_cycles(60);
      check_errors();
      env.add_op(thread, env.op_store(17, 1'b0, 2, 64'h0));
      env.add_op(thread, env.op_reg(UNIT_ALU, ALU_ADD, 18, 17, 1));
      env.add_op(thread, env.op_store(18, 1'b0, 2, 64'h8));
      wait_quiescent(DRAIN_LIMIT, "load tag");
    end

    // MAU lengths out of range, each group
    env.add_op(2, env.op_mau(0));
    env.add_op(2, env.op_mau(17));
    env.add_op(7, env.op_mau(31));
    wait_quiescent(DRAIN_LIMIT, "MAU length");
    core_cycles(60);
    check_errors();

    // interrupt follows status and enables
    irq_enable = 32'(1 << ERR_LOAD_TAG0);
    ahb.write(REG_ERR_IRQ_EN, irq_enable);
    check_irq();
    clear_errors(7'(1 << ERR_LOAD_TAG0));
    check_errors();
    check_irq();
    ahb.write(REG_ERR_STATUS, 32'd0);
    check_errors();
    irq_enable = 32'h0000_007F;
    ahb.write(REG_ERR_IRQ_EN, irq_enable);
    check_irq();

    // access rules
    ahb.write(REG_THREAD_EN, 32'd0, 3'd0);
    expect_register(REG_THREAD_EN, 32'h0000_00FF, "THREAD_EN after a byte write");
    ahb.write(REG_ID, 32'd0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    ahb.write(12'h0F0, 32'hFFFF_FFFF);
    expect_register(12'h0F0, 32'd0, "unmapped word after a write");
    ahb.read(REG_ID, value, 3'd0);
    if (value !== ID_VALUE) begin
      env.fail($sformatf("ID read as a byte gave %h, expected the word %h", value, ID_VALUE));
    end
    snapshot_exact();
    ahb.read(REG_COUNT, value);
    ahb.write(REG_COUNT, ~value);
    expect_register(REG_COUNT, value, "COUNT_0 after a write");
    expect_register(REG_SNAP_CTRL, 32'd0, "SNAP_CTRL idle");

    // clear all, then each source once more
    clear_errors('1);
    check_errors();
    check_irq();
    env.add_op(0, env.illegal_op(6));
    env.add_op(5, env.illegal_op(7));
    env.add_op(3, env.op_mau(20));
    wait_quiescent(DRAIN_LIMIT, "errors again");
    core_cycles(60);
    check_errors();
    check_irq();
  endtask

  // ==========================================================================
  // mau: Montgomery products against the model, beside multiply traffic
  // ==========================================================================
  task automatic test_mau();
    int lengths_first [9];
    int lengths_second [3];
    int storm_threads [2];
    int start_cycle;
    int idle_cycles;
    int busy_cycles;
    lengths_first = '{1, 16, 2, 5, 8, 3, 16, 11, 4};
    lengths_second = '{1, 16, 7};
    storm_threads = '{2, 6};
    for (int t = 0; t < THREADS; t++) begin
      env.plan_init(t);
    end
    wait_quiescent(DRAIN_LIMIT, "register set-up");
    env.ready_percent = 90;
    env.delay_max = 12;
    for (int t = 0; t < THREADS; t++) begin
      env.mix[t] = (t == 3 || t == 6) ? MIX_NONE : MIX_ARITH;
    end
    foreach (lengths_first[i]) begin
      env.plan_mau(3, lengths_first[i]);
    end

    // special operands on three threads of the other group, and products
    // and sums that round into the next binade on two of this group
    env.plan_fp_corners(4, 0, 86);
    env.plan_fp_corners(5, 86, 85);
    env.plan_fp_corners(7, 171, 85);
    env.plan_fp_corners(0, 0, 128, 1);
    env.plan_fp_corners(1, 128, 128, 1);
    while (env.thread_outstanding(3) != 0) begin
      @(posedge core_clk);
    end

    // the scratchpad passes to a thread of the other group only once the
    // first thread has read its last product
    env.mix[3] = MIX_ARITH;
    foreach (lengths_second[i]) begin
      env.plan_mau(6, lengths_second[i]);
    end
    while (env.thread_outstanding(6) != 0) begin
      @(posedge core_clk);
    end

    // Short products finish, first in group 0 and then in group 1, while
    // the other threads keep ops of every latency and loads in flight and
    // loads return in bursts, so that the MAU and the load-return head
    // claim completion slots among many patterns of booked slots.
    env.ready_percent = 95;
    env.return_percent = 90;
    env.hold_percent = 3;
    env.delay_min = 1;
    env.delay_max = 8;
    foreach (storm_threads[phase]) begin
      for (int t = 0; t < THREADS; t++) begin
        env.mix[t] = (t == storm_threads[phase]) ? MIX_NONE : MIX_CLAIM;
      end
      for (int i = 0; i < 30; i++) begin
        env.plan_mau(storm_threads[phase], 1 + i % 2);
      end
      while (env.thread_outstanding(storm_threads[phase]) != 0) begin
        @(posedge core_clk);
      end
    end
    env.set_mix_all(MIX_NONE);
    wait_quiescent(DRAIN_LIMIT, "MAU storm");

    // The MAU and a stream of FP multiplies from the other group take the
    // array in turn, so a product takes at most about twice as long as on
    // an idle cluster.
    env.ready_percent = 100;
    env.return_percent = 100;
    env.hold_percent = 0;
    start_cycle = env.cycle;
    env.plan_mau(2, 3);
    while (env.thread_outstanding(2) != 0) begin
      @(posedge core_clk);
    end
    idle_cycles = env.cycle - start_cycle;
    for (int t = GROUP_THREADS; t < THREADS; t++) begin
      env.mix[t] = MIX_FMUL;
    end
    core_cycles(20);
    start_cycle = env.cycle;
    env.plan_mau(2, 3);
    while (env.thread_outstanding(2) != 0 && env.cycle - start_cycle < 3 * idle_cycles) begin
      @(posedge core_clk);
    end
    busy_cycles = env.cycle - start_cycle;
    env.set_mix_all(MIX_NONE);
    if (busy_cycles >= 3 * idle_cycles) begin
      env.fail($sformatf("MAU op beside FP multiplies took over %0d cycles, %0d on an idle cluster",
                         busy_cycles, idle_cycles));
    end
    $display("note: MAU op of 3 words %0d cycles idle, %0d beside FP multiplies", idle_cycles, busy_cycles);

    wait_quiescent(DRAIN_LIMIT, "MAU beside FP multiplies");
    mau_claim_phase();
    $display("note: %0d Montgomery products checked", env.model.mau_products);
  endtask

  // ==========================================================================
  // MAU and load-return claims in one cycle, slot by slot
  // ==========================================================================
  // D(L) of the interface: cycles from the MAU's start until its product is
  // written, with the array granted at once; -1 where it gives none
  function automatic int mau_cycles(int words);
    int passes;
    passes = INT_MUL_PASSES;
    if (passes >= 3 && words * passes >= passes + 8) begin
      return words * ((2 * words + 1) * passes + 7) + 2 * words + 14;
    end
    if (passes == 3 && words >= 1 && words <= 3) begin
      return (words == 1) ? 39 : (words == 2) ? 70 : 107;
    end
    return -1;
  endfunction

  function automatic int unit_latency(int unit);
    case (unit)
      UNIT_FADD: return LAT_FADD;
      UNIT_IMUL: return LAT_IMUL;
      UNIT_FMUL: return LAT_FMUL;
      UNIT_SPAD: return LAT_SPAD;
      default:   return LAT_ALU;
    endcase
  endfunction

  function automatic int unit_passes(int unit);
    case (unit)
      UNIT_IMUL: return INT_MUL_PASSES;
      UNIT_FMUL: return FP_MUL_PASSES;
      default:   return 0;
    endcase
  endfunction

  // Picks d cycles before the claim cycle (unit_at[d], -1 for none) and one
  // more in cycle probe_offset after it: each multiply starts only once the
  // array has finished the passes of the one before.
  function automatic bit multiplies_spaced(int unit_at [SCHED_DEPTH + 1], int probe_unit, int probe_offset);
    int last_cycle;
    int last_unit;
    int unit;
    last_cycle = 0;
    last_unit = -1;
    for (int c = -SCHED_DEPTH; c <= 1; c++) begin
      unit = (c < 0) ? unit_at[-c] : -1;
      if (c == probe_offset) begin
        unit = probe_unit;
      end
      if (unit == int'(UNIT_IMUL) || unit == int'(UNIT_FMUL)) begin
        if (last_unit >= 0 && c - last_cycle < unit_passes(last_unit)) begin
          return 1'b0;
        end
        last_cycle = c;
        last_unit = unit;
      end
    end
    return 1'b1;
  endfunction

  // One pick a cycle before the claim cycle, which leaves every entry below
  // mau_slot booked in that cycle but load_slot. Entries are filled one by
  // one with the first unit that fits, backing up where none does.
  function automatic bit plan_claim_pattern(int load_slot, int mau_slot, int probe_unit,
                                            output int unit_at [SCHED_DEPTH + 1]);
    int units [4];
    int busy [$];
    int choice [$];
    int level;
    int d;
    units = '{UNIT_ALU, UNIT_FADD, UNIT_IMUL, UNIT_FMUL};
    for (int i = 0; i <= SCHED_DEPTH; i++) begin
      unit_at[i] = -1;
    end
    for (int slot = 1; slot < mau_slot; slot++) begin
      if (slot != load_slot) begin
        busy.push_back(slot);
        choice.push_back(-1);
      end
    end

    level = 0;
    while (level >= 0 && level < busy.size()) begin
      if (choice[level] >= 0) begin
        unit_at[unit_latency(units[choice[level]]) - busy[level]] = -1;
      end
      choice[level]++;
      while (choice[level] < 4) begin
        d = unit_latency(units[choice[level]]) - busy[level];
        if (d >= 1 && d <= SCHED_DEPTH && unit_at[d] < 0) begin
          unit_at[d] = units[choice[level]];
          if (multiplies_spaced(unit_at, probe_unit, 0) && multiplies_spaced(unit_at, probe_unit, 1)) begin
            break;
          end
          unit_at[d] = -1;
        end
        choice[level]++;
      end
      if (choice[level] < 4) begin
        level++;
      end else begin
        choice[level] = -1;
        level--;
      end
    end
    return level >= 0;
  endfunction

  function automatic op_fields_t claim_op(int unit, int rd);
    case (unit)
      UNIT_FADD: return env.op_reg(UNIT_FADD, FADD_ADD, rd, 1 + rd % 7, 1 + (rd + 3) % 7);
      UNIT_IMUL: return env.op_reg(UNIT_IMUL, IMUL_LO, rd, 1 + rd % 7, 1 + (rd + 3) % 7);
      UNIT_FMUL: return env.op_reg(UNIT_FMUL, FMUL_MUL, rd, 1 + rd % 7, 1 + (rd + 3) % 7);
      default:   return env.op_reg(UNIT_ALU, ALU_ADD, rd, 1 + rd % 7, 1 + (rd + 3) % 7);
    endcase
  endfunction

  // the op that thread sent in cycle when, or -1
  function automatic int key_sent(int thread, int when);
    for (int k = thread * 64; k < thread * 64 + 64; k++) begin
      if (env.send_cycle_of[k] == when) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic expect_completion(int thread, int when, int done, string name);
    int key;
    key = key_sent(thread, when);
    if (key < 0) begin
      env.fail($sformatf("%s of thread %0d was not sent in cycle %0d", name, thread, when));
    end else if (env.complete_cycle_of[key] != done) begin
      env.fail($sformatf("%s of thread %0d, sent in cycle %0d, completed in cycle %0d, expected %0d",
                         name, thread, when, env.complete_cycle_of[key], done));
    end
  endtask

  // The first thread of the group sends a one-word MAU op, which claims
  // claim_delay cycles after its pick, and a load whose data comes in the
  // cycle before, so that the load-return head claims in that same cycle.
  // The other three threads send one op a cycle, each picked on arrival, so
  // that in the claim cycle every completion entry below mau_slot is booked
  // but load_slot. The load then takes load_slot and the MAU mau_slot, and an
  // op of latency mau_slot that arrives just before is held by the MAU's
  // claim and picked one cycle later.
  task automatic claim_case(int group, int load_slot, int mau_slot, int probe_unit,
                            int unit_at [SCHED_DEPTH + 1], int claim_delay);
    int    lone;
    int    mau_send;
    int    claim;
    int    count;
    int    thread;
    int    load_key;
    int    waited;
    string name;

    lone = group * GROUP_THREADS;
    wait_quiescent(DRAIN_LIMIT, "MAU claim pattern");
    mau_send = env.cycle + 8;
    claim = mau_send + 1 + claim_delay;
    env.add_op_at(lone, env.op_mau(1), mau_send);
    env.add_op_at(lone, env.op_load(20, 1'b0, 1, 64'(load_slot * 64 + mau_slot * 8)), mau_send + 1);
    env.return_at[group] = claim - 1;
    count = 0;
    for (int d = SCHED_DEPTH; d >= 1; d--) begin
      if (unit_at[d] >= 0) begin
        env.add_op_at(lone + 1 + count % 3, claim_op(unit_at[d], 8 + count), claim - d - 1);
        count++;
      end
    end
    env.add_op_at(lone, claim_op(probe_unit, 21), claim - 1);

    waited = 0;
    while (env.thread_outstanding(lone) + env.thread_outstanding(lone + 1) + env.thread_outstanding(lone + 2)
           + env.thread_outstanding(lone + 3) != 0 && waited < DRAIN_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    name = $sformatf("group %0d, load slot %0d, MAU slot %0d", group, load_slot, mau_slot);

    // the booked entries
    count = 0;
    for (int d = SCHED_DEPTH; d >= 1; d--) begin
      if (unit_at[d] >= 0) begin
        thread = lone + 1 + count % 3;
        expect_completion(thread, claim - d - 1, claim - d + unit_latency(unit_at[d]),
                          $sformatf("%s: op of unit %0d", name, unit_at[d]));
        count++;
      end
    end

    // both claims, and the op held by the MAU's
    load_key = key_sent(lone, mau_send + 1);
    if (load_key >= 0 && env.return_cycle_of[load_key] != claim - 1) begin
      env.fail($sformatf("%s: load data taken in cycle %0d, expected %0d", name, env.return_cycle_of[load_key],
                         claim - 1));
    end
    expect_completion(lone, mau_send + 1, claim + load_slot, {name, ": load"});
    expect_completion(lone, mau_send, claim + mau_slot, {name, ": MAU op"});
    expect_completion(lone, claim - 1, claim + 1 + mau_slot, {name, ": op held by the MAU's claim"});

    env.plan_mau_readback(lone, 1);
    wait_quiescent(DRAIN_LIMIT, name);
  endtask

  task automatic mau_claim_phase();
    int unit_at [SCHED_DEPTH + 1];
    int probe_units [4];
    int lone;
    int key;
    int claim_delay;
    int expected;
    int patterns;
    probe_units = '{UNIT_ALU, UNIT_FADD, UNIT_IMUL, UNIT_FMUL};
    env.ready_percent = 100;
    env.return_percent = 100;
    env.hold_percent = 0;

    for (int g = 0; g < GROUPS; g++) begin
      lone = g * GROUP_THREADS;
      env.plan_mau_operands(lone, 1);
      wait_quiescent(DRAIN_LIMIT, "MAU operands");

      // A one-word MAU op alone, picked on arrival, completes no earlier
      // than t + 2 + D(1). It claims entry 2, so it claims two cycles before
      // it completes, and the same op claims as late after its pick below.
      env.add_op(lone, env.op_mau(1));
      wait_quiescent(DRAIN_LIMIT, "lone MAU op");
      key = env.last_key[lone];
      claim_delay = env.complete_cycle_of[key] - env.send_cycle_of[key] - 3;
      expected = mau_cycles(1);
      if (expected >= 0 && claim_delay < expected) begin
        env.fail($sformatf("group %0d: one-word MAU op completed %0d cycles after arriving, at least %0d expected",
                           g, claim_delay + 3, expected + 3));
      end
      env.plan_mau_readback(lone, 1);

      // every pair of claimed entries that one pick a cycle can set up
      patterns = 0;
      foreach (probe_units[u]) begin
        for (int load_slot = 2; load_slot < unit_latency(probe_units[u]); load_slot++) begin
          if (plan_claim_pattern(load_slot, unit_latency(probe_units[u]), probe_units[u], unit_at)) begin
            claim_case(g, load_slot, unit_latency(probe_units[u]), probe_units[u], unit_at, claim_delay);
            patterns++;
          end
        end
      end
      if (patterns == 0) begin
        env.fail($sformatf("group %0d: no pattern of booked entries could be planned", g));
      end
      $display("note: group %0d: MAU and load claims in one cycle, %0d patterns; a lone one-word MAU op took %0d cycles from arrival to completion, D(1) gives %0s",
               g, patterns, claim_delay + 3, (expected >= 0) ? $sformatf("%0d", expected + 3) : "no figure");
    end
  endtask

  // ==========================================================================
  // hazards: write after write, results picked in their write cycle, load order
  // ==========================================================================
  // Loads of one thread a group return newest first, and each completion
  // must carry its own thread and tag, in the order of the returns.
  task automatic load_order_phase();
    int lane [GROUPS];
    int keys [GROUPS][ORDER_LOADS];
    int waited;
    int transfer;
    int done;

    lane = '{2, 6};
    env.check_return_order = 1'b1;
    env.return_newest_first = 1'b1;
    env.fixed_delay = 1;

    // returns spaced so that each is alone in the buffer, then back to back
    for (int round = 0; round < 2; round++) begin
      env.return_spacing = (round == 0) ? SCHED_DEPTH + 4 : 0;
      for (int g = 0; g < GROUPS; g++) begin
        env.return_hold[g] = 1'b1;
      end

      // integer and FP registers 20 to 22, each load sent on its own
      for (int i = 0; i < ORDER_LOADS; i++) begin
        for (int g = 0; g < GROUPS; g++) begin
          env.add_op(lane[g], env.op_load(20 + i / 2, 1'(i % 2), 3, 64'(round * 256 + i * 8)));
        end
        while (env.plan[lane[0]].size() != 0 || env.plan[lane[1]].size() != 0) begin
          @(posedge core_clk);
        end
        for (int g = 0; g < GROUPS; g++) begin
          keys[g][i] = env.last_key[lane[g]];
        end
      end

      // readers of every loaded register, waiting at the buffer head
      for (int g = 0; g < GROUPS; g++) begin
        env.add_op(lane[g], env.op_reg(UNIT_ALU, ALU_ADD, 23, 20, 21));
        env.add_op(lane[g], env.op_store(23, 1'b0, 3, 64'(round * 256 + 128)));
        env.add_op(lane[g], env.op_reg(UNIT_FADD, FADD_ADD, 23, 20, 22));
        env.add_op(lane[g], env.op_store(23, 1'b1, 3, 64'(round * 256 + 136)));
        for (int i = 0; i < ORDER_LOADS; i++) begin
          env.add_op(lane[g], env.op_store(20 + i / 2, 1'(i % 2), 3, 64'(round * 256 + 144 + i * 8)));
        end
      end

      // every request out before the first return
      waited = 0;
      while ((env.pending[0].size() != ORDER_LOADS || env.pending[1].size() != ORDER_LOADS) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200) begin
        env.fail($sformatf("load requests not all sent within 200 cycles (%0d and %0d of %0d waiting)",
                           env.pending[0].size(), env.pending[1].size(), ORDER_LOADS));
      end
      for (int g = 0; g < GROUPS; g++) begin
        env.return_hold[g] = 1'b0;
      end
      wait_quiescent(DRAIN_LIMIT, "loads returned newest first");

      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < ORDER_LOADS; i++) begin
          transfer = env.return_cycle_of[keys[g][i]];
          done = env.complete_cycle_of[keys[g][i]];
          if (i + 1 < ORDER_LOADS && transfer <= env.return_cycle_of[keys[g][i + 1]]) begin
            env.fail($sformatf("group %0d: load %0d returned in cycle %0d, not after load %0d (cycle %0d)",
                               g, i, transfer, i + 1, env.return_cycle_of[keys[g][i + 1]]));
          end
          if (round == 0 && (done < transfer + 2 || done > transfer + 1 + SCHED_DEPTH)) begin
            env.fail($sformatf("group %0d: load of thread %0d tag %0d completed in cycle %0d, data taken in cycle %0d; expected cycles %0d to %0d",
                               g, lane[g], keys[g][i] % 64, done, transfer, transfer + 2, transfer + 1 + SCHED_DEPTH));
          end
        end
        $display("note: round %0d group %0d: loads returned in cycles %0d %0d %0d %0d %0d %0d, completed in %0d %0d %0d %0d %0d %0d",
                 round, g, env.return_cycle_of[keys[g][0]], env.return_cycle_of[keys[g][1]],
                 env.return_cycle_of[keys[g][2]], env.return_cycle_of[keys[g][3]],
                 env.return_cycle_of[keys[g][4]], env.return_cycle_of[keys[g][5]],
                 env.complete_cycle_of[keys[g][0]], env.complete_cycle_of[keys[g][1]],
                 env.complete_cycle_of[keys[g][2]], env.complete_cycle_of[keys[g][3]],
                 env.complete_cycle_of[keys[g][4]], env.complete_cycle_of[keys[g][5]]);
      end
    end
    env.return_spacing = 0;
    env.return_newest_first = 1'b0;
    env.check_return_order = 1'b0;
    env.fixed_delay = -1;
  endtask

  task automatic test_hazards();
    int t;
    int r;
    int other;
    int producers [4];
    producers = '{12, 19, 10, 21};

    for (int i = 0; i < THREADS; i++) begin
      env.plan_init(i);
    end
    wait_quiescent(DRAIN_LIMIT, "register set-up");

    // one thread per group; the dependent arrives gap cycles after its
    // producer, so its pick moves across the producer's write cycle
    env.fixed_delay = 5;
    for (int gap = 1; gap <= 16; gap++) begin
      for (int g = 0; g < GROUPS; g++) begin
        t = g * 5;
        env.add_op(t, env.op_load(10, 1'b0, 1, 64'(gap * 8)), 12);
        env.add_op(t, env.op_reg(UNIT_ALU, ALU_ADD, 11, 10, 2), gap);
        env.add_op(t, env.op_store(10, 1'b0, 10, 64'h10), 1);
        env.add_op(t, env.op_store(11, 1'b0, 3, 64'h18));
        env.add_op(t, env.op_reg(UNIT_IMUL, IMUL_LO, 12, 1, 2), 12);
        env.add_op(t, env.op_reg(UNIT_ALU, ALU_SUB, 13, 12, 3), gap);
        env.add_op(t, env.op_store(13, 1'b0, 3, 64'h20));
        env.add_op(t, env.op_reg(UNIT_IMUL, IMUL_HIU, 12, 2, 4), 12);
        env.add_op(t, env.op_store(12, 1'b0, 12, 64'h28), gap);
        env.add_op(t, env.op_reg(UNIT_FMUL, FMUL_MUL, 10, 1, 2), 12);
        env.add_op(t, env.op_reg(UNIT_FADD, FADD_ADD, 11, 10, 3), gap);
        env.add_op(t, env.op_store(11, 1'b1, 3, 64'h30));
        env.add_op(t, env.op_reg(UNIT_FADD, FADD_SUB, 12, 1, 2), 12);
        env.add_op(t, env.op_reg(UNIT_FMUL, FMUL_MUL, 13, 12, 3), gap);
        env.add_op(t, env.op_store(13, 1'b1, 3, 64'h38));
        env.add_op(t, env.op_load(14, 1'b1, 2, 64'(gap * 16)), 12);
        env.add_op(t, env.op_reg(UNIT_FADD, FADD_ADD, 15, 14, 1), gap);
        env.add_op(t, env.op_store(15, 1'b1, 3, 64'h40));
        env.add_op(t, env.op_spad(1'b1, 1, 16 + 2 * t, 4), 12);
        env.add_op(t, env.op_spad(1'b0, 1, 16 + 2 * t, 14));
        env.add_op(t, env.op_reg(UNIT_ALU, ALU_XOR, 15, 14, 1), gap);
        env.add_op(t, env.op_store(15, 1'b0, 3, 64'h48));
      end
    end
    wait_quiescent(4 * DRAIN_LIMIT, "bypass sweep");
    env.fixed_delay = -1;

    // every thread: a later op writes the register a slower op writes too
    env.delay_min = 10;
    env.delay_max = 40;
    env.ready_percent = 90;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < THREADS; i++) begin
        env.add_op(i, env.op_load(5, 1'b0, 1, 64'(round * 64)));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_ADD, 5, 1, 2));
        env.add_op(i, env.op_store(5, 1'b0, 3, 64'h0));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_ADD, 6, 5, 1));
        env.add_op(i, env.op_store(6, 1'b0, 3, 64'h8));
        env.add_op(i, env.op_reg(UNIT_IMUL, IMUL_LO, 7, 1, 2));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_OR, 7, 3, 4));
        env.add_op(i, env.op_store(7, 1'b0, 3, 64'h10));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_SUB, 8, 7, 1));
        env.add_op(i, env.op_store(8, 1'b0, 3, 64'h18));
        env.add_op(i, env.op_reg(UNIT_FMUL, FMUL_MUL, 8, 1, 2));
        env.add_op(i, env.op_reg(UNIT_FADD, FADD_ADD, 8, 3, 4));
        env.add_op(i, env.op_store(8, 1'b1, 3, 64'h20));
        env.add_op(i, env.op_reg(UNIT_FADD, FADD_ADD, 9, 8, 1));
        env.add_op(i, env.op_store(9, 1'b1, 3, 64'h28));
        env.add_op(i, env.op_load(10, 1'b1, 2, 64'(round * 64 + 8)));
        env.add_op(i, env.op_reg(UNIT_FADD, FADD_SUB, 10, 1, 2));
        env.add_op(i, env.op_store(10, 1'b1, 3, 64'h30));
        env.add_op(i, env.op_load(9, 1'b0, 1, 64'(round * 64 + 16)));
        env.add_op(i, env.op_reg(UNIT_IMUL, IMUL_HIU, 9, 1, 2));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_ADD, 9, 9, 3));
        env.add_op(i, env.op_store(9, 1'b0, 3, 64'h38));
        env.add_op(i, env.op_reg(UNIT_FMUL, FMUL_MUL, 11, 1, 2));
        env.add_op(i, env.op_load(11, 1'b1, 2, 64'(round * 64 + 24)));
        env.add_op(i, env.op_store(11, 1'b1, 3, 64'h40));
      end
    end

    // every thread: a second source, a store's data and a base register
    // written by a slow op and read by the op behind an independent one, so
    // that the reader moves up to the buffer head while its source is still
    // pending; the register numbers take both values of every bit
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < THREADS; i++) begin
        r = producers[round];
        env.add_op(i, env.op_reg(UNIT_IMUL, IMUL_LO, r, 1, 2));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_XOR, 15, 3, 4));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_ADD, 13, 3, r));
        env.add_op(i, env.op_store(13, 1'b0, 3, 64'h50));
        env.add_op(i, env.op_reg(UNIT_IMUL, IMUL_HIU, r, 2, 1));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_AND, 15, 4, 3));
        env.add_op(i, env.op_store(r, 1'b0, 3, 64'h58));
        env.add_op(i, env.op_reg(UNIT_FMUL, FMUL_MUL, r, 1, 2));
        env.add_op(i, env.op_reg(UNIT_FADD, FADD_SUB, 15, 3, 4));
        env.add_op(i, env.op_reg(UNIT_FADD, FADD_ADD, 13, 3, r));
        env.add_op(i, env.op_store(13, 1'b1, 3, 64'h60));
        env.add_op(i, env.op_load(r, 1'b0, 1, 64'(round * 64 + 32)));
        env.add_op(i, env.op_reg(UNIT_ALU, ALU_OR, 15, 3, 4));
        env.add_op(i, env.op_reg(UNIT_SHIFT, SHIFT_SRL, 13, 3, r));
        env.add_op(i, env.op_store(13, 1'b0, r, 64'h68));
      end
    end
    wait_quiescent(4 * DRAIN_LIMIT, "slow sources");

    // One thread a group: a load whose data an op waits for, then a load
    // to a register that differs from the reader's register in one bit,
    // returning in the next cycle. The reader moves up to the buffer head
    // when the waiting op takes the first load's data, in the cycle in
    // which the second load's data reaches the head of the load-return
    // buffer, while its own register is still loading.
    env.fixed_delay = 6;
    for (int lane = 0; lane < GROUP_THREADS; lane++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        for (int use_kind = 0; use_kind < 4; use_kind++) begin
          r = (use_kind % 2 == 0) ? 12 : 19;
          other = r ^ (1 << bit_index);
          for (int g = 0; g < GROUPS; g++) begin
            t = g * GROUP_THREADS + lane;
            env.add_op(t, env.op_load(20, 1'b0, 1, 64'(bit_index * 256 + use_kind * 64)), 12);
            env.add_op(t, env.op_load(other, 1'b0, 1, 64'(bit_index * 256 + use_kind * 64 + 8)));
            env.add_op(t, env.op_load(r, 1'b0, 2, 64'(bit_index * 256 + use_kind * 64 + 16)), 2);
            env.add_op(t, env.op_reg(UNIT_ALU, ALU_ADD, 15, 20, 3));
            case (use_kind)
              0:       env.add_op(t, env.op_reg(UNIT_ALU, ALU_SUB, 13, 3, r));
              1:       env.add_op(t, env.op_reg(UNIT_ALU, ALU_SUB, 13, r, 3));
              2:       env.add_op(t, env.op_store(r, 1'b0, 3, 64'h70));
              default: env.add_op(t, env.op_reg(UNIT_ALU, ALU_XOR, r, 3, 4));
            endcase
            env.add_op(t, env.op_store(13, 1'b0, 3, 64'h78));
            env.add_op(t, env.op_store(r, 1'b0, 3, 64'h80));
            env.add_op(t, env.op_store(15, 1'b0, 3, 64'h88));
          end
          wait_quiescent(DRAIN_LIMIT, "loads to neighbouring registers");
        end
      end
    end
    env.fixed_delay = -1;

    // loads returned in the opposite order of their requests
    env.ready_percent = 100;
    load_order_phase();
  endtask

  // ==========================================================================
  // branches: one thread a group, ops arriving around every redirect
  // ==========================================================================
  task automatic test_branches();
    int          masks [8];
    int          t;
    int          taken;
    int          predict;
    int          gap;
    logic [3:0]  cond;
    int          rs1;
    int          rs2;
    masks = '{32'h1, 32'h2, 32'h4, 32'h8, 32'hA, 32'hC, 32'h5, 32'hF};

    for (int g = 0; g < GROUPS; g++) begin
      t = g * 5 + 1;
      env.plan_init(t);
      env.add_op(t, env.op_mov(10, 64'h1010_0000_0000_0010));
      env.add_op(t, env.op_mov(11, 64'h0000_0400_0000_0000));
      env.add_op(t, env.op_mov(12, 64'd0));
      env.add_op(t, env.op_mov(1, 64'd5));
      env.add_op(t, env.op_mov(2, 64'd5));
      env.add_op(t, env.op_mov(3, 64'd7));
      env.add_op(t, env.op_mov(4, -64'd3));
    end
    wait_quiescent(DRAIN_LIMIT, "register set-up");

    for (int i = 0; i < 48; i++) begin
      taken = (i / 2) % 2;
      predict = i % 2;
      case (i % 6)
        0: begin cond = BR_EQ;  rs1 = 1; rs2 = taken ? 2 : 3; end
        1: begin cond = BR_NE;  rs1 = 1; rs2 = taken ? 3 : 2; end
        2: begin cond = BR_LT;  rs1 = taken ? 4 : 3; rs2 = 1; end
        3: begin cond = BR_GE;  rs1 = taken ? 1 : 4; rs2 = 3; end
        4: begin cond = BR_LTU; rs1 = taken ? 1 : 4; rs2 = 3; end
        default: begin cond = BR_GEU; rs1 = taken ? 4 : 1; rs2 = 3; end
      endcase
      gap = 1 + (i / 4) % 5;
      for (int g = 0; g < GROUPS; g++) begin
        t = g * 5 + 1;
        env.add_op(t, env.op_branch(cond, rs1, rs2, 1'(predict), 64'h0000_0001_0000_0000 + 64'(i * 64)),
                   10, masks[(i / 4 + g) % 8]);
        env.add_op(t, env.op_store(10, 1'b0, 11, 64'(i * 16)), gap);
        env.add_op(t, env.op_reg(UNIT_ALU, ALU_ADD, 12, 12, 1), 1);
        env.add_op(t, env.op_store(12, 1'b0, 11, 64'(i * 16 + 8)), 1);
        env.add_op(t, env.op_reg(UNIT_ALU, ALU_XOR, 10, 10, 12), 1);
      end
    end
    wait_quiescent(4 * DRAIN_LIMIT, "branch sweep");

    $display("note: wrong-path ops %0d; arrivals by cycle from the redirect (-4..4): %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             env.wrong_path_sent, env.wrong_path_offsets[0], env.wrong_path_offsets[1], env.wrong_path_offsets[2],
             env.wrong_path_offsets[3], env.wrong_path_offsets[4], env.wrong_path_offsets[5],
             env.wrong_path_offsets[6], env.wrong_path_offsets[7], env.wrong_path_offsets[8]);
    $display("note: first right-path arrival by cycle from the redirect (-4..4): %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             env.right_path_offsets[0], env.right_path_offsets[1], env.right_path_offsets[2],
             env.right_path_offsets[3], env.right_path_offsets[4], env.right_path_offsets[5],
             env.right_path_offsets[6], env.right_path_offsets[7], env.right_path_offsets[8]);
    if (env.wrong_path_offsets[4] == 0 || env.wrong_path_offsets[3] == 0 || env.right_path_offsets[5] == 0) begin
      env.fail("branch sweep did not place ops in the redirect cycle, the cycle before and the cycle after");
    end
  endtask

  // ==========================================================================
  // slot_hold: an integer op and a load beside a stream of FP adds
  // ==========================================================================
  // Threads 1 to 3 of the group send independent FP adds, one picked each
  // cycle, while thread 0 sends a single op. The op is at its buffer head,
  // and held by its slot at the latest, in the cycle after it arrives.
  task automatic slot_hold_case(int group, op_fields_t f, string name);
    logic [7:0]  stream_mask;
    int          lone;
    int          start_cycle;
    int unsigned start_count;
    int          key;
    int          arrival;
    int          latest;
    int          transfer;
    int          done;

    // The front-end port is busy every cycle once the stream runs, so the
    // FP add threads fill both buffer entries while disabled. Otherwise the
    // single op's own send leaves a gap in the stream.
    lone = group * GROUP_THREADS;
    stream_mask = 8'b0000_1110 << lone;
    set_enables(8'hFF & ~stream_mask);
    for (int i = 1; i < GROUP_THREADS; i++) begin
      env.mix[lone + i] = MIX_FADD;
    end
    while (env.credits[lone + 1] != 0 || env.credits[lone + 2] != 0 || env.credits[lone + 3] != 0) begin
      @(posedge core_clk);
    end
    set_enables(8'hFF);
    core_cycles(40);
    start_count = env.count_completions[group];
    start_cycle = env.cycle;
    core_cycles(40);
    if (env.count_completions[group] - start_count != env.cycle - start_cycle) begin
      env.fail($sformatf("group %0d: FP add stream completed %0d ops in %0d cycles, not one a cycle",
                         group, env.count_completions[group] - start_count, env.cycle - start_cycle));
    end

    env.add_op(lone, f);
    while (env.plan[lone].size() != 0) begin
      @(posedge core_clk);
    end
    key = env.last_key[lone];
    arrival = env.send_cycle_of[key];
    while (env.outstanding[key].valid && env.cycle < arrival + STREAM_CYCLES) begin
      @(posedge core_clk);
    end
    done = env.complete_cycle_of[key];

    if (f.unit == UNIT_LOAD) begin
      transfer = env.return_cycle_of[key];
      if (done < 0) begin
        env.fail($sformatf("group %0d: %s of thread %0d arrived in cycle %0d and did not complete in %0d cycles of FP adds (data taken in cycle %0d)",
                           group, name, lone, arrival, STREAM_CYCLES, transfer));
      end else if (done < transfer + 2 || done > transfer + 1 + SCHED_DEPTH) begin
        env.fail($sformatf("group %0d: %s of thread %0d completed in cycle %0d, data taken in cycle %0d; expected cycles %0d to %0d",
                           group, name, lone, done, transfer, transfer + 2, transfer + 1 + SCHED_DEPTH));
      end else begin
        $display("note: group %0d: %s data taken in cycle %0d, completed in cycle %0d", group, name, transfer, done);
      end
    end else begin
      latest = arrival + 1 + (SCHED_DEPTH - LAT_ALU + 1);
      if (done < 0) begin
        env.fail($sformatf("group %0d: %s of thread %0d arrived in cycle %0d and was not picked in %0d cycles of FP adds; it must be picked by cycle %0d",
                           group, name, lone, arrival, STREAM_CYCLES, latest));
      end else if (done - LAT_ALU > latest) begin
        env.fail($sformatf("group %0d: %s of thread %0d arrived in cycle %0d and was picked in cycle %0d; it must be picked by cycle %0d",
                           group, name, lone, arrival, done - LAT_ALU, latest));
      end else begin
        $display("note: group %0d: %s arrived in cycle %0d, picked in cycle %0d, bound %0d",
                 group, name, arrival, done - LAT_ALU, latest);
      end
    end

    // the stream lasts well beyond the bound either way
    while (env.cycle < arrival + STREAM_CYCLES) begin
      @(posedge core_clk);
    end
    for (int i = 1; i < GROUP_THREADS; i++) begin
      env.mix[lone + i] = MIX_NONE;
    end
    wait_quiescent(DRAIN_LIMIT, name);
  endtask

  task automatic test_slot_hold();
    for (int t = 0; t < THREADS; t++) begin
      env.plan_init(t);
    end
    wait_quiescent(DRAIN_LIMIT, "register set-up");
    env.fixed_delay = 12;
    for (int g = 0; g < GROUPS; g++) begin
      slot_hold_case(g, env.op_reg(UNIT_ALU, ALU_ADD, 20, 1, 2), "integer op");
      slot_hold_case(g, env.op_load(21, 1'b0, 3, 64'(g * 8)), "load");
      slot_hold_case(g, env.op_load(21, 1'b1, 4, 64'(g * 8 + 16)), "FP load");
    end
    env.fixed_delay = -1;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    irq_enable = '0;
    env = new(seed);
    env.verbose = $test$plusargs("verbose");
    if (test_name == "reset_core") begin
      env.front_end_reset_edge = FRONT_END_EDGE;
    end
    void'($value$plusargs("max_failures=%d", env.max_failures));
    start_traffic();
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "reset_core":   test_reset_core();
      "reset_ahb":    test_reset_ahb();
      "enables":      test_enables();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "mau":          test_mau();
      "hazards":      test_hazards();
      "branches":     test_branches();
      "slot_hold":    test_slot_hold();
      default: env.fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

  // watchdog, four times the longest run
  initial begin
    real watch_period;
    watch_period = 1.176;
    void'($value$plusargs("period_ns=%f", watch_period));
    #(watch_period * 50000.0);
    $display("BENCH FAIL watchdog: run did not end in 50000 core cycles");
    $finish;
  end

endmodule
