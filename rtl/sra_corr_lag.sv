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

  // Window sums, each with the carries still pending at its chunk borders
  output logic [PRODUCT_SUM_W-1:0] product_sum,
  output logic [PRODUCT_SUM_W-1:0] product_pending,
  output logic [SAMPLE_SUM_W-1:0]  ref_sum,
  output logic [SAMPLE_SUM_W-1:0]  ref_pending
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

  // Register the product in carry-save form
  // An idle cycle carries a zero live sample, so its product adds nothing.
  logic [PW-1:0] product_sum_part;
  logic [PW-1:0] product_carry_part;

  always_ff @(posedge clk) begin
    product_sum_part   <= sum_4;
    product_carry_part <= carry_4;
  end

  // Both sums are added in chunks of eight bits. The carry out of a chunk is
  // registered and enters the chunk above in the next cycle, so that no carry
  // runs further than one chunk in a cycle. A window's sum is the sum register
  // plus the carries still pending, and the correlator adds these later.
  localparam int CHUNK          = 8;
  localparam int PRODUCT_CHUNKS = (PRODUCT_SUM_W + CHUNK - 1) / CHUNK;
  localparam int REF_CHUNKS     = (SAMPLE_SUM_W + CHUNK - 1) / CHUNK;

  // Clear both sums at the first sample of a window
  // The control is kept in copies of one chunk each, to keep the mask's
  // fan-out off the adders' paths.
  (* keep *) logic continue_copy [PRODUCT_CHUNKS];
  logic            ref_continue;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < PRODUCT_CHUNKS; copy++) begin
      continue_copy[copy] <= ~window_first;
    end
  end

  assign ref_continue = ~window_first;

  // Accumulate the product
  logic [PRODUCT_SUM_W-1:0]  base;
  logic [PRODUCT_SUM_W-1:0]  part_a;
  logic [PRODUCT_SUM_W-1:0]  part_b;
  logic [PRODUCT_SUM_W-1:0]  compressed_sum;
  logic [PRODUCT_SUM_W-1:0]  compressed_carry;
  logic [PRODUCT_SUM_W-1:0]  product_next;
  logic [PRODUCT_CHUNKS-1:0] product_carry_in;
  logic [PRODUCT_CHUNKS-2:0] product_carry_out;
  logic [PRODUCT_CHUNKS-1:1] product_carry;

  always_comb begin
    for (int bit_index = 0; bit_index < PRODUCT_SUM_W; bit_index++) begin
      base[bit_index] = product_sum[bit_index] & continue_copy[bit_index / CHUNK];
    end
    product_carry_in[0] = 1'b0;
    for (int chunk = 1; chunk < PRODUCT_CHUNKS; chunk++) begin
      product_carry_in[chunk] = product_carry[chunk] & continue_copy[chunk];
    end
  end

  assign part_a           = PRODUCT_SUM_W'(product_sum_part);
  assign part_b           = PRODUCT_SUM_W'(product_carry_part);
  assign compressed_sum   = base ^ part_a ^ part_b;
  assign compressed_carry = ((base & part_a) | (base & part_b) | (part_a & part_b)) << 1;

  // The top chunk's carry leaves the word
  for (genvar chunk = 0; chunk < PRODUCT_CHUNKS; chunk++) begin : g_product_chunk
    localparam int LOW   = CHUNK * chunk;
    localparam int WIDTH = (PRODUCT_SUM_W - LOW < CHUNK) ? PRODUCT_SUM_W - LOW : CHUNK;

    if (chunk < PRODUCT_CHUNKS - 1) begin : g_inner
      assign {product_carry_out[chunk], product_next[LOW +: WIDTH]} =
          (WIDTH + 1)'(compressed_sum[LOW +: WIDTH]) + (WIDTH + 1)'(compressed_carry[LOW +: WIDTH]) +
          (WIDTH + 1)'(product_carry_in[chunk]);
    end else begin : g_top
      assign product_next[LOW +: WIDTH] = compressed_sum[LOW +: WIDTH] + compressed_carry[LOW +: WIDTH] +
                                          WIDTH'(product_carry_in[chunk]);
    end
  end

  always_ff @(posedge clk) begin
    product_sum   <= product_next;
    product_carry <= product_carry_out;
  end

  // Accumulate the reference samples
  logic [SAMPLE_SUM_W-1:0] ref_base;
  logic [SAMPLE_SUM_W-1:0] ref_addend;
  logic [SAMPLE_SUM_W-1:0] ref_next;
  logic [REF_CHUNKS-1:0]   ref_carry_in;
  logic [REF_CHUNKS-2:0]   ref_carry_out;
  logic [REF_CHUNKS-1:1]   ref_carry;

  assign ref_base   = ref_sum & {SAMPLE_SUM_W{ref_continue}};
  assign ref_addend = SAMPLE_SUM_W'(ref_sample & {8{sample_valid}});

  always_comb begin
    ref_carry_in[0] = 1'b0;
    for (int chunk = 1; chunk < REF_CHUNKS; chunk++) begin
      ref_carry_in[chunk] = ref_carry[chunk] & ref_continue;
    end
  end

  for (genvar chunk = 0; chunk < REF_CHUNKS; chunk++) begin : g_ref_chunk
    localparam int LOW   = CHUNK * chunk;
    localparam int WIDTH = (SAMPLE_SUM_W - LOW < CHUNK) ? SAMPLE_SUM_W - LOW : CHUNK;

    if (chunk < REF_CHUNKS - 1) begin : g_inner
      assign {ref_carry_out[chunk], ref_next[LOW +: WIDTH]} =
          (WIDTH + 1)'(ref_base[LOW +: WIDTH]) + (WIDTH + 1)'(ref_addend[LOW +: WIDTH]) +
          (WIDTH + 1)'(ref_carry_in[chunk]);
    end else begin : g_top
      assign ref_next[LOW +: WIDTH] = ref_base[LOW +: WIDTH] + ref_addend[LOW +: WIDTH] + WIDTH'(ref_carry_in[chunk]);
    end
  end

  always_ff @(posedge clk) begin
    ref_sum   <= ref_next;
    ref_carry <= ref_carry_out;
  end

  // Place the pending carries at their chunk borders
  always_comb begin
    product_pending = '0;
    ref_pending     = '0;
    for (int chunk = 1; chunk < PRODUCT_CHUNKS; chunk++) begin
      product_pending[CHUNK * chunk] = product_carry[chunk];
    end
    for (int chunk = 1; chunk < REF_CHUNKS; chunk++) begin
      ref_pending[CHUNK * chunk] = ref_carry[chunk];
    end
  end

endmodule
