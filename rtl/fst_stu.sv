// ----------------------------------------------------------------------------
// fst_stu.sv : statistics unit partition
// ----------------------------------------------------------------------------
module fst_stu
  import fst_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out,

  // Slot
  input  slot_kind_t                  in_kind,
  input  logic [LANES-1:0]            in_lane_enable,
  input  logic [INDEX_W*LANES-1:0]    in_index,
  input  logic [LENGTH_W*LANES-1:0]   in_length,

  // Register bus
  input  logic                        cfg_sel,
  input  logic                        cfg_write,
  input  logic [CFG_ADDR_W-1:0]       cfg_addr,
  input  logic [CFG_DATA_W-1:0]       cfg_wdata,
  output logic [CFG_DATA_W-1:0]       cfg_rdata,

  // Result
  output slot_kind_t                  out_kind,
  output logic [2*LANES-1:0]          out_status,
  output logic [INDEX_W*LANES-1:0]    out_index,

  // East report
  input  logic [15:0]                 qm_in,
  output logic [15:0]                 qm_out
);

  localparam int WORDS = 4;

  // --------------------------------------------------------------------------
  // Reset and port registers
  // --------------------------------------------------------------------------

  logic                      rst_n_port_q;
  logic                      rst_n_q;
  slot_kind_t                kind_q;
  logic [LANES-1:0]          lane_enable_q;
  logic [INDEX_W*LANES-1:0]  index_q;
  logic [LENGTH_W*LANES-1:0] length_q;
  logic                      cfg_sel_q;
  logic                      cfg_write_q;
  logic [CFG_ADDR_W-1:0]     cfg_addr_q;
  logic [CFG_DATA_W-1:0]     cfg_wdata_q;

  // The lanes run one cycle behind the SUs, and so does their reset: one more
  // register makes a core reset cut every table after the same slot, which
  // keeps an entry reset atomic across the SU tables and the lanes.
  always_ff @(posedge clk) begin
    rst_n_port_q <= rst_n;
    rst_n_q      <= rst_n_port_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      kind_q        <= SLOT_IDLE;
      lane_enable_q <= '0;
      cfg_sel_q     <= 1'b0;
    end else begin
      kind_q        <= in_kind;
      lane_enable_q <= in_lane_enable;
      cfg_sel_q     <= cfg_sel;
    end
  end

  always_ff @(posedge clk) begin
    index_q     <= in_index;
    length_q    <= in_length;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Slot kind echo, from the input register to the output register
  // --------------------------------------------------------------------------

  slot_kind_t kind_4_q;
  slot_kind_t kind_5_q;
  slot_kind_t kind_6_q;
  slot_kind_t kind_7_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      kind_4_q <= SLOT_IDLE;
      kind_5_q <= SLOT_IDLE;
      kind_6_q <= SLOT_IDLE;
      kind_7_q <= SLOT_IDLE;
    end else begin
      kind_4_q <= kind_q;
      kind_5_q <= kind_4_q;
      kind_6_q <= kind_5_q;
      kind_7_q <= kind_6_q;
    end
  end

  // --------------------------------------------------------------------------
  // Register window
  // --------------------------------------------------------------------------

  logic cfg_write_enable;
  assign cfg_write_enable = cfg_sel_q & cfg_write_q;

  // Reset values, four words a lane; word 3 holds data bits [119:96]
  logic [LANES-1:0][DATA_W-1:0] reset_value;

  for (genvar l = 0; l < LANES; l++) begin : g_reset_value
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      localparam int LSB   = 32 * w;
      localparam int WIDTH = (w == WORDS - 1) ? DATA_W - LSB : 32;

      logic             word_clk;
      logic             word_write;
      logic [WIDTH-1:0] word_q;

      assign word_write = cfg_write_enable &&
                          cfg_addr_q == STU_CFG_RSTVAL + CFG_ADDR_W'(8 * l + w);

      fst_clock_gate u_gate (
        .clk     (clk),
        .enable  (word_write | ~rst_n_q),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n_q) word_q <= '0;
        else          word_q <= cfg_wdata_q[WIDTH-1:0];
      end

      assign reset_value[l][LSB +: WIDTH] = word_q;
    end
  end

  // Entry-read holding registers, loaded by the lane that the read selects
  logic [LANES-1:0]              lane_read;
  logic [LANES-1:0][DATA_W-1:0]  lane_read_data;
  logic [LANES-1:0][1:0]         lane_read_kind;
  logic [DATA_W-1:0]             read_data;
  error_kind_t                   read_kind;
  logic                          read_clk;
  logic [DATA_W-1:0]             read_data_q;
  error_kind_t                   read_kind_q;

  always_comb begin
    read_data = '0;
    read_kind = ERROR_CLEAN;
    for (int l = 0; l < LANES; l++) begin
      read_data = read_data | (lane_read_data[l] & {DATA_W{lane_read[l]}});
      read_kind = read_kind | (lane_read_kind[l] & {2{lane_read[l]}});
    end
  end

  fst_clock_gate u_read_gate (
    .clk     (clk),
    .enable  ((|lane_read) | ~rst_n_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n_q) begin
      read_data_q <= '0;
      read_kind_q <= ERROR_CLEAN;
    end else begin
      read_data_q <= read_data;
      read_kind_q <= read_kind;
    end
  end

  // Read mux; the data register is zero when no read is under way
  logic [CFG_DATA_W-1:0] cfg_read;
  logic [CFG_DATA_W-1:0] cfg_rdata_q;

  always_comb begin
    cfg_read = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (cfg_addr_q == STU_CFG_RSTVAL + CFG_ADDR_W'(8 * l + w)) begin
          cfg_read = CFG_DATA_W'(reset_value[l] >> (32 * w));
        end
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      if (cfg_addr_q == STU_CFG_ERD_DATA + CFG_ADDR_W'(w)) begin
        cfg_read = CFG_DATA_W'(read_data_q >> (32 * w));
      end
    end
    if (cfg_addr_q == STU_CFG_ERD_KIND) begin
      cfg_read = CFG_DATA_W'(read_kind_q);
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_q <= (cfg_sel_q & ~cfg_write_q) ? cfg_read : '0;
  end

  assign cfg_rdata = cfg_rdata_q;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  slot_kind_t [LANES-1:0]         lane_write_kind;
  logic [LANES-1:0][INDEX_W-1:0]  lane_write_index;
  error_kind_t [LANES-1:0]        lane_write_error;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    slot_kind_t             slot_kind;
    logic [LENGTH_W-1:0]    length_4_q;
    logic [LENGTH_W-1:0]    length_5_q;
    logic [LENGTH_W-1:0]    length_6_q;

    /* verilator lint_off UNUSEDSIGNAL */
    slot_kind_t             select_kind;
    logic [DATA_W-1:0]      select_data;
    error_kind_t            select_error;
    logic                   select_k1_reset;
    logic                   select_k1_update;
    logic [3:0][DATA_W-1:0] candidate_data;
    logic [3:0]             candidate_select;
    slot_kind_t             update_kind;
    logic                   update_poison;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DATA_W-1:0]      update_data;
    logic [DATA_W-1:0]      update_result;
    logic [DATA_W-1:0]      write_data;
    logic                   write_poison;

    // A lane takes part in a slot of any kind only when enabled
    assign slot_kind = lane_enable_q[l] ? kind_q : SLOT_IDLE;

    // Length to the update cycle
    always_ff @(posedge clk) begin
      length_4_q <= length_q[LENGTH_W*l +: LENGTH_W];
      length_5_q <= length_4_q;
      length_6_q <= length_5_q;
    end

    fst_table u_table (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .scan_en          (scan_en),
      .slot_kind        (slot_kind),
      .slot_index       (index_q[INDEX_W*l +: INDEX_W]),
      .select_kind      (select_kind),
      .select_data      (select_data),
      .select_error     (select_error),
      .select_k1_reset  (select_k1_reset),
      .select_k1_update (select_k1_update),
      .candidate_data   (candidate_data),
      .candidate_select (candidate_select),
      .update_kind      (update_kind),
      .update_data      (update_data),
      .update_poison    (update_poison),
      .update_result    (update_result),
      .reset_value      (reset_value[l]),
      .write_kind       (lane_write_kind[l]),
      .write_index      (lane_write_index[l]),
      .write_data       (write_data),
      .write_poison     (write_poison),
      .write_error      (lane_write_error[l])
    );

    fst_lane_update u_update (
      .data   (update_data),
      .length (length_6_q),
      .result (update_result)
    );

    // Entry read result; a poisoned word reads as the poison word's data
    assign lane_read[l]      = lane_write_kind[l] == SLOT_READ;
    assign lane_read_data[l] = write_poison ? POISON_WORD[DATA_W-1:0] : write_data;
    assign lane_read_kind[l] = lane_write_error[l];
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  slot_kind_t                    out_kind_q;
  logic [LANES-1:0][1:0]         out_status_q;
  logic [LANES-1:0][INDEX_W-1:0] out_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_kind_q   <= SLOT_IDLE;
      out_status_q <= '0;
      out_index_q  <= '0;
    end else begin
      out_kind_q <= kind_7_q;
      for (int l = 0; l < LANES; l++) begin
        if (lane_write_kind[l] != SLOT_IDLE) begin
          out_status_q[l] <= lane_write_error[l];
          out_index_q[l]  <= lane_write_index[l];
        end else begin
          out_status_q[l] <= ERROR_CLEAN;
          out_index_q[l]  <= '0;
        end
      end
    end
  end

  assign out_kind   = out_kind_q;
  assign out_status = out_status_q;
  assign out_index  = out_index_q;

  // --------------------------------------------------------------------------
  // East report, one register placed at the east pins
  // --------------------------------------------------------------------------

  logic [15:0] qm_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) qm_out_q <= '0;
    else          qm_out_q <= qm_in;
  end

  assign qm_out = qm_out_q;

endmodule
