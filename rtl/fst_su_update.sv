// ----------------------------------------------------------------------------
// fst_su_update.sv : ADD, METER and CAS update logic, cycle 5
// ----------------------------------------------------------------------------
module fst_su_update
  import fst_pkg::*;
(
  input  op_t                  op,
  input  logic [OPERAND_W-1:0] operand,
  input  logic [DATA_W-1:0]    word,
  input  logic                 poison,

  // Refill from cycle 4
  input  logic [PRODUCT_W-1:0]  product_sum_c,
  input  logic [PRODUCT_W-1:0]  product_carry_c,
  input  logic [RATE_SHIFT-1:0] phase_c,
  input  logic [PRODUCT_W-1:0]  product_sum_p,
  input  logic [PRODUCT_W-1:0]  product_carry_p,
  input  logic [RATE_SHIFT-1:0] phase_p,
  input  logic                 full,
  input  logic [BUCKET_W-1:0]  burst_c,
  input  logic [BUCKET_W-1:0]  burst_p,
  input  logic                 burst_short_c,
  input  logic                 burst_short_p,
  input  logic [BUCKET_W-1:0]  burst_charged_c,
  input  logic [BUCKET_W-1:0]  burst_charged_p,
  input  logic [STAMP_W-1:0]   stamp,

  output logic [DATA_W-1:0]    result,
  output logic [VALUE_W-1:0]   value,
  output logic                 flag
);

  // ADD
  logic [COUNT_W-1:0] count;

  assign count = word[COUNT_W-1:0] + COUNT_W'(operand);

  // CAS
  logic [STATE_W-1:0] state;
  logic               swap;

  assign state = word[STATE_W-1:0];
  assign swap  = state == operand[2*STATE_W-1:STATE_W];

  // METER: the product arrives in carry-save form with the phase beside
  // it. Their low ten bits add up to at most two carries into the credit. A
  // credit of 2^26 or more fills any bucket, and below that the low 26 bits of
  // each part add up exactly, so the bucket sum, its compares with the burst
  // and the length, and the charge are each one multi-operand add; only muxes
  // follow them. The burst's own compare and charge come from cycle 4.
  localparam int WIDE_W = BUCKET_W + 3;

  logic [BUCKET_W-1:0]   tc;
  logic [BUCKET_W-1:0]   tp;
  logic [LENGTH_W-1:0]   length;
  logic [RATE_SHIFT+1:0] round_c;
  logic [RATE_SHIFT+1:0] round_p;
  logic [1:0]            carry_in_c;
  logic [1:0]            carry_in_p;
  logic [CREDIT_W-1:0]   credit_c;
  logic [CREDIT_W-1:0]   credit_p;
  logic [BUCKET_W-1:0]   part_sum_c;
  logic [BUCKET_W-1:0]   part_carry_c;
  logic [BUCKET_W-1:0]   part_sum_p;
  logic [BUCKET_W-1:0]   part_carry_p;
  logic                  fill_c;
  logic                  fill_p;
  logic [BUCKET_W-1:0]   sum_c;
  logic [BUCKET_W-1:0]   sum_p;
  logic [WIDE_W-1:0]     excess_c;
  logic [WIDE_W-1:0]     excess_p;
  logic [WIDE_W-1:0]     remain_c;
  logic [WIDE_W-1:0]     remain_p;
  logic                  cap_c;
  logic                  cap_p;
  logic [BUCKET_W-1:0]   level_c;
  logic [BUCKET_W-1:0]   level_p;
  logic                  short_c;
  logic                  short_p;
  logic [BUCKET_W-1:0]   charged_c;
  logic [BUCKET_W-1:0]   charged_p;
  color_t                color;
  logic [BUCKET_W-1:0]   next_tc;
  logic [BUCKET_W-1:0]   next_tp;

  assign tc     = word[TC_LSB +: BUCKET_W];
  assign tp     = word[TP_LSB +: BUCKET_W];
  assign length = operand[LENGTH_W-1:0];

  assign round_c    = (RATE_SHIFT+2)'(product_sum_c[RATE_SHIFT-1:0]) +
                      (RATE_SHIFT+2)'(product_carry_c[RATE_SHIFT-1:0]) + (RATE_SHIFT+2)'(phase_c);
  assign round_p    = (RATE_SHIFT+2)'(product_sum_p[RATE_SHIFT-1:0]) +
                      (RATE_SHIFT+2)'(product_carry_p[RATE_SHIFT-1:0]) + (RATE_SHIFT+2)'(phase_p);
  assign carry_in_c = 2'(round_c >> RATE_SHIFT);
  assign carry_in_p = 2'(round_p >> RATE_SHIFT);

  assign credit_c = CREDIT_W'(product_sum_c >> RATE_SHIFT) +
                    CREDIT_W'(product_carry_c >> RATE_SHIFT) + CREDIT_W'(carry_in_c);
  assign credit_p = CREDIT_W'(product_sum_p >> RATE_SHIFT) +
                    CREDIT_W'(product_carry_p >> RATE_SHIFT) + CREDIT_W'(carry_in_p);
  assign fill_c   = full || credit_c >= CREDIT_W'(1) << BUCKET_W;
  assign fill_p   = full || credit_p >= CREDIT_W'(1) << BUCKET_W;

  assign part_sum_c   = product_sum_c[RATE_SHIFT +: BUCKET_W];
  assign part_carry_c = product_carry_c[RATE_SHIFT +: BUCKET_W];
  assign part_sum_p   = product_sum_p[RATE_SHIFT +: BUCKET_W];
  assign part_carry_p = product_carry_p[RATE_SHIFT +: BUCKET_W];

  assign sum_c = tc + part_sum_c + part_carry_c + BUCKET_W'(carry_in_c);
  assign sum_p = tp + part_sum_p + part_carry_p + BUCKET_W'(carry_in_p);

  assign excess_c = WIDE_W'(tc) + WIDE_W'(part_sum_c) + WIDE_W'(part_carry_c) +
                    WIDE_W'(carry_in_c) - WIDE_W'(burst_c);
  assign excess_p = WIDE_W'(tp) + WIDE_W'(part_sum_p) + WIDE_W'(part_carry_p) +
                    WIDE_W'(carry_in_p) - WIDE_W'(burst_p);
  assign remain_c = WIDE_W'(tc) + WIDE_W'(part_sum_c) + WIDE_W'(part_carry_c) +
                    WIDE_W'(carry_in_c) - WIDE_W'(length);
  assign remain_p = WIDE_W'(tp) + WIDE_W'(part_sum_p) + WIDE_W'(part_carry_p) +
                    WIDE_W'(carry_in_p) - WIDE_W'(length);

  assign cap_c = fill_c || !excess_c[WIDE_W-1];
  assign cap_p = fill_p || !excess_p[WIDE_W-1];

  assign level_c   = cap_c ? burst_c         : sum_c;
  assign level_p   = cap_p ? burst_p         : sum_p;
  assign short_c   = cap_c ? burst_short_c   : remain_c[WIDE_W-1];
  assign short_p   = cap_p ? burst_short_p   : remain_p[WIDE_W-1];
  assign charged_c = cap_c ? burst_charged_c : remain_c[BUCKET_W-1:0];
  assign charged_p = cap_p ? burst_charged_p : remain_p[BUCKET_W-1:0];

  always_comb begin
    if (short_p) begin
      color   = COLOR_RED;
      next_tc = level_c;
      next_tp = level_p;
    end else if (short_c) begin
      color   = COLOR_YELLOW;
      next_tc = level_c;
      next_tp = charged_p;
    end else begin
      color   = COLOR_GREEN;
      next_tc = charged_c;
      next_tp = charged_p;
    end
  end

  // New word and value; a poisoned word suppresses the update
  always_comb begin
    result = word;
    value  = '0;
    flag   = 1'b0;
    case (op)
      OP_ADD: begin
        result[COUNT_W-1:0] = count;
        value               = count[VALUE_W-1:0];
      end
      OP_METER: begin
        result[STAMP_LSB +: STAMP_W] = stamp;
        result[TC_LSB +: BUCKET_W]   = next_tc;
        result[TP_LSB +: BUCKET_W]   = next_tp;
        value                        = VALUE_W'(color);
      end
      OP_CAS: begin
        if (swap) result[STATE_W-1:0] = operand[STATE_W-1:0];
        value = VALUE_W'(state);
        flag  = swap;
      end
      default: ;
    endcase
    if (poison) begin
      value = '0;
      flag  = 1'b0;
    end
  end

endmodule
