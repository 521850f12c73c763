// ----------------------------------------------------------------------------
// fst_su_cfg.sv : stateful unit register window and cycle count
// ----------------------------------------------------------------------------
module fst_su_cfg
  import fst_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Register bus, registered at the pins
  input  logic                                cfg_sel,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_W-1:0]               cfg_addr,
  input  logic [CFG_DATA_W-1:0]               cfg_wdata,
  output logic [CFG_DATA_W-1:0]               cfg_rdata,

  // Entry read result, cycle 6
  input  logic                                hold_load,
  input  logic [DATA_W-1:0]                   hold_data,
  input  error_kind_t                         hold_error,

  // Settings
  output logic [DATA_W-1:0]                   reset_value,
  output logic [STAMP_W-1:0]                  now,
  output logic [PROFILES-1:0][RATE_W-1:0]     cir,
  output logic [PROFILES-1:0][RATE_W-1:0]     pir,
  output logic [PROFILES-1:0][BUCKET_W-1:0]   cbs,
  output logic [PROFILES-1:0][BUCKET_W-1:0]   pbs
);

  localparam int HIGH_W = STAMP_W - CFG_DATA_W;

  // The count stamps the slot in its cycle 4. It leaves reset four below
  // zero, so the first request accepted after reset, whose cycle 0 is the
  // first cycle out of reset, reaches cycle 4 with a count of 0.
  localparam logic [STAMP_W-1:0] COUNT_START = -STAMP_W'(4);

  logic write;
  logic read;

  assign write = cfg_sel && cfg_write;
  assign read  = cfg_sel && !cfg_write;

  // --------------------------------------------------------------------------
  // Reset value, bits 119:117 not stored
  // --------------------------------------------------------------------------
  logic [3:0][CFG_DATA_W-1:0] rstval_word;

  for (genvar w = 0; w < 4; w++) begin : g_rstval
    localparam int WIDTH = (w == 3) ? RESERVED_LSB - 3 * CFG_DATA_W : CFG_DATA_W;

    logic             gclk;
    logic [WIDTH-1:0] value_q;

    fst_clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || (write && cfg_addr == SU_CFG_RSTVAL + CFG_ADDR_W'(w))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= rst_n ? cfg_wdata[WIDTH-1:0] : '0;
    end

    assign rstval_word[w] = CFG_DATA_W'(value_q);
  end

  assign reset_value = DATA_W'({rstval_word[3][RESERVED_LSB-3*CFG_DATA_W-1:0],
                                rstval_word[2], rstval_word[1], rstval_word[0]});

  // --------------------------------------------------------------------------
  // Profiles: 0x40 + 4p + field (CIR, PIR, CBS, PBS)
  // --------------------------------------------------------------------------
  logic [PROFILES-1:0][3:0][CFG_DATA_W-1:0] profile_word;

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    for (genvar f = 0; f < 4; f++) begin : g_field
      localparam int WIDTH = (f < 2) ? RATE_W : BUCKET_W;

      logic             gclk;
      logic [WIDTH-1:0] value_q;

      fst_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_n || (write && cfg_addr == SU_CFG_PROFILE + CFG_ADDR_W'(4 * p + f))),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        value_q <= rst_n ? cfg_wdata[WIDTH-1:0] : '0;
      end

      assign profile_word[p][f] = CFG_DATA_W'(value_q);
    end

    assign cir[p] = profile_word[p][0][RATE_W-1:0];
    assign pir[p] = profile_word[p][1][RATE_W-1:0];
    assign cbs[p] = profile_word[p][2][BUCKET_W-1:0];
    assign pbs[p] = profile_word[p][3][BUCKET_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Cycle count, TIME_LO and TIME_HI
  // --------------------------------------------------------------------------
  logic [STAMP_W-1:0] count_q;
  logic [HIGH_W-1:0]  staged_high_q;
  logic [HIGH_W-1:0]  kept_high_q;
  logic               load_time;
  logic               stage_high;
  logic               keep_high;

  assign load_time  = write && cfg_addr == SU_CFG_TIME_LO;
  assign stage_high = write && cfg_addr == SU_CFG_TIME_HI;
  assign keep_high  = read && cfg_addr == SU_CFG_TIME_LO;

  always_ff @(posedge clk) begin
    if (!rst_n)         count_q <= COUNT_START;
    else if (load_time) count_q <= {staged_high_q, cfg_wdata};
    else                count_q <= count_q + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_high_q <= '0;
      kept_high_q   <= '0;
    end else begin
      if (stage_high) staged_high_q <= cfg_wdata[HIGH_W-1:0];
      if (keep_high)  kept_high_q   <= count_q[STAMP_W-1:CFG_DATA_W];
    end
  end

  assign now = count_q;

  // --------------------------------------------------------------------------
  // Entry read holding registers
  // --------------------------------------------------------------------------
  logic              hold_gclk;
  logic [DATA_W-1:0] hold_data_q;
  error_kind_t       hold_error_q;

  fst_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (!rst_n || hold_load),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (!rst_n) begin
      hold_data_q  <= '0;
      hold_error_q <= ERROR_CLEAN;
    end else begin
      hold_data_q  <= hold_data;
      hold_error_q <= hold_error;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    cfg_rdata = '0;
    if (read) begin
      if (cfg_addr[7:6] == SU_CFG_PROFILE[7:6]) begin
        cfg_rdata = profile_word[cfg_addr[5:2]][cfg_addr[1:0]];
      end else begin
        case (cfg_addr)
          SU_CFG_RSTVAL + 8'd0:   cfg_rdata = rstval_word[0];
          SU_CFG_RSTVAL + 8'd1:   cfg_rdata = rstval_word[1];
          SU_CFG_RSTVAL + 8'd2:   cfg_rdata = rstval_word[2];
          SU_CFG_RSTVAL + 8'd3:   cfg_rdata = rstval_word[3];
          SU_CFG_ERD_DATA + 8'd0: cfg_rdata = hold_data_q[31:0];
          SU_CFG_ERD_DATA + 8'd1: cfg_rdata = hold_data_q[63:32];
          SU_CFG_ERD_DATA + 8'd2: cfg_rdata = hold_data_q[95:64];
          SU_CFG_ERD_DATA + 8'd3: cfg_rdata = CFG_DATA_W'(hold_data_q[DATA_W-1:96]);
          SU_CFG_ERD_KIND:        cfg_rdata = CFG_DATA_W'(hold_error_q);
          SU_CFG_TIME_LO:         cfg_rdata = count_q[CFG_DATA_W-1:0];
          SU_CFG_TIME_HI:         cfg_rdata = CFG_DATA_W'(kept_high_q);
          default:                cfg_rdata = '0;
        endcase
      end
    end
  end

endmodule
