// Partial-sum accumulator

module sra_acc #(
  parameter int LANE_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         test_mode,
  input  logic         lane_stall_next,
  input  logic         acc_stall_next,

  input  logic         strip_start,
  input  logic [31:0]  field_quality,
  input  logic [3:0]   field_keep,

  // Resampled samples and the oldest buffered partial sums
  input  logic         rsmp_valid,
  input  logic [64*LANE_GROUPS-1:0] rsmp_data,
  input  logic [255:0] psum_head,

  output logic         psum_pop,
  output logic         acc_push,
  output logic [255:0] acc_data,
  output logic         acc_last
);

  // One item is one beat with two groups, one column with one
  localparam int ITEM_BITS = (LANE_GROUPS == 2) ? 9 : 10;
  localparam int PRODUCT_ROWS = 8;

  // Rows left after each level of 3:2 compression
  function automatic int rows_after(input int rows_in, input int levels);
    int count;
    count = rows_in;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows_in);
    int count;
    int levels;
    count = rows_in;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int PRODUCT_LEVELS = levels_to_two(PRODUCT_ROWS);

  // The lanes hold on either stall, the accumulator stages only on a full output buffer
  (* keep *) logic                   stall_lane;
  (* keep *) logic                   stall_control;
  (* keep *) logic [LANE_GROUPS-1:0] stall_group;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      stall_lane <= 1'b0;
      stall_control <= 1'b0;
      stall_group <= '0;
    end else begin
      stall_lane <= lane_stall_next;
      stall_control <= acc_stall_next;
      stall_group <= {LANE_GROUPS{acc_stall_next}};
    end
  end

  // ------------------------------------------------------------------
  // Item count, quality of the row's window, last beat
  // ------------------------------------------------------------------

  logic [ITEM_BITS-1:0] item;
  logic                 item_step;
  logic [ITEM_BITS-1:0] item_next;
  logic [7:0]           quality_next;
  logic                 keep_next;
  logic                 half;
  logic                 item_last;
  logic                 a1_valid;
  logic                 a1_last;
  logic                 a1_half;
  logic                 a2_valid;
  logic                 a2_last;
  logic                 a2_half;
  logic                 a3_valid;
  logic                 a3_last;
  logic                 a3_half;

  assign item_step = rsmp_valid & ~stall_lane;
  assign item_next = strip_start ? '0 : item + ITEM_BITS'(item_step);
  assign quality_next = field_quality[8 * item_next[ITEM_BITS-1:ITEM_BITS-2] +: 8];
  assign keep_next = field_keep[item_next[ITEM_BITS-1:ITEM_BITS-2]];
  assign half = (LANE_GROUPS == 2) ? 1'b1 : item[0];
  assign item_last = (item == {ITEM_BITS{1'b1}});
  assign psum_pop = item_step & half;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      item <= '0;
    end else begin
      item <= item_next;
    end
  end

  // Gate the stage flags while the output buffer is full
  logic stage_gclk;

  sra_clkgate u_stage_gate (
    .clk       (clk),
    .enable    (~stall_control),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    if (!rst_n_core) begin
      a1_valid <= 1'b0;
      a1_last <= 1'b0;
      a1_half <= 1'b0;
      a2_valid <= 1'b0;
      a2_last <= 1'b0;
      a2_half <= 1'b0;
      a3_valid <= 1'b0;
      a3_last <= 1'b0;
      a3_half <= 1'b0;
    end else begin
      a1_valid <= item_step;
      a1_last <= item_last;
      a1_half <= half;
      a2_valid <= a1_valid;
      a2_last <= a1_last;
      a2_half <= a1_half;
      a3_valid <= a2_valid;
      a3_last <= a2_last;
      a3_half <= a2_half;
    end
  end

  // ------------------------------------------------------------------
  // Lanes: sum + q * out, modulo 2^32
  // ------------------------------------------------------------------

  logic [127:0] group_sum [LANE_GROUPS];

  // Hold the quality of the next item, one copy per lane, since each bit gates 16 partial products
  // A window left out by the floor takes quality 0, so its rows pass the partial sums through.
  (* keep *) logic [7:0] lane_quality [LANE_GROUPS][4];

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      for (int group = 0; group < LANE_GROUPS; group++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_quality[group][lane] <= '0;
        end
      end
    end else begin
      for (int group = 0; group < LANE_GROUPS; group++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_quality[group][lane] <= keep_next ? quality_next : 8'd0;
        end
      end
    end
  end

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
    logic lane_gclk;

    // Gate the group's lanes while the output buffer is full
    sra_clkgate u_lane_gate (
      .clk       (clk),
      .enable    (~stall_group[group]),
      .rst_n     (1'b1),
      .test_mode (test_mode),
      .gclk      (lane_gclk)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [15:0] sample;
      logic [31:0] psum_in;
      logic [23:0] a1_sum;
      logic [23:0] a1_carry;
      logic [31:0] a1_psum;
      logic [31:0] a2_sum;
      logic [31:0] a2_carry;
      logic [31:0] a3_total;

      assign sample = rsmp_data[64 * group + 16 * lane +: 16];
      if (LANE_GROUPS == 2) begin : g_fixed_half
        assign psum_in = psum_head[128 * group + 32 * lane +: 32];
      end else begin : g_alternate_half
        assign psum_in = half ? psum_head[128 + 32 * lane +: 32] : psum_head[32 * lane +: 32];
      end

      // Form q * out as eight rows and compress them to two
      // Every row is non-negative and their sum stays under 2^24, so no carry leaves the 24 bits
      for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : g_product
        localparam int ROWS = rows_after(PRODUCT_ROWS, level);
        logic [23:0] rows [ROWS];
        if (level == 0) begin : g_rows
          for (genvar bit_index = 0; bit_index < PRODUCT_ROWS; bit_index++) begin : g_quality_bit
            assign rows[bit_index] = lane_quality[group][lane][bit_index] ? (24'(sample) << bit_index) : '0;
          end
        end else begin : g_compress
          localparam int GROUPS = rows_after(PRODUCT_ROWS, level - 1) / 3;
          for (genvar trio = 0; trio < GROUPS; trio++) begin : g_csa
            logic [23:0] a;
            logic [23:0] b;
            logic [23:0] c;
            assign a = g_product[level - 1].rows[3 * trio];
            assign b = g_product[level - 1].rows[3 * trio + 1];
            assign c = g_product[level - 1].rows[3 * trio + 2];
            assign rows[2 * trio] = a ^ b ^ c;
            assign rows[2 * trio + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
          for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : g_pass
            assign rows[row] = g_product[level - 1].rows[row + GROUPS];
          end
        end
      end

      always_ff @(posedge lane_gclk) begin
        a1_sum <= g_product[PRODUCT_LEVELS].rows[0];
        a1_carry <= g_product[PRODUCT_LEVELS].rows[1];
        a1_psum <= psum_in;
      end

      // Fold in the partial sum, then add
      always_ff @(posedge lane_gclk) begin
        a2_sum <= 32'(a1_sum) ^ 32'(a1_carry) ^ a1_psum;
        a2_carry <= ((32'(a1_sum) & 32'(a1_carry)) | (32'(a1_sum) & a1_psum) | (32'(a1_carry) & a1_psum)) << 1;
        a3_total <= a2_sum + a2_carry;
      end

      assign group_sum[group][32 * lane +: 32] = a3_total;
    end
  end

  // ------------------------------------------------------------------
  // Beat to the output buffer
  // ------------------------------------------------------------------

  if (LANE_GROUPS == 2) begin : g_two_groups
    assign acc_data = {group_sum[1], group_sum[0]};
  end else begin : g_one_group
    logic [127:0] low_half;
    logic         low_gclk;

    // Hold the even column until its odd partner completes the beat
    sra_clkgate u_low_gate (
      .clk       (clk),
      .enable    (~stall_control & a3_valid & ~a3_half),
      .rst_n     (1'b1),
      .test_mode (test_mode),
      .gclk      (low_gclk)
    );

    always_ff @(posedge low_gclk) begin
      low_half <= group_sum[0];
    end

    assign acc_data = {group_sum[0], low_half};
  end

  assign acc_push = a3_valid & a3_half & ~stall_control;
  assign acc_last = a3_last;

endmodule
