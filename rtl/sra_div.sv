// Radix-4 divider

module sra_div #(
  parameter int DIVISOR_WIDTH = 26,
  parameter int STEPS         = 3
) (
  input  logic                                   clk,
  input  logic [DIVISOR_WIDTH + 2*STEPS - 1 : 0] dividend,
  input  logic [DIVISOR_WIDTH - 1 : 0]           divisor  [STEPS],
  input  logic [DIVISOR_WIDTH + 1 : 0]           divisor3 [STEPS],
  input  logic                                   kill,
  output logic [2*STEPS - 1 : 0]                 quotient
);

  localparam int W = DIVISOR_WIDTH;

  // The caller holds every operand for STEPS cycles after it changes, so only
  // the partial remainder and the quotient digits move down the pipeline.
  // Each step reads its own copy of the divisor and its multiple.

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [W-1:0]      remainder_in;
    logic [W+1:0]      shifted;
    logic [W+2:0]      minus1;
    logic [W+2:0]      minus2;
    logic [W+2:0]      minus3;
    logic [1:0]        digit;
    logic [2*step+1:0] digits;

    if (step == 0) begin : g_first
      assign remainder_in = dividend[W + 2*STEPS - 1 : 2*STEPS];
    end else begin : g_next
      assign remainder_in = g_step[step - 1].g_remainder.remainder;
    end

    // Bring down two dividend bits and try one, two and three divisors
    assign shifted = {remainder_in, dividend[2*(STEPS - 1 - step) +: 2]};
    assign minus1  = {1'b0, shifted} - {3'b0, divisor[step]};
    assign minus2  = {1'b0, shifted} - {2'b0, divisor[step], 1'b0};
    assign minus3  = {1'b0, shifted} - {1'b0, divisor3[step]};

    // Take the largest multiple that fits
    assign digit = ~minus3[W+2] ? 2'd3 : (~minus2[W+2] ? 2'd2 : {1'b0, ~minus1[W+2]});

    if (step == 0) begin : g_digits_first
      always_ff @(posedge clk) begin
        digits <= digit;
      end
    end else if (step < STEPS - 1) begin : g_digits_next
      always_ff @(posedge clk) begin
        digits <= {g_step[step - 1].digits, digit};
      end
    end else begin : g_digits_last
      // A killed division reads as zero
      always_ff @(posedge clk) begin
        digits <= kill ? '0 : {g_step[step - 1].digits, digit};
      end
    end

    // Keep no remainder after the last step
    if (step < STEPS - 1) begin : g_remainder
      logic [W-1:0] remainder;

      always_ff @(posedge clk) begin
        case (digit)
          2'd3:    remainder <= minus3[W-1:0];
          2'd2:    remainder <= minus2[W-1:0];
          2'd1:    remainder <= minus1[W-1:0];
          default: remainder <= shifted[W-1:0];
        endcase
      end
    end
  end

  assign quotient = g_step[STEPS - 1].digits;

endmodule
