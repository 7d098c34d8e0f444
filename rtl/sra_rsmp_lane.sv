// Resampler lane

module sra_rsmp_lane #(
  parameter int COLUMNS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n_core,
  input  logic                       test_mode,
  input  logic                       lane_stall_next,

  // Next sample's source rows and phase
  input  logic [2:0]                 pick_slot,
  input  logic [$clog2(COLUMNS)-1:0] pick_column,
  input  logic [4:0]                 pick_phase,

  // This lane's A-scan in every buffered row of its columns, column u slot s at [16(8u+s)+15:16(8u+s)]
  input  logic [COLUMNS*8*16-1:0]    rows,

  output logic [15:0]                sample
);

  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int WIDTH = 28;
  localparam int PP_ROWS = 21;
  localparam int FIRST_LEVELS = 3;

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

  // Sign-extension constant of the 20 Booth rows, plus 128 for rounding
  function automatic logic [WIDTH-1:0] booth_constant();
    logic [WIDTH-1:0] value;
    value = WIDTH'(128);
    for (int digit = 0; digit < 5; digit++) begin
      value = value - (WIDTH'(4) << (17 + 2 * digit));
    end
    return value;
  endfunction

  localparam int MID_ROWS = rows_after(PP_ROWS, FIRST_LEVELS);
  localparam int ALL_LEVELS = levels_to_two(PP_ROWS);
  localparam logic [WIDTH-1:0] BOOTH_CONSTANT = booth_constant();

  (* keep *) logic stall_pick;
  (* keep *) logic stall_tree;
  (* keep *) logic stall_tail;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      stall_pick <= 1'b0;
      stall_tree <= 1'b0;
      stall_tail <= 1'b0;
    end else begin
      stall_pick <= lane_stall_next;
      stall_tree <= lane_stall_next;
      stall_tail <= lane_stall_next;
    end
  end

  // Gate each stage's clock while its stall holds
  logic pick_gclk;
  logic tree_gclk;
  logic tail_gclk;

  sra_clkgate u_pick_gate (
    .clk       (clk),
    .enable    (~stall_pick),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (pick_gclk)
  );

  sra_clkgate u_tree_gate (
    .clk       (clk),
    .enable    (~stall_tree),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (tree_gclk)
  );

  sra_clkgate u_tail_gate (
    .clk       (clk),
    .enable    (~stall_tail),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (tail_gclk)
  );

  // ------------------------------------------------------------------
  // Tap select: one slot and column register per tap, one phase register
  // ------------------------------------------------------------------

  (* keep *) logic [2:0]             tap_slot [4];
  (* keep *) logic [COLUMN_BITS-1:0] tap_column [4];
  (* keep *) logic [4:0]             lane_phase;

  always_ff @(posedge pick_gclk) begin
    lane_phase <= pick_phase;
    for (int tap = 0; tap < 4; tap++) begin
      tap_slot[tap] <= pick_slot + 3'(tap);
      tap_column[tap] <= pick_column;
    end
  end

  logic [39:0] coeff;
  logic [15:0] tap_sample [4];

  sra_rsmp_rom u_rom (
    .phase (lane_phase),
    .taps  (coeff)
  );

  for (genvar tap = 0; tap < 4; tap++) begin : g_select
    logic [COLUMN_BITS+2:0] index;
    assign index = {tap_column[tap], tap_slot[tap]};
    assign tap_sample[tap] = rows[16 * index +: 16];
  end

  // Recode each coefficient into radix-4 digits: negative, one, two
  logic [4:0]  digit_neg [4];
  logic [4:0]  digit_one [4];
  logic [4:0]  digit_two [4];

  for (genvar tap = 0; tap < 4; tap++) begin : g_recode
    logic [10:0] padded;
    assign padded = {coeff[10 * tap +: 10], 1'b0};
    for (genvar digit = 0; digit < 5; digit++) begin : g_digit
      logic [2:0] triple;
      assign triple = padded[2 * digit +: 3];
      assign digit_neg[tap][digit] = triple[2] & ~(triple[1] & triple[0]);
      assign digit_one[tap][digit] = triple[1] ^ triple[0];
      assign digit_two[tap][digit] = (triple == 3'b100) | (triple == 3'b011);
    end
  end

  logic [15:0] x_reg [4];
  logic [4:0]  neg_reg [4];
  logic [4:0]  one_reg [4];
  logic [4:0]  two_reg [4];
  logic [2:0]  top_neg_count;

  always_ff @(posedge pick_gclk) begin
    for (int tap = 0; tap < 4; tap++) begin
      x_reg[tap] <= tap_sample[tap];
      neg_reg[tap] <= digit_neg[tap];
      one_reg[tap] <= digit_one[tap];
      two_reg[tap] <= digit_two[tap];
    end
    top_neg_count <= 3'(digit_neg[0][4]) + 3'(digit_neg[1][4]) + 3'(digit_neg[2][4]) + 3'(digit_neg[3][4]);
  end

  // ------------------------------------------------------------------
  // Four-tap multiply as 21 rows, compressed over two stages
  // ------------------------------------------------------------------

  logic [WIDTH-1:0] mid_rows [MID_ROWS];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  for (genvar level = 0; level <= ALL_LEVELS; level++) begin : g_tree
    localparam int ROWS = rows_after(PP_ROWS, level);
    logic [WIDTH-1:0] rows_now [ROWS];
    if (level == 0) begin : g_booth
      // Row of digit m sits at 2m with its top bit inverted; its +1 for negation goes into row m+1
      for (genvar tap = 0; tap < 4; tap++) begin : g_tap
        for (genvar digit = 0; digit < 5; digit++) begin : g_digit
          logic [16:0] magnitude;
          logic [17:0] body;
          logic [WIDTH-1:0] carry_in;
          assign magnitude = one_reg[tap][digit] ? {1'b0, x_reg[tap]}
                           : two_reg[tap][digit] ? {x_reg[tap], 1'b0} : 17'd0;
          assign body = {~neg_reg[tap][digit], magnitude ^ {17{neg_reg[tap][digit]}}};
          if (digit == 0) begin : g_low
            assign carry_in = '0;
          end else begin : g_high
            assign carry_in = WIDTH'(neg_reg[tap][digit - 1]) << (2 * digit - 2);
          end
          assign rows_now[5 * tap + digit] = (WIDTH'(body) << (2 * digit)) | carry_in;
        end
      end
      assign rows_now[20] = BOOTH_CONSTANT | (WIDTH'(top_neg_count) << 8);
    end else if (level == FIRST_LEVELS + 1) begin : g_restart
      // Continue from the registered rows
      localparam int GROUPS = MID_ROWS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = mid_rows[3 * group];
        assign b = mid_rows[3 * group + 1];
        assign c = mid_rows[3 * group + 2];
        assign rows_now[2 * group] = a ^ b ^ c;
        assign rows_now[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : g_pass
        assign rows_now[row] = mid_rows[row + GROUPS];
      end
    end else begin : g_compress
      localparam int GROUPS = rows_after(PP_ROWS, level - 1) / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_tree[level - 1].rows_now[3 * group];
        assign b = g_tree[level - 1].rows_now[3 * group + 1];
        assign c = g_tree[level - 1].rows_now[3 * group + 2];
        assign rows_now[2 * group] = a ^ b ^ c;
        assign rows_now[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : g_pass
        assign rows_now[row] = g_tree[level - 1].rows_now[row + GROUPS];
      end
    end
  end

  always_ff @(posedge tree_gclk) begin
    for (int row = 0; row < MID_ROWS; row++) begin
      mid_rows[row] <= g_tree[FIRST_LEVELS].rows_now[row];
    end
    sum_row <= g_tree[ALL_LEVELS].rows_now[0];
    carry_row <= g_tree[ALL_LEVELS].rows_now[1];
  end

  // Add, shift down by 8 and clamp to 16 bits unsigned
  logic signed [WIDTH-9:0] scaled;

  always_ff @(posedge tail_gclk) begin
    scaled <= (WIDTH-8)'((sum_row + carry_row) >> 8);
    if (scaled < 0) begin
      sample <= 16'd0;
    end else if (scaled > 65535) begin
      sample <= 16'hFFFF;
    end else begin
      sample <= scaled[15:0];
    end
  end

endmodule
