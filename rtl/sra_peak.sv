// Peak estimator

module sra_peak (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         test_mode,

  // Scores of one window, held until the next window
  input  logic         score_valid,
  input  logic [1:0]   score_window,
  input  logic [424:0] score,

  // Measured shift and quality
  output logic         pk_valid,
  output logic [1:0]   pk_window,
  output logic [9:0]   pk_shift,
  output logic [7:0]   pk_quality
);

  localparam int LAGS       = 17;
  localparam int SCORE_W    = 25;
  localparam int DIFF_W     = 26;
  localparam int GROUPS     = 5;
  localparam int SUM_W      = 36;

  // Lag index at each place of the tie order 0, -1, +1, -2, +2, ... -8, +8
  function automatic int lag_at(input int place);
    if (place == 0) begin
      return 8;
    end else if (place % 2 == 1) begin
      return 8 - (place + 1) / 2;
    end else begin
      return 8 + place / 2;
    end
  endfunction

  // Add four operands and two unit carries through a 4:2 compressor
  function automatic logic [SUM_W-1:0] sum4(input logic [SUM_W-1:0] a,
                                            input logic [SUM_W-1:0] b,
                                            input logic [SUM_W-1:0] c,
                                            input logic [SUM_W-1:0] d,
                                            input logic [1:0]       ones);
    logic [SUM_W-1:0] sum1;
    logic [SUM_W-1:0] carry1;
    logic [SUM_W-1:0] sum2;
    logic [SUM_W-1:0] carry2;
    sum1      = a ^ b ^ c;
    carry1    = ((a & b) | (a & c) | (b & c)) << 1;
    carry1[0] = ones[0];
    sum2      = sum1 ^ carry1 ^ d;
    carry2    = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    carry2[0] = ones[1];
    return sum2 + carry2;
  endfunction

  function automatic logic [SUM_W-1:0] widen(input logic [DIFF_W-1:0] value);
    return {{(SUM_W - DIFF_W){value[DIFF_W-1]}}, value};
  endfunction

  logic [SCORE_W-1:0] lag_score [LAGS];
  logic [DIFF_W-1:0]  step_up   [LAGS + 1];

  // Split the scores and take the rise from each lag to the next
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    assign lag_score[lag] = score[SCORE_W*lag +: SCORE_W];
  end

  assign step_up[0]    = '0;
  assign step_up[LAGS] = '0;

  for (genvar lag = 1; lag < LAGS; lag++) begin : g_step
    assign step_up[lag] = {lag_score[lag][SCORE_W-1], lag_score[lag]} -
                          {lag_score[lag-1][SCORE_W-1], lag_score[lag-1]};
  end

  // ------------------------------------------------------------------
  // Argmax, first cycle: groups of four in tie order
  // ------------------------------------------------------------------

  logic [SCORE_W-1:0] group_max   [GROUPS];
  logic [SCORE_W-1:0] group_min   [GROUPS];
  logic [4:0]         group_lag   [GROUPS];
  logic [DIFF_W-1:0]  group_below [GROUPS];
  logic [DIFF_W-1:0]  group_above [GROUPS];
  logic [SCORE_W-1:0] pick_max    [GROUPS];
  logic [SCORE_W-1:0] pick_min    [GROUPS];
  logic [4:0]         pick_lag    [GROUPS];
  logic [DIFF_W-1:0]  pick_below  [GROUPS];
  logic [DIFF_W-1:0]  pick_above  [GROUPS];

  for (genvar group = 0; group < GROUPS - 1; group++) begin : g_group
    logic [3:0][3:0] ahead;
    logic [3:0]      best;
    logic [3:0]      least;

    // Compare every pair once, the earlier member on the left
    always_comb begin
      ahead = '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          ahead[i][j] = $signed(lag_score[lag_at(4*group + i)]) >= $signed(lag_score[lag_at(4*group + j)]);
        end
      end
    end

    // Pick the maximum with ties to the earlier member, and any minimum
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        best[i]  = 1'b1;
        least[i] = 1'b1;
        for (int j = 0; j < i; j++) begin
          best[i]  = best[i] & ~ahead[j][i];
          least[i] = least[i] & ahead[j][i];
        end
        for (int j = i + 1; j < 4; j++) begin
          best[i]  = best[i] & ahead[i][j];
          least[i] = least[i] & ~ahead[i][j];
        end
      end
    end

    // Select the winner, its neighbours' steps and the group minimum
    always_comb begin
      pick_max[group]   = '0;
      pick_min[group]   = '0;
      pick_lag[group]   = '0;
      pick_below[group] = '0;
      pick_above[group] = '0;
      for (int i = 0; i < 4; i++) begin
        pick_max[group]   = pick_max[group] | (lag_score[lag_at(4*group + i)] & {SCORE_W{best[i]}});
        pick_min[group]   = pick_min[group] | (lag_score[lag_at(4*group + i)] & {SCORE_W{least[i]}});
        pick_lag[group]   = pick_lag[group] | (5'(lag_at(4*group + i)) & {5{best[i]}});
        pick_below[group] = pick_below[group] | (step_up[lag_at(4*group + i)] & {DIFF_W{best[i]}});
        pick_above[group] = pick_above[group] | (step_up[lag_at(4*group + i) + 1] & {DIFF_W{best[i]}});
      end
    end
  end

  // Pass lag +8 on alone
  assign pick_max[GROUPS-1]   = lag_score[LAGS-1];
  assign pick_min[GROUPS-1]   = lag_score[LAGS-1];
  assign pick_lag[GROUPS-1]   = 5'(LAGS - 1);
  assign pick_below[GROUPS-1] = step_up[LAGS-1];
  assign pick_above[GROUPS-1] = step_up[LAGS];

  logic group_gclk;
  logic group_valid;
  logic [1:0] group_window;

  sra_clkgate u_group_gate (
    .clk       (clk),
    .enable    (score_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (group_gclk)
  );

  always_ff @(posedge group_gclk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_max[group]   <= pick_max[group];
      group_min[group]   <= pick_min[group];
      group_lag[group]   <= pick_lag[group];
      group_below[group] <= pick_below[group];
      group_above[group] <= pick_above[group];
    end
    group_window <= score_window;
  end

  // ------------------------------------------------------------------
  // Argmax, second cycle: the five groups in tie order
  // ------------------------------------------------------------------

  logic [GROUPS-1:0][GROUPS-1:0] higher;
  logic [GROUPS-1:0][GROUPS-1:0] lower;
  logic [GROUPS-1:0]             top;
  logic [GROUPS-1:0]             bottom;
  logic [SCORE_W-1:0]            final_max;
  logic [SCORE_W-1:0]            final_min;
  logic [4:0]                    final_lag;
  logic [DIFF_W-1:0]             final_below;
  logic [DIFF_W-1:0]             final_above;

  always_comb begin
    higher = '0;
    lower  = '0;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = i + 1; j < GROUPS; j++) begin
        higher[i][j] = $signed(group_max[i]) >= $signed(group_max[j]);
        lower[i][j]  = $signed(group_min[i]) <= $signed(group_min[j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      top[i]    = 1'b1;
      bottom[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        top[i]    = top[i] & ~higher[j][i];
        bottom[i] = bottom[i] & ~lower[j][i];
      end
      for (int j = i + 1; j < GROUPS; j++) begin
        top[i]    = top[i] & higher[i][j];
        bottom[i] = bottom[i] & lower[i][j];
      end
    end
  end

  always_comb begin
    final_max   = '0;
    final_min   = '0;
    final_lag   = '0;
    final_below = '0;
    final_above = '0;
    for (int i = 0; i < GROUPS; i++) begin
      final_max   = final_max | (group_max[i] & {SCORE_W{top[i]}});
      final_min   = final_min | (group_min[i] & {SCORE_W{bottom[i]}});
      final_lag   = final_lag | (group_lag[i] & {5{top[i]}});
      final_below = final_below | (group_below[i] & {DIFF_W{top[i]}});
      final_above = final_above | (group_above[i] & {DIFF_W{top[i]}});
    end
  end

  logic peak_gclk;
  logic peak_valid;
  logic [SCORE_W-1:0] peak_score;
  logic [SCORE_W-1:0] peak_min;
  logic [4:0]         peak_lag;
  logic [DIFF_W-1:0]  peak_below;
  logic [DIFF_W-1:0]  peak_above;
  logic [1:0]         peak_window;

  sra_clkgate u_peak_gate (
    .clk       (clk),
    .enable    (group_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (peak_gclk)
  );

  always_ff @(posedge peak_gclk) begin
    peak_score  <= final_max;
    peak_min    <= final_min;
    peak_lag    <= final_lag;
    peak_below  <= final_below;
    peak_above  <= final_above;
    peak_window <= group_window;
  end

  // ------------------------------------------------------------------
  // Fit operands
  // ------------------------------------------------------------------

  // With s0 the peak, sm and sp its neighbours: below = s0 - sm, above = sp - s0
  logic [SUM_W-1:0] below_wide;
  logic [SUM_W-1:0] above_wide;
  logic [SUM_W-1:0] score_wide;
  logic [SUM_W-1:0] min_wide;
  logic [25:0]      curvature;
  logic [27:0]      curvature3;
  logic [SUM_W-1:0] slope;
  logic [25:0]      slope_negated;
  logic [32:0]      quality_dividend;
  logic [24:0]      spread;
  logic [26:0]      spread3;
  logic             peak_edge;

  assign below_wide = widen(peak_below);
  assign above_wide = widen(peak_above);
  assign score_wide = widen({peak_score[SCORE_W-1], peak_score});
  assign min_wide   = widen({peak_min[SCORE_W-1], peak_min});
  assign peak_edge  = (peak_lag == 5'd0) | (peak_lag == 5'(LAGS - 1));

  // Form the curvature D = 2*s0 - sm - sp and 3*D
  assign curvature  = 26'(below_wide - above_wide);
  assign curvature3 = 28'(sum4(below_wide << 1, below_wide, ~(above_wide << 1), ~above_wide, 2'b11));

  // Form the slope sp - sm with both signs
  assign slope         = below_wide + above_wide;
  assign slope_negated = 26'(~below_wide + ~above_wide + SUM_W'(2));

  // Halve 255*D for the quality
  assign quality_dividend = 33'(sum4(below_wide << 8, ~below_wide, ~(above_wide << 8), above_wide, 2'b11) >> 1);

  // Take half the spread R = 2*(s0 - Smin) and three times that
  assign spread  = 25'(score_wide - min_wide);
  assign spread3 = 27'(sum4(score_wide << 1, score_wide, ~(min_wide << 1), ~min_wide, 2'b11));

  logic fit_gclk;
  logic fit_valid;
  logic [25:0] fit_curvature;
  logic [27:0] fit_curvature3;
  logic [25:0] fit_slope;
  logic        fit_negative;
  logic [32:0] fit_quality_dividend;
  logic [24:0] fit_spread;
  logic [26:0] fit_spread3;
  logic        fit_frac_kill;
  logic        fit_quality_kill;
  logic [4:0]  fit_lag;
  logic [1:0]  fit_window;

  sra_clkgate u_fit_gate (
    .clk       (clk),
    .enable    (peak_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (fit_gclk)
  );

  // Register the operands
  // An edge lag, a flat peak or a flat window gives zero.
  always_ff @(posedge fit_gclk) begin
    fit_curvature        <= curvature;
    fit_curvature3       <= curvature3;
    fit_slope            <= slope[SUM_W-1] ? slope_negated : slope[25:0];
    fit_negative         <= slope[SUM_W-1];
    fit_quality_dividend <= quality_dividend;
    fit_spread           <= spread;
    fit_spread3          <= spread3;
    fit_frac_kill        <= peak_edge | ((peak_below == '0) & (peak_above == '0));
    fit_quality_kill     <= peak_edge | (peak_score == peak_min);
    fit_lag              <= peak_lag - 5'd8;
    fit_window           <= peak_window;
  end

  // ------------------------------------------------------------------
  // Divides
  // ------------------------------------------------------------------

  // Divide for the vertex, floor(32*|sp - sm| / D) from 0 to 32
  logic [5:0] frac_quotient;

  sra_div #(
    .DIVISOR_WIDTH (26),
    .STEPS         (3)
  ) u_div_frac (
    .clk      (clk),
    .dividend ({1'b0, fit_slope, 5'd0}),
    .divisor  (fit_curvature),
    .divisor3 (fit_curvature3),
    .kill     (fit_frac_kill),
    .quotient (frac_quotient)
  );

  // Divide for the quality, floor(255*D / R) as floor(floor(255*D / 2) / (s0 - Smin))
  sra_div #(
    .DIVISOR_WIDTH (25),
    .STEPS         (4)
  ) u_div_quality (
    .clk      (clk),
    .dividend (fit_quality_dividend),
    .divisor  (fit_spread),
    .divisor3 (fit_spread3),
    .kill     (fit_quality_kill),
    .quotient (pk_quality)
  );

  // Round the vertex half away from zero and add it to the lag
  logic [5:0] frac_magnitude;
  logic [9:0] lag_base;

  assign frac_magnitude = 6'((7'(frac_quotient) + 7'd1) >> 1);
  assign lag_base       = {fit_lag, 5'd0};

  always_ff @(posedge clk) begin
    pk_shift <= fit_negative ? lag_base - 10'(frac_magnitude) : lag_base + 10'(frac_magnitude);
  end

  assign pk_window = fit_window;

  // Delay the result pulse
  logic [2:0] divide_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      group_valid  <= 1'b0;
      peak_valid   <= 1'b0;
      fit_valid    <= 1'b0;
      divide_valid <= 3'd0;
      pk_valid     <= 1'b0;
    end else begin
      group_valid  <= score_valid;
      peak_valid   <= group_valid;
      fit_valid    <= peak_valid;
      divide_valid <= {divide_valid[1:0], fit_valid};
      pk_valid     <= divide_valid[2];
    end
  end

endmodule
