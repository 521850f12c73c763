// ----------------------------------------------------------------------------
// grade_product_total.sv : grade carry-save product, total modulo 2^53
// ----------------------------------------------------------------------------
module product_total
  import fst_pkg::*;
(
  input  logic [ELAPSED_W-1:0] elapsed,
  input  logic [RATE_W-1:0]    rate,
  output logic [PRODUCT_W-1:0] total
);

  logic [PRODUCT_W-1:0] sum;
  logic [PRODUCT_W-1:0] carry;

  fst_meter_product u_product (
    .elapsed (elapsed),
    .rate    (rate),
    .sum     (sum),
    .carry   (carry)
  );

  assign total = sum + carry;

endmodule
