// ----------------------------------------------------------------------------
// fst_top.sv : flow-state engine top level
// ----------------------------------------------------------------------------
module fst_top
  import fst_pkg::*;
(
  // West: requests
  input  logic                   req_valid,
  input  logic [7:0]             req_su_op,
  input  logic [35:0]            req_su_index,
  input  logic [255:0]           req_su_operand,
  input  logic [LANES-1:0]       req_lane_enable,
  input  logic [9*LANES-1:0]     req_lane_index,
  input  logic [16*LANES-1:0]    req_lane_length,

  // North: results
  output logic                   res_valid,
  output logic [255:0]           res_su_value,
  output logic [11:0]            res_su_status,
  output logic [2*LANES-1:0]     res_lane_status,
  output logic [1:0]             res_action,

  // East: error report
  output logic [15:0]            qm_report,

  // South: APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // South: clocks, resets and test
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]            scan_out
);

  localparam int TABLES = 4 + LANES;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  // Synchronizer, one distribution register, then one register at each user:
  // the partitions take rst_dist_q and register it themselves, and each top
  // region has its own copy below.
  logic rst_sync_n;
  logic rst_dist_q;
  logic rst_request_q;
  logic rst_result_q;
  logic rst_control_q;

  fst_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_dist_q    <= rst_sync_n;
    rst_request_q <= rst_dist_q;
    rst_result_q  <= rst_dist_q;
    rst_control_q <= rst_dist_q;
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic                      bus_req;
  logic                      bus_write;
  logic [11:0]               bus_addr;
  logic [31:0]               bus_wdata;
  logic                      bus_ack;
  logic [31:0]               bus_rdata;
  logic                      bus_err;
  logic                      core_ready;

  logic                      reg_valid;
  logic                      reg_write;
  logic [11:0]               reg_addr;
  logic [31:0]               reg_wdata;
  logic                      reg_done;
  logic [31:0]               reg_rdata;
  logic                      reg_err;

  logic [4:0]                cfg_sel;
  logic                      cfg_write;
  logic [CFG_ADDR_W-1:0]     cfg_addr;
  logic [CFG_DATA_W-1:0]     cfg_wdata;
  logic [4:0][CFG_DATA_W-1:0] cfg_rdata;

  logic                      read_pending;
  logic [2:0]                read_table;
  logic [INDEX_W-1:0]        read_index;
  logic                      read_take;
  logic                      erase_active;
  logic [TABLES-1:0]         erase_mask;
  logic [INDEX_W-1:0]        erase_index;
  logic                      erase_take;

  logic [TABLES-1:0][1:0]    action;
  logic [TABLES-1:0][1:0]    event_kind_q;
  logic [15:0]               report_q;

  fst_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_err     (bus_err),
    .core_ready  (core_ready)
  );

  fst_reg_port u_reg_port (
    .clk        (clk),
    .rst_n      (rst_control_q),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .bus_err    (bus_err),
    .core_ready (core_ready),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  fst_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_control_q),
    .scan_en      (scan_en),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .read_pending (read_pending),
    .read_table   (read_table),
    .read_index   (read_index),
    .read_take    (read_take),
    .erase_active (erase_active),
    .erase_mask   (erase_mask),
    .erase_index  (erase_index),
    .erase_take   (erase_take),
    .action       (action),
    .event_kind   (event_kind_q),
    .report       (report_q[15:1])
  );

  // --------------------------------------------------------------------------
  // Request input registers (cycle 0)
  // --------------------------------------------------------------------------
  logic                           request_valid_q;
  logic [3:0][1:0]                request_op;
  logic [3:0][INDEX_W-1:0]        request_index;
  logic [3:0][OPERAND_W-1:0]      request_operand;

  always_ff @(posedge clk) begin
    if (!rst_request_q) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
    end
  end

  // The request fields load only with a valid request. Each SU and the STU
  // take their own copy of the valid bit to keep its load small.
  logic [3:0] request_su_valid;
  logic       request_stu_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_request_q) begin
      request_stu_valid_q <= 1'b0;
    end else begin
      request_stu_valid_q <= req_valid;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_request
    logic                 gclk;
    logic                 valid_q;
    logic [1:0]           op_q;
    logic [INDEX_W-1:0]   index_q;
    logic [OPERAND_W-1:0] operand_q;

    fst_clock_gate u_gate (
      .clk     (clk),
      .enable  (req_valid),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge clk) begin
      if (!rst_request_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= req_valid;
      end
    end

    always_ff @(posedge gclk) begin
      op_q      <= req_su_op[2*i +: 2];
      index_q   <= req_su_index[INDEX_W*i +: INDEX_W];
      operand_q <= req_su_operand[OPERAND_W*i +: OPERAND_W];
    end

    assign request_su_valid[i] = valid_q;
    assign request_op[i]       = op_q;
    assign request_index[i]    = index_q;
    assign request_operand[i]  = operand_q;
  end

  logic                           request_lane_gclk;
  logic [LANES-1:0]               lane_enable_q;
  logic [LANES-1:0][INDEX_W-1:0]  lane_index_q;
  logic [LANES-1:0][LENGTH_W-1:0] lane_length_q;

  fst_clock_gate u_request_lane_gate (
    .clk     (clk),
    .enable  (req_valid),
    .scan_en (scan_en),
    .gclk    (request_lane_gclk)
  );

  always_ff @(posedge request_lane_gclk) begin
    lane_enable_q <= req_lane_enable;
    lane_index_q  <= req_lane_index;
    lane_length_q <= req_lane_length;
  end

  // --------------------------------------------------------------------------
  // Slot formation (cycle 1)
  // --------------------------------------------------------------------------
  // A cycle without a request carries the pending entry read first, else the
  // next entry-reset write.
  logic [3:0][1:0]         su_in_kind;
  logic [3:0][1:0]         su_in_op;
  logic [3:0][INDEX_W-1:0] su_in_index;

  assign read_take  = ~request_valid_q & read_pending;
  assign erase_take = ~request_valid_q & ~read_pending & erase_active;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      su_in_kind[i]  = SLOT_IDLE;
      su_in_op[i]    = OP_NOP;
      su_in_index[i] = erase_index;
      if (request_su_valid[i]) begin
        su_in_op[i]    = request_op[i];
        su_in_index[i] = request_index[i];
        if (request_op[i] != OP_NOP) begin
          su_in_kind[i] = SLOT_UPDATE;
        end
      end else if (read_pending) begin
        su_in_index[i] = read_index;
        if (read_table == 3'(i)) begin
          su_in_kind[i] = SLOT_READ;
        end
      end else if (erase_active && erase_mask[i]) begin
        su_in_kind[i] = SLOT_RESET;
      end
    end
  end

  // STU register (cycle 1); the STU input register follows at the end of 2
  logic [1:0]                     stu_kind_next;
  logic [LANES-1:0]               stu_enable_next;
  logic [LANES-1:0][INDEX_W-1:0]  stu_index_next;

  always_comb begin
    stu_kind_next   = SLOT_IDLE;
    stu_enable_next = '0;
    stu_index_next  = {LANES{erase_index}};
    if (request_stu_valid_q) begin
      stu_enable_next = lane_enable_q;
      stu_index_next  = lane_index_q;
      if (|lane_enable_q) begin
        stu_kind_next = SLOT_UPDATE;
      end
    end else if (read_pending) begin
      stu_index_next = {LANES{read_index}};
      if (read_table[2]) begin
        stu_kind_next = SLOT_READ;
        for (int l = 0; l < LANES; l++) begin
          stu_enable_next[l] = read_table[1:0] == 2'(l);
        end
      end
    end else if (erase_active && |erase_mask[TABLES-1:4]) begin
      stu_kind_next   = SLOT_RESET;
      stu_enable_next = erase_mask[TABLES-1:4];
    end
  end

  logic [1:0]                     stu_kind_q;
  logic [LANES-1:0]               stu_enable_q;
  logic [LANES-1:0][INDEX_W-1:0]  stu_index_q;
  logic [LANES-1:0][LENGTH_W-1:0] stu_length_q;
  logic                           stu_slot_gclk;

  always_ff @(posedge clk) begin
    if (!rst_request_q) begin
      stu_kind_q   <= SLOT_IDLE;
      stu_enable_q <= '0;
    end else begin
      stu_kind_q   <= stu_kind_next;
      stu_enable_q <= stu_enable_next;
    end
  end

  fst_clock_gate u_stu_slot_gate (
    .clk     (clk),
    .enable  (stu_kind_next != SLOT_IDLE),
    .scan_en (scan_en),
    .gclk    (stu_slot_gclk)
  );

  always_ff @(posedge stu_slot_gclk) begin
    stu_index_q  <= stu_index_next;
    stu_length_q <= lane_length_q;
  end

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [3:0][1:0]                su_out_kind;
  logic [3:0][STATUS_W-1:0]       su_out_status;
  logic [3:0][VALUE_W-1:0]        su_out_value;
  logic [3:0][INDEX_W-1:0]        su_out_index;
  logic [1:0]                     stu_out_kind;
  logic [LANES-1:0][1:0]          stu_out_status;
  logic [LANES-1:0][INDEX_W-1:0]  stu_out_index;

  fst_su u_su0 (
    .clk        (clk),
    .rst_n      (rst_dist_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .in_kind    (su_in_kind[0]),
    .in_op      (su_in_op[0]),
    .in_index   (su_in_index[0]),
    .in_operand (request_operand[0]),
    .cfg_sel    (cfg_sel[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .out_kind   (su_out_kind[0]),
    .out_status (su_out_status[0]),
    .out_value  (su_out_value[0]),
    .out_index  (su_out_index[0])
  );

  fst_su u_su1 (
    .clk        (clk),
    .rst_n      (rst_dist_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .in_kind    (su_in_kind[1]),
    .in_op      (su_in_op[1]),
    .in_index   (su_in_index[1]),
    .in_operand (request_operand[1]),
    .cfg_sel    (cfg_sel[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .out_kind   (su_out_kind[1]),
    .out_status (su_out_status[1]),
    .out_value  (su_out_value[1]),
    .out_index  (su_out_index[1])
  );

  fst_su u_su2 (
    .clk        (clk),
    .rst_n      (rst_dist_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .in_kind    (su_in_kind[2]),
    .in_op      (su_in_op[2]),
    .in_index   (su_in_index[2]),
    .in_operand (request_operand[2]),
    .cfg_sel    (cfg_sel[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .out_kind   (su_out_kind[2]),
    .out_status (su_out_status[2]),
    .out_value  (su_out_value[2]),
    .out_index  (su_out_index[2])
  );

  fst_su u_su3 (
    .clk        (clk),
    .rst_n      (rst_dist_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .in_kind    (su_in_kind[3]),
    .in_op      (su_in_op[3]),
    .in_index   (su_in_index[3]),
    .in_operand (request_operand[3]),
    .cfg_sel    (cfg_sel[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .out_kind   (su_out_kind[3]),
    .out_status (su_out_status[3]),
    .out_value  (su_out_value[3]),
    .out_index  (su_out_index[3])
  );

  fst_stu u_stu (
    .clk            (clk),
    .rst_n          (rst_dist_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .in_kind        (stu_kind_q),
    .in_lane_enable (stu_enable_q),
    .in_index       (stu_index_q),
    .in_length      (stu_length_q),
    .cfg_sel        (cfg_sel[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[4]),
    .out_kind       (stu_out_kind),
    .out_status     (stu_out_status),
    .out_index      (stu_out_index),
    .qm_in          (report_q),
    .qm_out         (qm_report)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[24:20] = '0;

  // --------------------------------------------------------------------------
  // Result valid (cycles 1 to 8)
  // --------------------------------------------------------------------------
  logic [8:1] valid_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_result_q) begin
      valid_pipe_q <= '0;
    end else begin
      valid_pipe_q <= {valid_pipe_q[7:1], request_valid_q};
    end
  end

  // --------------------------------------------------------------------------
  // SU results: capture (end of 7) and alignment (end of 8)
  // --------------------------------------------------------------------------
  // Status, index and value load for update and read slots (kind bit 0).
  logic [TABLES-1:0][1:0]          table_kind;
  logic [TABLES-1:0][1:0]          result_kind;
  logic [TABLES-1:0][INDEX_W-1:0]  table_index;
  logic [3:0]                      su_update;
  logic [3:0][STATUS_W-1:0]        su_status_align;
  logic [3:0][VALUE_W-1:0]         su_value_align;

  for (genvar i = 0; i < 4; i++) begin : g_su_result
    logic                 capture_gclk;
    logic                 align_gclk;
    logic [1:0]           kind_capture_q;
    logic [STATUS_W-1:0]  status_capture_q;
    logic [INDEX_W-1:0]   index_capture_q;
    logic [VALUE_W-1:0]   value_capture_q;
    logic [1:0]           kind_align_q;
    logic [STATUS_W-1:0]  status_align_q;
    logic [INDEX_W-1:0]   index_align_q;
    logic [VALUE_W-1:0]   value_align_q;

    always_ff @(posedge clk) begin
      if (!rst_result_q) begin
        kind_capture_q <= SLOT_IDLE;
        kind_align_q   <= SLOT_IDLE;
      end else begin
        kind_capture_q <= su_out_kind[i];
        kind_align_q   <= kind_capture_q;
      end
    end

    fst_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (su_out_kind[i][0]),
      .scan_en (scan_en),
      .gclk    (capture_gclk)
    );

    always_ff @(posedge capture_gclk) begin
      status_capture_q <= su_out_status[i];
      index_capture_q  <= su_out_index[i];
      value_capture_q  <= su_out_value[i];
    end

    fst_clock_gate u_align_gate (
      .clk     (clk),
      .enable  (kind_capture_q[0]),
      .scan_en (scan_en),
      .gclk    (align_gclk)
    );

    always_ff @(posedge align_gclk) begin
      status_align_q <= status_capture_q;
      index_align_q  <= index_capture_q;
      value_align_q  <= value_capture_q;
    end

    assign su_update[i]       = kind_align_q == SLOT_UPDATE;
    assign su_status_align[i] = status_align_q;
    assign su_value_align[i]  = value_align_q;
    assign table_kind[i]      = kind_align_q[0] ? status_align_q[1:0] : ERROR_CLEAN;
    assign result_kind[i]     = su_update[i] ? status_align_q[1:0] : ERROR_CLEAN;
    assign table_index[i]     = index_align_q;
  end

  // --------------------------------------------------------------------------
  // STU results: capture (end of 8)
  // --------------------------------------------------------------------------
  // The STU takes its reset one cycle after the top, so its output can still
  // carry a slot from before a reset when the top leaves it. Lane events are
  // taken only where the top sent an update or read slot to the STU.
  logic [7:2]                    stu_slot_pipe_q;
  logic                          stu_result_gclk;
  logic [1:0]                    stu_kind_capture_q;

  always_ff @(posedge clk) begin
    if (!rst_result_q) begin
      stu_slot_pipe_q <= '0;
    end else begin
      stu_slot_pipe_q <= {stu_slot_pipe_q[6:2], stu_kind_q[0]};
    end
  end

  logic [LANES-1:0][1:0]         stu_status_capture_q;
  logic [LANES-1:0][INDEX_W-1:0] stu_index_capture_q;

  always_ff @(posedge clk) begin
    if (!rst_result_q) begin
      stu_kind_capture_q <= SLOT_IDLE;
    end else begin
      stu_kind_capture_q <= stu_slot_pipe_q[7] ? stu_out_kind : SLOT_IDLE;
    end
  end

  fst_clock_gate u_stu_result_gate (
    .clk     (clk),
    .enable  (stu_slot_pipe_q[7]),
    .scan_en (scan_en),
    .gclk    (stu_result_gclk)
  );

  always_ff @(posedge stu_result_gclk) begin
    stu_status_capture_q <= stu_out_status;
    stu_index_capture_q  <= stu_out_index;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_result
    assign table_kind[4+l]  = stu_kind_capture_q[0] ? stu_status_capture_q[l] : ERROR_CLEAN;
    assign result_kind[4+l] = (stu_kind_capture_q == SLOT_UPDATE) ? stu_status_capture_q[l] : ERROR_CLEAN;
    assign table_index[4+l] = stu_index_capture_q[l];
  end

  // --------------------------------------------------------------------------
  // Action and output registers (end of 9)
  // --------------------------------------------------------------------------
  logic       result_valid;
  logic [1:0] action_next;
  logic       res_valid_q;
  logic [1:0] res_action_q;

  assign result_valid = rst_result_q & valid_pipe_q[8];

  // Default action of the lowest table that returned kind 2 or 3
  always_comb begin
    action_next = 2'd0;
    for (int t = TABLES - 1; t >= 0; t--) begin
      if (result_kind[t][1]) begin
        action_next = action[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    res_valid_q  <= result_valid;
    res_action_q <= result_valid ? action_next : 2'd0;
  end

  assign res_valid  = res_valid_q;
  assign res_action = res_action_q;

  // Every output clears in the cycle after a result, and stays clear without
  // a clock until the next one.
  for (genvar i = 0; i < 4; i++) begin : g_su_output
    logic                output_gclk;
    logic                select;
    logic [VALUE_W-1:0]  value_q;
    logic [STATUS_W-1:0] status_q;

    assign select = result_valid & su_update[i];

    fst_clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_result_q || valid_pipe_q[8] || res_valid_q),
      .scan_en (scan_en),
      .gclk    (output_gclk)
    );

    always_ff @(posedge output_gclk) begin
      value_q  <= select ? su_value_align[i] : '0;
      status_q <= select ? su_status_align[i] : '0;
    end

    assign res_su_value[VALUE_W*i +: VALUE_W]    = value_q;
    assign res_su_status[STATUS_W*i +: STATUS_W] = status_q;
  end

  logic [LANES-1:0][1:0] lane_status_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_status_q[l] <= result_valid ? result_kind[4+l] : ERROR_CLEAN;
    end
  end

  assign res_lane_status = lane_status_q;

  // --------------------------------------------------------------------------
  // Error events and east report (end of 9)
  // --------------------------------------------------------------------------
  // Classes in report priority: uncorrectable, corrected, poison hit. Within
  // a class the table after the one last reported goes first.
  localparam error_kind_t CLASS_KIND [3] = '{ERROR_UNCORRECTABLE, ERROR_CORRECTED, ERROR_POISON};

  logic [2:0][TABLES-1:0] class_request;
  logic [2:0]             class_present;
  logic [2:0][2:0]        class_pick;
  logic [2:0][2:0]        last_q;
  logic [1:0]             report_class;
  logic [1:0]             report_kind;
  logic [2:0]             report_table;
  logic [INDEX_W-1:0]     report_index;
  logic [TABLES-1:0]      event_present;
  logic                   report_dropped;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [2:0] pick_after;
      logic [2:0] pick_lowest;
      logic       found_after;
      pick_after  = '0;
      pick_lowest = '0;
      found_after = 1'b0;
      for (int t = TABLES - 1; t >= 0; t--) begin
        class_request[c][t] = table_kind[t] == CLASS_KIND[c];
        if (class_request[c][t]) begin
          pick_lowest = 3'(t);
          if (3'(t) > last_q[c]) begin
            pick_after  = 3'(t);
            found_after = 1'b1;
          end
        end
      end
      class_present[c] = |class_request[c];
      class_pick[c]    = found_after ? pick_after : pick_lowest;
    end
  end

  always_comb begin
    if (class_present[0]) begin
      report_class = 2'd0;
      report_kind  = CLASS_KIND[0];
      report_table = class_pick[0];
    end else if (class_present[1]) begin
      report_class = 2'd1;
      report_kind  = CLASS_KIND[1];
      report_table = class_pick[1];
    end else begin
      report_class = 2'd2;
      report_kind  = CLASS_KIND[2];
      report_table = class_pick[2];
    end
    report_index = '0;
    for (int t = 0; t < TABLES; t++) begin
      if (report_table == 3'(t)) begin
        report_index = table_index[t];
      end
    end
  end

  for (genvar t = 0; t < TABLES; t++) begin : g_event
    assign event_present[t] = table_kind[t] != ERROR_CLEAN;
  end

  assign report_dropped = (event_present & (event_present - TABLES'(1))) != '0;

  always_ff @(posedge clk) begin
    if (!rst_result_q) begin
      report_q     <= '0;
      event_kind_q <= '0;
      last_q       <= {3{3'(TABLES - 1)}};
    end else begin
      event_kind_q <= table_kind;
      if (|class_present) begin
        report_q <= {1'b1, report_kind, report_table, report_index, report_dropped};
        for (int c = 0; c < 3; c++) begin
          if (report_class == 2'(c)) begin
            last_q[c] <= report_table;
          end
        end
      end else begin
        report_q <= '0;
      end
    end
  end

endmodule
