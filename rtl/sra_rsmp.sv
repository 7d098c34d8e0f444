// Resampler

module sra_rsmp #(
  parameter int LANE_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         test_mode,
  input  logic         lane_stall_next,

  // Strip field and per-row source position
  input  logic         strip_start,
  input  logic         field_bank,
  input  logic         row_first,
  input  logic [43:0]  row_low,
  input  logic [19:0]  row_phase,

  // Live bank read port
  output logic [3:0]   live_rd_en,
  output logic         live_rd_bank,
  output logic [31:0]  live_rd_addr,
  input  logic [255:0] live_rd_data,

  // Resampled samples, group g lane j at [64g+16j+15:64g+16j]
  output logic         rsmp_valid,
  output logic [64*LANE_GROUPS-1:0] rsmp_data
);

  localparam int TICK = 4 / LANE_GROUPS;
  localparam int COLUMN_BITS = $clog2(TICK);
  // Row 0's last read lands in the buffer 8 cycles after row_first, and the first consumer starts then
  localparam int CONSUME_START = 8;
  localparam int CONSUME_CYCLES = 256 * TICK;
  localparam int DELAY = (LANE_GROUPS == 2) ? 5 : 7;
  localparam logic [10:0] PICK_FIRST = 11'(CONSUME_START - 1);
  localparam logic [10:0] PICK_LAST = 11'(CONSUME_START + CONSUME_CYCLES - 2);

  (* keep *) logic       stall_control;
  (* keep *) logic [3:0] stall_column;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      stall_control <= 1'b0;
      stall_column <= '0;
    end else begin
      stall_control <= lane_stall_next;
      stall_column <= {4{lane_stall_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      live_rd_bank <= 1'b0;
    end else begin
      live_rd_bank <= field_bank;
    end
  end

  // ------------------------------------------------------------------
  // Per column: row fetch, row buffer, delay to the lanes
  // ------------------------------------------------------------------

  logic [63:0] row_buffer [4][8];
  logic [2:0]  pick_slot_column [4];
  logic [4:0]  pick_phase_column [4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic signed [10:0] low;
    logic signed [10:0] fetch_next;
    logic               fetch_on;
    logic signed [10:0] fetch_row;
    logic signed [11:0] fetch_ahead;
    logic               fetch_want;
    logic [2:0]         request_slot;
    logic               return_valid [3];
    logic [2:0]         return_slot [3];
    logic [7:0]         delay_data [DELAY];

    assign low = row_low[11 * column +: 11];

    // Gate the next fetch row and the delay line while the column stalls
    logic fetch_gclk;
    logic delay_gclk;

    sra_clkgate u_fetch_gate (
      .clk       (clk),
      .enable    (~strip_start & ~stall_column[column]),
      .rst_n     (rst_n_core),
      .test_mode (test_mode),
      .gclk      (fetch_gclk)
    );

    sra_clkgate u_delay_gate (
      .clk       (clk),
      .enable    (~stall_column[column]),
      .rst_n     (rst_n_core),
      .test_mode (test_mode),
      .gclk      (delay_gclk)
    );

    // Fetch rows in order while the row is at most the current row's last tap i+2
    assign fetch_row = row_first ? low : fetch_next;
    assign fetch_ahead = 12'(fetch_row) - 12'(low);
    assign fetch_want = (row_first | fetch_on) & (fetch_ahead <= 12'sd3);

    always_ff @(posedge fetch_gclk) begin
      if (!rst_n_core) begin
        fetch_next <= '0;
      end else begin
        fetch_next <= fetch_want ? fetch_row + 11'sd1 : fetch_row;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_core) begin
        fetch_on <= 1'b0;
        live_rd_en[column] <= 1'b0;
        live_rd_addr[8 * column +: 8] <= '0;
        request_slot <= '0;
      end else begin
        live_rd_en[column] <= fetch_want & ~stall_column[column];
        if (fetch_row < 0) begin
          live_rd_addr[8 * column +: 8] <= 8'd0;
        end else if (fetch_row > 255) begin
          live_rd_addr[8 * column +: 8] <= 8'd255;
        end else begin
          live_rd_addr[8 * column +: 8] <= fetch_row[7:0];
        end
        request_slot <= fetch_row[2:0];
        if (strip_start) begin
          fetch_on <= 1'b0;
        end else if (~stall_column[column] & row_first) begin
          fetch_on <= 1'b1;
        end
      end
    end

    // Follow each read for its three cycles of latency
    always_ff @(posedge clk) begin
      if (!rst_n_core) begin
        for (int stage = 0; stage < 3; stage++) begin
          return_valid[stage] <= 1'b0;
          return_slot[stage] <= '0;
        end
      end else begin
        return_valid[0] <= live_rd_en[column];
        return_slot[0] <= request_slot;
        for (int stage = 1; stage < 3; stage++) begin
          return_valid[stage] <= return_valid[stage - 1];
          return_slot[stage] <= return_slot[stage - 1];
        end
      end
    end

    // Write the returning row into slot row mod 8
    // The lanes read a row three ticks after the fetch of its last tap, and a row advances by at most four
    // in three ticks, so the eight slots never overwrite a row that is still to be read.
    for (genvar slot = 0; slot < 8; slot++) begin : g_buffer_slot
      logic        slot_gclk;
      logic [63:0] slot_data;

      sra_clkgate u_gate (
        .clk       (clk),
        .enable    (return_valid[2] & (return_slot[2] == 3'(slot))),
        .rst_n     (rst_n_core),
        .test_mode (test_mode),
        .gclk      (slot_gclk)
      );

      always_ff @(posedge slot_gclk) begin
        slot_data <= live_rd_data[64 * column +: 64];
      end

      assign row_buffer[column][slot] = slot_data;
    end

    // Delay the first tap slot and the phase until the row's four taps are buffered
    always_ff @(posedge delay_gclk) begin
      if (!rst_n_core) begin
        for (int stage = 0; stage < DELAY; stage++) begin
          delay_data[stage] <= '0;
        end
      end else begin
        delay_data[0] <= {low[2:0], row_phase[5 * column +: 5]};
        for (int stage = 1; stage < DELAY; stage++) begin
          delay_data[stage] <= delay_data[stage - 1];
        end
      end
    end

    assign pick_slot_column[column] = delay_data[DELAY - 1][7:5];
    assign pick_phase_column[column] = delay_data[DELAY - 1][4:0];
  end

  // ------------------------------------------------------------------
  // Sequence: pick one column per group each cycle
  // ------------------------------------------------------------------

  logic                   sequence_run;
  logic [10:0]            sequence_count;
  logic                   pick_now;
  logic [COLUMN_BITS-1:0] pick_column;
  logic [5:0]             valid_pipe;

  logic                   sequence_gclk;

  assign pick_now = sequence_run & (sequence_count >= PICK_FIRST);
  assign pick_column = COLUMN_BITS'(sequence_count + 11'd1 - 11'(CONSUME_START));

  sra_clkgate u_sequence_gate (
    .clk       (clk),
    .enable    (~stall_control & (row_first | sequence_run)),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (sequence_gclk)
  );

  always_ff @(posedge sequence_gclk) begin
    if (!rst_n_core) begin
      sequence_count <= '0;
    end else if (row_first) begin
      sequence_count <= 11'd1;
    end else begin
      sequence_count <= sequence_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sequence_run <= 1'b0;
      valid_pipe <= '0;
    end else if (~stall_control) begin
      valid_pipe <= {valid_pipe[4:0], pick_now};
      if (row_first) begin
        sequence_run <= 1'b1;
      end else if (sequence_run & (sequence_count == PICK_LAST)) begin
        sequence_run <= 1'b0;
      end
    end
  end

  assign rsmp_valid = valid_pipe[5];

  // ------------------------------------------------------------------
  // Lanes: group g takes columns g, g + LANE_GROUPS, ...
  // ------------------------------------------------------------------

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
    logic [2:0] group_slot;
    logic [4:0] group_phase;

    always_comb begin
      group_slot = pick_slot_column[group];
      group_phase = pick_phase_column[group];
      for (int step = 1; step < TICK; step++) begin
        if (pick_column == COLUMN_BITS'(step)) begin
          group_slot = pick_slot_column[group + LANE_GROUPS * step];
          group_phase = pick_phase_column[group + LANE_GROUPS * step];
        end
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [TICK*8*16-1:0] lane_rows;

      for (genvar step = 0; step < TICK; step++) begin : g_step
        for (genvar slot = 0; slot < 8; slot++) begin : g_slot
          assign lane_rows[16 * (8 * step + slot) +: 16] =
            row_buffer[group + LANE_GROUPS * step][slot][16 * lane +: 16];
        end
      end

      sra_rsmp_lane #(
        .COLUMNS (TICK)
      ) u_lane (
        .clk             (clk),
        .rst_n_core      (rst_n_core),
        .test_mode       (test_mode),
        .lane_stall_next (lane_stall_next),
        .pick_slot       (group_slot),
        .pick_column     (pick_column),
        .pick_phase      (group_phase),
        .rows            (lane_rows),
        .sample          (rsmp_data[64 * group + 16 * lane +: 16])
      );
    end
  end

endmodule
