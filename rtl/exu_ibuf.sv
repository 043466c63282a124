// ============================================================================
// exu_ibuf.sv: per-thread op buffers and front-end credits
// ============================================================================

module exu_ibuf
  import exu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // front end
  input  logic                        fe_valid,
  input  logic [1:0]                  fe_thread,
  input  logic [OP_W-1:0]             fe_op,
  output logic [3:0]                  fe_credit,

  // pick and redirect
  input  logic [3:0]                  pop,
  input  logic                        redirect_valid,
  input  logic [1:0]                  redirect_thread,

  // buffer heads
  output logic [3:0]                  head_valid,
  output logic [3:0][OP_W-1:0]        head_op,
  output logic [3:0][DEC_W-1:0]       head_dec,

  // arrivals taken, for the pick's register state of each slot
  output logic [OP_W-1:0]             arrival_op,
  output logic [DEC_W-1:0]            arrival_dec,
  output logic [3:0]                  second_valid,
  output logic [3:0][OP_W-1:0]        second_op,
  output logic [3:0][DEC_W-1:0]       second_dec,
  output logic [3:0]                  accept,

  output logic                        overflow
);

  localparam int ENTRY_W = DEC_W + OP_W;

  // --------------------------------------------------------------------------
  // Predecode
  // --------------------------------------------------------------------------
  logic [3:0]       unit;
  logic [3:0]       func;
  logic [4:0]       length;
  logic [15:0]      unit_is;
  logic             func_zero;
  logic             func_one;
  logic             func_two;
  logic             func_five;
  logic             func_seven;
  logic             length_bad;
  logic             legal_alu;
  logic             legal_branch;
  logic             legal_load;
  logic             legal_store;
  logic             legal_imul;
  logic             legal_fadd;
  logic             legal_fmul;
  logic             legal_mau;
  logic             legal_spad;
  logic             spad_read;
  logic             spad_write;
  logic             alu_mov;
  logic             imm_sel;
  logic             fp_data;
  logic [DEC_W-1:0] dec;

  // The op arrives late in the cycle, so every flag is a flat sum of
  // products of the unit decode and a function range.
  assign unit    = fe_op[OP_UNIT_HI:OP_UNIT_LO];
  assign func    = fe_op[OP_FUNC_HI:OP_FUNC_LO];
  assign length  = fe_op[4:0];
  assign imm_sel = fe_op[OP_IMM_SEL];
  assign fp_data = fe_op[OP_FP_DATA];

  for (genvar u = 0; u < 16; u++) begin : g_unit
    assign unit_is[u] = (unit == u[3:0]);
  end

  assign func_zero  = (func == 4'd0);
  assign func_one   = (func[3:1] == 3'd0);
  assign func_two   = (func[3:2] == 2'd0) & ~(func[1] & func[0]);
  assign func_five  = ~func[3] & ~(func[2] & func[1]);
  assign func_seven = ~func[3];
  assign length_bad = (length == 5'd0) | (length[4] & (length[3:0] != 4'd0));

  assign legal_alu    = (unit_is[UNIT_ALU] & func_seven) | (unit_is[UNIT_SHIFT] & func_two);
  assign legal_branch = unit_is[UNIT_BRANCH] & func_five;
  assign legal_load   = unit_is[UNIT_LOAD] & func_zero;
  assign legal_store  = unit_is[UNIT_STORE] & func_zero;
  assign legal_imul   = unit_is[UNIT_IMUL] & func_one;
  assign legal_fadd   = unit_is[UNIT_FADD] & func_one;
  assign legal_fmul   = unit_is[UNIT_FMUL] & func_zero;
  assign legal_mau    = unit_is[UNIT_MAU] & func_zero & ~length_bad;
  assign spad_read    = unit_is[UNIT_SPAD] & func_zero;
  assign spad_write   = unit_is[UNIT_SPAD] & (func == SPAD_WRITE);
  assign legal_spad   = unit_is[UNIT_SPAD] & func_one;
  assign alu_mov      = unit_is[UNIT_ALU] & (func == ALU_MOV);

  always_comb begin
    dec               = '0;
    dec[DEC_ALU]      = legal_alu;
    dec[DEC_BRANCH]   = legal_branch;
    dec[DEC_LOAD]     = legal_load;
    dec[DEC_STORE]    = legal_store;
    dec[DEC_IMUL]     = legal_imul;
    dec[DEC_FADD]     = legal_fadd;
    dec[DEC_FMUL]     = legal_fmul;
    dec[DEC_MAU]      = legal_mau;
    dec[DEC_SPAD]     = legal_spad;
    dec[DEC_ILLEGAL]  = ~(legal_alu | legal_branch | legal_load | legal_store | legal_imul
                          | legal_fadd | legal_fmul | legal_mau | legal_spad);
    dec[DEC_LAT_ALU]  = ~(legal_load | legal_imul | legal_fadd | legal_fmul | legal_mau | legal_spad);
    dec[DEC_LAT_SPAD] = legal_spad;
    dec[DEC_LAT_FADD] = legal_fadd;
    dec[DEC_LAT_IMUL] = legal_imul;
    dec[DEC_LAT_FMUL] = legal_fmul;
    dec[DEC_SRC1]     = (legal_alu & ~alu_mov) | legal_branch | legal_load | legal_store | legal_imul
                        | legal_fadd | legal_fmul;
    dec[DEC_SRC1_FP]  = legal_fadd | legal_fmul;
    dec[DEC_SRC2]     = (legal_alu & ~imm_sel) | legal_branch | legal_store | legal_imul | legal_fadd
                        | legal_fmul | spad_write;
    dec[DEC_SRC2_FP]  = legal_fadd | legal_fmul | (legal_store & fp_data);
    dec[DEC_DST]      = legal_alu | legal_load | legal_imul | legal_fadd | legal_fmul | spad_read;
    dec[DEC_DST_FP]   = legal_fadd | legal_fmul | (legal_load & fp_data);
    dec[DEC_PENDING]  = legal_load | legal_imul | legal_fadd | legal_fmul | spad_read;
    dec[DEC_MAU_LEN]  = unit_is[UNIT_MAU] & func_zero & length_bad;
  end

  // --------------------------------------------------------------------------
  // Thread buffers
  // --------------------------------------------------------------------------
  // Slot 0 is the head. A pick reaches only the gate enable of slot 0,
  // because slot 0 can only take slot 1 while slot 1 is full.
  logic [ENTRY_W-1:0]         fe_entry;
  logic [3:0]                 valid0_q;
  logic [3:0]                 valid1_q;
  logic [3:0][1:0]            owed_q;
  logic [3:0]                 credit_q;
  logic [3:0]                 arrive;
  logic [3:0]                 full;
  logic [3:0]                 discard;
  logic [3:0]                 valid0_kept;
  logic [3:0]                 load0;
  logic [3:0]                 load1;
  logic [3:0][1:0]            owed_drained;
  logic [3:0][1:0]            discarded;
  logic [3:0][1:0]            owed_idle;
  logic [3:0][1:0]            owed_popped;
  logic                       overflow_q;
  logic [3:0]                 grant_wait_q;
  logic                       grant_open;

  assign fe_entry = {dec, fe_op};

  // --------------------------------------------------------------------------
  // First credit grant
  // --------------------------------------------------------------------------
  // The front end synchronizes core_rst_n on its own and can leave reset some
  // cycles after the cluster, so the first credits wait CREDIT_WAIT cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_wait_q <= 4'(CREDIT_WAIT);
    end else if (!grant_open) begin
      grant_wait_q <= grant_wait_q - 4'd1;
    end
  end

  assign grant_open = (grant_wait_q == 4'd0);

  for (genvar t = 0; t < 4; t++) begin : g_thread
    logic               gclk0;
    logic               gclk1;
    logic [ENTRY_W-1:0] slot0_q;
    logic [ENTRY_W-1:0] slot1_q;

    assign arrive[t]      = fe_valid & (fe_thread == t[1:0]);
    assign full[t]        = valid0_q[t] & valid1_q[t];
    assign discard[t]     = redirect_valid & (redirect_thread == t[1:0]);
    assign accept[t]      = arrive[t] & ~full[t] & ~discard[t];
    assign valid0_kept[t] = pop[t] ? valid1_q[t] : valid0_q[t];
    assign load0[t]       = (pop[t] & valid1_q[t]) | (accept[t] & ~valid0_kept[t]);
    assign load1[t]       = accept[t] & valid0_kept[t];

    // Credits owed back to the front end. A pick adds one, and the pick
    // selects last, because it comes late in the cycle.
    assign owed_drained[t] = owed_q[t] - {1'b0, (owed_q[t] != 2'd0) & grant_open};
    assign discarded[t]    = {1'b0, valid0_q[t]} + {1'b0, valid1_q[t]} + {1'b0, arrive[t] & ~full[t]};
    assign owed_idle[t]    = discard[t] ? (owed_drained[t] + discarded[t]) : owed_drained[t];
    assign owed_popped[t]  = owed_drained[t] + 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid0_q[t] <= 1'b0;
        valid1_q[t] <= 1'b0;
        owed_q[t]   <= 2'd2;
        credit_q[t] <= 1'b0;
      end else begin
        valid0_q[t] <= ~discard[t] & (valid0_kept[t] | accept[t]);
        valid1_q[t] <= ~discard[t] & ((valid1_q[t] & ~pop[t]) | load1[t]);
        owed_q[t]   <= (pop[t] & ~discard[t]) ? owed_popped[t] : owed_idle[t];
        credit_q[t] <= (owed_q[t] != 2'd0) & grant_open;
      end
    end

    // slot payload
    exu_clock_gate u_gate0 (
      .clk     (clk),
      .enable  (load0[t] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gclk0)
    );

    exu_clock_gate u_gate1 (
      .clk     (clk),
      .enable  (load1[t] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gclk1)
    );

    always_ff @(posedge gclk0) begin
      slot0_q <= valid1_q[t] ? slot1_q : fe_entry;
    end

    always_ff @(posedge gclk1) begin
      slot1_q <= fe_entry;
    end

    assign head_valid[t]   = valid0_q[t];
    assign head_op[t]      = slot0_q[OP_W-1:0];
    assign head_dec[t]     = slot0_q[ENTRY_W-1:OP_W];
    assign second_valid[t] = valid1_q[t];
    assign second_op[t]    = slot1_q[OP_W-1:0];
    assign second_dec[t]   = slot1_q[ENTRY_W-1:OP_W];
  end

  // --------------------------------------------------------------------------
  // Overflow error
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= |(arrive & full);
    end
  end

  assign arrival_op  = fe_op;
  assign arrival_dec = dec;
  assign fe_credit   = credit_q;
  assign overflow   = overflow_q;

endmodule
