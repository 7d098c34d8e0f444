// Binning

module sra_bin (
  input  logic         clk,
  input  logic         rst_n_core,

  // Accepted live beats
  input  logic         live_beat_valid,
  input  logic [8:0]   live_beat_index,
  input  logic [127:0] live_beat_data,

  // Binned live columns of one beat
  output logic         x_valid,
  output logic [8:0]   x_index,
  output logic [15:0]  x_pair,

  // Reference bank read data, four columns
  input  logic         ref_row_valid,
  input  logic         ref_row_prime,
  input  logic         ref_row_first,
  input  logic [255:0] ref_row_data,

  // Binned reference row
  output logic         y_valid,
  output logic         y_prime,
  output logic         y_first,
  output logic [31:0]  y_row
);

  // Add four A-scans through a 4:2 compressor and keep the upper eight bits
  function automatic logic [7:0] bin_word(input logic [63:0] word);
    logic [17:0] a;
    logic [17:0] b;
    logic [17:0] c;
    logic [17:0] d;
    logic [17:0] sum1;
    logic [17:0] carry1;
    logic [17:0] sum2;
    logic [17:0] carry2;
    a      = 18'(word[15:0]);
    b      = 18'(word[31:16]);
    c      = 18'(word[47:32]);
    d      = 18'(word[63:48]);
    sum1   = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum2   = sum1 ^ carry1 ^ d;
    carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    return 8'((sum2 + carry2) >> 10);
  endfunction

  // Bin the live columns
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= live_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_index      <= live_beat_index;
    x_pair[7:0]  <= bin_word(live_beat_data[63:0]);
    x_pair[15:8] <= bin_word(live_beat_data[127:64]);
  end

  // Add the reference A-scans in pairs
  logic        pair_valid;
  logic        pair_prime;
  logic        pair_first;
  logic [16:0] pair_low  [4];
  logic [16:0] pair_high [4];

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      pair_valid <= 1'b0;
      y_valid    <= 1'b0;
    end else begin
      pair_valid <= ref_row_valid;
      y_valid    <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_prime <= ref_row_prime;
    pair_first <= ref_row_first;
    y_prime    <= pair_prime;
    y_first    <= pair_first;
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      pair_low[column]  <= 17'(ref_row_data[64*column +: 16]) + 17'(ref_row_data[64*column + 16 +: 16]);
      pair_high[column] <= 17'(ref_row_data[64*column + 32 +: 16]) + 17'(ref_row_data[64*column + 48 +: 16]);
    end
  end

  // Bin the reference columns
  logic [17:0] column_total [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_total[column] = 18'(pair_low[column]) + 18'(pair_high[column]);
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      y_row[8*column +: 8] <= column_total[column][17:10];
    end
  end

endmodule
