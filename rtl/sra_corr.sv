// Correlator

module sra_corr #(
  parameter int LANE_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         test_mode,

  // Binned live samples, two columns of one beat
  input  logic         x_valid,
  input  logic [8:0]   x_index,
  input  logic [15:0]  x_pair,

  // Binned reference rows, four columns
  input  logic         y_valid,
  input  logic         y_prime,
  input  logic [31:0]  y_row,
  output logic         ref_row_pop,

  // Mean-corrected scores of one window, lag -8 at the bottom
  output logic         score_valid,
  output logic [1:0]   score_window,
  output logic [424:0] score
);

  localparam int COLUMNS       = 4 / LANE_GROUPS;
  localparam int LAGS          = 17;
  localparam int COPIES        = 9;
  localparam int COPY_SPAN     = 2;
  localparam int FIFO_DEPTH    = 8;
  localparam int PRODUCT_SUM_W = (COLUMNS == 4) ? 24 : 23;
  localparam int SAMPLE_SUM_W  = (COLUMNS == 4) ? 16 : 15;
  localparam int SCORE_W       = 25;
  localparam int SLOT_W        = (COLUMNS == 4) ? 2 : 1;

  // ------------------------------------------------------------------
  // Sample order
  // ------------------------------------------------------------------

  logic       sample_valid;
  logic [1:0] sample_slot;
  logic [7:0] sample_depth;
  logic [7:0] sample_live [LANE_GROUPS];

  if (LANE_GROUPS == 2) begin : g_two_groups
    // Group g takes column g on even beats and column g+2 on odd beats
    assign sample_valid   = x_valid;
    assign sample_slot    = {1'b0, x_index[0]};
    assign sample_depth   = x_index[8:1];
    assign sample_live[0] = x_pair[7:0];
    assign sample_live[1] = x_pair[15:8];
  end else begin : g_one_group
    logic       held_valid;
    logic [7:0] held_live;
    logic [8:0] held_index;

    // Take the beat's second column one cycle later
    always_ff @(posedge clk) begin
      if (!rst_n_core) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= x_valid;
      end
    end

    always_ff @(posedge clk) begin
      held_live  <= x_pair[15:8];
      held_index <= x_index;
    end

    assign sample_valid   = x_valid | held_valid;
    assign sample_slot    = held_valid ? {held_index[0], 1'b1} : {x_index[0], 1'b0};
    assign sample_depth   = held_valid ? held_index[8:1] : x_index[8:1];
    assign sample_live[0] = held_valid ? held_live : x_pair[7:0];
  end

  logic sample_first;
  logic sample_last;
  logic sample_pop;

  assign sample_first = sample_valid & (sample_depth[5:0] == 6'd0) & (sample_slot == 2'd0);
  assign sample_last  = sample_valid & (sample_depth[5:0] == 6'd63) & (sample_slot == 2'(COLUMNS - 1));
  assign sample_pop   = sample_valid & (sample_slot == 2'(COLUMNS - 1));

  logic prime_push;
  logic row_push;

  assign prime_push = y_valid & y_prime;
  assign row_push   = y_valid & ~y_prime;

  // ------------------------------------------------------------------
  // Lane groups
  // ------------------------------------------------------------------

  logic [SAMPLE_SUM_W-1:0]  group_live_sum        [LANE_GROUPS];
  logic [SAMPLE_SUM_W-1:0]  group_live_pending    [LANE_GROUPS];
  logic [PRODUCT_SUM_W-1:0] group_product_sum     [LANE_GROUPS][LAGS];
  logic [PRODUCT_SUM_W-1:0] group_product_pending [LANE_GROUPS][LAGS];
  logic [SAMPLE_SUM_W-1:0]  group_ref_sum         [LANE_GROUPS][LAGS];
  logic [SAMPLE_SUM_W-1:0]  group_ref_pending     [LANE_GROUPS][LAGS];

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
    logic [8*COLUMNS-1:0] row_columns;
    logic [8*COLUMNS-1:0] fifo [FIFO_DEPTH];
    logic [8*COLUMNS-1:0] fifo_entries [FIFO_DEPTH];
    logic [2:0]           write_pointer;
    logic [2:0]           read_pointer;
    logic [8*COLUMNS-1:0] head;
    logic [7:0]           window [COLUMNS][LAGS];

    // Pick this group's columns in slot order
    for (genvar slot = 0; slot < COLUMNS; slot++) begin : g_column
      assign row_columns[8*slot +: 8] = y_row[8*(group + LANE_GROUPS*slot) +: 8];
    end

    // Queue the rows read ahead
    // The sequencer never has more rows in flight than the FIFO holds.
    always_ff @(posedge clk) begin
      if (!rst_n_core) begin
        write_pointer <= 3'd0;
        read_pointer  <= 3'd0;
      end else begin
        if (row_push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (sample_pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
      end
    end

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
      logic entry_gclk;

      sra_clkgate u_gate (
        .clk       (clk),
        .enable    (row_push & (write_pointer == 3'(entry))),
        .rst_n     (1'b1),
        .test_mode (test_mode),
        .gclk      (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        fifo[entry] <= row_columns;
      end
    end

    // Read the entries through a copy of the whole array
    // Entries on clocks of their own cannot form one memory, and a whole-array read keeps the RTL readers
    // from inferring one.
    assign fifo_entries = fifo;
    assign head = fifo_entries[read_pointer];

    // Shift the reference windows, one a column
    // Priming shifts every window in place. A live sample then rotates them,
    // so that window 0 always belongs to the column of the sample at the
    // multipliers, shifted one row on. The two controls select every window
    // bit, so each lag decodes its own copy of them with gates of its own.
    (* dont_touch *) logic prime_copy  [LAGS];
    (* dont_touch *) logic rotate_copy [LAGS];

    for (genvar lag = 0; lag < LAGS; lag++) begin : g_window
      logic [7:0] taps       [COLUMNS];
      logic [7:0] prime_next [COLUMNS];
      logic [7:0] sample_next;

      assign prime_copy[lag]  = prime_push;
      assign rotate_copy[lag] = sample_valid & ~prime_push;

      // Take the next lag's bits, or the new row at the top lag
      for (genvar rank = 0; rank < COLUMNS; rank++) begin : g_rank
        if (lag < LAGS - 1) begin : g_inner
          assign prime_next[rank] = window[rank][lag + 1];
        end else begin : g_top
          assign prime_next[rank] = row_columns[8*(COLUMNS - 1 - rank) +: 8];
        end
        assign window[rank][lag] = taps[rank];
      end

      if (lag < LAGS - 1) begin : g_rotate_inner
        assign sample_next = window[COLUMNS - 1][lag + 1];
      end else begin : g_rotate_top
        assign sample_next = head[8*sample_slot[SLOT_W-1:0] +: 8];
      end

      logic window_gclk;

      sra_clkgate u_gate (
        .clk       (clk),
        .enable    (prime_copy[lag] | rotate_copy[lag]),
        .rst_n     (1'b1),
        .test_mode (test_mode),
        .gclk      (window_gclk)
      );

      always_ff @(posedge window_gclk) begin
        if (prime_copy[lag]) begin
          taps <= prime_next;
        end else begin
          taps[0] <= sample_next;
          for (int rank = 1; rank < COLUMNS; rank++) begin
            taps[rank] <= taps[rank - 1];
          end
        end
      end
    end

    // Broadcast the live sample and its flags
    (* keep *) logic [7:0] live_copy  [COPIES];
    (* keep *) logic       valid_copy [COPIES];
    (* keep *) logic       first_copy [COPIES];

    always_ff @(posedge clk) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        live_copy[copy] <= sample_valid ? sample_live[group] : 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_core) begin
        for (int copy = 0; copy < COPIES; copy++) begin
          valid_copy[copy] <= 1'b0;
          first_copy[copy] <= 1'b0;
        end
      end else begin
        for (int copy = 0; copy < COPIES; copy++) begin
          valid_copy[copy] <= sample_valid;
          first_copy[copy] <= sample_first;
        end
      end
    end

    // Sum the live samples in two chunks, as the lag cells sum theirs
    logic [SAMPLE_SUM_W-1:0] live_sum;
    logic                    live_carry;
    logic [7:0]              live_low;
    logic                    live_low_carry;
    logic [SAMPLE_SUM_W-9:0] live_high;
    logic                    live_continue;

    assign live_continue              = ~first_copy[0];
    assign {live_low_carry, live_low} = 9'(live_sum[7:0] & {8{live_continue}}) + 9'(live_copy[0]);
    assign live_high                  = (live_sum[SAMPLE_SUM_W-1:8] & {(SAMPLE_SUM_W - 8){live_continue}}) +
                                        (SAMPLE_SUM_W - 8)'(live_carry & live_continue);

    always_ff @(posedge clk) begin
      live_sum   <= {live_high, live_low};
      live_carry <= live_low_carry;
    end

    assign group_live_sum[group]     = live_sum;
    assign group_live_pending[group] = SAMPLE_SUM_W'(live_carry) << 8;

    // Lag cells
    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
      sra_corr_lag #(
        .PRODUCT_SUM_W (PRODUCT_SUM_W),
        .SAMPLE_SUM_W  (SAMPLE_SUM_W)
      ) u_lag (
        .clk          (clk),
        .live_sample  (live_copy[lag / COPY_SPAN]),
        .ref_sample   (window[0][lag]),
        .sample_valid (valid_copy[lag / COPY_SPAN]),
        .window_first (first_copy[lag / COPY_SPAN]),
        .product_sum     (group_product_sum[group][lag]),
        .product_pending (group_product_pending[group][lag]),
        .ref_sum         (group_ref_sum[group][lag]),
        .ref_pending     (group_ref_pending[group][lag])
      );
    end
  end

  // ------------------------------------------------------------------
  // Window end
  // ------------------------------------------------------------------

  logic       multiply_last;
  logic [1:0] multiply_window;
  logic       accumulate_last;
  logic [1:0] accumulate_window;
  logic       sum_done;
  logic [1:0] sum_window;
  logic       product_done;
  logic [1:0] product_window;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      ref_row_pop     <= 1'b0;
      multiply_last   <= 1'b0;
      accumulate_last <= 1'b0;
      sum_done        <= 1'b0;
      product_done    <= 1'b0;
      score_valid     <= 1'b0;
    end else begin
      ref_row_pop     <= sample_pop;
      multiply_last   <= sample_last;
      accumulate_last <= multiply_last;
      sum_done        <= accumulate_last;
      product_done    <= sum_done;
      score_valid     <= product_done;
    end
  end

  always_ff @(posedge clk) begin
    multiply_window   <= sample_depth[7:6];
    accumulate_window <= multiply_window;
    sum_window        <= accumulate_window;
    product_window    <= sum_window;
  end

  // ------------------------------------------------------------------
  // Group sums and mean correction
  // ------------------------------------------------------------------

  logic [15:0] live_total;
  logic [15:0] ref_total [LAGS];

  always_comb begin
    live_total = '0;
    for (int group = 0; group < LANE_GROUPS; group++) begin
      live_total = live_total + 16'(group_live_sum[group]) + 16'(group_live_pending[group]);
    end
  end

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      ref_total[lag] = '0;
      for (int group = 0; group < LANE_GROUPS; group++) begin
        ref_total[lag] = ref_total[lag] + 16'(group_ref_sum[group][lag]) + 16'(group_ref_pending[group][lag]);
      end
    end
  end

  // Take the live mean, one copy a lag, and the reference sums
  logic                  sum_gclk;
  (* keep *) logic [7:0] mean_copy      [LAGS];
  logic [15:0]           ref_window_sum [LAGS];

  sra_clkgate u_sum_gate (
    .clk       (clk),
    .enable    (accumulate_last),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      mean_copy[lag]      <= live_total[15:8];
      ref_window_sum[lag] <= ref_total[lag];
    end
  end

  // Reduce the products and the negated mean correction to carry-save form
  // Each of the eight correction rows enters inverted, which leaves 8 to add.
  // The free low bits of the carry vectors take them: all eight with two
  // groups, and seven with one group, where the score adder adds the last.
  function automatic logic [2*SCORE_W-1:0] add3(input logic [SCORE_W-1:0] a,
                                                input logic [SCORE_W-1:0] b,
                                                input logic [SCORE_W-1:0] c,
                                                input logic               unit);
    logic [SCORE_W-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry[0] = unit;
    return {carry, a ^ b ^ c};
  endfunction

  logic [SCORE_W-1:0] score_rows [LAGS][10];
  logic [SCORE_W-1:0] score_sum  [LAGS];
  logic [SCORE_W-1:0] score_carry [LAGS];

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      logic [SCORE_W-1:0] level1 [6];
      logic [SCORE_W-1:0] level2 [4];
      logic [SCORE_W-1:0] level3 [2];
      logic [SCORE_W-1:0] level4 [2];

      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        score_rows[lag][bit_index] = ~(mean_copy[lag][bit_index] ? SCORE_W'(ref_window_sum[lag]) << bit_index : '0);
      end
      score_rows[lag][8] = SCORE_W'(group_product_sum[0][lag]);
      score_rows[lag][9] = SCORE_W'(group_product_sum[LANE_GROUPS - 1][lag]);

      {level1[1], level1[0]} = add3(score_rows[lag][0], score_rows[lag][1], score_rows[lag][2], 1'b1);
      {level1[3], level1[2]} = add3(score_rows[lag][3], score_rows[lag][4], score_rows[lag][5], 1'b1);
      {level1[5], level1[4]} = add3(score_rows[lag][6], score_rows[lag][7], score_rows[lag][8], 1'b1);
      {level2[1], level2[0]} = add3(level1[0], level1[1], level1[2], 1'b1);
      {level2[3], level2[2]} = add3(level1[3], level1[4], level1[5], 1'b1);
      {level3[1], level3[0]} = add3(level2[0], level2[1], level2[2], 1'b1);
      {level4[1], level4[0]} = add3(level3[0], level3[1], level2[3], 1'b1);
      if (LANE_GROUPS == 2) begin
        {score_carry[lag], score_sum[lag]} = add3(level4[0], level4[1], score_rows[lag][9], 1'b1);
      end else begin
        score_sum[lag]   = level4[0];
        score_carry[lag] = level4[1];
      end
    end
  end

  logic                     product_gclk;
  logic [SCORE_W-1:0]       window_sum     [LAGS];
  logic [SCORE_W-1:0]       window_carry   [LAGS];
  logic [PRODUCT_SUM_W-1:0] window_pending [LANE_GROUPS][LAGS];

  sra_clkgate u_product_gate (
    .clk       (clk),
    .enable    (sum_done),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    window_sum     <= score_sum;
    window_carry   <= score_carry;
    window_pending <= group_product_pending;
  end

  // Resolve S = P - (X >> 8) * Y with the product carries still pending
  logic               score_gclk;
  logic [SCORE_W-1:0] score_next [LAGS];

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      score_next[lag] = window_sum[lag] + window_carry[lag] + SCORE_W'(LANE_GROUPS == 1);
      for (int group = 0; group < LANE_GROUPS; group++) begin
        score_next[lag] = score_next[lag] + SCORE_W'(window_pending[group][lag]);
      end
    end
  end

  sra_clkgate u_score_gate (
    .clk       (clk),
    .enable    (product_done),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (score_gclk)
  );

  always_ff @(posedge score_gclk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      score[SCORE_W*lag +: SCORE_W] <= score_next[lag];
    end
    score_window <= product_window;
  end

endmodule
