// Reset synchronizer and distribution

module sra_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic              rst_n_out,
  output logic [COPIES-1:0] rst_n_copy
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Hold both stages in reset during scan test
  assign clear_n = rst_n_in & ~test_mode;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so the pin controls reset directly
  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // Register one copy per unit for the bulk of the synchronous resets
  // Each copy is a register, so layout can buffer its net freely, at the cost of one edge on entry and on
  // release. rst_n_out itself goes only to the port gates and to these copies.
  (* keep *) logic [COPIES-1:0] unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= {COPIES{rst_n_out}};
  end

  assign rst_n_copy = unit_rst_n;

endmodule
