// Strip banks

module sra_strip_buf (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         test_mode,

  // Live beats to write
  input  logic         live_beat_valid,
  input  logic [8:0]   live_beat_index,
  input  logic         live_beat_bank,
  input  logic [127:0] live_beat_data,

  // Live reads for the resampler
  input  logic [3:0]   live_rd_en,
  input  logic         live_rd_bank,
  input  logic [31:0]  live_rd_addr,
  output logic [255:0] live_rd_data,

  // Reference beats to write
  input  logic         ref_beat_valid,
  input  logic [8:0]   ref_beat_index,
  input  logic         ref_beat_bank,
  input  logic [127:0] ref_beat_data,

  // Reference row reads for the correlator
  input  logic         ref_rd_en,
  input  logic         ref_rd_bank,
  input  logic [7:0]   ref_rd_addr,
  input  logic         ref_rd_prime,
  input  logic         ref_rd_first,
  output logic         ref_row_valid,
  output logic         ref_row_prime,
  output logic         ref_row_first,
  output logic [255:0] ref_row_data
);

  // Macro m of a bank holds column m. Beat 2d fills macros 0 and 1 at
  // address d, beat 2d+1 macros 2 and 3. Writes and reads never meet in one
  // bank, so a request picks the write when there is one.

  logic [1:0][3:0]       live_ce;
  logic [1:0][3:0]       live_we;
  logic [7:0]            live_addr  [2][4];
  logic [63:0]           live_wdata [2];
  logic [63:0]           live_rdata [2][4];
  logic [1:0][3:0]       ref_ce;
  logic [1:0][3:0]       ref_we;
  logic [7:0]            ref_addr   [2][4];
  logic [63:0]           ref_wdata  [2];
  logic [63:0]           ref_rdata  [2][4];

  assign live_wdata[0] = live_beat_data[63:0];
  assign live_wdata[1] = live_beat_data[127:64];
  assign ref_wdata[0]  = ref_beat_data[63:0];
  assign ref_wdata[1]  = ref_beat_data[127:64];

  // Steer the requests to each macro
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int column = 0; column < 4; column++) begin
        live_we[bank][column]   = live_beat_valid & (live_beat_bank == 1'(bank)) & (live_beat_index[0] == 1'(column / 2));
        live_ce[bank][column]   = live_we[bank][column] | (live_rd_en[column] & (live_rd_bank == 1'(bank)));
        live_addr[bank][column] = live_we[bank][column] ? live_beat_index[8:1] : live_rd_addr[8*column +: 8];
        ref_we[bank][column]    = ref_beat_valid & (ref_beat_bank == 1'(bank)) & (ref_beat_index[0] == 1'(column / 2));
        ref_ce[bank][column]    = ref_we[bank][column] | (ref_rd_en & (ref_rd_bank == 1'(bank)));
        ref_addr[bank][column]  = ref_we[bank][column] ? ref_beat_index[8:1] : ref_rd_addr;
      end
    end
  end

  // Run the checks only in functional mode, from the unit's first reset after test mode
  // In test mode the unit runs from the reset pin with its clock gates open, and its reset copy still
  // holds the pin's level on the first edge after it. The enable feeds only the checks, so synthesis
  // drops it.
  logic checks_on;

  always_ff @(posedge clk) begin
    checks_on <= ~test_mode & (checks_on | ~rst_n_core);
  end

  // Check that no macro sees a write and a read in one cycle
  // The back end starts a strip in the cycle after live beat 511, so its first reads of a bank trail the
  // last writes into it by only a few cycles.
  always_ff @(posedge clk) begin
    if (rst_n_core & checks_on & ~test_mode) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int column = 0; column < 4; column++) begin
          assert (!(live_we[bank][column] & live_rd_en[column] & (live_rd_bank == 1'(bank))))
            else $error("live bank %0d column %0d written and read in one cycle", bank, column);
          assert (!(ref_we[bank][column] & ref_rd_en & (ref_rd_bank == 1'(bank))))
            else $error("reference bank %0d column %0d written and read in one cycle", bank, column);
        end
      end
    end
  end

  // Instantiate the macros
  sra_sram u_live_b0_m0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[0][0]),
    .we        (live_we[0][0]),
    .addr      (live_addr[0][0]),
    .wdata     (live_wdata[0]),
    .rdata     (live_rdata[0][0])
  );

  sra_sram u_live_b0_m1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[0][1]),
    .we        (live_we[0][1]),
    .addr      (live_addr[0][1]),
    .wdata     (live_wdata[1]),
    .rdata     (live_rdata[0][1])
  );

  sra_sram u_live_b0_m2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[0][2]),
    .we        (live_we[0][2]),
    .addr      (live_addr[0][2]),
    .wdata     (live_wdata[0]),
    .rdata     (live_rdata[0][2])
  );

  sra_sram u_live_b0_m3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[0][3]),
    .we        (live_we[0][3]),
    .addr      (live_addr[0][3]),
    .wdata     (live_wdata[1]),
    .rdata     (live_rdata[0][3])
  );

  sra_sram u_live_b1_m0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[1][0]),
    .we        (live_we[1][0]),
    .addr      (live_addr[1][0]),
    .wdata     (live_wdata[0]),
    .rdata     (live_rdata[1][0])
  );

  sra_sram u_live_b1_m1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[1][1]),
    .we        (live_we[1][1]),
    .addr      (live_addr[1][1]),
    .wdata     (live_wdata[1]),
    .rdata     (live_rdata[1][1])
  );

  sra_sram u_live_b1_m2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[1][2]),
    .we        (live_we[1][2]),
    .addr      (live_addr[1][2]),
    .wdata     (live_wdata[0]),
    .rdata     (live_rdata[1][2])
  );

  sra_sram u_live_b1_m3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (live_ce[1][3]),
    .we        (live_we[1][3]),
    .addr      (live_addr[1][3]),
    .wdata     (live_wdata[1]),
    .rdata     (live_rdata[1][3])
  );

  sra_sram u_ref_b0_m0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[0][0]),
    .we        (ref_we[0][0]),
    .addr      (ref_addr[0][0]),
    .wdata     (ref_wdata[0]),
    .rdata     (ref_rdata[0][0])
  );

  sra_sram u_ref_b0_m1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[0][1]),
    .we        (ref_we[0][1]),
    .addr      (ref_addr[0][1]),
    .wdata     (ref_wdata[1]),
    .rdata     (ref_rdata[0][1])
  );

  sra_sram u_ref_b0_m2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[0][2]),
    .we        (ref_we[0][2]),
    .addr      (ref_addr[0][2]),
    .wdata     (ref_wdata[0]),
    .rdata     (ref_rdata[0][2])
  );

  sra_sram u_ref_b0_m3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[0][3]),
    .we        (ref_we[0][3]),
    .addr      (ref_addr[0][3]),
    .wdata     (ref_wdata[1]),
    .rdata     (ref_rdata[0][3])
  );

  sra_sram u_ref_b1_m0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[1][0]),
    .we        (ref_we[1][0]),
    .addr      (ref_addr[1][0]),
    .wdata     (ref_wdata[0]),
    .rdata     (ref_rdata[1][0])
  );

  sra_sram u_ref_b1_m1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[1][1]),
    .we        (ref_we[1][1]),
    .addr      (ref_addr[1][1]),
    .wdata     (ref_wdata[1]),
    .rdata     (ref_rdata[1][1])
  );

  sra_sram u_ref_b1_m2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[1][2]),
    .we        (ref_we[1][2]),
    .addr      (ref_addr[1][2]),
    .wdata     (ref_wdata[0]),
    .rdata     (ref_rdata[1][2])
  );

  sra_sram u_ref_b1_m3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ref_ce[1][3]),
    .we        (ref_we[1][3]),
    .addr      (ref_addr[1][3]),
    .wdata     (ref_wdata[1]),
    .rdata     (ref_rdata[1][3])
  );

  // Follow each read through the three cycles of the wrapper
  logic [2:0] live_read_bank;
  logic [2:0] ref_read_valid;
  logic [2:0] ref_read_bank;
  logic [2:0] ref_read_prime;
  logic [2:0] ref_read_first;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      ref_read_valid <= 3'd0;
    end else begin
      ref_read_valid <= {ref_read_valid[1:0], ref_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    live_read_bank <= {live_read_bank[1:0], live_rd_bank};
    ref_read_bank  <= {ref_read_bank[1:0], ref_rd_bank};
    ref_read_prime <= {ref_read_prime[1:0], ref_rd_prime};
    ref_read_first <= {ref_read_first[1:0], ref_rd_first};
  end

  // Select the bank that was read
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      live_rd_data[64*column +: 64] = live_read_bank[2] ? live_rdata[1][column] : live_rdata[0][column];
      ref_row_data[64*column +: 64] = ref_read_bank[2] ? ref_rdata[1][column] : ref_rdata[0][column];
    end
  end

  assign ref_row_valid = ref_read_valid[2];
  assign ref_row_prime = ref_read_prime[2];
  assign ref_row_first = ref_read_first[2];

endmodule
