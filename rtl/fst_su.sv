// ----------------------------------------------------------------------------
// fst_su.sv : stateful unit partition
// ----------------------------------------------------------------------------
module fst_su
  import fst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // Scan is stitched after synthesis; until then these are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,

  // Slot
  input  slot_kind_t            in_kind,
  input  op_t                   in_op,
  input  logic [INDEX_W-1:0]    in_index,
  input  logic [OPERAND_W-1:0]  in_operand,

  // Register bus
  input  logic                  cfg_sel,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  // Result
  output slot_kind_t            out_kind,
  output logic [STATUS_W-1:0]   out_status,
  output logic [VALUE_W-1:0]    out_value,
  output logic [INDEX_W-1:0]    out_index
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset and port registers (cycle 1)
  // --------------------------------------------------------------------------
  logic                  rst_n_q;
  slot_kind_t            in_kind_q;
  op_t                   in_op_q;
  logic [INDEX_W-1:0]    in_index_q;
  logic [OPERAND_W-1:0]  in_operand_q;
  logic                  cfg_sel_q;
  logic                  cfg_write_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [CFG_DATA_W-1:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_kind_q <= SLOT_IDLE;
      cfg_sel_q <= 1'b0;
    end else begin
      in_kind_q <= in_kind;
      cfg_sel_q <= cfg_sel;
    end
  end

  always_ff @(posedge clk) begin
    in_op_q      <= in_op;
    in_index_q   <= in_index;
    in_operand_q <= in_operand;
    cfg_write_q  <= cfg_write;
    cfg_addr_q   <= cfg_addr;
    cfg_wdata_q  <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // Op and operand pipeline (cycles 3 to 5)
  // --------------------------------------------------------------------------
  slot_kind_t           table_kind;
  op_t                  op_3_q;
  op_t                  op_4_q;
  op_t                  op_5_q;
  logic [OPERAND_W-1:0] operand_3_q;
  logic [OPERAND_W-1:0] operand_4_q;
  logic [OPERAND_W-1:0] operand_5_q;
  logic                 operand_3_gclk;
  logic                 operand_4_gclk;
  logic                 operand_5_gclk;
  slot_kind_t           select_kind;
  slot_kind_t           update_kind;

  // A NOP leaves the table untouched
  assign table_kind = (in_kind_q == SLOT_UPDATE && in_op_q == OP_NOP) ? SLOT_IDLE : in_kind_q;

  logic update_3_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) update_3_q <= 1'b0;
    else          update_3_q <= table_kind == SLOT_UPDATE;
  end

  always_ff @(posedge clk) begin
    op_3_q <= in_op_q;
    op_4_q <= op_3_q;
    op_5_q <= op_4_q;
  end

  fst_clock_gate u_operand_3_gate (
    .clk     (clk),
    .enable  (table_kind == SLOT_UPDATE),
    .scan_en (scan_en),
    .gclk    (operand_3_gclk)
  );

  fst_clock_gate u_operand_4_gate (
    .clk     (clk),
    .enable  (update_3_q),
    .scan_en (scan_en),
    .gclk    (operand_4_gclk)
  );

  fst_clock_gate u_operand_5_gate (
    .clk     (clk),
    .enable  (select_kind == SLOT_UPDATE),
    .scan_en (scan_en),
    .gclk    (operand_5_gclk)
  );

  always_ff @(posedge operand_3_gclk) operand_3_q <= in_operand_q;
  always_ff @(posedge operand_4_gclk) operand_4_q <= operand_3_q;
  always_ff @(posedge operand_5_gclk) operand_5_q <= operand_4_q;

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------
  // Only the METER fields of the candidates are read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][DATA_W-1:0] candidate_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]             candidate_select;
  logic                   select_k1_reset;
  logic                   select_k1_update;
  logic [DATA_W-1:0]      update_data;
  logic                   update_poison;
  logic [DATA_W-1:0]      update_result;
  logic [DATA_W-1:0]      reset_value;
  slot_kind_t             write_kind;
  logic [INDEX_W-1:0]     write_index;
  logic [DATA_W-1:0]      write_data;
  logic                   write_poison;
  error_kind_t            write_error;

  // The selected word itself is not needed: the refill chooses among the candidates
  /* verilator lint_off PINCONNECTEMPTY */
  fst_table u_table (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .slot_kind        (table_kind),
    .slot_index       (in_index_q),
    .select_kind      (select_kind),
    .select_data      (),
    .select_error     (),
    .select_k1_reset  (select_k1_reset),
    .select_k1_update (select_k1_update),
    .candidate_data   (candidate_data),
    .candidate_select (candidate_select),
    .update_kind      (update_kind),
    .update_data      (update_data),
    .update_poison    (update_poison),
    .update_result    (update_result),
    .reset_value      (reset_value),
    .write_kind       (write_kind),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_poison     (write_poison),
    .write_error      (write_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // METER refill (cycle 4) and update (cycle 5)
  // --------------------------------------------------------------------------
  logic [STAMP_W-1:0]                   now;
  logic [PROFILES-1:0][RATE_W-1:0]      cir;
  logic [PROFILES-1:0][RATE_W-1:0]      pir;
  logic [PROFILES-1:0][BUCKET_W-1:0]    cbs;
  logic [PROFILES-1:0][BUCKET_W-1:0]    pbs;
  logic [PRODUCT_W-1:0]                 product_sum_c;
  logic [PRODUCT_W-1:0]                 product_carry_c;
  logic [RATE_SHIFT-1:0]                phase_c;
  logic [PRODUCT_W-1:0]                 product_sum_p;
  logic [PRODUCT_W-1:0]                 product_carry_p;
  logic [RATE_SHIFT-1:0]                phase_p;
  logic                                 full;
  logic [BUCKET_W-1:0]                  burst_c;
  logic [BUCKET_W-1:0]                  burst_p;
  logic                                 burst_short_c;
  logic                                 burst_short_p;
  logic [BUCKET_W-1:0]                  burst_charged_c;
  logic [BUCKET_W-1:0]                  burst_charged_p;
  logic [STAMP_W-1:0]                   stamp;
  logic [3:0][PROFILE_W-1:0]            candidate_profile;
  logic [3:0][STAMP_W-1:0]              candidate_stamp;

  for (genvar i = 0; i < 4; i++) begin : g_candidate
    assign candidate_profile[i] = candidate_data[i][PROFILE_LSB +: PROFILE_W];
    assign candidate_stamp[i]   = candidate_data[i][STAMP_LSB +: STAMP_W];
  end

  fst_meter_refill u_refill (
    .clk               (clk),
    .scan_en           (scan_en),
    .enable            (select_kind == SLOT_UPDATE && op_4_q == OP_METER),
    .candidate_profile (candidate_profile),
    .candidate_stamp   (candidate_stamp),
    .candidate_select  (candidate_select),
    .select_k1_reset   (select_k1_reset),
    .select_k1_update  (select_k1_update),
    .select_active     (select_kind == SLOT_UPDATE),
    .reset_profile     (reset_value[PROFILE_LSB +: PROFILE_W]),
    .reset_stamp       (reset_value[STAMP_LSB +: STAMP_W]),
    .now               (now),
    .length            (operand_4_q[LENGTH_W-1:0]),
    .cir               (cir),
    .pir               (pir),
    .cbs               (cbs),
    .pbs               (pbs),
    .product_sum_c     (product_sum_c),
    .product_carry_c   (product_carry_c),
    .phase_c           (phase_c),
    .product_sum_p     (product_sum_p),
    .product_carry_p   (product_carry_p),
    .phase_p           (phase_p),
    .full              (full),
    .burst_c           (burst_c),
    .burst_p           (burst_p),
    .burst_short_c     (burst_short_c),
    .burst_short_p     (burst_short_p),
    .burst_charged_c   (burst_charged_c),
    .burst_charged_p   (burst_charged_p),
    .stamp             (stamp)
  );

  logic [VALUE_W-1:0] update_value;
  logic               update_flag;

  fst_su_update u_update (
    .op              (op_5_q),
    .operand         (operand_5_q),
    .word            (update_data),
    .poison          (update_poison),
    .product_sum_c   (product_sum_c),
    .product_carry_c (product_carry_c),
    .phase_c         (phase_c),
    .product_sum_p   (product_sum_p),
    .product_carry_p (product_carry_p),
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

  // Value and flag beside the result register (end of 5)
  logic               value_gclk;
  logic [VALUE_W-1:0] value_q;
  logic               flag_q;

  fst_clock_gate u_value_gate (
    .clk     (clk),
    .enable  (update_kind == SLOT_UPDATE),
    .scan_en (scan_en),
    .gclk    (value_gclk)
  );

  always_ff @(posedge value_gclk) begin
    value_q <= update_value;
    flag_q  <= update_flag;
  end

  // --------------------------------------------------------------------------
  // Output registers (end of 6); idle slots return zeros
  // --------------------------------------------------------------------------
  slot_kind_t          out_kind_q;
  logic [STATUS_W-1:0] out_status_q;
  logic [VALUE_W-1:0]  out_value_q;
  logic [INDEX_W-1:0]  out_index_q;
  logic                out_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_kind_q   <= SLOT_IDLE;
      out_status_q <= '0;
    end else begin
      out_kind_q <= write_kind;
      case (write_kind)
        SLOT_UPDATE: out_status_q <= {flag_q, write_error};
        SLOT_READ:   out_status_q <= {1'b0, write_error};
        default:     out_status_q <= '0;
      endcase
    end
  end

  // The value and index change only when the slot or the previous one was active
  fst_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (!rst_n_q || write_kind != SLOT_IDLE || out_kind_q != SLOT_IDLE),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_value_q <= (rst_n_q && write_kind == SLOT_UPDATE) ? value_q : '0;
    out_index_q <= (rst_n_q && write_kind != SLOT_IDLE) ? write_index : '0;
  end

  assign out_kind   = out_kind_q;
  assign out_status = out_status_q;
  assign out_value  = out_value_q;
  assign out_index  = out_index_q;

  // --------------------------------------------------------------------------
  // Register window
  // --------------------------------------------------------------------------
  logic [CFG_DATA_W-1:0] cfg_rdata_next;
  logic [CFG_DATA_W-1:0] cfg_rdata_q;

  fst_su_cfg u_cfg (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .cfg_sel     (cfg_sel_q),
    .cfg_write   (cfg_write_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_wdata   (cfg_wdata_q),
    .cfg_rdata   (cfg_rdata_next),
    .hold_load   (write_kind == SLOT_READ),
    .hold_data   (write_poison ? POISON_WORD[DATA_W-1:0] : write_data),
    .hold_error  (write_error),
    .reset_value (reset_value),
    .now         (now),
    .cir         (cir),
    .pir         (pir),
    .cbs         (cbs),
    .pbs         (pbs)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) cfg_rdata_q <= '0;
    else          cfg_rdata_q <= cfg_rdata_next;
  end

  assign cfg_rdata = cfg_rdata_q;

endmodule
