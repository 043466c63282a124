// ============================================================================
// exu_tb_pkg.sv: front end, LSU responder and scoreboard
// ============================================================================

package exu_tb_pkg;

  import exu_pkg::*;
  import exu_model_pkg::*;

  // --------------------------------------------------------------------------
  // Port values of one group, sampled and driven each core cycle
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]       credit;
    logic             redirect_valid;
    logic [1:0]       redirect_thread;
    logic [XLEN-1:0]  redirect_pc;
    logic             complete_valid;
    logic [1:0]       complete_thread;
    logic [TAG_W-1:0] complete_tag;
    logic             complete_status;
    logic             req_valid;
    logic             req_kind;
    logic [LSU_TAG_W-1:0] req_tag;
    logic [XLEN-1:0]  req_addr;
    logic [XLEN-1:0]  req_data;
    logic             load_ready;
  } group_out_t;

  typedef struct packed {
    logic             fe_valid;
    logic [1:0]       fe_thread;
    logic [OP_W-1:0]  fe_op;
    logic             req_ready;
    logic             load_valid;
    logic [LSU_TAG_W-1:0] load_tag;
    logic [XLEN-1:0]  load_data;
  } group_in_t;

  // --------------------------------------------------------------------------
  // Stimulus kinds
  // --------------------------------------------------------------------------
  typedef enum int {
    MIX_NONE,
    MIX_RANDOM,
    MIX_NO_BRANCH,
    MIX_MEMORY,
    MIX_INT,
    MIX_FADD,
    MIX_FMUL,
    MIX_ARITH,
    MIX_CLAIM
  } mix_t;

  // An op planned for a thread; gap is the least number of cycles after the
  // thread's previous send, send_cycle the earliest cycle of its send (-1 for
  // any), and wrong_path_mask paces the wrong-path ops that follow a
  // mispredicted branch (bit j: may send j + 1 cycles after it).
  typedef struct {
    op_fields_t fields;
    int         gap;
    int         send_cycle;
    int         wrong_path_mask;
  } planned_op_t;

  typedef struct {
    bit          valid;
    logic [3:0]  unit;
    bit          status;
    int          error;
    bit          is_load;
    bit          returned;
    bit          fadd;
    bit          fmul;
    bit          int_op;
    bit          mispredict;
  } op_record_t;

  typedef struct {
    bit          kind;
    logic [63:0] addr;
    logic [63:0] data;
    bit          data_known;
    logic [7:0]  tag;
    int          key;
  } lsu_expect_t;

  typedef struct {
    logic [63:0] pc;
    int          send_cycle;
  } redirect_expect_t;

  typedef struct {
    logic [7:0]  tag;
    logic [63:0] data;
    int          due;
    int          key;
    bit          bogus;
  } pending_load_t;

  localparam int KEYS            = THREADS * 64;
  localparam int REAL_TAGS       = 56;
  localparam int ERROR_WINDOW    = 40;
  localparam int ENABLE_GRACE    = 6;
  localparam int RESET_SETTLE    = 4;
  localparam int STALL_LIMIT     = 3000;

  // Edges after the release of core_rst_n, counted from the first edge that
  // samples it high as edge 0: the two credit grants follow edges 16 and 17,
  // lsu<g>_load_ready rises after edge 2, and the front end must have left
  // reset by edge 16.
  localparam int GRANT_EDGE      = 16;
  localparam int LOAD_READY_EDGE = 2;
  localparam int FRONT_END_EDGE  = 16;

  // --------------------------------------------------------------------------
  // Pseudo-random numbers, the same in every simulator
  // --------------------------------------------------------------------------
  class tb_random;

    logic [63:0] state;

    function new(longint unsigned seed);
      state = mix64(64'(seed)) | 64'd1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next64();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Bench environment
  // --------------------------------------------------------------------------
  class exu_tb_env;

    exu_model   model;
    tb_random   rng;

    // cycle just sampled, and the values applied during it
    int         cycle;
    group_in_t  drv [GROUPS];
    logic       rst_pin;
    int         failures;
    bit         verbose;
    int         max_failures;
    int         progress_cycle;

    // core reset episode
    int         reset_left;
    int         reset_assert_cycle;
    int         reset_release_cycle;
    bit         reset_flushed;
    int         grant_count [GROUPS];
    int         grant_first [GROUPS];
    bit         grant_fault [GROUPS];
    int         first_send_after_reset;
    int         first_grant_after_reset;
    bit         armed;

    // Front end held in reset through this edge of the release, so that it
    // ignores fe<g>_credit in every cycle that ends at or before it; -1 when
    // it leaves reset with the cluster.
    int         front_end_reset_edge;
    int         counted_credits [THREADS];
    int         lost_credits [THREADS];
    int         lost_first;
    int         lost_last;
    bit         credits_lost;

    // front end, per thread
    int         credits [THREADS];
    mix_t       mix [THREADS];
    planned_op_t plan [THREADS][$];
    int         last_send [THREADS];
    int         next_tag [THREADS];
    int         wrong_tag [THREADS];
    bit         tag_busy [THREADS][64];
    bit         squash [THREADS];
    int         squash_branch_cycle [THREADS];
    int         squash_mask [THREADS];
    int         rotate [THREADS];
    int         round_robin [GROUPS];
    bit         inject_overflow [THREADS];
    bit         stop_random;
    bit         allow_illegal;
    int         mau_thread;
    int         mau_max_words;
    int         mau_percent;

    // thread enables as the register block holds them
    logic [7:0] enable_mask;
    int         enable_change_cycle;
    int         last_redirect_cycle [THREADS];

    // scoreboard
    op_record_t       outstanding [KEYS];
    int               outstanding_count;
    lsu_expect_t      lsu_expect [THREADS][$];
    redirect_expect_t redirect_expect [THREADS][$];
    int               send_cycle_of [KEYS];
    int               request_cycle_of [KEYS];
    int               return_cycle_of [KEYS];
    int               complete_cycle_of [KEYS];
    int               last_key [THREADS];

    // LSU responder, per port
    pending_load_t    pending [GROUPS][$];
    int               ready_percent;
    int               stall_percent;
    int               stall_min;
    int               stall_max;
    int               stall_left [GROUPS];
    int               delay_min;
    int               delay_max;
    int               fixed_delay;
    int               return_percent;
    int               hold_percent;
    int               hold_left [GROUPS];
    bit               load_ready_fell [GROUPS];
    bit               req_ready_low_seen [GROUPS];
    bit               return_hold [GROUPS];
    bit               return_newest_first;
    int               return_spacing;

    // cycle in which the next load of each port returns, -1 for a delay
    int               return_at [GROUPS];

    // real loads of each port in the order of their transfers, checked
    // against the order of their completions when check_return_order is set
    bit               check_return_order;
    int               returned_keys [GROUPS][$];

    // error status
    logic [ERR_SOURCES-1:0] err_expected;
    logic [ERR_SOURCES-1:0] err_maybe;
    int               err_last_event [ERR_SOURCES];
    int               err_pending [ERR_SOURCES];

    // event counters, as the cluster counts them since its reset
    int unsigned      count_completions [GROUPS];
    int unsigned      count_redirects [GROUPS];
    int unsigned      count_lsu [GROUPS];
    int unsigned      fadd_sent;
    int unsigned      fmul_sent;
    int unsigned      fadd_done;
    int unsigned      fmul_done;

    // figures and coverage
    int unsigned      int_done;
    int unsigned      thread_done [THREADS];
    int unsigned      fe_sends [GROUPS];
    int unsigned      counts_at_flush [8];
    logic             prev_hresetn;
    bit               hold_for_release;
    bit               release_pending;
    int               ahb_release_cycle;
    int               release_send_cycle;
    int               last_redirect_latency;
    int               wrong_path_sent;
    int               wrong_path_offsets [9];
    int               right_path_offsets [9];
    int               wrong_path_pending [THREADS][$];
    int               right_path_watch [THREADS];

    function new(int seed);
      model = new();
      rng = new(longint'(seed) + 64'd1);
      cycle = 0;
      failures = 0;
      verbose = 1'b0;
      max_failures = 8;
      progress_cycle = 0;
      rst_pin = 1'b0;
      reset_left = 12;
      reset_assert_cycle = 1;
      reset_release_cycle = 1 << 30;
      reset_flushed = 1'b0;
      armed = 1'b0;
      first_send_after_reset = -1;
      first_grant_after_reset = -1;
      front_end_reset_edge = -1;
      lost_first = -1;
      lost_last = -1;
      credits_lost = 1'b0;
      return_newest_first = 1'b0;
      return_spacing = 0;
      check_return_order = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        drv[g] = '0;
        grant_count[g] = 0;
        grant_first[g] = 0;
        grant_fault[g] = 1'b0;
        return_hold[g] = 1'b0;
        return_at[g] = -1;
        round_robin[g] = 0;
        stall_left[g] = 0;
        hold_left[g] = 0;
        load_ready_fell[g] = 1'b0;
        req_ready_low_seen[g] = 1'b0;
        count_completions[g] = 0;
        count_redirects[g] = 0;
        count_lsu[g] = 0;
      end
      for (int t = 0; t < THREADS; t++) begin
        credits[t] = 0;
        mix[t] = MIX_NONE;
        last_send[t] = -100;
        next_tag[t] = 0;
        wrong_tag[t] = REAL_TAGS;
        squash[t] = 1'b0;
        squash_branch_cycle[t] = 0;
        squash_mask[t] = 0;
        rotate[t] = 0;
        inject_overflow[t] = 1'b0;
        last_redirect_cycle[t] = -100;
        last_key[t] = -1;
        counted_credits[t] = 0;
        lost_credits[t] = 0;
        right_path_watch[t] = -1;
        for (int k = 0; k < 64; k++) begin
          tag_busy[t][k] = 1'b0;
        end
      end
      for (int k = 0; k < KEYS; k++) begin
        outstanding[k].valid = 1'b0;
        send_cycle_of[k] = -1;
        request_cycle_of[k] = -1;
        return_cycle_of[k] = -1;
        complete_cycle_of[k] = -1;
      end
      for (int i = 0; i < 9; i++) begin
        wrong_path_offsets[i] = 0;
        right_path_offsets[i] = 0;
      end
      outstanding_count = 0;
      stop_random = 1'b0;
      allow_illegal = 1'b0;
      mau_thread = -1;
      mau_max_words = 8;
      mau_percent = 2;
      enable_mask = 8'hFF;
      enable_change_cycle = 0;
      ready_percent = 100;
      stall_percent = 0;
      stall_min = 10;
      stall_max = 40;
      delay_min = 1;
      delay_max = 6;
      fixed_delay = -1;
      return_percent = 100;
      hold_percent = 0;
      err_expected = '0;
      err_maybe = '0;
      for (int s = 0; s < ERR_SOURCES; s++) begin
        err_last_event[s] = -1000;
        err_pending[s] = 0;
      end
      fadd_sent = 0;
      fmul_sent = 0;
      fadd_done = 0;
      fmul_done = 0;
      int_done = 0;
      for (int t = 0; t < THREADS; t++) begin
        thread_done[t] = 0;
      end
      fe_sends[0] = 0;
      fe_sends[1] = 0;
      prev_hresetn = 1'b0;
      hold_for_release = 1'b0;
      release_pending = 1'b0;
      ahb_release_cycle = -1;
      release_send_cycle = -1;
      last_redirect_latency = -1;
      wrong_path_sent = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    function void fail(string reason);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
      if (failures >= max_failures) begin
        $display("BENCH FAIL too many mismatches, stopping");
        $finish;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Test controls
    // ------------------------------------------------------------------------
    function void request_core_reset(int cycles);
      reset_left = cycles;
    endfunction

    // ends a reset requested with a long count after its next cycle
    function void release_core_reset();
      if (reset_left > 1) begin
        reset_left = 1;
      end
    endfunction

    function void set_mix_all(mix_t value);
      for (int t = 0; t < THREADS; t++) begin
        mix[t] = value;
      end
    endfunction

    function void set_enable_mask(logic [7:0] mask);
      enable_mask = mask;
      enable_change_cycle = cycle;
    endfunction

    function void add_op(int thread, op_fields_t fields, int gap = 0, int wrong_path_mask = 0);
      planned_op_t entry;
      entry.fields = fields;
      entry.gap = gap;
      entry.send_cycle = -1;
      entry.wrong_path_mask = wrong_path_mask;
      plan[thread].push_back(entry);
    endfunction

    // an op sent in cycle when at the earliest
    function void add_op_at(int thread, op_fields_t fields, int when);
      planned_op_t entry;
      entry.fields = fields;
      entry.gap = 0;
      entry.send_cycle = when;
      entry.wrong_path_mask = 0;
      plan[thread].push_back(entry);
    endfunction

    function int thread_outstanding(int thread);
      int total;
      total = 0;
      for (int k = 0; k < 64; k++) begin
        total += int'(outstanding[thread * 64 + k].valid);
      end
      return total + plan[thread].size() + lsu_expect[thread].size();
    endfunction

    function bit plans_empty();
      for (int t = 0; t < THREADS; t++) begin
        if (plan[t].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // nothing in flight and every enabled thread holds both credits
    function bit quiescent();
      if (outstanding_count != 0) begin
        return 1'b0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (pending[g].size() != 0 || drv[g].load_valid) begin
          return 1'b0;
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        if (lsu_expect[t].size() != 0 || redirect_expect[t].size() != 0 || squash[t]) begin
          return 1'b0;
        end
        if (enable_mask[t] && credits[t] != 2) begin
          return 1'b0;
        end
      end
      return rst_pin && reset_flushed && grant_count[0] >= 2 && grant_count[1] >= 2;
    endfunction

    function void describe_state();
      $display("state: outstanding %0d", outstanding_count);
      for (int t = 0; t < THREADS; t++) begin
        $display("  thread %0d credits %0d plan %0d lsu %0d redirect %0d squash %0d",
                 t, credits[t], plan[t].size(), lsu_expect[t].size(),
                 redirect_expect[t].size(), squash[t]);
      end
      for (int k = 0; k < KEYS; k++) begin
        if (outstanding[k].valid) begin
          $display("  waiting: thread %0d tag %0d unit %0d sent %0d request %0d return %0d",
                   k / 64, k % 64, outstanding[k].unit, send_cycle_of[k],
                   request_cycle_of[k], return_cycle_of[k]);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        $display("  port %0d pending loads %0d", g, pending[g].size());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Error bookkeeping
    // ------------------------------------------------------------------------
    function void raise_error(int source);
      err_expected[source] = 1'b1;
      err_last_event[source] = cycle;
    endfunction

    // bits that may or may not be set when the status is read now
    function logic [ERR_SOURCES-1:0] error_uncertain();
      logic [ERR_SOURCES-1:0] bits;
      bits = err_maybe;
      for (int s = 0; s < ERR_SOURCES; s++) begin
        if (err_pending[s] > 0 || cycle - err_last_event[s] < ERROR_WINDOW) begin
          bits[s] = 1'b1;
        end
      end
      return bits;
    endfunction

    function void check_error_status(logic [31:0] value);
      logic [ERR_SOURCES-1:0] open_bits;
      open_bits = error_uncertain();
      if (value[31:ERR_SOURCES] !== '0 ||
          (value[ERR_SOURCES-1:0] & ~open_bits) !== (err_expected & ~open_bits)) begin
        fail($sformatf("ERR_STATUS read %h, expected %h (bits %h open)",
                       value, err_expected, open_bits));
      end
    endfunction

    // after a write-one-to-clear of mask
    function void errors_cleared(logic [ERR_SOURCES-1:0] mask);
      logic [ERR_SOURCES-1:0] open_bits;
      open_bits = error_uncertain();
      err_expected = err_expected & ~mask;
      err_maybe = (err_maybe & ~mask) | (open_bits & mask & ~err_maybe);
      for (int s = 0; s < ERR_SOURCES; s++) begin
        if (mask[s] && err_pending[s] == 0 && cycle - err_last_event[s] >= ERROR_WINDOW) begin
          err_maybe[s] = 1'b0;
        end
      end
    endfunction

    // hresetn alone: status returns to zero; events near the reset are open
    function void register_block_reset(int assert_cycle);
      for (int s = 0; s < ERR_SOURCES; s++) begin
        err_expected[s] = 1'b0;
        err_maybe[s] = err_pending[s] > 0 || err_last_event[s] >= assert_cycle - ERROR_WINDOW;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random values and registers
    // ------------------------------------------------------------------------
    function logic [63:0] random_value();
      case (rng.below(5))
        0:       return 64'(rng.below(64));
        1:       return -64'(rng.below(64));
        2:       return 64'(rng.below(1 << 20)) << rng.below(44);
        default: return rng.next64();
      endcase
    endfunction

    function int count_int_defined(int thread);
      int total;
      total = 0;
      for (int r = 0; r < 32; r++) begin
        total += int'(model.int_defined[thread][r]);
      end
      return total;
    endfunction

    function int count_fp_defined(int thread);
      int total;
      total = 0;
      for (int r = 0; r < 32; r++) begin
        total += int'(model.fp_defined[thread][r]);
      end
      return total;
    endfunction

    function logic [4:0] pick_int(int thread);
      int start;
      start = rng.below(32);
      for (int i = 0; i < 32; i++) begin
        if (model.int_defined[thread][(start + i) % 32]) begin
          return 5'((start + i) % 32);
        end
      end
      return 5'd0;
    endfunction

    function logic [4:0] pick_fp(int thread);
      int start;
      start = rng.below(32);
      for (int i = 0; i < 32; i++) begin
        if (model.fp_defined[thread][(start + i) % 32]) begin
          return 5'((start + i) % 32);
        end
      end
      return 5'd0;
    endfunction

    // scratchpad words that only this thread touches outside the MAU
    function void spad_word(int thread, int choice, output int bank, output int word);
      if (choice == 2) begin
        bank = 0;
        word = 49 + thread;
      end else begin
        bank = 1;
        word = 16 + 2 * thread + choice;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Op builders
    // ------------------------------------------------------------------------
    function op_fields_t op_mov(int rd, logic [63:0] value);
      op_fields_t f;
      f = blank_op();
      f.unit = UNIT_ALU;
      f.func = ALU_MOV;
      f.rd = 5'(rd);
      f.imm_sel = 1'b1;
      f.imm = value;
      return f;
    endfunction

    function op_fields_t op_reg(logic [3:0] unit, logic [3:0] func, int rd, int rs1, int rs2);
      op_fields_t f;
      f = blank_op();
      f.unit = unit;
      f.func = func;
      f.rd = 5'(rd);
      f.rs1 = 5'(rs1);
      f.rs2 = 5'(rs2);
      return f;
    endfunction

    function op_fields_t op_load(int rd, bit fp, int base, logic [63:0] offset);
      op_fields_t f;
      f = blank_op();
      f.unit = UNIT_LOAD;
      f.rd = 5'(rd);
      f.rs1 = 5'(base);
      f.fp_data = fp;
      f.imm = offset;
      return f;
    endfunction

    function op_fields_t op_store(int data, bit fp, int base, logic [63:0] offset);
      op_fields_t f;
      f = blank_op();
      f.unit = UNIT_STORE;
      f.rs1 = 5'(base);
      f.rs2 = 5'(data);
      f.fp_data = fp;
      f.imm = offset;
      return f;
    endfunction

    function op_fields_t op_branch(logic [3:0] cond, int rs1, int rs2, bit predict, logic [63:0] pc);
      op_fields_t f;
      f = blank_op();
      f.unit = UNIT_BRANCH;
      f.func = cond;
      f.rs1 = 5'(rs1);
      f.rs2 = 5'(rs2);
      f.predict = predict;
      f.imm = pc;
      return f;
    endfunction

    function op_fields_t op_spad(bit write, int bank, int word, int index);
      op_fields_t f;
      f = blank_op();
      f.unit = UNIT_SPAD;
      f.func = write ? SPAD_WRITE : SPAD_READ;
      f.rd = 5'(index);
      f.rs2 = 5'(index);
      f.imm = {57'd0, 1'(bank), 6'(word)};
      return f;
    endfunction

    function op_fields_t op_mau(int words);
      op_fields_t f;
      f = blank_op();
      f.unit = UNIT_MAU;
      f.func = MAU_MONT;
      f.imm = 64'(words);
      return f;
    endfunction

    // offset from a base register to an address of the special FP region
    function logic [63:0] special_offset(int thread, int base, int index);
      logic [63:0] target;
      target = rng.next64();
      target[31:24] = SPECIAL_REGION;
      target[7:3] = 5'(index);
      return target - model.int_reg[thread][base];
    endfunction

    // ------------------------------------------------------------------------
    // Directed sequences
    // ------------------------------------------------------------------------
    // integer registers 1 to 7 and FP registers 1 to 7 of every thread
    function void plan_init(int thread);
      for (int r = 1; r < 8; r++) begin
        add_op(thread, op_mov(r, random_value()));
      end
      for (int r = 1; r < 8; r++) begin
        add_op(thread, op_load(r, 1'b1, 1 + rng.below(7), 64'(rng.below(1 << 16))));
      end
    endfunction

    // operands into the scratchpad, a Montgomery product, and the product
    // read back and stored
    function void plan_mau(int thread, int words);
      plan_mau_operands(thread, words);
      add_op(thread, op_mau(words));
      plan_mau_readback(thread, words);
    endfunction

    function void plan_mau_operands(int thread, int words);
      logic [BIG_W-1:0] a;
      logic [BIG_W-1:0] b;
      logic [BIG_W-1:0] n;
      logic [63:0]      top;
      logic [63:0]      word;
      int               temp;
      a = '0;
      b = '0;
      n = '0;
      for (int i = 0; i < words; i++) begin
        n[64*i +: 64] = rng.next64();
        a[64*i +: 64] = rng.next64();
        b[64*i +: 64] = rng.next64();
      end
      n[0] = 1'b1;
      n[64*words-1] = 1'b1;
      top = n[64*(words-1) +: 64];
      word = a[64*(words-1) +: 64];
      word = word % top;
      a[64*(words-1) +: 64] = word;
      word = b[64*(words-1) +: 64];
      word = word % top;
      b[64*(words-1) +: 64] = word;
      if (rng.chance(20)) begin
        a = n - 1;
      end
      if (verbose) begin
        $display("MAU thread %0d words %0d", thread, words);
        for (int i = 0; i < words; i++) begin
          $display("MAU word %0d a %h b %h n %h", i, a[64*i +: 64], b[64*i +: 64], n[64*i +: 64]);
        end
        $display("MAU n0 %h", montgomery_n0(n[63:0]));
      end
      temp = 24;
      for (int i = 0; i < words; i++) begin
        add_op(thread, op_mov(temp, a[64*i +: 64]));
        add_op(thread, op_spad(1'b1, 0, i, temp));
        temp = (temp == 31) ? 24 : temp + 1;
        add_op(thread, op_mov(temp, b[64*i +: 64]));
        add_op(thread, op_spad(1'b1, 0, 16 + i, temp));
        temp = (temp == 31) ? 24 : temp + 1;
        add_op(thread, op_mov(temp, n[64*i +: 64]));
        add_op(thread, op_spad(1'b1, 0, 32 + i, temp));
        temp = (temp == 31) ? 24 : temp + 1;
      end
      add_op(thread, op_mov(temp, montgomery_n0(n[63:0])));
      add_op(thread, op_spad(1'b1, 0, 48, temp));
    endfunction

    function void plan_mau_readback(int thread, int words);
      int temp;
      int base;
      base = 23;
      add_op(thread, op_mov(base, rng.next64()));
      for (int i = 0; i < words; i++) begin
        temp = 24 + (i % 8);
        add_op(thread, op_spad(1'b0, 1, i, temp));
        add_op(thread, op_store(temp, 1'b0, base, 64'(8 * i)));
      end
    endfunction

    // FP registers 16 to 31 loaded with one set of special values (0:
    // zeros, infinities, NaNs and range limits; 1: mantissas next to a power
    // of two), then pairs of them added, subtracted and multiplied and every
    // result stored
    function void plan_fp_corners(int thread, int first, int count, int value_set = 0);
      int          base;
      int          x;
      int          y;
      int          rd;
      op_fields_t  f;
      base = 1;
      for (int i = 0; i < 16; i++) begin
        add_op(thread, op_load(16 + i, 1'b1, base, special_offset(thread, base, 16 * value_set + i)));
      end
      for (int k = first; k < first + count; k++) begin
        x = k / 16;
        y = k % 16;
        rd = 8 + k % 8;
        f = op_reg(k % 3 == 2 ? UNIT_FMUL : UNIT_FADD, k % 3 == 1 ? FADD_SUB : 4'd0, rd, 16 + x, 16 + y);
        add_op(thread, f);
        add_op(thread, op_store(rd, 1'b1, base, 64'(8 * k)));
      end
    endfunction

    // every defined register of a thread stored, so that its value is seen
    function void plan_dump(int thread);
      int          base;
      logic [63:0] offset;
      if (count_int_defined(thread) == 0) begin
        return;
      end
      base = int'(pick_int(thread));
      offset = 64'h0000_0DD0_0000_0000 + 64'(thread) * 64'h1000;
      for (int r = 0; r < 32; r++) begin
        if (model.int_defined[thread][r]) begin
          add_op(thread, op_store(r, 1'b0, base, offset + 64'(8 * r)));
        end
        if (model.fp_defined[thread][r]) begin
          add_op(thread, op_store(r, 1'b1, base, offset + 64'(8 * r + 256)));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random ops
    // ------------------------------------------------------------------------
    function op_fields_t random_illegal();
      return illegal_op(rng.below(12));
    endfunction

    // kinds 0 to 10: unit or function code out of range; 11: MAU length
    function op_fields_t illegal_op(int kind);
      op_fields_t f;
      f = blank_op();
      f.rd = 5'(rng.below(32));
      f.rs1 = 5'(rng.below(32));
      f.rs2 = 5'(rng.below(32));
      f.imm = rng.next64();
      case (kind)
        0:  begin f.unit = 4'(10 + rng.below(6)); f.func = 4'(rng.below(16)); end
        1:  begin f.unit = UNIT_ALU;    f.func = 4'(8 + rng.below(8)); end
        2:  begin f.unit = UNIT_SHIFT;  f.func = 4'(3 + rng.below(13)); end
        3:  begin f.unit = UNIT_BRANCH; f.func = 4'(6 + rng.below(10)); end
        4:  begin f.unit = UNIT_LOAD;   f.func = 4'(1 + rng.below(15)); end
        5:  begin f.unit = UNIT_STORE;  f.func = 4'(1 + rng.below(15)); end
        6:  begin f.unit = UNIT_IMUL;   f.func = 4'(2 + rng.below(14)); end
        7:  begin f.unit = UNIT_FADD;   f.func = 4'(2 + rng.below(14)); end
        8:  begin f.unit = UNIT_FMUL;   f.func = 4'(1 + rng.below(15)); end
        9:  begin f.unit = UNIT_MAU;    f.func = 4'(1 + rng.below(15)); end
        10: begin f.unit = UNIT_SPAD;   f.func = 4'(2 + rng.below(14)); end
        default: begin
          f.unit = UNIT_MAU;
          f.func = MAU_MONT;
          f.imm[4:0] = rng.chance(30) ? 5'd0 : 5'(17 + rng.below(15));
        end
      endcase
      return f;
    endfunction

    // a legal op with arbitrary fields, for the wrong path after a redirect
    function op_fields_t random_wrong_path();
      op_fields_t f;
      f = blank_op();
      f.rd = 5'(rng.below(32));
      f.rs1 = 5'(rng.below(32));
      f.rs2 = 5'(rng.below(32));
      f.imm_sel = rng.chance(50);
      f.predict = rng.chance(50);
      f.fp_data = rng.chance(30);
      f.imm = rng.next64();
      case (rng.below(10))
        0:  begin f.unit = UNIT_ALU;    f.func = 4'(rng.below(8)); end
        1:  begin f.unit = UNIT_SHIFT;  f.func = 4'(rng.below(3)); end
        2:  begin f.unit = UNIT_BRANCH; f.func = 4'(rng.below(6)); end
        3:  begin f.unit = UNIT_LOAD;   f.func = 4'd0; end
        4:  begin f.unit = UNIT_STORE;  f.func = 4'd0; end
        5:  begin f.unit = UNIT_IMUL;   f.func = 4'(rng.below(2)); end
        6:  begin f.unit = UNIT_FADD;   f.func = 4'(rng.below(2)); end
        7:  begin f.unit = UNIT_FMUL;   f.func = FMUL_MUL; end
        8:  begin f.unit = UNIT_STORE;  f.func = 4'd0; end
        default: begin f.unit = UNIT_ALU; f.func = ALU_MOV; end
      endcase
      return f;
    endfunction

    // position in the table of random_op, by stimulus kind
    function int choose_weight(mix_t kind);
      int w;
      w = rng.below(100);
      case (kind)
        MIX_MEMORY: begin
          if (w < 40) return 50;
          if (w < 80) return 60;
          return 10;
        end
        MIX_ARITH: begin
          if (w < 25) return 74;
          if (w < 45) return 88;
          if (w < 65) return 80;
          if (w < 75) return 92;
          if (w < 85) return 10;
          if (w < 92) return 50;
          return 60;
        end
        MIX_CLAIM: begin
          if (w < 35) return 50;
          if (w < 50) return 74;
          if (w < 65) return 88;
          if (w < 80) return 80;
          if (w < 90) return 10;
          return 60;
        end
        MIX_NO_BRANCH: begin
          if (w >= 36 && w < 44) return 96;
          return w;
        end
        default: return w;
      endcase
    endfunction

    function op_fields_t random_op(int thread);
      op_fields_t f;
      int         weight;
      int         bank;
      int         word;
      int         choice;
      mix_t       kind;
      f = blank_op();
      kind = mix[thread];

      // registers 8 to 31 written in turn from 1 to 7, never waiting
      if (kind == MIX_INT || kind == MIX_FADD || kind == MIX_FMUL) begin
        rotate[thread] = (rotate[thread] >= 23) ? 0 : rotate[thread] + 1;
        f.rd = 5'(8 + rotate[thread]);
        f.rs1 = 5'(1 + rng.below(7));
        f.rs2 = 5'(1 + rng.below(7));
        if (kind == MIX_FADD) begin
          f.unit = UNIT_FADD;
          f.func = 4'(rng.below(2));
        end else if (kind == MIX_FMUL) begin
          f.unit = UNIT_FMUL;
          f.func = FMUL_MUL;
        end else if (rng.chance(75)) begin
          f.unit = UNIT_ALU;
          f.func = 4'(rng.below(8));
          f.imm_sel = rng.chance(30);
          f.imm = random_value();
        end else begin
          f.unit = UNIT_SHIFT;
          f.func = 4'(rng.below(3));
          f.imm_sel = rng.chance(50);
          f.imm = 64'(rng.below(64));
        end
        return f;
      end

      // seed registers before they are read
      if (count_int_defined(thread) < 6) begin
        choice = rng.below(32);
        while (model.int_defined[thread][choice]) begin
          choice = (choice + 1) % 32;
        end
        return op_mov(choice, random_value());
      end
      if (count_fp_defined(thread) < 4 && kind != MIX_MEMORY) begin
        choice = int'(pick_int(thread));
        return op_load(rng.below(32), 1'b1, choice, 64'(rng.below(1 << 16)));
      end

      if (allow_illegal && rng.chance(1)) begin
        return random_illegal();
      end
      if (thread == mau_thread && rng.below(1000) < 10 * mau_percent) begin
        plan_mau(thread, 1 + rng.below(mau_max_words));
        return op_mov(pick_int(thread), random_value());
      end

      weight = choose_weight(kind);

      if (weight < 28) begin
        f.unit = UNIT_ALU;
        f.func = 4'(rng.below(8));
        f.rd = 5'(rng.below(32));
        f.rs1 = pick_int(thread);
        f.rs2 = pick_int(thread);
        f.imm_sel = rng.chance(40);
        f.imm = random_value();
      end else if (weight < 36) begin
        f.unit = UNIT_SHIFT;
        f.func = 4'(rng.below(3));
        f.rd = 5'(rng.below(32));
        f.rs1 = pick_int(thread);
        f.rs2 = pick_int(thread);
        f.imm_sel = rng.chance(60);
        f.imm = rng.chance(80) ? 64'(rng.below(64)) : rng.next64();
      end else if (weight < 44) begin
        f.unit = UNIT_BRANCH;
        f.func = 4'(rng.below(6));
        f.rs1 = pick_int(thread);
        f.rs2 = rng.chance(30) ? f.rs1 : pick_int(thread);
        f.predict = rng.chance(50);
        f.imm = rng.next64();
      end else if (weight < 58) begin
        f.unit = UNIT_LOAD;
        f.fp_data = rng.chance(35);
        f.rd = 5'(rng.below(32));
        f.rs1 = pick_int(thread);
        if (f.fp_data && rng.chance(20)) begin
          f.imm = special_offset(thread, int'(f.rs1), rng.below(16));
        end else begin
          f.imm = rng.chance(50) ? 64'($signed(16'(rng.below(1 << 16)))) : rng.next64();
        end
      end else if (weight < 72) begin
        f.unit = UNIT_STORE;
        f.fp_data = rng.chance(35) && count_fp_defined(thread) > 0;
        f.rs1 = pick_int(thread);
        f.rs2 = f.fp_data ? pick_fp(thread) : pick_int(thread);
        f.imm = 64'($signed(16'(rng.below(1 << 16))));
      end else if (weight < 78) begin
        f.unit = UNIT_IMUL;
        f.func = 4'(rng.below(2));
        f.rd = 5'(rng.below(32));
        f.rs1 = pick_int(thread);
        f.rs2 = pick_int(thread);
      end else if (weight < 85) begin
        f.unit = UNIT_FADD;
        f.func = 4'(rng.below(2));
        f.rd = 5'(rng.below(32));
        f.rs1 = pick_fp(thread);
        f.rs2 = pick_fp(thread);
      end else if (weight < 91) begin
        f.unit = UNIT_FMUL;
        f.func = FMUL_MUL;
        f.rd = 5'(rng.below(32));
        f.rs1 = pick_fp(thread);
        f.rs2 = pick_fp(thread);
      end else if (weight < 96) begin
        choice = rng.below(3);
        spad_word(thread, choice, bank, word);
        if (model.spad_defined[bank][word] && rng.chance(50)) begin
          f = op_spad(1'b0, bank, word, rng.below(32));
        end else begin
          f = op_spad(1'b1, bank, word, int'(pick_int(thread)));
        end
      end else begin
        f.unit = UNIT_ALU;
        f.func = ALU_ADD;
        f.rd = 5'(rng.below(32));
        f.rs1 = pick_int(thread);
        f.rs2 = pick_int(thread);
      end
      return f;
    endfunction

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------
    function bit tag_available(int thread);
      for (int i = 0; i < REAL_TAGS; i++) begin
        if (!tag_busy[thread][(next_tag[thread] + i) % REAL_TAGS]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int take_tag(int thread);
      int tag;
      for (int i = 0; i < REAL_TAGS; i++) begin
        tag = (next_tag[thread] + i) % REAL_TAGS;
        if (!tag_busy[thread][tag]) begin
          next_tag[thread] = (tag + 1) % REAL_TAGS;
          tag_busy[thread][tag] = 1'b1;
          return tag;
        end
      end
      return 0;
    endfunction

    // whether thread may send in cycle when
    function bit can_send(int thread, int when);
      int offset;

      // group 0 keeps a last credit for the cycle after hresetn
      if (hold_for_release && thread < GROUP_THREADS && credits[thread] == 1) begin
        return 1'b0;
      end
      if (inject_overflow[thread] && credits[thread] == 0) begin
        return 1'b1;
      end
      if (credits[thread] <= 0) begin
        return 1'b0;
      end
      if (squash[thread]) begin
        if (stop_random && plan[thread].size() == 0) begin
          return 1'b0;
        end
        if (squash_mask[thread] == 0) begin
          return 1'b1;
        end
        offset = when - squash_branch_cycle[thread];
        return offset >= 1 && offset <= 31 && squash_mask[thread][offset-1];
      end
      if (!tag_available(thread)) begin
        return 1'b0;
      end
      if (plan[thread].size() != 0) begin
        return when - last_send[thread] >= plan[thread][0].gap && when >= plan[thread][0].send_cycle;
      end
      return mix[thread] != MIX_NONE && !stop_random;
    endfunction

    function void send_op(int group, int thread, int when);
      op_fields_t  f;
      outcome_t    out;
      int          key;
      int          tag;
      int          mask;
      logic [OP_W-1:0] op;

      drv[group].fe_valid = 1'b1;
      drv[group].fe_thread = 2'(thread % GROUP_THREADS);
      fe_sends[group]++;
      last_send[thread] = when;
      progress_cycle = cycle;
      if (first_send_after_reset < 0) begin
        first_send_after_reset = when;
      end

      // op dropped for want of a credit
      if (inject_overflow[thread] && credits[thread] == 0) begin
        inject_overflow[thread] = 1'b0;
        f = random_wrong_path();
        f.tag = 6'(wrong_tag[thread]);
        wrong_tag[thread] = (wrong_tag[thread] == 63) ? REAL_TAGS : wrong_tag[thread] + 1;
        drv[group].fe_op = encode_op(f);
        raise_error(group == 0 ? ERR_FE0_OVERFLOW : ERR_FE1_OVERFLOW);
        return;
      end
      credits[thread]--;

      // wrong path: never executed, never completes
      if (squash[thread]) begin
        f = random_wrong_path();
        f.tag = 6'(wrong_tag[thread]);
        wrong_tag[thread] = (wrong_tag[thread] == 63) ? REAL_TAGS : wrong_tag[thread] + 1;
        drv[group].fe_op = encode_op(f);
        if (verbose) begin
          $display("%0d: send thread %0d wrong path unit %0d tag %0d", when, thread, f.unit, f.tag);
        end
        wrong_path_sent++;
        wrong_path_pending[thread].push_back(when);
        return;
      end

      mask = 0;
      if (plan[thread].size() != 0) begin
        f = plan[thread][0].fields;
        mask = plan[thread][0].wrong_path_mask;
        void'(plan[thread].pop_front());
      end else begin
        f = random_op(thread);
      end
      tag = take_tag(thread);
      f.tag = 6'(tag);
      op = encode_op(f);
      drv[group].fe_op = op;
      out = model.execute(thread, op);
      key = thread * 64 + tag;
      if (verbose) begin
        $display("%0d: send thread %0d unit %0d func %0d rd %0d rs1 %0d rs2 %0d tag %0d%s", when, thread,
                 f.unit, f.func, f.rd, f.rs1, f.rs2, tag, out.redirect ? " mispredicted" : "");
      end
      last_key[thread] = key;
      send_cycle_of[key] = when;
      request_cycle_of[key] = -1;
      return_cycle_of[key] = -1;
      complete_cycle_of[key] = -1;
      if (right_path_watch[thread] >= 0) begin
        right_path_offsets[offset_slot(when - right_path_watch[thread])]++;
        right_path_watch[thread] = -1;
      end

      outstanding[key].valid = 1'b1;
      outstanding[key].unit = f.unit;
      outstanding[key].status = out.status;
      outstanding[key].error = out.error;
      outstanding[key].is_load = !out.status && f.unit == UNIT_LOAD;
      outstanding[key].returned = 1'b0;
      outstanding[key].fadd = out.fadd_issue;
      outstanding[key].fmul = out.fmul_issue;
      outstanding[key].int_op = !out.status && (f.unit == UNIT_ALU || f.unit == UNIT_SHIFT);
      outstanding[key].mispredict = out.redirect;
      outstanding_count++;
      if (out.error >= 0) begin
        err_pending[out.error]++;
      end
      if (out.fadd_issue) begin
        fadd_sent++;
      end
      if (out.fmul_issue) begin
        fmul_sent++;
      end
      if (out.lsu) begin
        lsu_expect[thread].push_back('{kind: out.lsu_kind, addr: out.lsu_addr, data: out.lsu_data,
                                       data_known: out.lsu_data_known, tag: out.lsu_tag, key: key});
      end
      if (out.redirect) begin
        redirect_expect[thread].push_back('{pc: out.redirect_pc, send_cycle: when});
        squash[thread] = 1'b1;
        squash_branch_cycle[thread] = when;
        squash_mask[thread] = mask;
      end
    endfunction

    function int offset_slot(int offset);
      if (offset < -4) begin
        return 0;
      end
      if (offset > 4) begin
        return 8;
      end
      return offset + 4;
    endfunction

    function void drive_front_end(int group);
      int when;
      int thread;
      when = cycle + 1;
      drv[group].fe_valid = 1'b0;
      drv[group].fe_thread = '0;
      drv[group].fe_op = '0;
      if (reset_left > 0 || !rst_pin || !reset_flushed) begin
        return;
      end
      if (group == 0 && release_pending) begin
        release_pending = 1'b0;
        for (int i = 0; i < GROUP_THREADS; i++) begin
          if (can_send(i, when)) begin
            release_send_cycle = when;
            send_op(0, i, when);
            return;
          end
        end
      end
      for (int i = 0; i < GROUP_THREADS; i++) begin
        thread = group * GROUP_THREADS + (round_robin[group] + i) % GROUP_THREADS;
        if (can_send(thread, when)) begin
          round_robin[group] = (thread % GROUP_THREADS + 1) % GROUP_THREADS;
          send_op(group, thread, when);
          return;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // LSU responder
    // ------------------------------------------------------------------------
    function void drive_lsu(int group);
      int when;
      int choice;
      int due_count;
      when = cycle + 1;

      // core reset: hold off until the cluster is surely in reset, then
      // offer transfers that must not be taken
      if (reset_left > 0 || !rst_pin) begin
        drv[group].req_ready = (when >= reset_assert_cycle + RESET_SETTLE);
        if (when >= reset_assert_cycle + RESET_SETTLE && reset_left > 1) begin
          drv[group].load_valid = 1'b1;
          drv[group].load_tag = 8'(rng.below(256));
          drv[group].load_data = rng.next64();
        end else begin
          drv[group].load_valid = 1'b0;
        end
        return;
      end

      // request ready
      if (stall_left[group] > 0) begin
        stall_left[group]--;
        drv[group].req_ready = 1'b0;
      end else if (stall_percent > 0 && rng.below(1000) < 10 * stall_percent) begin
        stall_left[group] = rng.range(stall_min, stall_max);
        drv[group].req_ready = 1'b0;
      end else begin
        drv[group].req_ready = rng.chance(ready_percent);
      end
      if (!drv[group].req_ready) begin
        req_ready_low_seen[group] = 1'b1;
      end

      // load return, held until taken
      if (drv[group].load_valid || return_hold[group]) begin
        return;
      end
      if (hold_left[group] > 0) begin
        hold_left[group]--;
        return;
      end
      if (hold_percent > 0 && rng.chance(hold_percent)) begin
        hold_left[group] = rng.range(10, 40);
        return;
      end
      if (!rng.chance(return_percent)) begin
        return;
      end
      due_count = 0;
      for (int i = 0; i < pending[group].size(); i++) begin
        if (pending[group][i].due <= when) begin
          due_count++;
        end
      end
      if (due_count == 0) begin
        return;
      end
      choice = return_newest_first ? due_count - 1 : rng.below(due_count);
      for (int i = 0; i < pending[group].size(); i++) begin
        if (pending[group][i].due <= when) begin
          if (choice == 0) begin
            drv[group].load_valid = 1'b1;
            drv[group].load_tag = pending[group][i].tag;
            drv[group].load_data = pending[group][i].data;
            return;
          end
          choice--;
        end
      end
    endfunction

    // a return whose tag names a register with no load outstanding
    function void inject_bogus_return(int group, logic [7:0] tag, logic [63:0] data);
      pending[group].push_back('{tag: tag, data: data, due: cycle, key: -1, bogus: 1'b1});
    endfunction

    function bit load_pending_for(int group, logic [7:0] tag);
      for (int i = 0; i < pending[group].size(); i++) begin
        if (pending[group][i].tag == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Checks of one sampled cycle
    // ------------------------------------------------------------------------
    // The pin rises just after the edge that opens reset_release_cycle, so
    // the edge that closes that cycle is edge 0 of the release.
    function int cycle_after_edge(int edge_number);
      return reset_release_cycle + 1 + edge_number;
    endfunction

    function void check_credits(int group, group_out_t o);
      int thread;
      int grant_cycle;
      bit grant;
      bit front_end_in_reset;
      bit allowed;
      if ($isunknown(o.credit)) begin
        fail($sformatf("group %0d: credit unknown (%b)", group, o.credit));
        return;
      end

      // both grants of a release, in exactly their cycles
      grant = 1'b0;
      grant_cycle = cycle_after_edge(GRANT_EDGE) + grant_count[group];
      if (grant_count[group] < 2 && (o.credit != '0 || cycle >= grant_cycle)) begin
        if (o.credit !== 4'hF || cycle != grant_cycle) begin
          if (!grant_fault[group]) begin
            fail($sformatf("group %0d: credit %b in cycle %0d, after edge %0d of the reset release; the grants are 1111 in cycles %0d and %0d, after edges %0d and %0d, with no credit before",
                           group, o.credit, cycle, cycle - cycle_after_edge(0), cycle_after_edge(GRANT_EDGE),
                           cycle_after_edge(GRANT_EDGE + 1), GRANT_EDGE, GRANT_EDGE + 1));
          end
          grant_fault[group] = 1'b1;
        end
        if (o.credit == '0) begin
          grant_count[group] = 2;
        end else begin
          grant = 1'b1;
          if (grant_count[group] == 0) begin
            grant_first[group] = cycle;
            if (first_grant_after_reset < 0) begin
              first_grant_after_reset = cycle;
            end
          end
          grant_count[group]++;
        end
      end
      if (o.credit == '0) begin
        return;
      end

      front_end_in_reset = front_end_reset_edge >= 0 && cycle < cycle_after_edge(front_end_reset_edge);
      for (int i = 0; i < GROUP_THREADS; i++) begin
        if (o.credit[i]) begin
          thread = group * GROUP_THREADS + i;
          progress_cycle = cycle;
          if (front_end_in_reset) begin
            lost_credits[thread]++;
            if (lost_first < 0) begin
              lost_first = cycle;
            end
            lost_last = cycle;
            if (verbose) begin
              $display("%0d: credit thread %0d lost, front end in reset", cycle, thread);
            end
          end else begin
            credits[thread]++;
            counted_credits[thread]++;
            if (verbose) begin
              $display("%0d: credit thread %0d", cycle, thread);
            end
            if (credits[thread] > 2) begin
              fail($sformatf("thread %0d: credit returned with none outstanding (%0d held)",
                             thread, credits[thread]));
            end
          end
          allowed = enable_mask[thread] || cycle <= enable_change_cycle + ENABLE_GRACE ||
                    cycle <= last_redirect_cycle[thread] + 2 || grant;
          if (!allowed) begin
            fail($sformatf("thread %0d: credit returned while the thread is disabled", thread));
          end
        end
      end
    endfunction

    // A front end that left reset as late as allowed still holds both
    // credits of every thread after the second grant.
    function void check_front_end_credits();
      string threads;
      string held;
      int    lost;
      threads = "";
      held = "";
      lost = 0;
      for (int t = 0; t < THREADS; t++) begin
        lost += lost_credits[t];
        if (counted_credits[t] < 2) begin
          threads = {threads, $sformatf(" %0d", t)};
          held = {held, $sformatf(" %0d", counted_credits[t])};
        end
      end
      if (threads == "") begin
        return;
      end
      credits_lost = 1'b1;
      if (lost == 0) begin
        fail($sformatf("threads%s hold%s of their 2 credits in cycle %0d, after the grant cycles; no credit was shown while the front end was in reset",
                       threads, held, cycle));
      end else begin
        fail($sformatf("threads%s hold%s of their 2 credits in cycle %0d, after the grant cycles; %0d credits shown in %s, while the front end was in reset through edge %0d, were lost",
                       threads, held, cycle, lost,
                       lost_first == lost_last ? $sformatf("cycle %0d", lost_first) :
                                                 $sformatf("cycles %0d to %0d", lost_first, lost_last),
                       front_end_reset_edge));
      end
    endfunction

    function void check_load_ready_rise(int group, group_out_t o);
      if (cycle == cycle_after_edge(LOAD_READY_EDGE - 1) && o.load_ready !== 1'b0 ||
          cycle == cycle_after_edge(LOAD_READY_EDGE) && o.load_ready !== 1'b1) begin
        fail($sformatf("group %0d: load ready %b in cycle %0d, after edge %0d of the reset release; it is low after edge %0d and high after edge %0d",
                       group, o.load_ready, cycle, cycle - cycle_after_edge(0), LOAD_READY_EDGE - 1, LOAD_READY_EDGE));
      end
    endfunction

    function void check_redirect(int group, group_out_t o);
      int thread;
      int arrival;
      redirect_expect_t expect_entry;
      if (o.redirect_valid !== 1'b1) begin
        return;
      end
      if ($isunknown({o.redirect_thread, o.redirect_pc})) begin
        fail($sformatf("group %0d: redirect thread %b pc %h unknown", group, o.redirect_thread, o.redirect_pc));
        return;
      end
      thread = group * GROUP_THREADS + int'(o.redirect_thread);
      count_redirects[group]++;
      if (verbose) begin
        $display("%0d: redirect thread %0d pc %h", cycle, thread, o.redirect_pc);
      end
      progress_cycle = cycle;
      if (redirect_expect[thread].size() == 0) begin
        fail($sformatf("thread %0d: unexpected redirect to %h", thread, o.redirect_pc));
        return;
      end
      expect_entry = redirect_expect[thread].pop_front();
      if (o.redirect_pc !== expect_entry.pc) begin
        fail($sformatf("thread %0d: redirect pc %h, expected %h", thread, o.redirect_pc, expect_entry.pc));
      end
      last_redirect_latency = cycle - expect_entry.send_cycle;
      last_redirect_cycle[thread] = cycle;
      squash[thread] = 1'b0;
      squash_mask[thread] = 0;
      right_path_watch[thread] = cycle;
      while (wrong_path_pending[thread].size() != 0) begin
        arrival = wrong_path_pending[thread].pop_front();
        wrong_path_offsets[offset_slot(arrival - cycle)]++;
      end
    endfunction

    // Loads complete in the order in which their data was taken, because
    // only the head of the load-return buffer claims a write.
    function void check_load_order(int group, int key);
      int position;
      int expected;
      position = -1;
      for (int i = 0; i < returned_keys[group].size(); i++) begin
        if (returned_keys[group][i] == key) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        return;
      end
      expected = returned_keys[group][0];
      if (position != 0) begin
        fail($sformatf("group %0d: load of thread %0d tag %0d completed, expected thread %0d tag %0d, whose data was taken first (cycle %0d, then cycle %0d)",
                       group, key / 64, key % 64, expected / 64, expected % 64, return_cycle_of[expected],
                       return_cycle_of[key]));
      end
      returned_keys[group].delete(position);
    endfunction

    function void check_completion(int group, group_out_t o);
      int thread;
      int key;
      if (o.complete_valid !== 1'b1) begin
        return;
      end
      if ($isunknown({o.complete_thread, o.complete_tag, o.complete_status})) begin
        fail($sformatf("group %0d: completion thread %b tag %b status %b unknown", group, o.complete_thread,
                       o.complete_tag, o.complete_status));
        return;
      end
      thread = group * GROUP_THREADS + int'(o.complete_thread);
      key = thread * 64 + int'(o.complete_tag);
      count_completions[group]++;
      if (verbose) begin
        $display("%0d: complete thread %0d tag %0d status %0d", cycle, thread, o.complete_tag, o.complete_status);
      end
      progress_cycle = cycle;
      if (!outstanding[key].valid) begin
        fail($sformatf("thread %0d: completion of tag %0d, which is not outstanding", thread, o.complete_tag));
        return;
      end
      if (o.complete_status !== outstanding[key].status) begin
        fail($sformatf("thread %0d tag %0d unit %0d: completion status %0d, expected %0d",
                       thread, o.complete_tag, outstanding[key].unit, o.complete_status, outstanding[key].status));
      end
      if (outstanding[key].mispredict && last_redirect_cycle[thread] != cycle) begin
        fail($sformatf("thread %0d tag %0d: mispredicted branch completed without its redirect", thread, o.complete_tag));
      end
      if (outstanding[key].is_load && !outstanding[key].returned) begin
        fail($sformatf("thread %0d tag %0d: load completed before its data returned", thread, o.complete_tag));
      end
      if (outstanding[key].is_load) begin
        check_load_order(group, key);
      end
      if (outstanding[key].error >= 0) begin
        err_pending[outstanding[key].error]--;
        raise_error(outstanding[key].error);
      end
      if (outstanding[key].fadd) begin
        fadd_done++;
      end
      if (outstanding[key].fmul) begin
        fmul_done++;
      end
      if (outstanding[key].int_op) begin
        int_done++;
      end
      thread_done[thread]++;
      outstanding[key].valid = 1'b0;
      outstanding_count--;
      tag_busy[thread][int'(o.complete_tag)] = 1'b0;
      complete_cycle_of[key] = cycle;
    endfunction

    function void check_request(int group, group_out_t o);
      int          thread;
      int          due;
      lsu_expect_t e;
      if (verbose && o.req_valid && !drv[group].req_ready) begin
        $display("%0d: request port %0d waits, tag %h", cycle, group, o.req_tag);
      end
      if (!(o.req_valid === 1'b1 && drv[group].req_ready)) begin
        return;
      end
      if ($isunknown({o.req_kind, o.req_tag, o.req_addr})) begin
        fail($sformatf("port %0d: request kind %b tag %h addr %h unknown", group, o.req_kind, o.req_tag, o.req_addr));
        return;
      end
      count_lsu[group]++;
      progress_cycle = cycle;
      thread = group * GROUP_THREADS + int'(o.req_tag[6:5]);
      if (verbose) begin
        $display("%0d: request port %0d kind %0d tag %h addr %h data %h", cycle, group, o.req_kind, o.req_tag,
                 o.req_addr, o.req_data);
      end
      if (lsu_expect[thread].size() == 0) begin
        fail($sformatf("port %0d: unexpected request kind %0d tag %h addr %h data %h",
                       group, o.req_kind, o.req_tag, o.req_addr, o.req_data));
        return;
      end
      e = lsu_expect[thread].pop_front();
      request_cycle_of[e.key] = cycle;
      if (o.req_kind !== e.kind || o.req_tag !== e.tag || o.req_addr !== e.addr ||
          (e.kind == LSU_STORE && e.data_known && o.req_data !== e.data) ||
          (e.kind == LSU_LOAD && o.req_data !== '0)) begin
        fail($sformatf("port %0d thread %0d: request kind %0d tag %h addr %h data %h, expected kind %0d tag %h addr %h data %h%s",
                       group, thread, o.req_kind, o.req_tag, o.req_addr, o.req_data,
                       e.kind, e.tag, e.addr, e.data, e.data_known ? "" : " (data open)"));
      end
      if (e.kind == LSU_LOAD) begin
        if (load_pending_for(group, e.tag)) begin
          fail($sformatf("port %0d: second load to register tag %h before the first returned", group, e.tag));
        end
        if (return_at[group] >= 0) begin
          due = return_at[group];
          return_at[group] = -1;
        end else begin
          due = cycle + ((fixed_delay >= 0) ? fixed_delay : rng.range(delay_min, delay_max));
        end
        pending[group].push_back('{tag: e.tag, data: load_data(e.addr), due: due, key: e.key, bogus: 1'b0});
      end
    endfunction

    function void check_load_return(int group, group_out_t o);
      if (!(drv[group].load_valid && o.load_ready === 1'b1)) begin
        if (drv[group].load_valid && o.load_ready !== 1'b1) begin
          load_ready_fell[group] = 1'b1;
        end
        return;
      end
      progress_cycle = cycle;
      if (verbose) begin
        $display("%0d: load return port %0d tag %h data %h", cycle, group, drv[group].load_tag, drv[group].load_data);
      end
      for (int i = 0; i < pending[group].size(); i++) begin
        if (pending[group][i].tag == drv[group].load_tag) begin
          if (pending[group][i].bogus) begin
            raise_error(group == 0 ? ERR_LOAD_TAG0 : ERR_LOAD_TAG1);
          end else begin
            outstanding[pending[group][i].key].returned = 1'b1;
            return_cycle_of[pending[group][i].key] = cycle;
            if (check_return_order) begin
              returned_keys[group].push_back(pending[group][i].key);
            end
          end
          pending[group].delete(i);
          break;
        end
      end
      drv[group].load_valid = 1'b0;
      if (return_spacing > 0) begin
        hold_left[group] = return_spacing;
      end
    endfunction

    // outputs of a cluster in reset
    function void check_quiet(int group, group_out_t o);
      if (o.credit !== '0 || o.redirect_valid !== 1'b0 || o.complete_valid !== 1'b0 ||
          o.req_valid !== 1'b0 || o.load_ready !== 1'b0) begin
        fail($sformatf("group %0d: port active while the cluster is in reset (credit %b redirect %b complete %b request %b load ready %b)",
                       group, o.credit, o.redirect_valid, o.complete_valid, o.req_valid, o.load_ready));
      end
    endfunction

    // Everything in flight is lost with the reset, and the front end and
    // LSU restart with the cluster.
    function void flush_for_reset();
      for (int t = 0; t < THREADS; t++) begin
        credits[t] = 0;
        squash[t] = 1'b0;
        squash_mask[t] = 0;
        plan[t].delete();
        lsu_expect[t].delete();
        redirect_expect[t].delete();
        wrong_path_pending[t].delete();
        right_path_watch[t] = -1;
        inject_overflow[t] = 1'b0;
        last_send[t] = -100;
        rotate[t] = 0;
        for (int k = 0; k < 64; k++) begin
          tag_busy[t][k] = 1'b0;
        end
      end
      for (int s = 0; s < ERR_SOURCES; s++) begin
        if (err_pending[s] > 0 || cycle - err_last_event[s] < ERROR_WINDOW) begin
          err_maybe[s] = 1'b1;
        end
        err_pending[s] = 0;
      end
      for (int k = 0; k < KEYS; k++) begin
        outstanding[k].valid = 1'b0;
      end
      outstanding_count = 0;
      counts_at_flush[0] = count_completions[0];
      counts_at_flush[1] = count_completions[1];
      counts_at_flush[2] = count_redirects[0];
      counts_at_flush[3] = count_redirects[1];
      counts_at_flush[4] = fadd_sent;
      counts_at_flush[5] = fmul_sent;
      counts_at_flush[6] = count_lsu[0];
      counts_at_flush[7] = count_lsu[1];
      for (int t = 0; t < THREADS; t++) begin
        counted_credits[t] = 0;
        lost_credits[t] = 0;
      end
      lost_first = -1;
      lost_last = -1;
      for (int g = 0; g < GROUPS; g++) begin
        pending[g].delete();
        returned_keys[g].delete();
        grant_count[g] = 0;
        grant_fault[g] = 1'b0;
        count_completions[g] = 0;
        count_redirects[g] = 0;
        count_lsu[g] = 0;
        stall_left[g] = 0;
        hold_left[g] = 0;
      end
      fadd_sent = 0;
      fmul_sent = 0;
      fadd_done = 0;
      fmul_done = 0;
      model.clear();
      reset_flushed = 1'b1;
      first_send_after_reset = -1;
      first_grant_after_reset = -1;
    endfunction

    // ------------------------------------------------------------------------
    // One core cycle: judge what was sampled, then choose the next inputs
    // ------------------------------------------------------------------------
    function void step(group_out_t o [GROUPS], logic hresetn);
      bit before_flush;
      bit settled;
      bit quiet;
      cycle++;

      // hresetn seen high for the first time in this cycle, so the next
      // cycle is the first whole one after the register block's reset
      if (hresetn === 1'b1 && prev_hresetn !== 1'b1 && hold_for_release) begin
        ahb_release_cycle = cycle;
        release_pending = 1'b1;
        hold_for_release = 1'b0;
      end
      prev_hresetn = hresetn;

      // Outputs are judged against the scoreboard until the reset has
      // surely reached the cluster, and must be quiet from then until two
      // cycles after the pin is released.
      before_flush = !rst_pin && !reset_flushed;
      settled = rst_pin && reset_flushed && cycle > reset_release_cycle + 1;
      quiet = cycle >= reset_assert_cycle + RESET_SETTLE &&
              (!rst_pin || (reset_flushed && cycle <= reset_release_cycle + 1));
      if (armed && (settled || before_flush)) begin
        for (int g = 0; g < GROUPS; g++) begin
          check_credits(g, o[g]);
          check_load_return(g, o[g]);
          check_request(g, o[g]);
          check_redirect(g, o[g]);
          check_completion(g, o[g]);
          if (settled) begin
            check_load_ready_rise(g, o[g]);
          end
        end
        if (settled && front_end_reset_edge >= 0 && cycle == cycle_after_edge(GRANT_EDGE + 1)) begin
          check_front_end_credits();
        end
      end
      if (quiet) begin
        for (int g = 0; g < GROUPS; g++) begin
          check_quiet(g, o[g]);
        end
      end
      if (before_flush && cycle >= reset_assert_cycle + RESET_SETTLE - 1) begin
        flush_for_reset();
      end

      // stalled traffic
      if (outstanding_count != 0 && cycle - progress_cycle > STALL_LIMIT) begin
        describe_state();
        fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
        progress_cycle = cycle;
      end

      // reset pin for the next cycle
      if (reset_left > 0) begin
        if (rst_pin) begin
          reset_assert_cycle = cycle + 1;
          reset_flushed = 1'b0;
        end
        reset_left--;
        rst_pin = 1'b0;
      end else if (!rst_pin) begin
        rst_pin = 1'b1;
        armed = 1'b1;
        reset_release_cycle = cycle + 1;
        progress_cycle = cycle;
      end

      for (int g = 0; g < GROUPS; g++) begin
        drive_front_end(g);
        drive_lsu(g);
      end
    endfunction

  endclass

endpackage
