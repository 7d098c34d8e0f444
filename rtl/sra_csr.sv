// Control and status registers

module sra_csr #(
  parameter int LANE_GROUPS = 2
) (
  // AXI4-Lite slave
  input  logic         lite_clk,
  input  logic         rst_n_lite,
  input  logic         rst_n_lite_port,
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

  // Core clock domain
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         ev_live_tlast_err,
  input  logic         ev_ref_tlast_err,
  input  logic         ev_psum_tlast_err,
  input  logic         ev_strip_done,
  input  logic [3:0]   field_keep,
  input  logic         commit_valid,
  input  logic [63:0]  commit_shift,
  input  logic [31:0]  commit_quality,
  input  logic [7:0]   commit_offset,
  input  logic         commit_sof,
  output logic [143:0] gain_table,
  output logic [7:0]   quality_floor,
  output logic         restart_pending,
  input  logic         restart_take,

  // Scan test
  input  logic         test_mode
);

  // Word addresses
  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_CTRL   = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_STRIPS = 10'h003;
  localparam logic [9:0] ADDR_FIT0   = 10'h004;
  localparam logic [9:0] ADDR_FIT1   = 10'h005;
  localparam logic [9:0] ADDR_FIT2   = 10'h006;
  localparam logic [9:0] ADDR_FIT3   = 10'h007;
  localparam logic [9:0] ADDR_OFFSET = 10'h008;
  localparam logic [9:0] ADDR_QFLOOR = 10'h009;
  localparam logic [9:0] ADDR_REJECTS = 10'h00A;
  localparam logic [5:0] GAIN_BLOCK  = 6'h04;

  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h03, 8'(LANE_GROUPS)};

  // AXI4-Lite domain
  logic        slave_open;
  logic        awready_reg;
  logic        wready_reg;
  logic        bvalid_reg;
  logic        arready_reg;
  logic        rvalid_reg;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic [31:0] read_value;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic write_go;

  // Outputs drop as soon as the domain enters reset
  assign s_axil_awready = awready_reg & rst_n_lite_port;
  assign s_axil_wready  = wready_reg & rst_n_lite_port;
  assign s_axil_bvalid  = bvalid_reg & rst_n_lite_port;
  assign s_axil_arready = arready_reg & rst_n_lite_port;
  assign s_axil_rvalid  = rvalid_reg & rst_n_lite_port;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;
  assign s_axil_rdata   = read_data;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire  = s_axil_wvalid & s_axil_wready;
  assign b_fire  = s_axil_bvalid & s_axil_bready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign r_fire  = s_axil_rvalid & s_axil_rready;

  // Carry out the write once both address and data are held
  assign write_go = address_held & data_held;

  // Open the slave on the first edge after the reset
  // The readies reset low and rise only then, because the port gates release one edge before the rest.
  always_ff @(posedge lite_clk) begin
    if (!rst_n_lite) begin
      slave_open <= 1'b0;
    end else begin
      slave_open <= 1'b1;
    end
  end

  // Write channel handshakes
  always_ff @(posedge lite_clk) begin
    if (!rst_n_lite) begin
      awready_reg  <= 1'b0;
      wready_reg   <= 1'b0;
      bvalid_reg   <= 1'b0;
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      if (!slave_open) begin
        awready_reg <= 1'b1;
        wready_reg  <= 1'b1;
      end
      if (aw_fire) begin
        awready_reg  <= 1'b0;
        address_held <= 1'b1;
      end
      if (w_fire) begin
        wready_reg <= 1'b0;
        data_held  <= 1'b1;
      end
      if (write_go) begin
        address_held <= 1'b0;
        data_held    <= 1'b0;
        bvalid_reg   <= 1'b1;
      end
      if (b_fire) begin
        bvalid_reg  <= 1'b0;
        awready_reg <= 1'b1;
        wready_reg  <= 1'b1;
      end
    end
  end

  // Capture write address and data
  logic write_word_gclk;
  logic write_data_gclk;

  sra_clkgate u_write_word_gate (
    .clk       (lite_clk),
    .enable    (aw_fire),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (write_word_gclk)
  );

  sra_clkgate u_write_data_gate (
    .clk       (lite_clk),
    .enable    (w_fire),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (write_data_gclk)
  );

  always_ff @(posedge write_word_gclk) begin
    write_word <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge write_data_gclk) begin
    write_data   <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // Gain table
  logic              gain_write;
  logic [15:0][8:0]  gain_value;
  logic [8:0]        gain_old;
  logic [31:0]       gain_merged;
  logic [8:0]        gain_new;

  assign gain_write = write_go & (write_word[9:4] == GAIN_BLOCK);

  // Merge the strobed bytes into the addressed entry, then clamp the whole word
  assign gain_old           = gain_value[write_word[3:0]];
  assign gain_merged[7:0]   = write_strobe[0] ? write_data[7:0] : gain_old[7:0];
  assign gain_merged[15:8]  = write_strobe[1] ? write_data[15:8] : {7'd0, gain_old[8]};
  assign gain_merged[23:16] = write_strobe[2] ? write_data[23:16] : 8'd0;
  assign gain_merged[31:24] = write_strobe[3] ? write_data[31:24] : 8'd0;
  assign gain_new           = (gain_merged > 32'd256) ? 9'd256 : gain_merged[8:0];

  for (genvar entry = 0; entry < 16; entry++) begin : g_gain
    logic       gain_gclk;
    logic [8:0] gain_reg;

    sra_clkgate u_gate (
      .clk       (lite_clk),
      .enable    (gain_write & (write_word[3:0] == 4'(entry))),
      .rst_n     (rst_n_lite),
      .test_mode (test_mode),
      .gclk      (gain_gclk)
    );

    always_ff @(posedge gain_gclk) begin
      if (!rst_n_lite) begin
        gain_reg <= 9'(16 * entry);
      end else begin
        gain_reg <= gain_new;
      end
    end

    assign gain_value[entry]        = gain_reg;
    assign gain_table[9*entry +: 9] = gain_reg;
  end

  // Quality floor
  logic floor_write;
  logic floor_gclk;

  assign floor_write = write_go & (write_word == ADDR_QFLOOR) & write_strobe[0];

  sra_clkgate u_floor_gate (
    .clk       (lite_clk),
    .enable    (floor_write),
    .rst_n     (rst_n_lite),
    .test_mode (test_mode),
    .gclk      (floor_gclk)
  );

  always_ff @(posedge floor_gclk) begin
    if (!rst_n_lite) begin
      quality_floor <= 8'd0;
    end else begin
      quality_floor <= write_data[7:0];
    end
  end

  // Command toggles
  logic restart_toggle;
  logic clear_toggle;
  logic ctrl_write;

  assign ctrl_write = write_go & (write_word == ADDR_CTRL) & write_strobe[0];

  always_ff @(posedge lite_clk) begin
    if (!rst_n_lite) begin
      restart_toggle <= 1'b0;
      clear_toggle   <= 1'b0;
    end else if (ctrl_write) begin
      restart_toggle <= restart_toggle ^ write_data[0];
      clear_toggle   <= clear_toggle ^ write_data[1];
    end
  end

  // Read channel handshakes
  always_ff @(posedge lite_clk) begin
    if (!rst_n_lite) begin
      arready_reg <= 1'b0;
      rvalid_reg  <= 1'b0;
      read_held   <= 1'b0;
    end else begin
      if (!slave_open) begin
        arready_reg <= 1'b1;
      end
      if (ar_fire) begin
        arready_reg <= 1'b0;
        read_held   <= 1'b1;
      end
      if (read_held) begin
        read_held  <= 1'b0;
        rvalid_reg <= 1'b1;
      end
      if (r_fire) begin
        rvalid_reg  <= 1'b0;
        arready_reg <= 1'b1;
      end
    end
  end

  // Capture read address and data
  logic read_word_gclk;
  logic read_data_gclk;

  sra_clkgate u_read_word_gate (
    .clk       (lite_clk),
    .enable    (ar_fire),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (read_word_gclk)
  );

  sra_clkgate u_read_data_gate (
    .clk       (lite_clk),
    .enable    (read_held),
    .rst_n     (rst_n_lite),
    .test_mode (test_mode),
    .gclk      (read_data_gclk)
  );

  always_ff @(posedge read_word_gclk) begin
    read_word <= s_axil_araddr[11:2];
  end

  always_ff @(posedge read_data_gclk) begin
    if (!rst_n_lite) begin
      read_data <= 32'd0;
    end else begin
      read_data <= read_value;
    end
  end

  // Core clock domain
  logic        reset_tail;
  logic        command_quiet;
  logic        restart_seen;
  logic        clear_seen;
  logic        restart_event;
  logic        clear_event;
  logic [2:0]  status;
  logic [2:0]  status_set;
  logic [31:0] strips;
  logic        commit_gclk;
  logic [3:0][23:0] fit;
  logic [8:0]  offset_record;
  logic [2:0]  left_out;
  logic [2:0]  strip_rejects;
  logic [3:0]  low_sum;
  logic [28:0] high_next;
  logic [31:0] rejects;
  logic        rejects_gclk;
  logic        lost;

  // Extend either reset by one receiver clock
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      reset_tail <= 1'b1;
    end else begin
      reset_tail <= ~rst_n_lite;
    end
  end

  assign command_quiet = ~rst_n_core | ~rst_n_lite | reset_tail;

  // Receive the command toggles
  // The copies follow the toggles on every edge and carry no reset of their
  // own. While either reset is active they reload without raising an event.
  always_ff @(posedge clk) begin
    restart_seen <= restart_toggle;
    clear_seen   <= clear_toggle;
  end

  assign restart_event = (restart_toggle ^ restart_seen) & ~command_quiet;
  assign clear_event   = (clear_toggle ^ clear_seen) & ~command_quiet;

  // Hold a restart until a strip takes it
  // A new command in the cycle of a take stays pending for the next strip.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= restart_event | (restart_pending & ~restart_take);
    end
  end

  // Error flags and strip count, with events of the clear cycle kept
  assign status_set = {ev_psum_tlast_err, ev_ref_tlast_err, ev_live_tlast_err};

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      status <= 3'd0;
      strips <= 32'd0;
    end else if (clear_event) begin
      status <= status_set;
      strips <= {31'd0, ev_strip_done};
    end else begin
      status <= status | status_set;
      strips <= strips + {31'd0, ev_strip_done};
    end
  end

  // Count the left-out windows of the strip that leaves
  // The keep bits still belong to that strip in the cycle before the done
  // pulse and in its cycle. The next strip loads its own only after its beat
  // 511, which waits for this strip's last beat to be taken, and the done pulse
  // comes a cycle after that take. The count is registered a cycle ahead, so
  // the keep bits in the fit need not reach the adder within one cycle.
  always_comb begin
    left_out = 3'd0;
    for (int window = 0; window < 4; window++) begin
      left_out = left_out + 3'(~field_keep[window]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      strip_rejects <= 3'd0;
    end else begin
      strip_rejects <= left_out;
    end
  end

  // Lost strip: loaded at each counted strip with whether it left out all four
  // windows, whose count is registered a cycle ahead (bit 2 marks four). An
  // event in the cycle of a clear is counted after it.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      lost <= 1'b0;
    end else if (ev_strip_done) begin
      lost <= strip_rejects[2];
    end else if (clear_event) begin
      lost <= 1'b0;
    end
  end

  sra_clkgate u_rejects_gate (
    .clk       (clk),
    .enable    (ev_strip_done | clear_event),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (rejects_gclk)
  );

  // Add the count as a 3-bit sum and a carry into the upper bits
  // The upper 29 bits are incremented beside the sum and chosen by its carry,
  // so the count reaches the register through a few cells only.
  assign low_sum = {1'b0, rejects[2:0]} + {1'b0, strip_rejects};
  assign high_next = low_sum[3] ? rejects[31:3] + 29'd1 : rejects[31:3];

  always_ff @(posedge rejects_gclk) begin
    if (!rst_n_core) begin
      rejects <= 32'd0;
    end else if (clear_event) begin
      rejects <= ev_strip_done ? 32'(strip_rejects) : 32'd0;
    end else if (ev_strip_done) begin
      rejects <= {high_next, low_sum[2:0]};
    end
  end

  // Commit record
  sra_clkgate u_commit_gate (
    .clk       (clk),
    .enable    (commit_valid),
    .rst_n     (rst_n_core),
    .test_mode (test_mode),
    .gclk      (commit_gclk)
  );

  always_ff @(posedge commit_gclk) begin
    if (!rst_n_core) begin
      fit           <= '0;
      offset_record <= 9'd0;
    end else begin
      for (int window = 0; window < 4; window++) begin
        fit[window] <= {commit_quality[8*window +: 8], commit_shift[16*window +: 16]};
      end
      offset_record <= {commit_sof, commit_offset};
    end
  end

  // Register read
  // Core registers are sampled directly because both clocks are timed as one
  // synchronous pair. Each register is loaded whole, so a read never mixes values.
  always_comb begin
    read_value = 32'd0;
    if (read_word[9:4] == GAIN_BLOCK) begin
      read_value = {23'd0, gain_value[read_word[3:0]]};
    end else begin
      case (read_word)
        ADDR_ID:     read_value = ID_VALUE;
        ADDR_STATUS: read_value = {28'd0, lost, status};
        ADDR_STRIPS: read_value = strips;
        ADDR_FIT0:   read_value = {8'd0, fit[0]};
        ADDR_FIT1:   read_value = {8'd0, fit[1]};
        ADDR_FIT2:   read_value = {8'd0, fit[2]};
        ADDR_FIT3:   read_value = {8'd0, fit[3]};
        ADDR_OFFSET: read_value = {23'd0, offset_record};
        ADDR_QFLOOR: read_value = {24'd0, quality_floor};
        ADDR_REJECTS: read_value = rejects;
        default:     read_value = 32'd0;
      endcase
    end
  end

endmodule
