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

  localparam int LAGS    = 17;
  localparam int SCORE_W = 25;
  localparam int GROUPS  = 5;
  localparam int MEMBERS = 4;
  localparam int SELECTS = 4;

  localparam int FRAC_STEPS    = 3;
  localparam int QUALITY_STEPS = 4;

  // Copies of the comparison registers, one for each word they select
  localparam int SELECT_HIGH  = 0;
  localparam int SELECT_LOWER = 1;
  localparam int SELECT_UPPER = 2;
  localparam int SELECT_LEAST = 3;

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

  // Split the scores and pad both ends for the neighbour reads
  logic [SCORE_W-1:0] lag_score [-1:LAGS];

  assign lag_score[-1]   = '0;
  assign lag_score[LAGS] = '0;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    assign lag_score[lag] = score[SCORE_W*lag +: SCORE_W];
  end

  // ------------------------------------------------------------------
  // Argmax, first cycle: compare the members of each group of four
  // ------------------------------------------------------------------

  // Groups 0 to 3 hold four places of the tie order each. Group 4 holds
  // lag +8 alone and needs no comparison.
  logic [MEMBERS-1:0][MEMBERS-1:0] member_ahead [GROUPS-1];

  for (genvar group = 0; group < GROUPS - 1; group++) begin : g_member
    always_comb begin
      member_ahead[group] = '0;
      for (int i = 0; i < MEMBERS; i++) begin
        for (int j = i + 1; j < MEMBERS; j++) begin
          member_ahead[group][i][j] = $signed(lag_score[lag_at(MEMBERS*group + i)]) >=
                                      $signed(lag_score[lag_at(MEMBERS*group + j)]);
        end
      end
    end
  end

  logic compare_gclk;
  logic compare_valid;
  logic [1:0] compare_window;

  sra_clkgate u_compare_gate (
    .clk       (clk),
    .enable    (score_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (compare_gclk)
  );

  // Register the comparisons once for each word that they select: the
  // maximum and lag, the lower and upper neighbour, and the minimum
  (* keep *) logic [MEMBERS-1:0][MEMBERS-1:0] ahead_copy [SELECTS][GROUPS-1];

  always_ff @(posedge compare_gclk) begin
    for (int copy = 0; copy < SELECTS; copy++) begin
      ahead_copy[copy] <= member_ahead;
    end
    compare_window <= score_window;
  end

  // ------------------------------------------------------------------
  // Argmax, second cycle: select each group's maximum, its neighbours and
  // its minimum
  // ------------------------------------------------------------------

  // Mark the maximum with ties to the earlier member, and one minimum
  function automatic logic [MEMBERS-1:0] first_best(input logic [MEMBERS-1:0][MEMBERS-1:0] ahead);
    for (int i = 0; i < MEMBERS; i++) begin
      first_best[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        first_best[i] &= ~ahead[j][i];
      end
      for (int j = i + 1; j < MEMBERS; j++) begin
        first_best[i] &= ahead[i][j];
      end
    end
  endfunction

  function automatic logic [MEMBERS-1:0] any_least(input logic [MEMBERS-1:0][MEMBERS-1:0] ahead);
    for (int i = 0; i < MEMBERS; i++) begin
      any_least[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        any_least[i] &= ahead[j][i];
      end
      for (int j = i + 1; j < MEMBERS; j++) begin
        any_least[i] &= ~ahead[i][j];
      end
    end
  endfunction

  // The correlator holds the scores until the next window, so the select
  // reads them again one cycle after the compare.
  logic [SCORE_W-1:0] pick_max   [GROUPS];
  logic [SCORE_W-1:0] pick_min   [GROUPS];
  logic [SCORE_W-1:0] pick_lower [GROUPS];
  logic [SCORE_W-1:0] pick_upper [GROUPS];
  logic [4:0]         pick_lag   [GROUPS];

  for (genvar group = 0; group < GROUPS - 1; group++) begin : g_pick
    logic [MEMBERS-1:0] best_high;
    logic [MEMBERS-1:0] best_lower;
    logic [MEMBERS-1:0] best_upper;
    logic [MEMBERS-1:0] least;

    assign best_high  = first_best(ahead_copy[SELECT_HIGH][group]);
    assign best_lower = first_best(ahead_copy[SELECT_LOWER][group]);
    assign best_upper = first_best(ahead_copy[SELECT_UPPER][group]);
    assign least      = any_least(ahead_copy[SELECT_LEAST][group]);

    always_comb begin
      pick_max[group]   = '0;
      pick_min[group]   = '0;
      pick_lower[group] = '0;
      pick_upper[group] = '0;
      pick_lag[group]   = '0;
      for (int i = 0; i < MEMBERS; i++) begin
        pick_max[group]   |= lag_score[lag_at(MEMBERS*group + i)] & {SCORE_W{best_high[i]}};
        pick_lag[group]   |= 5'(lag_at(MEMBERS*group + i)) & {5{best_high[i]}};
        pick_lower[group] |= lag_score[lag_at(MEMBERS*group + i) - 1] & {SCORE_W{best_lower[i]}};
        pick_upper[group] |= lag_score[lag_at(MEMBERS*group + i) + 1] & {SCORE_W{best_upper[i]}};
        pick_min[group]   |= lag_score[lag_at(MEMBERS*group + i)] & {SCORE_W{least[i]}};
      end
    end
  end

  assign pick_max[GROUPS-1]   = lag_score[LAGS-1];
  assign pick_min[GROUPS-1]   = lag_score[LAGS-1];
  assign pick_lower[GROUPS-1] = lag_score[LAGS-2];
  assign pick_upper[GROUPS-1] = lag_score[LAGS];
  assign pick_lag[GROUPS-1]   = 5'(LAGS - 1);

  logic group_gclk;
  logic group_valid;
  logic [SCORE_W-1:0] group_max   [GROUPS];
  logic [SCORE_W-1:0] group_min   [GROUPS];
  logic [SCORE_W-1:0] group_lower [GROUPS];
  logic [SCORE_W-1:0] group_upper [GROUPS];
  logic [4:0]         group_lag   [GROUPS];
  logic [1:0]         group_window;

  sra_clkgate u_group_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (group_gclk)
  );

  always_ff @(posedge group_gclk) begin
    group_max    <= pick_max;
    group_min    <= pick_min;
    group_lower  <= pick_lower;
    group_upper  <= pick_upper;
    group_lag    <= pick_lag;
    group_window <= compare_window;
  end

  // ------------------------------------------------------------------
  // Argmax, third cycle: compare the five groups in tie order
  // ------------------------------------------------------------------

  logic [GROUPS-1:0][GROUPS-1:0] higher;
  logic [GROUPS-1:0][GROUPS-1:0] lower;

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

  logic rank_gclk;
  logic rank_valid;
  logic [1:0] rank_window;
  (* keep *) logic [GROUPS-1:0][GROUPS-1:0] higher_copy [SELECTS-1];
  logic [GROUPS-1:0][GROUPS-1:0]            lower_rank;

  sra_clkgate u_rank_gate (
    .clk       (clk),
    .enable    (group_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (rank_gclk)
  );

  always_ff @(posedge rank_gclk) begin
    for (int copy = 0; copy < SELECTS - 1; copy++) begin
      higher_copy[copy] <= higher;
    end
    lower_rank  <= lower;
    rank_window <= group_window;
  end

  // ------------------------------------------------------------------
  // Argmax, fourth cycle: select the peak, its neighbours and the minimum
  // ------------------------------------------------------------------

  // Mark the highest group with ties to the earlier one, and one lowest
  function automatic logic [GROUPS-1:0] first_top(input logic [GROUPS-1:0][GROUPS-1:0] ahead);
    for (int i = 0; i < GROUPS; i++) begin
      first_top[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        first_top[i] &= ~ahead[j][i];
      end
      for (int j = i + 1; j < GROUPS; j++) begin
        first_top[i] &= ahead[i][j];
      end
    end
  endfunction

  function automatic logic [GROUPS-1:0] any_bottom(input logic [GROUPS-1:0][GROUPS-1:0] below);
    for (int i = 0; i < GROUPS; i++) begin
      any_bottom[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        any_bottom[i] &= ~below[j][i];
      end
      for (int j = i + 1; j < GROUPS; j++) begin
        any_bottom[i] &= below[i][j];
      end
    end
  endfunction

  logic [GROUPS-1:0]  top_high;
  logic [GROUPS-1:0]  top_lower;
  logic [GROUPS-1:0]  top_upper;
  logic [GROUPS-1:0]  bottom;
  logic [SCORE_W-1:0] final_score;
  logic [SCORE_W-1:0] final_min;
  logic [SCORE_W-1:0] final_lower;
  logic [SCORE_W-1:0] final_upper;
  logic [4:0]         final_lag;

  assign top_high  = first_top(higher_copy[SELECT_HIGH]);
  assign top_lower = first_top(higher_copy[SELECT_LOWER]);
  assign top_upper = first_top(higher_copy[SELECT_UPPER]);
  assign bottom    = any_bottom(lower_rank);

  always_comb begin
    final_score = '0;
    final_min   = '0;
    final_lower = '0;
    final_upper = '0;
    final_lag   = '0;
    for (int i = 0; i < GROUPS; i++) begin
      final_score |= group_max[i] & {SCORE_W{top_high[i]}};
      final_lag   |= group_lag[i] & {5{top_high[i]}};
      final_lower |= group_lower[i] & {SCORE_W{top_lower[i]}};
      final_upper |= group_upper[i] & {SCORE_W{top_upper[i]}};
      final_min   |= group_min[i] & {SCORE_W{bottom[i]}};
    end
  end

  // Start the curvature D = 2*s0 - sm - sp in carry-save form
  // D lies in 0 to 2^26 - 1, so 26 bits carry it. Both neighbours enter
  // inverted. One unit goes into the free bit of the carry vector and the
  // other into the adder of the next cycle.
  logic [25:0] twice_score;
  logic [25:0] lower_inverted;
  logic [25:0] upper_inverted;
  logic [25:0] curvature_sum;
  logic [24:0] curvature_majority;
  logic [25:0] curvature_carry;

  assign twice_score        = {final_score, 1'b0};
  assign lower_inverted     = ~{final_lower[SCORE_W-1], final_lower};
  assign upper_inverted     = ~{final_upper[SCORE_W-1], final_upper};
  assign curvature_sum      = twice_score ^ lower_inverted ^ upper_inverted;
  assign curvature_majority = (twice_score[24:0] & lower_inverted[24:0]) | (twice_score[24:0] & upper_inverted[24:0]) |
                              (lower_inverted[24:0] & upper_inverted[24:0]);
  assign curvature_carry    = {curvature_majority, 1'b1};

  logic peak_gclk;
  logic peak_valid;
  logic [SCORE_W-1:0] peak_score;
  logic [SCORE_W-1:0] peak_min;
  logic [SCORE_W-1:0] peak_lower;
  logic [SCORE_W-1:0] peak_upper;
  logic [25:0]        peak_curvature_sum;
  logic [25:0]        peak_curvature_carry;
  logic [4:0]         peak_lag;
  logic [1:0]         peak_window;

  sra_clkgate u_peak_gate (
    .clk       (clk),
    .enable    (rank_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (peak_gclk)
  );

  always_ff @(posedge peak_gclk) begin
    peak_score           <= final_score;
    peak_min             <= final_min;
    peak_lower           <= final_lower;
    peak_upper           <= final_upper;
    peak_curvature_sum   <= curvature_sum;
    peak_curvature_carry <= curvature_carry;
    peak_lag             <= final_lag;
    peak_window          <= rank_window;
  end

  // ------------------------------------------------------------------
  // Fit operands, first cycle: curvature, slope and spread
  // ------------------------------------------------------------------

  // With s0 the peak and sm, sp its neighbours: D = 2*s0 - sm - sp, never
  // negative, and the slope sp - sm. Half the spread is s0 - Smin.
  logic [25:0] curvature;
  logic [25:0] slope;
  logic [24:0] spread;
  logic        peak_edge;

  assign curvature = peak_curvature_sum + peak_curvature_carry + 26'd1;
  assign slope     = {peak_upper[SCORE_W-1], peak_upper} - {peak_lower[SCORE_W-1], peak_lower};
  assign spread    = peak_score - peak_min;
  assign peak_edge = (peak_lag == 5'd0) | (peak_lag == 5'(LAGS - 1));

  logic shape_gclk;
  logic shape_valid;
  logic [25:0] shape_curvature;
  logic [25:0] shape_slope;
  logic [24:0] shape_spread;
  logic        shape_frac_kill;
  logic        shape_quality_kill;
  logic [4:0]  shape_lag;
  logic [1:0]  shape_window;

  sra_clkgate u_shape_gate (
    .clk       (clk),
    .enable    (peak_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (shape_gclk)
  );

  // An edge lag, a flat peak or a flat window gives zero
  always_ff @(posedge shape_gclk) begin
    shape_curvature    <= curvature;
    shape_slope        <= slope;
    shape_spread       <= spread;
    shape_frac_kill    <= peak_edge | ((peak_score == peak_lower) & (peak_score == peak_upper));
    shape_quality_kill <= peak_edge | (peak_score == peak_min);
    shape_lag          <= peak_lag - 5'd8;
    shape_window       <= peak_window;
  end

  // ------------------------------------------------------------------
  // Fit operands, second cycle: divisor multiples and dividends
  // ------------------------------------------------------------------

  logic [27:0] curvature3;
  logic [32:0] quality_dividend;
  logic [25:0] slope_magnitude;
  logic [26:0] spread3;

  assign curvature3       = 28'(shape_curvature) + {1'b0, shape_curvature, 1'b0};
  assign quality_dividend = 33'(({shape_curvature, 8'd0} - 34'(shape_curvature)) >> 1);
  assign slope_magnitude  = shape_slope[25] ? 26'(-shape_slope) : shape_slope;
  assign spread3          = 27'(shape_spread) + {1'b0, shape_spread, 1'b0};

  logic        fit_gclk;
  logic        fit_valid;
  logic [25:0] fit_slope;
  logic        fit_negative;
  logic [32:0] fit_quality_dividend;
  logic        fit_frac_kill;
  logic        fit_quality_kill;
  logic [4:0]  fit_lag;
  logic [1:0]  fit_window;

  // Each divider step reads its own copy of the divisor and its multiple
  (* keep *) logic [25:0] fit_curvature  [FRAC_STEPS];
  (* keep *) logic [27:0] fit_curvature3 [FRAC_STEPS];
  (* keep *) logic [24:0] fit_spread     [QUALITY_STEPS];
  (* keep *) logic [26:0] fit_spread3    [QUALITY_STEPS];

  sra_clkgate u_fit_gate (
    .clk       (clk),
    .enable    (shape_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (fit_gclk)
  );

  always_ff @(posedge fit_gclk) begin
    fit_slope            <= slope_magnitude;
    fit_negative         <= shape_slope[25];
    fit_quality_dividend <= quality_dividend;
    fit_frac_kill        <= shape_frac_kill;
    fit_quality_kill     <= shape_quality_kill;
    fit_lag              <= shape_lag;
    fit_window           <= shape_window;
    for (int step = 0; step < FRAC_STEPS; step++) begin
      fit_curvature[step]  <= shape_curvature;
      fit_curvature3[step] <= curvature3;
    end
    for (int step = 0; step < QUALITY_STEPS; step++) begin
      fit_spread[step]  <= shape_spread;
      fit_spread3[step] <= spread3;
    end
  end

  // ------------------------------------------------------------------
  // Divides
  // ------------------------------------------------------------------

  // Divide for the vertex, floor(32*|sp - sm| / D) from 0 to 32
  logic [5:0] frac_quotient;

  sra_div #(
    .DIVISOR_WIDTH (26),
    .STEPS         (FRAC_STEPS)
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
    .STEPS         (QUALITY_STEPS)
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
      compare_valid <= 1'b0;
      group_valid   <= 1'b0;
      rank_valid    <= 1'b0;
      peak_valid    <= 1'b0;
      shape_valid   <= 1'b0;
      fit_valid     <= 1'b0;
      divide_valid  <= 3'd0;
      pk_valid      <= 1'b0;
    end else begin
      compare_valid <= score_valid;
      group_valid   <= compare_valid;
      rank_valid    <= group_valid;
      peak_valid    <= rank_valid;
      shape_valid   <= peak_valid;
      fit_valid     <= shape_valid;
      divide_valid  <= {divide_valid[1:0], fit_valid};
      pk_valid      <= divide_valid[2];
    end
  end

endmodule
