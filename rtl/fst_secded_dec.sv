// ----------------------------------------------------------------------------
// fst_secded_dec.sv : SECDED decode, correction and poison match
// ----------------------------------------------------------------------------
module fst_secded_dec
  import fst_pkg::*;
(
  input  logic [WORD_W-1:0] word,
  output logic [DATA_W-1:0] data,
  output error_kind_t       error
);

  logic [6:0]        syndrome;
  logic              parity;
  logic [WORD_W-1:0] difference;
  logic [WORD_W-1:0] any_set;
  logic [WORD_W-1:0] many_set;
  logic              poison_match;

  // Syndrome and parity
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      syndrome[j] = word[DATA_W+j] ^ (^(word[DATA_W-1:0] & CHECK_MASK[j]));
    end
    parity = ^word;
  end

  // Poison match: at most one bit away from the poison word
  always_comb begin
    difference = word ^ POISON_WORD;
    any_set    = difference;
    many_set   = '0;
    for (int width = WORD_W / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many_set[i] = many_set[2*i] | many_set[2*i+1] | (any_set[2*i] & any_set[2*i+1]);
        any_set[i]  = any_set[2*i] | any_set[2*i+1];
      end
    end
    poison_match = ~many_set[0];
  end

  // Correction; syndrome 0 with odd parity names check bit 7, outside the data
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      data[i] = word[i] ^ (parity & (syndrome == DATA_POSITION[i]));
    end
  end

  // Error kind
  always_comb begin
    if (poison_match)        error = ERROR_POISON;
    else if (parity)         error = ERROR_CORRECTED;
    else if (syndrome != '0) error = ERROR_UNCORRECTABLE;
    else                     error = ERROR_CLEAN;
  end

endmodule
