// REJECTS counter check

module sra_rejects_check (
  input logic         lite_clk,
  input logic         rst_n_lite,
  input logic         rst_n_lite_port,
  input logic [11:0]  s_axil_awaddr,
  input logic         s_axil_awvalid,
  input logic [31:0]  s_axil_wdata,
  input logic [3:0]   s_axil_wstrb,
  input logic         s_axil_wvalid,
  input logic         s_axil_bready,
  input logic [11:0]  s_axil_araddr,
  input logic         s_axil_arvalid,
  input logic         s_axil_rready,
  input logic         clk,
  input logic         rst_n_core,
  input logic         ev_live_tlast_err,
  input logic         ev_ref_tlast_err,
  input logic         ev_psum_tlast_err,
  input logic         ev_strip_done,
  input logic [3:0]   field_keep,
  input logic         commit_valid,
  input logic [63:0]  commit_shift,
  input logic [31:0]  commit_quality,
  input logic [7:0]   commit_offset,
  input logic         commit_sof,
  input logic         restart_take,
  input logic         test_mode
);

  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [143:0] gain_table;
  logic [7:0]   quality_floor;
  logic         restart_pending;

  sra_csr dut (.*);

  // Compute the next REJECTS from the count as a whole 32-bit add
  logic [31:0] rejects_next;

  always_comb begin
    if (!rst_n_core) begin
      rejects_next = 32'd0;
    end else if (dut.clear_event) begin
      rejects_next = ev_strip_done ? 32'(dut.strip_rejects) : 32'd0;
    end else if (ev_strip_done) begin
      rejects_next = dut.rejects + 32'(dut.strip_rejects);
    end else begin
      rejects_next = dut.rejects;
    end
  end

  // Sample it on every edge of the core clock
  // The expected value bypasses the clock gate and is compared on every solver step, so a
  // gate that stays shut when REJECTS must change, or a change between edges, fails too.
  logic        edge_seen = 1'b0;
  logic [31:0] rejects_expected;

  always_ff @(posedge clk) begin
    edge_seen        <= 1'b1;
    rejects_expected <= rejects_next;
  end

  // Start from a count that a strip can leave
  always_comb begin
    if (!edge_seen) begin
      assume (dut.strip_rejects <= 3'd4);
    end
  end

  // Compare on every step once an edge has passed
  // The count is checked too, so the start assumption holds on every later step.
  always_comb begin
    if (edge_seen) begin
      assert (dut.rejects == rejects_expected);
      assert (dut.strip_rejects <= 3'd4);
    end
  end

endmodule
