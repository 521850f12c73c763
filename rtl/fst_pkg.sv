// ----------------------------------------------------------------------------
// fst_pkg.sv : shared constants, types and code functions
// ----------------------------------------------------------------------------
package fst_pkg;

  // Lane count of the STU (1 to 3). The partitions are hardened with it and
  // take no parameter, so it is set at compile time for every level at once.
`ifdef FST_LANES
  localparam int LANES      = `FST_LANES;
`else
  localparam int LANES      = 2;
`endif

  // Widths
  localparam int INDEX_W    = 9;
  localparam int BANK_W     = 2;
  localparam int ADDR_W     = 7;
  localparam int DATA_W     = 120;
  localparam int CHECK_W    = 8;
  localparam int WORD_W     = DATA_W + CHECK_W;
  localparam int HALF_W     = 64;
  localparam int OPERAND_W  = 64;
  localparam int VALUE_W    = 64;
  localparam int STATUS_W   = 3;
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  // Slot kinds
  typedef logic [1:0] slot_kind_t;
  localparam slot_kind_t SLOT_IDLE   = 2'd0;
  localparam slot_kind_t SLOT_UPDATE = 2'd1;
  localparam slot_kind_t SLOT_RESET  = 2'd2;
  localparam slot_kind_t SLOT_READ   = 2'd3;

  // SU ops
  typedef logic [1:0] op_t;
  localparam op_t OP_NOP   = 2'd0;
  localparam op_t OP_ADD   = 2'd1;
  localparam op_t OP_METER = 2'd2;
  localparam op_t OP_CAS   = 2'd3;

  // Error kinds; bit 1 set means the word is poisoned
  typedef logic [1:0] error_kind_t;
  localparam error_kind_t ERROR_CLEAN         = 2'd0;
  localparam error_kind_t ERROR_CORRECTED     = 2'd1;
  localparam error_kind_t ERROR_UNCORRECTABLE = 2'd2;
  localparam error_kind_t ERROR_POISON        = 2'd3;

  // Poison word, data and check bits
  localparam logic [WORD_W-1:0] POISON_WORD = 128'hBBE0_0000_0000_0000_E000_0000_0000_0000;

  // SU word: reserved bits and ADD count
  localparam int RESERVED_LSB = 117;
  localparam int COUNT_W      = 117;

  // SU word: METER fields
  localparam int STAMP_W     = 61;
  localparam int BUCKET_W    = 26;
  localparam int PROFILE_W   = 4;
  localparam int STAMP_LSB   = 0;
  localparam int TC_LSB      = 61;
  localparam int TP_LSB      = 87;
  localparam int PROFILE_LSB = 113;
  localparam int PROFILES    = 16;
  localparam int RATE_W      = 17;
  localparam int RATE_SHIFT  = 10;
  localparam int ELAPSED_W   = 36;
  localparam int PRODUCT_W   = ELAPSED_W + RATE_W;
  localparam int CREDIT_W    = PRODUCT_W - RATE_SHIFT;
  localparam int LENGTH_W    = 16;

  // SU word: CAS field and operand
  localparam int STATE_W = 32;

  // METER colors
  typedef logic [1:0] color_t;
  localparam color_t COLOR_GREEN  = 2'd0;
  localparam color_t COLOR_YELLOW = 2'd1;
  localparam color_t COLOR_RED    = 2'd2;

  // SU register window, word addresses
  localparam logic [CFG_ADDR_W-1:0] SU_CFG_RSTVAL   = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] SU_CFG_ERD_DATA = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] SU_CFG_ERD_KIND = 8'h08;
  localparam logic [CFG_ADDR_W-1:0] SU_CFG_TIME_LO  = 8'h0C;
  localparam logic [CFG_ADDR_W-1:0] SU_CFG_TIME_HI  = 8'h0D;
  localparam logic [CFG_ADDR_W-1:0] SU_CFG_PROFILE  = 8'h40;

  // STU register window, word addresses
  localparam logic [CFG_ADDR_W-1:0] STU_CFG_RSTVAL   = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] STU_CFG_ERD_DATA = 8'h20;
  localparam logic [CFG_ADDR_W-1:0] STU_CFG_ERD_KIND = 8'h24;

  // Hamming position of data bit i: the (i+1)-th non-power of two from 3
  typedef logic [DATA_W-1:0][6:0] positions_t;

  function automatic positions_t build_positions();
    positions_t  positions;
    int unsigned seen;
    positions = '0;
    seen      = 0;
    for (int unsigned candidate = 3; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        positions[seen] = 7'(candidate);
        seen++;
      end
    end
    return positions;
  endfunction

  localparam positions_t DATA_POSITION = build_positions();

  // Data bits that feed each check bit; check bit 7 folds in check bits 0 to
  // 6, which leaves the data bits whose position has an even number of ones.
  typedef logic [CHECK_W-1:0][DATA_W-1:0] masks_t;

  function automatic masks_t build_masks();
    masks_t masks;
    for (int unsigned i = 0; i < DATA_W; i++) begin
      for (int unsigned j = 0; j < 7; j++) begin
        masks[j][i] = DATA_POSITION[i][j];
      end
      masks[7][i] = ~^DATA_POSITION[i];
    end
    return masks;
  endfunction

  localparam masks_t CHECK_MASK = build_masks();

endpackage
