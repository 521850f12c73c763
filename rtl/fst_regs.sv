// ----------------------------------------------------------------------------
// fst_regs.sv : core register block and partition register bus
// ----------------------------------------------------------------------------
module fst_regs
  import fst_pkg::*;
#(
  parameter int LANES  = 2,
  parameter int TABLES = 4 + LANES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Register port
  input  logic                           reg_valid,
  input  logic                           reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                    reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_done,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_err,

  // Partition register bus, SU 0 to 3 and the STU at 4
  output logic [4:0]                     cfg_sel,
  output logic                           cfg_write,
  output logic [CFG_ADDR_W-1:0]          cfg_addr,
  output logic [CFG_DATA_W-1:0]          cfg_wdata,
  input  logic [4:0][CFG_DATA_W-1:0]     cfg_rdata,

  // Idle-slot requests
  output logic                           read_pending,
  output logic [2:0]                     read_table,
  output logic [INDEX_W-1:0]             read_index,
  input  logic                           read_take,
  output logic                           erase_active,
  output logic [TABLES-1:0]              erase_mask,
  output logic [INDEX_W-1:0]             erase_index,
  input  logic                           erase_take,

  // Default actions
  output logic [TABLES-1:0][1:0]         action,

  // Events of the aligned slot and the reported one: valid, kind, table, index
  input  logic [TABLES-1:0][1:0]         event_kind,
  input  logic [14:0]                    report
);

  localparam logic [31:0] ID_VALUE = 32'h4654_0001;

  // Edges from the bus register to a partition's read-data register: one at
  // the partition's pins, one through its read mux.
  localparam int CFG_LATENCY = 2;

  // Edges from the slot of the last write or read until the STU has written
  // it and both partitions hold its result.
  localparam logic [2:0] DRAIN = 3'd7;

  localparam int LOG_DEPTH = 8;

  // Width of a partition's read data: ERD_DATA3 holds bits [119:96]
  localparam logic [1:0] READ_FULL  = 2'd0;
  localparam logic [1:0] READ_DATA3 = 2'd1;
  localparam logic [1:0] READ_KIND  = 2'd2;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [9:0] word;
  assign word = reg_addr[11:2];

  logic                  mapped;
  logic                  cfg_access;
  logic [4:0]            cfg_target;
  logic [CFG_ADDR_W-1:0] cfg_word;
  logic [1:0]            read_width;
  logic [31:0]           local_rdata;

  logic write_action;
  logic write_range;
  logic write_erase;
  logic write_read;
  logic write_lost;
  logic write_first;
  logic write_dropped;
  logic read_log;
  logic [TABLES-1:0][2:0] write_count;

  // Register state, declared ahead of the read mux
  logic [TABLES-1:0][1:0]     action_q;
  logic [INDEX_W-1:0]         range_first_q;
  logic [INDEX_W-1:0]         range_last_q;
  logic [TABLES-1:0]          erase_mask_q;
  logic                       erase_active_q;
  logic [INDEX_W-1:0]         erase_index_q;
  logic [INDEX_W-1:0]         erase_last_q;
  logic [2:0]                 erase_drain_q;
  logic                       erase_busy;
  logic [INDEX_W-1:0]         read_index_q;
  logic [2:0]                 read_table_q;
  logic                       read_pending_q;
  logic [2:0]                 read_drain_q;
  logic                       read_done_q;
  logic                       read_busy;
  logic                       read_source_valid_q;
  logic [2:0]                 read_source_q;
  logic [TABLES-1:0][2:0][31:0] count;
  logic [31:0]                lost_q;
  logic                       overflow_q;
  logic [14:0]                first_q;
  logic [31:0]                dropped_q;
  logic [3:0]                 log_count_q;
  logic [31:0]                log_head;

  always_comb begin
    mapped        = 1'b0;
    cfg_access    = 1'b0;
    cfg_target    = '0;
    cfg_word      = '0;
    read_width    = READ_FULL;
    local_rdata   = '0;
    write_action  = 1'b0;
    write_range   = 1'b0;
    write_erase   = 1'b0;
    write_read    = 1'b0;
    write_lost    = 1'b0;
    write_first   = 1'b0;
    write_dropped = 1'b0;
    read_log      = 1'b0;
    write_count   = '0;

    // Control and status
    case (word)
      10'h000: begin
        mapped      = 1'b1;
        local_rdata = ID_VALUE;
      end
      10'h001: begin
        mapped                    = 1'b1;
        write_action              = 1'b1;
        local_rdata[2*TABLES-1:0] = action_q;
      end
      10'h003: begin
        mapped           = 1'b1;
        local_rdata[1:0] = 2'(LANES);
      end
      10'h004: begin
        mapped             = 1'b1;
        write_range        = 1'b1;
        local_rdata[8:0]   = range_first_q;
        local_rdata[24:16] = range_last_q;
      end
      10'h005: begin
        mapped                  = 1'b1;
        write_erase             = 1'b1;
        local_rdata[TABLES-1:0] = erase_mask_q;
        local_rdata[31]         = erase_busy;
      end
      10'h006: begin
        mapped             = 1'b1;
        write_read         = 1'b1;
        local_rdata[8:0]   = read_index_q;
        local_rdata[18:16] = read_table_q;
        local_rdata[30]    = read_done_q;
        local_rdata[31]    = read_busy;
      end
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C: begin
        mapped     = 1'b1;
        cfg_access = read_source_valid_q & ~reg_write;
        read_width = (word == 10'h00B) ? READ_DATA3 : (word == 10'h00C) ? READ_KIND : READ_FULL;
        if (read_source_q[2]) begin
          cfg_target[4] = 1'b1;
          cfg_word      = (word == 10'h00C) ? STU_CFG_ERD_KIND : STU_CFG_ERD_DATA | CFG_ADDR_W'(word[1:0]);
        end else begin
          cfg_target[{1'b0, read_source_q[1:0]}] = 1'b1;
          cfg_word                                = (word == 10'h00C) ? SU_CFG_ERD_KIND : SU_CFG_ERD_DATA | CFG_ADDR_W'(word[1:0]);
        end
      end
      10'h010: begin
        mapped           = 1'b1;
        local_rdata[3:0] = log_count_q;
        local_rdata[8]   = overflow_q;
        local_rdata[9]   = first_q[14];
      end
      10'h011: begin
        mapped      = 1'b1;
        read_log    = ~reg_write;
        local_rdata = log_head;
      end
      10'h012: begin
        mapped      = 1'b1;
        write_lost  = 1'b1;
        local_rdata = lost_q;
      end
      10'h013: begin
        mapped             = 1'b1;
        write_first        = 1'b1;
        local_rdata[31]    = first_q[14];
        local_rdata[29:28] = first_q[13:12];
        local_rdata[26:24] = first_q[11:9];
        local_rdata[8:0]   = first_q[8:0];
      end
      10'h014: begin
        mapped        = 1'b1;
        write_dropped = 1'b1;
        local_rdata   = dropped_q;
      end
      // A TIME write loads or stages all four counts; a read asks SU 0
      10'h018, 10'h019: begin
        mapped     = 1'b1;
        cfg_access = 1'b1;
        cfg_target = reg_write ? 5'b01111 : 5'b00001;
        cfg_word   = word[0] ? SU_CFG_TIME_HI : SU_CFG_TIME_LO;
      end
      default: ;
    endcase

    // Error counters
    for (int t = 0; t < TABLES; t++) begin
      for (int k = 0; k < 3; k++) begin
        if (word[9:6] == 4'b0001 && word[5:3] == 3'(t) && word[2:0] == 3'(k)) begin
          mapped            = 1'b1;
          write_count[t][k] = 1'b1;
          local_rdata       = count[t][k];
        end
      end
    end

    // Reset values
    if (word[9:5] == 5'b00100 && 32'(word[4:2]) < TABLES) begin
      mapped     = 1'b1;
      cfg_access = 1'b1;
      if (word[4]) begin
        cfg_target[4] = 1'b1;
        cfg_word      = STU_CFG_RSTVAL | CFG_ADDR_W'({word[3:2], 1'b0, word[1:0]});
      end else begin
        cfg_target[{1'b0, word[3:2]}] = 1'b1;
        cfg_word                      = SU_CFG_RSTVAL | CFG_ADDR_W'(word[1:0]);
      end
    end

    // Meter profiles
    if (word[9:8] == 2'b01) begin
      mapped                        = 1'b1;
      cfg_access                    = 1'b1;
      cfg_target[{1'b0, word[7:6]}] = 1'b1;
      cfg_word                      = SU_CFG_PROFILE | CFG_ADDR_W'(word[5:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  logic                   accept;
  logic                   local_write;
  logic [CFG_LATENCY:0]   step_q;
  logic                   step_cfg_q;
  logic [2:0]             step_target_q;
  logic [1:0]             step_width_q;
  logic [31:0]            step_rdata_q;
  logic                   step_err_q;
  logic                   done_q;
  logic [31:0]            rdata_q;
  logic                   err_q;

  logic                   access_gclk;

  fst_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (reg_valid),
    .scan_en (scan_en),
    .gclk    (access_gclk)
  );

  assign accept      = reg_valid & mapped;
  assign local_write = accept & reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
      done_q <= 1'b0;
    end else begin
      step_q <= {step_q[CFG_LATENCY-1:0], reg_valid};
      done_q <= step_q[CFG_LATENCY];
    end
  end

  always_ff @(posedge access_gclk) begin
    step_cfg_q    <= cfg_access & ~reg_write;
    step_target_q <= cfg_target[4] ? 3'd4 : {1'b0, cfg_target[3] | cfg_target[2], cfg_target[3] | cfg_target[1]};
    step_width_q  <= read_width;
    step_rdata_q  <= (mapped && !reg_write) ? local_rdata : '0;
    step_err_q    <= ~mapped;
  end

  // Answer, taken when the partition's read-data register is loaded
  logic [31:0] partition_rdata;
  logic        answer_gclk;

  always_comb begin
    partition_rdata = '0;
    for (int p = 0; p < 5; p++) begin
      if (step_target_q == 3'(p)) begin
        partition_rdata = cfg_rdata[p];
      end
    end
  end

  fst_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (step_q[CFG_LATENCY]),
    .scan_en (scan_en),
    .gclk    (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    if (step_cfg_q) begin
      case (step_width_q)
        READ_DATA3: rdata_q <= {8'd0, partition_rdata[23:0]};
        READ_KIND:  rdata_q <= {30'd0, partition_rdata[1:0]};
        default:    rdata_q <= partition_rdata;
      endcase
    end else begin
      rdata_q <= step_rdata_q;
    end
    err_q <= step_err_q;
  end

  assign reg_done  = done_q;
  assign reg_rdata = rdata_q;
  assign reg_err   = err_q;

  // --------------------------------------------------------------------------
  // Partition register bus
  // --------------------------------------------------------------------------

  logic [4:0]            cfg_sel_q;
  logic                  cfg_write_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [CFG_DATA_W-1:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel_q <= '0;
    end else begin
      cfg_sel_q <= (reg_valid && cfg_access) ? cfg_target : 5'd0;
    end
  end

  always_ff @(posedge access_gclk) begin
    cfg_write_q <= reg_write;
    cfg_addr_q  <= cfg_word;
    cfg_wdata_q <= reg_wdata;
  end

  assign cfg_sel   = cfg_sel_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // --------------------------------------------------------------------------
  // Default actions and reset range
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_q      <= {TABLES{2'd2}};
      range_first_q <= '0;
      range_last_q  <= '0;
    end else begin
      if (local_write && write_action) begin
        action_q <= reg_wdata[2*TABLES-1:0];
      end
      if (local_write && write_range) begin
        range_first_q <= reg_wdata[8:0];
        range_last_q  <= reg_wdata[24:16];
      end
    end
  end

  assign action = action_q;

  // --------------------------------------------------------------------------
  // Entry-reset sequencer
  // --------------------------------------------------------------------------
  // A write while busy is ignored whole, so the mask holds still for the
  // sequence; the range is copied at the start and may be rewritten.
  logic erase_write;
  logic erase_start;

  assign erase_busy  = erase_active_q | (erase_drain_q != 3'd0);
  assign erase_write = local_write & write_erase & ~erase_busy;
  assign erase_start = erase_write & reg_wdata[31] & (range_first_q <= range_last_q) & (|reg_wdata[TABLES-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erase_mask_q   <= '0;
      erase_active_q <= 1'b0;
      erase_index_q  <= '0;
      erase_last_q   <= '0;
      erase_drain_q  <= '0;
    end else begin
      if (erase_write) begin
        erase_mask_q <= reg_wdata[TABLES-1:0];
      end
      if (erase_start) begin
        erase_active_q <= 1'b1;
        erase_index_q  <= range_first_q;
        erase_last_q   <= range_last_q;
      end else if (erase_take) begin
        if (erase_index_q == erase_last_q) begin
          erase_active_q <= 1'b0;
          erase_drain_q  <= DRAIN;
        end else begin
          erase_index_q <= erase_index_q + 1'b1;
        end
      end else if (erase_drain_q != 3'd0) begin
        erase_drain_q <= erase_drain_q - 1'b1;
      end
    end
  end

  assign erase_active = erase_active_q;
  assign erase_mask   = erase_mask_q;
  assign erase_index  = erase_index_q;

  // --------------------------------------------------------------------------
  // Entry read
  // --------------------------------------------------------------------------
  // The source of ERD_DATA and ERD_STATUS is copied at the start, so the
  // fields can be rewritten once the read is done.
  logic read_write;
  logic read_start;
  logic read_exists;

  assign read_busy   = read_pending_q | (read_drain_q != 3'd0);
  assign read_write  = local_write & write_read & ~read_busy;
  assign read_start  = read_write & reg_wdata[31];
  assign read_exists = 32'(reg_wdata[18:16]) < TABLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q        <= '0;
      read_table_q        <= '0;
      read_pending_q      <= 1'b0;
      read_drain_q        <= '0;
      read_done_q         <= 1'b0;
      read_source_valid_q <= 1'b0;
      read_source_q       <= '0;
    end else begin
      if (read_write) begin
        read_index_q <= reg_wdata[8:0];
        read_table_q <= reg_wdata[18:16];
      end
      if (read_start) begin
        read_pending_q      <= read_exists;
        read_done_q         <= ~read_exists;
        read_source_valid_q <= read_exists;
        read_source_q       <= reg_wdata[18:16];
      end else if (read_take) begin
        read_pending_q <= 1'b0;
        read_drain_q   <= DRAIN;
      end else if (read_drain_q != 3'd0) begin
        read_drain_q <= read_drain_q - 1'b1;
        if (read_drain_q == 3'd1) begin
          read_done_q <= 1'b1;
        end
      end
    end
  end

  assign read_pending = read_pending_q;
  assign read_table   = read_table_q;
  assign read_index   = read_index_q;

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------
  // Index k counts kind k + 1: corrected, uncorrectable, poison hit.
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    for (genvar k = 0; k < 3; k++) begin : g_kind
      logic        hit;
      logic        clear;
      logic        gclk;
      logic [31:0] value_q;

      assign hit   = event_kind[t] == 2'(k + 1);
      assign clear = local_write & write_count[t][k];

      fst_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_n || clear || (hit && !(&value_q))),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        if (!rst_n || clear) begin
          value_q <= '0;
        end else begin
          value_q <= value_q + 1'b1;
        end
      end

      assign count[t][k] = value_q;
    end
  end

  // --------------------------------------------------------------------------
  // Report drops
  // --------------------------------------------------------------------------
  logic [2:0] event_total;
  logic [2:0] event_logged_kinds;

  always_comb begin
    event_total        = '0;
    event_logged_kinds = '0;
    for (int t = 0; t < TABLES; t++) begin
      event_total        = event_total + 3'(event_kind[t] != 2'd0);
      event_logged_kinds = event_logged_kinds + 3'(^event_kind[t]);
    end
  end

  // The drop and loss counts of a slot are registered before they are added
  logic        dropped_clear;
  logic [2:0]  dropped_add_q;
  logic [32:0] dropped_sum;
  logic        dropped_gclk;
  logic [2:0]  lost_add;
  logic [2:0]  lost_add_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_add_q <= '0;
      lost_add_q    <= '0;
    end else begin
      dropped_add_q <= (event_total == 3'd0) ? 3'd0 : event_total - 1'b1;
      lost_add_q    <= lost_add;
    end
  end

  assign dropped_clear = local_write & write_dropped;
  assign dropped_sum   = {1'b0, dropped_q} + 33'(dropped_add_q);

  fst_clock_gate u_dropped_gate (
    .clk     (clk),
    .enable  (!rst_n || dropped_clear || dropped_add_q != 3'd0),
    .scan_en (scan_en),
    .gclk    (dropped_gclk)
  );

  always_ff @(posedge dropped_gclk) begin
    if (!rst_n || dropped_clear) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_sum[32] ? '1 : dropped_sum[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------
  // The log is offered the reported event when it is corrected or
  // uncorrectable. A pop in the same cycle makes room for it.
  logic                 offered;
  logic                 log_pop;
  logic                 log_push;
  logic                 log_full;
  logic [2:0]           log_write_q;
  logic [2:0]           log_read_q;
  logic [LOG_DEPTH-1:0][13:0] log_entry;

  assign offered  = report[14] & (report[13] ^ report[12]);
  assign log_full = log_count_q == 4'(LOG_DEPTH);
  assign log_pop  = accept & read_log & (log_count_q != 4'd0);
  assign log_push = offered & (~log_full | log_pop);

  for (genvar e = 0; e < LOG_DEPTH; e++) begin : g_log
    logic        gclk;
    logic [13:0] entry_q;

    fst_clock_gate u_gate (
      .clk     (clk),
      .enable  (log_push && log_write_q == 3'(e)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= report[13:0];
    end

    assign log_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_count_q <= '0;
      log_write_q <= '0;
      log_read_q  <= '0;
    end else begin
      if (log_push) begin
        log_write_q <= log_write_q + 1'b1;
      end
      if (log_pop) begin
        log_read_q <= log_read_q + 1'b1;
      end
      log_count_q <= log_count_q + 4'(log_push) - 4'(log_pop);
    end
  end

  always_comb begin
    log_head = '0;
    if (log_count_q != 4'd0) begin
      log_head[31]    = 1'b1;
      log_head[29:28] = log_entry[log_read_q][13:12];
      log_head[26:24] = log_entry[log_read_q][11:9];
      log_head[8:0]   = log_entry[log_read_q][8:0];
    end
  end

  // Lost events, overflow and the first event
  logic        lost_clear;
  logic [32:0] lost_sum;
  logic        lost_gclk;

  assign lost_clear = local_write & write_lost;
  assign lost_add   = event_logged_kinds - 3'(log_push);
  assign lost_sum   = {1'b0, lost_q} + 33'(lost_add_q);

  fst_clock_gate u_lost_gate (
    .clk     (clk),
    .enable  (!rst_n || lost_clear || lost_add_q != 3'd0),
    .scan_en (scan_en),
    .gclk    (lost_gclk)
  );

  always_ff @(posedge lost_gclk) begin
    if (!rst_n || lost_clear) begin
      lost_q <= '0;
    end else begin
      lost_q <= lost_sum[32] ? '1 : lost_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
      first_q    <= '0;
    end else begin
      if (lost_clear) begin
        overflow_q <= 1'b0;
      end else if (offered && !log_push) begin
        overflow_q <= 1'b1;
      end
      if (local_write && write_first) begin
        first_q <= '0;
      end else if (offered && !first_q[14]) begin
        first_q <= report;
      end
    end
  end

endmodule
