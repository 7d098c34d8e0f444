// Strip sequencer

module sra_ctrl (
  input  logic       clk,
  input  logic       rst_n_core,
  input  logic       test_mode,

  // Header of the strip being offered
  input  logic       header_valid,
  input  logic [7:0] header_offset,

  // Accepted beats
  input  logic       live_beat_valid,
  input  logic [8:0] live_beat_index,
  input  logic       ref_beat_valid,
  input  logic [8:0] ref_beat_index,
  input  logic       ref_beat_bank,

  // Reference rows
  input  logic       ref_row_pop,
  input  logic       ref_row_valid,
  input  logic       ref_row_first,
  input  logic       y_valid,
  input  logic       y_first,

  // Sequencing
  output logic       live_primed,
  output logic [1:0] ref_busy,

  // Reference row reads
  output logic       ref_rd_en,
  output logic       ref_rd_bank,
  output logic [7:0] ref_rd_addr,
  output logic       ref_rd_prime,
  output logic       ref_rd_first
);

  // Rows off-8 to off+263 of the reference strip are read in order. The
  // first 16 prime the correlator windows and the rest run at most six rows
  // ahead of the live samples, which covers the nine cycles from a pop to the
  // row that it makes room for.
  localparam int PRIME_ROWS = 16;
  localparam int LAST_ROW   = PRIME_ROWS + 255;
  localparam int AHEAD      = 6;

  logic [1:0] ref_done;
  logic       read_bank;
  logic       reading;
  logic [8:0] row_count;
  logic [9:0] row;
  logic [2:0] ahead;
  logic       start;
  logic [8:0] issue_count;
  logic [9:0] issue_row;
  logic       priming;
  logic       issue;
  logic       finish;

  // Issue the first row in the cycle the strip starts
  assign start       = ~reading & header_valid & ref_done[read_bank];
  assign issue_count = start ? 9'd0 : row_count;
  assign issue_row   = start ? {{2{header_offset[7]}}, header_offset} - 10'd8 : row;
  assign priming     = issue_count < 9'(PRIME_ROWS);
  assign issue       = start | (reading & (priming | (ahead < 3'(AHEAD))));
  assign finish      = issue & (issue_count == 9'(LAST_ROW));

  // Walk the rows of one strip, on clocks gated by the row issue
  logic walk_gclk;
  logic row_gclk;

  sra_clkgate u_walk_gate (
    .clk       (clk),
    .enable    (issue),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (walk_gclk)
  );

  sra_clkgate u_row_gate (
    .clk       (clk),
    .enable    (issue),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (row_gclk)
  );

  always_ff @(posedge walk_gclk) begin
    if (!rst_n_core) begin
      reading   <= 1'b0;
      read_bank <= 1'b0;
      row_count <= 9'd0;
    end else begin
      reading   <= ~finish;
      row_count <= issue_count + 9'd1;
      if (finish) begin
        read_bank <= ~read_bank;
      end
    end
  end

  always_ff @(posedge row_gclk) begin
    row <= issue_row + 10'd1;
  end

  // Count the rows read ahead
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      ahead <= 3'd0;
    end else begin
      ahead <= ahead + {2'd0, issue & ~priming} - {2'd0, ref_row_pop};
    end
  end

  // Request the row, clamped to the strip
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      ref_rd_en <= 1'b0;
    end else begin
      ref_rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    ref_rd_bank  <= read_bank;
    ref_rd_addr  <= issue_row[9] ? 8'd0 : (issue_row[8] ? 8'd255 : issue_row[7:0]);
    ref_rd_prime <= priming;
    ref_rd_first <= issue_count == 9'(PRIME_ROWS);
  end

  // Track the reference bank of the arriving live strip
  // Its last row is read some beats before live beat 511. The bank is freed
  // only with that beat, so a reference strip is never taken two strips ahead
  // of the live stream.
  logic live_ref_bank;
  logic release_bank;

  assign release_bank = live_beat_valid & (live_beat_index == 9'd511);

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      live_ref_bank <= 1'b0;
    end else if (release_bank) begin
      live_ref_bank <= ~live_ref_bank;
    end
  end

  // Mark each reference bank busy from beat 0 until it is freed
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      ref_busy <= 2'b00;
      ref_done <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (release_bank & (live_ref_bank == 1'(bank))) begin
          ref_busy[bank] <= 1'b0;
          ref_done[bank] <= 1'b0;
        end else if (ref_beat_valid & (ref_beat_bank == 1'(bank))) begin
          if (ref_beat_index == 9'd0) begin
            ref_busy[bank] <= 1'b1;
          end
          if (ref_beat_index == 9'd511) begin
            ref_done[bank] <= 1'b1;
          end
        end
      end
    end
  end

  // Open live beat 0 as the first row after priming leaves the bank
  // Its binned row reaches the correlator two cycles later, one cycle ahead of
  // beat 0's first sample. Priming starts once beat 0's header is held, in the
  // second cycle after live beat 511 at the earliest, so beat 0 is accepted at
  // T+24 at the earliest. Window 3's peak reads the strip record and the gain
  // copy that beat 0 replaces, so it must come by then, as the fit checks.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      live_primed <= 1'b0;
    end else if (ref_row_valid & ref_row_first) begin
      live_primed <= 1'b1;
    end else if (live_beat_valid & (live_beat_index == 9'd0)) begin
      live_primed <= 1'b0;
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

  // Check that the binned first row is queued by the cycle after beat 0
  always_ff @(posedge clk) begin
    if (rst_n_core & checks_on & ~test_mode & y_valid & y_first) begin
      assert (live_primed)
        else $error("live beat 0 accepted before the first reference row reached the correlator");
    end
  end

endmodule
