// ----------------------------------------------------------------------------
// update_match_tb.sv : grade's METER and ADD update against the base's
// ----------------------------------------------------------------------------
module update_match_tb;
  import fst_pkg::*;

  // Update inputs
  op_t                   op;
  logic [OPERAND_W-1:0]  operand;
  logic [DATA_W-1:0]     word;
  logic                  poison;
  logic [ELAPSED_W-1:0]  elapsed;
  logic [RATE_W-1:0]     rate_c;
  logic [RATE_W-1:0]     rate_p;
  logic [RATE_SHIFT-1:0] phase_c;
  logic [RATE_SHIFT-1:0] phase_p;
  logic                  full;
  logic [BUCKET_W-1:0]   burst_c;
  logic [BUCKET_W-1:0]   burst_p;
  logic                  burst_short_c;
  logic                  burst_short_p;
  logic [BUCKET_W-1:0]   burst_charged_c;
  logic [BUCKET_W-1:0]   burst_charged_p;
  logic [STAMP_W-1:0]    stamp;

  // Base composition
  logic [PRODUCT_W-1:0] base_sum_c;
  logic [PRODUCT_W-1:0] base_carry_c;
  logic [PRODUCT_W-1:0] base_sum_p;
  logic [PRODUCT_W-1:0] base_carry_p;
  logic [DATA_W-1:0]    base_result;
  logic [VALUE_W-1:0]   base_value;
  logic                 base_flag;

  base_meter_product u_base_product_c (
    .elapsed (elapsed),
    .rate    (rate_c),
    .sum     (base_sum_c),
    .carry   (base_carry_c)
  );

  base_meter_product u_base_product_p (
    .elapsed (elapsed),
    .rate    (rate_p),
    .sum     (base_sum_p),
    .carry   (base_carry_p)
  );

  base_su_update u_base_update (
    .op              (op),
    .operand         (operand),
    .word            (word),
    .poison          (poison),
    .product_sum_c   (base_sum_c),
    .product_carry_c (base_carry_c),
    .phase_c         (phase_c),
    .product_sum_p   (base_sum_p),
    .product_carry_p (base_carry_p),
    .phase_p         (phase_p),
    .full            (full),
    .burst_c         (burst_c),
    .burst_p         (burst_p),
    .burst_short_c   (burst_short_c),
    .burst_short_p   (burst_short_p),
    .burst_charged_c (burst_charged_c),
    .burst_charged_p (burst_charged_p),
    .stamp           (stamp),
    .result          (base_result),
    .value           (base_value),
    .flag            (base_flag)
  );

  // Grade composition
  logic [PRODUCT_W-1:0] grade_sum_c;
  logic [PRODUCT_W-1:0] grade_carry_c;
  logic [PRODUCT_W-1:0] grade_sum_p;
  logic [PRODUCT_W-1:0] grade_carry_p;
  logic [DATA_W-1:0]    grade_result;
  logic [VALUE_W-1:0]   grade_value;
  logic                 grade_flag;

  fst_meter_product u_grade_product_c (
    .elapsed (elapsed),
    .rate    (rate_c),
    .sum     (grade_sum_c),
    .carry   (grade_carry_c)
  );

  fst_meter_product u_grade_product_p (
    .elapsed (elapsed),
    .rate    (rate_p),
    .sum     (grade_sum_p),
    .carry   (grade_carry_p)
  );

  fst_su_update u_grade_update (
    .op              (op),
    .operand         (operand),
    .word            (word),
    .poison          (poison),
    .product_sum_c   (grade_sum_c),
    .product_carry_c (grade_carry_c),
    .phase_c         (phase_c),
    .product_sum_p   (grade_sum_p),
    .product_carry_p (grade_carry_p),
    .phase_p         (phase_p),
    .full            (full),
    .burst_c         (burst_c),
    .burst_p         (burst_p),
    .burst_short_c   (burst_short_c),
    .burst_short_p   (burst_short_p),
    .burst_charged_c (burst_charged_c),
    .burst_charged_p (burst_charged_p),
    .stamp           (stamp),
    .result          (grade_result),
    .value           (grade_value),
    .flag            (grade_flag)
  );

  // Random draws
  function automatic logic [127:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] random_scaled(input int width);
    return random_wide() & ((128'(1) << $urandom_range(0, width)) - 128'(1));
  endfunction

  function automatic logic [127:0] near(input logic [127:0] center);
    return center + 128'($urandom_range(0, 8)) - 128'(4);
  endfunction

  // Rates with runs of ones, lone bits and alternation
  function automatic logic [RATE_W-1:0] pick_rate();
    case ($urandom_range(0, 9))
      0:       return '0;
      1:       return RATE_W'(1);
      2:       return '1;
      3:       return RATE_W'(17'h0AAAA);
      4:       return RATE_W'(17'h15555);
      5:       return RATE_W'(1) << $urandom_range(0, RATE_W - 1);
      6:       return ~(RATE_W'(1) << $urandom_range(0, RATE_W - 1));
      7:       return RATE_W'(random_scaled(RATE_W));
      default: return RATE_W'($urandom());
    endcase
  endfunction

  // Elapsed times, some putting the credit near 2^26
  function automatic logic [ELAPSED_W-1:0] pick_elapsed(input logic [RATE_W-1:0] rate);
    case ($urandom_range(0, 10))
      0:       return '0;
      1:       return ELAPSED_W'(1);
      2:       return '1;
      3:       return ELAPSED_W'(near(128'(1) << 26));
      4:       return '1 - ELAPSED_W'($urandom_range(0, 8));
      5:       return ELAPSED_W'(near(128'(1) << $urandom_range(1, ELAPSED_W - 1)));
      6, 7:    return ELAPSED_W'(((128'(1) << 36) - 128'(4096) + 128'($urandom_range(0, 8192))) /
                                 128'(rate == '0 ? RATE_W'(1) : rate));
      8:       return ELAPSED_W'(random_scaled(ELAPSED_W));
      default: return ELAPSED_W'(random_wide());
    endcase
  endfunction

  // Phases and bursts
  function automatic logic [RATE_SHIFT-1:0] pick_phase();
    case ($urandom_range(0, 3))
      0:       return '0;
      1:       return '1;
      default: return RATE_SHIFT'($urandom());
    endcase
  endfunction

  function automatic logic [BUCKET_W-1:0] pick_burst();
    case ($urandom_range(0, 5))
      0:       return '0;
      1:       return BUCKET_W'(1);
      2:       return '1;
      3:       return BUCKET_W'(random_scaled(BUCKET_W));
      default: return BUCKET_W'($urandom());
    endcase
  endfunction

  // Bucket levels, some landing level + credit on the burst
  function automatic logic [BUCKET_W-1:0] pick_level(input logic [BUCKET_W-1:0] burst,
                                                     input logic [43:0]         credit);
    case ($urandom_range(0, 7))
      0:       return '0;
      1:       return burst;
      2:       return BUCKET_W'(near(128'(burst)));
      3, 4:    return BUCKET_W'(near(128'(burst) - 128'(credit)));
      5:       return BUCKET_W'(random_scaled(BUCKET_W));
      default: return BUCKET_W'($urandom());
    endcase
  endfunction

  // Credit as the base forms it
  function automatic logic [43:0] credit_of(input logic [RATE_W-1:0]     rate,
                                            input logic [RATE_SHIFT-1:0] phase);
    return 44'((64'(elapsed) * 64'(rate) + 64'(phase)) >> RATE_SHIFT);
  endfunction

  // Carry out of the grade's parts, bits 35:10, which its update corrects
  function automatic logic [1:0] window_carry(input logic [PRODUCT_W-1:0]  sum,
                                              input logic [PRODUCT_W-1:0]  carry,
                                              input logic [RATE_SHIFT-1:0] phase);
    logic [RATE_SHIFT+1:0] low;
    logic [BUCKET_W+1:0]   window;
    low    = (RATE_SHIFT+2)'(sum[RATE_SHIFT-1:0]) + (RATE_SHIFT+2)'(carry[RATE_SHIFT-1:0]) +
             (RATE_SHIFT+2)'(phase);
    window = (BUCKET_W+2)'(sum[RATE_SHIFT +: BUCKET_W]) + (BUCKET_W+2)'(carry[RATE_SHIFT +: BUCKET_W]) +
             (BUCKET_W+2)'(low >> RATE_SHIFT);
    return 2'(window >> BUCKET_W);
  endfunction

  // A METER update below a full bucket whose grade parts carried out
  function automatic logic corrected();
    logic carried_c;
    logic carried_p;
    carried_c = credit_of(rate_c, phase_c) < 44'(1) << BUCKET_W &&
                window_carry(grade_sum_c, grade_carry_c, phase_c) != 0;
    carried_p = credit_of(rate_p, phase_p) < 44'(1) << BUCKET_W &&
                window_carry(grade_sum_p, grade_carry_p, phase_p) != 0;
    return op == OP_METER && !full && (carried_c || carried_p);
  endfunction

  // One vector
  task automatic drive();
    logic [43:0]         credit_c;
    logic [43:0]         credit_p;
    logic [LENGTH_W-1:0] length;

    op      = op_t'($urandom_range(0, 3));
    word    = DATA_W'(random_wide());
    operand = OPERAND_W'(random_wide());
    poison  = $urandom_range(0, 3) == 0;
    full    = $urandom_range(0, 3) == 0;
    stamp   = STAMP_W'(random_wide());

    rate_c  = pick_rate();
    rate_p  = pick_rate();
    elapsed = pick_elapsed($urandom_range(0, 1) == 0 ? rate_c : rate_p);
    phase_c = pick_phase();
    phase_p = pick_phase();
    burst_c = pick_burst();
    burst_p = pick_burst();

    credit_c                 = credit_of(rate_c, phase_c);
    credit_p                 = credit_of(rate_p, phase_p);
    word[TC_LSB +: BUCKET_W] = pick_level(burst_c, credit_c);
    word[TP_LSB +: BUCKET_W] = pick_level(burst_p, credit_p);

    case ($urandom_range(0, 5))
      0:       length = '0;
      1:       length = '1;
      2:       length = LENGTH_W'(near(128'(word[TC_LSB +: BUCKET_W]) + 128'(credit_c)));
      3:       length = LENGTH_W'(near(128'(word[TP_LSB +: BUCKET_W]) + 128'(credit_p)));
      default: length = LENGTH_W'($urandom());
    endcase
    operand[LENGTH_W-1:0] = length;

    // Counts that carry through 2^64 and wrap at 2^117
    case ($urandom_range(0, 5))
      0:       word[COUNT_W-1:0]   = '1;
      1:       word[OPERAND_W-1:0] = '1;
      2:       operand             = '1;
      default: ;
    endcase

    // The burst's compare and charge, as cycle 4 forms them
    length          = operand[LENGTH_W-1:0];
    burst_short_c   = burst_c < BUCKET_W'(length);
    burst_short_p   = burst_p < BUCKET_W'(length);
    burst_charged_c = burst_c - BUCKET_W'(length);
    burst_charged_p = burst_p - BUCKET_W'(length);
  endtask

  // Mismatch report
  task automatic show_inputs();
    $display("  op %0d poison %0d full %0d", op, poison, full);
    $display("  operand %h", operand);
    $display("  word %h", word);
    $display("  elapsed %h rate_c %h rate_p %h phase_c %h phase_p %h", elapsed, rate_c, rate_p, phase_c, phase_p);
    $display("  burst_c %h burst_p %h short %0d %0d charged %h %h", burst_c, burst_p, burst_short_c,
             burst_short_p, burst_charged_c, burst_charged_p);
    $display("  stamp %h", stamp);
    $display("  base  result %h value %h flag %0d", base_result, base_value, base_flag);
    $display("  grade result %h value %h flag %0d", grade_result, grade_value, grade_flag);
  endtask

  // Run
  initial begin
    int vectors;
    int carried;

    if (!$value$plusargs("vectors=%d", vectors)) vectors = 1000000;
    carried = 0;

    for (int n = 0; n < vectors; n++) begin
      drive();
      #1;

      if (grade_result !== base_result || grade_value !== base_value || grade_flag !== base_flag) begin
        $display("FAIL update match: vector %0d differs", n);
        show_inputs();
        $fatal(1, "update match failed");
      end

      if (corrected()) carried++;
    end

    $display("PASS update match: %0d vectors, %0d METER updates below a full bucket whose grade parts carried out",
             vectors, carried);
    $finish;
  end

endmodule
