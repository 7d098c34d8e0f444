// Stream input ports

module sra_axis_in #(
  parameter int LANE_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         rst_n_port,
  input  logic         test_mode,

  // Live stream
  input  logic [127:0] s_live_tdata,
  input  logic [15:0]  s_live_tuser,
  input  logic         s_live_tlast,
  input  logic         s_live_tvalid,
  output logic         s_live_tready,

  // Reference stream
  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tlast,
  input  logic         s_ref_tvalid,
  output logic         s_ref_tready,

  // Sequencing
  input  logic         live_primed,
  input  logic         back_ready,
  input  logic [1:0]   ref_busy,

  // Header of the strip being offered
  output logic         header_valid,
  output logic [7:0]   header_offset,

  // Accepted live beats
  output logic         live_beat_valid,
  output logic [8:0]   live_beat_index,
  output logic [127:0] live_beat_data,

  // Accepted reference beats
  output logic         ref_beat_valid,
  output logic [8:0]   ref_beat_index,
  output logic         ref_beat_bank,
  output logic [127:0] ref_beat_data,

  // Strip record, loaded when live beat 0 is accepted
  output logic [7:0]   strip_offset,
  output logic         strip_sof,
  output logic         strip_bank,
  input  logic [143:0] gain_table,
  output logic [143:0] gain_snap,
  input  logic [7:0]   quality_floor,
  output logic [7:0]   floor_snap,
  input  logic         restart_pending,
  output logic         restart_take,

  // Pulse in the cycle after live beat 511 is accepted
  output logic         strip_go,

  // Error events
  output logic         ev_live_tlast_err,
  output logic         ev_ref_tlast_err
);

  // ------------------------------------------------------------------
  // Live port
  // ------------------------------------------------------------------

  logic       live_ready;
  logic       live_fire;
  logic [8:0] live_count;
  logic [8:0] live_count_next;
  logic       live_allow_now;
  logic       live_allow_next;

  assign s_live_tready   = live_ready & rst_n_port;
  assign live_fire       = s_live_tvalid & s_live_tready;
  assign live_count_next = live_count + 9'd1;

  // Beat 0 waits for priming and beat 511 for the back end. The ready
  // register looks one beat ahead, so each rule holds from the first cycle.
  assign live_allow_now  = (live_count == 9'd0) ? live_primed : ((live_count != 9'd511) | back_ready);
  // Beat 0 of the next strip is never primed yet when beat 511 goes in.
  assign live_allow_next = (LANE_GROUPS == 2) & (live_count != 9'd511) & ((live_count != 9'd510) | back_ready);

  // With one lane group a beat takes two cycles, so ready drops after each beat
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      live_ready <= 1'b0;
    end else if (live_fire) begin
      live_ready <= live_allow_next;
    end else begin
      live_ready <= live_allow_now;
    end
  end

  // Count the beats on a clock gated while the port is ready
  // A gate enabled by the transfer itself would put the stream's input delay
  // in front of a gate clocked about 100 ps ahead of the registers, which
  // misses setup at SS. The gates of this port open on registered conditions
  // and the transfer selects the load.
  logic live_count_gclk;

  sra_clkgate u_live_count_gate (
    .clk       (clk),
    .enable    (live_ready),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (live_count_gclk)
  );

  always_ff @(posedge live_count_gclk) begin
    if (!rst_n_core) begin
      live_count <= 9'd0;
    end else if (live_fire) begin
      live_count <= live_count_next;
    end
  end

  // Capture the header while beat 0 is offered
  logic header_sof;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      header_valid <= 1'b0;
    end else if (live_fire & (live_count == 9'd0)) begin
      header_valid <= 1'b0;
    end else if (s_live_tvalid & (live_count == 9'd0)) begin
      header_valid <= 1'b1;
    end
  end

  logic header_gclk;

  sra_clkgate u_header_gate (
    .clk       (clk),
    .enable    ((live_count == 9'd0) & ~header_valid),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    if (s_live_tvalid) begin
      header_offset <= s_live_tuser[7:0];
      header_sof    <= s_live_tuser[8];
    end
  end

  // Register the live beat
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      live_beat_valid   <= 1'b0;
      ev_live_tlast_err <= 1'b0;
    end else begin
      live_beat_valid   <= live_fire;
      ev_live_tlast_err <= live_fire & (s_live_tlast ^ (live_count == 9'd511));
    end
  end

  always_ff @(posedge clk) begin
    live_beat_index <= live_count;
    live_beat_data  <= s_live_tdata;
  end

  // Record the strip at beat 0, and start the back end after beat 511
  logic live_take;
  logic take_armed;
  logic first_strip;

  assign live_take = live_fire & (live_count == 9'd0);
  assign take_armed = live_ready & (live_count == 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      first_strip  <= 1'b1;
      strip_bank   <= 1'b1;
      restart_take <= 1'b0;
      strip_go     <= 1'b0;
    end else begin
      restart_take <= live_take & restart_pending;
      strip_go     <= live_fire & (live_count == 9'd511);
      if (live_take) begin
        first_strip <= 1'b0;
        strip_bank  <= ~strip_bank;
      end
    end
  end

  logic strip_gclk;

  sra_clkgate u_strip_gate (
    .clk       (clk),
    .enable    (take_armed),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (strip_gclk)
  );

  always_ff @(posedge strip_gclk) begin
    if (live_take) begin
      strip_offset <= header_offset;
      strip_sof    <= header_sof | first_strip | restart_pending;
    end
  end

  // Copy the gain table and the quality floor one cycle after beat 0 is taken
  // The registered beat 0 opens the gate, so the stream's input delay reaches
  // neither the gate nor the copy registers. The table changes on lite_clk
  // edges, and the copy stays within the cycle around the take in which the
  // order of a GAIN write is free (Interface, Outcome of requests).
  logic gain_gclk;

  sra_clkgate u_gain_gate (
    .clk       (clk),
    .enable    (live_beat_valid & (live_beat_index == 9'd0)),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (gain_gclk)
  );

  always_ff @(posedge gain_gclk) begin
    gain_snap <= gain_table;
    floor_snap <= quality_floor;
  end

  // ------------------------------------------------------------------
  // Reference port
  // ------------------------------------------------------------------

  logic       ref_ready;
  logic       ref_fire;
  logic [8:0] ref_count;
  logic [8:0] ref_count_next;
  logic       ref_write_bank;
  logic       ref_write_bank_next;

  assign s_ref_tready        = ref_ready & rst_n_port;
  assign ref_fire            = s_ref_tvalid & s_ref_tready;
  assign ref_count_next      = ref_count + 9'd1;
  assign ref_write_bank_next = ref_write_bank ^ (ref_count == 9'd511);

  // Hold beat 0 until its bank is released
  // Ready resets low and rises on the first edge after the reset, when the logic behind it runs.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      ref_ready <= 1'b0;
    end else if (ref_fire) begin
      ref_ready <= (ref_count_next != 9'd0) | ~ref_busy[ref_write_bank_next];
    end else begin
      ref_ready <= (ref_count != 9'd0) | ~ref_busy[ref_write_bank];
    end
  end

  // Count the beats and flip the write bank on a clock gated by the transfer
  logic ref_count_gclk;

  sra_clkgate u_ref_count_gate (
    .clk       (clk),
    .enable    (ref_fire),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (ref_count_gclk)
  );

  always_ff @(posedge ref_count_gclk) begin
    if (!rst_n_core) begin
      ref_count      <= 9'd0;
      ref_write_bank <= 1'b0;
    end else begin
      ref_count      <= ref_count_next;
      ref_write_bank <= ref_write_bank_next;
    end
  end

  // Register the reference beat
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      ref_beat_valid   <= 1'b0;
      ev_ref_tlast_err <= 1'b0;
    end else begin
      ref_beat_valid   <= ref_fire;
      ev_ref_tlast_err <= ref_fire & (s_ref_tlast ^ (ref_count == 9'd511));
    end
  end

  always_ff @(posedge clk) begin
    ref_beat_index <= ref_count;
    ref_beat_bank  <= ref_write_bank;
    ref_beat_data  <= s_ref_tdata;
  end

endmodule
