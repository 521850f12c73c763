// ----------------------------------------------------------------------------
// fst_reset_sync.sv : two-stage reset synchronizer, active low
// ----------------------------------------------------------------------------
module fst_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Assertion and release both pass the two stages, so every user sees the
  // reset change on a clock edge.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_rst_n;
    stage2_q <= stage1_q;
  end

  assign sync_rst_n = stage2_q;

endmodule
