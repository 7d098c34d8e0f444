// Reset order proof of pending_anchor0

module sra_fit_order #(
  parameter bit BLOCK_ORDER = 1'b1
) (
  input logic         clk,
  input logic         rst_n_core,
  input logic         test_mode,
  input logic         strip_go,
  input logic         pk_valid,
  input logic [1:0]   pk_window,
  input logic [9:0]   pk_shift,
  input logic [7:0]   pk_quality,
  input logic [7:0]   pk_offset,
  input logic         pk_sof,
  input logic         pk_bank,
  input logic [143:0] gain_snap,
  input logic [7:0]   floor_snap,
  input logic         lane_stall_next
);

  sra_fit_miter pair (
    .clk             (clk),
    .rst_n_core      (rst_n_core),
    .test_mode       (test_mode),
    .strip_go        (strip_go),
    .pk_valid        (pk_valid),
    .pk_window       (pk_window),
    .pk_shift        (pk_shift),
    .pk_quality      (pk_quality),
    .pk_offset       (pk_offset),
    .pk_sof          (pk_sof),
    .pk_bank         (pk_bank),
    .gain_snap       (gain_snap),
    .floor_snap      (floor_snap),
    .lane_stall_next (lane_stall_next)
  );

  // Track window 0's anchors since the last reset
  logic anchor0_loaded = 1'b0;
  logic window0_write;

  assign window0_write = pair.gold.s7_valid & (pair.gold.s7_window == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      anchor0_loaded <= 1'b0;
    end else if (window0_write) begin
      anchor0_loaded <= 1'b1;
    end
  end

  // Give the unit the block's order
  // The peak unit restarts at window 0 with every reset and gives the windows of a strip in order, and
  // windows 0 to 2 leave s7 before the strip's go pulse. test_mode stays low outside scan.
  always_comb begin
    assume (!test_mode);
    if (BLOCK_ORDER & rst_n_core) begin
      if (strip_go) begin
        assume (anchor0_loaded);
      end
      if (pair.gold.s7_valid & (pair.gold.s7_window == 2'd1)) begin
        assume (anchor0_loaded);
      end
    end
  end

  // Hold every other register alike, and column 0 once window 0 has written it
  always_comb begin
    assert (pair.others_alike);
    if (anchor0_loaded) begin
      assert (pair.anchor0_alike);
    end
  end

endmodule
