// ----------------------------------------------------------------------------
// fst_table.sv : table macros with read, forward and write-back pipeline
// ----------------------------------------------------------------------------
module fst_table
  import fst_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Slot, cycle 2
  input  slot_kind_t               slot_kind,
  input  logic [INDEX_W-1:0]       slot_index,

  // Forward select, cycle 4
  output slot_kind_t               select_kind,
  output logic [DATA_W-1:0]        select_data,
  output error_kind_t              select_error,
  output logic                     select_k1_reset,
  output logic                     select_k1_update,
  output logic [3:0][DATA_W-1:0]   candidate_data,
  output logic [3:0]               candidate_select,

  // Update, cycle 5
  output slot_kind_t               update_kind,
  output logic [DATA_W-1:0]        update_data,
  output logic                     update_poison,
  input  logic [DATA_W-1:0]        update_result,
  input  logic [DATA_W-1:0]        reset_value,

  // Write-back, cycle 6
  output slot_kind_t               write_kind,
  output logic [INDEX_W-1:0]       write_index,
  output logic [DATA_W-1:0]        write_data,
  output logic                     write_poison,
  output error_kind_t              write_error
);

  localparam int BANKS = 4;

  // Stage registers, named by the cycle in which they are used
  slot_kind_t         kind_3_q;
  slot_kind_t         kind_4_q;
  slot_kind_t         kind_5_q;
  slot_kind_t         kind_6_q;
  slot_kind_t         kind_7_q;
  logic [INDEX_W-1:0] index_3_q;
  logic [INDEX_W-1:0] index_4_q;
  logic [INDEX_W-1:0] index_5_q;
  logic [INDEX_W-1:0] index_6_q;
  logic [INDEX_W-1:0] index_7_q;
  logic [BANKS-1:0]   bank_3_q;

  // Read register
  logic [DATA_W-1:0]  read_data_q;
  error_kind_t        read_error_q;

  // Forward select controls and operand-stage word
  logic               hit_2_q;
  logic               hit_3_q;
  logic               hit_4_q;
  logic               hit_any_q;
  logic               match_1_q;
  logic               k1_reset_q;
  logic               k1_update_q;
  logic               bypass_q;
  logic [DATA_W-1:0]  select_data_q;
  logic               select_poison_q;
  error_kind_t        select_error_q;

  // Result register and history
  logic [DATA_W-1:0]  result_data_q;
  logic               result_poison_q;
  error_kind_t        result_error_q;
  logic [DATA_W-1:0]  history1_data_q;
  logic               history1_poison_q;
  logic [DATA_W-1:0]  history2_data_q;
  logic               history2_poison_q;

  // Macro pins
  logic [BANKS-1:0]              read_enable;
  logic [BANKS-1:0]              write_enable;
  logic [BANKS-1:0][WORD_W-1:0]  bank_data;
  logic [WORD_W-1:0]             write_word;

  // Gated clocks
  logic read_clk;
  logic select_clk;
  logic result_clk;
  logic history1_clk;
  logic history2_clk;

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_3_q <= SLOT_IDLE;
      kind_4_q <= SLOT_IDLE;
      kind_5_q <= SLOT_IDLE;
      kind_6_q <= SLOT_IDLE;
      kind_7_q <= SLOT_IDLE;
    end else begin
      kind_3_q <= slot_kind;
      kind_4_q <= kind_3_q;
      kind_5_q <= kind_4_q;
      kind_6_q <= kind_5_q;
      kind_7_q <= kind_6_q;
    end
  end

  always_ff @(posedge clk) begin
    index_3_q <= slot_index;
    index_4_q <= index_3_q;
    index_5_q <= index_4_q;
    index_6_q <= index_5_q;
    index_7_q <= index_6_q;
  end

  // --------------------------------------------------------------------------
  // Cycle 2: address and bank enable; reset writes do not read
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = (slot_kind == SLOT_UPDATE || slot_kind == SLOT_READ) &&
                       slot_index[INDEX_W-1 -: BANK_W] == BANK_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_3_q[b] <= slot_index[INDEX_W-1 -: BANK_W] == BANK_W'(b);
    end
  end

  // --------------------------------------------------------------------------
  // Macros: four banks, each a pair for bits 63:0 and 127:64
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_enable[b] = kind_6_q != SLOT_IDLE &&
                        index_6_q[INDEX_W-1 -: BANK_W] == BANK_W'(b);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fst_sram_128x64 u_sram_low (
      .clk          (clk),
      .read_enable  (read_enable[b]),
      .read_addr    (slot_index[ADDR_W-1:0]),
      .read_data    (bank_data[b][HALF_W-1:0]),
      .write_enable (write_enable[b]),
      .write_addr   (index_6_q[ADDR_W-1:0]),
      .write_data   (write_word[HALF_W-1:0])
    );

    fst_sram_128x64 u_sram_high (
      .clk          (clk),
      .read_enable  (read_enable[b]),
      .read_addr    (slot_index[ADDR_W-1:0]),
      .read_data    (bank_data[b][WORD_W-1:HALF_W]),
      .write_enable (write_enable[b]),
      .write_addr   (index_6_q[ADDR_W-1:0]),
      .write_data   (write_word[WORD_W-1:HALF_W])
    );
  end

  // --------------------------------------------------------------------------
  // Cycle 3: bank select, decode, correction and poison match
  // --------------------------------------------------------------------------

  logic [WORD_W-1:0] read_word;
  logic [DATA_W-1:0] decoded_data;
  error_kind_t       decoded_error;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_word = read_word | (bank_data[b] & {WORD_W{bank_3_q[b]}});
    end
  end

  fst_secded_dec u_decode (
    .word  (read_word),
    .data  (decoded_data),
    .error (decoded_error)
  );

  fst_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (kind_3_q == SLOT_UPDATE || kind_3_q == SLOT_READ),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q  <= decoded_data;
    read_error_q <= decoded_error;
  end

  // Index compares for the next cycle's forward select, k = 1 to 4
  logic match_1;
  logic match_2;
  logic match_3;
  logic match_4;

  assign match_1 = kind_4_q != SLOT_IDLE && index_4_q == index_3_q;
  assign match_2 = kind_5_q != SLOT_IDLE && index_5_q == index_3_q;
  assign match_3 = kind_6_q != SLOT_IDLE && index_6_q == index_3_q;
  assign match_4 = kind_7_q != SLOT_IDLE && index_7_q == index_3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_2_q     <= 1'b0;
      hit_3_q     <= 1'b0;
      hit_4_q     <= 1'b0;
      hit_any_q   <= 1'b0;
      match_1_q   <= 1'b0;
      k1_reset_q  <= 1'b0;
      k1_update_q <= 1'b0;
    end else begin
      hit_2_q     <= match_2;
      hit_3_q     <= match_3 && !match_2;
      hit_4_q     <= match_4 && !match_3 && !match_2;
      hit_any_q   <= match_2 || match_3 || match_4;
      match_1_q   <= match_1;
      k1_reset_q  <= match_1 && kind_4_q == SLOT_RESET;
      k1_update_q <= match_1 && kind_4_q == SLOT_UPDATE;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 4: forward select, youngest match first
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0] select_word;
  logic              select_poison;

  always_comb begin
    select_word = ({DATA_W{hit_2_q}}    & result_data_q)   |
                  ({DATA_W{hit_3_q}}    & history1_data_q) |
                  ({DATA_W{hit_4_q}}    & history2_data_q) |
                  ({DATA_W{!hit_any_q}} & read_data_q);
    if (hit_any_q) begin
      select_poison = (hit_2_q && result_poison_q) ||
                      (hit_3_q && history1_poison_q) ||
                      (hit_4_q && history2_poison_q);
      select_error  = select_poison ? ERROR_POISON : ERROR_CLEAN;
    end else begin
      select_poison = read_error_q[1];
      select_error  = read_error_q;
    end
  end

  assign select_kind      = kind_4_q;
  assign select_data      = select_word;
  assign select_k1_reset  = k1_reset_q;
  assign select_k1_update = k1_update_q;

  // The same choice before the mux: read, k = 2, 3 and 4
  assign candidate_data   = {history2_data_q, history1_data_q, result_data_q, read_data_q};
  assign candidate_select = {hit_4_q, hit_3_q, hit_2_q, !hit_any_q};

  fst_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (kind_4_q == SLOT_UPDATE || kind_4_q == SLOT_READ),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data_q   <= select_word;
    select_poison_q <= select_poison;
    select_error_q  <= select_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) bypass_q <= 1'b0;
    else        bypass_q <= match_1_q;
  end

  // --------------------------------------------------------------------------
  // Cycle 5: k = 1 bypass into the update logic, new word into the result register
  // --------------------------------------------------------------------------

  error_kind_t       update_error;
  logic [DATA_W-1:0] next_data;
  logic              next_poison;
  error_kind_t       next_error;

  always_comb begin
    if (bypass_q) begin
      update_data   = result_data_q;
      update_poison = result_poison_q;
      update_error  = result_poison_q ? ERROR_POISON : ERROR_CLEAN;
    end else begin
      update_data   = select_data_q;
      update_poison = select_poison_q;
      update_error  = select_error_q;
    end
  end

  assign update_kind = kind_5_q;

  // Reset writes skip the check; a poisoned word is written back as poison
  always_comb begin
    case (kind_5_q)
      SLOT_RESET: begin
        next_data   = reset_value;
        next_poison = 1'b0;
        next_error  = ERROR_CLEAN;
      end
      SLOT_UPDATE: begin
        next_data   = update_result;
        next_poison = update_poison;
        next_error  = update_error;
      end
      default: begin
        next_data   = update_data;
        next_poison = update_poison;
        next_error  = update_error;
      end
    endcase
  end

  fst_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (kind_5_q != SLOT_IDLE),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data_q   <= next_data;
    result_poison_q <= next_poison;
    result_error_q  <= next_error;
  end

  // --------------------------------------------------------------------------
  // Cycle 6: encode and write; history for k = 3 and 4
  // --------------------------------------------------------------------------

  logic [CHECK_W-1:0] write_check;

  fst_secded_enc u_encode (
    .data  (result_data_q),
    .check (write_check)
  );

  assign write_word = result_poison_q ? POISON_WORD : {write_check, result_data_q};

  assign write_kind   = kind_6_q;
  assign write_index  = index_6_q;
  assign write_data   = result_data_q;
  assign write_poison = result_poison_q;
  assign write_error  = result_error_q;

  fst_clock_gate u_history1_gate (
    .clk     (clk),
    .enable  (kind_6_q != SLOT_IDLE),
    .scan_en (scan_en),
    .gclk    (history1_clk)
  );

  always_ff @(posedge history1_clk) begin
    history1_data_q   <= result_data_q;
    history1_poison_q <= result_poison_q;
  end

  fst_clock_gate u_history2_gate (
    .clk     (clk),
    .enable  (kind_7_q != SLOT_IDLE),
    .scan_en (scan_en),
    .gclk    (history2_clk)
  );

  always_ff @(posedge history2_clk) begin
    history2_data_q   <= history1_data_q;
    history2_poison_q <= history1_poison_q;
  end

endmodule
