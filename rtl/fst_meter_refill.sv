// ----------------------------------------------------------------------------
// fst_meter_refill.sv : METER bucket refill, cycle 4
// ----------------------------------------------------------------------------
module fst_meter_refill
  import fst_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                enable,

  // Forward candidates and the k = 1 rules, cycle 4
  input  logic [3:0][PROFILE_W-1:0]           candidate_profile,
  input  logic [3:0][STAMP_W-1:0]             candidate_stamp,
  input  logic [3:0]                          candidate_select,
  input  logic                                select_k1_reset,
  input  logic                                select_k1_update,
  input  logic                                select_active,
  input  logic [PROFILE_W-1:0]                reset_profile,
  input  logic [STAMP_W-1:0]                  reset_stamp,
  input  logic [STAMP_W-1:0]                  now,
  input  logic [LENGTH_W-1:0]                 length,

  // Profiles
  input  logic [PROFILES-1:0][RATE_W-1:0]     cir,
  input  logic [PROFILES-1:0][RATE_W-1:0]     pir,
  input  logic [PROFILES-1:0][BUCKET_W-1:0]   cbs,
  input  logic [PROFILES-1:0][BUCKET_W-1:0]   pbs,

  // Refill, cycle 5
  output logic [PRODUCT_W-1:0]                product_sum_c,
  output logic [PRODUCT_W-1:0]                product_carry_c,
  output logic [RATE_SHIFT-1:0]               phase_c,
  output logic [PRODUCT_W-1:0]                product_sum_p,
  output logic [PRODUCT_W-1:0]                product_carry_p,
  output logic [RATE_SHIFT-1:0]               phase_p,
  output logic                                full,
  output logic [BUCKET_W-1:0]                 burst_c,
  output logic [BUCKET_W-1:0]                 burst_p,
  output logic                                burst_short_c,
  output logic                                burst_short_p,
  output logic [BUCKET_W-1:0]                 burst_charged_c,
  output logic [BUCKET_W-1:0]                 burst_charged_p,
  output logic [STAMP_W-1:0]                  stamp
);

  localparam int SOURCES = 6;
  localparam int RESET   = 4;
  localparam int UPDATE  = 5;

  // Sources of profile and stamp: the four candidates, the reset value at
  // k = 1 and the word before an update at k = 1. Rates and elapsed times are
  // formed for every source at once and chosen afterwards, so that neither
  // the profile lookup nor the stamp subtraction waits for the choice.
  logic [SOURCES-1:0]                  source;
  logic [SOURCES-1:0][PROFILE_W-1:0]   source_profile;
  logic [SOURCES-1:0][RATE_W-1:0]      source_rate_c;
  logic [SOURCES-1:0][RATE_W-1:0]      source_rate_p;
  logic [SOURCES-1:0][ELAPSED_W-1:0]   source_elapsed;
  logic [SOURCES-1:0][RATE_SHIFT-1:0]  source_low;
  logic [SOURCES-1:0]                  source_full;

  assign source[3:0]    = candidate_select & {4{!select_k1_reset && !select_k1_update}};
  assign source[RESET]  = select_k1_reset;
  assign source[UPDATE] = select_k1_update;

  for (genvar i = 0; i <= RESET; i++) begin : g_rate
    assign source_profile[i] = (i == RESET) ? reset_profile : candidate_profile[i];
    assign source_rate_c[i]  = cir[source_profile[i]];
    assign source_rate_p[i]  = pir[source_profile[i]];
  end

  // The word before an update at k = 1 is that update's own choice, kept
  // from the last cycle, or the k = 2 candidate when it had a k = 1 match
  // itself, which is exactly when this slot matches k = 2.
  logic                  chosen_gclk;
  logic [PROFILE_W-1:0]  chosen_profile_q;
  logic [RATE_W-1:0]     chosen_rate_c_q;
  logic [RATE_W-1:0]     chosen_rate_p_q;
  logic [PROFILE_W-1:0]  chosen_profile;
  logic [RATE_W-1:0]     chosen_rate_c;
  logic [RATE_W-1:0]     chosen_rate_p;

  always_comb begin
    chosen_profile = '0;
    chosen_rate_c  = '0;
    chosen_rate_p  = '0;
    for (int i = 0; i < 4; i++) begin
      chosen_profile = chosen_profile | (source_profile[i] & {PROFILE_W{candidate_select[i]}});
      chosen_rate_c  = chosen_rate_c  | (source_rate_c[i]  & {RATE_W{candidate_select[i]}});
      chosen_rate_p  = chosen_rate_p  | (source_rate_p[i]  & {RATE_W{candidate_select[i]}});
    end
  end

  fst_clock_gate u_chosen_gate (
    .clk     (clk),
    .enable  (select_active),
    .scan_en (scan_en),
    .gclk    (chosen_gclk)
  );

  always_ff @(posedge chosen_gclk) begin
    chosen_profile_q <= chosen_profile;
    chosen_rate_c_q  <= chosen_rate_c;
    chosen_rate_p_q  <= chosen_rate_p;
  end

  assign source_profile[UPDATE] = candidate_select[1] ? source_profile[1] : chosen_profile_q;
  assign source_rate_c[UPDATE]  = candidate_select[1] ? source_rate_c[1]  : chosen_rate_c_q;
  assign source_rate_p[UPDATE]  = candidate_select[1] ? source_rate_p[1]  : chosen_rate_p_q;

  for (genvar i = 0; i <= RESET; i++) begin : g_elapsed
    logic [STAMP_W-1:0] last_stamp;
    logic [STAMP_W:0]   difference;

    assign last_stamp        = (i == RESET) ? reset_stamp : candidate_stamp[i];
    assign difference        = {1'b0, now} - {1'b0, last_stamp};
    assign source_elapsed[i] = difference[ELAPSED_W-1:0];
    assign source_low[i]     = last_stamp[RATE_SHIFT-1:0];
    assign source_full[i]    = difference[STAMP_W] || difference[STAMP_W-1:ELAPSED_W] != '0;
  end

  // Behind an update at k = 1 the last stamp is taken as now - 1
  assign source_elapsed[UPDATE] = ELAPSED_W'(1);
  assign source_low[UPDATE]     = now[RATE_SHIFT-1:0] - 1'b1;
  assign source_full[UPDATE]    = now == '0;

  // Choice
  logic [PROFILE_W-1:0]  profile;
  logic [RATE_W-1:0]     rate_c;
  logic [RATE_W-1:0]     rate_p;
  logic [ELAPSED_W-1:0]  elapsed;
  logic [RATE_SHIFT-1:0] last_low;
  logic                  elapsed_full;

  always_comb begin
    profile      = '0;
    rate_c       = '0;
    rate_p       = '0;
    elapsed      = '0;
    last_low     = '0;
    elapsed_full = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      profile      = profile      | (source_profile[i] & {PROFILE_W{source[i]}});
      rate_c       = rate_c       | (source_rate_c[i]  & {RATE_W{source[i]}});
      rate_p       = rate_p       | (source_rate_p[i]  & {RATE_W{source[i]}});
      elapsed      = elapsed      | (source_elapsed[i] & {ELAPSED_W{source[i]}});
      last_low     = last_low     | (source_low[i]     & {RATE_SHIFT{source[i]}});
      elapsed_full = elapsed_full | (source_full[i]    & source[i]);
    end
  end

  // Credit F(now) - F(s) = (elapsed * R + (s * R mod 1024)) / 1024, exact
  // whenever the buckets are not simply filled; only the low ten bits of
  // s * R, the phase, are needed, so one wide product serves each rate. The
  // product is left in carry-save form and the phase beside it, and cycle 5
  // adds them up next to the bypass.
  logic [RATE_SHIFT-1:0] low_product_c;
  logic [RATE_SHIFT-1:0] low_product_p;
  logic [PRODUCT_W-1:0]  sum_c;
  logic [PRODUCT_W-1:0]  carry_c;
  logic [PRODUCT_W-1:0]  sum_p;
  logic [PRODUCT_W-1:0]  carry_p;

  assign low_product_c = RATE_SHIFT'(last_low * rate_c[RATE_SHIFT-1:0]);
  assign low_product_p = RATE_SHIFT'(last_low * rate_p[RATE_SHIFT-1:0]);

  fst_meter_product u_product_c (
    .elapsed (elapsed),
    .rate    (rate_c),
    .sum     (sum_c),
    .carry   (carry_c)
  );

  fst_meter_product u_product_p (
    .elapsed (elapsed),
    .rate    (rate_p),
    .sum     (sum_p),
    .carry   (carry_p)
  );

  // Bursts and their compares with the length, ahead of cycle 5
  logic [BUCKET_W-1:0] cbs_selected;
  logic [BUCKET_W-1:0] pbs_selected;

  assign cbs_selected = cbs[profile];
  assign pbs_selected = pbs[profile];

  // Registers into cycle 5
  logic                  gclk;
  logic [PRODUCT_W-1:0]  product_sum_c_q;
  logic [PRODUCT_W-1:0]  product_carry_c_q;
  logic [RATE_SHIFT-1:0] phase_c_q;
  logic [PRODUCT_W-1:0]  product_sum_p_q;
  logic [PRODUCT_W-1:0]  product_carry_p_q;
  logic [RATE_SHIFT-1:0] phase_p_q;
  logic                  full_q;
  logic [BUCKET_W-1:0]   burst_c_q;
  logic [BUCKET_W-1:0]   burst_p_q;
  logic                  burst_short_c_q;
  logic                  burst_short_p_q;
  logic [BUCKET_W-1:0]   burst_charged_c_q;
  logic [BUCKET_W-1:0]   burst_charged_p_q;
  logic [STAMP_W-1:0]    stamp_q;

  fst_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    product_sum_c_q   <= sum_c;
    product_carry_c_q <= carry_c;
    phase_c_q         <= low_product_c;
    product_sum_p_q   <= sum_p;
    product_carry_p_q <= carry_p;
    phase_p_q         <= low_product_p;
    full_q            <= elapsed_full;
    burst_c_q         <= cbs_selected;
    burst_p_q         <= pbs_selected;
    burst_short_c_q   <= cbs_selected < BUCKET_W'(length);
    burst_short_p_q   <= pbs_selected < BUCKET_W'(length);
    burst_charged_c_q <= cbs_selected - BUCKET_W'(length);
    burst_charged_p_q <= pbs_selected - BUCKET_W'(length);
    stamp_q           <= now;
  end

  assign product_sum_c   = product_sum_c_q;
  assign product_carry_c = product_carry_c_q;
  assign phase_c         = phase_c_q;
  assign product_sum_p   = product_sum_p_q;
  assign product_carry_p = product_carry_p_q;
  assign phase_p         = phase_p_q;
  assign full            = full_q;
  assign burst_c         = burst_c_q;
  assign burst_p         = burst_p_q;
  assign burst_short_c   = burst_short_c_q;
  assign burst_short_p   = burst_short_p_q;
  assign burst_charged_c = burst_charged_c_q;
  assign burst_charged_p = burst_charged_p_q;
  assign stamp           = stamp_q;

endmodule
