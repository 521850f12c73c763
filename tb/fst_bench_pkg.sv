// ----------------------------------------------------------------------------
// fst_bench_pkg.sv : stimulus, checks and tests of the testbench
// ----------------------------------------------------------------------------
package fst_bench_pkg;
  import fst_ref_pkg::*;

  // Table masks and the last lane
  localparam int         LAST_LANE     = LANES - 1;
  localparam logic [6:0] ALL_TABLES    = 7'((1 << TABLES) - 1);
  localparam logic [6:0] LANE_TABLES   = ALL_TABLES & 7'h70;
  localparam logic [6:0] LAST_LANE_BIT = 7'(1 << (SUS + LAST_LANE));

class fst_bench;

  virtual fst_tb_if vif;
  real               clk_period;

  function new(virtual fst_tb_if tb_if, real period);
    vif = tb_if;
    clk_period = period;
    model = new();
    for (int n = 0; n < 16; n++) rst_ring[n] = 1'b0;
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================
  fst_ref      model;
  string       test_name = "workload";
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;
  int          errors = 0;
  longint      cycle = 0;
  longint      cycle_limit = 400000;
  bit          checking = 0;
  longint      trace_from = -1;
  longint      trace_to = -1;
  bit          done = 0;

  // Steps the driver takes, one a cycle
  typedef struct packed {
    request_t   req;
    logic       rst_n;
    logic       inject;
    logic [2:0] inject_table;
    word_t      inject_flip;
    logic       arm_stored;
    logic [6:0] arm_address;
    word_t      arm_word;
  } step_t;

  step_t       steps[$];
  bit          hold = 0;
  logic        rst_level = 1'b0;
  logic        rst_ring[16];

  // Expected outputs
  typedef struct packed {
    longint  due;
    result_t result;
  } expected_result_t;

  typedef struct packed {
    longint  due;
    events_t events;
  } expected_report_t;

  expected_result_t expected_results[$];
  expected_report_t expected_reports[$];

  // Core reset bookkeeping
  longint      reset_clear_cycle = -1;
  longint      reset_edge = -1;
  longint      release_edge = -1;
  longint      last_unaware_slot = -100;

  // Figures
  bit          measuring = 0;
  longint      issue_cycles[$];
  longint      longest_latency = 0;
  longint      window_first = -1;
  longint      window_last = -1;
  longint      results_in_window = 0;

  // Entry read results seen
  data_t       read_data;
  logic [1:0]  read_kind;

  // Last TIME_LO load
  longint      time_load_first = 0;
  longint      time_load_last = 0;
  logic [60:0] time_loaded = '0;

  // ==========================================================================
  // Utilities
  // ==========================================================================
  function automatic logic [63:0] random64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic logic [31:0] random32();
    logic [63:0] v = random64();
    return v[31:0];
  endfunction

  function automatic int random_below(int n);
    return int'(random64() % 64'(n));
  endfunction

  function automatic void mismatch(string what);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, what);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("testbench stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  function automatic request_t idle_request();
    request_t r;
    r = {random64(), random64(), random64(), random64(), random64(), random64()};
    r.valid = 1'b0;
    return r;
  endfunction

  function automatic request_t nop_request();
    request_t r;
    r = idle_request();
    r.valid = 1'b1;
    r.op = '0;
    r.lane_enable = '0;
    return r;
  endfunction

  function automatic step_t make_step(request_t r);
    step_t s;
    s = '0;
    s.req = r;
    s.rst_n = rst_level;
    return s;
  endfunction

  function automatic void push(request_t r);
    steps.push_back(make_step(r));
  endfunction

  function automatic void push_injected(request_t r, int t, word_t flip);
    step_t s = make_step(r);
    s.inject = 1'b1;
    s.inject_table = 3'(t);
    s.inject_flip = flip;
    steps.push_back(s);
  endfunction

  function automatic void push_idle(int n);
    for (int i = 0; i < n; i++) push(idle_request());
  endfunction

  function automatic void push_nop(int n);
    for (int i = 0; i < n; i++) push(nop_request());
  endfunction

  function automatic void push_reset_level(logic level, int n);
    rst_level = level;
    for (int i = 0; i < n; i++) push(idle_request());
  endfunction

  task automatic drain();
    while (steps.size() != 0) @(posedge vif.clk);
  endtask

  task automatic settle(int n);
    drain();
    repeat (n) @(posedge vif.clk);
  endtask

  // After this the next step pushed runs in cycle + 1
  task automatic align();
    drain();
    @(posedge vif.clk);
  endtask

  function automatic request_t su_op(request_t r, int u, logic [1:0] op, int index, logic [63:0] operand);
    r.op[u] = op;
    r.su_index[u] = 9'(index);
    r.operand[u] = operand;
    return r;
  endfunction

  function automatic request_t lane_op(request_t r, int l, int index, logic [15:0] length);
    r.lane_enable[l] = 1'b1;
    r.lane_index[l] = 9'(index);
    r.lane_length[l] = length;
    return r;
  endfunction

  function automatic request_t with_add(request_t r, int t, int index, logic [63:0] operand);
    if (t < SUS) return su_op(r, t, OP_ADD, index, operand);
    return lane_op(r, t - SUS, index, operand[15:0]);
  endfunction

  function automatic request_t add_request(int t, int index, logic [63:0] operand);
    return with_add(nop_request(), t, index, operand);
  endfunction

  function automatic word_t bit_mask(int position);
    word_t w = '0;
    w[position] = 1'b1;
    return w;
  endfunction

  // ==========================================================================
  // Error injection through the macro model
  // ==========================================================================
  int inject_slot = 0;

  function automatic void arm_half(bit stored, logic [6:0] address, logic [63:0] data, logic [63:0] flip);
    for (int tries = 0; tries < 16; tries++) begin
      if (fst_sram_inject::entry[inject_slot].armed !== 1'b1) begin
        if (stored) fst_sram_inject::arm_stored(4'(inject_slot), address, data, flip);
        else fst_sram_inject::arm_write(4'(inject_slot), address, data, flip);
        inject_slot = (inject_slot + 1) % 16;
        return;
      end
      inject_slot = (inject_slot + 1) % 16;
    end
    mismatch("testbench: every injection entry is still armed");
  endfunction

  bit injection_optional = 0;

  // Arms the write that the slot of this cycle makes to table t, entry i. A write still pending in
  // the design with the same half-word at the same macro address would take the flip instead.
  function automatic bit arm_on_write(int t, int i, word_t written, word_t flip);
    foreach (model.recent[n]) begin
      write_t w = model.recent[n];
      if (w.cycle >= cycle - 7 && !(w.cycle == cycle && int'(w.table_number) == t) && w.index[6:0] == 7'(i)) begin
        if ((flip[63:0] != 0 && w.word[63:0] == written[63:0]) || (flip[127:64] != 0 && w.word[127:64] == written[127:64])) begin
          if (!injection_optional)
            mismatch($sformatf("testbench: injection on table %0d entry %0d is ambiguous with table %0d entry %0d", t, i,
                               w.table_number, w.index));
          return 0;
        end
      end
    end
    if (flip[63:0] != 0) arm_half(0, 7'(i), written[63:0], flip[63:0]);
    if (flip[127:64] != 0) arm_half(0, 7'(i), written[127:64], flip[127:64]);
    return 1;
  endfunction

  // Flips bits of a word at rest; the model follows at once
  task automatic inject_stored(int t, int i, word_t flip);
    word_t target = model.stored[t][i];
    for (int t2 = 0; t2 < TABLES; t2++)
      for (int bank = 0; bank < 4; bank++) begin
        int i2 = bank * 128 + (i % 128);
        if (t2 == t && i2 == i) continue;
        if ((flip[63:0] != 0 && model.stored[t2][i2][63:0] == target[63:0]) ||
            (flip[127:64] != 0 && model.stored[t2][i2][127:64] == target[127:64]))
          mismatch($sformatf("testbench: stored injection on table %0d entry %0d is ambiguous with table %0d entry %0d (%h, %h)",
                             t, i, t2, i2, target, model.stored[t2][i2]));
      end
    if (flip[63:0] != 0) arm_half(1, 7'(i), target[63:0], flip[63:0]);
    if (flip[127:64] != 0) arm_half(1, 7'(i), target[127:64], flip[127:64]);
    model.stored[t][i] = target ^ flip;
    repeat (2) @(posedge vif.clk);
  endtask

  // An update that makes both halves of a word differ from every other word at its macro address
  function automatic bit unique_word(int t, int index, word_t w);
    for (int t2 = 0; t2 < TABLES; t2++)
      for (int bank = 0; bank < 4; bank++) begin
        int i2 = bank * 128 + (index % 128);
        if (t2 == t && i2 == index) continue;
        if (model.stored[t2][i2][63:0] == w[63:0] || model.stored[t2][i2][127:64] == w[127:64]) return 0;
      end
    return 1;
  endfunction

  task automatic touch(int t, int index);
    logic [63:0] operand;
    data_t       d = model.data_of(t, index);
    for (int tries = 0; tries < 100; tries++) begin
      operand = 64'h1_0000 + 64'(random_below(4096));
      if (t < SUS && unique_word(t, index, encode({d[119:64], d[63:0] + operand}))) break;
      if (t >= SUS && unique_word(t, index, encode({d[119:64] + 56'd1, d[63:0] + 64'(operand[15:0])}))) break;
    end
    push(add_request(t, index, operand));
    settle(8);
  endtask

  // ==========================================================================
  // Driver and checker: one step a cycle, outputs compared every cycle
  // ==========================================================================
  function automatic logic planned_reset(longint v);
    if (v <= cycle) return rst_ring[v % 16];
    if (v - cycle - 1 < steps.size()) return steps[v - cycle - 1].rst_n;
    return rst_level;
  endfunction

  function automatic void check_outputs();
    result_t     expected = '0;
    result_t     seen;
    logic [15:0] report = '0;
    bit          ambiguous;
    if (expected_results.size() != 0 && expected_results[0].due < cycle)
      mismatch($sformatf("testbench: result due in cycle %0d was never checked", expected_results[0].due));
    if (expected_results.size() != 0 && expected_results[0].due == cycle) begin
      expected = expected_results[0].result;
      expected_results.delete(0);
    end
    seen = {vif.res_valid, vif.res_su_value, vif.res_su_status, vif.res_lane_status, vif.res_action};
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d out: valid %b status %h lanes %b action %0d qm %h values %h", cycle, seen.valid, seen.status,
               seen.lane_status, seen.action, vif.qm_report, seen.value);
    if (checking && seen !== expected) begin
      if (vif.res_valid !== expected.valid)
        mismatch($sformatf("res_valid %b, expected %b (interface 6.2)", vif.res_valid, expected.valid));
      for (int u = 0; u < SUS; u++) begin
        if (seen.value[u] !== expected.value[u])
          mismatch($sformatf("SU %0d value %h, expected %h (interface 4)", u, seen.value[u], expected.value[u]));
        if (seen.status[u] !== expected.status[u])
          mismatch($sformatf("SU %0d status %b, expected %b (interface 4.5, 6.2)", u, seen.status[u], expected.status[u]));
      end
      for (int l = 0; l < LANES; l++)
        if (seen.lane_status[l] !== expected.lane_status[l])
          mismatch($sformatf("lane %0d status %b, expected %b (interface 4.7, 6.2)", l, seen.lane_status[l], expected.lane_status[l]));
      if (seen.action !== expected.action)
        mismatch($sformatf("res_action %b, expected %b (interface 4.6)", seen.action, expected.action));
    end

    if (expected_reports.size() != 0 && expected_reports[0].due == cycle) begin
      events_t events = expected_reports[0].events;
      expected_reports.delete(0);
      report = model.report(events, vif.qm_report, ambiguous);
    end
    if (checking && vif.qm_report !== report)
      mismatch($sformatf("qm_report %h, expected %h (interface 10.2)", vif.qm_report, report));

    if (measuring && vif.res_valid === 1'b1 && issue_cycles.size() != 0) begin
      longint latency = cycle - issue_cycles[0];
      issue_cycles.delete(0);
      if (latency > longest_latency) longest_latency = latency;
    end
    if (vif.res_valid === 1'b1 && window_first >= 0 && cycle >= window_first + 10 && cycle <= window_last + 10)
      results_in_window++;
  endfunction

  function automatic void take_step();
    step_t    s;
    result_t  result;
    events_t  events;
    string    problem;
    bit       ok = 1;
    bit       accepted;
    longint   falling = -1;
    bit       lose_su, lose_lane, lose_result, lose_report;
    int       slot_kind;
    int       target = -1;

    // Live traffic of the injection groups
    if (live_on && steps.size() == 0) steps.push_back(make_step(live_step()));
    if (steps.size() != 0) begin
      s = steps[0];
      steps.delete(0);
    end else begin
      s = make_step(hold ? nop_request() : idle_request());
    end

    vif.req_valid       = s.req.valid;
    vif.req_su_op       = s.req.op;
    vif.req_su_index    = s.req.su_index;
    vif.req_su_operand  = s.req.operand;
    vif.req_lane_enable = s.req.lane_enable;
    vif.req_lane_index  = s.req.lane_index;
    vif.req_lane_length = s.req.lane_length;
    vif.rst_n           = s.rst_n;
    rst_ring[cycle % 16] = s.rst_n;
    if (!s.rst_n) last_reset_cycle = cycle;

    // Reset edges
    if (cycle > 0 && !s.rst_n && rst_ring[(cycle - 1) % 16]) begin
      // Results and reports that the reset cuts, of slots that did not see it coming
      if (last_unaware_slot >= cycle - 1)
        mismatch("testbench: a core reset was planned too late for a table write");
      while (expected_results.size() != 0 && expected_results[expected_results.size() - 1].due >= cycle + 5)
        expected_results.delete(expected_results.size() - 1);
      while (expected_reports.size() != 0 && expected_reports[expected_reports.size() - 1].due >= cycle + 5)
        expected_reports.delete(expected_reports.size() - 1);
      reset_edge = cycle;
      reset_clear_cycle = cycle + 5;
    end
    if (cycle > 0 && s.rst_n && !rst_ring[(cycle - 1) % 16]) begin
      release_edge = cycle;
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d in: valid %b rst_n %b ops %b index %h operand %h lanes %b index %h length %h", cycle, s.req.valid,
               s.rst_n, s.req.op, s.req.su_index, s.req.operand, s.req.lane_enable, s.req.lane_index, s.req.lane_length);
    accepted = cycle >= 4 && rst_ring[(cycle - 4) % 16];
    if (!accepted) return;
    if (cycle >= 5 && !rst_ring[(cycle - 5) % 16]) model.start_time(cycle);

    // First falling edge of rst_n ahead of this slot, within the cycles that matter
    for (longint v = cycle - 3; v <= cycle + 6 && falling < 0; v++)
      if (!planned_reset(v) && planned_reset(v - 1)) falling = v;
    lose_su     = falling >= 0 && falling <= cycle + 1;
    lose_lane   = lose_su;
    lose_result = falling >= 0 && falling <= cycle + 5;
    lose_report = falling >= 0 && falling <= cycle + 6;

    // A flip of a word at rest, armed in this cycle; the model leaves it to the bench
    if (s.arm_stored) begin
      if (s.inject_flip[63:0] != 0) arm_half(1, s.arm_address, s.arm_word[63:0], s.inject_flip[63:0]);
      if (s.inject_flip[127:64] != 0) arm_half(1, s.arm_address, s.arm_word[127:64], s.inject_flip[127:64]);
    end

    // Injection on the write of this slot
    if (s.inject) begin
      int t = int'(s.inject_table);
      if (s.req.valid) target = t < SUS ? int'(s.req.su_index[t]) : int'(s.req.lane_index[t - SUS]);
      else target = model.erd_pending ? int'(model.erd_index) : model.erst_next;
      model.flip[t][target] = s.inject_flip;
    end

    if (s.req.valid) ok = model.update_slot(cycle, s.req, lose_su, lose_lane, result, events, problem);
    else ok = model.idle_slot(cycle, lose_su, lose_lane, events, slot_kind, problem);
    if (!ok) mismatch({"testbench: ", problem});
    if (falling < 0 && model.recent.size() != 0 && model.recent[model.recent.size() - 1].cycle == cycle) last_unaware_slot = cycle;

    if (s.inject) begin
      int t = int'(s.inject_table);
      if (model.last_cycle[t][target] != cycle) mismatch("testbench: the injected slot does not write its table");
      else if (!arm_on_write(t, target, model.written[t][target], s.inject_flip)) model.stored[t][target] = model.written[t][target];
    end

    if (s.req.valid && !lose_result) begin
      expected_results.push_back('{cycle + 10, result});
      if (measuring) issue_cycles.push_back(cycle);
    end
    if (events != '0 && !lose_report) expected_reports.push_back('{cycle + 11, events});
  endfunction

  // Inputs change a quarter period after the rising edge that ends the previous cycle, well
  // before the design's clock-gate latches open at the falling edge.
  function automatic void on_clk_drive();
    cycle++;
    if (cycle == reset_clear_cycle) begin
      model.core_reset();
      model.abandon();
      expected_reports.delete();
    end
    take_step();
  endfunction

  // Outputs are compared at the falling edge
  function automatic void on_clk_fall();
    if (cycle == 6) checking = 1;
    check_outputs();
    if (cycle > cycle_limit && !done) begin
      $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
      $error("watchdog");
      $finish;
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  logic [3:0] presetn_seen = '1;
  longint     last_reset_cycle = 0;
  bit         bridge_cleared = 0;

  // Called at every rising edge of pclk, where pready and prdata still hold the values of the
  // previous edge. The bridge is cleared from the second edge after one that samples presetn low,
  // and its outputs are defined only from the first such clear.
  function automatic void on_pclk_rise();
    presetn_seen = {presetn_seen[2:0], vif.presetn};
    if (!vif.presetn) last_reset_cycle = cycle;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d pclk: presetn %b psel %b penable %b pready %b pslverr %b", cycle, vif.presetn, vif.apb_psel,
               vif.apb_penable, vif.apb_pready, vif.apb_pslverr);
    if (!presetn_seen[3]) begin
      bridge_cleared = 1;
      if (vif.apb_pready !== 1'b0)
        mismatch($sformatf("apb_pready %b while the bridge is in reset (interface 9.3)", vif.apb_pready));
    end
    if (bridge_cleared && vif.apb_pready !== 1'b1 && vif.apb_prdata !== '0)
      mismatch($sformatf("apb_prdata %h while apb_pready is low (interface 9.3)", vif.apb_prdata));
  endfunction

  // Signals change 2.5 ns after a rising edge of pclk; with at_edge the task starts at such a time
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            output longint first, output longint last, input bit at_edge = 0);
    int waited = 0;
    if (!at_edge) @(vif.pclk_drive);
    vif.apb_psel    = 1'b1;
    vif.apb_penable = 1'b0;
    vif.apb_pwrite  = write;
    vif.apb_paddr   = address;
    vif.apb_pwdata  = wdata;
    first       = cycle;
    aborted     = 0;
    rdata       = '0;
    error       = 0;
    @(vif.pclk_drive);
    vif.apb_penable = 1'b1;
    forever begin
      @(posedge vif.pclk);
      if (!vif.presetn) begin
        aborted = 1;
        break;
      end
      if (vif.apb_pready === 1'b1) begin
        rdata = vif.apb_prdata;
        error = vif.apb_pslverr;
        break;
      end
      waited++;
      if (waited > 3000) begin
        mismatch($sformatf("apb_pready never rose for address %h (interface 8.1)", address));
        break;
      end
    end
    last = cycle;
    if (!aborted && waited > 6 && real'(first - last_reset_cycle) * clk_period > 300.0)
      mismatch($sformatf("access to %h took %0d pclk cycles from its setup phase (interface 8.1)", address, waited + 2));
    @(vif.pclk_drive);
    vif.apb_psel    = 1'b0;
    vif.apb_penable = 1'b0;
    vif.apb_pwrite  = 1'b0;
    vif.apb_pwdata  = random32();
    vif.apb_paddr   = 12'(random32());
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error, aborted;
    longint      first, last;
    apb_access(1, address, data, rdata, error, aborted, first, last);
    if (error !== !fst_ref::mapped(address))
      mismatch($sformatf("write of %h: pslverr %b, expected %b (interface 8.1)", address, error, !fst_ref::mapped(address)));
    if (fst_ref::mapped(address)) model.register_write(address, data, first);
    if (address == A_TIME_LO) begin
      time_load_first = first;
      time_load_last = last;
      time_loaded = {model.time_staged, data};
    end
  endtask

  task automatic reg_read_value(input logic [11:0] address, output logic [31:0] data, output bit error,
                                output longint first, output longint last);
    bit aborted;
    apb_access(0, address, '0, data, error, aborted, first, last);
  endtask

  // Read and compare with the model; care narrows the compare further
  task automatic reg_read(logic [11:0] address, logic [31:0] care = 32'hFFFF_FFFF, string where = "interface 8.2");
    logic [31:0] data, expected, defined;
    bit          error;
    longint      first, last;
    reg_read_value(address, data, error, first, last);
    if (!fst_ref::mapped(address)) begin
      if (error !== 1'b1 || data !== '0)
        mismatch($sformatf("read of unmapped %h: data %h pslverr %b, expected 0 and 1 (interface 8.1)", address, data, error));
      return;
    end
    expected = model.register_read(address, first, last, defined);
    defined = defined & care;
    if (error !== 1'b0) mismatch($sformatf("read of %h: pslverr %b (interface 8.1)", address, error));
    if ((data & defined) !== (expected & defined))
      mismatch($sformatf("read of %h: %h, expected %h under mask %h (%s)", address, data & defined, expected & defined, defined, where));
    model.register_read_done(address, data);
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back transfers
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    longint      first;
    longint      last;
  } transfer_t;

  transfer_t   burst[$];

  // Set while the core is in reset, when every transfer must end with apb_pslverr
  bit          refusing = 0;

  // A write cut by presetn leaves its register holding either value
  bit          uncertain = 0;
  logic [11:0] uncertain_address;
  logic [31:0] uncertain_value;

  function automatic void burst_write(logic [11:0] address, logic [31:0] data);
    transfer_t t = '0;
    t.write = 1'b1;
    t.address = address;
    t.wdata = data;
    burst.push_back(t);
  endfunction

  function automatic void burst_read(logic [11:0] address);
    transfer_t t = '0;
    t.address = address;
    burst.push_back(t);
  endfunction

  // Checked as each transfer ends, so that later reads see the model after earlier writes
  function automatic void check_transfer(int n);
    logic [11:0] address = burst[n].address;
    logic [31:0] expected, care;
    if (refusing) begin
      if (burst[n].error !== 1'b1)
        mismatch($sformatf("back-to-back %s %0d of %h during core reset: pslverr %b (interface 9.3)",
                           burst[n].write ? "write" : "read", n, address, burst[n].error));
      return;
    end
    if (!fst_ref::mapped(address)) begin
      if (burst[n].error !== 1'b1 || burst[n].rdata !== '0)
        mismatch($sformatf("back-to-back %s %0d of unmapped %h: data %h pslverr %b, expected 0 and 1 (interface 8.1)",
                           burst[n].write ? "write" : "read", n, address, burst[n].rdata, burst[n].error));
      return;
    end
    if (burst[n].error !== 1'b0)
      mismatch($sformatf("back-to-back %s %0d of %h: pslverr %b (interface 8.1)", burst[n].write ? "write" : "read", n,
                         address, burst[n].error));
    if (burst[n].write) begin
      if (address == uncertain_address) uncertain = 0;
      model.register_write(address, burst[n].wdata, burst[n].first);
      return;
    end
    if (uncertain && address == uncertain_address) begin
      uncertain = 0;
      if (burst[n].rdata === (uncertain_value & fst_ref::field_mask(address)))
        model.register_write(address, uncertain_value, burst[n].first);
    end
    expected = model.register_read(address, burst[n].first, burst[n].last, care);
    if ((burst[n].rdata & care) !== (expected & care))
      mismatch($sformatf("back-to-back read %0d of %h: %h, expected %h under mask %h (interface 8.2)", n, address,
                         burst[n].rdata & care, expected & care, care));
    model.register_read_done(address, burst[n].rdata);
  endfunction

  // Runs the transfers of burst with apb_psel held high throughout, each setup phase in the cycle
  // after the previous apb_pready; served is the count that ended before a presetn cut the burst
  task automatic apb_burst(output int served, input bit at_edge = 0);
    served = 0;
    if (!at_edge) @(vif.pclk_drive);
    foreach (burst[n]) begin
      int waited = 0;
      bit aborted = 0;
      vif.apb_psel    = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite  = burst[n].write;
      vif.apb_paddr   = burst[n].address;
      vif.apb_pwdata  = burst[n].write ? burst[n].wdata : random32();
      burst[n].first  = cycle;
      @(vif.pclk_drive);
      vif.apb_penable = 1'b1;
      forever begin
        @(posedge vif.pclk);
        if (!vif.presetn) begin
          aborted = 1;
          break;
        end
        if (vif.apb_pready === 1'b1) begin
          burst[n].rdata = vif.apb_prdata;
          burst[n].error = vif.apb_pslverr;
          break;
        end
        waited++;
        if (waited > 3000) begin
          mismatch($sformatf("apb_pready never rose for back-to-back transfer %0d to %h (interface 8.1)", n,
                             burst[n].address));
          aborted = 1;
          break;
        end
      end
      burst[n].last = cycle;
      if (aborted) break;
      if (waited > 6 && real'(burst[n].first - last_reset_cycle) * clk_period > 300.0)
        mismatch($sformatf("back-to-back transfer %0d to %h took %0d pclk cycles from its setup phase (interface 8.1)",
                           n, burst[n].address, waited + 2));
      check_transfer(n);
      served++;
      @(vif.pclk_drive);
    end
    if (served < burst.size()) @(vif.pclk_drive);
    vif.apb_psel    = 1'b0;
    vif.apb_penable = 1'b0;
    vif.apb_pwrite  = 1'b0;
    vif.apb_pwdata  = random32();
    vif.apb_paddr   = 12'(random32());
  endtask

  // ==========================================================================
  // Register-level procedures
  // ==========================================================================
  task automatic write_rstval(int t, data_t d);
    for (int w = 0; w < 4; w++)
      if (model.rstval[t][w] != 32'(d >> (32 * w)) || w == 3) reg_write(a_rstval(t, w), 32'(d >> (32 * w)));
  endtask

  task automatic write_profile(int u, int p, logic [16:0] cir, logic [16:0] pir, logic [25:0] cbs, logic [25:0] pbs);
    reg_write(a_profile(u, p, 0), 32'(cir));
    reg_write(a_profile(u, p, 1), 32'(pir));
    reg_write(a_profile(u, p, 2), 32'(cbs));
    reg_write(a_profile(u, p, 3), 32'(pbs));
  endtask

  // The start is written while every cycle carries a request, so the sequencer takes exactly
  // the idle cycles that follow this task
  task automatic erst_start(int first, int last, logic [6:0] mask);
    if (model.erst_first != 9'(first) || model.erst_last != 9'(last))
      reg_write(A_ERST_RANGE, {7'b0, 9'(last), 7'b0, 9'(first)});
    drain();
    hold = 1;
    reg_write(A_ERST_CTRL, {1'b1, 24'b0, mask});
    hold = 0;
  endtask

  task automatic erst_wait();
    logic [31:0] data;
    bit          error;
    longint      first, last;
    for (int polls = 0; polls < 200; polls++) begin
      settle(8);
      reg_read_value(A_ERST_CTRL, data, error, first, last);
      if (!model.erst_active && model.erst_end_cycle + 40 < first && data[31] !== 1'b0)
        mismatch("ERST_CTRL.busy still set after the last write (interface 7.1)");
      if (model.erst_active && data[31] !== 1'b1)
        mismatch("ERST_CTRL.busy clear while writes remain (interface 7.1)");
      if (data[31] === 1'b0 && !model.erst_active) return;
    end
    mismatch("entry-reset sequence never ended (interface 7.1)");
  endtask

  // Whole entry reset of one index in several tables, each to its own value
  task automatic reset_entry(int index, logic [6:0] mask);
    erst_start(index, index, mask);
    erst_wait();
  endtask

  task automatic erd_start(int t, int index);
    drain();
    hold = 1;
    reg_write(A_ERD_CTRL, {1'b1, 12'b0, 3'(t), 7'b0, 9'(index)});
    hold = 0;
  endtask

  // Polls done, then reads and checks the holding registers
  task automatic erd_finish(bit compare = 1);
    logic [31:0] data;
    bit          error;
    longint      first, last;
    int          polls = 0;
    settle(12);
    do begin
      reg_read_value(A_ERD_CTRL, data, error, first, last);
      polls++;
    end while (data[30] !== 1'b1 && polls < 50);
    if (data[30] !== 1'b1) mismatch("ERD_CTRL.done never rose (interface 7.2)");
    if (data[31] !== 1'b0) mismatch("ERD_CTRL.busy set with done (interface 7.2)");
    for (int w = 0; w < 4; w++) begin
      reg_read_value(A_ERD_DATA + 12'(4 * w), data, error, first, last);
      read_data[32 * w +: 24] = data[23:0];
      if (w < 3) read_data[32 * w + 24 +: 8] = data[31:24];
    end
    reg_read_value(A_ERD_STATUS, data, error, first, last);
    read_kind = data[1:0];
    if (compare) begin
      check_entry_read();
      reg_read(A_ERD_CTRL);
    end
  endtask

  function automatic void check_entry_read();
    if (read_data !== model.erd_data || read_kind !== model.erd_kind)
      mismatch($sformatf("entry read of table %0d entry %0d: data %h kind %0d, expected %h kind %0d (interface 7.2)",
                         model.erd_table, model.erd_index, read_data, read_kind, model.erd_data, model.erd_kind));
  endfunction

  task automatic entry_read(int t, int index);
    erd_start(t, index);
    erd_finish();
  endtask

  task automatic read_counters(int t);
    for (int k = 1; k <= 3; k++) reg_read(a_counter(t, k), 32'hFFFF_FFFF, "interface 10.1");
  endtask

  task automatic read_log_state();
    reg_read(A_LOG_STATUS, 32'hFFFF_FFFF, "interface 10.3");
    reg_read(A_LOG_LOST, 32'hFFFF_FFFF, "interface 10.3");
    reg_read(A_LOG_FIRST, 32'hFFFF_FFFF, "interface 10.3");
    reg_read(A_REPORT_DROPPED, 32'hFFFF_FFFF, "interface 10.2");
  endtask

  task automatic drain_log();
    int held = model.log_fifo.size();
    for (int n = 0; n <= held; n++) reg_read(A_LOG_DATA, 32'hFFFF_FFFF, "interface 10.3");
    reg_read(A_LOG_STATUS, 32'hFFFF_FFFF, "interface 10.3");
  endtask

  // Clears every error counter, the log state and the drop count
  task automatic clear_errors();
    for (int t = 0; t < TABLES; t++) for (int k = 1; k <= 3; k++) reg_write(a_counter(t, k), 32'hFFFF_FFFF);
    drain_log();
    reg_write(A_LOG_LOST, '0);
    reg_write(A_LOG_FIRST, '0);
    reg_write(A_REPORT_DROPPED, '0);
  endtask

  // ==========================================================================
  // Power-up: reset, then an entry reset of every entry of every table
  // ==========================================================================
  function automatic data_t base_value(int t);
    data_t d = '0;
    d[31:0]  = 32'h0A00_05A5 ^ (32'(t + 1) << 20);
    d[95:64] = 32'h0000_10C3 + (32'(t + 1) << 12);
    return d;
  endfunction

  task automatic release_resets();
    rst_level = 1'b0;
    vif.presetn = 1'b0;
    repeat (6) @(vif.pclk_drive);
    vif.presetn = 1'b1;
    push_reset_level(1'b1, 1);
    settle(10);
    repeat (5) @(vif.pclk_drive);
  endtask

  task automatic power_up();
    release_resets();
    for (int t = 0; t < TABLES; t++) write_rstval(t, base_value(t));
    erst_start(0, ENTRIES - 1, ALL_TABLES);
    settle(ENTRIES + 20);
    erst_wait();
  endtask

  // ==========================================================================
  // TIME and its calibration through a METER stamp
  // ==========================================================================
  // A scratch word with a stamp in the future refills to full whatever the count, so its color is
  // known; its stamp then tells the count of the cycle that metered it.
  function automatic data_t scratch_meter_word();
    data_t d = '0;
    d[60:0] = '1;
    return d;
  endfunction

  task automatic load_time(logic [60:0] value);
    reg_write(A_TIME_HI, 32'(value[60:32]));
    reg_write(A_TIME_LO, value[31:0]);
  endtask

  task automatic calibrate(int index, bit all_units = 1);
    request_t r = nop_request();
    longint   metered;
    data_t    words[SUS];
    longint   load_cycle;
    for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_METER, index, 64'h1);
    align();
    metered = cycle + 1;
    model.time_known = 1;
    model.time_origin = 0;
    push(r);
    settle(16);
    erd_start(0, index);
    erd_finish(0);
    model.time_origin = metered - longint'(read_data[60:0]);
    for (int u = 0; u < SUS; u++) begin
      words[u] = model.data_of(u, index);
      words[u][60:0] = read_data[60:0];
      model.set_word(u, index, words[u]);
    end
    model.erd_data = words[0];
    check_entry_read();
    if (all_units) for (int u = 1; u < SUS; u++) entry_read(u, index);
    load_cycle = model.time_origin + longint'(time_loaded);
    if (load_cycle < time_load_first - 2 || load_cycle > time_load_last + 2)
      mismatch($sformatf("TIME_LO load took effect in cycle %0d, outside the access %0d to %0d (interface 4.3)",
                         load_cycle, time_load_first, time_load_last));
  endtask

  // TIME_LO then TIME_HI, checked against the count over the two accesses
  task automatic check_time_read();
    logic [31:0] low, high;
    bit          error;
    longint      first, last, first_high, last_high;
    logic [60:0] value;
    reg_read_value(A_TIME_LO, low, error, first, last);
    reg_read_value(A_TIME_HI, high, error, first_high, last_high);
    value = {high[28:0], low};
    model.time_kept = high[28:0];
    if (longint'(value) < longint'(model.now_of(first)) - 2 || longint'(value) > longint'(model.now_of(last)) + 2)
      mismatch($sformatf("TIME read %h, expected between %h and %h (interface 4.3, 8.2)", value,
                         model.now_of(first), model.now_of(last)));
  endtask

  // ==========================================================================
  // Random traffic with hot words at every distance
  // ==========================================================================
  logic [8:0] su_recent[SUS][6];
  logic [8:0] lane_recent[LANES][6];
  bit         traffic_meter = 1;

  // SU words are typed by index: 0-127 counters, 128-255 meters, 256-383 states
  function automatic logic [1:0] op_of(logic [8:0] index);
    return index < 128 ? OP_ADD : index < 256 ? OP_METER : OP_CAS;
  endfunction

  function automatic logic [8:0] fresh_su_index();
    int kind = traffic_meter ? random_below(3) : (random_below(2) == 0 ? 0 : 2);
    int offset = random_below(8) == 0 ? random_below(128) : random_below(6);
    return 9'(128 * kind + offset);
  endfunction

  function automatic request_t random_request();
    request_t r = nop_request();
    for (int u = 0; u < SUS; u++) begin
      int         distance = random_below(8);
      logic [8:0] index = distance < 5 ? su_recent[u][distance] : fresh_su_index();
      for (int n = 5; n > 0; n--) su_recent[u][n] = su_recent[u][n - 1];
      su_recent[u][0] = index;
      r.su_index[u] = index;
      if (random_below(10) == 0) continue;
      r.op[u] = op_of(index);
      case (r.op[u])
        OP_ADD: r.operand[u] = random_below(4) == 0 ? random64() : 64'(random_below(1000));
        OP_METER: r.operand[u] = {48'(random64() >> 16), 16'(40 + random_below(1500))};
        default: begin
          logic [31:0] state = model.written[u][index][31:0];
          r.operand[u] = {random_below(2) == 0 ? state : random32(), random32()};
        end
      endcase
    end
    for (int l = 0; l < LANES; l++) begin
      int         distance = random_below(8);
      logic [8:0] index = distance < 5 ? lane_recent[l][distance] : 9'(random_below(8) == 0 ? random_below(384) : random_below(6));
      for (int n = 5; n > 0; n--) lane_recent[l][n] = lane_recent[l][n - 1];
      lane_recent[l][0] = index;
      if (random_below(6) == 0) continue;
      r = lane_op(r, l, index, 16'(random64()));
    end
    return r;
  endfunction

  function automatic void init_recent();
    for (int n = 0; n < 6; n++) begin
      for (int u = 0; u < SUS; u++) su_recent[u][n] = fresh_su_index();
      for (int l = 0; l < LANES; l++) lane_recent[l][n] = 9'(n);
    end
  endfunction

  // Profile 0 of every SU: rates and bursts that give every color under hot traffic
  task automatic program_traffic_profiles();
    write_profile(0, 0, 17'd40000, 17'd90000, 26'd3000, 26'd9000);
    write_profile(1, 0, 17'd1500, 17'd131071, 26'd2000, 26'd60000);
    write_profile(2, 0, 17'd100000, 17'd120000, 26'd1600, 26'd3200);
    write_profile(3, 0, 17'd7, 17'd50000, 26'd500, 26'd5000);
  endtask

  bit traffic_on = 0;

  // Keeps a few requests ahead of the driver while traffic_on
  task automatic background_traffic();
    while (traffic_on) begin
      if (steps.size() < 4) push(random_request());
      @(posedge vif.clk);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: a request every cycle, hot words at every distance
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int length = 4000;
    power_up();
    program_traffic_profiles();

    // Hot meter words 128 to 130 use profile 9, the others profile 0
    for (int u = 0; u < SUS; u++) begin
      write_profile(u, 9, 17'(3000 + 20000 * u), 17'(90000 - 9000 * u), 26'(1200 + 500 * u), 26'(7000 - 700 * u));
      write_rstval(u, {3'b0, 4'd9, 26'd500, 26'd200, 61'd0});
    end
    erst_start(128, 130, 6'h0F);
    erst_wait();
    init_recent();
    align();
    window_first = cycle + 1;
    window_last = cycle + length;
    measuring = 1;
    for (int n = 0; n < length; n++) push(random_request());
    settle(14);
    measuring = 0;
    for (int t = 0; t < TABLES; t++) read_counters(t);
    read_log_state();
    for (int u = 0; u < SUS; u++) entry_read(u, int'(su_recent[u][0]));
    for (int l = 0; l < LANES; l++) entry_read(SUS + l, int'(lane_recent[l][0]));
    $display("FIGURE packets_per_cycle %0.3f", real'(results_in_window) / real'(window_last - window_first + 1));
    $display("FIGURE latency_cycles %0d", longest_latency);
    $display("FIGURE window_from_ns %0.1f", real'(window_first) * clk_period);
    $display("FIGURE window_to_ns %0.1f", real'(window_last + 10) * clk_period);
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_n alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_reset_core();
    int          hot = 9;
    int          reset_at;
    longint      edge_a;
    logic [31:0] data;
    bit          error, aborted;
    longint      first, last;
    power_up();
    program_traffic_profiles();
    reg_write(A_ACTION, 32'h0000_0E4B);
    write_profile(1, 3, 17'd2000, 17'd4000, 26'd1500, 26'd3000);

    // Every reset-value word of the other tables set, to be cleared by the reset
    for (int t = 0; t < TABLES; t++)
      if (t != 3) write_rstval(t, base_value(t) | {24'h1A_5A5A, 32'h0, 32'h0000_C3C3, 32'h0});

    // A sequence that the reset abandons half-way
    write_rstval(3, 120'h00_0000_0000_0000_0000_1234_5678_9ABC);
    erst_start(300, 420, 6'b001000);
    push_idle(20);

    // Hot words every cycle up to the reset, then requests that the reset makes lost or ignored
    init_recent();
    for (int n = 0; n < 60; n++) begin
      request_t r = random_request();
      for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_ADD, hot + u, 64'(n + 1));
      r = su_op(r, 1, OP_METER, 140, {48'h0, 16'd100});
      r = lane_op(r, 0, hot, 16'(n + 7));
      r = lane_op(r, LAST_LANE, hot + 1, 16'(3 * n + 1));
      push(r);
    end
    reset_at = 40;
    for (int n = 0; n < 60; n++) if (n >= reset_at) steps[steps.size() - 60 + n].rst_n = 1'b0;
    rst_level = 1'b0;
    push_idle(300);
    align();
    while (reset_edge < 0 || release_edge > reset_edge) @(posedge vif.clk);
    edge_a = reset_edge;

    // APB while the core is in reset ends with pslverr
    while (cycle < edge_a + 60) @(posedge vif.clk);
    apb_access(0, A_ID, '0, data, error, aborted, first, last);
    if (error !== 1'b1) mismatch("read of ID during core reset: no pslverr (interface 8.1, 9.3)");
    apb_access(1, A_ACTION, 32'h0000_0555, data, error, aborted, first, last);
    if (error !== 1'b1) mismatch("write of ACTION during core reset: no pslverr (interface 8.1, 9.3)");

    // Release; the request of the last ignored cycle and the first accepted one
    drain();
    rst_level = 1'b1;
    push_idle(3);
    begin
      request_t r = nop_request();
      for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_ADD, hot + u, 64'h100);
      r = lane_op(r, 0, hot, 16'h100);
      push(r);
      r = nop_request();
      for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_ADD, hot + u, 64'h1000);
      r = su_op(r, 1, OP_METER, 140, {48'h0, 16'd100});
      r = lane_op(r, 0, hot, 16'h1000);
      r = lane_op(r, LAST_LANE, hot + 1, 16'h1000);
      push(r);
    end
    settle(20);
    repeat (5) @(vif.pclk_drive);

    // Registers back at their reset values
    reg_read(A_ACTION);
    for (int t = 0; t < TABLES; t++) for (int w = 0; w < 4; w++) reg_read(a_rstval(t, w));
    reg_read(a_profile(1, 3, 0));
    reg_read(a_profile(1, 3, 2));
    reg_read(A_ERST_CTRL);
    reg_read(A_ERST_RANGE);
    read_log_state();
    for (int t = 0; t < TABLES; t++) read_counters(t);
    check_time_read();

    // Tables kept their words
    for (int u = 0; u < SUS; u++) entry_read(u, hot + u);
    entry_read(SUS, hot);
    entry_read(SUS + LAST_LANE, hot + 1);
    entry_read(1, 140);
    entry_read(3, 300);
    entry_read(3, 319);
    entry_read(3, 320);
    entry_read(3, 420);

    // Traffic runs again
    program_traffic_profiles();
    init_recent();
    for (int n = 0; n < 400; n++) push(random_request());
    settle(20);
  endtask

  // --------------------------------------------------------------------------
  // reset_apb: vif.presetn alone in mid-transfer, traffic running
  // --------------------------------------------------------------------------
  task automatic test_reset_apb();
    logic [31:0] data, old_value, new_value;
    bit          error, aborted;
    longint      first, last;
    power_up();
    program_traffic_profiles();
    reg_write(a_rstval(SUS + LAST_LANE, 1), 32'h5A5A_0F0F);
    init_recent();
    traffic_on = 1;
    fork
      background_traffic();
    join_none

    for (int trial = 0; trial < 10; trial++) begin
      old_value = model.rstval[SUS + LAST_LANE][1];
      new_value = ~old_value;
      fork
        apb_access(1, a_rstval(SUS + LAST_LANE, 1), new_value, data, error, aborted, first, last);
        begin
          @(vif.pclk_drive);
          repeat (trial) @(vif.pclk_drive);
          vif.presetn = 1'b0;
        end
      join
      if (!aborted && (trial < 2 || error !== 1'b0))
        mismatch($sformatf("trial %0d: transfer not abandoned by presetn", trial));
      repeat (2) @(vif.pclk_drive);

      // An access in the first cycle after the reset ends
      vif.presetn = 1'b1;
      apb_access(0, a_rstval(SUS + LAST_LANE, 1), '0, data, error, aborted, first, last, 1);
      if (real'(last - first) * clk_period > 150.0)
        mismatch($sformatf("access after presetn served after %0.1f ns (interface 9.3)", real'(last - first) * clk_period));
      if (error !== 1'b0) mismatch("read after presetn: pslverr (interface 9.3)");
      if (data !== old_value && data !== new_value)
        mismatch($sformatf("trial %0d: register holds %h, neither %h nor %h (interface 9.3)", trial, data, old_value, new_value));
      else model.rstval[SUS + LAST_LANE][1] = data;
      reg_read(a_rstval(SUS + LAST_LANE, 1));
      reg_read(A_ACTION);
      reg_read(a_profile(2, 0, 1));
    end

    // A write in the first cycle after a reset during an idle bus
    vif.presetn = 1'b0;
    repeat (3) @(vif.pclk_drive);
    vif.presetn = 1'b1;
    apb_access(1, a_rstval(4, 2), 32'h1357_9BDF, data, error, aborted, first, last, 1);
    if (error !== 1'b0) mismatch("write after presetn: pslverr (interface 9.3)");
    model.register_write(a_rstval(4, 2), 32'h1357_9BDF, first);
    reg_read(a_rstval(4, 2));

    traffic_on = 0;
    settle(20);
    for (int u = 0; u < SUS; u++) entry_read(u, int'(su_recent[u][0]));

    // Back-to-back transfers
    back_to_back_cases();
  endtask

  // --------------------------------------------------------------------------
  // apb_back_to_back: transfers with apb_psel held high from one into the next
  // --------------------------------------------------------------------------
  logic [11:0] unmapped_near[8] = '{12'h008, 12'h01C, 12'h068, 12'h10C, a_counter(TABLES, 1), a_rstval(TABLES, 0),
                                    12'h804, 12'hFFC};

  // Registers of every kind for the mixed bursts, most of them read as written
  function automatic logic [11:0] burst_address();
    case (random_below(14))
      0:       return A_ACTION;
      1:       return A_ERST_RANGE;
      2:       return random_below(2) == 0 ? A_ERST_CTRL : A_ERD_CTRL;
      3:       return A_TIME_HI;
      4, 5:    return a_rstval(random_below(TABLES), random_below(4));
      6, 7:    return a_profile(random_below(SUS), random_below(16), random_below(4));
      8:       return a_counter(random_below(TABLES), 1 + random_below(3));
      9:       return random_below(2) == 0 ? A_LOG_FIRST : A_REPORT_DROPPED;
      10:      return random_below(2) == 0 ? A_ID : A_PARAMS;
      11:      return random_below(2) == 0 ? A_ERD_STATUS : A_LOG_STATUS;
      12:      return A_ERD_DATA + 12'(4 * random_below(4));
      default: return unmapped_near[random_below(8)];
    endcase
  endfunction

  // Starts stay clear, so that no entry reset or entry read runs
  function automatic logic [31:0] burst_data(logic [11:0] address);
    logic [31:0] data = random32();
    if (address == A_ERST_CTRL || address == A_ERD_CTRL) data[31] = 1'b0;
    return data;
  endfunction

  task automatic run_burst(string what);
    int served;
    apb_burst(served);
    if (served != burst.size()) mismatch($sformatf("%s: %0d of %0d transfers served", what, served, burst.size()));
  endtask

  task automatic back_to_back_cases();
    logic [11:0] address;
    logic [11:0] pool[5];
    int          served;

    // Write, then read of the same register
    for (int n = 0; n < 8; n++) begin
      case (n)
        0:       address = A_ACTION;
        1:       address = A_ERST_RANGE;
        2:       address = a_rstval(1, 3);
        3:       address = a_rstval(SUS + LAST_LANE, 3);
        4:       address = a_profile(2, 7, 2);
        5:       address = A_ID;
        6:       address = A_TIME_HI;
        default: address = a_counter(SUS, 2);
      endcase
      burst.delete();
      burst_write(address, 32'hFFFF_FFFF ^ 32'(n << 4));
      burst_read(address);
      run_burst("write then read");
    end
    burst.delete();
    for (int n = 0; n < 4; n++) begin
      address = a_rstval(n, n % 3);
      burst_read(address);
      burst_write(address, random32());
      burst_write(address, random32());
      burst_read(address);
    end
    burst_write(a_profile(3, 9, 0), random32());
    burst_read(a_profile(3, 9, 0));
    burst_write(a_profile(3, 9, 1), random32());
    burst_read(a_profile(3, 9, 1));
    run_burst("write then read chain");

    // An unmapped address between two mapped ones
    foreach (unmapped_near[n]) begin
      burst.delete();
      case (n % 4)
        0: begin
          burst_write(A_ACTION, random32());
          burst_write(unmapped_near[n], 32'hFFFF_FFFF);
          burst_read(A_ACTION);
        end
        1: begin
          burst_read(A_ID);
          burst_read(unmapped_near[n]);
          burst_read(A_PARAMS);
        end
        2: begin
          burst_write(a_rstval(SUS, 1), random32());
          burst_read(unmapped_near[n]);
          burst_write(unmapped_near[(n + 1) % 8], 32'h0);
          burst_read(a_rstval(SUS, 1));
        end
        default: begin
          burst_read(a_profile(1, 2, 3));
          burst_write(unmapped_near[n], 32'h5A5A_5A5A);
          burst_write(a_profile(1, 2, 3), random32());
          burst_read(a_profile(1, 2, 3));
        end
      endcase
      run_burst("unmapped between mapped");
    end
    reg_read(A_ACTION);
    reg_read(A_ERST_RANGE);

    // Setup phase in the first pclk cycle after presetn rises, the bus idle during the reset
    for (int length = 2; length <= 4; length++) begin
      @(vif.pclk_drive);
      vif.presetn = 1'b0;
      repeat (length) @(vif.pclk_drive);
      vif.presetn = 1'b1;
      burst.delete();
      burst_write(a_rstval(SUS, 2), random32());
      burst_read(a_rstval(SUS, 2));
      burst_read(A_ID);
      burst_write(A_ACTION, random32());
      burst_read(A_ACTION);
      apb_burst(served, 1);
      if (served != burst.size())
        mismatch($sformatf("burst after presetn: %0d of %0d transfers served (interface 9.3)", served, burst.size()));
      else if (real'(burst[0].last - burst[0].first) * clk_period > 150.0)
        mismatch($sformatf("burst after presetn: first transfer served after %0.1f ns (interface 9.3)",
                           real'(burst[0].last - burst[0].first) * clk_period));
    end

    // The same after a burst cut by presetn
    for (int cut = 0; cut < 4; cut++) begin
      burst.delete();
      for (int w = 0; w < 3; w++) begin
        burst_write(a_rstval(SUS + LAST_LANE, w), random32());
        burst_read(a_rstval(SUS + LAST_LANE, w));
      end
      fork
        apb_burst(served);
        begin
          repeat (6 + 7 * cut) @(vif.pclk_drive);
          vif.presetn = 1'b0;
        end
      join
      if (served < burst.size() && burst[served].write) begin
        uncertain = 1;
        uncertain_address = burst[served].address;
        uncertain_value = burst[served].wdata;
      end
      repeat (2) @(vif.pclk_drive);
      vif.presetn = 1'b1;
      burst.delete();
      for (int w = 0; w < 3; w++) burst_read(a_rstval(SUS + LAST_LANE, w));
      burst_write(a_rstval(SUS + LAST_LANE, 0), random32());
      burst_read(a_rstval(SUS + LAST_LANE, 0));
      apb_burst(served, 1);
      if (served != burst.size())
        mismatch($sformatf("burst after a cut burst: %0d of %0d transfers served (interface 9.3)", served, burst.size()));
      else if (real'(burst[0].last - burst[0].first) * clk_period > 150.0)
        mismatch($sformatf("burst after a cut burst: first transfer served after %0.1f ns (interface 9.3)",
                           real'(burst[0].last - burst[0].first) * clk_period));
      uncertain = 0;
    end

    // A burst while the core is in reset, then one after it
    align();
    begin
      longint reset_start = cycle;
      push_reset_level(1'b0, 400);
      rst_level = 1'b1;
      while (cycle < reset_start + 60) @(posedge vif.clk);
      burst.delete();
      burst_read(A_ID);
      burst_write(A_ACTION, 32'h0000_0AAA);
      burst_read(A_ACTION);
      burst_write(a_rstval(2, 0), 32'h1234_5678);
      burst_read(unmapped_near[0]);
      burst_read(a_rstval(2, 0));
      refusing = 1;
      run_burst("during core reset");
      refusing = 0;
      if (burst[burst.size() - 1].last > reset_start + 380)
        mismatch("testbench: the burst outlasted the core reset");
    end
    drain();
    settle(20);
    repeat (5) @(vif.pclk_drive);
    burst.delete();
    burst_read(A_ACTION);
    burst_read(a_rstval(2, 0));
    burst_write(A_ACTION, 32'h0000_0555);
    burst_read(A_ACTION);
    burst_read(unmapped_near[1]);
    burst_read(A_ID);
    run_burst("after core reset");

    // Long bursts of reads and writes over a few registers at a time
    for (int round = 0; round < 4; round++) begin
      foreach (pool[n]) pool[n] = burst_address();
      burst.delete();
      for (int n = 0; n < 32; n++) begin
        address = random_below(6) == 0 ? burst_address() : pool[random_below(5)];
        if (random_below(2) == 0) burst_write(address, burst_data(address));
        else burst_read(address);
      end
      run_burst("mixed burst");
    end
    foreach (pool[n]) reg_read(pool[n]);
  endtask

  task automatic test_apb_back_to_back();
    release_resets();
    back_to_back_cases();
  endtask

  // --------------------------------------------------------------------------
  // errors: single and double errors on a hot word at every distance, poison and resets
  // --------------------------------------------------------------------------
  // Two updates of one word k slots apart, the first write corrupted
  task automatic distance_case(int t, int index, int k, word_t flip);
    align();
    push_injected(add_request(t, index, 64'h11), t, flip);
    push_nop(k - 1);
    push(add_request(t, index, 64'h22));
    push_nop(3);
    push(add_request(t, index, 64'h33));
    push_nop(8);
    settle(4);
  endtask

  task automatic test_errors();
    word_t flip;
    power_up();
    reg_write(A_ACTION, 32'h0000_06E4);

    // Single and double errors at k = 1 to 5 on SU 0, lane 0 (single) and SU 1, the last lane (double)
    for (int k = 1; k <= 5; k++) begin
      distance_case(0, 400 + k, k, bit_mask(random_below(128)));
      distance_case(SUS, 400 + k, k, bit_mask(random_below(128)));
      distance_case(1, 400 + k, k, bit_mask(3) | bit_mask(70 + k));
      flip = bit_mask(random_below(60));
      distance_case(SUS + LAST_LANE, 400 + k, k, flip | (flip << 1));
    end
    settle(20);
    for (int t = 0; t < TABLES; t++) read_counters(t);
    read_log_state();
    drain_log();

    // A packet right after an entry reset of its poisoned word, at k = 1 to 5
    for (int k = 1; k <= 5; k++) begin
      write_rstval(1, 120'h0_0000_0000_0000_0000_0000_7700_0000 + 120'(k));
      write_rstval(SUS + LAST_LANE, 120'h0_0000_0000_0000_0000_0000_0000_1000 + 120'(k << 4));
      reset_entry(405, 7'b0000010 | LAST_LANE_BIT);
      distance_case(1, 405, 5, bit_mask(9) | bit_mask(100));
      drain();
      erst_start(405, 405, 7'b0000010 | LAST_LANE_BIT);
      push_idle(1);
      push_nop(k - 1);
      begin
        request_t r = add_request(1, 405, 64'h5);
        r = lane_op(r, LAST_LANE, 405, 16'h40);
        push(r);
      end
      push_nop(6);
      settle(10);
      erst_wait();
    end

    // An entry read corrects a stored single error and writes it back
    touch(2, 410);
    inject_stored(2, 410, bit_mask(77));
    entry_read(2, 410);
    entry_read(2, 410);
    inject_stored(SUS, 402, bit_mask(125));
    entry_read(SUS, 402);

    // Uncorrectable by entry read, then updates meet the poison
    touch(3, 411);
    inject_stored(3, 411, bit_mask(1) | bit_mask(2));
    entry_read(3, 411);
    entry_read(3, 411);
    begin
      request_t r = add_request(3, 411, 64'h1);
      r = su_op(r, 2, OP_ADD, 410, 64'h4);
      r = lane_op(r, LAST_LANE, 405, 16'h9);
      push(r);
      r = su_op(r, 1, OP_ADD, 405, 64'h1);
      push(r);
    end
    settle(20);

    // Default action of the lowest poisoned table
    touch(0, 412);
    touch(SUS, 412);
    inject_stored(0, 412, bit_mask(5) | bit_mask(6));
    inject_stored(SUS, 412, bit_mask(5) | bit_mask(66));
    begin
      request_t r = add_request(0, 412, 64'h1);
      r = lane_op(r, 0, 412, 16'h10);
      push(r);
      push_nop(5);
      r = lane_op(nop_request(), 0, 412, 16'h10);
      r = su_op(r, 3, OP_ADD, 411, 64'h2);
      push(r);
      push_nop(5);
      r = lane_op(nop_request(), 0, 412, 16'h10);
      push(r);
    end
    settle(20);
    for (int t = 0; t < TABLES; t++) read_counters(t);
    read_log_state();
    drain_log();
  endtask

  // --------------------------------------------------------------------------
  // poison: the poison word under every single flip, counter words near it, cleared words
  // --------------------------------------------------------------------------
  // Bits a and b of the pair whose lowest common node in a binary tree over the 128 bits is node n
  function automatic void tree_pair(int n, output int a, output int b);
    int size = 128;
    int first = n;
    while (first >= 128 / size) begin
      first -= 128 / size;
      size /= 2;
    end
    a = first * size + (7 * first + size) % (size / 2);
    b = first * size + size / 2 + (3 * first + 1) % (size / 2);
  endfunction

  task automatic poison_sweep(int t, int index);
    int a, b;
    distance_case(t, index, 5, bit_mask(10) | bit_mask(11));

    // One flip: still a poison hit
    align();
    for (int n = 0; n < 128; n++) begin
      push_injected(add_request(t, index, 64'(n)), t, bit_mask(n));
      push_nop(7);
    end
    push(add_request(t, index, 64'h1));
    settle(20);

    // Two flips: no longer a poison hit
    align();
    for (int n = 0; n < 127; n++) begin
      tree_pair(n, a, b);
      push_injected(add_request(t, index, 64'(n)), t, bit_mask(a) | bit_mask(b));
      push_nop(7);
      // An update that decodes the word cleanly leaves it unpoisoned; poison it again
      drain();
      if (model.written[t][index] != POISON && model.stored[t][index] != POISON) begin
        settle(8);
        distance_case(t, index, 5, bit_mask(10) | bit_mask(11));
        align();
      end
    end
    // Two flips whose common node is the root, one at each bit
    align();
    for (int n = 0; n < 64; n++) begin
      push_injected(add_request(t, index, 64'(n)), t, bit_mask(n) | bit_mask(n + 64));
      push_nop(7);
      drain();
      if (model.written[t][index] != POISON && model.stored[t][index] != POISON) begin
        settle(8);
        distance_case(t, index, 5, bit_mask(10) | bit_mask(11));
        align();
      end
    end
    push(add_request(t, index, 64'h1));
    settle(20);
    read_counters(t);
    entry_read(t, index);
  endtask

  task automatic test_poison();
    request_t r;
    int       index;
    power_up();
    clear_errors();

    // The stored poison word of SU 2 and of each lane under every single flip and under double flips
    // that split every node of a binary tree over the 128 bits
    poison_sweep(2, 480);
    poison_sweep(SUS, 481);
    poison_sweep(SUS + LAST_LANE, 482);

    // Counter words, random and swept near the poison pattern, with one flip each: always corrected
    write_rstval(3, {3'b0, 53'(random64()), random64()});
    write_rstval(SUS, {56'(random64()), random64()});
    write_rstval(SUS + LAST_LANE, {56'(random64()), random64()});
    reset_entry(490, LANE_TABLES | 7'b0001000);
    align();
    for (int n = 0; n < 160; n++) begin
      data_t       now_data = model.written[3][490][119:0];
      logic [63:0] operand = random64();
      int          position = n < 128 ? n : random_below(128);
      // Every fourth step brings the low word to the poison's low half
      if (n % 4 == 1) operand = 64'hE000_0000_0000_0000 - now_data[63:0];
      if (n % 4 == 3) operand = 64'hE000_0000_0000_0000 - now_data[63:0] + 64'(1 + random_below(16));
      if (operand == 0) operand = 64'h1;
      // Both halves must change, or the flip could land on the previous write
      for (int tries = 0; tries < 64; tries++) begin
        word_t next = encode({now_data[119:64] + 56'(({1'b0, now_data[63:0]} + {1'b0, operand}) >> 64), now_data[63:0] + operand});
        if (next[127:64] != model.written[3][490][127:64] && next[63:0] != model.written[3][490][63:0]) break;
        operand = operand + 64'd1;
      end
      r = add_request(3, 490, operand);
      push_injected(r, 3, bit_mask(position));
      push_nop(4);
      // Only every fifth step is later read at k = 5, so the model sees the write's data
      drain();
    end
    push(add_request(3, 490, 64'h1));
    settle(20);
    for (int l = 0; l < LANES; l++)
      for (int n = 0; n < 128; n++) begin
        r = lane_op(nop_request(), l, 490, 16'(random64()) | 16'h1);
        push_injected(r, SUS + l, bit_mask(n));
        push_nop(4);
        drain();
      end
    settle(20);
    read_counters(3);
    for (int l = 0; l < LANES; l++) begin
      read_counters(SUS + l);
      entry_read(SUS + l, 490);
    end

    // A cleared word with check bit 0 flipped is corrected, not poisoned
    write_rstval(0, '0);
    write_rstval(SUS, '0);
    reset_entry(470, 6'b010000);
    erst_start(470, 470, 6'b000001);
    begin
      step_t s = make_step(idle_request());
      s.inject = 1'b1;
      s.inject_table = 3'd0;
      s.inject_flip = bit_mask(120);
      steps.push_back(s);
    end
    push_nop(6);
    push(add_request(0, 470, 64'h3));
    settle(10);
    erst_wait();
    entry_read(0, 470);
    inject_stored(SUS, 470, bit_mask(120));
    entry_read(SUS, 470);
    entry_read(SUS, 470);

    // A legal lane word two bits from the poison word reads as poison after one more flip
    write_rstval(SUS + LAST_LANE, POISON[119:0]);
    erst_start(475, 476, LAST_LANE_BIT);
    erst_wait();
    inject_stored(SUS + LAST_LANE, 475, bit_mask(120));
    entry_read(SUS + LAST_LANE, 475);
    inject_stored(SUS + LAST_LANE, 476, bit_mask(0));
    entry_read(SUS + LAST_LANE, 476);

    // A double error is rewritten as the poison word
    distance_case(0, 495, 5, bit_mask(64) | bit_mask(127));
    entry_read(0, 495);
    for (int t = 0; t < TABLES; t++) read_counters(t);
    read_log_state();
  endtask

  // --------------------------------------------------------------------------
  // report: poisoned hot words while other tables take errors
  // --------------------------------------------------------------------------
  task automatic test_report();
    request_t r;
    power_up();
    reg_write(A_ACTION, 32'h0000_0D27);

    // Poison hot words of SU 0, 1 and 2
    for (int u = 0; u < 3; u++) distance_case(u, 410 + u, 5, bit_mask(20 + u) | bit_mask(90));
    settle(10);
    read_log_state();

    // Every cycle the three poisoned words; other tables take errors now and then. An error is put
    // on one write and met five slots later, so it is decoded.
    align();
    for (int n = 0; n < 300; n++) begin
      int    t = -1;
      word_t flip = '0;
      r = nop_request();
      for (int u = 0; u < 3; u++) r = su_op(r, u, OP_ADD, 410 + u, 64'(n));
      r = su_op(r, 3, OP_ADD, 413, 64'h1);
      case (n)
        90, 95:   r = lane_op(r, 0, 421, 16'h5);
        150, 155: r = su_op(r, 3, OP_ADD, 414, 64'h7);
        199:      r = lane_op(r, LAST_LANE, 422, 16'h8);
        200:      r = su_op(r, 3, OP_ADD, 415, 64'h7);
        205: begin
          r = su_op(r, 3, OP_ADD, 415, 64'h7);
          r = lane_op(r, LAST_LANE, 422, 16'h8);
        end
        default: ;
      endcase
      case (n)
        90: begin
          t = SUS;
          flip = bit_mask(8) | bit_mask(9);
        end
        150: begin
          t = 3;
          flip = bit_mask(50);
        end
        199: begin
          t = SUS + LAST_LANE;
          flip = bit_mask(30) | bit_mask(100);
        end
        200: begin
          t = 3;
          flip = bit_mask(64) | bit_mask(65);
        end
        default: ;
      endcase
      if (t >= 0) push_injected(r, t, flip);
      else push(r);
    end
    settle(20);
    for (int t = 0; t < TABLES; t++) read_counters(t);
    read_log_state();
    drain_log();

    // Round robin within each kind: three tables with corrected errors, then with uncorrectable
    // ones, in consecutive slots
    for (int kind = 1; kind <= 2; kind++) begin
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 3; t++) begin
          touch(t + (kind == 2 ? 2 : 0), 450 + 4 * kind + n);
          inject_stored(t + (kind == 2 ? 2 : 0), 450 + 4 * kind + n, kind == 1 ? bit_mask(7 * n + t) : bit_mask(n) | bit_mask(100 + t));
        end
      align();
      for (int n = 0; n < 4; n++) begin
        r = nop_request();
        for (int t = 0; t < 3; t++) r = with_add(r, t + (kind == 2 ? 2 : 0), 450 + 4 * kind + n, 64'h1);
        push(r);
      end
      settle(16);
    end
    read_log_state();
    drain_log();

    // Fill the log past its depth, then clear lost and first
    clear_errors();
    for (int n = 0; n < 11; n++) touch(3, 440 + n);
    for (int n = 0; n < 11; n++) begin
      inject_stored(3, 440 + n, bit_mask(n * 7));
      push(add_request(3, 440 + n, 64'h1));
      settle(3);
    end
    settle(15);
    read_log_state();
    for (int n = 0; n < 4; n++) reg_read(A_LOG_DATA, 32'hFFFF_FFFF, "interface 10.3");
    read_log_state();
    reg_write(A_LOG_LOST, 32'h1);
    reg_write(A_LOG_FIRST, 32'h1);
    read_log_state();
    drain_log();
    reg_read(A_LOG_DATA, 32'hFFFF_FFFF, "interface 10.3");
    read_counters(3);
    reg_write(a_counter(3, 1), 32'h0);
    read_counters(3);
  endtask

  // --------------------------------------------------------------------------
  // meter: absolute-time credit, both k = 1 rules, stamps far from the count
  // --------------------------------------------------------------------------
  function automatic data_t meter_word(int profile, int tc, int tp, logic [60:0] stamp);
    data_t d = '0;
    d[60:0] = stamp;
    d[86:61] = 26'(tc);
    d[112:87] = 26'(tp);
    d[116:113] = 4'(profile);
    return d;
  endfunction

  function automatic request_t meter_request(int u, int index, int length);
    return su_op(nop_request(), u, OP_METER, index, {48'(random64() >> 16), 16'(length)});
  endfunction

  task automatic test_meter();
    request_t    r;
    longint      target;
    logic [60:0] now;
    power_up();

    // Profiles: 1 fractional rates, 2 no refill, 3 1 Gb/s, 4 1/1024 byte a cycle
    for (int u = 0; u < SUS; u++) begin
      write_profile(u, 1, 17'd1500, 17'd3000, 26'd2000, 26'd4000);
      write_profile(u, 2, 17'd0, 17'd0, 26'd1000, 26'd1000);
      write_profile(u, 3, 17'd128, 17'd256, 26'd3000, 26'd6000);
    end
    write_profile(0, 4, 17'd1, 17'd3, 26'd10, 26'd20);

    // Scratch words for calibration, a new one each time
    for (int u = 0; u < SUS; u++) write_rstval(u, scratch_meter_word());
    erst_start(500, 503, 6'h0F);
    erst_wait();

    // TIME near 2^50
    load_time(61'h4_0000_FFFF_F000);
    calibrate(500);
    check_time_read();

    // R1: stamps 2^40 in the past and future, 2^32 + 1000 in the past, 2^54 ahead
    now = 61'(model.now_of(cycle));
    write_rstval(0, meter_word(3, 0, 0, now - (61'd1 << 40)));
    write_rstval(1, meter_word(3, 0, 0, now + (61'd1 << 40)));
    write_rstval(2, meter_word(3, 0, 0, now - (61'd1 << 32) - 61'd1000));
    write_rstval(3, meter_word(3, 0, 0, now + (61'd1 << 54)));
    reset_entry(130, 6'h0F);
    align();
    for (int n = 0; n < 40; n++) begin
      r = nop_request();
      for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_METER, 130, {48'h0, 16'd1500});
      push(r);
      push_nop(random_below(3));
    end
    settle(20);

    // Two words one cycle apart in stamp, metered 2^36 - 1 and 2^36 after the later stamp
    now = 61'(model.now_of(cycle));
    write_rstval(2, meter_word(2, 0, 0, now + 61'd100000));
    write_rstval(3, meter_word(2, 0, 0, now + 61'd100000 - 61'd1));
    reset_entry(131, 6'b001100);
    load_time(now + 61'd100000 + (61'd1 << 36) - 61'd1 - 61'd3000);
    calibrate(501, 0);
    align();
    target = model.time_origin + longint'(now + 61'd100000 + (61'd1 << 36) - 61'd1);
    if (target <= cycle + 1) mismatch("testbench: calibration overran the boundary case");
    else begin
      push_nop(int'(target - cycle - 1));
      r = meter_request(2, 131, 100);
      r = su_op(r, 3, OP_METER, 131, 64'd100);
      push(r);
    end
    settle(20);

    // k = 1 behind an entry reset: profile and stamp from the reset value
    now = 61'(model.now_of(cycle));
    write_rstval(0, meter_word(2, 5, 5, now + 61'd5000));
    reset_entry(150, 6'b000001);
    push(meter_request(0, 150, 3));
    settle(10);
    write_rstval(0, meter_word(1, 100, 150, now - 61'd10));
    erst_start(150, 150, 6'b000001);
    push_idle(1);
    push(meter_request(0, 150, 120));
    push(meter_request(0, 150, 120));
    settle(10);
    erst_wait();

    // k = 1 behind an entry read: as without it
    erd_start(0, 150);
    push_idle(1);
    push(meter_request(0, 150, 5));
    erd_finish();

    // k = 1 behind an ADD that carries into the profile, and behind a CAS on the stamp bits
    write_rstval(1, {3'b0, 4'd1, 49'h1_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFB});
    write_rstval(2, meter_word(1, 20, 40, 61'(model.now_of(cycle)) - 61'd200));
    reset_entry(160, 6'b000110);
    reset_entry(161, 6'b000110);
    align();
    r = su_op(nop_request(), 1, OP_ADD, 160, 64'h5);
    r = su_op(r, 2, OP_CAS, 160, {model.written[2][160][31:0], 32'h0000_0010});
    push(r);
    r = meter_request(1, 160, 1);
    r = su_op(r, 2, OP_METER, 160, 64'd2);
    push(r);
    r = su_op(nop_request(), 1, OP_ADD, 161, 64'h5);
    r = su_op(r, 2, OP_CAS, 161, {model.written[2][161][31:0], 32'h0000_0010});
    push(r);
    push_nop(1);
    r = meter_request(1, 161, 1);
    r = su_op(r, 2, OP_METER, 161, 64'd2);
    push(r);
    settle(12);
    entry_read(1, 160);
    entry_read(1, 161);

    // CAS on words whose kept bits [116:32] are all ones, at k = 1 to 5. Every operand carries
    // out of bit 63 when added to the word, so an ADD's sum taken for any kept bit changes it.
    begin
      logic [31:0] state[SUS];
      int          gap[6] = '{0, 0, 1, 2, 3, 4};
      for (int u = 0; u < SUS; u++) begin
        state[u] = 32'h8000_0001 + 32'(u);
        write_rstval(u, {3'b0, {85{1'b1}}, state[u]});
      end
      reset_entry(300, 6'h0F);
      align();
      for (int n = 0; n < 6; n++) begin
        r = nop_request();
        for (int u = 0; u < SUS; u++) begin
          logic [31:0] desired = random32() | 32'h1;
          logic [31:0] expected = (n % 3 == 1) ? state[u] ^ 32'h2 : state[u];
          r = su_op(r, u, OP_CAS, 300, {expected, desired});
          if (expected == state[u]) state[u] = desired;
        end
        push_nop(gap[n]);
        push(r);
      end
      settle(12);
      for (int u = 0; u < SUS; u++) entry_read(u, 300);
    end

    // A zero rate gives no credit from any source: the reset value at k = 1, the words of k = 2, 3
    // and 4, the read, and the word before an update at k = 1
    now = 61'(model.now_of(cycle));
    for (int u = 0; u < SUS; u++) write_rstval(u, meter_word(2, 0, 500, now - 61'd10));
    erst_start(170, 170, 6'h0F);
    push_idle(1);
    r = nop_request();
    for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_METER, 170, 64'd4);
    push(r);
    push_nop(1);
    push(r);
    push_nop(2);
    push(r);
    push_nop(3);
    push(r);
    push_nop(5);
    push(r);
    push(r);
    settle(12);
    erst_wait();

    // Rate 48447 over 135 cycles from a stamp whose low bits are 16: the product's two carry-save
    // parts and the phase carry twice into the bucket
    write_profile(1, 5, 17'd48447, 17'd48447, 26'h3FF_FFFF, 26'h3FF_FFFF);
    now = 61'(model.now_of(cycle)) + 61'd3000;
    now = now + ((61'd16 - now) & 61'h3FF);
    write_rstval(1, meter_word(5, 0, 0, now));
    reset_entry(171, 6'b000010);
    align();
    target = model.time_origin + longint'(now + 61'd135);
    if (target <= cycle + 1) mismatch("testbench: the carry case was scheduled too late");
    else begin
      push_nop(int'(target - cycle - 1));
      push(su_op(nop_request(), 1, OP_METER, 171, 64'hFFFF));
    end
    settle(12);
    entry_read(1, 171);

    // Fractions of a byte a cycle, metered every cycle and at k = 2, 3 and 5
    now = 61'(model.now_of(cycle));
    write_rstval(0, meter_word(4, 0, 0, now - 61'd3000));
    write_rstval(1, meter_word(1, 0, 0, now - 61'd50));
    write_rstval(2, meter_word(1, 0, 0, now - 61'd50));
    write_rstval(3, meter_word(1, 0, 0, now - 61'd50));
    reset_entry(180, 6'h0F);
    align();
    for (int n = 0; n < 2400; n++) begin
      r = meter_request(0, 180, 1);
      r = su_op(r, 1, OP_METER, 180, {48'h0, 16'(1 + random_below(3))});
      if (n % 2 == 0) r = su_op(r, 2, OP_METER, 180, 64'd3);
      if (n % 3 == 0 || n % 5 == 0) r = su_op(r, 3, OP_METER, 180, 64'(2 + random_below(5)));
      push(r);
    end
    settle(12);
    for (int u = 0; u < SUS; u++) entry_read(u, 180);

    // Bursts: a full bucket drained by back-to-back packets
    now = 61'(model.now_of(cycle));
    write_rstval(2, meter_word(3, 0, 0, now - (61'd1 << 35)));
    reset_entry(190, 6'b000100);
    align();
    for (int n = 0; n < 12; n++) push(meter_request(2, 190, 700));
    push_nop(40);
    for (int n = 0; n < 12; n++) push(meter_request(2, 190, 700));
    settle(12);

    // Across 2^54 of the count
    load_time(61'h40_0000_0000_0000 - 61'd1200);
    calibrate(502, 0);
    align();
    for (int n = 0; n < 2000; n++) begin
      r = meter_request(1, 180, 1 + random_below(3));
      if (n % 2 == 1) r = su_op(r, 0, OP_METER, 180, 64'd1);
      push(r);
    end
    settle(12);
    check_time_read();
    entry_read(1, 180);
  endtask

  // --------------------------------------------------------------------------
  // registers: map, reset values, counters, log, entry reads of counts, invalid addresses
  // --------------------------------------------------------------------------
  task automatic test_registers();
    logic [11:0] address;
    logic [31:0] value;
    logic [11:0] unmapped[14] = '{12'h008, 12'h01C, 12'h034, 12'h03C, 12'h054, 12'h05C, 12'h068, 12'h0FC,
                                  12'h10C, 12'h11C, 12'h280, 12'h3FC, 12'h800, 12'hFFC};
    release_resets();

    // Reset values
    reg_read(A_ID);
    reg_read(A_ACTION);
    reg_read(A_PARAMS);
    reg_read(A_ERST_RANGE);
    reg_read(A_ERST_CTRL);
    reg_read(A_ERD_CTRL);
    for (int w = 0; w < 4; w++) reg_read(A_ERD_DATA + 12'(4 * w));
    reg_read(A_ERD_STATUS);
    read_log_state();
    reg_read(A_LOG_DATA);
    reg_read(A_TIME_HI);
    for (int t = 0; t < TABLES; t++) read_counters(t);
    for (int t = 0; t < TABLES; t++) for (int w = 0; w < 4; w++) reg_read(a_rstval(t, w));
    for (int p = 0; p < 16; p++) for (int f = 0; f < 4; f++) reg_read(a_profile(0, p, f));
    for (int n = 0; n < 6; n++) reg_read(a_profile(1 + random_below(3), random_below(16), random_below(4)));
    check_time_read();

    // Read as written; SU reserved bits stay clear
    for (int n = 0; n < 3; n++) begin
      reg_write(A_ACTION, random32() & 32'h0FFF);
      reg_read(A_ACTION);
    end
    reg_write(A_ERST_RANGE, 32'h0155_00AA);
    reg_read(A_ERST_RANGE);
    reg_write(A_ERST_CTRL, 32'h0000_002A);
    reg_read(A_ERST_CTRL);
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 4; w++) begin
        reg_write(a_rstval(t, w), w == 3 ? 32'h00FF_FFFF ^ 32'(t << 4) : random32());
        reg_read(a_rstval(t, w));
      end
    for (int t = 0; t < TABLES; t++) for (int w = 0; w < 4; w++) reg_read(a_rstval(t, w));
    for (int n = 0; n < 16; n++) begin
      address = a_profile(random_below(4), random_below(16), random_below(4));
      reg_write(address, random32() & (address[3] ? 32'h03FF_FFFF : 32'h0001_FFFF));
      reg_read(address);
    end

    // Writes to read-only registers are ignored; unnamed bits read as zero
    reg_write(A_ID, 32'h0);
    reg_write(A_PARAMS, 32'hFFFF_FFFF);
    reg_write(A_ERD_STATUS, 32'h3);
    reg_write(A_LOG_STATUS, 32'hFFFF_FFFF);
    reg_write(A_LOG_DATA, 32'hFFFF_FFFF);
    reg_read(A_ID);
    reg_read(A_PARAMS);
    reg_read(A_ERD_STATUS);
    reg_read(A_LOG_STATUS);
    reg_write(A_ACTION, 32'hFFFF_FFFF);
    reg_read(A_ACTION);
    reg_write(A_ERST_RANGE, 32'hFFFF_FFFF);
    reg_read(A_ERST_RANGE);
    reg_write(A_ERST_CTRL, 32'h7FFF_FFFF);
    reg_read(A_ERST_CTRL);
    reg_write(A_ERST_CTRL, 32'h0000_0000);
    reg_write(A_ERST_RANGE, 32'h0);
    reg_write(A_TIME_HI, 32'hFFFF_FFFF);
    reg_read(A_TIME_HI);
    reg_write(a_profile(3, 15, 0), 32'hFFFF_FFFF);
    reg_write(a_profile(3, 15, 3), 32'hFFFF_FFFF);
    reg_read(a_profile(3, 15, 0));
    reg_read(a_profile(3, 15, 3));
    reg_write(a_rstval(2, 3), 32'hFFFF_FFFF);
    reg_write(a_rstval(SUS + LAST_LANE, 3), 32'hFFFF_FFFF);
    reg_read(a_rstval(2, 3));
    reg_read(a_rstval(SUS + LAST_LANE, 3));

    // TIME_HI returns the bits kept by the last TIME_LO read, not by a TIME_LO write
    load_time(61'h7_0000_0100);
    begin
      logic [31:0] low;
      bit          error;
      longint      first, last;
      reg_read_value(A_TIME_LO, low, error, first, last);
      if (longint'(low) - 'h100 < first - time_load_last - 2 || longint'(low) - 'h100 > last - time_load_first + 2)
        mismatch($sformatf("TIME_LO read %h after a load of 100 (interface 4.3)", low));
      model.time_kept = 29'h7;
    end
    reg_write(A_TIME_HI, 32'h12);
    reg_write(A_TIME_LO, 32'h100);
    reg_write(A_TIME_LO, 32'h200);
    reg_read(A_TIME_HI);

    // Every profile register of every SU holds its own value
    for (int u = 0; u < SUS; u++)
      for (int p = 0; p < 16; p++)
        for (int f = 0; f < 4; f++) reg_write(a_profile(u, p, f), 32'(64 * u + 4 * p + f + 1) * (f < 2 ? 32'h101 : 32'h10101));
    for (int u = 0; u < SUS; u++)
      for (int p = 0; p < 16; p++)
        for (int f = 0; f < 4; f++) reg_read(a_profile(u, p, f));

    // Unmapped addresses
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hFFFF_FFFF);
      reg_read(unmapped[n]);
    end
    reg_read(A_ID);

    // Tables, then entry reads of counts after N packets
    for (int t = 0; t < TABLES; t++) write_rstval(t, base_value(t));
    erst_start(0, ENTRIES - 1, ALL_TABLES);
    settle(ENTRIES + 20);
    erst_wait();
    align();
    for (int n = 0; n < 37; n++) begin
      request_t r = lane_op(nop_request(), 0, 33, 16'(64 + 29 * n));
      r = lane_op(r, LAST_LANE, 290, 16'(1500 - 13 * n));
      r = su_op(r, 0, OP_ADD, 33, 64'hFFFF_FFFF_FFFF_FFF0);
      r = su_op(r, 3, OP_CAS, 290, {32'(n), 32'(n + 1)});
      push(r);
      push_nop(random_below(6));
    end
    settle(12);
    entry_read(SUS, 33);
    entry_read(SUS + LAST_LANE, 290);
    entry_read(0, 33);
    entry_read(3, 290);

    // Lane words of alternating bits, and their complements, in every lane
    for (int n = 0; n < 2; n++) begin
      for (int step = 0; step < LANES; step++) begin
        int l = (n + step) % LANES;
        write_rstval(SUS + l, l == n ? {60{2'b10}} : {60{2'b01}});
      end
      reset_entry(34 + n, LANE_TABLES);
      for (int l = 0; l < LANES; l++) entry_read(SUS + l, 34 + n);
    end

    // A table that does not exist
    reg_write(A_ERD_CTRL, {1'b1, 12'b0, 3'd7, 7'b0, 9'd12});
    reg_read(A_ERD_CTRL);
    for (int w = 0; w < 4; w++) reg_read(A_ERD_DATA + 12'(4 * w));
    reg_read(A_ERD_STATUS);

    // Error counters count and clear, each on its own
    touch(1, 33);
    touch(2, 33);
    inject_stored(1, 33, bit_mask(40));
    inject_stored(2, 33, bit_mask(40) | bit_mask(41));
    push(su_op(su_op(nop_request(), 1, OP_ADD, 33, 64'h1), 2, OP_ADD, 33, 64'h1));
    push_nop(5);
    push(su_op(nop_request(), 2, OP_ADD, 33, 64'h1));
    settle(15);
    read_counters(1);
    read_counters(2);
    reg_write(a_counter(2, 3), 32'h0);
    read_counters(2);
    reg_write(a_counter(2, 2), 32'h1234);
    read_counters(2);
    reg_write(a_counter(1, 1), 32'h0);
    read_counters(1);
    read_log_state();
    reg_write(A_REPORT_DROPPED, 32'h0);
    read_log_state();
  endtask

  // --------------------------------------------------------------------------
  // sequencer: entry-reset atomicity against packets, busy flag, ignored starts, read priority
  // --------------------------------------------------------------------------
  task automatic test_sequencer();
    request_t    r;
    logic [31:0] data;
    bit          error;
    longint      first, last;
    power_up();
    program_traffic_profiles();

    // Packets interleaved with the reset writes of 100 to 131 in every table
    for (int t = 0; t < TABLES; t++) write_rstval(t, base_value(t) ^ {56'h0, 32'h0000_7700, 24'h0, 8'(t)});
    erst_start(100, 131, ALL_TABLES);
    for (int n = 0; n < 64; n++) begin
      int index = 100 + n / 2 - 3 + random_below(7);
      if (random_below(2) == 0) push_idle(1 + random_below(2));
      r = nop_request();
      for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_ADD, index, 64'h1);
      r = su_op(r, 1, OP_CAS, index, 64'h0);
      for (int l = 0; l < LANES; l++) r = lane_op(r, l, index, 16'h10);
      push(r);
    end
    reg_read(A_ERST_CTRL);
    erst_wait();
    for (int t = 0; t < TABLES; t++) entry_read(t, 131);

    // A start while busy is ignored, mask and range included
    reg_write(A_ERST_RANGE, {7'b0, 9'd260, 7'b0, 9'd200});
    drain();
    hold = 1;
    reg_write(A_ERST_CTRL, {1'b1, 24'b0, 7'b000011});
    reg_write(A_ERST_CTRL, {1'b1, 24'b0, 7'b111100});
    reg_write(A_ERST_RANGE, {7'b0, 9'd201, 7'b0, 9'd201});
    reg_read(A_ERST_CTRL);
    reg_read(A_ERST_RANGE);
    hold = 0;
    push_idle(80);
    erst_wait();
    entry_read(0, 260);
    entry_read(2, 260);
    entry_read(SUS, 230);
    entry_read(1, 202);

    // Nothing is written for FIRST > LAST or an empty mask
    for (int t = 0; t < TABLES; t++) write_rstval(t, '0);
    reg_write(A_ERST_RANGE, {7'b0, 9'd10, 7'b0, 9'd20});
    reg_write(A_ERST_CTRL, {1'b1, 24'b0, ALL_TABLES});
    settle(100);
    reg_read(A_ERST_CTRL);
    reg_write(A_ERST_RANGE, {7'b0, 9'd20, 7'b0, 9'd10});
    reg_write(A_ERST_CTRL, {1'b1, 24'b0, 7'h00});
    settle(100);
    reg_read(A_ERST_CTRL);
    entry_read(0, 15);
    entry_read(SUS + LAST_LANE, 15);

    // A pending read goes ahead of a running sequence; a second read start is ignored
    for (int t = 0; t < TABLES; t++) write_rstval(t, base_value(t) ^ 120'h55);
    reg_write(A_ERST_RANGE, {7'b0, 9'd60, 7'b0, 9'd50});
    drain();
    hold = 1;
    reg_write(A_ERST_CTRL, {1'b1, 24'b0, ALL_TABLES});
    reg_write(A_ERD_CTRL, {1'b1, 12'b0, 3'd2, 7'b0, 9'd50});
    reg_write(A_ERD_CTRL, {1'b1, 12'b0, 3'd4, 7'b0, 9'd77});
    reg_read(A_ERD_CTRL);
    hold = 0;
    r = nop_request();
    for (int u = 0; u < SUS; u++) r = su_op(r, u, OP_ADD, 50, 64'h1);
    push_idle(1);
    push(r);
    push_idle(1);
    push(r);
    settle(30);
    erd_finish();
    erst_wait();
    entry_read(2, 50);

    // Traffic while a long sequence runs in the idle cycles
    erst_start(0, 127, LANE_TABLES | 7'b0000001);
    init_recent();
    for (int n = 0; n < 600; n++) begin
      if (random_below(2) == 0) push_idle(1);
      push(random_request());
    end
    settle(20);
    erst_wait();
    reg_read_value(A_ERST_CTRL, data, error, first, last);
  endtask

  // --------------------------------------------------------------------------
  // random: mixed traffic with injected errors and entry resets and reads
  // --------------------------------------------------------------------------
  task automatic test_random();
    power_up();
    program_traffic_profiles();
    reg_write(A_ACTION, random32() & 32'h0FFF);
    init_recent();
    injection_optional = 1;
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 300; n++) begin
        request_t r = random_request();
        if (random_below(4) == 0) push_idle(1 + random_below(3));
        if (random_below(25) == 0) begin
          int t = random_below(TABLES);
          word_t flip = bit_mask(random_below(128));
          if (random_below(3) == 0) flip = flip | bit_mask(random_below(128));
          if (t >= SUS && !r.lane_enable[t - SUS]) t = random_below(SUS);
          if (t < SUS && r.op[t] == OP_NOP) r.op[t] = op_of(r.su_index[t]);
          push_injected(r, t, flip);
        end else begin
          push(r);
        end
      end
      settle(12);
      case (round % 3)
        0: begin
          int t = random_below(TABLES);
          write_rstval(t, {56'(random64()), random64()});
          reset_entry(int'(random_below(6)), 7'(1 << t));
        end
        1: entry_read(random_below(TABLES), random_below(6));
        default: read_log_state();
      endcase
    end
    for (int t = 0; t < TABLES; t++) read_counters(t);
    read_log_state();
  endtask

  // --------------------------------------------------------------------------
  // models: the counterexamples of the protocol models
  // --------------------------------------------------------------------------
  // Core reset whose first low sample is reset_at cycles after the first pushed step
  function automatic void push_with_reset(request_t requests[$], int reset_at, int low_cycles);
    foreach (requests[n]) begin
      step_t s = make_step(requests[n]);
      if (n >= reset_at) s.rst_n = 1'b0;
      steps.push_back(s);
    end
    rst_level = requests.size() > reset_at ? 1'b0 : rst_level;
    for (int n = requests.size(); n < reset_at; n++) push(idle_request());
    rst_level = 1'b0;
    push_idle(low_cycles);
    rst_level = 1'b1;
  endfunction

  task automatic handshake_read(logic [11:0] address, bit error_allowed, string what);
    logic [31:0] data, expected, care;
    bit          error, aborted;
    longint      first, last;
    apb_access(0, address, '0, data, error, aborted, first, last);
    expected = model.register_read(address, first, last, care);
    if (error === 1'b1 && error_allowed) return;
    if (error !== 1'b0 || (data & care) !== (expected & care))
      mismatch($sformatf("%s: read of %h gave %h pslverr %b, expected %h (interface 9.3)", what, address, data, error, expected));
  endtask

  task automatic test_models();
    request_t    r;
    request_t    sequence_of[$];
    word_t       before_word;
    logic [31:0] data;
    bit          error, aborted;
    longint      first, last;
    power_up();
    for (int u = 0; u < SUS; u++) write_profile(u, 1, 17'd1500, 17'd3000, 26'd2000, 26'd4000);

    // T1, T2: k = 4, then k = 2 and 3 together, on SU and lane words
    for (int t = 0; t < TABLES; t++) begin
      align();
      push(add_request(t, 20, 64'h3));
      push_nop(3);
      push(add_request(t, 20, 64'h5));
      push_idle(8);
      push(add_request(t, 21, 64'h7));
      push(add_request(t, 21, 64'h9));
      push_nop(1);
      push(add_request(t, 21, 64'hB));
      settle(14);
    end

    // T3, T4: one and two stored errors, then two back-to-back updates
    for (int t = 0; t < TABLES; t++) begin
      touch(t, 30);
      touch(t, 31);
      inject_stored(t, 30, bit_mask(17 + 11 * t));
      push(add_request(t, 30, 64'h1));
      push(add_request(t, 30, 64'h2));
      settle(14);
      inject_stored(t, 31, bit_mask(5 + t) | bit_mask(90 - t));
      push(add_request(t, 31, 64'h1));
      push(add_request(t, 31, 64'h2));
      settle(14);
    end
    for (int t = 0; t < TABLES; t++) read_counters(t);
    read_log_state();

    // T5: two METER updates back to back, a double error on the stored word between their reads
    write_rstval(2, {3'b0, 4'd1, 26'd300, 26'd100, 61'(model.now_of(cycle)) - 61'd40});
    reset_entry(40, 6'b000100);
    before_word = model.stored[2][40];
    align();
    push(su_op(nop_request(), 2, OP_METER, 40, 64'd150));
    push(su_op(nop_request(), 2, OP_METER, 40, 64'd150));
    push_nop(1);
    begin
      step_t s = make_step(nop_request());
      s.arm_stored = 1'b1;
      s.arm_address = 7'd40;
      s.arm_word = before_word;
      s.inject_flip = bit_mask(3) | bit_mask(4);
      steps.push_back(s);
    end
    push_nop(10);
    settle(10);
    fst_sram_inject::clear();
    read_counters(2);
    entry_read(2, 40);

    // T6: entry reset, then METER at k = 1
    write_rstval(3, {3'b0, 4'd1, 26'd50, 26'd20, 61'(model.now_of(cycle)) - 61'd500});
    erst_start(41, 41, 6'b001000);
    push_idle(1);
    push(su_op(nop_request(), 3, OP_METER, 41, 64'd60));
    settle(12);
    erst_wait();
    entry_read(3, 41);

    // T7: an entry reset of an SU table and a lane, cut or kept by a core reset on its write edges
    for (int a = 1; a <= 3; a++) begin
      write_rstval(0, {24'h00_5555, 96'(256 + a)});
      write_rstval(SUS, {24'h0, 96'(512 + a)});
      erst_start(50 + a, 50 + a, 6'b010001);
      sequence_of.delete();
      sequence_of.push_back(idle_request());
      push_with_reset(sequence_of, a, 60);
      settle(20);
      repeat (5) @(vif.pclk_drive);
      entry_read(0, 50 + a);
      entry_read(SUS, 50 + a);
    end

    // T8, T9: an update, with a stored error, cut or kept by a core reset near its write edge
    for (int a = 1; a <= 3; a++) begin
      touch(1, 60 + a);
      touch(SUS + LAST_LANE, 60 + a);
      inject_stored(1, 60 + a, bit_mask(33));
      inject_stored(SUS + LAST_LANE, 60 + a, bit_mask(70));
      sequence_of.delete();
      r = add_request(1, 60 + a, 64'h10);
      r = lane_op(r, LAST_LANE, 60 + a, 16'h10);
      sequence_of.push_back(r);
      push_with_reset(sequence_of, a, 60);
      settle(20);
      repeat (5) @(vif.pclk_drive);
      push(r);
      settle(20);
      read_counters(1);
      read_counters(SUS + LAST_LANE);
      entry_read(1, 60 + a);
      entry_read(SUS + LAST_LANE, 60 + a);
    end

    // T10, T14: presetn pulses and the next read, swept against the acknowledge
    for (int delay = 0; delay < 6; delay++) begin
      fork
        apb_access(0, A_ID, '0, data, error, aborted, first, last);
        begin
          repeat (4 + delay) @(vif.pclk_drive);
          vif.presetn = 1'b0;
          @(vif.pclk_drive);
          vif.presetn = 1'b1;
        end
      join
      if (!aborted && (error !== 1'b0 || data !== ID_VALUE))
        mismatch($sformatf("read of ID across a presetn pulse gave %h pslverr %b (interface 9.3)", data, error));
      handshake_read(A_PARAMS, 0, "read after a presetn pulse");
      handshake_read(A_ID, 0, "second read after a presetn pulse");
    end

    // A presetn pulse sampled one edge before a transfer starts: the bridge drops req while the core
    // performs the access, and serves the transfer again once it leaves reset
    for (int n = 0; n < 2; n++) begin
      @(vif.pclk_drive);
      vif.presetn = 1'b0;
      @(vif.pclk_drive);
      vif.presetn = 1'b1;
      apb_access(n, n == 0 ? A_ID : a_rstval(SUS, 1), 32'h2468_ACE0, data, error, aborted, first, last, 1);
      if (aborted || error !== 1'b0 || (n == 0 && data !== ID_VALUE))
        mismatch($sformatf("transfer across a presetn pulse before its start gave %h pslverr %b (interface 9.3)", data, error));
      if (n == 1) model.register_write(a_rstval(SUS, 1), 32'h2468_ACE0, first);
    end
    reg_read(a_rstval(SUS, 1));

    // T11, T12: a core reset during the setup or the wait of a read, then reads right after
    for (int delay = 0; delay < 4; delay++) begin
      fork
        begin
          apb_access(0, A_ID, '0, data, error, aborted, first, last);
          if (error !== 1'b1 && data !== ID_VALUE)
            mismatch($sformatf("read of ID across a core reset gave %h (interface 9.3)", data));
        end
        begin
          repeat (delay) @(vif.pclk_drive);
          align();
          push_reset_level(1'b0, 50);
          rst_level = 1'b1;
        end
      join
      handshake_read(A_PARAMS, 1, "read right after a core reset");
      settle(10);
      repeat (4) @(vif.pclk_drive);
      handshake_read(A_ID, 0, "read after a core reset");
      handshake_read(A_PARAMS, 0, "second read after a core reset");
    end

    // T13: an unmapped address answers with pslverr once
    reg_read(12'h0F0);
    reg_read(A_ID);
  endtask

  // --------------------------------------------------------------------------
  // lanes: reset values, counts, injected errors and map of the last lane
  // --------------------------------------------------------------------------
  task automatic test_lanes();
    int    t = SUS + LAST_LANE;
    data_t value = {24'hC3_5A96, 32'h0F1E_2D3C, 32'h4B5A_6978, 32'h8796_A5B4};
    release_resets();

    // PARAMS, and the action field of every table
    reg_read(A_PARAMS);
    reg_write(A_ACTION, 32'hFFFF_FFFF);
    reg_read(A_ACTION);

    // Reset-value words of the last lane; the top word keeps bits [23:0]
    for (int w = 0; w < 4; w++) begin
      reg_write(a_rstval(t, w), w == 3 ? {8'hFF, value[119:96]} : value[32 * w +: 32]);
      reg_read(a_rstval(t, w));
    end

    // Registers of the table past the last lane are unmapped
    reg_read(a_rstval(TABLES, 0));
    reg_read(a_counter(TABLES, 1));
    reg_read(a_inject(TABLES));

    // Entry reset of words 4 to 7 of every lane, the mask naming all three lane bits
    for (int l = 0; l < LAST_LANE; l++) write_rstval(SUS + l, base_value(SUS + l));
    erst_start(4, 7, 7'h70);
    erst_wait();
    reg_read(A_ERST_CTRL);
    for (int l = LAST_LANE; l >= 0; l--) entry_read(SUS + l, 4);

    // Bytes and packets: 100 and then 50 bytes on word 5 of the last lane, other lengths elsewhere
    write_rstval(t, '0);
    erst_start(5, 7, LAST_LANE_BIT);
    erst_wait();
    align();
    begin
      request_t r = nop_request();
      for (int l = 0; l < LANES; l++) r = lane_op(r, l, 5, l == LAST_LANE ? 16'd100 : 16'(300 + 11 * l));
      push(r);
      push_nop(2);
      push(lane_op(nop_request(), LAST_LANE, 5, 16'd50));
    end
    settle(12);
    for (int l = LAST_LANE; l >= 0; l--) entry_read(SUS + l, 5);

    // A corrected error injected at word 6, met by a packet, then an uncorrectable one at word 7,
    // met by an entry read and then by a packet that takes the table's action
    reg_write(A_ACTION, 32'(1) << (2 * t));
    reg_write(a_inject(t), {1'b1, 23'h7F_FFFF, data_pattern(70)});
    reg_read(a_inject(t));
    reset_entry(6, LAST_LANE_BIT);
    reg_read(a_inject(t));
    push(lane_op(nop_request(), LAST_LANE, 6, 16'd7));
    settle(14);
    entry_read(t, 6);
    reg_write(a_inject(t), {1'b1, 23'b0, 8'h18});
    reset_entry(7, LAST_LANE_BIT);
    reg_read(a_inject(t));
    entry_read(t, 7);
    push(lane_op(nop_request(), LAST_LANE, 7, 16'd9));
    settle(14);

    // Counters, log and drop count, then the counters cleared
    read_counters(t);
    read_log_state();
    drain_log();
    for (int k = 1; k <= 3; k++) reg_write(a_counter(t, k), 32'h0);
    read_counters(t);

    // An entry read of the table past the last lane completes at once with zeros
    entry_read(TABLES, 12);
  endtask

  // ==========================================================================
  // Injection groups: ERR_INJECT of each table, run after a test by +inject
  // ==========================================================================
  bit         live_on = 0;
  logic [7:0] flip_plan[TABLES];

  // Words that the groups never inject: neighbours of the injected words and their macro addresses
  // in the other banks
  int         live_index[$];

  function automatic request_t live_update(request_t r, int t);
    int index = live_index[random_below(live_index.size())];
    if (t >= SUS) return lane_op(r, t - SUS, index, 16'(random64()));
    if (random_below(3) == 0)
      return su_op(r, t, OP_CAS, index, {random_below(2) == 0 ? model.written[t][index][31:0] : random32(), random32()});
    return su_op(r, t, OP_ADD, index, 64'(random_below(1 << 20)));
  endfunction

  function automatic request_t live_request();
    request_t r = nop_request();
    for (int t = 0; t < TABLES; t++) if (random_below(2) != 0) r = live_update(r, t);
    return r;
  endfunction

  // Packets and idle cycles in turn, or packets alone while hold is set
  function automatic request_t live_step();
    if (hold || random_below(2) == 0) return live_request();
    return idle_request();
  endfunction

  function automatic void push_live(int n);
    for (int i = 0; i < n; i++) push(live_request());
  endfunction

  function automatic request_t access_tables(logic [6:0] mask, int index);
    request_t r = live_request();
    for (int t = 0; t < TABLES; t++) if (mask[t]) r = with_add(r, t, index, 64'(1 + random_below(1 << 16)));
    return r;
  endfunction

  function automatic request_t access_word(int t, int index);
    return access_tables(7'(1 << t), index);
  endfunction

  // FLIP that makes the decoder correct data bit i
  function automatic logic [7:0] data_pattern(int i);
    logic [6:0] position = 7'(position_of_data(i));
    return {~^position, position};
  endfunction

  // FLIP of each outcome class: 0 clean, 1 a check bit, 2 a data bit, 3 an even pattern
  function automatic logic [7:0] class_flip(int kind, int t, int n);
    logic [7:0] even[6] = '{8'h03, 8'h81, 8'hFF, 8'h5A, 8'h18, 8'hC0};
    int         lane_bit[3][3] = '{'{119, 63, 0}, '{118, 64, 1}, '{117, 65, 2}};
    case (kind)
      0:       return 8'h00;
      1:       return 8'(1 << ((t + 3 * n) % 8));
      2:       return data_pattern(t < SUS ? (7 + 41 * n + 13 * t) % 117 : lane_bit[t - SUS][n]);
      default: return even[(t + n) % 6];
    endcase
  endfunction

  // ERR_INJECT of the tables in mask from flip_plan, in one burst. Packets fill every cycle, so a
  // running sequence makes no write during the burst.
  task automatic arm(logic [6:0] mask, bit enable = 1);
    burst.delete();
    for (int t = 0; t < TABLES; t++) if (mask[t]) burst_write(a_inject(t), {enable, 23'b0, flip_plan[t]});
    drain();
    hold = 1;
    run_burst("ERR_INJECT writes");
    hold = 0;
  endtask

  task automatic read_inject(logic [6:0] mask);
    burst.delete();
    for (int t = 0; t < TABLES; t++) if (mask[t]) burst_read(a_inject(t));
    run_burst("ERR_INJECT reads");
  endtask

  // One reset write of index in the tables of mask, in the next cycle
  task automatic reset_now(int index, logic [6:0] mask);
    erst_start(index, index, mask);
    push_idle(1);
  endtask

  // Entry read whose slot is the next cycle, its data and kind read in one burst 40 cycles later
  task automatic quick_read(int t, int index);
    erd_start(t, index);
    push_idle(1);
    settle(40);
    burst.delete();
    for (int w = 0; w < 4; w++) burst_read(A_ERD_DATA + 12'(4 * w));
    burst_read(A_ERD_STATUS);
    run_burst("entry read");
  endtask

  task automatic counter_burst();
    burst.delete();
    for (int t = 0; t < TABLES; t++) for (int k = 1; k <= 3; k++) burst_read(a_counter(t, k));
    run_burst("error counters");
  endtask

  // Log state, every held entry and the empty read after them
  task automatic log_burst(bit clear = 0);
    int held = model.log_fifo.size();
    burst.delete();
    burst_read(A_LOG_STATUS);
    burst_read(A_LOG_LOST);
    burst_read(A_LOG_FIRST);
    burst_read(A_REPORT_DROPPED);
    for (int n = 0; n <= held; n++) burst_read(A_LOG_DATA);
    burst_read(A_LOG_STATUS);
    if (clear) begin
      burst_write(A_LOG_FIRST, '0);
      burst_write(A_LOG_LOST, '0);
    end
    run_burst("log");
  endtask

  // Every word reset before traffic starts, since the test before may have left errors and poison
  task automatic group_begin(logic [15:0] action);
    for (int n = 0; n < fst_sram_inject::ENTRIES; n++)
      if (fst_sram_inject::entry[n].armed === 1'b1) mismatch("testbench: an entry of the macro model is still armed");
    burst.delete();
    for (int t = 0; t < TABLES; t++) burst_write(a_rstval(t, 0), 32'h3C5A_0000 | 32'(t << 8) | 32'(t));
    run_burst("reset values");
    erst_start(0, ENTRIES - 1, ALL_TABLES);
    push_idle(ENTRIES);
    erst_wait();
    reg_write(A_ACTION, 32'(action));
    log_burst(1);
    live_index = '{1, 2, 77, 127, 128, 205, 255, 256, 332, 334, 383, 384, 461, 509, 510};
    live_on = 1;
  endtask

  task automatic group_end();
    counter_burst();
    log_burst();
    quick_read(SUS + LAST_LANE, 510);
    live_on = 0;
    settle(20);
  endtask

  // --------------------------------------------------------------------------
  // classes: every class of FLIP at words 0, 333 and 511 of every table
  // --------------------------------------------------------------------------
  task automatic group_classes();
    int index_of[3] = '{0, 333, 511};
    group_begin(12'h000);

    // Named bits only; ERR_INJECT of tables that do not exist, and the words beside it, unmapped
    burst.delete();
    for (int t = 0; t < TABLES; t++) begin
      burst_write(a_inject(t), 32'h7FFF_FFFF);
      burst_read(a_inject(t));
    end
    burst_write(a_inject(TABLES), 32'hFFFF_FFFF);
    burst_read(a_inject(TABLES));
    burst_read(a_inject(7));
    burst_read(12'h114);
    burst_read(12'h118);
    burst_read(a_inject(0));
    run_burst("ERR_INJECT map");
    for (int n = 0; n < 3; n++) begin
      int          x = index_of[n];
      logic [15:0] action = '0;
      for (int t = 0; t < TABLES; t++) action[2 * t +: 2] = 2'((t + n) % 3 + 1);
      reg_write(A_ACTION, 32'(action));
      for (int round = 0; round < 4; round++) begin
        for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip((round + t) % 4, t, n);
        arm(ALL_TABLES);
        reset_now(x, ALL_TABLES);
        settle(6);
        if (n == 0 && round == 0) begin
          erst_wait();
          read_inject(ALL_TABLES);
        end

        // Data and even classes met once per table by an entry read, the others in SU 1 and the last lane
        for (int t = 0; t < TABLES; t++)
          if ((t + (round + t) % 4) % 3 == n && ((round + t) % 4 >= 2 || t == 1 || t == SUS + LAST_LANE)) quick_read(t, x);
        align();
        for (int t = 0; t < TABLES; t++) push(access_word(t, x));

        // Poison hits, one table at a time and then together
        for (int t = 0; t < TABLES; t++)
          if ((round + t) % 4 == 3) begin
            push_live(2);
            push(access_word(t, x));
          end
        push_live(5);
        push(access_tables(ALL_TABLES, x));
        settle(14);
      end
      if (n < 2) log_burst(1);
    end
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // cases: distance, reserved bits, ranges, the poison word, arming and sequence timing
  // --------------------------------------------------------------------------
  // The sequencer's last write of table t lands delay_ns into an ERR_INJECT write of the table.
  // The core takes the register at an unknown cycle of the access, so ENABLE, read once the
  // sequence has ended, decides whether that write was injected.
  task automatic arm_over_last_write(int t, int index, logic [7:0] flip, real delay_ns);
    logic [31:0] data;
    bit          error, aborted;
    longint      first, last, first_read, last_read, written_at;
    drain();
    hold = 1;
    fork
      apb_access(1, a_inject(t), {1'b1, 23'b0, flip}, data, error, aborted, first, last);
      begin
        @(vif.pclk_drive);
        repeat (int'(delay_ns / clk_period) + 1) @(posedge vif.clk);
        push_idle(1);
      end
    join
    hold = 0;
    if (error !== 1'b0) mismatch($sformatf("write of ERR_INJECT of table %0d: pslverr %b (interface 8.1)", t, error));
    written_at = model.last_cycle[t][index];
    if (model.erst_active || model.last_touch[t][index] != TOUCH_RESET || written_at < first)
      mismatch("testbench: the last reset write missed the ERR_INJECT access");
    model.register_write(a_inject(t), {1'b1, 23'b0, flip}, first);
    erst_wait();
    reg_read_value(a_inject(t), data, error, first_read, last_read);
    if (error !== 1'b0 || data[30:0] !== {23'b0, flip})
      mismatch($sformatf("ERR_INJECT of table %0d reads %h pslverr %b, expected FLIP %h (interface 7.3)", t, data, error, flip));
    else if (data[31] === 1'b0) begin
      model.stored[t][index] = model.written[t][index] ^ {flip, 120'b0};
      model.inject_enable[t] = 0;
    end else if (data[31] !== 1'b1 || written_at > last)
      mismatch($sformatf("ERR_INJECT of table %0d reads ENABLE %b after a write of the table %0d cycles after the access (interface 7.3)",
                         t, data[31], written_at - last));
    $display("ERR_INJECT of table %0d over its last reset write in cycle %0d of access %0d to %0d: %s", t, written_at, first,
             last, data[31] === 1'b0 ? "taken" : "left armed");
  endtask

  task automatic group_cases();
    logic [7:0] near_poison[12] = '{8'h03, 8'h01, 8'h02, 8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83, 8'h04, 8'h0C, 8'h80};
    logic [7:0] su_near[6] = '{8'h03, 8'h01, 8'h02, 8'h83, 8'h07, 8'h7F};
    group_begin(12'h9C6);

    // An access k slots after the injecting write
    for (int k = 1; k <= 5; k++) begin
      int x = 20 + k;
      for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(1 + (t + k) % 3, t, k % 3);
      arm(ALL_TABLES);
      reset_now(x, ALL_TABLES);
      push_live(k - 1);
      push(access_tables(ALL_TABLES, x));
      push_live(6);
      push(access_tables(ALL_TABLES, x));
      settle(14);
      read_inject(7'(3 << (k % 5)));
      if (k % 2 == 1) quick_read((k + 2) % TABLES, x);
    end

    // Data bits 117 to 119: corrected with the data unchanged in an SU, inverted in a lane. Each
    // bit is met first by an entry read and first by an update.
    for (int s = 0; s < 2; s++) begin
      int x = 30 + s;
      int reserved_bit[2][7] = '{'{117, 118, 119, 119, 117, 119, 118}, '{118, 117, 117, 118, 118, 117, 119}};
      for (int t = 0; t < TABLES; t++) flip_plan[t] = data_pattern(reserved_bit[s][t]);
      arm(ALL_TABLES);
      reset_now(x, ALL_TABLES);
      for (int u = 0; u < SUS; u++) if ((u + s) % 2 == 0) quick_read(u, x);
      quick_read(SUS + s % LANES, x);
      align();
      push(access_tables(ALL_TABLES, x));
      settle(14);
      for (int u = 0; u < SUS; u++) if ((u + s) % 2 == 1) quick_read(u, x);
      push(access_tables(6'h0F, x));
      settle(14);
    end

    // A range reset injects its first write only
    for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(1 + t % 3, t, 1);
    arm(ALL_TABLES);
    erst_start(40, 43, ALL_TABLES);
    erst_wait();
    read_inject(ALL_TABLES);
    align();
    for (int x = 40; x <= 43; x++) push(access_tables(ALL_TABLES, x));
    settle(14);
    quick_read(SUS, 41);

    // Armed through updates, an entry read, an empty range and a sequence that leaves the table out
    flip_plan[1] = 8'h10;
    flip_plan[SUS + LAST_LANE] = data_pattern(5);
    arm(7'b0000010 | LAST_LANE_BIT);
    burst.delete();
    burst_write(A_ERST_RANGE, {7'b0, 9'd70, 7'b0, 9'd71});
    burst_write(A_ERST_CTRL, {1'b1, 24'b0, ALL_TABLES});
    run_burst("empty range");
    align();
    push(access_tables(7'b0000010 | LAST_LANE_BIT, 70));
    push_live(2);
    push(access_tables(7'b0000010 | LAST_LANE_BIT, 70));
    settle(10);
    quick_read(1, 71);
    reset_now(72, 6'b011101);
    settle(10);
    read_inject(7'b0000011 | LAST_LANE_BIT);
    align();
    for (int x = 70; x <= 72; x++) push(access_tables(ALL_TABLES, x));
    settle(14);
    reset_now(73, ALL_TABLES);
    settle(10);
    read_inject(7'b0000010 | LAST_LANE_BIT);
    align();
    push(access_tables(ALL_TABLES, 73));
    settle(14);

    // Written while a sequence runs: writes before it use the old value, the next write the new
    for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(1 + t % 3, t, 0);
    arm(6'b010101);
    erst_start(80, 83, ALL_TABLES);
    push_idle(2);
    for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(1 + (t + 1) % 3, t, 2);
    arm(7'b0001011 | LAST_LANE_BIT);
    hold = 1;
    read_inject(ALL_TABLES);
    hold = 0;
    push_idle(2);
    erst_wait();
    read_inject(6'h0F);
    align();
    for (int x = 80; x <= 83; x++) push(access_tables(ALL_TABLES, x));
    settle(14);

    // Written over the last write of a sequence, early and late in the access
    for (int trial = 0; trial < 2; trial++) begin
      int t = trial == 0 ? 2 : SUS;
      int x = 90 + 2 * trial;
      erst_start(x, x + 1, 7'(1 << t));
      push_idle(1);
      arm_over_last_write(t, x + 1, class_flip(1 + trial, t, 1), trial == 0 ? 1.0 : 30.0);
      align();
      push(access_tables(ALL_TABLES, x + 1));
      settle(14);
      reset_now(95 + trial, 7'(1 << t));
      settle(10);
      read_inject(7'(1 << t));
      align();
      push(access_tables(ALL_TABLES, 95 + trial));
      settle(14);
    end
    log_burst(1);

    // Reset values of the poison word's data: a lane stores the poison word or a word one bit from
    // it, an SU word stays three bits or more away
    for (int t = 2; t < TABLES; t++) if (t != 3) write_rstval(t, POISON[119:0]);
    for (int s = 0; s < 6; s++) begin
      int x = 50 + s;
      flip_plan[2] = su_near[s];
      flip_plan[SUS] = near_poison[2 * s];
      flip_plan[SUS + LAST_LANE] = near_poison[2 * s + 1];
      arm(7'b0010100 | LAST_LANE_BIT);
      reset_now(x, ALL_TABLES);
      settle(6);
      if (s == 1 || s == 4) quick_read(SUS + LAST_LANE, x);
      align();
      push(access_tables(ALL_TABLES, x));
      push_live(6);
      push(access_tables(ALL_TABLES, x));
      settle(14);
    end
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // resets: core reset and APB reset against an armed register
  // --------------------------------------------------------------------------
  // Core reset low for low_cycles from the step after the given ones, then the last ignored
  // request and the first accepted one, both on word index of every table
  task automatic core_reset_around(request_t requests[$], int reset_at, int low_cycles, int index);
    align();
    push_with_reset(requests, reset_at, low_cycles);
    push_idle(3);
    push(access_tables(ALL_TABLES, index));
    push(access_tables(ALL_TABLES, index));
    settle(20);
    repeat (5) @(vif.pclk_drive);
  endtask

  task automatic group_resets();
    request_t    none[$];
    request_t    one_idle[$];
    logic [31:0] data, old_value, new_value;
    bit          error, aborted;
    longint      first, last;
    logic [31:0] delays[7] = '{0, 1, 2, 3, 4, 6, 5};
    group_begin(12'hB1E);
    one_idle.push_back(idle_request());

    // A stored injected word outlives a core reset; the armed register does not
    for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(1 + t % 3, t, 2);
    arm(ALL_TABLES);
    reset_now(100, ALL_TABLES);
    for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(3 - t % 3, t, 0);
    arm(ALL_TABLES);
    settle(4);
    core_reset_around(none, 4, 200, 100);
    read_inject(ALL_TABLES);
    reset_now(101, ALL_TABLES);
    settle(10);
    align();
    push(access_tables(ALL_TABLES, 101));
    settle(14);
    log_burst(1);

    // A write of ERR_INJECT while the core is in reset ends with pslverr
    align();
    begin
      longint reset_start = cycle;
      push_idle(2);
      push_reset_level(1'b0, 300);
      rst_level = 1'b1;
      while (cycle < reset_start + 60) @(posedge vif.clk);
      apb_access(1, a_inject(3), 32'h8000_00FF, data, error, aborted, first, last);
      if (error !== 1'b1) mismatch("write of ERR_INJECT during core reset: no pslverr (interface 8.1, 9.3)");
      drain();
      push_idle(3);
      push(access_tables(ALL_TABLES, 101));
      push(access_tables(ALL_TABLES, 101));
      settle(20);
      repeat (5) @(vif.pclk_drive);
    end
    read_inject(6'b001000);

    // The injecting write cut by a core reset, then kept by one a cycle later
    for (int a = 1; a <= 2; a++) begin
      for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(1 + (t + a) % 3, t, a);
      arm(ALL_TABLES);
      erst_start(102 + a, 102 + a, ALL_TABLES);
      core_reset_around(one_idle, a, 60, 102 + a);
      read_inject(ALL_TABLES);
    end
    log_burst(1);

    // An APB reset alone keeps an armed register; an access in its first cycle after
    for (int t = 0; t < TABLES; t++) flip_plan[t] = class_flip(1 + (t + 2) % 3, t, 1);
    arm(ALL_TABLES);
    @(vif.pclk_drive);
    vif.presetn = 1'b0;
    repeat (3) @(vif.pclk_drive);
    vif.presetn = 1'b1;
    apb_access(0, a_inject(SUS + LAST_LANE), '0, data, error, aborted, first, last, 1);
    if (error !== 1'b0 || data !== {1'b1, 23'b0, flip_plan[SUS + LAST_LANE]})
      mismatch($sformatf("ERR_INJECT of lane %0d after presetn: %h pslverr %b, expected %h (interface 7.3, 9.3)", LAST_LANE,
                         data, error, {1'b1, 23'b0, flip_plan[SUS + LAST_LANE]}));
    read_inject(ALL_TABLES);
    reset_now(110, ALL_TABLES);
    settle(10);
    align();
    push(access_tables(ALL_TABLES, 110));
    settle(14);

    // A write of ERR_INJECT cut by presetn is done whole or not at all
    for (int t = 0; t < TABLES; t++) flip_plan[t] = 8'h20 >> (t % 3);
    arm(ALL_TABLES, 0);
    for (int t = 0; t < TABLES; t++) begin
      old_value = {model.inject_enable[t], 23'b0, model.inject_flip[t]};
      new_value = {1'b1, 23'b0, class_flip(3, t, 2)};
      fork
        apb_access(1, a_inject(t), new_value, data, error, aborted, first, last);
        begin
          @(vif.pclk_drive);
          repeat (delays[t]) @(vif.pclk_drive);
          vif.presetn = 1'b0;
        end
      join
      repeat (2) @(vif.pclk_drive);
      vif.presetn = 1'b1;
      apb_access(0, a_inject(t), '0, data, error, aborted, first, last, 1);
      if (error !== 1'b0) mismatch("read of ERR_INJECT after presetn: pslverr (interface 9.3)");
      if (!aborted && data !== new_value)
        mismatch($sformatf("ERR_INJECT of table %0d holds %h after a completed write of %h (interface 8.2)", t, data, new_value));
      else if (data !== old_value && data !== new_value)
        mismatch($sformatf("ERR_INJECT of table %0d holds %h, neither %h nor %h (interface 7.3, 9.3)", t, data, old_value, new_value));
      else begin
        model.inject_flip[t] = data[7:0];
        model.inject_enable[t] = data[31];
      end
    end
    read_inject(ALL_TABLES);
    reset_now(111, ALL_TABLES);
    settle(10);
    align();
    push(access_tables(ALL_TABLES, 111));
    settle(14);
    group_end();
  endtask

  task automatic run_group(string name);
    case (name)
      "classes": group_classes();
      "cases":   group_cases();
      "resets":  group_resets();
      default: mismatch({"unknown injection group ", name});
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic run();
    int    seed = 1;
    string group;
    fst_sram_inject::clear();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int n = 0; n < 8; n++) void'(random64());

    // The code as the interface defines it
    if (encode(POISON[119:0]) != (POISON ^ {8'h03, 120'h0}) || syndrome(POISON) != 7'd3 || ^POISON != 1'b0) begin
      $display("BENCH FAIL: the model's code does not give the interface's poison word");
      $error("model self-check");
      $finish;
    end

    case (test_name)
      "workload":         test_workload();
      "reset_core":       test_reset_core();
      "reset_apb":        test_reset_apb();
      "apb_back_to_back": test_apb_back_to_back();
      "errors":           test_errors();
      "poison":           test_poison();
      "report":           test_report();
      "meter":            test_meter();
      "registers":        test_registers();
      "sequencer":        test_sequencer();
      "random":           test_random();
      "models":           test_models();
      "lanes":            test_lanes();
      default: mismatch({"unknown test ", test_name});
    endcase
    if ($value$plusargs("inject=%s", group)) run_group(group);

    settle(30);
    if (expected_results.size() != 0 || expected_reports.size() != 0)
      mismatch("testbench: expected outputs left unchecked");
    done = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("mismatches");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endclass

endpackage
