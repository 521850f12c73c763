// ----------------------------------------------------------------------------
// product_exact.sv : elapsed times rate, full width
// ----------------------------------------------------------------------------
module product_total
  import fst_pkg::*;
(
  input  logic [ELAPSED_W-1:0] elapsed,
  input  logic [RATE_W-1:0]    rate,
  output logic [PRODUCT_W:0]   total
);

  assign total = (PRODUCT_W+1)'(elapsed) * (PRODUCT_W+1)'(rate);

endmodule
