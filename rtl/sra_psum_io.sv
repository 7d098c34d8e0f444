// Partial-sum buffers

module sra_psum_io (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         rst_n_port,
  input  logic         test_mode,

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

  // Accumulator side
  input  logic         strip_start,
  output logic [255:0] psum_head,
  input  logic         psum_pop,
  input  logic         acc_push,
  input  logic [255:0] acc_data,
  input  logic         acc_last,

  output logic         lane_stall_next,
  output logic         acc_stall_next,
  output logic         back_ready,
  output logic         strip_done,
  output logic         psum_tlast_err
);

  localparam int IN_DEPTH = 8;
  // The stall counts this cycle's push but not its take, so two entries cover the stall's latency and the
  // third keeps a full-rate stream moving
  localparam int OUT_DEPTH = 3;
  localparam int STRIP_BEATS = 512;

  // ------------------------------------------------------------------
  // Input buffer of 8 beats, accepting across strips
  // ------------------------------------------------------------------

  logic [255:0] in_data [IN_DEPTH];
  logic [2:0]   in_write;
  logic [2:0]   in_read;
  logic [3:0]   in_count;
  logic [3:0]   in_count_next;
  logic         in_ready;
  logic         in_take;
  logic [8:0]   in_beat;

  assign s_psum_tready = in_ready & rst_n_port;
  assign in_take = s_psum_tvalid & s_psum_tready;
  assign in_count_next = in_count + 4'(in_take) - 4'(psum_pop);
  assign psum_head = in_data[in_read];

  // Write the free entry whenever there is room, so that the late tvalid only moves the pointer
  for (genvar entry = 0; entry < IN_DEPTH; entry++) begin : g_in_entry
    logic         entry_gclk;
    logic [255:0] entry_data;

    sra_clkgate u_gate (
      .clk       (clk),
      .enable    (in_ready & (in_write == 3'(entry))),
      .rst_n     (rst_n_core),
      .test_mode (test_mode),
      .gclk      (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_data <= s_psum_tdata;
    end

    assign in_data[entry] = entry_data;
  end

  // Gate the write pointer and beat count between transfers
  logic in_gclk;

  sra_clkgate u_in_gate (
    .clk       (clk),
    .enable    (in_take),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    if (!rst_n_core) begin
      in_write <= '0;
      in_beat <= '0;
    end else begin
      in_write <= in_write + 1'b1;
      in_beat <= in_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      in_read <= '0;
      in_count <= '0;
      in_ready <= 1'b0;
      psum_tlast_err <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_ready <= (in_count_next < 4'(IN_DEPTH));
      if (psum_pop) begin
        in_read <= in_read + 1'b1;
      end
      psum_tlast_err <= in_take & (s_psum_tlast != (in_beat == 9'(STRIP_BEATS - 1)));
    end
  end

  // ------------------------------------------------------------------
  // Output buffer: entry 0 drives the port
  // ------------------------------------------------------------------

  logic [255:0] out_data [OUT_DEPTH];
  logic [255:0] out_entries [OUT_DEPTH];
  logic         out_last [OUT_DEPTH];
  logic [1:0]   out_fill;
  logic [1:0]   out_kept;
  logic         out_valid;
  logic         out_take;

  // Read the entries through a copy of the whole array, as the FIFO of the correlator does
  assign out_entries = out_data;
  assign m_psum_tdata = out_entries[0];
  assign m_psum_tlast = out_last[0];
  assign m_psum_tvalid = out_valid & rst_n_port;

  // Take without the port's reset gate, which would otherwise reach every entry's enable. A take seen
  // only here in the first cycle of a reset is cleared with the rest of the unit on the next edge.
  assign out_take = out_valid & m_psum_tready;

  assign out_kept = out_fill - 2'(out_take);

  // Shift toward the port on a take, write the new beat behind the kept ones
  // The gates open while a beat is held or arrives, and the take selects the
  // load. A gate enabled by the take itself would put m_psum_tready's input
  // delay in front of a gate clocked about 100 ps ahead of the registers,
  // which misses setup at SS.
  logic out_head_gclk;

  sra_clkgate u_out_head_gate (
    .clk       (clk),
    .enable    (acc_push | out_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (out_head_gclk)
  );

  always_ff @(posedge out_head_gclk) begin
    if (!rst_n_core) begin
      out_data[0] <= '0;
    end else if (acc_push & (out_kept == 2'd0)) begin
      out_data[0] <= acc_data;
    end else if (out_take) begin
      out_data[0] <= out_entries[1];
    end
  end

  // Keep the last flags on the free clock
  // Every gate is open in test mode, and the entries behind the head have no reset, so a gated head flag
  // would carry an unknown value to m_psum_tlast there.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      out_last[0] <= 1'b0;
    end else if (acc_push & (out_kept == 2'd0)) begin
      out_last[0] <= acc_last;
    end else if (out_take) begin
      out_last[0] <= out_last[1];
    end
  end

  for (genvar entry = 1; entry < OUT_DEPTH; entry++) begin : g_out_entry
    logic entry_write;
    logic entry_shift;
    logic entry_gclk;

    assign entry_write = acc_push & (out_kept == 2'(entry));
    assign entry_shift = out_take & (entry < OUT_DEPTH - 1);

    sra_clkgate u_gate (
      .clk       (clk),
      .enable    (acc_push | (out_valid & (entry < OUT_DEPTH - 1))),
      .rst_n     (1'b1),
      .test_mode (test_mode),
      .gclk      (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      if (entry_write) begin
        out_data[entry] <= acc_data;
      end else if (entry_shift) begin
        out_data[entry] <= out_entries[(entry + 1) % OUT_DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (entry_write) begin
        out_last[entry] <= acc_last;
      end else if (entry_shift) begin
        out_last[entry] <= out_last[(entry + 1) % OUT_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      out_fill <= '0;
      out_valid <= 1'b0;
    end else begin
      out_fill <= out_kept + 2'(acc_push);
      out_valid <= (out_kept != 2'd0) | acc_push;
    end
  end

  // ------------------------------------------------------------------
  // Stall, strip end and readiness for the next strip
  // ------------------------------------------------------------------

  logic [9:0] strip_left;
  logic [9:0] strip_left_next;
  logic [3:0] in_kept;
  logic [3:0] in_needed;
  logic       drained;
  logic       drained_next;

  // The accumulator stalls on a full output buffer, the lanes also on missing partial sums
  // Pops of this cycle count at once, arrivals a cycle later
  assign strip_left_next = strip_start ? 10'(STRIP_BEATS) : strip_left - 10'(psum_pop);
  assign in_kept = in_count - 4'(psum_pop);
  assign in_needed = (strip_left_next < 10'd4) ? strip_left_next[3:0] : 4'd4;
  assign acc_stall_next = (3'(out_fill) + 3'(acc_push)) >= 3'(OUT_DEPTH);
  assign lane_stall_next = acc_stall_next | (in_kept < in_needed);

  assign drained_next = strip_start ? 1'b0 : (drained | (out_take & out_last[0]));

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      strip_left <= '0;
      drained <= 1'b1;
      back_ready <= 1'b0;
      strip_done <= 1'b0;
    end else begin
      strip_left <= strip_left_next;
      drained <= drained_next;
      back_ready <= drained_next & (in_count_next >= 4'd4);
      strip_done <= out_take & out_last[0];
    end
  end

endmodule
