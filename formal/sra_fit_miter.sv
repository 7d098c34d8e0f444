// Miter of sra_fit and a mutated copy

module sra_fit_miter #(
  parameter int RESET_EDGES = 4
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

  typedef struct packed {
    logic        commit_valid;
    logic [63:0] commit_shift;
    logic [31:0] commit_quality;
    logic [7:0]  commit_offset;
    logic        commit_sof;
    logic        strip_start;
    logic        field_bank;
    logic [31:0] field_quality;
    logic [3:0]  field_keep;
    logic        row_first;
    logic [43:0] row_low;
    logic [19:0] row_phase;
  } fit_outputs_t;

  fit_outputs_t gold_out;
  fit_outputs_t mutant_out;

  sra_fit gold (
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
    .lane_stall_next (lane_stall_next),
    .commit_valid    (gold_out.commit_valid),
    .commit_shift    (gold_out.commit_shift),
    .commit_quality  (gold_out.commit_quality),
    .commit_offset   (gold_out.commit_offset),
    .commit_sof      (gold_out.commit_sof),
    .strip_start     (gold_out.strip_start),
    .field_bank      (gold_out.field_bank),
    .field_quality   (gold_out.field_quality),
    .field_keep      (gold_out.field_keep),
    .row_first       (gold_out.row_first),
    .row_low         (gold_out.row_low),
    .row_phase       (gold_out.row_phase)
  );

  sra_fit_mutant mutant (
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
    .lane_stall_next (lane_stall_next),
    .commit_valid    (mutant_out.commit_valid),
    .commit_shift    (mutant_out.commit_shift),
    .commit_quality  (mutant_out.commit_quality),
    .commit_offset   (mutant_out.commit_offset),
    .commit_sof      (mutant_out.commit_sof),
    .strip_start     (mutant_out.strip_start),
    .field_bank      (mutant_out.field_bank),
    .field_quality   (mutant_out.field_quality),
    .field_keep      (mutant_out.field_keep),
    .row_first       (mutant_out.row_first),
    .row_low         (mutant_out.row_low),
    .row_phase       (mutant_out.row_phase)
  );

  // Compare the registers of the two copies
  // Column 0 of pending_anchor0 stands apart, because the order proof of its reset lets it differ. The
  // pipeline up to s7 stands apart too, because no reset of the pending fields reaches it.
  logic anchor0_alike;
  logic pipeline_alike;
  logic others_alike;
  logic registers_alike;

  assign anchor0_alike = gold.pending_anchor0[0] == mutant.pending_anchor0[0];
  assign registers_alike = anchor0_alike && others_alike;

  always_comb begin
    pipeline_alike =
      // Fit pipeline
      gold.s1_valid == mutant.s1_valid && gold.s1_window == mutant.s1_window &&
      gold.s1_sof == mutant.s1_sof && gold.s1_quality == mutant.s1_quality &&
      gold.s1_gain == mutant.s1_gain && gold.s1_target == mutant.s1_target &&
      gold.s1_fold == mutant.s1_fold &&
      gold.s2_valid == mutant.s2_valid && gold.s2_window == mutant.s2_window &&
      gold.s2_sof == mutant.s2_sof && gold.s2_quality == mutant.s2_quality &&
      gold.s2_gain == mutant.s2_gain && gold.s2_diff == mutant.s2_diff &&
      gold.s2_fold == mutant.s2_fold &&
      gold.s3_valid == mutant.s3_valid && gold.s3_window == mutant.s3_window &&
      gold.s3_sof == mutant.s3_sof && gold.s3_quality == mutant.s3_quality &&
      gold.s3_fold == mutant.s3_fold && gold.s3_sum == mutant.s3_sum &&
      gold.s3_carry == mutant.s3_carry &&
      gold.s4_valid == mutant.s4_valid && gold.s4_window == mutant.s4_window &&
      gold.s4_quality == mutant.s4_quality && gold.s4_shift == mutant.s4_shift &&
      gold.s4_prev == mutant.s4_prev && gold.fit_state == mutant.fit_state &&
      gold.commit_valid == mutant.commit_valid &&

      // Anchors
      gold.s5_valid == mutant.s5_valid && gold.s5_window == mutant.s5_window &&
      gold.s5_quality == mutant.s5_quality && gold.s5_delta == mutant.s5_delta &&
      gold.s5_base == mutant.s5_base &&
      gold.s6_valid == mutant.s6_valid && gold.s6_window == mutant.s6_window &&
      gold.s6_quality == mutant.s6_quality && gold.s6_base == mutant.s6_base &&
      gold.s6_part == mutant.s6_part &&
      gold.s7_valid == mutant.s7_valid && gold.s7_window == mutant.s7_window &&
      gold.s7_quality == mutant.s7_quality && gold.s7_anchor == mutant.s7_anchor &&
      gold.u_state_gate.u_icg.enable_latched == mutant.u_state_gate.u_icg.enable_latched;
  end

  always_comb begin
    others_alike =
      pipeline_alike &&

      // Pending and active fields
      gold.pending_anchor0[1] == mutant.pending_anchor0[1] &&
      gold.pending_anchor0[2] == mutant.pending_anchor0[2] &&
      gold.pending_anchor0[3] == mutant.pending_anchor0[3] &&
      gold.pending_anchor1 == mutant.pending_anchor1 && gold.pending_anchor2 == mutant.pending_anchor2 &&
      gold.pending_step0 == mutant.pending_step0 && gold.pending_step1 == mutant.pending_step1 &&
      gold.pending_quality0 == mutant.pending_quality0 && gold.pending_quality1 == mutant.pending_quality1 &&
      gold.pending_quality2 == mutant.pending_quality2 &&
      gold.pending_keep0 == mutant.pending_keep0 && gold.pending_keep1 == mutant.pending_keep1 &&
      gold.pending_keep2 == mutant.pending_keep2 &&
      gold.active_anchor0 == mutant.active_anchor0 && gold.active_anchor1 == mutant.active_anchor1 &&
      gold.active_anchor2 == mutant.active_anchor2 && gold.active_anchor3 == mutant.active_anchor3 &&
      gold.active_step0 == mutant.active_step0 && gold.active_step1 == mutant.active_step1 &&
      gold.active_step2 == mutant.active_step2 && gold.active_quality == mutant.active_quality &&
      gold.last_quality == mutant.last_quality && gold.active_offset == mutant.active_offset &&
      gold.active_keep == mutant.active_keep && gold.last_keep == mutant.last_keep &&
      gold.active_sof == mutant.active_sof && gold.active_bank == mutant.active_bank &&

      // Clock gate latches
      gold.g_pending_gate[0].u_gate.u_icg.enable_latched
        == mutant.g_pending_gate[0].u_gate.u_icg.enable_latched &&
      gold.g_pending_gate[1].u_gate.u_icg.enable_latched
        == mutant.g_pending_gate[1].u_gate.u_icg.enable_latched &&
      gold.g_pending_gate[2].u_gate.u_icg.enable_latched
        == mutant.g_pending_gate[2].u_gate.u_icg.enable_latched &&
      gold.u_active_gate.u_icg.enable_latched == mutant.u_active_gate.u_icg.enable_latched &&
      gold.u_last_gate.u_icg.enable_latched == mutant.u_last_gate.u_icg.enable_latched &&
      gold.u_last_quality_gate.u_icg.enable_latched == mutant.u_last_quality_gate.u_icg.enable_latched &&
      gold.u_row_gate.u_icg.enable_latched == mutant.u_row_gate.u_icg.enable_latched &&
      gold.u_depth_gate.u_icg.enable_latched == mutant.u_depth_gate.u_icg.enable_latched &&
      gold.u_step_gate.u_icg.enable_latched == mutant.u_step_gate.u_icg.enable_latched &&
      gold.u_base_gate.u_icg.enable_latched == mutant.u_base_gate.u_icg.enable_latched &&
      gold.u_advance_gate.u_icg.enable_latched == mutant.u_advance_gate.u_icg.enable_latched &&

      // Depth and position
      gold.depth_stall == mutant.depth_stall && gold.strip_start == mutant.strip_start &&
      gold.depth_run == mutant.depth_run && gold.depth_hold == mutant.depth_hold &&
      gold.depth_head == mutant.depth_head && gold.depth_tick == mutant.depth_tick &&
      gold.depth_row == mutant.depth_row && gold.depth_low == mutant.depth_low &&
      gold.depth_base == mutant.depth_base && gold.depth_acc == mutant.depth_acc &&
      gold.depth_step == mutant.depth_step &&
      gold.pos_head == mutant.pos_head && gold.pos_low == mutant.pos_low &&
      gold.pos_value == mutant.pos_value &&
      gold.row_first == mutant.row_first && gold.row_low == mutant.row_low &&
      gold.row_phase == mutant.row_phase;
  end

  // Power up both copies alike
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (registers_alike);
    end
  end

  // Count the edges of the first reset
  logic [2:0] reset_edges = '0;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'(RESET_EDGES)) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Hold the reset for those edges
  always_comb begin
    if (reset_edges != 3'(RESET_EDGES)) begin
      assume (!rst_n_core);
    end
  end

  // Compare every output once the reset has passed
  always_comb begin
    if (reset_edges == 3'(RESET_EDGES)) begin
      assert (gold_out == mutant_out);
    end
  end

endmodule
