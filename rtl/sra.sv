// Strip registration and averaging engine

module sra #(
  parameter int LANE_GROUPS = 1
) (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  // Live strips
  input  logic [127:0] s_live_tdata,
  input  logic [15:0]  s_live_tuser,
  input  logic         s_live_tlast,
  input  logic         s_live_tvalid,
  output logic         s_live_tready,

  // Reference strips
  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tlast,
  input  logic         s_ref_tvalid,
  output logic         s_ref_tready,

  // Partial sums in
  input  logic [255:0] s_psum_tdata,
  input  logic         s_psum_tlast,
  input  logic         s_psum_tvalid,
  output logic         s_psum_tready,

  // Partial sums out
  output logic [255:0] m_psum_tdata,
  output logic         m_psum_tlast,
  output logic         m_psum_tvalid,
  input  logic         m_psum_tready,

  // AXI4-Lite registers
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Tie off the scan outputs, which layout stitches
  assign scan_out = 16'd0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // The port gates take each synchronizer's output, every unit a registered copy of it
  localparam int CORE_UNITS = 11;

  logic                  rst_n_core_port;
  logic [CORE_UNITS-1:0] rst_n_core_unit;
  logic                  rst_n_lite_port;
  logic                  rst_n_lite;

  sra_reset_sync #(
    .COPIES (CORE_UNITS)
  ) u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_core_port),
    .rst_n_copy (rst_n_core_unit)
  );

  sra_reset_sync #(
    .COPIES (1)
  ) u_lite_reset (
    .clk        (lite_clk),
    .rst_n_in   (lite_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_lite_port),
    .rst_n_copy (rst_n_lite)
  );

  logic rst_n_axis_in;
  logic rst_n_ctrl;
  logic rst_n_strip_buf;
  logic rst_n_bin;
  logic rst_n_corr;
  logic rst_n_peak;
  logic rst_n_fit;
  logic rst_n_rsmp;
  logic rst_n_acc;
  logic rst_n_psum_io;
  logic rst_n_csr;

  assign {rst_n_csr, rst_n_psum_io, rst_n_acc, rst_n_rsmp, rst_n_fit, rst_n_peak, rst_n_corr, rst_n_bin,
          rst_n_strip_buf, rst_n_ctrl, rst_n_axis_in} = rst_n_core_unit;

  // ------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------

  logic         back_ready;
  logic         live_primed;
  logic [1:0]   ref_busy;
  logic         header_valid;
  logic [7:0]   header_offset;
  logic         live_beat_valid;
  logic [8:0]   live_beat_index;
  logic [127:0] live_beat_data;
  logic         ref_beat_valid;
  logic [8:0]   ref_beat_index;
  logic         ref_beat_bank;
  logic [127:0] ref_beat_data;
  logic [7:0]   pk_offset;
  logic         pk_sof;
  logic         pk_bank;
  logic [143:0] gain_table;
  logic [143:0] gain_snap;
  logic [7:0]   quality_floor;
  logic [7:0]   floor_snap;
  logic         restart_pending;
  logic         restart_take;
  logic         strip_go;
  logic         ev_live_tlast_err;
  logic         ev_ref_tlast_err;

  sra_axis_in #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_axis_in (
    .clk               (clk),
    .rst_n_core        (rst_n_axis_in),
    .rst_n_port        (rst_n_core_port),
    .test_mode         (test_mode),
    .s_live_tdata      (s_live_tdata),
    .s_live_tuser      (s_live_tuser),
    .s_live_tlast      (s_live_tlast),
    .s_live_tvalid     (s_live_tvalid),
    .s_live_tready     (s_live_tready),
    .s_ref_tdata       (s_ref_tdata),
    .s_ref_tlast       (s_ref_tlast),
    .s_ref_tvalid      (s_ref_tvalid),
    .s_ref_tready      (s_ref_tready),
    .live_primed       (live_primed),
    .back_ready        (back_ready),
    .ref_busy          (ref_busy),
    .header_valid      (header_valid),
    .header_offset     (header_offset),
    .live_beat_valid   (live_beat_valid),
    .live_beat_index   (live_beat_index),
    .live_beat_data    (live_beat_data),
    .ref_beat_valid    (ref_beat_valid),
    .ref_beat_index    (ref_beat_index),
    .ref_beat_bank     (ref_beat_bank),
    .ref_beat_data     (ref_beat_data),
    .strip_offset      (pk_offset),
    .strip_sof         (pk_sof),
    .strip_bank        (pk_bank),
    .strip_go          (strip_go),
    .gain_table        (gain_table),
    .gain_snap         (gain_snap),
    .quality_floor     (quality_floor),
    .floor_snap        (floor_snap),
    .restart_pending   (restart_pending),
    .restart_take      (restart_take),
    .ev_live_tlast_err (ev_live_tlast_err),
    .ev_ref_tlast_err  (ev_ref_tlast_err)
  );

  logic         ref_row_pop;
  logic         y_valid;
  logic         y_prime;
  logic         y_first;
  logic [31:0]  y_row;
  logic         ref_rd_en;
  logic         ref_rd_bank;
  logic [7:0]   ref_rd_addr;
  logic         ref_rd_prime;
  logic         ref_rd_first;
  logic         ref_row_valid;
  logic         ref_row_prime;
  logic         ref_row_first;
  logic [255:0] ref_row_data;

  sra_ctrl u_ctrl (
    .clk             (clk),
    .rst_n_core      (rst_n_ctrl),
    .test_mode       (test_mode),
    .header_valid    (header_valid),
    .header_offset   (header_offset),
    .live_beat_valid (live_beat_valid),
    .live_beat_index (live_beat_index),
    .ref_beat_valid  (ref_beat_valid),
    .ref_beat_index  (ref_beat_index),
    .ref_beat_bank   (ref_beat_bank),
    .ref_row_pop     (ref_row_pop),
    .ref_row_valid   (ref_row_valid),
    .ref_row_first   (ref_row_first),
    .y_valid         (y_valid),
    .y_first         (y_first),
    .live_primed     (live_primed),
    .ref_busy        (ref_busy),
    .ref_rd_en       (ref_rd_en),
    .ref_rd_bank     (ref_rd_bank),
    .ref_rd_addr     (ref_rd_addr),
    .ref_rd_prime    (ref_rd_prime),
    .ref_rd_first    (ref_rd_first)
  );

  logic [3:0]   live_rd_en;
  logic         live_rd_bank;
  logic [31:0]  live_rd_addr;
  logic [255:0] live_rd_data;

  sra_strip_buf u_strip_buf (
    .clk             (clk),
    .rst_n_core      (rst_n_strip_buf),
    .test_mode       (test_mode),
    .live_beat_valid (live_beat_valid),
    .live_beat_index (live_beat_index),
    .live_beat_bank  (pk_bank),
    .live_beat_data  (live_beat_data),
    .live_rd_en      (live_rd_en),
    .live_rd_bank    (live_rd_bank),
    .live_rd_addr    (live_rd_addr),
    .live_rd_data    (live_rd_data),
    .ref_beat_valid  (ref_beat_valid),
    .ref_beat_index  (ref_beat_index),
    .ref_beat_bank   (ref_beat_bank),
    .ref_beat_data   (ref_beat_data),
    .ref_rd_en       (ref_rd_en),
    .ref_rd_bank     (ref_rd_bank),
    .ref_rd_addr     (ref_rd_addr),
    .ref_rd_prime    (ref_rd_prime),
    .ref_rd_first    (ref_rd_first),
    .ref_row_valid   (ref_row_valid),
    .ref_row_prime   (ref_row_prime),
    .ref_row_first   (ref_row_first),
    .ref_row_data    (ref_row_data)
  );

  logic         x_valid;
  logic [8:0]   x_index;
  logic [15:0]  x_pair;

  sra_bin u_bin (
    .clk             (clk),
    .rst_n_core      (rst_n_bin),
    .live_beat_valid (live_beat_valid),
    .live_beat_index (live_beat_index),
    .live_beat_data  (live_beat_data),
    .x_valid         (x_valid),
    .x_index         (x_index),
    .x_pair          (x_pair),
    .ref_row_valid   (ref_row_valid),
    .ref_row_prime   (ref_row_prime),
    .ref_row_first   (ref_row_first),
    .ref_row_data    (ref_row_data),
    .y_valid         (y_valid),
    .y_prime         (y_prime),
    .y_first         (y_first),
    .y_row           (y_row)
  );

  logic         score_valid;
  logic [1:0]   score_window;
  logic [424:0] score;

  sra_corr #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_corr (
    .clk          (clk),
    .rst_n_core   (rst_n_corr),
    .test_mode    (test_mode),
    .x_valid      (x_valid),
    .x_index      (x_index),
    .x_pair       (x_pair),
    .y_valid      (y_valid),
    .y_prime      (y_prime),
    .y_row        (y_row),
    .ref_row_pop  (ref_row_pop),
    .score_valid  (score_valid),
    .score_window (score_window),
    .score        (score)
  );

  logic         pk_valid;
  logic [1:0]   pk_window;
  logic [9:0]   pk_shift;
  logic [7:0]   pk_quality;

  sra_peak u_peak (
    .clk          (clk),
    .rst_n_core   (rst_n_peak),
    .test_mode    (test_mode),
    .score_valid  (score_valid),
    .score_window (score_window),
    .score        (score),
    .pk_valid     (pk_valid),
    .pk_window    (pk_window),
    .pk_shift     (pk_shift),
    .pk_quality   (pk_quality)
  );

  // ------------------------------------------------------------------
  // Back end
  // ------------------------------------------------------------------

  logic         lane_stall_next;
  logic         acc_stall_next;
  logic         commit_valid;
  logic [63:0]  commit_shift;
  logic [31:0]  commit_quality;
  logic [7:0]   commit_offset;
  logic         commit_sof;
  logic         strip_start;
  logic         field_bank;
  logic [31:0]  field_quality;
  logic [3:0]   field_keep;
  logic         row_first;
  logic [43:0]  row_low;
  logic [19:0]  row_phase;

  sra_fit #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_fit (
    .clk             (clk),
    .rst_n_core      (rst_n_fit),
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
    .commit_valid    (commit_valid),
    .commit_shift    (commit_shift),
    .commit_quality  (commit_quality),
    .commit_offset   (commit_offset),
    .commit_sof      (commit_sof),
    .strip_start     (strip_start),
    .field_bank      (field_bank),
    .field_quality   (field_quality),
    .field_keep      (field_keep),
    .row_first       (row_first),
    .row_low         (row_low),
    .row_phase       (row_phase)
  );

  logic         rsmp_valid;
  logic [64*LANE_GROUPS-1:0] rsmp_data;

  sra_rsmp #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_rsmp (
    .clk             (clk),
    .rst_n_core      (rst_n_rsmp),
    .test_mode       (test_mode),
    .lane_stall_next (lane_stall_next),
    .strip_start     (strip_start),
    .field_bank      (field_bank),
    .row_first       (row_first),
    .row_low         (row_low),
    .row_phase       (row_phase),
    .live_rd_en      (live_rd_en),
    .live_rd_bank    (live_rd_bank),
    .live_rd_addr    (live_rd_addr),
    .live_rd_data    (live_rd_data),
    .rsmp_valid      (rsmp_valid),
    .rsmp_data       (rsmp_data)
  );

  logic [255:0] psum_head;
  logic         psum_pop;
  logic         acc_push;
  logic [255:0] acc_data;
  logic         acc_last;

  sra_acc #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_acc (
    .clk             (clk),
    .rst_n_core      (rst_n_acc),
    .test_mode       (test_mode),
    .lane_stall_next (lane_stall_next),
    .acc_stall_next  (acc_stall_next),
    .strip_start     (strip_start),
    .field_quality   (field_quality),
    .field_keep      (field_keep),
    .rsmp_valid      (rsmp_valid),
    .rsmp_data       (rsmp_data),
    .psum_head       (psum_head),
    .psum_pop        (psum_pop),
    .acc_push        (acc_push),
    .acc_data        (acc_data),
    .acc_last        (acc_last)
  );

  logic         strip_done;
  logic         psum_tlast_err;

  sra_psum_io u_psum_io (
    .clk             (clk),
    .rst_n_core      (rst_n_psum_io),
    .rst_n_port      (rst_n_core_port),
    .test_mode       (test_mode),
    .s_psum_tdata    (s_psum_tdata),
    .s_psum_tlast    (s_psum_tlast),
    .s_psum_tvalid   (s_psum_tvalid),
    .s_psum_tready   (s_psum_tready),
    .m_psum_tdata    (m_psum_tdata),
    .m_psum_tlast    (m_psum_tlast),
    .m_psum_tvalid   (m_psum_tvalid),
    .m_psum_tready   (m_psum_tready),
    .strip_start     (strip_start),
    .psum_head       (psum_head),
    .psum_pop        (psum_pop),
    .acc_push        (acc_push),
    .acc_data        (acc_data),
    .acc_last        (acc_last),
    .lane_stall_next (lane_stall_next),
    .acc_stall_next  (acc_stall_next),
    .back_ready      (back_ready),
    .strip_done      (strip_done),
    .psum_tlast_err  (psum_tlast_err)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  sra_csr #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_csr (
    .lite_clk          (lite_clk),
    .rst_n_lite        (rst_n_lite),
    .rst_n_lite_port   (rst_n_lite_port),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .clk               (clk),
    .rst_n_core        (rst_n_csr),
    .ev_live_tlast_err (ev_live_tlast_err),
    .ev_ref_tlast_err  (ev_ref_tlast_err),
    .ev_psum_tlast_err (psum_tlast_err),
    .ev_strip_done     (strip_done),
    .field_keep        (field_keep),
    .commit_valid      (commit_valid),
    .commit_shift      (commit_shift),
    .commit_quality    (commit_quality),
    .commit_offset     (commit_offset),
    .commit_sof        (commit_sof),
    .gain_table        (gain_table),
    .quality_floor     (quality_floor),
    .restart_pending   (restart_pending),
    .restart_take      (restart_take),
    .test_mode         (test_mode)
  );

endmodule
