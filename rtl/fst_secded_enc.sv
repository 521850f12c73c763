// ----------------------------------------------------------------------------
// fst_secded_enc.sv : SECDED check bits of a 120-bit data word
// ----------------------------------------------------------------------------
module fst_secded_enc
  import fst_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  // Check bit 7 is taken from the data alone, so all eight trees are equally shallow
  always_comb begin
    for (int j = 0; j < CHECK_W; j++) begin
      check[j] = ^(data & CHECK_MASK[j]);
    end
  end

endmodule
