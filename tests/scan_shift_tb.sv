// Scan shift simulation

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS        = 16;
  localparam int  MAX_LENGTH    = 8192;
  localparam int  RANDOM_BITS   = 64;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  REPORT_EVERY  = 1000;
  localparam int  SHOWN_ERRORS  = 4;
  localparam real SHIFT_HALF    = 2.0;
  localparam real CLK_HALF      = 0.333333;
  localparam real SAMPLE_DELAY  = 0.05;

  // Clocks, resets and test controls
  logic clk        = 1'b0;
  logic lite_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic lite_rst_n = 1'b1;
  logic test_mode  = 1'b1;
  logic scan_en    = 1'b1;
  logic [15:0] scan_in = '0;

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

  // Outputs
  wire         s_live_tready;
  wire         s_ref_tready;
  wire         s_psum_tready;
  wire [255:0] m_psum_tdata;
  wire         m_psum_tlast;
  wire         m_psum_tvalid;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire [15:0]  scan_out;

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

  int length [CHAINS];
  bit inversion [CHAINS];
  bit seen [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures;
  int checks;
  int longest;

  function automatic void fail(string step, string detail);
    failures++;
    $error("%s: %s at %0.3f ns", step, detail, $realtime);
  endfunction

  // Bit t of a chain's stream: alternating, a walking one, a walking zero,
  // then a pseudo-random run seeded by the chain, and alternating to the end
  function automatic bit stream_bit(int chain, int cycle);
    int span;
    logic [15:0] lfsr;
    span = length[chain];
    if (cycle < span) begin
      return cycle[0];
    end
    if (cycle < 2 * span) begin
      return cycle == span;
    end
    if (cycle < 3 * span) begin
      return cycle != 2 * span;
    end
    if (cycle < 3 * span + RANDOM_BITS) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int step = 3 * span; step < cycle; step++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      return lfsr[15];
    end
    return cycle[0];
  endfunction

  // Read the chain table written from the stitched netlist
  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_inversion;
    int fields;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail("chain table", {"cannot open ", path});
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d", chain, chain_length, chain_inversion);
      if (fields != 3 || chain < 0 || chain >= CHAINS) begin
        fail("chain table", {"cannot read the line ", line});
        continue;
      end
      if (seen[chain]) begin
        fail("chain table", $sformatf("chain %0d is listed twice", chain));
      end
      if (chain_length < 1 || chain_length > MAX_LENGTH) begin
        fail("chain table", $sformatf("chain %0d has length %0d", chain, chain_length));
      end
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      inversion[chain] = chain_inversion[0];
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!seen[index]) begin
        fail("chain table", $sformatf("chain %0d is missing", index));
      end
    end
  endtask

  // One shift cycle: drive scan_in, strobe scan_out before the rising edge,
  // then pulse both clocks together
  task automatic shift_cycle(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, cycle);
    end
    #(SHIFT_HALF);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (cycle < length[chain]) begin
        continue;
      end
      expected = stream_bit(chain, cycle - length[chain]) ^ inversion[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= SHOWN_ERRORS) begin
          fail($sformatf("chain %0d", chain),
               $sformatf("cycle %0d: scan_out is %b, expected %b", cycle, scan_out[chain], expected));
        end else begin
          failures++;
        end
      end
    end
    clk      = 1'b1;
    lite_clk = 1'b1;
    #(SHIFT_HALF);
    clk      = 1'b0;
    lite_clk = 1'b0;
  endtask

  // One functional clk cycle, with lite_clk rising on every second clk edge
  task automatic core_cycle();
    #(CLK_HALF);
    clk      = 1'b1;
    lite_clk = ~lite_clk;
    #(CLK_HALF);
    clk      = 1'b0;
  endtask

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

  function automatic void expect_in_reset(string step, bit core, bit lite);
    string names;
    checks++;
    names = open_handshakes(core, lite);
    if (names != "") begin
      fail(step, {"handshake not low in reset:", names});
    end
  endfunction

  function automatic void expect_known(string step);
    checks++;
    if ($isunknown({s_live_tready, s_ref_tready, s_psum_tready, m_psum_tvalid, m_psum_tlast,
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                    s_axil_arready, s_axil_rvalid, s_axil_rresp})) begin
      fail(step, "a control output is unknown");
    end
  endfunction

  // Leave test mode with the clocks stopped: the core must stay in reset for
  // three clk edges and the AXI4-Lite slave for three lite_clk edges
  task automatic leave_test_mode();
    $display("scan_shift: leave test mode");
    scan_en = 1'b0;
    #(SHIFT_HALF);
    test_mode = 1'b0;
    #(SAMPLE_DELAY);
    expect_in_reset("test_mode falls", 1'b1, 1'b1);

    // Clk edges 1 to 7; lite_clk edges fall on the odd ones
    for (int edge_count = 1; edge_count <= 7; edge_count++) begin
      core_cycle();
      if (edge_count <= 3) begin
        expect_in_reset($sformatf("%0d clk edges after test_mode falls", edge_count), 1'b1, 1'b0);
      end
      if (edge_count == 4) begin
        checks++;
        if ({s_live_tready, s_ref_tready, s_psum_tready} === 3'b000) begin
          fail("four clk edges after test_mode falls", "no stream ready rose, the core is still in reset");
        end
      end
      if (edge_count <= 5) begin
        expect_in_reset($sformatf("%0d lite_clk edges after test_mode falls", (edge_count + 1) / 2), 1'b0, 1'b1);
      end
    end

    // Fourth lite_clk edge: the AXI4-Lite slave leaves reset
    checks++;
    if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b111) begin
      fail("four lite_clk edges after test_mode falls", "AXI4-Lite slave not ready, still in reset");
    end

    repeat (SETTLE_CYCLES) begin
      core_cycle();
      expect_known("after test mode");
    end
  endtask

  initial begin
    string table_path;
    int cycles;
    int chain_failures;

    if (!$value$plusargs("chains=%s", table_path)) begin
      fail("setup", "no chain table, give +chains=FILE");
    end else begin
      read_chains(table_path);
    end
    if (failures != 0) begin
      $display("FAIL");
      $finish;
    end

    // Shift long enough that every chain passes all four parts of its stream
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      $display("scan_shift: chain %0d: %0d flops, inversion %0b", chain, length[chain], inversion[chain]);
    end
    cycles = 4 * longest + RANDOM_BITS;
    $display("scan_shift: shifting %0d cycles at 250 MHz", cycles);

    #(SHIFT_HALF);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_cycle(cycle);
      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan_shift: %0d of %0d cycles, %0d mismatches", cycle + 1, cycles, failures);
      end
    end

    // Results of the shift
    chain_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d bits checked, %0d mismatches", chain, checked[chain], mismatches[chain]);
      if (checked[chain] < 3 * length[chain] + RANDOM_BITS) begin
        fail($sformatf("chain %0d", chain), "too few bits checked");
      end
      if (mismatches[chain] != 0) chain_failures++;
    end
    $display("scan_shift: %0d of %0d chains shift correctly", CHAINS - chain_failures, CHAINS);

    leave_test_mode();

    $display("scan_shift: %0d checks after the shift, %0d failures in all", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
