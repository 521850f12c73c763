// ----------------------------------------------------------------------------
// base_product_total.sv : base carry-save product, full-width total
// ----------------------------------------------------------------------------
module product_total
  import fst_pkg::*;
(
  input  logic [ELAPSED_W-1:0] elapsed,
  input  logic [RATE_W-1:0]    rate,
  output logic [PRODUCT_W:0]   total
);

  logic [PRODUCT_W-1:0] sum;
  logic [PRODUCT_W-1:0] carry;

  base_meter_product u_product (
    .elapsed (elapsed),
    .rate    (rate),
    .sum     (sum),
    .carry   (carry)
  );

  assign total = (PRODUCT_W+1)'(sum) + (PRODUCT_W+1)'(carry);

endmodule
