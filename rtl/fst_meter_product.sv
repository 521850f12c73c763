// ----------------------------------------------------------------------------
// fst_meter_product.sv : elapsed time times rate, in carry-save form
// ----------------------------------------------------------------------------
module fst_meter_product
  import fst_pkg::*;
(
  input  logic [ELAPSED_W-1:0] elapsed,
  input  logic [RATE_W-1:0]    rate,
  output logic [PRODUCT_W-1:0] sum,
  output logic [PRODUCT_W-1:0] carry
);

  // One row per rate bit, reduced three rows to two until two remain: 17,
  // 12, 8, 6, 4, 3, 2. Every row is non-negative and the product stays below
  // 2^53, so sum + carry is the exact product and neither part ever carries
  // out of the top bit.
  localparam int ROWS   = RATE_W;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  logic [PRODUCT_W-1:0] tree [LEVELS+1][ROWS];

  always_comb begin
    for (int i = 0; i < RATE_W; i++) begin
      tree[0][i] = rate[i] ? PRODUCT_W'(elapsed) << i : '0;
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < ROWS; i++) tree[level][i] = '0;
      for (int g = 0; g < rows_at(level - 1) / 3; g++) begin
        tree[level][2*g]   = tree[level-1][3*g] ^ tree[level-1][3*g+1] ^ tree[level-1][3*g+2];
        tree[level][2*g+1] = ((tree[level-1][3*g]   & tree[level-1][3*g+1]) |
                              (tree[level-1][3*g]   & tree[level-1][3*g+2]) |
                              (tree[level-1][3*g+1] & tree[level-1][3*g+2])) << 1;
      end
      for (int i = 3 * (rows_at(level - 1) / 3); i < rows_at(level - 1); i++) begin
        tree[level][i - rows_at(level - 1) / 3] = tree[level-1][i];
      end
    end
  end

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
