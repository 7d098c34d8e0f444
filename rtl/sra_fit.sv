// Field fit and shift interpolation

module sra_fit #(
  parameter int LANE_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         test_mode,

  // Strip start, after live beat 511
  input  logic         strip_go,

  // Peak results
  input  logic         pk_valid,
  input  logic [1:0]   pk_window,
  input  logic [9:0]   pk_shift,
  input  logic [7:0]   pk_quality,
  input  logic [7:0]   pk_offset,
  input  logic         pk_sof,
  input  logic         pk_bank,
  input  logic [143:0] gain_snap,
  input  logic [7:0]   floor_snap,

  input  logic         lane_stall_next,

  // Commit record
  output logic         commit_valid,
  output logic [63:0]  commit_shift,
  output logic [31:0]  commit_quality,
  output logic [7:0]   commit_offset,
  output logic         commit_sof,

  // Strip field and per-row source position
  output logic         strip_start,
  output logic         field_bank,
  output logic [31:0]  field_quality,
  output logic [3:0]   field_keep,
  output logic         row_first,
  output logic [43:0]  row_low,
  output logic [19:0]  row_phase
);

  localparam int TICK = 4 / LANE_GROUPS;
  localparam int PRODUCT_BITS = 27;
  localparam int PRODUCT_ROWS = 10;

  // Rows left after each level of 3:2 compression
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int PRODUCT_LEVELS = levels_to_two(PRODUCT_ROWS);

  // ------------------------------------------------------------------
  // Recursion F = Fold + ((g * (M - Fold) + 128) >> 8)
  // ------------------------------------------------------------------

  logic signed [15:0] fit_state [4];

  logic               s1_valid;
  logic [1:0]         s1_window;
  logic               s1_sof;
  logic [7:0]         s1_quality;
  logic [8:0]         s1_gain;
  logic signed [14:0] s1_target;
  logic signed [15:0] s1_fold;

  logic               s2_valid;
  logic [1:0]         s2_window;
  logic               s2_sof;
  logic [7:0]         s2_quality;
  logic [8:0]         s2_gain;
  logic signed [16:0] s2_diff;
  logic signed [15:0] s2_fold;

  logic                 s3_valid;
  logic [1:0]           s3_window;
  logic                 s3_sof;
  logic [7:0]           s3_quality;
  logic signed [15:0]   s3_fold;
  logic [PRODUCT_BITS-1:0] s3_sum;
  logic [PRODUCT_BITS-1:0] s3_carry;

  logic                 s4_valid;
  logic [1:0]           s4_window;
  logic [7:0]           s4_quality;
  logic signed [15:0]   s4_shift;
  logic signed [15:0]   s4_prev;
  logic signed [15:0]   s3_result;

  // Look up the gain and the previous shift
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      s1_valid <= 1'b0;
      s1_window <= '0;
      s1_sof <= 1'b0;
      s1_quality <= '0;
      s1_gain <= '0;
      s1_target <= '0;
      s1_fold <= '0;
    end else begin
      s1_valid <= pk_valid;
      s1_window <= pk_window;
      s1_sof <= pk_sof;
      s1_quality <= pk_quality;
      s1_gain <= gain_snap[9 * pk_quality[7:4] +: 9];
      s1_target <= {pk_shift, 5'b0};
      s1_fold <= pk_sof ? 16'sd0 : fit_state[pk_window];
    end
  end

  // Subtract the previous shift from the measured one
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      s2_valid <= 1'b0;
      s2_window <= '0;
      s2_sof <= 1'b0;
      s2_quality <= '0;
      s2_gain <= '0;
      s2_diff <= '0;
      s2_fold <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_window <= s1_window;
      s2_sof <= s1_sof;
      s2_quality <= s1_quality;
      s2_gain <= s1_gain;
      s2_diff <= 17'(s1_target) - 17'(s1_fold);
      s2_fold <= s1_fold;
    end
  end

  // Form g * diff + Fold * 256 + 128 as ten rows and compress them to two
  for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : g_product
    localparam int ROWS = rows_after(PRODUCT_ROWS, level);
    logic [PRODUCT_BITS-1:0] rows [ROWS];
    if (level == 0) begin : g_rows
      for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_gain_bit
        assign rows[bit_index] = s2_gain[bit_index] ? (PRODUCT_BITS'(s2_diff) << bit_index) : '0;
      end
      assign rows[9] = {{(PRODUCT_BITS - 24){s2_fold[15]}}, s2_fold, 8'h80};
    end else begin : g_compress
      localparam int GROUPS = rows_after(PRODUCT_ROWS, level - 1) / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [PRODUCT_BITS-1:0] a;
        logic [PRODUCT_BITS-1:0] b;
        logic [PRODUCT_BITS-1:0] c;
        assign a = g_product[level - 1].rows[3 * group];
        assign b = g_product[level - 1].rows[3 * group + 1];
        assign c = g_product[level - 1].rows[3 * group + 2];
        assign rows[2 * group] = a ^ b ^ c;
        assign rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : g_pass
        assign rows[row] = g_product[level - 1].rows[row + GROUPS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      s3_valid <= 1'b0;
      s3_window <= '0;
      s3_sof <= 1'b0;
      s3_quality <= '0;
      s3_fold <= '0;
      s3_sum <= '0;
      s3_carry <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_window <= s2_window;
      s3_sof <= s2_sof;
      s3_quality <= s2_quality;
      s3_fold <= s2_fold;
      s3_sum <= g_product[PRODUCT_LEVELS].rows[0];
      s3_carry <= g_product[PRODUCT_LEVELS].rows[1];
    end
  end

  // Add and keep the new shift of the window
  logic state_gclk;

  assign s3_result = 16'((s3_sum + s3_carry) >> 8);

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      s4_valid <= 1'b0;
      s4_window <= '0;
      s4_quality <= '0;
      s4_shift <= '0;
      s4_prev <= '0;
      commit_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_window <= s3_window;
      s4_quality <= s3_quality;
      s4_shift <= s3_result;
      s4_prev <= s3_sof ? s3_result : s3_fold;
      commit_valid <= s3_valid & (s3_window == 2'd3);
    end
  end

  // Keep the state on one gate, because a gate for each window would split the array across clocks
  sra_clkgate u_state_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (!rst_n_core) begin
      for (int window = 0; window < 4; window++) begin
        fit_state[window] <= '0;
      end
    end else begin
      fit_state[s3_window] <= s3_result;
    end
  end

  // ------------------------------------------------------------------
  // Column anchors G = 15 - A(c), A(c) = Pv + (((C - Pv) * (c + 1)) >> 2)
  // ------------------------------------------------------------------

  logic               s5_valid;
  logic [1:0]         s5_window;
  logic [7:0]         s5_quality;
  logic signed [16:0] s5_delta;
  logic signed [16:0] s5_base;

  logic               s6_valid;
  logic [1:0]         s6_window;
  logic [7:0]         s6_quality;
  logic signed [16:0] s6_base;
  logic signed [16:0] s6_part [4];
  logic signed [18:0] s5_triple;

  logic               s7_valid;
  logic [1:0]         s7_window;
  logic [7:0]         s7_quality;
  logic signed [17:0] s7_anchor [4];

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      s5_valid <= 1'b0;
      s5_window <= '0;
      s5_quality <= '0;
      s5_delta <= '0;
      s5_base <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_window <= s4_window;
      s5_quality <= s4_quality;
      s5_delta <= 17'(s4_shift) - 17'(s4_prev);
      s5_base <= 17'sd15 - 17'(s4_prev);
    end
  end

  // Scale the strip-to-strip change by (c + 1) / 4
  assign s5_triple = 19'(s5_delta) + (19'(s5_delta) <<< 1);

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      s6_valid <= 1'b0;
      s6_window <= '0;
      s6_quality <= '0;
      s6_base <= '0;
      for (int column = 0; column < 4; column++) begin
        s6_part[column] <= '0;
      end
    end else begin
      s6_valid <= s5_valid;
      s6_window <= s5_window;
      s6_quality <= s5_quality;
      s6_base <= s5_base;
      s6_part[0] <= s5_delta >>> 2;
      s6_part[1] <= s5_delta >>> 1;
      s6_part[2] <= 17'(s5_triple >>> 2);
      s6_part[3] <= s5_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      s7_valid <= 1'b0;
      s7_window <= '0;
      s7_quality <= '0;
      for (int column = 0; column < 4; column++) begin
        s7_anchor[column] <= '0;
      end
    end else begin
      s7_valid <= s6_valid;
      s7_window <= s6_window;
      s7_quality <= s6_quality;
      for (int column = 0; column < 4; column++) begin
        s7_anchor[column] <= 18'(s6_base) - 18'(s6_part[column]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Pending field (windows 0 to 2 of the arriving strip)
  // ------------------------------------------------------------------

  logic               pending_gclk [3];
  logic signed [17:0] pending_anchor0 [4];
  logic signed [17:0] pending_anchor1 [4];
  logic signed [17:0] pending_anchor2 [4];
  logic signed [18:0] pending_step0 [4];
  logic signed [18:0] pending_step1 [4];
  logic [7:0]         pending_quality0;
  logic [7:0]         pending_quality1;
  logic [7:0]         pending_quality2;
  logic               pending_keep0;
  logic               pending_keep1;
  logic               pending_keep2;
  logic               s7_keep;

  // Compare the window's quality with its strip's floor as it is written
  // The floor copy is still this strip's here, because windows 0 to 2 leave s7
  // before the strip's go pulse and the next copy follows the next beat 0.
  assign s7_keep = (s7_quality >= floor_snap);

  // Gate each window's bank on its own anchors
  for (genvar window = 0; window < 3; window++) begin : g_pending_gate
    sra_clkgate u_gate (
      .clk       (clk),
      .enable    (s7_valid & (s7_window == 2'(window))),
      .rst_n     (rst_n_core),
      .test_mode (test_mode),
      .gclk      (pending_gclk[window])
    );
  end

  always_ff @(posedge pending_gclk[0]) begin
    if (!rst_n_core) begin
      pending_quality0 <= '0;
      pending_keep0 <= 1'b1;
      for (int column = 0; column < 4; column++) begin
        pending_anchor0[column] <= '0;
      end
    end else begin
      pending_quality0 <= s7_quality;
      pending_keep0 <= s7_keep;
      for (int column = 0; column < 4; column++) begin
        pending_anchor0[column] <= s7_anchor[column];
      end
    end
  end

  always_ff @(posedge pending_gclk[1]) begin
    if (!rst_n_core) begin
      pending_quality1 <= '0;
      pending_keep1 <= 1'b1;
      for (int column = 0; column < 4; column++) begin
        pending_anchor1[column] <= '0;
        pending_step0[column] <= '0;
      end
    end else begin
      pending_quality1 <= s7_quality;
      pending_keep1 <= s7_keep;
      for (int column = 0; column < 4; column++) begin
        pending_anchor1[column] <= s7_anchor[column];
        pending_step0[column] <= 19'(pending_anchor0[column]) - 19'(s7_anchor[column]);
      end
    end
  end

  always_ff @(posedge pending_gclk[2]) begin
    if (!rst_n_core) begin
      pending_quality2 <= '0;
      pending_keep2 <= 1'b1;
      for (int column = 0; column < 4; column++) begin
        pending_anchor2[column] <= '0;
        pending_step1[column] <= '0;
      end
    end else begin
      pending_quality2 <= s7_quality;
      pending_keep2 <= s7_keep;
      for (int column = 0; column < 4; column++) begin
        pending_anchor2[column] <= s7_anchor[column];
        pending_step1[column] <= 19'(pending_anchor1[column]) - 19'(s7_anchor[column]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Active field, loaded at the strip start and completed by window 3
  // ------------------------------------------------------------------

  logic               start;
  logic               last_pulse;
  logic               active_gclk;
  logic               last_gclk;
  logic signed [17:0] active_anchor0 [4];
  logic signed [17:0] active_anchor1 [4];
  logic signed [17:0] active_anchor2 [4];
  logic signed [17:0] active_anchor3 [4];
  logic signed [18:0] active_step0 [4];
  logic signed [18:0] active_step1 [4];
  logic signed [18:0] active_step2 [4];
  logic [23:0]        active_quality;
  logic [7:0]         last_quality;
  logic [2:0]         active_keep;
  logic               last_keep;
  logic [7:0]         active_offset;
  logic               active_sof;
  logic               active_bank;

  assign start = strip_go;
  assign last_pulse = pk_valid & (pk_window == 2'd3);

  sra_clkgate u_active_gate (
    .clk       (clk),
    .enable    (start),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (!rst_n_core) begin
      active_offset <= '0;
      active_sof <= 1'b0;
      active_bank <= 1'b0;
      active_quality <= '0;
      active_keep <= 3'b111;
      for (int column = 0; column < 4; column++) begin
        active_anchor0[column] <= '0;
        active_anchor1[column] <= '0;
        active_anchor2[column] <= '0;
        active_step0[column] <= '0;
        active_step1[column] <= '0;
      end
    end else begin
      active_offset <= pk_offset;
      active_sof <= pk_sof;
      active_bank <= pk_bank;
      active_quality <= {pending_quality2, pending_quality1, pending_quality0};
      active_keep <= {pending_keep2, pending_keep1, pending_keep0};
      for (int column = 0; column < 4; column++) begin
        active_anchor0[column] <= pending_anchor0[column];
        active_anchor1[column] <= pending_anchor1[column];
        active_anchor2[column] <= pending_anchor2[column];
        active_step0[column] <= pending_step0[column];
        active_step1[column] <= pending_step1[column];
      end
    end
  end

  // Take window 3's quality with its peak, ahead of the commit record
  logic last_quality_gclk;

  sra_clkgate u_last_quality_gate (
    .clk       (clk),
    .enable    (last_pulse),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (last_quality_gclk)
  );

  always_ff @(posedge last_quality_gclk) begin
    if (!rst_n_core) begin
      last_quality <= '0;
      last_keep <= 1'b1;
    end else begin
      last_quality <= pk_quality;
      last_keep <= (pk_quality >= floor_snap);
    end
  end

  // Window 3's anchors arrive some 25 cycles after live beat 511, long before row 160 needs them
  sra_clkgate u_last_gate (
    .clk       (clk),
    .enable    (s7_valid & (s7_window == 2'd3)),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (last_gclk)
  );

  always_ff @(posedge last_gclk) begin
    if (!rst_n_core) begin
      for (int column = 0; column < 4; column++) begin
        active_anchor3[column] <= '0;
        active_step2[column] <= '0;
      end
    end else begin
      for (int column = 0; column < 4; column++) begin
        active_anchor3[column] <= s7_anchor[column];
        active_step2[column] <= 19'(active_anchor2[column]) - 19'(s7_anchor[column]);
      end
    end
  end

  assign commit_shift = {fit_state[3], fit_state[2], fit_state[1], fit_state[0]};
  assign commit_quality = {last_quality, active_quality};
  assign commit_offset = active_offset;
  assign commit_sof = active_sof;

  assign field_bank = active_bank;
  assign field_quality = {last_quality, active_quality};
  assign field_keep = {last_keep, active_keep};

  // ------------------------------------------------------------------
  // Depth interpolation, one row per column every TICK advancing cycles
  // ------------------------------------------------------------------

  (* keep *) logic              depth_stall;
  logic                         advance;
  logic                         depth_run;
  logic                         depth_hold;
  logic                         depth_head;
  logic [$clog2(TICK)-1:0]      depth_tick;
  logic [7:0]                   depth_row;
  logic signed [10:0]           depth_low;
  logic signed [17:0]           depth_base [4];
  logic signed [25:0]           depth_acc [4];
  logic signed [19:0]           depth_step [4];
  logic                         depth_next;
  logic                         depth_load;
  logic                         row_gclk;
  logic                         depth_gclk;
  logic                         segment_next;
  logic                         step_gclk;
  logic                         base_gclk;
  logic                         advance_gclk;

  logic                         pos_head;
  logic signed [10:0]           pos_low;
  logic signed [19:0]           pos_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      depth_stall <= 1'b0;
    end else begin
      depth_stall <= lane_stall_next;
    end
  end

  assign advance = ~depth_stall;
  assign depth_next = advance & depth_run & (depth_tick == $clog2(TICK)'(TICK - 1)) & ~depth_hold;
  assign depth_load = strip_start | (depth_next & (depth_row != 8'd255));

  // Gate the row count and the row's field terms between row steps, and the positions on a stall
  // The row count's gate leaves out the last-row test, because an enable that reads the registers behind
  // its own gate forms a loop in the formal model of the gate. The field terms have no reset, so their own
  // gate stays shut in reset.
  sra_clkgate u_row_gate (
    .clk       (clk),
    .enable    (strip_start | depth_next),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (row_gclk)
  );

  sra_clkgate u_depth_gate (
    .clk       (clk),
    .enable    (depth_load),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (depth_gclk)
  );

  assign segment_next = depth_next & (depth_row[5:0] == 6'd31);

  sra_clkgate u_step_gate (
    .clk       (clk),
    .enable    (strip_start | segment_next),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (step_gclk)
  );

  sra_clkgate u_base_gate (
    .clk       (clk),
    .enable    (strip_start | (segment_next & (depth_row[7:6] != 2'd0))),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (base_gclk)
  );

  sra_clkgate u_advance_gate (
    .clk       (clk),
    .enable    (advance),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (advance_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      strip_start <= 1'b0;
    end else begin
      strip_start <= start;
    end
  end

  // Row 0 stays for two ticks with two lane groups, so that its four reads fit before row 1
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      depth_run <= 1'b0;
      depth_hold <= 1'b0;
      depth_head <= 1'b0;
      depth_tick <= '0;
    end else if (strip_start) begin
      depth_run <= 1'b1;
      depth_hold <= (TICK == 2);
      depth_head <= 1'b1;
      depth_tick <= '0;
    end else if (advance) begin
      depth_head <= 1'b0;
      if (depth_run) begin
        depth_tick <= (depth_tick == $clog2(TICK)'(TICK - 1)) ? '0 : depth_tick + 1'b1;
      end
      if (depth_run & (depth_tick == $clog2(TICK)'(TICK - 1)) & depth_hold) begin
        depth_hold <= 1'b0;
      end
      if (depth_next & (depth_row == 8'd255)) begin
        depth_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge row_gclk) begin
    if (!rst_n_core) begin
      depth_row <= '0;
      depth_low <= '0;
    end else if (strip_start) begin
      depth_row <= '0;
      depth_low <= -11'sd1 - 11'(signed'(active_offset));
    end else if (depth_row != 8'd255) begin
      depth_row <= depth_row + 1'b1;
      depth_low <= depth_low + 11'sd1;
    end
  end

  // Step the row: restart each window segment, else add 2 * (A[w+1] - A[w])
  // These registers go without reset to keep the reset out of their wide selects. The strip start loads
  // them before the first row is formed, and the resampler takes no row before row_first.
  always_ff @(posedge depth_gclk) begin
    if (strip_start) begin
      for (int column = 0; column < 4; column++) begin
        depth_acc[column] <= '0;
      end
    end else begin
      for (int column = 0; column < 4; column++) begin
        case (depth_row)
          8'd31: depth_acc[column] <= 26'(active_step0[column]);
          8'd95: depth_acc[column] <= 26'(active_step1[column]);
          8'd159: depth_acc[column] <= 26'(active_step2[column]);
          8'd223: depth_acc[column] <= '0;
          default: depth_acc[column] <= depth_acc[column] + 26'(depth_step[column]);
        endcase
      end
    end
  end

  // Load the step and base only where a window segment starts
  // Their gates open only at rows 31, 95, 159 and 223, which bits 7:6 of the row tell apart.
  always_ff @(posedge step_gclk) begin
    for (int column = 0; column < 4; column++) begin
      if (strip_start) begin
        depth_step[column] <= '0;
      end else begin
        case (depth_row[7:6])
          2'd0: depth_step[column] <= 20'(active_step0[column]) <<< 1;
          2'd1: depth_step[column] <= 20'(active_step1[column]) <<< 1;
          2'd2: depth_step[column] <= 20'(active_step2[column]) <<< 1;
          default: depth_step[column] <= '0;
        endcase
      end
    end
  end

  always_ff @(posedge base_gclk) begin
    for (int column = 0; column < 4; column++) begin
      if (strip_start) begin
        depth_base[column] <= active_anchor0[column];
      end else begin
        case (depth_row[7:6])
          2'd1: depth_base[column] <= active_anchor1[column];
          2'd2: depth_base[column] <= active_anchor2[column];
          default: depth_base[column] <= active_anchor3[column];
        endcase
      end
    end
  end

  // Run the checks only in functional mode, from the unit's first reset after test mode
  // In test mode the unit runs from the reset pin with its clock gates open, and its reset copy still
  // holds the pin's level on the first edge after it. The enable feeds only the checks, so synthesis
  // drops it.
  logic checks_on;

  always_ff @(posedge clk) begin
    checks_on <= ~test_mode & (checks_on | ~rst_n_core);
  end

  // Check that window 3 completes the field of its own strip before row 160 reads it
  // Its peak must also come before the next strip's beat 0, which replaces the strip record and the gain
  // copy (the bank flips with every strip).
  always_ff @(posedge clk) begin
    if (rst_n_core & checks_on & ~test_mode) begin
      if (start) begin
        assert (!(pk_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid))
          else $error("strip started while a window was still in the fit");
      end
      if (last_pulse) begin
        assert (depth_run & (pk_bank == active_bank) & (depth_row < 8'd159))
          else $error("window 3 peak outside its own strip");
      end
      if (s7_valid & (s7_window == 2'd3)) begin
        assert (depth_run & (depth_row < 8'd159))
          else $error("window 3 anchors written after row 159 was formed");
      end
    end
  end

  // Form 15 - s in 1/1024 sample
  always_ff @(posedge advance_gclk) begin
    if (!rst_n_core) begin
      pos_head <= 1'b0;
      pos_low <= '0;
      for (int column = 0; column < 4; column++) begin
        pos_value[column] <= '0;
      end
    end else begin
      pos_head <= depth_head;
      pos_low <= depth_low;
      for (int column = 0; column < 4; column++) begin
        pos_value[column] <= 20'(depth_base[column]) - 20'(depth_acc[column] >>> 7);
      end
    end
  end

  // Split into the first tap row and the phase
  // With X32 = 32d - ((off << 10) + s + 16) >> 5, row i - 1 is d - off - 1 + ((15 - s) >> 10) and the
  // phase is bits 9:5 of 15 - s, so one add per row remains here.
  always_ff @(posedge advance_gclk) begin
    if (!rst_n_core) begin
      row_first <= 1'b0;
      row_low <= '0;
      row_phase <= '0;
    end else begin
      row_first <= pos_head;
      for (int column = 0; column < 4; column++) begin
        row_low[11 * column +: 11] <= pos_low + 11'(pos_value[column] >>> 10);
        row_phase[5 * column +: 5] <= pos_value[column][9:5];
      end
    end
  end

endmodule
