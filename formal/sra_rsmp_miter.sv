// Stall read check of the resampler's column 0

module sra_rsmp_miter #(
  parameter int LANE_GROUPS = 1
) (
  input logic         clk,
  input logic         rst_n_core,
  input logic         test_mode,
  input logic         lane_stall_next,
  input logic         strip_start,
  input logic         field_bank,
  input logic         row_first,
  input logic [43:0]  row_low,
  input logic [19:0]  row_phase,
  input logic [255:0] live_rd_data
);

  typedef struct packed {
    logic [3:0]                live_rd_en;
    logic                      live_rd_bank;
    logic [31:0]               live_rd_addr;
    logic                      rsmp_valid;
    logic [64*LANE_GROUPS-1:0] rsmp_data;
  } rsmp_outputs_t;

  rsmp_outputs_t gold_out;
  rsmp_outputs_t mutant_out;

  sra_rsmp #(
    .LANE_GROUPS (LANE_GROUPS)
  ) gold (
    .clk             (clk),
    .rst_n_core      (rst_n_core),
    .test_mode       (test_mode),
    .lane_stall_next (lane_stall_next),
    .strip_start     (strip_start),
    .field_bank      (field_bank),
    .row_first       (row_first),
    .row_low         (row_low),
    .row_phase       (row_phase),
    .live_rd_en      (gold_out.live_rd_en),
    .live_rd_bank    (gold_out.live_rd_bank),
    .live_rd_addr    (gold_out.live_rd_addr),
    .live_rd_data    (live_rd_data),
    .rsmp_valid      (gold_out.rsmp_valid),
    .rsmp_data       (gold_out.rsmp_data)
  );

  sra_rsmp_mutant #(
    .LANE_GROUPS (LANE_GROUPS)
  ) mutant (
    .clk             (clk),
    .rst_n_core      (rst_n_core),
    .test_mode       (test_mode),
    .lane_stall_next (lane_stall_next),
    .strip_start     (strip_start),
    .field_bank      (field_bank),
    .row_first       (row_first),
    .row_low         (row_low),
    .row_phase       (row_phase),
    .live_rd_en      (mutant_out.live_rd_en),
    .live_rd_bank    (mutant_out.live_rd_bank),
    .live_rd_addr    (mutant_out.live_rd_addr),
    .live_rd_data    (live_rd_data),
    .rsmp_valid      (mutant_out.rsmp_valid),
    .rsmp_data       (mutant_out.rsmp_data)
  );

  // Count the edges of the first reset
  logic [1:0] reset_edges = '0;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // Give the unit the block's stall order
  // A stall freezes row_low and holds off row_first and strip_start, and test_mode stays low.
  logic stalled = 1'b0;
  logic [43:0] stalled_low;

  always_ff @(posedge clk) begin
    stalled <= lane_stall_next;
    stalled_low <= row_low;
  end

  always_comb begin
    assume (!test_mode);
    if (reset_edges != 2'd2) begin
      assume (!rst_n_core);
    end
    if (stalled || lane_stall_next) begin
      assume (!row_first && !strip_start);
    end
    if (stalled) begin
      assume (row_low == stalled_low);
    end
  end

  // Compare the read port once the reset has passed
  // The read port's registers all reset, so a difference there comes from the mutant and not from the
  // power-up state of the row buffers and lanes.
  always_comb begin
    if (reset_edges == 2'd2) begin
      assert (gold_out.live_rd_en == mutant_out.live_rd_en);
      assert (gold_out.live_rd_bank == mutant_out.live_rd_bank);
      assert (gold_out.live_rd_addr == mutant_out.live_rd_addr);
    end
  end

endmodule
