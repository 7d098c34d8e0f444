// Test mode spells during strip traffic

`timescale 1ns/1ps

module test_mode_tb;

  localparam real CLK_HALF       = 0.333333;
  localparam real SAMPLE_DELAY   = 0.25;
  localparam int  BEATS          = 512;
  localparam int  MAX_STRIPS     = 8;
  localparam int  RESET_EDGES    = 4;
  localparam int  SPELL_CYCLES   = 30;
  localparam int  COMMITTED_BEAT = 16;
  localparam int  READ_LIMIT     = 40;
  localparam int  STALL_LIMIT    = 4000;
  localparam int  ROUND_LIMIT    = 8000;
  localparam int  TAIL_CYCLES    = 200;
  localparam int  MAX_SHOWN      = 10;

  // Register map
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_STRIPS  = 12'h00C;
  localparam logic [11:0] REG_FIT     = 12'h010;
  localparam logic [11:0] REG_OFFSET  = 12'h020;
  localparam logic [11:0] REG_QFLOOR  = 12'h024;
  localparam logic [11:0] REG_REJECTS = 12'h028;
  localparam logic [11:0] REG_GAIN    = 12'h100;

  // Input streams
  localparam int LIVE = 0;
  localparam int REF  = 1;
  localparam int PSUM = 2;

  // Clocks, resets and test controls
  logic clk        = 1'b0;
  logic lite_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic lite_rst_n = 1'b1;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

  // Inputs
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

  // Edges since each domain's reset ended
  int core_up = 0;
  int lite_up = 0;

  always @(posedge clk) begin
    if (!rst_n || test_mode) core_up <= 0;
    else if (core_up < 4) core_up <= core_up + 1;
  end

  always @(posedge lite_clk) begin
    if (!lite_rst_n || test_mode) lite_up <= 0;
    else if (lite_up < 4) lite_up <= lite_up + 1;
  end

  // Spells
  // A spell starts a set number of cycles after the live input or m_psum has passed a given beat of the
  // case, and lasts SPELL_CYCLES.
  typedef enum int {ON_LIVE, ON_OUTPUT} anchor_t;

  typedef struct {
    string   name;
    anchor_t anchor;
    int      strip;
    int      beat;
    int      delay;
    bit      scan_toggle;
    bit      random_inputs;
    bit      reset_pulses;
    bit      pin_reset_after;
  } spell_t;

  spell_t spells [$];

  // Register reads and their expected values
  typedef struct {
    logic [11:0] address;
    logic [31:0] expected;
    string       name;
  } read_t;

  read_t reads [$];

  // Case data
  string      case_name;
  int         strips;
  int         total_beats;
  logic [7:0]   count_mem [1];
  logic [15:0]  hdr_mem [MAX_STRIPS];
  logic [3:0]   ctl_mem [MAX_STRIPS];
  logic [11:0]  gain_mem [MAX_STRIPS * 16];
  logic [31:0]  fit_mem [MAX_STRIPS * 4];
  logic [31:0]  offset_mem [MAX_STRIPS];
  logic [127:0] live_mem [MAX_STRIPS * BEATS];
  logic [127:0] ref_mem [MAX_STRIPS * BEATS];
  logic [255:0] psum_in_mem [MAX_STRIPS * BEATS];
  logic [255:0] psum_out_mem [MAX_STRIPS * BEATS];

  // Run state
  typedef enum int {FLOW, SPELL, PIN_RESET, WAKE, DONE} phase_t;

  phase_t phase;
  int     cycle;
  int     spell_index;
  int     spell_cycle;
  int     spell_wait;
  int     spell_start;
  int     round;
  int     core_reset_left;
  int     lite_reset_left;
  int     core_pulse;
  int     lite_pulse;
  int     pulses;
  int     last_progress;
  int     cycle_limit;
  int     tail_left;

  // Stream state of the current round
  int     accepted [3];
  bit     offered [3];
  int     out_count;
  int     next_register_strip;

  // Lite read state
  bit     read_busy;
  bit     address_taken;
  int     read_wait;

  // Results
  int     errors;
  int     mismatches;
  int     beats_compared;
  int     beats_due;
  int     strips_compared;
  int     register_reads;
  int     reads_cut;
  int     handshake_checks;
  int     enable_checks;
  int     spells_run;

  int unsigned rng;
  int          seed;
  int          only;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic logic [127:0] junk128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Count each failed check and report it, so that the run goes on to its summary
  function automatic void fail(string detail);
    errors++;
    $display("test_mode: cycle %0d: error: %s", cycle, detail);
  endfunction

  function automatic void add_spell(string name, anchor_t anchor, int strip, int beat, int delay,
                                    bit scan_toggle, bit random_inputs, bit reset_pulses, bit pin_reset_after);
    spell_t spell;
    spell.name = name;
    spell.anchor = anchor;
    spell.strip = strip;
    spell.beat = beat;
    spell.delay = delay;
    spell.scan_toggle = scan_toggle;
    spell.random_inputs = random_inputs;
    spell.reset_pulses = reset_pulses;
    spell.pin_reset_after = pin_reset_after;
    spells.push_back(spell);
  endfunction

  // Output beats that must have left before a spell
  // Live beat 0 of strip n and live beat 511 of strip n - 1 each wait for strip n - 2 to leave m_psum.
  function automatic int due_before(spell_t spell);
    if (spell.anchor == ON_OUTPUT) return spell.strip * BEATS + spell.beat;
    return spell.strip >= 2 ? (spell.strip - 1) * BEATS : 0;
  endfunction

  // Check the enables of the units' assertions, which must be off in a spell and on once a round runs
  // NO_ENABLE_READS leaves the reads out, for units that have no such enable.
  function automatic void check_enables(bit expected, string when);
`ifndef NO_ENABLE_READS
    logic [2:0] enables;
    enables = {dut.u_ctrl.checks_on, dut.u_strip_buf.checks_on, dut.u_fit.checks_on};
    enable_checks++;
    if (enables !== {3{expected}}) begin
      fail($sformatf("%s: assertion enables of u_ctrl, u_strip_buf, u_fit read %b, expected %b", when, enables, {3{expected}}));
    end
`endif
  endfunction

  function automatic bit core_active();
    return rst_n && !test_mode && core_up >= 3;
  endfunction

  function automatic bit lite_active();
    return lite_rst_n && !test_mode && lite_up >= 3;
  endfunction

  // Load the case and make sure it needs no register writes
  task automatic load_case();
    string dir;
    int file;
    dir = {"tests/cases/", case_name, "/"};
    count_mem[0] = 'x;
    $readmemh({dir, "count.hex"}, count_mem);
    if ($isunknown(count_mem[0]) || count_mem[0] == 0 || count_mem[0] > MAX_STRIPS) begin
      fail($sformatf("case %s: no strip count, or more than %0d strips", case_name, MAX_STRIPS));
      finish_run();
    end
    strips = int'(count_mem[0]);
    total_beats = strips * BEATS;
    for (int i = 0; i < MAX_STRIPS * BEATS; i++) psum_out_mem[i] = 'x;
    $readmemh({dir, "hdr.hex"}, hdr_mem, 0, strips - 1);
    $readmemh({dir, "ctl.hex"}, ctl_mem, 0, strips - 1);
    $readmemh({dir, "gain.hex"}, gain_mem, 0, 16 * strips - 1);
    $readmemh({dir, "fit.hex"}, fit_mem, 0, 4 * strips - 1);
    $readmemh({dir, "offset.hex"}, offset_mem, 0, strips - 1);
    $readmemh({dir, "live.hex"}, live_mem, 0, total_beats - 1);
    $readmemh({dir, "ref.hex"}, ref_mem, 0, total_beats - 1);
    $readmemh({dir, "psum_in.hex"}, psum_in_mem, 0, total_beats - 1);
    $readmemh({dir, "psum_out.hex"}, psum_out_mem, 0, total_beats - 1);
    if ($isunknown(psum_out_mem[total_beats - 1])) fail($sformatf("case %s: psum_out.hex is short", case_name));

    // Each round starts from reset, so every strip must use the reset gain table, no RESTART and no floor
    file = $fopen({dir, "floor.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      fail($sformatf("case %s needs QFLOOR writes", case_name));
    end
    for (int strip = 0; strip < strips; strip++) begin
      if (ctl_mem[strip] != 0) fail($sformatf("case %s strip %0d needs a command", case_name, strip));
      for (int i = 0; i < 16; i++) begin
        if (gain_mem[16 * strip + i] != 12'(16 * i)) fail($sformatf("case %s strip %0d needs a gain write", case_name, strip));
      end
    end
    $display("test_mode: case %s, %0d strips of %0d beats", case_name, strips, BEATS);
  endtask

  // Start a round of the case from reset
  task automatic new_round();
    round++;
    for (int port = 0; port < 3; port++) begin
      accepted[port] = 0;
      offered[port] = 1'b0;
    end
    out_count = 0;
    next_register_strip = 0;
    reads.delete();
    read_busy = 1'b0;
    address_taken = 1'b0;
    s_axil_arvalid = 1'b0;
    tail_left = TAIL_CYCLES;

    // Check the registers that a reset clears
    queue_read(REG_STATUS, 0, "STATUS after reset");
    queue_read(REG_STRIPS, 0, "STRIPS after reset");
    for (int w = 0; w < 4; w++) queue_read(REG_FIT + 12'(4 * w), 0, $sformatf("FIT%0d after reset", w));
    queue_read(REG_OFFSET, 0, "OFFSET after reset");
    queue_read(REG_REJECTS, 0, "REJECTS after reset");
    queue_read(REG_QFLOOR, 0, "QFLOOR after reset");
    for (int i = 0; i < 16; i++) queue_read(REG_GAIN + 12'(4 * i), 32'(16 * i), $sformatf("GAIN%0d after reset", i));
  endtask

  function automatic void queue_read(logic [11:0] address, logic [31:0] expected, string name);
    read_t item;
    item.address = address;
    item.expected = expected;
    item.name = name;
    reads.push_back(item);
  endfunction

  // Stream drivers
  function automatic void drive_inputs(bit live, bit valid_live, bit valid_ref, bit valid_psum);
    int beat;
    beat = accepted[LIVE];
    s_live_tvalid = valid_live;
    s_live_tdata = live ? live_mem[beat] : junk128();
    s_live_tuser = live && beat % BEATS == 0 ? hdr_mem[beat / BEATS] : 16'(random32());
    s_live_tlast = live ? beat % BEATS == BEATS - 1 : 1'(random32());
    beat = accepted[REF];
    s_ref_tvalid = valid_ref;
    s_ref_tdata = live ? ref_mem[beat] : junk128();
    s_ref_tlast = live ? beat % BEATS == BEATS - 1 : 1'(random32());
    beat = accepted[PSUM];
    s_psum_tvalid = valid_psum;
    s_psum_tdata = live ? psum_in_mem[beat] : {junk128(), junk128()};
    s_psum_tlast = live ? beat % BEATS == BEATS - 1 : 1'(random32());
  endfunction

  // Offer every stream at full rate while the core is up, holding each offer until it is taken
  function automatic void drive_case();
    bit valid [3];
    for (int port = 0; port < 3; port++) begin
      valid[port] = offered[port] || (core_active() && accepted[port] < total_beats);
      offered[port] = valid[port];
    end
    drive_inputs(1'b1, valid[LIVE], valid[REF], valid[PSUM]);
    m_psum_tready = 1'b1;
  endfunction

  function automatic void drive_idle();
    for (int port = 0; port < 3; port++) offered[port] = 1'b0;
    drive_inputs(1'b0, 1'b0, 1'b0, 1'b0);
    m_psum_tready = 1'b1;
  endfunction

  function automatic logic port_ready(int port);
    case (port)
      LIVE: return s_live_tready;
      REF: return s_ref_tready;
      default: return s_psum_tready;
    endcase
  endfunction

  // Take the handshakes of the coming edge and compare each output beat with the case
  function automatic void sample_case();
    logic [255:0] expected;
    for (int port = 0; port < 3; port++) begin
      if (offered[port] && port_ready(port) === 1'b1) begin
        accepted[port]++;
        offered[port] = 1'b0;
        last_progress = cycle;
      end
    end
    if (m_psum_tvalid === 1'b1 && m_psum_tready) begin
      if (out_count >= total_beats) begin
        fail($sformatf("m_psum beat after the last of %0d", total_beats));
        return;
      end
      expected = psum_out_mem[out_count];
      if (m_psum_tdata !== expected || m_psum_tlast !== (out_count % BEATS == BEATS - 1)) begin
        mismatches++;
        if (mismatches <= MAX_SHOWN)
          $display("test_mode: cycle %0d: round %0d strip %0d beat %0d: m_psum %064h tlast %b, expected %064h tlast %b",
                   cycle, round, out_count / BEATS, out_count % BEATS, m_psum_tdata, m_psum_tlast, expected,
                   out_count % BEATS == BEATS - 1);
      end
      beats_compared++;
      out_count++;
      last_progress = cycle;
      if (out_count % BEATS == 0) begin
        strips_compared++;
        $display("test_mode: cycle %0d: round %0d strip %0d compared", cycle, round, out_count / BEATS - 1);
      end
    end

    // Read the strip's registers once it has committed
    if (next_register_strip < strips && out_count >= next_register_strip * BEATS + COMMITTED_BEAT) begin
      for (int w = 0; w < 4; w++)
        queue_read(REG_FIT + 12'(4 * w), fit_mem[4 * next_register_strip + w], $sformatf("FIT%0d of strip %0d", w, next_register_strip));
      queue_read(REG_OFFSET, offset_mem[next_register_strip], $sformatf("OFFSET of strip %0d", next_register_strip));
      queue_read(REG_STRIPS, 32'(next_register_strip), $sformatf("STRIPS during strip %0d", next_register_strip));
      queue_read(REG_STATUS, 0, $sformatf("STATUS during strip %0d", next_register_strip));
      queue_read(REG_REJECTS, 0, $sformatf("REJECTS during strip %0d", next_register_strip));
      next_register_strip++;
    end
  endfunction

  // Ready and valid outputs must stay low until the block has left reset
  function automatic void expect_quiet(string step);
    handshake_checks++;
    if (s_live_tready !== 1'b0 || s_ref_tready !== 1'b0 || s_psum_tready !== 1'b0 || m_psum_tvalid !== 1'b0)
      fail($sformatf("%s: core handshake not low in reset (s_live_tready %b, s_ref_tready %b, s_psum_tready %b, m_psum_tvalid %b)",
                     step, s_live_tready, s_ref_tready, s_psum_tready, m_psum_tvalid));
    if (!lite_active() && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail($sformatf("%s: AXI4-Lite handshake not low in reset", step));
  endfunction

  // AXI4-Lite reads, moved only ahead of a lite_clk rising edge
  function automatic void drive_lite(bit lite_edge);
    if (!lite_edge) return;
    if (address_taken) begin
      s_axil_arvalid = 1'b0;
      address_taken = 1'b0;
    end
    if (!read_busy && reads.size() > 0 && lite_active()) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = reads[0].address;
      read_busy = 1'b1;
      read_wait = 0;
    end
  endfunction

  function automatic void sample_lite(bit lite_edge);
    read_t item;
    if (!lite_edge || !read_busy) return;
    read_wait++;
    if (s_axil_arvalid && s_axil_arready === 1'b1) address_taken = 1'b1;
    if (s_axil_rvalid === 1'b1) begin
      item = reads.pop_front();
      read_busy = 1'b0;
      register_reads++;
      if (s_axil_rdata !== item.expected || s_axil_rresp !== 2'b00)
        fail($sformatf("round %0d: %s reads %08h (response %b), expected %08h", round, item.name, s_axil_rdata, s_axil_rresp,
                       item.expected));
    end else if (read_wait > READ_LIMIT) begin
      fail($sformatf("round %0d: no response to the read of %s", round, reads[0].name));
      reads.pop_front();
      read_busy = 1'b0;
      s_axil_arvalid = 1'b0;
    end
  endfunction

  // Drop the reads that a spell cuts off
  function automatic void cut_reads();
    reads_cut += reads.size();
    reads.delete();
    read_busy = 1'b0;
    address_taken = 1'b0;
    s_axil_arvalid = 1'b0;
  endfunction

  function automatic bit spell_reached(spell_t spell);
    if (spell.anchor == ON_LIVE) return accepted[LIVE] >= spell.strip * BEATS + spell.beat;
    return out_count >= spell.strip * BEATS + spell.beat;
  endfunction

  // Inputs during a spell
  function automatic void drive_spell(spell_t spell);
    bit valid [3];
    if (spell.scan_toggle) begin
      scan_en = ~scan_en;
      scan_in = 16'(random32());
    end else begin
      scan_en = 1'b0;
    end
    for (int port = 0; port < 3; port++) valid[port] = spell.random_inputs ? 1'(random32()) : 1'b0;
    drive_inputs(1'b0, valid[LIVE], valid[REF], valid[PSUM]);
    m_psum_tready = spell.random_inputs ? 1'(random32()) : 1'b1;

    // Pulse the reset pins now and then, which reach the units directly in test mode
    if (spell.reset_pulses) begin
      if (core_pulse > 0) core_pulse--;
      else if (random32() % 12 == 0) begin
        core_pulse = 1 + int'(random32() % 4);
        pulses++;
      end
      if (lite_pulse > 0) lite_pulse--;
      else if (random32() % 16 == 0) begin
        lite_pulse = 1 + int'(random32() % 6);
        pulses++;
      end
      rst_n = core_pulse == 0;
      lite_rst_n = lite_pulse == 0;
    end
  endfunction

  task automatic enter_spell();
    spell_t spell;
    int due;
    spell = spells[spell_index];
    due = due_before(spell);
    beats_due += due;
    if (out_count < due)
      fail($sformatf("spell %0d: %0d m_psum beats compared before it, %0d must have left", spell_index, out_count, due));
    $display("test_mode: cycle %0d: spell %0d (%s) entered at live beat %0d of strip %0d, m_psum beat %0d of strip %0d, scan_en %s, %s inputs%s",
             cycle, spell_index, spell.name, accepted[LIVE] % BEATS, accepted[LIVE] / BEATS, out_count % BEATS, out_count / BEATS,
             spell.scan_toggle ? "toggling" : "0", spell.random_inputs ? "random" : "idle", spell.reset_pulses ? ", reset pulses" : "");
    cut_reads();
    test_mode = 1'b1;
    phase = SPELL;
    spell_cycle = 0;
    spell_start = cycle;
    core_pulse = 0;
    lite_pulse = 0;
    pulses = 0;
    spells_run++;
  endtask

  // Leave test mode with the pins high
  // The block leaves test mode in reset. Some spells add a reset of both domains at its least length.
  task automatic leave_spell();
    spell_t spell;
    spell = spells[spell_index];
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    drive_idle();
    if (spell.pin_reset_after) begin
      phase = PIN_RESET;
      core_reset_left = -1;
      lite_reset_left = -1;
    end else begin
      phase = WAKE;
    end
    $display("test_mode: cycle %0d: spell %0d left after %0d cycles%s%s", cycle, spell_index, cycle - spell_start,
             spell.reset_pulses ? $sformatf(", %0d reset pulses in it", pulses) : "", spell.pin_reset_after ? ", both resets follow" : "");
    spell_index++;
    while (spell_index < spells.size() && only >= 0 && spell_index != only) spell_index++;
    new_round();
  endtask

  // Hold each reset pin low for exactly RESET_EDGES rising edges of its own clock
  function automatic void drive_pin_reset(bit lite_edge);
    if (core_reset_left < 0) begin
      rst_n = 1'b0;
      lite_rst_n = 1'b0;
      core_reset_left = RESET_EDGES;
      lite_reset_left = RESET_EDGES;
    end else begin
      if (core_reset_left == 0) rst_n = 1'b1;
      if (lite_reset_left == 0) lite_rst_n = 1'b1;
    end
    if (!rst_n) core_reset_left--;
    if (!lite_rst_n && lite_edge) lite_reset_left--;
  endfunction

  // One clk cycle from the falling edge: controls, inputs, then the handshakes just before the rising edge
  task automatic tick();
    bit lite_edge;
    @(negedge clk);
    cycle++;
    lite_edge = lite_clk == 1'b0;

    case (phase)
      FLOW: begin
        if (spell_index < spells.size() && spell_reached(spells[spell_index])) begin
          if (spell_wait < spells[spell_index].delay) spell_wait++;
          else begin
            spell_wait = 0;
            enter_spell();
          end
        end
      end
      SPELL: begin
        spell_cycle++;
        if (spell_cycle >= 2) check_enables(1'b0, $sformatf("spell %0d, cycle %0d", spell_index, spell_cycle));
        if (spell_cycle == SPELL_CYCLES) leave_spell();
      end
      PIN_RESET: begin
        if (rst_n && lite_rst_n && core_reset_left == 0 && lite_reset_left == 0) phase = WAKE;
      end
      WAKE: begin
        if (core_up >= 3 && lite_up >= 3) begin
          phase = FLOW;
          last_progress = cycle;
          $display("test_mode: cycle %0d: round %0d starts from reset", cycle, round);
          check_enables(1'b1, $sformatf("round %0d out of reset", round));
        end
      end
      default: ;
    endcase

    case (phase)
      SPELL: drive_spell(spells[spell_index]);
      PIN_RESET: begin
        drive_pin_reset(lite_edge);
        drive_idle();
      end
      FLOW, DONE: drive_case();
      default: drive_idle();
    endcase
    drive_lite(lite_edge);

    #(SAMPLE_DELAY);
    case (phase)
      FLOW, DONE: sample_case();
      PIN_RESET, WAKE: if (core_up < 3) expect_quiet($sformatf("round %0d, %0d clk edges out of reset", round, core_up));
      default: ;
    endcase
    sample_lite(lite_edge);
  endtask

  task automatic finish_run();
    $display("test_mode: %0d of %0d spells, %0d rounds, %0d strips and %0d m_psum beats compared (%0d due), %0d mismatches",
             spells_run, spells.size(), round, strips_compared, beats_compared, beats_due, mismatches);
    $display("test_mode: %0d register reads, %0d cut by spells, %0d reset handshake checks, %0d assertion enable checks, %0d errors",
             register_reads, reads_cut, handshake_checks, enable_checks, errors);
    if (mismatches > 0) fail($sformatf("%0d m_psum beats differ from the case", mismatches));
    if (beats_compared < beats_due) fail($sformatf("only %0d m_psum beats compared, %0d due", beats_compared, beats_due));
`ifndef NO_ENABLE_READS
    if (enable_checks < round) fail($sformatf("only %0d checks of the assertion enables in %0d rounds", enable_checks, round));
`else
    $display("test_mode: assertion enables not read");
`endif
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("test_mode: %0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      @(negedge clk);
      if (cycle_limit > 0 && cycle > cycle_limit) begin
        fail($sformatf("watchdog: still running after %0d cycles", cycle_limit));
        finish_run();
      end
      if (phase == FLOW && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles in round %0d (live beat %0d, m_psum beat %0d)", STALL_LIMIT, round,
                       accepted[LIVE], out_count));
        finish_run();
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "short";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("spell=%d", only)) only = -1;
    rng = 32'h9e3779b9 * unsigned'(seed) | 1;
    $display("test_mode: seed %0d%s", seed, only >= 0 ? $sformatf(", spell %0d alone", only) : "");

    // Entry points, from the live stream or from m_psum
    //          name                            anchor     strip beat delay scan  random pulses pin_reset
    add_spell("live strip 2 beat 384",          ON_LIVE,   2,    384, 0,    1'b0, 1'b0,  1'b0,  1'b0);
    add_spell("live strip 2 beat 384, random",  ON_LIVE,   2,    384, 0,    1'b0, 1'b1,  1'b1,  1'b1);
    add_spell("start of live strip 1",          ON_LIVE,   1,    0,   0,    1'b1, 1'b0,  1'b0,  1'b0);
    add_spell("middle of live strip 1",         ON_LIVE,   1,    256, 0,    1'b1, 1'b1,  1'b1,  1'b0);
    add_spell("end of live strip 2",            ON_LIVE,   2,    505, 0,    1'b0, 1'b0,  1'b0,  1'b1);
    add_spell("turnaround of strip 2",          ON_LIVE,   3,    0,   12,   1'b1, 1'b0,  1'b0,  1'b0);
    add_spell("output of strip 0",              ON_OUTPUT, 0,    200, 0,    1'b0, 1'b1,  1'b1,  1'b0);
    add_spell("output of strip 2",              ON_OUTPUT, 2,    300, 0,    1'b1, 1'b1,  1'b0,  1'b1);
    add_spell("start of live strip 0",          ON_LIVE,   0,    1,   0,    1'b0, 1'b1,  1'b1,  1'b0);
    add_spell("live strip 2 beat 384, toggled", ON_LIVE,   2,    384, 0,    1'b1, 1'b0,  1'b0,  1'b0);
    add_spell("start of live strip 2",          ON_LIVE,   2,    0,   3,    1'b0, 1'b0,  1'b0,  1'b0);
    add_spell("live strip 1 beat 384, random",  ON_LIVE,   1,    384, 0,    1'b1, 1'b1,  1'b1,  1'b1);
    add_spell("live strip 0 beat 388",          ON_LIVE,   0,    388, 0,    1'b0, 1'b0,  1'b0,  1'b1);
    add_spell("output of strip 1, random",      ON_OUTPUT, 1,    40,  0,    1'b0, 1'b1,  1'b0,  1'b0);

    // Sweep live strip 1 and the output of strip 1, varying the inputs and the exit from spell to spell
    for (int step = 0; step < 16; step++)
      add_spell($sformatf("live strip 1 beat %0d", 16 + 32 * step), ON_LIVE, 1, 16 + 32 * step, 0, 1'(step % 2), step % 3 == 0,
                step % 3 == 0, step % 4 < 2);
    for (int step = 0; step < 8; step++)
      add_spell($sformatf("output of strip 1 beat %0d", 48 + 64 * step), ON_OUTPUT, 1, 48 + 64 * step, 0, 1'(step % 2), step % 2 == 0,
                1'b0, step % 4 >= 2);

    load_case();
    if (only >= int'(spells.size())) begin
      fail($sformatf("no spell %0d", only));
      finish_run();
    end
    spell_index = only >= 0 ? only : 0;
    cycle_limit = ROUND_LIMIT * (only >= 0 ? 2 : spells.size() + 1);

    // Reset both domains at their least length from power-up
    phase = PIN_RESET;
    core_reset_left = -1;
    lite_reset_left = -1;
    new_round();
    while (phase != DONE || reads.size() > 0 || tail_left > 0) begin
      tick();
      if (phase == FLOW && spell_index >= spells.size() && out_count == total_beats) begin
        phase = DONE;
        queue_read(REG_STRIPS, 32'(strips), "STRIPS at the end");
        queue_read(REG_STATUS, 0, "STATUS at the end");
        queue_read(REG_REJECTS, 0, "REJECTS at the end");
      end
      if (phase == DONE && tail_left > 0) tail_left--;
    end
    beats_due += total_beats;
    finish_run();
  end

endmodule
