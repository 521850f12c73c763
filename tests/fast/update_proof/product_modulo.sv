// ----------------------------------------------------------------------------
// product_modulo.sv : elapsed times rate, modulo 2^53
// ----------------------------------------------------------------------------
module product_total
  import fst_pkg::*;
(
  input  logic [ELAPSED_W-1:0] elapsed,
  input  logic [RATE_W-1:0]    rate,
  output logic [PRODUCT_W-1:0] total
);

  assign total = PRODUCT_W'(elapsed) * PRODUCT_W'(rate);

endmodule
