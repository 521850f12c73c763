// ----------------------------------------------------------------------------
// fst_ref_pkg.sv : reference model of the flow-state engine
// ----------------------------------------------------------------------------
package fst_ref_pkg;

  // ==========================================================================
  // Sizes, codes and types
  // ==========================================================================
`ifdef FST_LANES
  localparam int LANES   = `FST_LANES;
`else
  localparam int LANES   = 2;
`endif
  localparam int SUS     = 4;
  localparam int TABLES  = SUS + LANES;
  localparam int ENTRIES = 512;

  typedef logic [127:0] word_t;
  typedef logic [119:0] data_t;

  localparam word_t       POISON   = 128'hBBE0_0000_0000_0000_E000_0000_0000_0000;
  localparam logic [31:0] ID_VALUE = 32'h4654_0001;

  localparam logic [1:0] OP_NOP = 2'd0, OP_ADD = 2'd1, OP_METER = 2'd2, OP_CAS = 2'd3;
  localparam logic [1:0] CLEAN = 2'd0, CORRECTED = 2'd1, UNCORRECTABLE = 2'd2, POISON_HIT = 2'd3;
  localparam logic [1:0] GREEN = 2'd0, YELLOW = 2'd1, RED = 2'd2;

  localparam longint NEVER = -64'sd1000000;

  // Last slot that touched a word
  localparam int TOUCH_NONE = 0, TOUCH_UPDATE = 1, TOUCH_RESET = 2, TOUCH_READ = 3;

  // Register addresses
  localparam logic [11:0] A_ID = 12'h000, A_ACTION = 12'h004, A_PARAMS = 12'h00C;
  localparam logic [11:0] A_ERST_RANGE = 12'h010, A_ERST_CTRL = 12'h014, A_ERD_CTRL = 12'h018;
  localparam logic [11:0] A_ERD_DATA = 12'h020, A_ERD_STATUS = 12'h030;
  localparam logic [11:0] A_LOG_STATUS = 12'h040, A_LOG_DATA = 12'h044, A_LOG_LOST = 12'h048;
  localparam logic [11:0] A_LOG_FIRST = 12'h04C, A_REPORT_DROPPED = 12'h050;
  localparam logic [11:0] A_TIME_LO = 12'h060, A_TIME_HI = 12'h064;

  function automatic logic [11:0] a_counter(int t, int kind);
    return 12'h100 + 12'(32 * t) + 12'(4 * (kind - 1));
  endfunction

  function automatic logic [11:0] a_inject(int t);
    return 12'h110 + 12'(32 * t);
  endfunction

  function automatic logic [11:0] a_rstval(int t, int w);
    return 12'h200 + 12'(16 * t) + 12'(4 * w);
  endfunction

  function automatic logic [11:0] a_profile(int u, int p, int field);
    return 12'h400 + 12'(256 * u) + 12'(16 * p) + 12'(4 * field);
  endfunction

  typedef struct packed {
    logic                   valid;
    logic [SUS-1:0][1:0]    op;
    logic [SUS-1:0][8:0]    su_index;
    logic [SUS-1:0][63:0]   operand;
    logic [LANES-1:0]       lane_enable;
    logic [LANES-1:0][8:0]  lane_index;
    logic [LANES-1:0][15:0] lane_length;
  } request_t;

  typedef struct packed {
    logic                   valid;
    logic [SUS-1:0][63:0]   value;
    logic [SUS-1:0][2:0]    status;
    logic [LANES-1:0][1:0]  lane_status;
    logic [1:0]             action;
  } result_t;

  // Events of one slot, kind 0 where a table has none
  typedef struct packed {
    logic [TABLES-1:0][1:0] kind;
    logic [TABLES-1:0][8:0] index;
  } events_t;

  // One write of a slot, kept for injection checks
  typedef struct packed {
    longint     cycle;
    logic [2:0] table_number;
    logic [8:0] index;
    word_t      word;
  } write_t;

  // ==========================================================================
  // SECDED code
  // ==========================================================================
  // Positions run from 3 and skip 4, 8, 16, 32 and 64
  function automatic int position_of_data(int i);
    int position = i + 3;
    if (i < 0 || i > 119) return -1;
    for (int j = 2; j < 7; j++) if (position >= (1 << j)) position++;
    return position;
  endfunction

  // Bit of the codeword at a Hamming position (1 to 127)
  function automatic int bit_at_position(int position);
    for (int j = 0; j < 7; j++) if (position == (1 << j)) return 120 + j;
    for (int i = 0; i < 120; i++) if (position_of_data(i) == position) return i;
    return -1;
  endfunction

  function automatic word_t encode(data_t data);
    logic [7:0] check = '0;
    for (int i = 0; i < 120; i++) begin
      int position = position_of_data(i);
      for (int j = 0; j < 7; j++) if (position[j]) check[j] ^= data[i];
    end
    check[7] = (^data) ^ (^check[6:0]);
    return {check, data};
  endfunction

  function automatic logic [6:0] syndrome(word_t w);
    logic [6:0] s = '0;
    for (int i = 0; i < 120; i++) if (w[i]) s ^= 7'(position_of_data(i));
    for (int j = 0; j < 7; j++) if (w[120 + j]) s ^= 7'(1 << j);
    return s;
  endfunction

  function automatic void decode(input word_t w, output logic [1:0] kind, output data_t data);
    logic [6:0] s;
    word_t fixed;
    data = '0;
    if ($countones(w ^ POISON) <= 1) begin
      kind = POISON_HIT;
      return;
    end
    s = syndrome(w);
    if (s == 0 && !(^w)) begin
      kind = CLEAN;
      data = w[119:0];
    end else if (^w) begin
      kind = CORRECTED;
      fixed = w;
      if (s == 0) fixed[127] = ~fixed[127];
      else fixed[bit_at_position(int'(s))] = ~fixed[bit_at_position(int'(s))];
      data = fixed[119:0];
    end else begin
      kind = UNCORRECTABLE;
    end
  endfunction

  // ==========================================================================
  // METER arithmetic
  // ==========================================================================
  function automatic logic [127:0] credit(logic [127:0] now, logic [127:0] stamp, logic [16:0] rate);
    return ((now * rate) >> 10) - ((stamp * rate) >> 10);
  endfunction

  typedef struct packed {
    logic [16:0] cir;
    logic [16:0] pir;
    logic [25:0] cbs;
    logic [25:0] pbs;
  } profile_t;

  // Returns the color and updates the buckets and stamp of w. stamp and rates are those of the refill.
  function automatic logic [1:0] meter(inout data_t w, input longint unsigned now, input logic [60:0] stamp,
                                       input profile_t rates, input logic [15:0] length);
    logic [127:0] tc = 128'(w[86:61]);
    logic [127:0] tp = 128'(w[112:87]);
    logic [1:0]   color;
    if (64'(stamp) > now || now - 64'(stamp) >= 64'd1 << 36) begin
      tc = 128'(rates.cbs);
      tp = 128'(rates.pbs);
    end else begin
      tc = tc + credit(128'(now), 128'(stamp), rates.cir);
      tp = tp + credit(128'(now), 128'(stamp), rates.pir);
      if (tc > 128'(rates.cbs)) tc = 128'(rates.cbs);
      if (tp > 128'(rates.pbs)) tp = 128'(rates.pbs);
    end
    if (tp < 128'(length)) begin
      color = RED;
    end else if (tc < 128'(length)) begin
      color = YELLOW;
      tp = tp - 128'(length);
    end else begin
      color = GREEN;
      tc = tc - 128'(length);
      tp = tp - 128'(length);
    end
    w[86:61]  = tc[25:0];
    w[112:87] = tp[25:0];
    w[60:0]   = 61'(now);
    return color;
  endfunction

  // ==========================================================================
  // The engine as seen at its ports and registers
  // ==========================================================================
  class fst_ref;

    // Tables: the stored word, the word the last slot wrote, and what that slot was
    word_t  stored     [TABLES][ENTRIES];
    word_t  written    [TABLES][ENTRIES];
    data_t  prior      [TABLES][ENTRIES];
    longint last_cycle [TABLES][ENTRIES];
    int     last_touch [TABLES][ENTRIES];
    bit     known      [TABLES][ENTRIES];
    word_t  flip       [TABLES][ENTRIES];
    write_t recent[$];

    // Registers
    logic [15:0] action;
    logic [8:0]  erst_first, erst_last;
    logic [6:0]  erst_mask;
    logic [8:0]  run_last;
    logic [6:0]  run_mask;
    logic [8:0]  run_index;
    logic [2:0]  run_table;
    bit          erst_active;
    int          erst_next;
    longint      erst_end_cycle;
    logic [8:0]  erd_index;
    logic [2:0]  erd_table;
    bit          erd_pending;
    bit          erd_valid;
    longint      erd_cycle;
    data_t       erd_data;
    logic [1:0]  erd_kind;
    logic [31:0] rstval  [TABLES][4];
    profile_t    profiles[SUS][16];
    logic [31:0] counters[TABLES][4];
    logic [7:0]  inject_flip[TABLES];
    bit          inject_enable[TABLES];
    logic [31:0] log_fifo[$];
    bit          log_overflow;
    logic [31:0] log_lost;
    logic [31:0] log_first;
    bit          first_held;
    logic [31:0] report_dropped;
    int          turn[4];
    bit          time_known;
    longint      time_origin;
    logic [28:0] time_staged, time_kept;

    function new();
      for (int t = 0; t < TABLES; t++)
        for (int i = 0; i < ENTRIES; i++) begin
          stored[t][i]     = '0;
          written[t][i]    = '0;
          prior[t][i]     = '0;
          last_cycle[t][i] = NEVER;
          last_touch[t][i] = TOUCH_NONE;
          known[t][i]      = 0;
          flip[t][i]       = '0;
        end
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: registers and pipelines, tables kept
    // ------------------------------------------------------------------------
    function void core_reset();
      action = 16'hAAAA;
      erst_first = '0;
      erst_last = '0;
      erst_mask = '0;
      run_last = '0;
      run_mask = '0;
      run_index = '0;
      run_table = '0;
      erst_active = 0;
      erst_next = 0;
      erst_end_cycle = NEVER;
      erd_index = '0;
      erd_table = '0;
      erd_pending = 0;
      erd_valid = 0;
      erd_cycle = NEVER;
      erd_data = '0;
      erd_kind = '0;
      for (int t = 0; t < TABLES; t++) for (int w = 0; w < 4; w++) rstval[t][w] = '0;
      for (int u = 0; u < SUS; u++) for (int p = 0; p < 16; p++) profiles[u][p] = '0;
      for (int t = 0; t < TABLES; t++) for (int k = 0; k < 4; k++) counters[t][k] = '0;
      for (int t = 0; t < TABLES; t++) begin
        inject_flip[t] = '0;
        inject_enable[t] = 0;
      end
      log_fifo.delete();
      log_overflow = 0;
      log_lost = '0;
      log_first = '0;
      first_held = 0;
      report_dropped = '0;
      for (int k = 0; k < 4; k++) turn[k] = -1;
      time_known = 0;
      time_origin = 0;
      time_staged = '0;
      time_kept = '0;
      recent.delete();
      for (int t = 0; t < TABLES; t++)
        for (int i = 0; i < ENTRIES; i++) begin
          last_cycle[t][i] = NEVER;
          last_touch[t][i] = TOUCH_NONE;
          flip[t][i] = '0;
        end
    endfunction

    // The first request accepted after a reset has stamp 0
    function void start_time(longint first_cycle);
      time_known = 1;
      time_origin = first_cycle;
    endfunction

    function longint unsigned now_of(longint cycle);
      return longint'(cycle - time_origin);
    endfunction

    // ------------------------------------------------------------------------
    // Words and tables
    // ------------------------------------------------------------------------
    function data_t reset_data(int t);
      data_t d = {rstval[t][3][23:0], rstval[t][2], rstval[t][1], rstval[t][0]};
      if (t < SUS) d[119:117] = '0;
      return d;
    endfunction

    function data_t data_of(int t, int i);
      logic [1:0] kind;
      data_t d;
      decode(stored[t][i], kind, d);
      return d;
    endfunction

    // Words the bench sets by hand, such as a stamp learnt from the design
    function void set_word(int t, int i, data_t d);
      stored[t][i] = encode(d);
      written[t][i] = encode(d);
      known[t][i] = 1;
    endfunction

    function void write_word(longint cycle, int t, int i, word_t w, int touch, data_t input_data);
      written[t][i] = w;
      stored[t][i] = w ^ flip[t][i];
      flip[t][i] = '0;
      known[t][i] = 1;
      last_cycle[t][i] = cycle;
      last_touch[t][i] = touch;
      prior[t][i] = input_data;
      recent.push_back('{cycle, 3'(t), 9'(i), w});
      while (recent.size() > 0 && recent[0].cycle < cycle - 12) recent.delete(0);
    endfunction

    // The word a slot works on: forwarded for k = 1 to 4, else decoded from the table
    function bit fetch(longint cycle, int t, int i, output logic [1:0] kind, output data_t d, output bit forwarded);
      longint k = cycle - last_cycle[t][i];
      forwarded = (k >= 1 && k <= 4);
      if (forwarded) begin
        if (written[t][i] == POISON) begin
          kind = POISON_HIT;
          d = '0;
        end else begin
          kind = CLEAN;
          d = written[t][i][119:0];
        end
        return 1;
      end
      if (!known[t][i]) begin
        kind = CLEAN;
        d = '0;
        return 0;
      end
      decode(stored[t][i], kind, d);

      // A correction never sets the reserved bits of an SU word, though FLIP can name them
      if (t < SUS && kind == CORRECTED) d[119:117] = '0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    // lose_su / lose_lane: the slot is taken but its write is lost to a core reset
    function bit update_slot(input longint cycle, input request_t r, input bit lose_su, input bit lose_lane,
                             output result_t result, output events_t events, output string problem);
      result = '0;
      events = '0;
      problem = "";
      result.valid = 1;

      for (int u = 0; u < SUS; u++) begin
        logic [1:0] kind;
        data_t      d, old_data;
        bit         forwarded;
        int         i = int'(r.su_index[u]);
        logic [63:0] value = '0;
        logic        flag = 0;
        if (r.op[u] == OP_NOP) continue;
        if (!fetch(cycle, u, i, kind, d, forwarded)) begin
          problem = $sformatf("SU %0d entry %0d is read before any reset", u, i);
          return 0;
        end
        old_data = d;
        if (kind == CLEAN || kind == CORRECTED) begin
          case (r.op[u])
            OP_ADD: begin
              d[116:0] = d[116:0] + 117'(r.operand[u]);
              value = d[63:0];
            end
            OP_CAS: begin
              value = 64'(d[31:0]);
              if (d[31:0] == r.operand[u][63:32]) begin
                d[31:0] = r.operand[u][31:0];
                flag = 1;
              end
            end
            default: begin
              logic [60:0] stamp = d[60:0];
              profile_t    rates = profiles[u][d[116:113]];
              if (!time_known) begin
                problem = $sformatf("METER on SU %0d while the count is not known", u);
                return 0;
              end
              if (forwarded && cycle - last_cycle[u][i] == 1 && last_touch[u][i] == TOUCH_UPDATE) begin
                stamp = 61'(now_of(cycle) - 1);
                rates = profiles[u][prior[u][i][116:113]];
              end
              value = 64'(meter(d, now_of(cycle), stamp, rates, r.operand[u][15:0]));
            end
          endcase
        end
        if (!forwarded && kind != CLEAN) begin
          events.kind[u] = kind;
          events.index[u] = r.su_index[u];
        end
        if (forwarded && kind == POISON_HIT) begin
          events.kind[u] = kind;
          events.index[u] = r.su_index[u];
        end
        if (kind == UNCORRECTABLE || kind == POISON_HIT) begin
          value = '0;
          flag = 0;
        end
        result.value[u] = value;
        result.status[u] = {flag, kind};
        if (!lose_su)
          write_word(cycle, u, i, (kind == UNCORRECTABLE || kind == POISON_HIT) ? POISON : encode(d), TOUCH_UPDATE, old_data);
      end

      for (int l = 0; l < LANES; l++) begin
        logic [1:0] kind;
        data_t      d, old_data;
        bit         forwarded;
        int         t = SUS + l;
        int         i = int'(r.lane_index[l]);
        if (!r.lane_enable[l]) continue;
        if (!fetch(cycle, t, i, kind, d, forwarded)) begin
          problem = $sformatf("lane %0d entry %0d is read before any reset", l, i);
          return 0;
        end
        old_data = d;
        if (kind == CLEAN || kind == CORRECTED) begin
          d[63:0] = d[63:0] + 64'(r.lane_length[l]);
          d[119:64] = d[119:64] + 56'd1;
        end
        if (kind != CLEAN) begin
          events.kind[t] = kind;
          events.index[t] = r.lane_index[l];
        end
        result.lane_status[l] = kind;
        if (!lose_su)
          write_word(cycle, t, i, (kind == UNCORRECTABLE || kind == POISON_HIT) ? POISON : encode(d), TOUCH_UPDATE, old_data);
      end

      for (int t = TABLES - 1; t >= 0; t--) begin
        logic [1:0] kind = (t < SUS) ? result.status[t][1:0] : result.lane_status[t - SUS];
        if (kind == UNCORRECTABLE || kind == POISON_HIT) result.action = action[2 * t +: 2];
      end
      return 1;
    endfunction

    // An idle cycle: an entry read if one is pending, else a reset write if a sequence runs
    function bit idle_slot(input longint cycle, input bit lose_su, input bit lose_lane, output events_t events,
                           output int kind_of_slot, output string problem);
      events = '0;
      problem = "";
      kind_of_slot = TOUCH_NONE;
      if (erd_pending) begin
        logic [1:0] kind;
        data_t      d;
        bit         forwarded;
        int         t = int'(run_table);
        int         i = int'(run_index);
        kind_of_slot = TOUCH_READ;
        erd_pending = 0;
        if (!fetch(cycle, t, i, kind, d, forwarded)) begin
          problem = $sformatf("entry read of table %0d entry %0d before any reset", t, i);
          return 0;
        end
        if (kind != CLEAN) begin
          events.kind[t] = kind;
          events.index[t] = run_index;
        end
        erd_kind = kind;
        erd_data = (kind == UNCORRECTABLE || kind == POISON_HIT) ? POISON[119:0] : d;
        erd_valid = 1;
        erd_cycle = cycle;
        if (!lose_su)
          write_word(cycle, t, i, (kind == UNCORRECTABLE || kind == POISON_HIT) ? POISON : encode(d), TOUCH_READ, d);
        return 1;
      end
      if (erst_active) begin
        kind_of_slot = TOUCH_RESET;
        for (int t = 0; t < TABLES; t++)
          if (run_mask[t] && !lose_su) begin
            write_word(cycle, t, erst_next, encode(reset_data(t)), TOUCH_RESET, reset_data(t));
            if (inject_enable[t]) begin
              stored[t][erst_next] = stored[t][erst_next] ^ {inject_flip[t], 120'b0};
              inject_enable[t] = 0;
            end
          end
        if (erst_next == int'(run_last)) begin
          erst_active = 0;
          erst_end_cycle = cycle;
        end
        erst_next++;
      end
      return 1;
    endfunction

    // A core reset abandons what the sequencer had left
    function void abandon();
      erst_active = 0;
      erd_pending = 0;
    endfunction

    // ------------------------------------------------------------------------
    // East report, counters and log, in slot order
    // ------------------------------------------------------------------------
    static function int rank(logic [1:0] kind);
      return kind == UNCORRECTABLE ? 3 : kind == CORRECTED ? 2 : kind == POISON_HIT ? 1 : 0;
    endfunction

    // Expected qm_report of a slot; seen resolves the first turn of a kind after reset
    function logic [15:0] report(events_t events, logic [15:0] seen, output bit ambiguous);
      int          best = 0;
      logic [1:0]  kind = '0;
      int          chosen = -1;
      int          count = 0;
      int          candidates = 0;
      logic [15:0] value = '0;
      ambiguous = 0;
      for (int t = 0; t < TABLES; t++)
        if (events.kind[t] != 0) begin
          count++;
          if (rank(events.kind[t]) > best) begin
            best = rank(events.kind[t]);
            kind = events.kind[t];
          end
        end
      if (count == 0) return '0;
      for (int t = 0; t < TABLES; t++) if (events.kind[t] == kind) candidates++;
      if (turn[kind] < 0 && candidates > 1) begin
        ambiguous = 1;
        if (seen[15] && seen[14:13] == kind && int'(seen[12:10]) < TABLES && events.kind[seen[12:10]] == kind)
          chosen = int'(seen[12:10]);
        else
          for (int t = 0; t < TABLES; t++) if (chosen < 0 && events.kind[t] == kind) chosen = t;
      end else begin
        for (int step = 1; step <= 8 && chosen < 0; step++) begin
          int t = ((turn[kind] < 0 ? 7 : turn[kind]) + step) % 8;
          if (t < TABLES && events.kind[t] == kind) chosen = t;
        end
      end
      turn[kind] = chosen;
      value = {1'b1, kind, 3'(chosen), events.index[chosen], 1'(count > 1)};

      // Counters, drops and log
      for (int t = 0; t < TABLES; t++)
        if (events.kind[t] != 0 && counters[t][events.kind[t]] != 32'hFFFF_FFFF)
          counters[t][events.kind[t]]++;
      for (int n = 1; n < count; n++) if (report_dropped != 32'hFFFF_FFFF) report_dropped++;
      for (int t = 0; t < TABLES; t++) begin
        if (events.kind[t] != CORRECTED && events.kind[t] != UNCORRECTABLE) continue;
        if (t != chosen) begin
          if (log_lost != 32'hFFFF_FFFF) log_lost++;
        end else begin
          logic [31:0] entry = {1'b1, 1'b0, events.kind[t], 1'b0, 3'(t), 15'b0, events.index[t]};
          if (!first_held) begin
            log_first = entry;
            first_held = 1;
          end
          if (log_fifo.size() >= 8) begin
            if (log_lost != 32'hFFFF_FFFF) log_lost++;
            log_overflow = 1;
          end else begin
            log_fifo.push_back(entry);
          end
        end
      end
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    static function bit mapped(logic [11:0] address);
      logic [11:0] a = {address[11:2], 2'b00};
      if (a == A_ID || a == A_ACTION || a == A_PARAMS || a == A_ERST_RANGE || a == A_ERST_CTRL || a == A_ERD_CTRL) return 1;
      if (a >= A_ERD_DATA && a <= A_ERD_STATUS) return 1;
      if (a >= A_LOG_STATUS && a <= A_REPORT_DROPPED) return 1;
      if (a == A_TIME_LO || a == A_TIME_HI) return 1;
      if (a >= 12'h100 && a < 12'h100 + 12'(32 * TABLES) && (a[4:0] <= 5'h08 || a[4:0] == 5'h10)) return 1;
      if (a >= 12'h200 && a < 12'h200 + 12'(16 * TABLES)) return 1;
      if (a >= 12'h400 && a < 12'h800) return 1;
      return 0;
    endfunction

    // Defined bits of a register
    static function logic [31:0] field_mask(logic [11:0] address);
      logic [11:0] a = {address[11:2], 2'b00};
      case (a)
        A_ID:             return 32'hFFFF_FFFF;
        A_ACTION:         return 32'(2 ** (2 * TABLES) - 1);
        A_PARAMS:         return 32'h0000_0003;
        A_ERST_RANGE:     return 32'h01FF_01FF;
        A_ERST_CTRL:      return 32'h8000_007F;
        A_ERD_CTRL:       return 32'hC007_01FF;
        A_ERD_DATA + 12:  return 32'h00FF_FFFF;
        A_ERD_STATUS:     return 32'h0000_0003;
        A_LOG_STATUS:     return 32'h0000_030F;
        A_TIME_HI:        return 32'h1FFF_FFFF;
        default: ;
      endcase
      if (a >= 12'h100 && a < 12'h200 && a[4:0] == 5'h10) return 32'h8000_00FF;
      if (a >= 12'h200 && a < 12'h300 && a[3:2] == 2'd3) return 32'h00FF_FFFF;
      if (a >= 12'h400 && a < 12'h800) return a[3] ? 32'h03FF_FFFF : 32'h0001_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    // A write that the core performed
    function void register_write(logic [11:0] address, logic [31:0] data, longint cycle);
      logic [11:0] a = {address[11:2], 2'b00};
      if (a == A_ACTION) action = data[15:0];
      else if (a == A_ERST_RANGE) begin
        erst_first = data[8:0];
        erst_last = data[24:16];
      end else if (a == A_ERST_CTRL) begin
        // A start written while busy is ignored as a whole
        if (data[31] && erst_busy(cycle, cycle)) return;
        erst_mask = data[6:0] & 7'(2 ** TABLES - 1);
        if (data[31] && erst_first <= erst_last && erst_mask != 0) begin
          erst_active = 1;
          erst_next = int'(erst_first);
          run_last = erst_last;
          run_mask = erst_mask;
          erst_end_cycle = NEVER;
        end
      end else if (a == A_ERD_CTRL) begin
        if (data[31] && erd_pending) return;
        erd_index = data[8:0];
        erd_table = data[18:16];
        if (!erd_pending && data[31]) begin
          run_index = data[8:0];
          run_table = data[18:16];
          erd_valid = 0;
          if (int'(data[18:16]) >= TABLES) begin
            erd_valid = 1;
            erd_data = '0;
            erd_kind = '0;
            erd_cycle = cycle - 100;
          end else begin
            erd_pending = 1;
          end
        end
      end else if (a == A_LOG_LOST) begin
        log_lost = '0;
        log_overflow = 0;
      end else if (a == A_LOG_FIRST) begin
        log_first = '0;
        first_held = 0;
      end else if (a == A_REPORT_DROPPED) report_dropped = '0;
      else if (a == A_TIME_HI) time_staged = data[28:0];
      else if (a == A_TIME_LO) time_known = 0;
      else if (a >= 12'h100 && a < 12'h200 && a[4:0] == 5'h10) begin
        inject_flip[a[7:5]] = data[7:0];
        inject_enable[a[7:5]] = data[31];
      end else if (a >= 12'h100 && a < 12'h200) begin
        if (a[4:2] <= 3'd2) counters[a[7:5]][int'(a[4:2]) + 1] = '0;
      end else if (a >= 12'h200 && a < 12'h300) begin
        rstval[a[7:4]][a[3:2]] = data & ((a[3:2] == 2'd3) ? ((int'(a[7:4]) < SUS) ? 32'h001F_FFFF : 32'h00FF_FFFF) : 32'hFFFF_FFFF);
      end else if (a >= 12'h400 && a < 12'h800) begin
        int u = int'(a[9:8]);
        int p = int'(a[7:4]);
        case (a[3:2])
          2'd0: profiles[u][p].cir = data[16:0];
          2'd1: profiles[u][p].pir = data[16:0];
          2'd2: profiles[u][p].cbs = data[25:0];
          default: profiles[u][p].pbs = data[25:0];
        endcase
      end
    endfunction

    // Busy from the write that starts a sequence until its last write; a margin covers the pipeline
    function bit erst_busy(longint from_cycle, longint to_cycle);
      return erst_active || (erst_end_cycle != NEVER && from_cycle <= erst_end_cycle + 12);
    endfunction

    // Expected value of a read whose core access lies between two cycles. care holds the bits to compare.
    function logic [31:0] register_read(logic [11:0] address, longint from_cycle, longint to_cycle, output logic [31:0] care);
      logic [11:0] a = {address[11:2], 2'b00};
      logic [31:0] value = '0;
      care = '1;
      case (a)
        A_ID:         value = ID_VALUE;
        A_ACTION:     value = 32'(action);
        A_PARAMS:     value = 32'(LANES);
        A_ERST_RANGE: value = {7'b0, erst_last, 7'b0, erst_first};
        A_ERST_CTRL: begin
          value = {erst_active, 24'b0, erst_mask};
          if (!erst_active && erst_end_cycle != NEVER && from_cycle <= erst_end_cycle + 40) care[31] = 0;
        end
        A_ERD_CTRL: begin
          value = {erd_pending, erd_valid, 11'b0, erd_table, 7'b0, erd_index};
          if (erd_valid && from_cycle <= erd_cycle + 40) care[31:30] = 2'b00;
        end
        A_ERD_DATA:      value = erd_data[31:0];
        A_ERD_DATA + 4:  value = erd_data[63:32];
        A_ERD_DATA + 8:  value = erd_data[95:64];
        A_ERD_DATA + 12: value = 32'(erd_data[119:96]);
        A_ERD_STATUS:    value = 32'(erd_kind);
        A_LOG_STATUS:    value = {22'b0, first_held, log_overflow, 4'b0, 4'(log_fifo.size())};
        A_LOG_DATA:      value = log_fifo.size() > 0 ? log_fifo[0] : '0;
        A_LOG_LOST:      value = log_lost;
        A_LOG_FIRST:     value = log_first;
        A_REPORT_DROPPED: value = report_dropped;
        A_TIME_HI:       value = 32'(time_kept);
        A_TIME_LO:       care = '0;
        default: begin
          if (a >= 12'h100 && a < 12'h200 && a[4:0] == 5'h10) value = {inject_enable[a[7:5]], 23'b0, inject_flip[a[7:5]]};
          else if (a >= 12'h100 && a < 12'h200) value = counters[a[7:5]][int'(a[4:2]) + 1];
          else if (a >= 12'h200 && a < 12'h300) value = rstval[a[7:4]][a[3:2]];
          else if (a >= 12'h400 && a < 12'h800) begin
            int u = int'(a[9:8]);
            int p = int'(a[7:4]);
            case (a[3:2])
              2'd0: value = 32'(profiles[u][p].cir);
              2'd1: value = 32'(profiles[u][p].pir);
              2'd2: value = 32'(profiles[u][p].cbs);
              default: value = 32'(profiles[u][p].pbs);
            endcase
          end
        end
      endcase
      return value & care & field_mask(a);
    endfunction

    // A read of LOG_DATA pops the head
    function void register_read_done(logic [11:0] address, logic [31:0] data);
      logic [11:0] a = {address[11:2], 2'b00};
      if (a == A_LOG_DATA && log_fifo.size() > 0) log_fifo.delete(0);
    endfunction

  endclass

endpackage
