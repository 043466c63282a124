// ============================================================================
// exu_pkg.sv: shared parameters, op fields and latencies
// ============================================================================

package exu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int THREADS        = 8;
  localparam int GROUPS         = 2;
  localparam int GROUP_THREADS  = 4;
  localparam int OP_W           = 96;
  localparam int TAG_W          = 6;
  localparam int LSU_TAG_W      = 8;
  localparam int XLEN           = 64;
  localparam int SCAN_CHAINS    = 12;
  localparam int ERR_SOURCES    = 7;
  localparam int EVENT_COUNTERS = 8;

  // multiplier bits taken in one pass of the array (18 to 53)
  localparam int MUL_COLUMNS    = 27;

  localparam int FP_MUL_PASSES  = (53 + MUL_COLUMNS - 1) / MUL_COLUMNS;
  localparam int INT_MUL_PASSES = (64 + MUL_COLUMNS - 1) / MUL_COLUMNS;

  // --------------------------------------------------------------------------
  // Op fields
  // --------------------------------------------------------------------------
  localparam int OP_UNIT_HI   = 95;
  localparam int OP_UNIT_LO   = 92;
  localparam int OP_FUNC_HI   = 91;
  localparam int OP_FUNC_LO   = 88;
  localparam int OP_RD_HI     = 87;
  localparam int OP_RD_LO     = 83;
  localparam int OP_RS1_HI    = 82;
  localparam int OP_RS1_LO    = 78;
  localparam int OP_RS2_HI    = 77;
  localparam int OP_RS2_LO    = 73;
  localparam int OP_IMM_SEL   = 72;
  localparam int OP_PREDICT   = 71;
  localparam int OP_TAG_HI    = 70;
  localparam int OP_TAG_LO    = 65;
  localparam int OP_FP_DATA   = 64;
  localparam int OP_IMM_HI    = 63;
  localparam int OP_IMM_LO    = 0;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  localparam logic [3:0] UNIT_ALU    = 4'd0;
  localparam logic [3:0] UNIT_SHIFT  = 4'd1;
  localparam logic [3:0] UNIT_BRANCH = 4'd2;
  localparam logic [3:0] UNIT_LOAD   = 4'd3;
  localparam logic [3:0] UNIT_STORE  = 4'd4;
  localparam logic [3:0] UNIT_IMUL   = 4'd5;
  localparam logic [3:0] UNIT_FADD   = 4'd6;
  localparam logic [3:0] UNIT_FMUL   = 4'd7;
  localparam logic [3:0] UNIT_MAU    = 4'd8;
  localparam logic [3:0] UNIT_SPAD   = 4'd9;

  // ALU functions
  localparam logic [3:0] ALU_ADD  = 4'd0;
  localparam logic [3:0] ALU_SUB  = 4'd1;
  localparam logic [3:0] ALU_AND  = 4'd2;
  localparam logic [3:0] ALU_OR   = 4'd3;
  localparam logic [3:0] ALU_XOR  = 4'd4;
  localparam logic [3:0] ALU_SLT  = 4'd5;
  localparam logic [3:0] ALU_SLTU = 4'd6;
  localparam logic [3:0] ALU_MOV  = 4'd7;

  // shifter functions
  localparam logic [3:0] SHIFT_SLL = 4'd0;
  localparam logic [3:0] SHIFT_SRL = 4'd1;
  localparam logic [3:0] SHIFT_SRA = 4'd2;

  // branch conditions
  localparam logic [3:0] BR_EQ  = 4'd0;
  localparam logic [3:0] BR_NE  = 4'd1;
  localparam logic [3:0] BR_LT  = 4'd2;
  localparam logic [3:0] BR_GE  = 4'd3;
  localparam logic [3:0] BR_LTU = 4'd4;
  localparam logic [3:0] BR_GEU = 4'd5;

  // multiply, FP and scratchpad functions
  localparam logic [3:0] IMUL_LO   = 4'd0;
  localparam logic [3:0] IMUL_HIU  = 4'd1;
  localparam logic [3:0] FADD_ADD  = 4'd0;
  localparam logic [3:0] FADD_SUB  = 4'd1;
  localparam logic [3:0] FMUL_MUL  = 4'd0;
  localparam logic [3:0] MAU_MONT  = 4'd0;
  localparam logic [3:0] SPAD_READ = 4'd0;
  localparam logic [3:0] SPAD_WRITE = 4'd1;

  // load-store request kinds
  localparam logic LSU_LOAD  = 1'b0;
  localparam logic LSU_STORE = 1'b1;

  // --------------------------------------------------------------------------
  // Latencies, counted from the pick cycle
  // --------------------------------------------------------------------------
  // The write cycle is the cycle in which a result register drives its bank's
  // write port; the macro takes the word at the end of that cycle.
  localparam int LAT_ALU      = 3;
  localparam int LAT_SPAD     = 4;
  localparam int MUL_START    = 2;
  localparam int LAT_IMUL     = MUL_START + INT_MUL_PASSES + 4;
  localparam int LAT_FADD     = 6;
  localparam int LAT_FMUL     = MUL_START + FP_MUL_PASSES + 6;
  localparam int MAU_ANNOUNCE = 3;

  // --------------------------------------------------------------------------
  // Error sources, bit positions in the error status
  // --------------------------------------------------------------------------
  localparam int ERR_FE0_OVERFLOW = 0;
  localparam int ERR_FE1_OVERFLOW = 1;
  localparam int ERR_ILLEGAL0     = 2;
  localparam int ERR_ILLEGAL1     = 3;
  localparam int ERR_LOAD_TAG0    = 4;
  localparam int ERR_LOAD_TAG1    = 5;
  localparam int ERR_MAU_LENGTH   = 6;

  // --------------------------------------------------------------------------
  // Core pipeline sizes
  // --------------------------------------------------------------------------
  localparam int REQ_CREDITS  = 4;
  localparam int CREDIT_WAIT  = 14;
  localparam int LOAD_ENTRIES = 3;
  localparam int LOAD_SLOTS   = 16;
  localparam int SCHED_DEPTH  = (LAT_FMUL > LAT_IMUL) ? LAT_FMUL : LAT_IMUL;

  // --------------------------------------------------------------------------
  // Predecoded op flags, held beside each buffer entry
  // --------------------------------------------------------------------------
  localparam int DEC_ALU      = 0;
  localparam int DEC_BRANCH   = 1;
  localparam int DEC_LOAD     = 2;
  localparam int DEC_STORE    = 3;
  localparam int DEC_IMUL     = 4;
  localparam int DEC_FADD     = 5;
  localparam int DEC_FMUL     = 6;
  localparam int DEC_MAU      = 7;
  localparam int DEC_SPAD     = 8;
  localparam int DEC_ILLEGAL  = 9;
  localparam int DEC_LAT_ALU  = 10;
  localparam int DEC_LAT_SPAD = 11;
  localparam int DEC_LAT_FADD = 12;
  localparam int DEC_LAT_IMUL = 13;
  localparam int DEC_LAT_FMUL = 14;
  localparam int DEC_SRC1     = 15;
  localparam int DEC_SRC1_FP  = 16;
  localparam int DEC_SRC2     = 17;
  localparam int DEC_SRC2_FP  = 18;
  localparam int DEC_DST      = 19;
  localparam int DEC_DST_FP   = 20;
  localparam int DEC_PENDING  = 21;
  localparam int DEC_MAU_LEN  = 22;
  localparam int DEC_W        = 23;

  // --------------------------------------------------------------------------
  // Bank write sources, one-hot in the write stage
  // --------------------------------------------------------------------------
  localparam int WSRC_ALU    = 0;
  localparam int WSRC_LOAD   = 1;
  localparam int WSRC_MUL_LO = 2;
  localparam int WSRC_MUL_HI = 3;
  localparam int WSRC_FADD   = 4;
  localparam int WSRC_FMUL   = 5;
  localparam int WSRC_SPAD   = 6;
  localparam int WSRC_W      = 7;

endpackage
