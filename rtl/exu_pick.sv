// ============================================================================
// exu_pick.sv: thread pick, shared-unit arbitration and slot reservation
// ============================================================================

module exu_pick
  import exu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // buffer heads, thread 4g+t
  input  logic [7:0]                      head_valid,
  input  logic [7:0][OP_W-1:0]            head_op,
  input  logic [7:0][DEC_W-1:0]           head_dec,
  input  logic [7:0]                      second_valid,
  input  logic [7:0][OP_W-1:0]            second_op,
  input  logic [7:0][DEC_W-1:0]           second_dec,
  input  logic [7:0]                      arrival_accept,
  input  logic [1:0][OP_W-1:0]            arrival_op,
  input  logic [1:0][DEC_W-1:0]           arrival_dec,
  input  logic [7:0]                      thread_enable,

  // load-return buffer heads
  input  logic [1:0]                      lhead_next_valid,
  input  logic [1:0][LSU_TAG_W-1:0]       lhead_next_tag,
  input  logic [1:0]                      lhead_shift,
  input  logic [1:0]                      lhead_capture,
  input  logic [1:0][LSU_TAG_W-1:0]       lhead_second_tag,
  input  logic [1:0][LSU_TAG_W-1:0]       lhead_port_tag,
  output logic [1:0]                      lhead_grant,
  output logic [1:0]                      lhead_drop,

  // request credits
  input  logic [1:0]                      req_accept,

  // modular-arithmetic unit
  input  logic                            mau_finishing,
  input  logic                            mau_mul_req,
  output logic                            mau_mul_grant,

  // issue to the integer pipelines
  output logic [1:0]                      issue_valid,
  output logic [1:0][3:0]                 issue_thread,
  output logic [1:0][3:0]                 pick_thread,
  output logic [1:0][2:0]                 src1_select,
  output logic [1:0][2:0]                 src2_select,

  // register-file read addresses: integer bank 0 and 1, FP bank 0 and 1
  output logic [1:0][5:0]                 raddr_a,
  output logic [1:0][5:0]                 raddr_b,
  output logic [1:0][3:0]                 ren_a,
  output logic [1:0][3:0]                 ren_b,

  // completion and write slot of the next cycle
  output logic [1:0]                      comp_next_valid,
  output logic [1:0][1:0]                 comp_next_thread,
  output logic [1:0][TAG_W-1:0]           comp_next_tag,
  output logic [1:0]                      comp_next_status,
  output logic [1:0]                      write_next_valid,
  output logic [1:0][3:0]                 write_next_bank,
  output logic [1:0][5:0]                 write_next_addr,
  output logic [1:0][WSRC_W-1:0]          write_next_source,

  // events
  output logic [1:0]                      err_illegal,
  output logic                            err_mau_length,
  output logic [1:0]                      err_load_tag,
  output logic                            fadd_issued,
  output logic                            fmul_issued
);

  localparam int DEPTH  = SCHED_DEPTH;

  // slot hold: the held latencies, ALU to FMUL, shorter than each latency
  localparam logic [4:0] HOLD_BELOW_SPAD = {1'b0, 1'b0, 1'b0, 1'b0, LAT_ALU < LAT_SPAD};
  localparam logic [4:0] HOLD_BELOW_FADD = {1'b0, 1'b0, 1'b0, LAT_SPAD < LAT_FADD, LAT_ALU < LAT_FADD};
  localparam logic [4:0] HOLD_BELOW_IMUL = {1'b0, 1'b0, LAT_FADD < LAT_IMUL, LAT_SPAD < LAT_IMUL,
                                            LAT_ALU < LAT_IMUL};
  localparam logic [4:0] HOLD_BELOW_FMUL = {1'b0, LAT_IMUL < LAT_FMUL, LAT_FADD < LAT_FMUL,
                                            LAT_SPAD < LAT_FMUL, LAT_ALU < LAT_FMUL};
  localparam int MUL_D  = MUL_START + INT_MUL_PASSES - 1;

  // bypass select bits
  localparam int SEL_ALU = 0;
  localparam int SEL_WP  = 1;
  localparam int SEL_WQ  = 2;

  // MAU completion states
  localparam logic [1:0] MAU_IDLE  = 2'd0;
  localparam logic [1:0] MAU_RUN   = 2'd1;
  localparam logic [1:0] MAU_CLAIM = 2'd2;

  // --------------------------------------------------------------------------
  // Cross-group state
  // --------------------------------------------------------------------------
  logic [1:0]             cand_valid;
  logic [1:0]             wants_fadd;
  logic [1:0]             wants_mul;
  logic [1:0]             wants_mau;
  logic [1:0][DEC_W-1:0]  cand_dec;
  logic [1:0][3:0]        cand;
  logic [1:0]             issue;
  logic [1:0]             lose;
  logic                   group_turn_q;
  logic                   mau_turn_q;
  logic [MUL_D-1:1]       mul_busy_q;
  logic                   mau_finishing_q;
  logic                   mau_req_q;
  logic [1:0]             mau_state_q;
  logic                   mau_group_q;
  logic [1:0]             mau_thread_q;
  logic [TAG_W-1:0]       mau_tag_q;
  logic                   mau_active;
  logic [1:0]             mau_wants;
  logic [1:0]             mau_claimed;
  logic [1:0]             issue_mul;
  logic [1:0]             issue_fmul;
  logic [1:0]             issue_mau;
  logic [1:0][1:0]        issue_tid;
  logic [1:0][TAG_W-1:0]  issue_tag;

  assign mau_active = (mau_state_q != MAU_IDLE);

  // --------------------------------------------------------------------------
  // Assertion enable
  // --------------------------------------------------------------------------
  // Only the assertions read this flag, so synthesis removes it. It starts
  // clear and is set by the first reset, so the assertions hold off from a
  // random or all-ones start until the reset has acted.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_seen_q | ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Per-group pick
  // --------------------------------------------------------------------------
  for (genvar g = 0; g < 2; g++) begin : g_group

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    logic [3:0][63:0]             pending_q;
    logic [3:0][2:0]              branch_block_q;
    logic [3:0][3:0]              older_q;
    logic [2:0]                   credit_q;
    logic                         credit_empty_q;
    logic                         last_alu_q;
    logic [1:0]                   last_thread_q;
    logic [4:0]                   last_rd_q;
    logic                         write_wr_q;
    logic [7:0]                   write_id_q;

    // completion schedule, entry k describes the cycle k ahead
    logic [DEPTH-1:1]             cs_valid_q;
    logic [DEPTH-1:1][1:0]        cs_thread_q;
    logic [DEPTH-1:1][TAG_W-1:0]  cs_tag_q;
    logic [DEPTH-1:1]             cs_status_q;
    logic [DEPTH-1:1]             cs_wr_q;
    logic [DEPTH-1:1]             cs_fp_q;
    logic [DEPTH-1:1][4:0]        cs_rd_q;
    logic [DEPTH-1:1][WSRC_W-1:0] cs_source_q;
    logic [DEPTH-1:1]             cs_clear_q;

    // outstanding loads
    logic [LOAD_SLOTS-1:0]                cam_valid_q;
    logic [LOAD_SLOTS-1:0][LSU_TAG_W-1:0] cam_id_q;
    logic [LOAD_SLOTS-1:0][TAG_W-1:0]     cam_tag_q;

    // pick-side copy of the load-return buffer head
    logic                         lh_valid_q;
    logic [LSU_TAG_W-1:0]         lh_tag_q;
    logic                         lh_claimed_q;

    // each thread's buffered ops: pending registers and compares of the head
    // op with the head copy, read from the slot registers further down
    logic [3:0][2:0]              head_pend;
    logic [3:0][2:0]              second_pend;
    logic [3:0][2:0]              head_hit;

    // ------------------------------------------------------------------------
    // Load-return head and MAU completion claims
    // ------------------------------------------------------------------------
    // The head takes the first free completion slot, which also holds its bank
    // write. A claim of the next cycle wakes its dependents at once; that
    // claim is decided a cycle ahead into the wake-up register.
    logic [LOAD_SLOTS-1:0]        cam_match;
    logic                         cam_hit;
    logic [TAG_W-1:0]             cam_hit_tag;
    logic [DEPTH:1]               slot_free;
    logic [DEPTH:1]               load_claim;
    logic [DEPTH:1]               mau_claim;
    logic [DEPTH:1]               slot_busy;
    logic [DEPTH:1]               issue_slot;
    logic                         load_wants_q;
    logic                         wakeup_select_q;
    logic                         claimed_next;
    logic                         wants_next;
    logic                         next_slot_taken;

    // The lookup is made on the next head and registered with its copy. An
    // entry written in that cycle cannot match, since its load has not left.
    logic [LOAD_SLOTS-1:0]        cam_match_q;
    logic [LOAD_SLOTS-1:0]        cam_next_match;
    logic [LOAD_SLOTS-1:0]        cam_kept;
    logic [LOAD_SLOTS-1:0]        cam_alloc;
    logic                         cam_hit_q;
    logic                         issue_load;
    logic                         cs1_load;

    // The next head is the kept head or the second entry moved up, both known
    // early, or the port's return, whose valid and tag arrive late. Each is
    // compared on its own and the port's capture selects last.
    logic [LSU_TAG_W-1:0]         early_tag;
    logic [LOAD_SLOTS-1:0]        cam_early_match;
    logic [LOAD_SLOTS-1:0]        cam_port_match;
    logic                         next_hit_early;
    logic                         next_hit;
    logic                         wants_early;

    // sums over the entries for the port's tag, kept apart from the capture select
    (* keep *) logic              next_hit_port;
    (* keep *) logic              wants_port;

    assign early_tag = lhead_shift[g] ? lhead_second_tag[g] : lh_tag_q;

    for (genvar j = 0; j < LOAD_SLOTS; j++) begin : g_match
      assign cam_early_match[j] = (cam_id_q[j] == early_tag);
      assign cam_port_match[j]  = (cam_id_q[j] == lhead_port_tag[g]);
      assign cam_next_match[j]  = lhead_capture[g] ? cam_port_match[j] : cam_early_match[j];

      always_ff @(posedge clk) begin
        cam_match_q[j] <= cam_next_match[j] & ~(issue_load & cam_alloc[j]);
      end

      assign cam_match[j] = cam_valid_q[j] & cam_match_q[j];
    end

    // entries still outstanding next cycle, loads issued now aside
    assign cam_kept        = cam_valid_q & ~(cam_match & {LOAD_SLOTS{|load_claim}});
    assign next_hit_early  = |(cam_early_match & cam_kept);
    assign next_hit_port   = |(cam_port_match & cam_kept);
    assign next_hit        = lhead_capture[g] ? next_hit_port : next_hit_early;
    assign claimed_next    = (lh_claimed_q & ~cs1_load) | (|load_claim[DEPTH:2]);
    assign next_slot_taken = issue_slot[2] | load_claim[2] | mau_claim[2] | cs_valid_q[2];

    // A capture makes the next head valid. The early terms are folded into
    // each entry's compare with the port's tag, and the sums over the entries
    // are kept as nets, so that the capture selects right after them and
    // synthesis does not move the select ahead of the compares.
    (* keep *) logic [LOAD_SLOTS-1:0] wants_enable;
    (* keep *) logic [LOAD_SLOTS-1:0] claims_enable;
    (* keep *) logic                  claims_port;

    assign wants_early   = lhead_next_valid[g] & ~claimed_next & next_hit_early;
    assign wants_enable  = cam_kept & {LOAD_SLOTS{~claimed_next}};
    assign claims_enable = cam_kept & {LOAD_SLOTS{~claimed_next & ~next_slot_taken}};
    assign wants_port    = |(cam_port_match & wants_enable);
    assign claims_port   = |(cam_port_match & claims_enable);
    assign wants_next    = lhead_capture[g] ? wants_port : wants_early;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cam_hit_q       <= 1'b0;
        load_wants_q    <= 1'b0;
        wakeup_select_q <= 1'b0;
      end else begin
        cam_hit_q       <= next_hit;
        load_wants_q    <= wants_next;
        wakeup_select_q <= lhead_capture[g] ? claims_port : (wants_early & ~next_slot_taken);
      end
    end

    assign cam_hit = cam_hit_q;

    always_comb begin
      cam_hit_tag = '0;
      for (int j = 0; j < LOAD_SLOTS; j++) begin
        cam_hit_tag = cam_hit_tag | ({TAG_W{cam_match[j]}} & cam_tag_q[j]);
      end
    end

    assign slot_free = {1'b1, ~cs_valid_q};

    // Free slots from entry 2 up to each entry: none, or exactly one. The
    // head takes the first free slot and the MAU the first one left, so each
    // claim is one product of these flags and no chain of priorities.
    logic [DEPTH:2] none_free_before;
    logic [DEPTH:2] one_free_before;
    logic           load_first;

    always_comb begin
      logic only_one;
      for (int k = 2; k <= DEPTH; k++) begin
        none_free_before[k] = 1'b1;
        one_free_before[k]  = 1'b0;
        for (int j = 2; j < k; j++) begin
          none_free_before[k] = none_free_before[k] & ~slot_free[j];
          only_one            = slot_free[j];
          for (int i = 2; i < k; i++) begin
            if (i != j) begin
              only_one = only_one & ~slot_free[i];
            end
          end
          one_free_before[k] = one_free_before[k] | only_one;
        end
      end
    end

    // wakeup_select_q equals load_wants_q with the next slot free
    assign load_first = load_wants_q & ~wakeup_select_q;

    always_comb begin
      load_claim    = '0;
      mau_claim     = '0;
      load_claim[1] = wakeup_select_q;
      for (int k = 2; k <= DEPTH; k++) begin
        load_claim[k] = load_first & slot_free[k] & none_free_before[k];
        mau_claim[k]  = mau_wants[g] & slot_free[k] & (load_first ? one_free_before[k] : none_free_before[k]);
      end
    end

    assign slot_busy      = ~slot_free | load_claim | mau_claim;
    assign mau_claimed[g] = |mau_claim;

    wakeup_matches_claim: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1)
      wakeup_select_q == (load_wants_q & slot_free[1]));

    // ------------------------------------------------------------------------
    // Readiness, both outcomes of the load wake-up
    // ------------------------------------------------------------------------
    logic [3:0]         ready_base;
    logic [3:0]         ready_sleep;
    logic [3:0]         ready_wakeup;
    logic [3:0]         held_sleep;
    logic [3:0]         held_wakeup;
    logic [4:0]         hold_q;
    logic [3:0][2:0]    sel1_sleep;
    logic [3:0][2:0]    sel1_wakeup;
    logic [3:0][2:0]    sel2_sleep;
    logic [3:0][2:0]    sel2_wakeup;
    logic [3:0][63:0]   dest_onehot;

    for (genvar t = 0; t < 4; t++) begin : g_thread
      localparam int I = 4 * g + t;

      logic [DEC_W-1:0]     dec;
      logic [4:0]           rs1;
      logic [4:0]           rs2;
      logic [4:0]           rd;
      logic [7:0]           id1;
      logic [7:0]           id2;
      logic                 pend1;
      logic                 pend2;
      logic                 pendd;
      logic                 lh_hit1;
      logic                 lh_hit2;
      logic                 lh_hitd;
      logic                 slot_ok;
      logic                 unit_ok;
      logic                 blocked;
      logic                 later_held;
      logic                 others_ok;
      logic                 alu_hit1;
      logic                 alu_hit2;
      logic                 wp_hit1;
      logic                 wp_hit2;
      logic                 wq_hit1;
      logic                 wq_hit2;
      logic [7:0]           cs1_id;

      assign dec = head_dec[I];
      assign rs1 = head_op[I][OP_RS1_HI:OP_RS1_LO];
      assign rs2 = head_op[I][OP_RS2_HI:OP_RS2_LO];
      assign rd  = head_op[I][OP_RD_HI:OP_RD_LO];
      assign id1 = {dec[DEC_SRC1_FP], t[1:0], rs1};
      assign id2 = {dec[DEC_SRC2_FP], t[1:0], rs2};

      // scoreboard state of the head's registers
      assign pend1 = head_pend[t][0];
      assign pend2 = head_pend[t][1];
      assign pendd = head_pend[t][2];

      // the head copy's tag against the head op's registers, compared a cycle ahead
      assign lh_hit1 = head_hit[t][0];
      assign lh_hit2 = head_hit[t][1];
      assign lh_hitd = head_hit[t][2];

      // completion and bank write slot at the op's own latency
      assign slot_ok = ~((dec[DEC_LAT_ALU] & slot_busy[LAT_ALU])
                       | (dec[DEC_LAT_SPAD] & slot_busy[LAT_SPAD])
                       | (dec[DEC_LAT_FADD] & slot_busy[LAT_FADD])
                       | (dec[DEC_LAT_IMUL] & slot_busy[LAT_IMUL])
                       | (dec[DEC_LAT_FMUL] & slot_busy[LAT_FMUL]));

      assign unit_ok = ~(((dec[DEC_IMUL] | dec[DEC_FMUL]) & mul_busy_q[MUL_START])
                       | ((dec[DEC_MAU] | dec[DEC_SPAD]) & mau_active)
                       | ((dec[DEC_LOAD] | dec[DEC_STORE]) & credit_empty_q)
                       | (dec[DEC_LOAD] & (&cam_valid_q)));

      // A branch holds its thread through its redirect cycle, in which the
      // buffer discards, whatever its outcome, so the pick reads only its own
      // registers.
      assign blocked = |branch_block_q[t];

      // An op held by its slot in the last cycle keeps the ops that would
      // complete after it waiting. Loads and MAU ops have no fixed latency
      // and wait for any held op.
      assign later_held = (dec[DEC_LAT_SPAD] & (|(hold_q & HOLD_BELOW_SPAD)))
                        | (dec[DEC_LAT_FADD] & (|(hold_q & HOLD_BELOW_FADD)))
                        | (dec[DEC_LAT_IMUL] & (|(hold_q & HOLD_BELOW_IMUL)))
                        | (dec[DEC_LAT_FMUL] & (|(hold_q & HOLD_BELOW_FMUL)))
                        | ((dec[DEC_LOAD] | dec[DEC_MAU]) & (|hold_q));

      assign others_ok       = head_valid[I] & thread_enable[I] & ~blocked & unit_ok & ~later_held;
      assign ready_base[t]   = others_ok & slot_ok;
      assign ready_sleep[t]  = ready_base[t] & ~pend1 & ~pend2 & ~pendd;
      assign ready_wakeup[t] = ready_base[t] & ~(pend1 & ~lh_hit1) & ~(pend2 & ~lh_hit2)
                               & ~(pendd & ~lh_hitd);

      // ready but for the completion slot
      assign held_sleep[t]  = others_ok & ~slot_ok & ~pend1 & ~pend2 & ~pendd;
      assign held_wakeup[t] = others_ok & ~slot_ok & ~(pend1 & ~lh_hit1) & ~(pend2 & ~lh_hit2)
                              & ~(pendd & ~lh_hitd);

      // bypass selects: ALU output, write port now, write port last cycle
      assign cs1_id   = {cs_fp_q[1], cs_thread_q[1], cs_rd_q[1]};
      assign alu_hit1 = last_alu_q & ~dec[DEC_SRC1_FP] & (last_thread_q == t[1:0]) & (last_rd_q == rs1);
      assign alu_hit2 = last_alu_q & ~dec[DEC_SRC2_FP] & (last_thread_q == t[1:0]) & (last_rd_q == rs2);
      assign wp_hit1  = cs_valid_q[1] & cs_wr_q[1] & (cs1_id == id1);
      assign wp_hit2  = cs_valid_q[1] & cs_wr_q[1] & (cs1_id == id2);
      assign wq_hit1  = write_wr_q & (write_id_q == id1);
      assign wq_hit2  = write_wr_q & (write_id_q == id2);

      assign sel1_sleep[t][SEL_ALU]  = dec[DEC_SRC1] & alu_hit1;
      assign sel1_sleep[t][SEL_WP]   = dec[DEC_SRC1] & ~alu_hit1 & wp_hit1;
      assign sel1_sleep[t][SEL_WQ]   = dec[DEC_SRC1] & ~alu_hit1 & ~wp_hit1 & wq_hit1;
      assign sel1_wakeup[t][SEL_ALU] = dec[DEC_SRC1] & alu_hit1;
      assign sel1_wakeup[t][SEL_WP]  = dec[DEC_SRC1] & ~alu_hit1 & (wp_hit1 | lh_hit1);
      assign sel1_wakeup[t][SEL_WQ]  = dec[DEC_SRC1] & ~alu_hit1 & ~(wp_hit1 | lh_hit1) & wq_hit1;

      assign sel2_sleep[t][SEL_ALU]  = dec[DEC_SRC2] & alu_hit2;
      assign sel2_sleep[t][SEL_WP]   = dec[DEC_SRC2] & ~alu_hit2 & wp_hit2;
      assign sel2_sleep[t][SEL_WQ]   = dec[DEC_SRC2] & ~alu_hit2 & ~wp_hit2 & wq_hit2;
      assign sel2_wakeup[t][SEL_ALU] = dec[DEC_SRC2] & alu_hit2;
      assign sel2_wakeup[t][SEL_WP]  = dec[DEC_SRC2] & ~alu_hit2 & (wp_hit2 | lh_hit2);
      assign sel2_wakeup[t][SEL_WQ]  = dec[DEC_SRC2] & ~alu_hit2 & ~(wp_hit2 | lh_hit2) & wq_hit2;

      // destination decoded ahead of the pick
      always_comb begin
        dest_onehot[t] = '0;
        dest_onehot[t][{dec[DEC_DST_FP], rd}] = dec[DEC_PENDING];
      end
    end

    // ------------------------------------------------------------------------
    // Least recently picked ready thread, both outcomes
    // ------------------------------------------------------------------------
    // Both outcomes are kept as nets, so that the two copies of the final
    // select below each take only that select.
    (* keep *) logic [3:0] cand_sleep;
    (* keep *) logic [3:0] cand_wakeup;

    always_comb begin
      for (int t = 0; t < 4; t++) begin
        cand_sleep[t]  = ready_sleep[t];
        cand_wakeup[t] = ready_wakeup[t];
        for (int u = 0; u < 4; u++) begin
          if (u != t) begin
            cand_sleep[t]  = cand_sleep[t] & (~ready_sleep[u] | older_q[t][u]);
            cand_wakeup[t] = cand_wakeup[t] & (~ready_wakeup[u] | older_q[t][u]);
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Register addresses, both outcomes
    // ------------------------------------------------------------------------
    logic [5:0] raddr_a_sleep;
    logic [5:0] raddr_a_wakeup;
    logic [5:0] raddr_b_sleep;
    logic [5:0] raddr_b_wakeup;
    logic [3:0] ren_a_sleep;
    logic [3:0] ren_a_wakeup;
    logic [3:0] ren_b_sleep;
    logic [3:0] ren_b_wakeup;
    logic [2:0] sel1_sleep_any;
    logic [2:0] sel1_wakeup_any;
    logic [2:0] sel2_sleep_any;
    logic [2:0] sel2_wakeup_any;

    always_comb begin
      raddr_a_sleep   = '0;
      raddr_a_wakeup  = '0;
      raddr_b_sleep   = '0;
      raddr_b_wakeup  = '0;
      ren_a_sleep     = '0;
      ren_a_wakeup    = '0;
      ren_b_sleep     = '0;
      ren_b_wakeup    = '0;
      sel1_sleep_any  = '0;
      sel1_wakeup_any = '0;
      sel2_sleep_any  = '0;
      sel2_wakeup_any = '0;
      for (int t = 0; t < 4; t++) begin
        raddr_a_sleep   = raddr_a_sleep   | ({6{cand_sleep[t]}}  & {t[0], head_op[4*g+t][OP_RS1_HI:OP_RS1_LO]});
        raddr_a_wakeup  = raddr_a_wakeup  | ({6{cand_wakeup[t]}} & {t[0], head_op[4*g+t][OP_RS1_HI:OP_RS1_LO]});
        raddr_b_sleep   = raddr_b_sleep   | ({6{cand_sleep[t]}}  & {t[0], head_op[4*g+t][OP_RS2_HI:OP_RS2_LO]});
        raddr_b_wakeup  = raddr_b_wakeup  | ({6{cand_wakeup[t]}} & {t[0], head_op[4*g+t][OP_RS2_HI:OP_RS2_LO]});
        ren_a_sleep[{head_dec[4*g+t][DEC_SRC1_FP], t[1]}]  = ren_a_sleep[{head_dec[4*g+t][DEC_SRC1_FP], t[1]}]
                                                             | (cand_sleep[t] & head_dec[4*g+t][DEC_SRC1]);
        ren_a_wakeup[{head_dec[4*g+t][DEC_SRC1_FP], t[1]}] = ren_a_wakeup[{head_dec[4*g+t][DEC_SRC1_FP], t[1]}]
                                                             | (cand_wakeup[t] & head_dec[4*g+t][DEC_SRC1]);
        ren_b_sleep[{head_dec[4*g+t][DEC_SRC2_FP], t[1]}]  = ren_b_sleep[{head_dec[4*g+t][DEC_SRC2_FP], t[1]}]
                                                             | (cand_sleep[t] & head_dec[4*g+t][DEC_SRC2]);
        ren_b_wakeup[{head_dec[4*g+t][DEC_SRC2_FP], t[1]}] = ren_b_wakeup[{head_dec[4*g+t][DEC_SRC2_FP], t[1]}]
                                                             | (cand_wakeup[t] & head_dec[4*g+t][DEC_SRC2]);
        sel1_sleep_any  = sel1_sleep_any  | ({3{cand_sleep[t]}}  & sel1_sleep[t]);
        sel1_wakeup_any = sel1_wakeup_any | ({3{cand_wakeup[t]}} & sel1_wakeup[t]);
        sel2_sleep_any  = sel2_sleep_any  | ({3{cand_sleep[t]}}  & sel2_sleep[t]);
        sel2_wakeup_any = sel2_wakeup_any | ({3{cand_wakeup[t]}} & sel2_wakeup[t]);
      end
    end

    // ------------------------------------------------------------------------
    // Load wake-up select, the last select ahead of the register addresses
    // ------------------------------------------------------------------------
    // In this revision the select is driven by the load-return head claiming
    // the next write slot, a decision taken from registers.
    logic wakeup_select;

    assign wakeup_select = wakeup_select_q;

    // ------------------------------------------------------------------------
    // Slot hold, by latency of the held ops
    // ------------------------------------------------------------------------
    logic [3:0] held;
    logic [4:0] hold_next;

    assign held = wakeup_select ? held_wakeup : held_sleep;

    always_comb begin
      hold_next = '0;
      for (int t = 0; t < 4; t++) begin
        hold_next = hold_next | ({5{held[t]}} & head_dec[4*g+t][DEC_LAT_FMUL:DEC_LAT_ALU]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_q <= '0;
      end else begin
        hold_q <= hold_next;
      end
    end

    // The pick's own readers take its candidate and issue from pick_cand
    // and pick_issue, and the R stage takes pick_thread and issue_valid.
    // Synthesis keeps the two pairs apart, so that a change to one side of
    // the pick leaves the other as it is (Nosing-EXU Specification, 12.4).
    logic [3:0] pick_cand;
    logic       pick_issue;

    assign pick_cand      = wakeup_select ? cand_wakeup    : cand_sleep;
    assign cand[g]        = pick_cand;
    assign raddr_a[g]     = wakeup_select ? raddr_a_wakeup : raddr_a_sleep;
    assign raddr_b[g]     = wakeup_select ? raddr_b_wakeup : raddr_b_sleep;
    assign ren_a[g]       = wakeup_select ? ren_a_wakeup   : ren_a_sleep;
    assign ren_b[g]       = wakeup_select ? ren_b_wakeup   : ren_b_sleep;
    assign src1_select[g] = wakeup_select ? sel1_wakeup_any : sel1_sleep_any;
    assign src2_select[g] = wakeup_select ? sel2_wakeup_any : sel2_sleep_any;

    // ------------------------------------------------------------------------
    // Candidate summary for the cross-group arbitration
    // ------------------------------------------------------------------------
    logic [4:0]  cand_rd;
    logic [3:0]  cand_func;
    logic [63:0] cand_dest;

    always_comb begin
      cand_dec[g]  = '0;
      cand_rd      = '0;
      cand_func    = '0;
      cand_dest    = '0;
      issue_tid[g] = '0;
      issue_tag[g] = '0;
      for (int t = 0; t < 4; t++) begin
        cand_dec[g]  = cand_dec[g]  | ({DEC_W{cand[g][t]}} & head_dec[4*g+t]);
        cand_rd      = cand_rd      | ({5{cand[g][t]}} & head_op[4*g+t][OP_RD_HI:OP_RD_LO]);
        cand_func    = cand_func    | ({4{cand[g][t]}} & head_op[4*g+t][OP_FUNC_HI:OP_FUNC_LO]);
        cand_dest    = cand_dest    | ({64{cand[g][t]}} & dest_onehot[t]);
        issue_tid[g] = issue_tid[g] | ({2{cand[g][t]}} & t[1:0]);
        issue_tag[g] = issue_tag[g] | ({TAG_W{cand[g][t]}} & head_op[4*g+t][OP_TAG_HI:OP_TAG_LO]);
      end
    end

    assign cand_valid[g] = wakeup_select ? (|cand_wakeup) : (|cand_sleep);

    // shared-unit needs of both outcomes, so the cross-group decision does
    // not wait for the candidate select
    logic [2:0] unit_sleep;
    logic [2:0] unit_wakeup;

    always_comb begin
      unit_sleep  = '0;
      unit_wakeup = '0;
      for (int t = 0; t < 4; t++) begin
        unit_sleep  = unit_sleep  | ({3{cand_sleep[t]}}  & {head_dec[4*g+t][DEC_MAU] | head_dec[4*g+t][DEC_SPAD],
                                                            head_dec[4*g+t][DEC_IMUL] | head_dec[4*g+t][DEC_FMUL],
                                                            head_dec[4*g+t][DEC_FADD]});
        unit_wakeup = unit_wakeup | ({3{cand_wakeup[t]}} & {head_dec[4*g+t][DEC_MAU] | head_dec[4*g+t][DEC_SPAD],
                                                            head_dec[4*g+t][DEC_IMUL] | head_dec[4*g+t][DEC_FMUL],
                                                            head_dec[4*g+t][DEC_FADD]});
      end
    end

    assign wants_fadd[g] = wakeup_select ? unit_wakeup[0] : unit_sleep[0];
    assign wants_mul[g]  = wakeup_select ? unit_wakeup[1] : unit_sleep[1];
    assign wants_mau[g]  = wakeup_select ? unit_wakeup[2] : unit_sleep[2];
    assign issue_mul[g]  = issue[g] & (cand_dec[g][DEC_IMUL] | cand_dec[g][DEC_FMUL]);
    assign issue_fmul[g] = issue[g] & cand_dec[g][DEC_FMUL];
    assign issue_mau[g]  = issue[g] & cand_dec[g][DEC_MAU];

    assign pick_issue      = cand_valid[g] & ~lose[g];
    assign issue[g]        = pick_issue;
    assign issue_valid[g]  = issue[g];
    assign issue_thread[g] = cand[g] & {4{issue[g]}};
    assign pick_thread[g]  = cand[g];

    // ------------------------------------------------------------------------
    // Completion schedule
    // ------------------------------------------------------------------------
    logic                 new_wr;
    logic [WSRC_W-1:0]    new_source;
    logic                 comp_wr;
    logic                 comp_fp;
    logic [4:0]           comp_rd;
    logic [WSRC_W-1:0]    comp_source;

    always_comb begin
      issue_slot               = '0;
      issue_slot[LAT_ALU]      = issue_slot[LAT_ALU]  | cand_dec[g][DEC_LAT_ALU];
      issue_slot[LAT_SPAD]     = issue_slot[LAT_SPAD] | cand_dec[g][DEC_LAT_SPAD];
      issue_slot[LAT_FADD]     = issue_slot[LAT_FADD] | cand_dec[g][DEC_LAT_FADD];
      issue_slot[LAT_IMUL]     = issue_slot[LAT_IMUL] | cand_dec[g][DEC_LAT_IMUL];
      issue_slot[LAT_FMUL]     = issue_slot[LAT_FMUL] | cand_dec[g][DEC_LAT_FMUL];
      issue_slot               = issue_slot & {DEPTH{issue[g]}};
      new_source               = '0;
      new_source[WSRC_ALU]     = cand_dec[g][DEC_ALU];
      new_source[WSRC_MUL_LO]  = cand_dec[g][DEC_IMUL] & (cand_func == IMUL_LO);
      new_source[WSRC_MUL_HI]  = cand_dec[g][DEC_IMUL] & (cand_func == IMUL_HIU);
      new_source[WSRC_FADD]    = cand_dec[g][DEC_FADD];
      new_source[WSRC_FMUL]    = cand_dec[g][DEC_FMUL];
      new_source[WSRC_SPAD]    = cand_dec[g][DEC_SPAD];
    end

    assign new_wr   = cand_dec[g][DEC_DST] & ~cand_dec[g][DEC_LOAD];
    assign cs1_load = cs_valid_q[1] & cs_source_q[1][WSRC_LOAD];

    // entries one cycle further ahead, with a free entry past the last
    logic [DEPTH:2]               up_valid;
    logic [DEPTH:2][1:0]          up_thread;
    logic [DEPTH:2][TAG_W-1:0]    up_tag;
    logic [DEPTH:2]               up_status;
    logic [DEPTH:2]               up_wr;
    logic [DEPTH:2]               up_fp;
    logic [DEPTH:2][4:0]          up_rd;
    logic [DEPTH:2][WSRC_W-1:0]   up_source;
    logic [DEPTH:2]               up_clear;

    assign up_valid  = {1'b0, cs_valid_q[DEPTH-1:2]};
    assign up_thread = {2'b0, cs_thread_q[DEPTH-1:2]};
    assign up_tag    = {{TAG_W{1'b0}}, cs_tag_q[DEPTH-1:2]};
    assign up_status = {1'b0, cs_status_q[DEPTH-1:2]};
    assign up_wr     = {1'b0, cs_wr_q[DEPTH-1:2]};
    assign up_fp     = {1'b0, cs_fp_q[DEPTH-1:2]};
    assign up_rd     = {5'b0, cs_rd_q[DEPTH-1:2]};
    assign up_source = {{WSRC_W{1'b0}}, cs_source_q[DEPTH-1:2]};
    assign up_clear  = {1'b0, cs_clear_q[DEPTH-1:2]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cs_valid_q <= '0;
      end else begin
        cs_valid_q <= issue_slot[DEPTH:2] | load_claim[DEPTH:2] | mau_claim[DEPTH:2] | up_valid;
      end
    end

    for (genvar k = 1; k < DEPTH; k++) begin : g_slot
      always_ff @(posedge clk) begin
        if (issue_slot[k+1]) begin
          cs_thread_q[k] <= issue_tid[g];
          cs_tag_q[k]    <= issue_tag[g];
          cs_status_q[k] <= cand_dec[g][DEC_ILLEGAL];
          cs_wr_q[k]     <= new_wr;
          cs_fp_q[k]     <= cand_dec[g][DEC_DST_FP];
          cs_rd_q[k]     <= cand_rd;
          cs_source_q[k] <= new_source;
          cs_clear_q[k]  <= cand_dec[g][DEC_PENDING];
        end else if (load_claim[k+1]) begin
          cs_thread_q[k] <= lh_tag_q[6:5];
          cs_tag_q[k]    <= cam_hit_tag;
          cs_status_q[k] <= 1'b0;
          cs_wr_q[k]     <= 1'b1;
          cs_fp_q[k]     <= lh_tag_q[7];
          cs_rd_q[k]     <= lh_tag_q[4:0];
          cs_source_q[k] <= WSRC_W'(1 << WSRC_LOAD);
          cs_clear_q[k]  <= 1'b1;
        end else if (mau_claim[k+1]) begin
          cs_thread_q[k] <= mau_thread_q;
          cs_tag_q[k]    <= mau_tag_q;
          cs_status_q[k] <= 1'b0;
          cs_wr_q[k]     <= 1'b0;
          cs_fp_q[k]     <= 1'b0;
          cs_rd_q[k]     <= '0;
          cs_source_q[k] <= '0;
          cs_clear_q[k]  <= 1'b0;
        end else begin
          cs_thread_q[k] <= up_thread[k+1];
          cs_tag_q[k]    <= up_tag[k+1];
          cs_status_q[k] <= up_status[k+1];
          cs_wr_q[k]     <= up_wr[k+1];
          cs_fp_q[k]     <= up_fp[k+1];
          cs_rd_q[k]     <= up_rd[k+1];
          cs_source_q[k] <= up_source[k+1];
          cs_clear_q[k]  <= up_clear[k+1];
        end
      end
    end

    // slot of the next cycle: the schedule, or a claim made now
    always_comb begin
      if (load_claim[1]) begin
        comp_next_valid[g]  = 1'b1;
        comp_next_thread[g] = lh_tag_q[6:5];
        comp_next_tag[g]    = cam_hit_tag;
        comp_next_status[g] = 1'b0;
        comp_wr             = 1'b1;
        comp_fp             = lh_tag_q[7];
        comp_rd             = lh_tag_q[4:0];
        comp_source         = WSRC_W'(1 << WSRC_LOAD);
      end else if (mau_claim[1]) begin
        comp_next_valid[g]  = 1'b1;
        comp_next_thread[g] = mau_thread_q;
        comp_next_tag[g]    = mau_tag_q;
        comp_next_status[g] = 1'b0;
        comp_wr             = 1'b0;
        comp_fp             = 1'b0;
        comp_rd             = '0;
        comp_source         = '0;
      end else begin
        comp_next_valid[g]  = cs_valid_q[1];
        comp_next_thread[g] = cs_thread_q[1];
        comp_next_tag[g]    = cs_tag_q[1];
        comp_next_status[g] = cs_status_q[1];
        comp_wr             = cs_wr_q[1];
        comp_fp             = cs_fp_q[1];
        comp_rd             = cs_rd_q[1];
        comp_source         = cs_source_q[1];
      end
    end

    assign write_next_valid[g]  = comp_next_valid[g] & comp_wr;
    assign write_next_bank[g]   = {comp_fp & comp_next_thread[g][1], comp_fp & ~comp_next_thread[g][1],
                                   ~comp_fp & comp_next_thread[g][1], ~comp_fp & ~comp_next_thread[g][1]};
    assign write_next_addr[g]   = {comp_next_thread[g][0], comp_rd};
    assign write_next_source[g] = comp_source;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_wr_q <= 1'b0;
      end else begin
        write_wr_q <= write_next_valid[g];
      end
    end

    always_ff @(posedge clk) begin
      write_id_q <= {comp_fp, comp_next_thread[g], comp_rd};
    end

    // ------------------------------------------------------------------------
    // Load-return head copy and outstanding loads
    // ------------------------------------------------------------------------
    assign lhead_grant[g] = load_claim[1] | cs1_load;
    assign lhead_drop[g]  = lh_valid_q & ~lh_claimed_q & ~cam_hit;
    assign issue_load     = issue[g] & cand_dec[g][DEC_LOAD];

    always_comb begin
      cam_alloc = '0;
      for (int j = LOAD_SLOTS - 1; j >= 0; j--) begin
        if (~cam_valid_q[j]) begin
          cam_alloc    = '0;
          cam_alloc[j] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lh_valid_q   <= 1'b0;
        lh_claimed_q <= 1'b0;
        cam_valid_q  <= '0;
      end else begin
        lh_valid_q   <= lhead_next_valid[g];
        lh_claimed_q <= (lh_claimed_q & ~cs1_load) | (|load_claim[DEPTH:2]);
        cam_valid_q  <= (cam_valid_q & ~(cam_match & {LOAD_SLOTS{|load_claim}}))
                        | (cam_alloc & {LOAD_SLOTS{issue_load}});
      end
    end

    always_ff @(posedge clk) begin
      lh_tag_q <= lhead_next_tag[g];
    end

    for (genvar j = 0; j < LOAD_SLOTS; j++) begin : g_cam
      always_ff @(posedge clk) begin
        if (issue_load & cam_alloc[j]) begin
          cam_id_q[j]  <= {cand_dec[g][DEC_DST_FP], issue_tid[g], cand_rd};
          cam_tag_q[j] <= issue_tag[g];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    // A result that is not bypassed from the ALU keeps its register pending
    // until two cycles ahead of its write, when the write port bypass takes
    // over. A load claim of the next two cycles clears it at once.
    logic [7:0] clear_slot_id;
    logic       clear_slot;
    logic       clear_load;

    assign clear_slot_id = {cs_fp_q[2], cs_thread_q[2], cs_rd_q[2]};
    assign clear_slot    = cs_valid_q[2] & cs_clear_q[2];
    assign clear_load    = load_claim[1] | load_claim[2];

    // registers still pending after this cycle's clears
    logic [3:0][63:0] pending_kept;

    for (genvar t = 0; t < 4; t++) begin : g_score
      logic [63:0] clear_mask;

      always_comb begin
        clear_mask = '0;
        if (clear_slot & (clear_slot_id[6:5] == t[1:0])) begin
          clear_mask[{clear_slot_id[7], clear_slot_id[4:0]}] = 1'b1;
        end
        if (clear_load & (lh_tag_q[6:5] == t[1:0])) begin
          clear_mask[{lh_tag_q[7], lh_tag_q[4:0]}] = 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending_q[t] <= '0;
        end else begin
          pending_q[t] <= pending_kept[t] | (dest_onehot[t] & {64{issue_thread[g][t]}});
        end
      end

      assign pending_kept[t] = pending_q[t] & ~clear_mask;
    end

    // ------------------------------------------------------------------------
    // Pending state of the buffered ops
    // ------------------------------------------------------------------------
    // Each buffer slot carries whether its sources and destination are
    // pending, looked up once as the op arrives and kept up to date with the
    // scoreboard, so the pick reads no scoreboard lookup. An arrival fills
    // only slots of its own thread, so its registers go without the thread.
    logic [DEC_W-1:0]  adec;
    logic [2:0][5:0]   arrival_reg;
    logic [2:0]        arrival_use;

    assign adec           = arrival_dec[g];
    assign arrival_reg[0] = {adec[DEC_SRC1_FP], arrival_op[g][OP_RS1_HI:OP_RS1_LO]};
    assign arrival_reg[1] = {adec[DEC_SRC2_FP], arrival_op[g][OP_RS2_HI:OP_RS2_LO]};
    assign arrival_reg[2] = {adec[DEC_DST_FP], arrival_op[g][OP_RD_HI:OP_RD_LO]};
    assign arrival_use    = {adec[DEC_DST], adec[DEC_SRC2], adec[DEC_SRC1]};

    // Each slot's state is computed twice, for an issue of its thread in
    // this cycle and for none, without waiting for the pick.
    for (genvar t = 0; t < 4; t++) begin : g_slot_pend
      localparam int I = 4 * g + t;

      logic [2:0][7:0] head_id;
      logic [2:0][7:0] second_id;
      logic [7:0]      head_dest_id;
      logic [2:0]      second_use;
      logic [2:0]      head_kept;
      logic [2:0]      second_kept;
      logic [2:0]      arrival_pend;
      logic [2:0]      second_issued;
      logic [2:0]      arrival_issued;
      logic [2:0][7:0] next_id_issue;
      logic [2:0][7:0] next_id_idle;
      logic            fill_head_issue;
      logic            fill_head_idle;
      logic            fill_second_issue;
      logic            fill_second_idle;
      logic [2:0]      head_pend_issue;
      logic [2:0]      head_pend_idle;
      logic [2:0]      second_pend_issue;
      logic [2:0]      second_pend_idle;
      logic [2:0]      head_hit_issue;
      logic [2:0]      head_hit_idle;

      // compares with the port's tag, kept apart from the capture select
      (* keep *) logic [2:0] port_hit_issue;
      (* keep *) logic [2:0] port_hit_idle;

      assign head_id[0]   = {head_dec[I][DEC_SRC1_FP], t[1:0], head_op[I][OP_RS1_HI:OP_RS1_LO]};
      assign head_id[1]   = {head_dec[I][DEC_SRC2_FP], t[1:0], head_op[I][OP_RS2_HI:OP_RS2_LO]};
      assign head_id[2]   = {head_dec[I][DEC_DST_FP], t[1:0], head_op[I][OP_RD_HI:OP_RD_LO]};
      assign second_id[0] = {second_dec[I][DEC_SRC1_FP], t[1:0], second_op[I][OP_RS1_HI:OP_RS1_LO]};
      assign second_id[1] = {second_dec[I][DEC_SRC2_FP], t[1:0], second_op[I][OP_RS2_HI:OP_RS2_LO]};
      assign second_id[2] = {second_dec[I][DEC_DST_FP], t[1:0], second_op[I][OP_RD_HI:OP_RD_LO]};
      assign head_dest_id = head_id[2];

      assign second_use = {second_dec[I][DEC_DST], second_dec[I][DEC_SRC2], second_dec[I][DEC_SRC1]};

      for (genvar k = 0; k < 3; k++) begin : g_field
        assign head_kept[k]      = head_pend[t][k]
                                   & ~(clear_slot & (clear_slot_id == head_id[k]))
                                   & ~(clear_load & head_hit[t][k]);
        assign second_kept[k]    = second_pend[t][k]
                                   & ~(clear_slot & (clear_slot_id == second_id[k]))
                                   & ~(clear_load & (lh_tag_q == second_id[k]));

        // Arriving op, this cycle's issue aside. Each thread looks up its own
        // scoreboard with this cycle's clears already applied, so neither the
        // arrival's thread nor a compare comes after the lookup.
        assign arrival_pend[k]   = arrival_use[k] & pending_kept[t][arrival_reg[k]];

        // the head's destination, pending from its own issue
        assign second_issued[k]  = second_use[k] & head_dec[I][DEC_PENDING] & (head_dest_id == second_id[k]);
        assign arrival_issued[k] = arrival_use[k] & head_dec[I][DEC_PENDING]
                                   & ({head_dest_id[7], head_dest_id[4:0]} == arrival_reg[k]);

        // the head op's ids of the next cycle
        assign next_id_issue[k] = fill_head_issue ? (second_valid[I] ? second_id[k]
                                                                     : {arrival_reg[k][5], t[1:0], arrival_reg[k][4:0]})
                                                  : head_id[k];
        assign next_id_idle[k]  = fill_head_idle ? (second_valid[I] ? second_id[k]
                                                                    : {arrival_reg[k][5], t[1:0], arrival_reg[k][4:0]})
                                                 : head_id[k];

        // compares with the next head tag
        assign port_hit_issue[k] = (lhead_port_tag[g] == next_id_issue[k]);
        assign port_hit_idle[k]  = (lhead_port_tag[g] == next_id_idle[k]);
        assign head_hit_issue[k] = lhead_capture[g] ? port_hit_issue[k] : (early_tag == next_id_issue[k]);
        assign head_hit_idle[k]  = lhead_capture[g] ? port_hit_idle[k] : (early_tag == next_id_idle[k]);
      end

      // slot moves of the buffer, with and without an issue of this thread
      assign fill_head_issue   = second_valid[I] | arrival_accept[I];
      assign fill_head_idle    = arrival_accept[I] & ~head_valid[I];
      assign fill_second_issue = arrival_accept[I] & second_valid[I];
      assign fill_second_idle  = arrival_accept[I] & head_valid[I];

      assign head_pend_issue   = fill_head_issue ? (second_valid[I] ? (second_kept | second_issued)
                                                                     : (arrival_pend | arrival_issued))
                                                 : head_kept;
      assign head_pend_idle    = fill_head_idle ? (second_valid[I] ? second_kept : arrival_pend) : head_kept;
      assign second_pend_issue = fill_second_issue ? (arrival_pend | arrival_issued) : (second_kept | second_issued);
      assign second_pend_idle  = fill_second_idle ? arrival_pend : second_kept;

      // both values are registered, and the issue of the thread selects
      // between them in the next cycle
      logic       issued_q;
      logic [2:0] head_pend_issue_q;
      logic [2:0] head_pend_idle_q;
      logic [2:0] second_pend_issue_q;
      logic [2:0] second_pend_idle_q;
      logic [2:0] head_hit_issue_q;
      logic [2:0] head_hit_idle_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          issued_q            <= 1'b0;
          head_pend_issue_q   <= '0;
          head_pend_idle_q    <= '0;
          second_pend_issue_q <= '0;
          second_pend_idle_q  <= '0;
        end else begin
          issued_q            <= issue_thread[g][t];
          head_pend_issue_q   <= head_pend_issue;
          head_pend_idle_q    <= head_pend_idle;
          second_pend_issue_q <= second_pend_issue;
          second_pend_idle_q  <= second_pend_idle;
        end
      end

      // follow the head slot and the head copy, as they carry no reset
      always_ff @(posedge clk) begin
        head_hit_issue_q <= head_hit_issue;
        head_hit_idle_q  <= head_hit_idle;
      end

      assign head_pend[t]   = issued_q ? head_pend_issue_q : head_pend_idle_q;
      assign second_pend[t] = issued_q ? second_pend_issue_q : second_pend_idle_q;
      assign head_hit[t]    = issued_q ? head_hit_issue_q : head_hit_idle_q;

      // the kept state equals a scoreboard lookup
      head_pend_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1)
        head_valid[I] |->
        (head_pend[t] == {head_dec[I][DEC_DST] & pending_q[t][{head_id[2][7], head_id[2][4:0]}],
                          head_dec[I][DEC_SRC2] & pending_q[t][{head_id[1][7], head_id[1][4:0]}],
                          head_dec[I][DEC_SRC1] & pending_q[t][{head_id[0][7], head_id[0][4:0]}]}));

      // the registered compares equal a compare of the head copy with the head op,
      // while the head copy holds a return
      head_hit_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1)
        head_valid[I] && lh_valid_q |->
        (head_hit[t] == {lh_tag_q == head_id[2], lh_tag_q == head_id[1], lh_tag_q == head_id[0]}));
    end

    // ------------------------------------------------------------------------
    // Thread order, branch block, credits, last issue
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            older_q[a][b] <= (a < b);
          end
        end
      end else if (issue[g]) begin
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            if (cand[g][a]) begin
              older_q[a][b] <= 1'b0;
            end else if (cand[g][b]) begin
              older_q[a][b] <= (a != b);
            end
          end
        end
      end
    end

    // Request credits. Both counts are kept as nets, so that the issue of a
    // memory op selects last, and the pick reads a flag of no credit left.
    (* keep *) logic [2:0] credit_kept;
    (* keep *) logic [2:0] credit_taken;
    logic                  issue_memory;

    assign credit_kept  = credit_q + {2'b0, req_accept[g]};
    assign credit_taken = credit_q - {2'b0, ~req_accept[g]};
    assign issue_memory = issue[g] & (cand_dec[g][DEC_LOAD] | cand_dec[g][DEC_STORE]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_empty_q <= (REQ_CREDITS == 0);
      end else begin
        credit_empty_q <= issue_memory ? (credit_taken == 3'd0) : (credit_kept == 3'd0);
      end
    end

    credit_empty_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1)
      credit_empty_q == (credit_q == 3'd0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        branch_block_q <= '0;
        credit_q       <= 3'(REQ_CREDITS);
        last_alu_q     <= 1'b0;
      end else begin
        for (int t = 0; t < 4; t++) begin
          branch_block_q[t] <= {issue_thread[g][t] & cand_dec[g][DEC_BRANCH], branch_block_q[t][2:1]};
        end
        credit_q   <= issue_memory ? credit_taken : credit_kept;
        last_alu_q <= issue[g] & cand_dec[g][DEC_ALU];
      end
    end

    always_ff @(posedge clk) begin
      last_thread_q <= issue_tid[g];
      last_rd_q     <= cand_rd;
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    logic illegal_q;
    logic load_tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        illegal_q  <= 1'b0;
        load_tag_q <= 1'b0;
      end else begin
        illegal_q  <= issue[g] & cand_dec[g][DEC_ILLEGAL] & ~cand_dec[g][DEC_MAU_LEN];
        load_tag_q <= lhead_drop[g];
      end
    end

    assign err_illegal[g]  = illegal_q;
    assign err_load_tag[g] = load_tag_q;
  end

  // --------------------------------------------------------------------------
  // Shared units across groups
  // --------------------------------------------------------------------------
  // Both candidates on one shared unit: the turn bit picks the winner and the
  // other group issues nothing. The MAU and thread multiplies take turns.
  logic       tie;
  logic       mau_request;
  logic       thread_mul;
  logic       mau_wins;
  logic [MUL_D:2] mul_set;

  assign tie         = (&wants_fadd) | (&wants_mul) | (&wants_mau);
  assign mau_request = mau_req_q & ~mul_busy_q[MUL_START];
  assign thread_mul  = |wants_mul;
  assign mau_wins    = mau_request & (~thread_mul | mau_turn_q);

  assign lose[0] = (tie & group_turn_q) | (wants_mul[0] & mau_wins);
  assign lose[1] = (tie & ~group_turn_q) | (wants_mul[1] & mau_wins);

  assign mau_mul_grant = mau_wins;

  // multiplier start slots
  always_comb begin
    mul_set = '0;
    for (int k = MUL_START; k <= MUL_D; k++) begin
      if (k < MUL_START + FP_MUL_PASSES) begin
        mul_set[k] = |issue_mul | mau_wins;
      end else begin
        mul_set[k] = (|(issue_mul & ~issue_fmul)) | mau_wins;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_turn_q <= 1'b0;
      mau_turn_q   <= 1'b0;
      mul_busy_q   <= '0;
      mau_req_q    <= 1'b0;
      mau_finishing_q <= 1'b0;
    end else begin
      group_turn_q <= group_turn_q ^ tie;
      mau_turn_q   <= mau_turn_q ^ (mau_request & thread_mul);
      mul_busy_q   <= mul_set[MUL_D:2] | {1'b0, mul_busy_q[MUL_D-1:2]};
      mau_req_q    <= mau_mul_req;
      mau_finishing_q <= mau_finishing;
    end
  end

  // --------------------------------------------------------------------------
  // MAU op completion
  // --------------------------------------------------------------------------
  // The MAU announces the end of its op three cycles before busy falls. The
  // copy of that pulse claims a completion slot at least two cycles ahead,
  // so the op completes no earlier than the cycle in which busy falls, and
  // the MAU is free before any op picked after the claim reaches it.
  logic mau_announce;

  assign mau_announce = (mau_state_q == MAU_RUN) & mau_finishing_q;
  assign mau_wants[0] = (mau_announce | (mau_state_q == MAU_CLAIM)) & ~mau_group_q;
  assign mau_wants[1] = (mau_announce | (mau_state_q == MAU_CLAIM)) & mau_group_q;

  // The state without an MAU issue is kept as a net, so that the issue
  // selects last.
  (* keep *) logic [1:0] mau_state_kept;
  logic                  mau_start;

  always_comb begin
    mau_state_kept = mau_state_q;
    unique case (mau_state_q)
      MAU_IDLE: begin
        mau_state_kept = MAU_IDLE;
      end
      MAU_RUN: begin
        if (mau_announce) begin
          mau_state_kept = (|mau_claimed) ? MAU_IDLE : MAU_CLAIM;
        end
      end
      default: begin
        if (|mau_claimed) begin
          mau_state_kept = MAU_IDLE;
        end
      end
    endcase
  end

  assign mau_start = (mau_state_q == MAU_IDLE) & (|issue_mau);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mau_state_q <= MAU_IDLE;
    end else begin
      mau_state_q <= mau_start ? MAU_RUN : mau_state_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (mau_state_q == MAU_IDLE) begin
      mau_group_q  <= issue_mau[1];
      mau_thread_q <= issue_mau[1] ? issue_tid[1] : issue_tid[0];
      mau_tag_q    <= issue_mau[1] ? issue_tag[1] : issue_tag[0];
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  logic mau_length_q;
  logic fadd_issued_q;
  logic fmul_issued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mau_length_q  <= 1'b0;
      fadd_issued_q <= 1'b0;
      fmul_issued_q <= 1'b0;
    end else begin
      mau_length_q  <= (issue[0] & cand_dec[0][DEC_MAU_LEN]) | (issue[1] & cand_dec[1][DEC_MAU_LEN]);
      fadd_issued_q <= (issue[0] & cand_dec[0][DEC_FADD]) | (issue[1] & cand_dec[1][DEC_FADD]);
      fmul_issued_q <= |issue_fmul;
    end
  end

  assign err_mau_length = mau_length_q;
  assign fadd_issued    = fadd_issued_q;
  assign fmul_issued    = fmul_issued_q;

endmodule
