// Four-state reset simulation

`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real CLK_HALF      = 0.333333;
  localparam real SAMPLE_DELAY  = 0.05;
  localparam int  RESET_EDGES   = 4;
  localparam int  SETTLE_CYCLES = 8;
  localparam real TIME_LIMIT    = 1000.0;

  // Clocks, resets and test controls
  logic clk        = 1'b0;
  logic lite_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic lite_rst_n = 1'b1;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

  // Inputs held idle
  logic [127:0] s_live_tdata   = '0;
  logic [15:0]  s_live_tuser   = '0;
  logic         s_live_tlast   = 1'b0;
  logic         s_live_tvalid  = 1'b0;
  logic [127:0] s_ref_tdata    = '0;
  logic         s_ref_tlast    = 1'b0;
  logic         s_ref_tvalid   = 1'b0;
  logic [255:0] s_psum_tdata   = '0;
  logic         s_psum_tlast   = 1'b0;
  logic         s_psum_tvalid  = 1'b0;
  logic         m_psum_tready  = 1'b1;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_bready  = 1'b1;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready  = 1'b1;
  logic [15:0]  scan_in        = '0;

  // Outputs
  logic         s_live_tready;
  logic         s_ref_tready;
  logic         s_psum_tready;
  logic [255:0] m_psum_tdata;
  logic         m_psum_tlast;
  logic         m_psum_tvalid;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [15:0]  scan_out;

  sra dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_live_tdata   (s_live_tdata),
    .s_live_tuser   (s_live_tuser),
    .s_live_tlast   (s_live_tlast),
    .s_live_tvalid  (s_live_tvalid),
    .s_live_tready  (s_live_tready),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tlast    (s_ref_tlast),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_psum_tdata   (s_psum_tdata),
    .s_psum_tlast   (s_psum_tlast),
    .s_psum_tvalid  (s_psum_tvalid),
    .s_psum_tready  (s_psum_tready),
    .m_psum_tdata   (m_psum_tdata),
    .m_psum_tlast   (m_psum_tlast),
    .m_psum_tvalid  (m_psum_tvalid),
    .m_psum_tready  (m_psum_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Raise lite_clk on every second clk edge in the same blocking step, so
  // that the clock-gated registers see both clocks without a race
  always begin
    #(CLK_HALF);
    clk      = 1'b1;
    lite_clk = ~lite_clk;
    #(CLK_HALF);
    clk      = 1'b0;
  end

  int checks;
  int failures;

  // Name every control output that is X or Z
  function automatic string unknown_outputs(bit core, bit lite);
    string names;
    names = "";
    if (core) begin
      if ($isunknown(s_live_tready)) names = {names, " s_live_tready"};
      if ($isunknown(s_ref_tready)) names = {names, " s_ref_tready"};
      if ($isunknown(s_psum_tready)) names = {names, " s_psum_tready"};
      if ($isunknown(m_psum_tvalid)) names = {names, " m_psum_tvalid"};
      if ($isunknown(m_psum_tlast)) names = {names, " m_psum_tlast"};
    end
    if (lite) begin
      if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
      if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
      if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
      if ($isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
      if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
      if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
      if ($isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
    end
    for (int chain = 0; chain < 16; chain++) begin
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    return names;
  endfunction

  // Name every ready or valid output that is not exactly 0
  function automatic string open_handshakes(bit core, bit lite);
    string names;
    names = "";
    if (core) begin
      if (s_live_tready !== 1'b0) names = {names, " s_live_tready"};
      if (s_ref_tready !== 1'b0) names = {names, " s_ref_tready"};
      if (s_psum_tready !== 1'b0) names = {names, " s_psum_tready"};
      if (m_psum_tvalid !== 1'b0) names = {names, " m_psum_tvalid"};
    end
    if (lite) begin
      if (s_axil_awready !== 1'b0) names = {names, " s_axil_awready"};
      if (s_axil_wready !== 1'b0) names = {names, " s_axil_wready"};
      if (s_axil_bvalid !== 1'b0) names = {names, " s_axil_bvalid"};
      if (s_axil_arready !== 1'b0) names = {names, " s_axil_arready"};
      if (s_axil_rvalid !== 1'b0) names = {names, " s_axil_rvalid"};
    end
    return names;
  endfunction

  function automatic void fail(string step, string detail);
    failures++;
    $error("%s: %s at %0.3f ns", step, detail, $realtime);
  endfunction

  function automatic void expect_known(string step, bit core, bit lite);
    string names;
    checks++;
    names = unknown_outputs(core, lite);
    if (names != "") begin
      fail(step, {"unknown outputs:", names});
    end
  endfunction

  function automatic void expect_in_reset(string step, bit core, bit lite);
    string names;
    checks++;
    names = open_handshakes(core, lite);
    if (names != "") begin
      fail(step, {"handshake not low in reset:", names});
    end
  endfunction

  // Check the outputs at every falling clk edge for a few cycles
  task automatic settle(string step, bit core, bit lite);
    int failures_before;
    failures_before = failures;
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
      expect_known(step, core, lite);
    end
    if (failures == failures_before) begin
      $display("reset_xsim: %s: outputs known for %0d cycles", step, SETTLE_CYCLES);
    end else begin
      $display("reset_xsim: %s: %0d failed checks", step, failures - failures_before);
    end
  endtask

  // Wait for one rising edge of a domain's clock
  task automatic domain_edge(bit lite);
    if (lite) @(posedge lite_clk);
    else @(posedge clk);
  endtask

  // Hold one reset pin low for exactly the minimum count of its own clock
  // edges, then wait for the synchronizer, which test mode bypasses
  task automatic reset_domain(string step, bit lite);
    string domain;
    domain = lite ? "lite_clk" : "clk";
    @(negedge clk);
    if (lite) lite_rst_n = 1'b0;
    else rst_n = 1'b0;
    #(SAMPLE_DELAY);
    expect_in_reset({step, ", at assertion"}, !lite, lite);
    repeat (RESET_EDGES) begin
      domain_edge(lite);
      #(SAMPLE_DELAY);
      expect_in_reset({step, ", during reset"}, !lite, lite);
    end
    @(negedge clk);
    if (lite) lite_rst_n = 1'b1;
    else rst_n = 1'b1;
    if (!test_mode) begin
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        domain_edge(lite);
        #(SAMPLE_DELAY);
        expect_in_reset({step, $sformatf(", %0d ", edge_count), domain, " edges after release"}, !lite, lite);
      end
      domain_edge(lite);
    end
  endtask

  task automatic reset_step(string step, bit core, bit lite, bit core_known, bit lite_known);
    $display("reset_xsim: %s (test_mode=%0b)", step, test_mode);
    fork
      if (core) reset_domain(step, 1'b0);
      if (lite) reset_domain(step, 1'b1);
    join
    settle(step, core_known, lite_known);
  endtask

  // After test_mode falls each domain stays in reset for two edges of its own clock
  task automatic leave_test_mode();
    $display("reset_xsim: leave test mode");
    @(negedge clk);
    test_mode = 1'b0;
    #(SAMPLE_DELAY);
    expect_in_reset("test_mode falls", 1'b1, 1'b1);
    fork
      begin
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge clk);
          #(SAMPLE_DELAY);
          expect_in_reset($sformatf("%0d clk edges after test_mode falls", edge_count), 1'b1, 1'b0);
        end
        @(posedge clk);
        #(SAMPLE_DELAY);
        checks++;
        if ({s_live_tready, s_ref_tready, s_psum_tready} === 3'b000) begin
          fail("four clk edges after test_mode falls", "no stream ready rose, the core is still in reset");
        end
      end
      begin
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge lite_clk);
          #(SAMPLE_DELAY);
          expect_in_reset($sformatf("%0d lite_clk edges after test_mode falls", edge_count), 1'b0, 1'b1);
        end
        @(posedge lite_clk);
        #(SAMPLE_DELAY);
        checks++;
        if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b111) begin
          fail("four lite_clk edges after test_mode falls", "AXI4-Lite slave not ready, still in reset");
        end
      end
    join
    settle("after test mode", 1'b1, 1'b1);
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("reset_xsim: time limit of %0.1f ns reached", TIME_LIMIT);
    $display("FAIL");
    $finish;
  end

  initial begin
    string unknown;
    bit start_in_test_mode;

    start_in_test_mode = $test$plusargs("test_mode");
    test_mode = start_in_test_mode;
    $display("reset_xsim: start from X with test_mode=%0b", test_mode);

    // Show that the run really starts from X
    repeat (4) @(negedge clk);
    unknown = unknown_outputs(1'b1, 1'b1);
    checks++;
    if (unknown == "") begin
      fail("start", "no output is unknown before any reset, so the run is not a four-state run from X");
    end else begin
      $display("reset_xsim: unknown before reset:%s", unknown);
    end

    reset_step("core reset alone", 1'b1, 1'b0, 1'b1, 1'b0);
    reset_step("lite reset alone", 1'b0, 1'b1, 1'b1, 1'b1);
    reset_step("both resets", 1'b1, 1'b1, 1'b1, 1'b1);

    // Enter test mode with the pins high, then reset through the bypass
    if (!test_mode) begin
      @(negedge clk);
      test_mode = 1'b1;
      settle("enter test mode", 1'b1, 1'b1);
      reset_step("both resets in test mode", 1'b1, 1'b1, 1'b1, 1'b1);
    end

    leave_test_mode();

    $display("reset_xsim: %0d checks, %0d failed", checks, failures);
    // Failed checks raised $error, which sets the exit status
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
