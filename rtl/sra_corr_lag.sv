// Correlator lag cell

module sra_corr_lag #(
  parameter int PRODUCT_SUM_W = 23,
  parameter int SAMPLE_SUM_W  = 15
) (
  input  logic                     clk,

  // Multiply stage
  input  logic [7:0]               live_sample,
  input  logic [7:0]               ref_sample,
  input  logic                     sample_valid,
  input  logic                     window_first,

  // Window sums
  output logic [PRODUCT_SUM_W-1:0] product_sum,
  output logic [SAMPLE_SUM_W-1:0]  ref_sum
);

  localparam int PW = 16;

  function automatic logic [PW-1:0] csa_sum(input logic [PW-1:0] a, input logic [PW-1:0] b, input logic [PW-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [PW-1:0] csa_carry(input logic [PW-1:0] a, input logic [PW-1:0] b, input logic [PW-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Form one partial product row for each reference bit
  logic [PW-1:0] row [8];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
    assign row[bit_index] = ref_sample[bit_index] ? (PW'(live_sample) << bit_index) : '0;
  end

  // Reduce eight rows to two in four levels
  logic [PW-1:0] sum_a1;
  logic [PW-1:0] carry_a1;
  logic [PW-1:0] sum_b1;
  logic [PW-1:0] carry_b1;
  logic [PW-1:0] sum_a2;
  logic [PW-1:0] carry_a2;
  logic [PW-1:0] sum_b2;
  logic [PW-1:0] carry_b2;
  logic [PW-1:0] sum_3;
  logic [PW-1:0] carry_3;
  logic [PW-1:0] sum_4;
  logic [PW-1:0] carry_4;

  assign sum_a1   = csa_sum(row[0], row[1], row[2]);
  assign carry_a1 = csa_carry(row[0], row[1], row[2]);
  assign sum_b1   = csa_sum(row[3], row[4], row[5]);
  assign carry_b1 = csa_carry(row[3], row[4], row[5]);
  assign sum_a2   = csa_sum(sum_a1, carry_a1, sum_b1);
  assign carry_a2 = csa_carry(sum_a1, carry_a1, sum_b1);
  assign sum_b2   = csa_sum(carry_b1, row[6], row[7]);
  assign carry_b2 = csa_carry(carry_b1, row[6], row[7]);
  assign sum_3    = csa_sum(sum_a2, carry_a2, sum_b2);
  assign carry_3  = csa_carry(sum_a2, carry_a2, sum_b2);
  assign sum_4    = csa_sum(sum_3, carry_3, carry_b2);
  assign carry_4  = csa_carry(sum_3, carry_3, carry_b2);

  // Register the product in carry-save form and sum the reference samples
  // An idle cycle carries a zero live sample, so its product adds nothing.
  logic [PW-1:0] product_sum_part;
  logic [PW-1:0] product_carry_part;
  logic          accumulate_first;

  always_ff @(posedge clk) begin
    product_sum_part   <= sum_4;
    product_carry_part <= carry_4;
    accumulate_first   <= window_first;
    ref_sum            <= (window_first ? '0 : ref_sum) + SAMPLE_SUM_W'(ref_sample & {8{sample_valid}});
  end

  // Accumulate the product
  logic [PRODUCT_SUM_W-1:0] base;
  logic [PRODUCT_SUM_W-1:0] part_a;
  logic [PRODUCT_SUM_W-1:0] part_b;

  assign base   = accumulate_first ? '0 : product_sum;
  assign part_a = PRODUCT_SUM_W'(product_sum_part);
  assign part_b = PRODUCT_SUM_W'(product_carry_part);

  always_ff @(posedge clk) begin
    product_sum <= (base ^ part_a ^ part_b) + (((base & part_a) | (base & part_b) | (part_a & part_b)) << 1);
  end

endmodule
