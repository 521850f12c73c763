// ----------------------------------------------------------------------------
// fst_tb.sv : self-checking testbench of the flow-state engine
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fst_tb;
  import fst_ref_pkg::*;
  import fst_bench_pkg::*;

  real         clk_period = 1.0;
  fst_tb_if    tb_if();
  fst_bench    bench;
  logic [24:0] scan_out;

  fst_top dut (
    .req_valid       (tb_if.req_valid),
    .req_su_op       (tb_if.req_su_op),
    .req_su_index    (tb_if.req_su_index),
    .req_su_operand  (tb_if.req_su_operand),
    .req_lane_enable (tb_if.req_lane_enable),
    .req_lane_index  (tb_if.req_lane_index),
    .req_lane_length (tb_if.req_lane_length),
    .res_valid       (tb_if.res_valid),
    .res_su_value    (tb_if.res_su_value),
    .res_su_status   (tb_if.res_su_status),
    .res_lane_status (tb_if.res_lane_status),
    .res_action      (tb_if.res_action),
    .qm_report       (tb_if.qm_report),
    .apb_psel        (tb_if.apb_psel),
    .apb_penable     (tb_if.apb_penable),
    .apb_pwrite      (tb_if.apb_pwrite),
    .apb_paddr       (tb_if.apb_paddr),
    .apb_pwdata      (tb_if.apb_pwdata),
    .apb_prdata      (tb_if.apb_prdata),
    .apb_pready      (tb_if.apb_pready),
    .apb_pslverr     (tb_if.apb_pslverr),
    .clk             (tb_if.clk),
    .pclk            (tb_if.pclk),
    .rst_n           (tb_if.rst_n),
    .presetn         (tb_if.presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (25'b0),
    .scan_out        (scan_out)
  );

  // Core clock at +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) tb_if.clk = ~tb_if.clk;
  end

  // APB clock at 10 ns, its phase unrelated to clk
  initial begin
    #0.37;
    forever #5.0 tb_if.pclk = ~tb_if.pclk;
  end

  // Inputs change a quarter period after each rising edge, outputs are compared at the falling edge
  always @(posedge tb_if.clk) begin
    #(clk_period / 4.0);
    if (bench != null) bench.on_clk_drive();
  end

  always @(negedge tb_if.clk) if (bench != null) bench.on_clk_fall();

  // APB signals change 2.5 ns after each rising edge of pclk
  always @(posedge tb_if.pclk) begin
    if (bench != null) bench.on_pclk_rise();
    #2.5;
    tb_if.pclk_drive = ~tb_if.pclk_drive;
  end

  initial begin
    #0;
    bench = new(tb_if, clk_period);
    bench.run();
    $finish;
  end

endmodule
