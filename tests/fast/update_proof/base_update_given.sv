// ----------------------------------------------------------------------------
// base_update_given.sv : base update on products held to the assumption
// ----------------------------------------------------------------------------
module update_given_products
  import fst_pkg::*;
(
  input  op_t                   op,
  input  logic [OPERAND_W-1:0]  operand,
  input  logic [DATA_W-1:0]     word,
  input  logic                  poison,
  input  logic [PRODUCT_W-1:0]  base_sum_c,
  input  logic [PRODUCT_W-1:0]  base_carry_c,
  input  logic [PRODUCT_W-1:0]  base_sum_p,
  input  logic [PRODUCT_W-1:0]  base_carry_p,
  input  logic [PRODUCT_W-1:0]  grade_sum_c,
  input  logic [PRODUCT_W-1:0]  grade_carry_c,
  input  logic [PRODUCT_W-1:0]  grade_sum_p,
  input  logic [PRODUCT_W-1:0]  grade_carry_p,
  input  logic [RATE_SHIFT-1:0] phase_c,
  input  logic [RATE_SHIFT-1:0] phase_p,
  input  logic                  full,
  input  logic [BUCKET_W-1:0]   burst_c,
  input  logic [BUCKET_W-1:0]   burst_p,
  input  logic                  burst_short_c,
  input  logic                  burst_short_p,
  input  logic [BUCKET_W-1:0]   burst_charged_c,
  input  logic [BUCKET_W-1:0]   burst_charged_p,
  input  logic [STAMP_W-1:0]    stamp,
  output logic [DATA_W-1:0]     result,
  output logic [VALUE_W-1:0]    value,
  output logic                  flag
);

  // Products the two compositions can meet
  localparam logic [PRODUCT_W:0] LARGEST = (PRODUCT_W+1)'((64'(1) << ELAPSED_W) - 1) *
                                           (PRODUCT_W+1)'((64'(1) << RATE_W) - 1);

  logic [PRODUCT_W:0] base_total_c;
  logic [PRODUCT_W:0] base_total_p;
  logic               valid;

  assign base_total_c = (PRODUCT_W+1)'(base_sum_c) + (PRODUCT_W+1)'(base_carry_c);
  assign base_total_p = (PRODUCT_W+1)'(base_sum_p) + (PRODUCT_W+1)'(base_carry_p);
  assign valid        = base_total_c <= LARGEST && base_total_p <= LARGEST &&
                        PRODUCT_W'(base_total_c) == PRODUCT_W'(grade_sum_c + grade_carry_c) &&
                        PRODUCT_W'(base_total_p) == PRODUCT_W'(grade_sum_p + grade_carry_p);

  // Update
  logic [DATA_W-1:0]  update_result;
  logic [VALUE_W-1:0] update_value;
  logic               update_flag;

  base_su_update u_update (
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
    .result          (update_result),
    .value           (update_value),
    .flag            (update_flag)
  );

  // Outputs held at zero off the assumption
  assign result = valid ? update_result : '0;
  assign value  = valid ? update_value  : '0;
  assign flag   = valid && update_flag;

endmodule
