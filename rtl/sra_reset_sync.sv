// Reset synchronizer

module sra_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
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

endmodule
