// Strip registration and averaging testbench
`timescale 1ns/1ps

module sra_tb;

  localparam int BEATS = 512;
  localparam int MAX_STRIPS = 28;
  localparam int MAX_POS = 64;
  localparam int MAX_TURNAROUND = 37;

  // QFLOOR writes racing a strip's floor copy, and the start of each write after the first header offer
  localparam int RACE_TRIALS = 14;
  localparam int RACE_WRITE_DELAY = 24;

  // Count sweeps: trials, and the release of the held last beat after the read or CLEAR starts
  localparam int COUNT_TRIALS = 8;
  localparam int COUNT_READ_FIRST = 1;
  localparam int COUNT_CLEAR_FIRST = 2;

  // Floors that leave out all four or three windows of every short strip
  localparam int ALL_OUT_FLOOR = 255;
  localparam int THREE_OUT_FLOOR = 30;

  // Test mode exits, in cycles after live beat 511
  localparam int TEST_EXIT_FIRST = 8;
  localparam int TEST_EXIT_LAST = 17;

  // Window 3 of a strip may commit after the strip's first output beat, so its registers are taken as
  // settled only once this many beats have left
  localparam int COMMITTED_BEAT = 16;
  localparam int MAX_ERRORS_SHOWN = 40;
  localparam int MAX_MISMATCHES_SHOWN = 10;

  // Stream indices
  localparam int LIVE = 0;
  localparam int REF = 1;
  localparam int PSUM = 2;
  localparam int OUT = 3;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STRIPS = 12'h00C;
  localparam logic [11:0] REG_FIT = 12'h010;
  localparam logic [11:0] REG_OFFSET = 12'h020;
  localparam logic [11:0] REG_QFLOOR = 12'h024;
  localparam logic [11:0] REG_REJECTS = 12'h028;
  localparam logic [11:0] REG_GAIN = 12'h100;
  localparam logic [23:0] ID_UPPER = {16'h5352, 8'd3};
  localparam logic [31:0] CMD_RESTART = 32'h1;
  localparam logic [31:0] CMD_CLEAR = 32'h2;

  // tlast patterns
  localparam int TLAST_NORMAL = 0;
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_LATE = 2;
  localparam int TLAST_MISSING = 3;
  localparam int EARLY_BEAT = 300;

  // Stall patterns
  localparam int STALL_NONE = 0;
  localparam int STALL_GAPS = 1;
  localparam int STALL_DROPS = 2;
  localparam int STALL_DENSE = 3;

  // Random streams
  localparam int RNG_LITE = 4;
  localparam int RNG_TEST = 5;
  localparam int RNG_JUNK = 6;

  // Design ports
  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  logic [127:0] s_live_tdata;
  logic [15:0] s_live_tuser;
  logic s_live_tlast;
  logic s_live_tvalid;
  wire s_live_tready;
  logic [127:0] s_ref_tdata;
  logic s_ref_tlast;
  logic s_ref_tvalid;
  wire s_ref_tready;
  logic [255:0] s_psum_tdata;
  logic s_psum_tlast;
  logic s_psum_tvalid;
  wire s_psum_tready;
  wire [255:0] m_psum_tdata;
  wire m_psum_tlast;
  wire m_psum_tvalid;
  logic m_psum_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  sra dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_live_tdata(s_live_tdata),
    .s_live_tuser(s_live_tuser),
    .s_live_tlast(s_live_tlast),
    .s_live_tvalid(s_live_tvalid),
    .s_live_tready(s_live_tready),
    .s_ref_tdata(s_ref_tdata),
    .s_ref_tlast(s_ref_tlast),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tready(s_ref_tready),
    .s_psum_tdata(s_psum_tdata),
    .s_psum_tlast(s_psum_tlast),
    .s_psum_tvalid(s_psum_tvalid),
    .s_psum_tready(s_psum_tready),
    .m_psum_tdata(m_psum_tdata),
    .m_psum_tlast(m_psum_tlast),
    .m_psum_tvalid(m_psum_tvalid),
    .m_psum_tready(m_psum_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  string case_override;
  int seed;
  int plant;
  int verbose;
  real period_ns;
  int period_ps;
  real high_ns;
  real low_ns;
  real quarter_ns;
  real lite_sample_ns;

  // Cycle counts and reset state
  int cyc;
  int lite_cyc;
  int core_up;
  int lite_up;
  int core_epoch;
  int lite_epoch;
  int lite_reset_lite_cyc;
  bit armed;

  // Case data
  int case_strips;
  string strip_case [MAX_STRIPS];
  int strip_number [MAX_STRIPS];
  logic [7:0] count_mem [1];
  logic [15:0] hdr_mem [MAX_STRIPS];
  logic [3:0] ctl_mem [MAX_STRIPS];
  logic [11:0] gain_mem [MAX_STRIPS * 16];
  logic [31:0] fit_mem [MAX_STRIPS * 4];
  logic [31:0] offset_mem [MAX_STRIPS];
  logic [7:0] floor_mem [MAX_STRIPS];
  logic [3:0] rejects_mem [MAX_STRIPS];
  logic [127:0] live_mem [MAX_STRIPS * BEATS];
  logic [127:0] ref_mem [MAX_STRIPS * BEATS];
  logic [255:0] psum_in_mem [MAX_STRIPS * BEATS];
  logic [255:0] psum_out_mem [MAX_STRIPS * BEATS];

  // Plan of strips and per-position settings
  int plan [MAX_POS];
  int plan_len;
  int gate [4];
  int tlast_mode [3][MAX_POS];
  int stall_mode [4][MAX_POS];
  int pause_beat [3][MAX_POS];
  int pause_len [3][MAX_POS];
  bit extra_restart [MAX_POS];
  int reset_after_restart [MAX_POS];
  int reset_after_gain [MAX_POS];

  // Floors a strip may have copied (two differ only when a QFLOOR write races its beat 0), the floor
  // it was seen to use, and the first cycle in which its live header may be offered
  int floor_cand [MAX_POS][2];
  bit floor_manual [MAX_POS];
  int floor_used [MAX_POS];
  int floor_miss [MAX_POS][2];
  int offer_at [MAX_POS];
  int hold_last_until [MAX_POS];

  // Per-position records, cycle numbers of the clk edge, -1 until seen
  int live_offer [MAX_POS];
  int live_b0 [MAX_POS];
  int live_b511 [MAX_POS];
  int ref_b511 [MAX_POS];
  int psum_b0 [MAX_POS];
  int psum_b3 [MAX_POS];
  int out_valid [MAX_POS];
  int out_last [MAX_POS];
  bit prep_done [MAX_POS];

  // LOST that each strip loaded when it was counted, -1 until then or when its floor is unknown
  int lost_at [MAX_POS];

  int beats_in [3];
  int beats_out;
  int done_positions;
  int final_positions;

  // Results
  int errors;
  int mismatches;
  int beats_checked;
  int strips_checked;
  int reg_checks;
  int reg_checks_interrupted;
  int first_turnaround;
  int lane_groups;
  int progress_cyc;
  int max_cycles;

  // Expected register state
  logic [11:0] dut_gain [16];
  bit strips_known;
  int strips_count;
  int status_expect;
  bit status_checked;
  int restart_count;
  int clear_count;
  int dut_floor;
  bit rejects_known;
  int rejects_count;
  bit lost_expect;
  bit lost_known;
  int lost_clears;

  // Process state
  int src_pos [3];
  int src_beat [3];
  int src_epoch [3];
  int src_gap [3];
  int src_paused [3];
  bit src_offered [3];
  bit src_fire [3];
  bit src_dropped [3];
  int out_pos;
  int out_beat;
  int out_epoch;
  int out_gap;
  bit out_dropped;
  bit out_stalled;
  logic [255:0] out_held_data;
  logic out_held_last;
  bit prep_enable;
  int prep_epoch;
  int prep_next;
  bit reg_check_enable;
  int reg_epoch;
  int reg_next;
  bit poll_enable;
  int polls;
  int reject_polls;
  int status_polls;
  bit psum_vary;
  bit lite_hold;
  bit write_busy;
  bit read_busy;
  bit axil_shuffle;
  int unsigned rng [8];

  // AXI4-Lite handshake records of the last transfer, in lite_clk cycles
  int wr_aw_lite;
  int wr_w_lite;
  int wr_b_lite;
  int wr_b_cyc;
  int rd_ar_lite;
  int rd_ar_cyc;

  // AXI4-Lite monitor state
  int mon_aw;
  int mon_w;
  int mon_b;
  int mon_ar;
  int mon_r;
  bit mon_b_stalled;
  bit mon_r_stalled;
  logic [1:0] mon_bresp;
  logic [31:0] mon_rdata;
  logic [1:0] mon_rresp;

  // Derived lite clock, toggled with a blocking assignment so that both domains see the same edge
  always @(posedge clk) lite_clk = ~lite_clk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (!rst_n || test_mode) core_up <= 0;
    else if (core_up < 4) core_up <= core_up + 1;
  end

  always @(posedge lite_clk) begin
    lite_cyc <= lite_cyc + 1;
    if (!lite_rst_n || test_mode) lite_up <= 0;
    else if (lite_up < 4) lite_up <= lite_up + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Utilities

  function automatic int unsigned rand32(int stream);
    int unsigned x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return low + int'(rand32(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) $display("[%0d] error: %s", cyc, message);
    if (errors == MAX_ERRORS_SHOWN) $display("[%0d] further errors are counted, not shown", cyc);
  endfunction

  task automatic stop_run(string message);
    $display("[%0d] %s", cyc, message);
    $display("BENCH FAIL (%0d errors)", errors + 1);
    $finish;
  endtask

  // A domain leaves reset on the third clock edge after its reset ends and raises its ready outputs on the
  // fourth. Test mode bypasses the reset synchronizers, so the bench stays idle and judges nothing in it.
  function automatic bit core_active();
    return rst_n && !test_mode && core_up >= 3;
  endfunction

  function automatic bit lite_active();
    return lite_rst_n && !test_mode && lite_up >= 3;
  endfunction

  function automatic bit core_quiet();
    return !rst_n || core_up < 4;
  endfunction

  function automatic bit lite_quiet();
    return !lite_rst_n || lite_up < 4;
  endfunction

  // Drive points sit on clk falling edges and sample points a quarter period before the next rising
  // edge, so every handshake is judged on settled values, including an asynchronous reset's.
  task automatic core_drive();
    @(negedge clk);
  endtask

  task automatic core_sample();
    #(quarter_ns);
  endtask

  task automatic lite_drive();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  task automatic lite_sample();
    #(lite_sample_ns);
  endtask

  // Lite drive points fall on odd multiples of the clk period, since lite_clk rises with the first clk edge
  task automatic lite_align();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    if (now_ps % longint'(period_ps) != 0 || (now_ps / longint'(period_ps)) % 2 != 1) lite_drive();
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) core_drive();
  endtask

  function automatic logic [127:0] junk128();
    return {rand32(RNG_JUNK), rand32(RNG_JUNK), rand32(RNG_JUNK), rand32(RNG_JUNK)};
  endfunction

  function automatic logic [255:0] junk256();
    return {junk128(), junk128()};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Case files

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F");
  endfunction

  task automatic expect_lines(string path, int expected);
    int fd;
    int found;
    int code;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) stop_run($sformatf("cannot open %s", path));
    found = 0;
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code > 0 && line.len() > 0 && is_hex_digit(line[0])) found++;
    end
    $fclose(fd);
    if (found != expected) stop_run($sformatf("%s holds %0d values, expected %0d", path, found, expected));
  endtask

  // Cases with a quality floor per strip
  function automatic bit floor_case(string name);
    return name == "floors";
  endfunction

  function automatic int quality_of(int strip, int window);
    return int'(fit_mem[4 * strip + window][23:16]);
  endfunction

  function automatic int rejects_under(int strip, int floor);
    int count;
    count = 0;
    for (int w = 0; w < 4; w++) count += quality_of(strip, w) < floor;
    return count;
  endfunction

  // Load a case, or append it to the loaded one when first is the number of strips already loaded
  task automatic load_case(string name, int first = 0);
    string dir;
    int strips;
    int last;
    dir = {"tests/cases/", name, "/"};
    expect_lines({dir, "count.hex"}, 1);
    count_mem[0] = 0;
    $readmemh({dir, "count.hex"}, count_mem);
    strips = int'(count_mem[0]);
    if (strips < 1 || first + strips > MAX_STRIPS) stop_run($sformatf("case %s has %0d strips, %0d fit after the loaded ones", name, strips, MAX_STRIPS - first));
    last = first + strips - 1;
    expect_lines({dir, "hdr.hex"}, strips);
    expect_lines({dir, "ctl.hex"}, strips);
    expect_lines({dir, "gain.hex"}, 16 * strips);
    expect_lines({dir, "fit.hex"}, 4 * strips);
    expect_lines({dir, "offset.hex"}, strips);
    expect_lines({dir, "live.hex"}, BEATS * strips);
    expect_lines({dir, "ref.hex"}, BEATS * strips);
    expect_lines({dir, "psum_in.hex"}, BEATS * strips);
    expect_lines({dir, "psum_out.hex"}, BEATS * strips);
    $readmemh({dir, "hdr.hex"}, hdr_mem, first, last);
    $readmemh({dir, "ctl.hex"}, ctl_mem, first, last);
    $readmemh({dir, "gain.hex"}, gain_mem, 16 * first, 16 * last + 15);
    $readmemh({dir, "fit.hex"}, fit_mem, 4 * first, 4 * last + 3);
    $readmemh({dir, "offset.hex"}, offset_mem, first, last);
    $readmemh({dir, "live.hex"}, live_mem, BEATS * first, BEATS * last + BEATS - 1);
    $readmemh({dir, "ref.hex"}, ref_mem, BEATS * first, BEATS * last + BEATS - 1);
    $readmemh({dir, "psum_in.hex"}, psum_in_mem, BEATS * first, BEATS * last + BEATS - 1);
    $readmemh({dir, "psum_out.hex"}, psum_out_mem, BEATS * first, BEATS * last + BEATS - 1);
    for (int s = first; s <= last; s++) begin
      floor_mem[s] = 0;
      rejects_mem[s] = 0;
    end
    if (floor_case(name)) begin
      expect_lines({dir, "floor.hex"}, strips);
      expect_lines({dir, "rejects.hex"}, strips);
      $readmemh({dir, "floor.hex"}, floor_mem, first, last);
      $readmemh({dir, "rejects.hex"}, rejects_mem, first, last);
    end
    for (int s = first; s <= last; s++) begin
      strip_case[s] = name;
      strip_number[s] = s - first;
      if (int'(rejects_mem[s]) != rejects_under(s, floor_mem[s]))
        stop_run($sformatf("case %s strip %0d: rejects.hex holds %0d, the qualities and floor give %0d", name, s - first, rejects_mem[s], rejects_under(s, floor_mem[s])));
    end
    case_strips = last + 1;
    $display("[%0d] case %s loaded: %0d strips%s", cyc, name, strips, first == 0 ? "" : $sformatf(" after %0d", first));
  endtask

  // Play the case's strips in order and repeat them, which works because every case starts a frame on strip 0
  task automatic set_plan(int repeats);
    plan_len = 0;
    for (int r = 0; r < repeats; r++) begin
      for (int s = 0; s < case_strips; s++) begin
        if (plan_len < MAX_POS) begin
          plan[plan_len] = s;
          plan_len++;
        end
      end
    end
    final_positions = plan_len;
    plan_floors();
  endtask

  // Each position takes its strip's own floor unless a test sets it
  task automatic plan_floors();
    for (int p = 0; p < MAX_POS; p++) begin
      floor_cand[p][0] = p < plan_len ? int'(floor_mem[plan[p]]) : 0;
      floor_cand[p][1] = floor_cand[p][0];
      floor_manual[p] = 0;
      offer_at[p] = 0;
      hold_last_until[p] = -1;
    end
  endtask

  // A test sets the floors of a position, which the background traffic then leaves alone
  task automatic set_floor(int pos, int first, int second);
    int strip;
    strip = plan[pos];
    for (int w = 0; w < 4; w++) begin
      if (quality_of(strip, w) < int'(floor_mem[strip]) && (quality_of(strip, w) >= first || quality_of(strip, w) >= second))
        stop_run($sformatf("bench: floor %0d or %0d keeps window %0d of strip %0d, which its case leaves out", first, second, w, pos));
    end
    floor_cand[pos][0] = first;
    floor_cand[pos][1] = second;
    floor_manual[pos] = 1;
  endtask

  task automatic clear_settings();
    for (int p = 0; p < MAX_POS; p++) begin
      for (int port = 0; port < 3; port++) begin
        tlast_mode[port][p] = TLAST_NORMAL;
        pause_beat[port][p] = 0;
        pause_len[port][p] = 0;
      end
      for (int port = 0; port < 4; port++) stall_mode[port][p] = STALL_NONE;
      extra_restart[p] = 0;
      reset_after_restart[p] = -1;
      reset_after_gain[p] = -1;
    end
  endtask

  task automatic clear_records();
    for (int p = 0; p < MAX_POS; p++) begin
      live_offer[p] = -1;
      live_b0[p] = -1;
      live_b511[p] = -1;
      ref_b511[p] = -1;
      psum_b0[p] = -1;
      psum_b3[p] = -1;
      out_valid[p] = -1;
      out_last[p] = -1;
      prep_done[p] = 0;
      floor_used[p] = -1;
      floor_miss[p][0] = 0;
      floor_miss[p][1] = 0;
      lost_at[p] = -1;
    end
    for (int port = 0; port < 3; port++) beats_in[port] = 0;
    beats_out = 0;
    done_positions = 0;
    final_positions = plan_len;
  endtask

  task automatic open_gates(int upto);
    for (int port = 0; port < 4; port++) gate[port] = upto;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stream sources

  function automatic bit edge_beat(int beat);
    return beat <= 8 || beat >= BEATS - 9;
  endfunction

  function automatic logic tlast_value(int port, int pos, int beat);
    logic value;
    value = beat == BEATS - 1;
    case (tlast_mode[port][pos])
      TLAST_EARLY: value = beat == EARLY_BEAT;
      TLAST_LATE: value = 1'b0;
      TLAST_MISSING: value = 1'b0;
      default: ;
    endcase
    if (beat == 0 && pos > 0 && tlast_mode[port][pos - 1] == TLAST_LATE) value = 1'b1;
    return value;
  endfunction

  // Partial sums other than the case's, which change each output sum by the same amount, since the block
  // adds quality times pixel to them modulo 2^32
  function automatic logic [255:0] psum_sent(int pos, int beat);
    logic [255:0] sums;
    int unsigned x;
    sums = psum_in_mem[plan[pos] * BEATS + beat];
    if (!psum_vary) return sums;
    x = (32'h2545f491 * unsigned'(pos * BEATS + beat + 1)) ^ unsigned'(seed);
    for (int pixel = 0; pixel < 8; pixel++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      sums[32 * pixel +: 32] = sums[32 * pixel +: 32] ^ x;
    end
    return sums;
  endfunction

  function automatic bit source_may_offer(int port);
    int pos;
    int beat;
    pos = src_pos[port];
    beat = src_beat[port];
    if (!core_active()) return 0;
    if (pos >= plan_len || pos >= gate[port]) return 0;
    if (port == LIVE && beat == 0 && !prep_done[pos]) return 0;
    if (port == LIVE && beat == 0 && cyc < offer_at[pos]) return 0;
    if (pause_len[port][pos] > 0 && beat == pause_beat[port][pos] && src_paused[port] < pause_len[port][pos]) begin
      src_paused[port]++;
      return 0;
    end
    if (src_gap[port] > 0) begin
      src_gap[port]--;
      return 0;
    end
    if (stall_mode[port][pos] == STALL_GAPS && rand32(port) % 40 == 0) begin
      src_gap[port] = rand_range(port, 1, 60) - 1;
      return 0;
    end
    if (stall_mode[port][pos] == STALL_DROPS && !src_dropped[port] && (edge_beat(beat) || rand32(port) % 8 == 0)) begin
      src_dropped[port] = 1;
      return 0;
    end
    return 1;
  endfunction

  function automatic void drive_source(int port, bit valid);
    int pos;
    int beat;
    int index;
    pos = src_pos[port];
    beat = src_beat[port];
    index = valid ? plan[pos] * BEATS + beat : 0;
    case (port)
      LIVE: begin
        s_live_tvalid = valid;
        s_live_tdata = valid ? live_mem[index] : junk128();
        s_live_tuser = valid && beat == 0 ? hdr_mem[plan[pos]] : 16'(rand32(RNG_JUNK));
        s_live_tlast = valid ? tlast_value(port, pos, beat) : 1'(rand32(RNG_JUNK));
      end
      REF: begin
        s_ref_tvalid = valid;
        s_ref_tdata = valid ? ref_mem[index] : junk128();
        s_ref_tlast = valid ? tlast_value(port, pos, beat) : 1'(rand32(RNG_JUNK));
      end
      default: begin
        s_psum_tvalid = valid;
        s_psum_tdata = valid ? psum_sent(pos, beat) : junk256();
        s_psum_tlast = valid ? tlast_value(port, pos, beat) : 1'(rand32(RNG_JUNK));
      end
    endcase
  endfunction

  function automatic logic source_ready(int port);
    case (port)
      LIVE: return s_live_tready;
      REF: return s_ref_tready;
      default: return s_psum_tready;
    endcase
  endfunction

  function automatic void source_accepted(int port);
    int pos;
    int beat;
    int label;
    pos = src_pos[port];
    beat = src_beat[port];
    label = cyc + 1;
    progress_cyc = label;
    beats_in[port]++;
    if (tlast_value(port, pos, beat) != (beat == BEATS - 1)) status_expect |= 1 << port;
    case (port)
      LIVE: begin
        if (beat == 0) begin
          live_b0[pos] = label;
          if (ref_b511[pos] < 0 || ref_b511[pos] >= label)
            error($sformatf("live beat 0 of strip %0d accepted in cycle %0d before its reference strip was complete", pos, label));
          if (pos >= 2 && (out_last[pos - 2] < 0 || out_last[pos - 2] >= label))
            error($sformatf("live strip %0d accepted in cycle %0d before strip %0d left m_psum", pos, label, pos - 2));
        end
        if (beat == BEATS - 1) begin
          live_b511[pos] = label;
          if (pos >= 1 && (out_last[pos - 1] < 0 || out_last[pos - 1] >= label))
            error($sformatf("live beat 511 of strip %0d accepted in cycle %0d before strip %0d left m_psum", pos, label, pos - 1));
          if (psum_b3[pos] < 0 || psum_b3[pos] >= label)
            error($sformatf("live beat 511 of strip %0d accepted in cycle %0d with fewer than four partial sums buffered", pos, label));
        end
      end
      REF: begin
        if (beat == 0) begin
          if (pos >= 2 && (live_b511[pos - 2] < 0 || live_b511[pos - 2] >= label))
            error($sformatf("reference strip %0d accepted in cycle %0d before live strip %0d was complete", pos, label, pos - 2));
        end
        if (beat == BEATS - 1) ref_b511[pos] = label;
      end
      default: begin
        if (beat == 0) psum_b0[pos] = label;
        if (beat == 3) psum_b3[pos] = label;
      end
    endcase
  endfunction

  task automatic source(int port);
    forever begin
      core_drive();
      if (src_epoch[port] != core_epoch) begin
        src_epoch[port] = core_epoch;
        src_pos[port] = 0;
        src_beat[port] = 0;
        src_offered[port] = 0;
        src_fire[port] = 0;
        src_gap[port] = 0;
        src_paused[port] = 0;
        src_dropped[port] = 0;
      end
      if (src_fire[port]) begin
        src_fire[port] = 0;
        src_offered[port] = 0;
        src_paused[port] = 0;
        src_dropped[port] = 0;
        src_beat[port]++;
        if (src_beat[port] == BEATS) begin
          src_beat[port] = 0;
          src_pos[port]++;
        end
      end
      if (!src_offered[port]) begin
        src_offered[port] = source_may_offer(port);
        drive_source(port, src_offered[port]);
        if (src_offered[port] && port == LIVE && src_beat[port] == 0) live_offer[src_pos[port]] = cyc + 1;
      end
      core_sample();
      src_fire[port] = src_offered[port] && source_ready(port) === 1'b1;
      if (src_fire[port]) source_accepted(port);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Partial-sum sink and scoreboard

  function automatic bit sink_ready();
    int pos;
    pos = out_pos < plan_len ? out_pos : plan_len - 1;
    if (!core_active() || pos < 0) return 1;
    if (out_beat == BEATS - 1 && out_pos < plan_len && hold_last_until[pos] >= 0 && cyc < hold_last_until[pos]) return 0;
    if (out_gap > 0) begin
      out_gap--;
      return 0;
    end
    if (stall_mode[OUT][pos] == STALL_GAPS && rand32(OUT) % 40 == 0) begin
      out_gap = rand_range(OUT, 1, 60) - 1;
      return 0;
    end
    if (stall_mode[OUT][pos] == STALL_DROPS && !out_dropped && (edge_beat(out_beat) || rand32(OUT) % 8 == 0)) begin
      out_dropped = 1;
      return 0;
    end
    if (stall_mode[OUT][pos] == STALL_DENSE && rand32(OUT) % 5 != 0) return 0;
    return 1;
  endfunction

  // Expected beat under a floor at or above the case's own, where a window that the floor leaves out passes
  // its partial sums through
  function automatic logic [255:0] expected_beat(int pos, int beat, int floor);
    int strip;
    int quality;
    logic [255:0] expected;
    logic [255:0] sent;
    strip = plan[pos];
    sent = psum_sent(pos, beat);
    quality = quality_of(strip, beat >> 7);
    if (quality < floor && quality >= int'(floor_mem[strip])) return sent;
    expected = psum_out_mem[strip * BEATS + beat];
    for (int pixel = 0; pixel < 8; pixel++)
      expected[32 * pixel +: 32] = expected[32 * pixel +: 32] - psum_in_mem[strip * BEATS + beat][32 * pixel +: 32] + sent[32 * pixel +: 32];
    return expected;
  endfunction

  function automatic void compare_beat(int pos, int beat);
    int strip;
    logic [255:0] expected;
    logic [255:0] other;
    logic [31:0] want;
    logic [31:0] got;
    strip = plan[pos];
    expected = expected_beat(pos, beat, floor_cand[pos][0]);
    if (plant != 0 && pos == 0 && beat == 100) expected[0] = ~expected[0];

    // A strip whose floor copy raced a write is judged once it is complete, against either floor
    if (floor_cand[pos][1] != floor_cand[pos][0]) begin
      other = expected_beat(pos, beat, floor_cand[pos][1]);
      if (m_psum_tdata !== expected) floor_miss[pos][0]++;
      if (m_psum_tdata !== other) floor_miss[pos][1]++;
    end else begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        want = expected[32 * pixel +: 32];
        got = m_psum_tdata[32 * pixel +: 32];
        if (got !== want) begin
          mismatches++;
          floor_miss[pos][0]++;
          if (mismatches <= MAX_MISMATCHES_SHOWN)
            $display("[%0d] mismatch: strip %0d (%s %0d) beat %0d pixel %0d (A-scan %0d, depth %0d, floor %0d): expected %08h, got %08h",
                     cyc + 1, pos, strip_case[strip], strip_number[strip], beat, pixel, 8 * (beat & 1) + pixel, beat >> 1,
                     floor_cand[pos][0], want, got);
        end
      end
    end
    if (m_psum_tlast !== (beat == BEATS - 1))
      error($sformatf("m_psum_tlast is %b on beat %0d of strip %0d", m_psum_tlast, beat, pos));
    beats_checked++;
  endfunction

  // Decides which floor a strip used and counts its left-out windows
  function automatic void count_rejects(int pos);
    int strip;
    strip = plan[pos];
    floor_used[pos] = floor_cand[pos][0];
    if (floor_cand[pos][1] != floor_cand[pos][0]) begin
      if (floor_miss[pos][0] == 0 && floor_miss[pos][1] == 0) begin
        error($sformatf("bench: floors %0d and %0d give strip %0d the same sums", floor_cand[pos][0], floor_cand[pos][1], pos));
      end else if (floor_miss[pos][1] == 0) begin
        floor_used[pos] = floor_cand[pos][1];
      end else if (floor_miss[pos][0] != 0) begin
        mismatches += floor_miss[pos][0];
        floor_used[pos] = -1;
        error($sformatf("strip %0d (%s %0d) matches neither floor %0d (%0d beats differ) nor floor %0d (%0d beats differ)",
                        pos, strip_case[strip], strip_number[strip], floor_cand[pos][0], floor_miss[pos][0],
                        floor_cand[pos][1], floor_miss[pos][1]));
      end
    end
    if (floor_used[pos] < 0) rejects_known = 0;
    else rejects_count += rejects_under(strip, floor_used[pos]);
  endfunction

  // LOST takes the counted strip's value, 1 only when it left out all four windows
  function automatic void load_lost(int pos);
    if (floor_used[pos] < 0) begin
      lost_at[pos] = -1;
      lost_known = 0;
    end else begin
      lost_at[pos] = rejects_under(plan[pos], floor_used[pos]) == 4 ? 1 : 0;
      lost_expect = lost_at[pos] == 1;
      lost_known = 1;
    end
  endfunction

  function automatic void first_output(int pos, int label);
    int turnaround;
    out_valid[pos] = label;
    if (live_b511[pos] < 0) begin
      error($sformatf("first m_psum beat of strip %0d is valid before its live beat 511 was accepted", pos));
      return;
    end
    turnaround = label - live_b511[pos];
    if (turnaround > MAX_TURNAROUND)
      error($sformatf("turnaround of strip %0d is %0d cycles, above %0d", pos, turnaround, MAX_TURNAROUND));
    if (first_turnaround < 0) first_turnaround = turnaround;
    else if (turnaround != first_turnaround)
      error($sformatf("turnaround of strip %0d is %0d cycles, the first strip's was %0d", pos, turnaround, first_turnaround));
  endfunction

  function automatic void strip_done(int pos, int label);
    out_last[pos] = label;
    done_positions = pos + 1;
    strips_count++;
    count_rejects(pos);
    load_lost(pos);
    strips_checked++;
    if (verbose != 0 || pos < 2 || pos % 4 == 0 || pos == plan_len - 1)
      $display("[%0d] strip %0d (%s %0d) done: turnaround %0d, first beat %0d cycles after the previous strip's",
               label, pos, strip_case[plan[pos]], strip_number[plan[pos]], out_valid[pos] - live_b511[pos],
               pos > 0 ? out_valid[pos] - out_valid[pos - 1] : 0);
  endfunction

  task automatic sink();
    int label;
    forever begin
      core_drive();
      if (out_epoch != core_epoch) begin
        out_epoch = core_epoch;
        out_pos = 0;
        out_beat = 0;
        out_gap = 0;
        out_dropped = 0;
        out_stalled = 0;
      end
      m_psum_tready = sink_ready();
      core_sample();
      label = cyc + 1;
      if (!armed || !core_active()) begin
        out_stalled = 0;
        continue;
      end
      if (out_stalled && (m_psum_tvalid !== 1'b1 || m_psum_tdata !== out_held_data || m_psum_tlast !== out_held_last))
        error($sformatf("m_psum changed before beat %0d of strip %0d was accepted", out_beat, out_pos));
      if (m_psum_tvalid === 1'b1) begin
        if (out_pos >= plan_len) begin
          error($sformatf("unexpected m_psum beat after the last strip (%0d beats in total)", beats_out));
        end else if (out_beat == 0 && out_valid[out_pos] < 0) begin
          first_output(out_pos, label);
        end
      end
      out_stalled = m_psum_tvalid === 1'b1 && !m_psum_tready;
      out_held_data = m_psum_tdata;
      out_held_last = m_psum_tlast;
      if (m_psum_tvalid === 1'b1 && m_psum_tready) begin
        progress_cyc = label;
        beats_out++;
        out_dropped = 0;
        if (out_pos < plan_len) begin
          compare_beat(out_pos, out_beat);
          out_beat++;
          if (out_beat == BEATS) begin
            strip_done(out_pos, label);
            out_beat = 0;
            out_pos++;
          end
        end
      end
    end
  endtask

  // Ready and valid of the core ports must stay low from reset assertion until the block leaves reset
  task automatic core_monitor();
    forever begin
      core_drive();
      core_sample();
      if (!armed || !core_quiet() || test_mode) continue;
      if (s_live_tready !== 1'b0 || s_ref_tready !== 1'b0 || s_psum_tready !== 1'b0 || m_psum_tvalid !== 1'b0)
        error($sformatf("core handshake signals high in reset: s_live_tready %b, s_ref_tready %b, s_psum_tready %b, m_psum_tvalid %b",
                        s_live_tready, s_ref_tready, s_psum_tready, m_psum_tvalid));
    end
  endtask

  task automatic watchdog();
    forever begin
      core_drive();
      if (cyc > max_cycles) stop_run($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      if (armed && cyc - progress_cyc > 8000) stop_run($sformatf("watchdog: no transfer for 8000 cycles (strip %0d, live beat %0d, m_psum beat %0d)",
                                                                 src_pos[LIVE], src_beat[LIVE], out_beat));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master

  // Tasks below are entered and left at a lite_clk drive point.
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output bit ok);
    int epoch;
    int waited;
    int aw_delay;
    int w_delay;
    bit aw_done;
    bit w_done;
    ok = 0;
    lite_align();
    while (write_busy) lite_drive();
    write_busy = 1;
    while (!lite_active()) lite_drive();
    epoch = lite_epoch;
    aw_delay = 0;
    w_delay = 0;
    if (axil_shuffle) begin
      case (rand32(RNG_LITE) % 3)
        1: aw_delay = rand_range(RNG_LITE, 1, 3);
        2: w_delay = rand_range(RNG_LITE, 1, 3);
        default: ;
      endcase
    end
    aw_done = 0;
    w_done = 0;
    wr_aw_lite = -1;
    wr_w_lite = -1;
    wr_b_lite = -1;
    wr_b_cyc = -1;
    for (waited = 0; waited < 200; waited++) begin
      if (!aw_done && aw_delay == 0 && !s_axil_awvalid) begin
        s_axil_awvalid = 1;
        s_axil_awaddr = addr;
      end
      if (!w_done && w_delay == 0 && !s_axil_wvalid) begin
        s_axil_wvalid = 1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
      end
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      s_axil_bready = axil_shuffle ? rand32(RNG_LITE) % 3 != 0 : 1'b1;
      lite_sample();
      if (lite_epoch != epoch) break;
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        aw_done = 1;
        wr_aw_lite = lite_cyc + 1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        w_done = 1;
        wr_w_lite = lite_cyc + 1;
      end
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        if (s_axil_bresp !== 2'b00) error($sformatf("write to %03h answered %b", addr, s_axil_bresp));
        ok = 1;
        wr_b_lite = lite_cyc + 1;
        wr_b_cyc = cyc + 1;
        progress_cyc = cyc;
      end
      lite_drive();
      if (aw_done) begin
        s_axil_awvalid = 0;
        s_axil_awaddr = 12'(rand32(RNG_JUNK));
      end
      if (w_done) begin
        s_axil_wvalid = 0;
        s_axil_wdata = rand32(RNG_JUNK);
      end
      if (ok || lite_epoch != epoch) break;
    end
    if (!ok && lite_epoch == epoch) error($sformatf("write to %03h got no response in 200 cycles", addr));
    if (lite_epoch != epoch) lite_drive();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    write_busy = 0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    int epoch;
    int waited;
    bit ar_done;
    ok = 0;
    data = 0;
    lite_align();
    while (read_busy) lite_drive();
    read_busy = 1;
    while (!lite_active()) lite_drive();
    epoch = lite_epoch;
    ar_done = 0;
    rd_ar_lite = -1;
    rd_ar_cyc = -1;
    for (waited = 0; waited < 200; waited++) begin
      if (!ar_done && !s_axil_arvalid) begin
        s_axil_arvalid = 1;
        s_axil_araddr = addr;
      end
      s_axil_rready = axil_shuffle ? rand32(RNG_LITE) % 3 != 0 : 1'b1;
      lite_sample();
      if (lite_epoch != epoch) break;
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        ar_done = 1;
        rd_ar_lite = lite_cyc + 1;
        rd_ar_cyc = cyc + 1;
      end
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        if (s_axil_rresp !== 2'b00) error($sformatf("read of %03h answered %b", addr, s_axil_rresp));
        data = s_axil_rdata;
        ok = 1;
        progress_cyc = cyc;
      end
      lite_drive();
      if (ar_done) begin
        s_axil_arvalid = 0;
        s_axil_araddr = 12'(rand32(RNG_JUNK));
      end
      if (ok || lite_epoch != epoch) break;
    end
    if (!ok && lite_epoch == epoch) error($sformatf("read of %03h got no response in 200 cycles", addr));
    if (lite_epoch != epoch) lite_drive();
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    read_busy = 0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    bit ok;
    axil_write(addr, data, strb, ok);
    if (!ok) error($sformatf("write of %08h to %03h was not completed", data, addr));
    if (ok && addr == REG_CTRL && data[0]) restart_count++;
    if (ok && addr == REG_CTRL && data[1]) clear_count++;
    if (ok && addr == REG_CTRL && data[1]) lost_clears++;
    if (ok && addr >= REG_GAIN && addr < REG_GAIN + 64) dut_gain[4'((addr - REG_GAIN) >> 2)] = data[11:0];
    if (ok && addr == REG_QFLOOR && strb[0]) dut_floor = int'(data[7:0]);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    bit ok;
    logic [31:0] data;
    axil_read(addr, data, ok);
    if (!ok) error($sformatf("read of %s (%03h) was not completed", what, addr));
    else if (data !== expected) error($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, expected));
  endtask

  function automatic logic [31:0] status_value();
    return 32'(status_expect) | {28'd0, lost_expect, 3'd0};
  endfunction

  // STATUS holds the expected error flags and LOST of the strip before or after a count within the read
  function automatic bit status_legal(logic [31:0] data, bit lost_old, bit lost_new, bit known);
    if (data[31:4] !== 0 || data[2:0] !== 3'(status_expect)) return 0;
    return !known || data[3] === lost_old || data[3] === lost_new;
  endfunction

  task automatic expect_status(string what);
    bit ok;
    bit lost_old;
    bit known;
    int done_before;
    logic [31:0] data;
    lost_old = lost_expect;
    known = lost_known;
    done_before = done_positions;
    axil_read(REG_STATUS, data, ok);
    if (!ok) error($sformatf("read of %s was not completed", what));
    else if (!status_legal(data, lost_old, done_positions != done_before ? lost_expect : lost_old, known && lost_known))
      error($sformatf("%s reads %08h, expected %08h", what, data, status_value()));
  endtask

  function automatic logic [31:0] stored_gain(logic [11:0] value);
    return value > 12'h100 ? 32'h100 : 32'(value);
  endfunction

  // Keep the background register traffic off the bus while a test needs exact lite_clk timing
  task automatic hold_lite();
    lite_hold = 1;
    lite_drive();
    while (write_busy || read_busy) lite_drive();
  endtask

  task automatic release_lite();
    lite_hold = 0;
  endtask

  // Slave outputs must be quiet in reset, answer only what was asked and hold while stalled
  task automatic lite_monitor();
    forever begin
      lite_drive();
      lite_sample();
      if (!armed || test_mode) continue;
      if (lite_quiet()) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
          error($sformatf("AXI4-Lite handshake signals high in reset: awready %b, wready %b, bvalid %b, arready %b, rvalid %b",
                          s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
        mon_aw = 0;
        mon_w = 0;
        mon_b = 0;
        mon_ar = 0;
        mon_r = 0;
        mon_b_stalled = 0;
        mon_r_stalled = 0;
        continue;
      end
      if (mon_b_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== mon_bresp)) error("write response changed before it was accepted");
      if (mon_r_stalled && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== mon_rdata || s_axil_rresp !== mon_rresp))
        error("read response changed before it was accepted");
      if (s_axil_bvalid === 1'b1 && (mon_aw <= mon_b || mon_w <= mon_b)) error("write response without a write");
      if (s_axil_rvalid === 1'b1 && mon_ar <= mon_r) error("read response without a read");
      if (s_axil_awvalid && s_axil_awready === 1'b1) mon_aw++;
      if (s_axil_wvalid && s_axil_wready === 1'b1) mon_w++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) mon_b++;
      if (s_axil_arvalid && s_axil_arready === 1'b1) mon_ar++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) mon_r++;
      mon_b_stalled = s_axil_bvalid === 1'b1 && !s_axil_bready;
      mon_r_stalled = s_axil_rvalid === 1'b1 && !s_axil_rready;
      mon_bresp = s_axil_bresp;
      mon_rdata = s_axil_rdata;
      mon_rresp = s_axil_rresp;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic on_core_reset();
    core_epoch++;
    clear_records();
    strips_known = 1;
    strips_count = 0;
    rejects_known = 1;
    rejects_count = 0;
    status_expect = 0;
    lost_expect = 0;
    lost_known = 1;
    lost_clears = 0;
    restart_count = 0;
    clear_count = 0;
  endtask

  task automatic on_lite_reset();
    lite_epoch++;
    lite_reset_lite_cyc = lite_cyc;
    for (int i = 0; i < 16; i++) dut_gain[i] = 12'(16 * i);
    dut_floor = 0;
    restart_count = 0;
    clear_count = 0;
  endtask

  // Each pulse is entered at a clk falling edge and lasts exactly four rising edges of its own clock
  task automatic pulse_core_reset();
    rst_n = 0;
    on_core_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_lite_reset();
    lite_rst_n = 0;
    on_lite_reset();
    repeat (4) @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1;
  endtask

  task automatic wait_core_active();
    core_drive();
    while (!core_active()) core_drive();
  endtask

  // Returns at the first drive point after the AXI4-Lite side has left reset
  task automatic wait_lite_active();
    lite_drive();
    while (!lite_active()) lite_drive();
    if (lite_up != 3) error($sformatf("bench missed the first cycle after the AXI4-Lite reset (%0d)", lite_up));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Background register traffic

  // Writes GAIN entries and RESTART for a strip after the previous strip's beat 0 and before its header
  task automatic prepare_strip(int pos);
    int strip;
    int epoch;
    int lite_before;
    int restart_b;
    int writes;
    bit ok;
    bit restart_done;
    bit written [16];
    bit floor_written;
    logic [31:0] data;
    strip = plan[pos];
    epoch = core_epoch;
    restart_done = 0;
    forever begin
      lite_before = lite_epoch;
      writes = 0;
      for (int i = 0; i < 16; i++) begin
        written[i] = 0;
        if (gain_mem[16 * strip + i] != dut_gain[i]) begin
          axil_write(REG_GAIN + 12'(4 * i), 32'(gain_mem[16 * strip + i]), 4'hf, ok);
          if (ok && lite_epoch == lite_before) begin
            dut_gain[i] = gain_mem[16 * strip + i];
            written[i] = 1;
          end
          writes++;
          if (writes == reset_after_gain[pos] && lite_epoch == lite_before) begin
            $display("[%0d] AXI4-Lite reset after gain write %0d for strip %0d", cyc, writes, pos);
            reset_after_gain[pos] = -1;
            pulse_lite_reset();
            lite_drive();
          end
        end
      end
      floor_written = 0;
      if (!floor_manual[pos] && floor_cand[pos][0] != dut_floor && lite_epoch == lite_before) begin
        // Set the upper bits, which QFLOOR must not keep
        axil_write(REG_QFLOOR, {24'(rand32(RNG_JUNK)), 8'(floor_cand[pos][0])}, 4'hf, ok);
        if (ok && lite_epoch == lite_before) begin
          dut_floor = floor_cand[pos][0];
          floor_written = 1;
        end
      end
      if ((ctl_mem[strip][0] || extra_restart[pos]) && !restart_done && lite_epoch == lite_before) begin
        axil_write(REG_CTRL, CMD_RESTART, 4'hf, ok);
        if (ok && lite_epoch == lite_before) begin
          restart_done = 1;
          restart_count++;
          restart_b = wr_b_lite;
          if (reset_after_restart[pos] >= 0) begin
            repeat (reset_after_restart[pos]) lite_drive();
            $display("[%0d] AXI4-Lite reset %0d lite_clk cycles after the RESTART response for strip %0d", cyc, lite_cyc - restart_b, pos);
            // A RESTART answered fewer than two lite_clk cycles before the reset may be lost
            if (lite_cyc - restart_b < 2) restart_done = 0;
            reset_after_restart[pos] = -1;
            pulse_lite_reset();
            lite_drive();
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (written[i] && lite_epoch == lite_before) begin
          axil_read(REG_GAIN + 12'(4 * i), data, ok);
          if (ok && lite_epoch == lite_before && data !== stored_gain(gain_mem[16 * strip + i]))
            error($sformatf("GAIN%0d reads %08h after writing %03h, expected %08h", i, data, gain_mem[16 * strip + i],
                            stored_gain(gain_mem[16 * strip + i])));
        end
      end
      if (floor_written && lite_epoch == lite_before) begin
        axil_read(REG_QFLOOR, data, ok);
        if (ok && lite_epoch == lite_before && data !== 32'(floor_cand[pos][0]))
          error($sformatf("QFLOOR reads %08h after writing floor %0d for strip %0d", data, floor_cand[pos][0], pos));
      end
      if (core_epoch != epoch) return;
      if (lite_epoch == lite_before) break;
    end
    prep_done[pos] = 1;
    prep_next = pos + 1;
  endtask

  task automatic prep_server();
    forever begin
      lite_drive();
      if (prep_epoch != core_epoch) begin
        prep_epoch = core_epoch;
        prep_next = 0;
      end
      if (!prep_enable || lite_hold || prep_next >= plan_len) continue;
      if (prep_next > 0 && live_b0[prep_next - 1] < 0) continue;
      prepare_strip(prep_next);
    end
  endtask

  // Reads FIT, OFFSET, STRIPS and STATUS once per strip while its output flows
  task automatic check_registers(int pos);
    int strip;
    int epoch;
    int lite_before;
    int last_ar;
    int strips_before;
    int rejects_before;
    int done_before;
    bit strips_valid;
    bit rejects_valid;
    bit lost_old;
    bit lost_new;
    bit lost_valid;
    bit ok;
    bit all_ok;
    logic [31:0] fit [4];
    logic [31:0] offset;
    logic [31:0] strips;
    logic [31:0] rejects;
    logic [31:0] status;
    strip = plan[pos];
    epoch = core_epoch;
    lite_before = lite_epoch;
    all_ok = 1;
    for (int w = 0; w < 4; w++) begin
      axil_read(REG_FIT + 12'(4 * w), fit[w], ok);
      all_ok &= ok;
    end
    axil_read(REG_OFFSET, offset, ok);
    all_ok &= ok;
    last_ar = rd_ar_cyc;
    strips_valid = strips_known;
    strips_before = strips_count;
    axil_read(REG_STRIPS, strips, ok);
    all_ok &= ok;
    strips_valid &= strips_known && strips_count == strips_before;
    rejects_valid = rejects_known;
    rejects_before = rejects_count;
    axil_read(REG_REJECTS, rejects, ok);
    all_ok &= ok;
    rejects_valid &= rejects_known && rejects_count == rejects_before;
    status = 0;
    lost_old = lost_expect;
    lost_valid = lost_known;
    done_before = done_positions;
    if (status_checked) begin
      axil_read(REG_STATUS, status, ok);
      all_ok &= ok;
    end
    lost_new = done_positions != done_before ? lost_expect : lost_old;
    lost_valid &= lost_known;
    if (core_epoch != epoch || lite_epoch != lite_before || !all_ok) begin
      reg_checks_interrupted++;
      return;
    end
    if (pos + 1 < plan_len && live_b511[pos + 1] >= 0 && live_b511[pos + 1] <= last_ar)
      error($sformatf("registers of strip %0d were read after the next strip's beat 511", pos));
    for (int w = 0; w < 4; w++) begin
      if (fit[w] !== fit_mem[4 * strip + w])
        error($sformatf("FIT%0d after strip %0d (%s %0d) reads %08h, expected %08h", w, pos, strip_case[strip], strip_number[strip], fit[w], fit_mem[4 * strip + w]));
    end
    if (offset !== offset_mem[strip])
      error($sformatf("OFFSET after strip %0d (%s %0d) reads %08h, expected %08h", pos, strip_case[strip], strip_number[strip], offset, offset_mem[strip]));
    if (strips_valid && strips !== 32'(strips_before))
      error($sformatf("STRIPS during strip %0d reads %0d, expected %0d", pos, strips, strips_before));
    if (rejects_valid && rejects !== 32'(rejects_before))
      error($sformatf("REJECTS during strip %0d reads %0d, expected %0d", pos, rejects, rejects_before));
    if (status_checked && !status_legal(status, lost_old, lost_new, lost_valid))
      error($sformatf("STATUS during strip %0d reads %08h, expected %08h", pos, status, status_value()));
    reg_checks++;
  endtask

  task automatic register_checker();
    forever begin
      lite_drive();
      if (reg_epoch != core_epoch) begin
        reg_epoch = core_epoch;
        reg_next = 0;
      end
      if (!reg_check_enable || lite_hold || reg_next >= plan_len || out_progress() < reg_next * BEATS + COMMITTED_BEAT) continue;
      reg_next++;
      check_registers(reg_next - 1);
    end
  endtask

  // Values that FIT, OFFSET and STRIPS may show between two sample times: the last committed strip's,
  // the next one's once its beat 511 is in, never a mix
  function automatic bit fit_legal(int index, logic [31:0] data, int first, int last);
    int low;
    int high;
    low = -1;
    high = -1;
    for (int p = 0; p < plan_len; p++) begin
      if (out_valid[p] >= 0 && out_valid[p] + COMMITTED_BEAT <= first) low = p;
      if (live_b511[p] >= 0 && live_b511[p] <= last) high = p;
    end
    for (int p = low; p <= high; p++) begin
      if (p < 0 && data === 0) return 1;
      if (p >= 0 && index < 4 && data === fit_mem[4 * plan[p] + index]) return 1;
      if (p >= 0 && index == 4 && data === offset_mem[plan[p]]) return 1;
    end
    return 0;
  endfunction

  function automatic int strips_by(int label);
    int count;
    count = 0;
    for (int p = 0; p < plan_len; p++) if (out_last[p] >= 0 && out_last[p] <= label) count++;
    return count;
  endfunction

  function automatic int rejects_by(int label);
    int count;
    count = 0;
    for (int p = 0; p < plan_len; p++) if (out_last[p] >= 0 && out_last[p] <= label) count += rejects_under(plan[p], floor_used[p]);
    return count;
  endfunction

  // Whether REJECTS can read exactly a value between two cycles, each strip adding all its count at once
  function automatic bit rejects_legal(logic [31:0] data, int first, int last);
    int value;
    value = rejects_by(first);
    if (data === 32'(value)) return 1;
    for (int p = 0; p < plan_len; p++) begin
      if (out_last[p] > first && out_last[p] <= last) begin
        value += rejects_under(plan[p], floor_used[p]);
        if (data === 32'(value)) return 1;
      end
    end
    return 0;
  endfunction

  // LOST as the last strip counted by a cycle loaded it, 0 before the first count
  function automatic int lost_by(int label);
    int value;
    value = 0;
    for (int p = 0; p < plan_len; p++) if (out_last[p] >= 0 && out_last[p] <= label) value = lost_at[p];
    return value;
  endfunction

  // Whether STATUS can read a value between two cycles: the error flags, and LOST of a strip counted by then
  function automatic bit status_poll_legal(logic [31:0] data, int first, int last);
    int value;
    if (data[31:4] !== 0 || data[2:0] !== 3'(status_expect)) return 0;
    value = lost_by(first);
    if (value < 0 || data[3] === value[0]) return 1;
    for (int p = 0; p < plan_len; p++)
      if (out_last[p] > first && out_last[p] <= last && (lost_at[p] < 0 || data[3] === lost_at[p][0])) return 1;
    return 0;
  endfunction

  task automatic register_poller();
    int index;
    int epoch;
    int lite_before;
    int last;
    bit ok;
    logic [11:0] addr;
    logic [31:0] data;
    index = 0;
    forever begin
      lite_drive();
      if (!poll_enable || lite_hold) continue;
      index = (index + 1) % 8;
      addr = index < 4 ? REG_FIT + 12'(4 * index) : index == 4 ? REG_OFFSET : index == 5 ? REG_STRIPS : index == 6 ? REG_REJECTS : REG_STATUS;
      epoch = core_epoch;
      lite_before = lite_epoch;
      axil_read(addr, data, ok);
      last = cyc;
      if (!ok || core_epoch != epoch || lite_epoch != lite_before) continue;
      polls++;
      if (index < 5 && !fit_legal(index, data, rd_ar_cyc, last))
        error($sformatf("register %03h reads %08h between cycles %0d and %0d, neither the old nor the new strip's", addr, data, rd_ar_cyc, last));
      if (index == 5 && strips_known && (data < 32'(strips_by(rd_ar_cyc - 8)) || data > 32'(strips_by(last))))
        error($sformatf("STRIPS reads %0d between cycles %0d and %0d, expected %0d to %0d", data, rd_ar_cyc, last,
                        strips_by(rd_ar_cyc - 8), strips_by(last)));
      if (index == 6 && rejects_known && !rejects_legal(data, rd_ar_cyc - 8, last))
        error($sformatf("REJECTS reads %0d between cycles %0d and %0d, expected %0d to %0d in steps of whole strips", data, rd_ar_cyc, last,
                        rejects_by(rd_ar_cyc - 8), rejects_by(last)));
      if (index == 6) reject_polls++;

      // Judge STATUS only while no CLEAR has come, since a CLEAR zeroes LOST between counts and the poll window
      // does not follow it
      if (index == 7 && lost_clears == 0) begin
        if (!status_poll_legal(data, rd_ar_cyc - 8, last))
          error($sformatf("STATUS reads %08h between cycles %0d and %0d, expected flags %0h and LOST %0d or of a strip counted since",
                          data, rd_ar_cyc, last, status_expect, lost_by(rd_ar_cyc - 8)));
        status_polls++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test steps

  task automatic wait_done(int positions);
    int epoch;
    epoch = core_epoch;
    while (done_positions < positions) begin
      core_drive();
      if (core_epoch != epoch) stop_run("bench: core reset while waiting for strips");
    end
  endtask

  // Lets every strip already started finish and offers no further one
  task automatic drain();
    int upto;
    core_drive();
    upto = 0;
    for (int port = 0; port < 3; port++) if (src_pos[port] + 1 > upto) upto = src_pos[port] + 1;
    if (upto > plan_len) upto = plan_len;
    open_gates(upto);
    $display("[%0d] draining after strip %0d", cyc, upto - 1);
    wait_done(upto);
    final_positions = upto;
  endtask

  function automatic int live_progress();
    return src_pos[LIVE] * BEATS + src_beat[LIVE];
  endfunction

  function automatic int out_progress();
    return out_pos * BEATS + out_beat;
  endfunction

  task automatic wait_live(int pos, int beat);
    while (live_progress() < pos * BEATS + beat) core_drive();
  endtask

  task automatic wait_out(int pos, int beat);
    while (out_progress() < pos * BEATS + beat) core_drive();
  endtask

  task automatic read_id();
    bit ok;
    logic [31:0] id;
    axil_read(REG_ID, id, ok);
    if (!ok || id[31:8] !== ID_UPPER || (id[7:0] !== 8'd1 && id[7:0] !== 8'd2)) begin
      error($sformatf("ID reads %08h", id));
      lane_groups = 2;
    end else begin
      lane_groups = int'(id[7:0]);
    end
  endtask

  // Registers after a reset of both domains and before any strip
  task automatic check_reset_registers();
    lite_drive();
    read_id();
    expect_reg(REG_CTRL, 0, "CTRL");
    expect_reg(REG_STATUS, 0, "STATUS");
    expect_reg(REG_STRIPS, 0, "STRIPS");
    for (int w = 0; w < 4; w++) expect_reg(REG_FIT + 12'(4 * w), 0, $sformatf("FIT%0d", w));
    expect_reg(REG_OFFSET, 0, "OFFSET");
    expect_reg(REG_QFLOOR, 0, "QFLOOR");
    expect_reg(REG_REJECTS, 0, "REJECTS");
    for (int i = 0; i < 16; i++) expect_reg(REG_GAIN + 12'(4 * i), 32'(16 * i), $sformatf("GAIN%0d", i));
  endtask

  // Core registers right after a core reset, before the first strip commits
  task automatic check_core_registers_zero();
    int epoch;
    epoch = core_epoch;
    hold_lite();
    expect_reg(REG_STATUS, 0, "STATUS after core reset");
    expect_reg(REG_STRIPS, 0, "STRIPS after core reset");
    for (int w = 0; w < 4; w++) expect_reg(REG_FIT + 12'(4 * w), 0, $sformatf("FIT%0d after core reset", w));
    expect_reg(REG_OFFSET, 0, "OFFSET after core reset");
    expect_reg(REG_REJECTS, 0, "REJECTS after core reset");
    release_lite();
    if (core_epoch == epoch && live_b511[0] >= 0) error("bench read the core registers too late after the core reset");
  endtask

  // Issues CLEAR at a point where no strip completes nearby and tracks STRIPS and STATUS from it
  task automatic issue_clear();
    int previous;
    previous = strips_count;
    write_reg(REG_CTRL, CMD_CLEAR);
    core_wait(16);
    strips_known = strips_count == previous;
    strips_count = 0;
    rejects_known = strips_known && rejects_known;
    rejects_count = 0;
    status_expect = 0;
    lost_expect = 0;
    lost_known = strips_known;
  endtask

  task automatic start_flow(string name, int repeats, string appended = "");
    load_case(name);
    if (appended != "") load_case(appended, case_strips);
    set_plan(repeats);
    final_positions = plan_len;
    open_gates(MAX_POS);
    prep_enable = 1;
    reg_check_enable = 1;
  endtask

  // Without backpressure every strip after the first takes 1024 cycles plus the turnaround with one lane
  // group and 513 with two
  function automatic int steady_period();
    int interval;
    int longest;
    int expected;
    longest = 0;
    expected = (lane_groups == 1 ? 1024 : 513) + first_turnaround;
    for (int p = 1; p < plan_len; p++) begin
      interval = out_valid[p] - out_valid[p - 1];
      if (interval > expected) error($sformatf("strip %0d came %0d cycles after strip %0d without backpressure, expected %0d", p, interval, p - 1, expected));
      if (p >= 2 && interval > longest) longest = interval;
    end
    if (plan_len < 3) error("too few strips for a steady-state period");
    return longest;
  endfunction

  task automatic flow_test(string name, string appended = "");
    int period;
    start_flow(name, 1, appended);
    wait_done(plan_len);
    period = steady_period();
    $display("[%0d] steady strip period %0d cycles", cyc, period);
  endtask

  task automatic test_workload();
    int longest;
    start_flow(case_override != "" ? case_override : "workload", 1);
    wait_done(plan_len);
    longest = steady_period();
    $display("[%0d] steady strip period %0d cycles, turnaround %0d cycles, %0d lane groups", cyc, longest, first_turnaround, lane_groups);
    $display("FIGURE strip_cycles %0d", longest);
    $display("FIGURE turnaround_cycles %0d", first_turnaround);
    $display("FIGURE lane_groups %0d", lane_groups);
  endtask

  // QFLOOR writes around a strip's floor copy, the strip's beat 0 moving one clk cycle later in each trial.
  // A write answered more than one lite_clk cycle before the copy cycle must be in the copy, one answered
  // more than one lite_clk cycle after it must not, and either is legal in between.
  task automatic floor_race();
    int values [RACE_TRIALS + 1];
    int pos;
    int start;
    int copy_cyc [RACE_TRIALS];
    int response [RACE_TRIALS];
    int seen_old;
    int seen_new;
    int seen_free;
    int distance;
    int first;
    int base;
    values = '{255, 30, 90, 29, 165, 40, 127, 60, 200, 33, 97, 45, 250, 70, 137};

    // Append the short case to the flow without a core reset, so that REJECTS counts on past 128
    first = case_strips;
    base = plan_len;
    load_case("short", first);
    for (int p = 0; p <= 2 * RACE_TRIALS; p++) plan[base + p] = first + p % 3;
    set_floor(base, values[0], values[0]);
    for (int t = 0; t < RACE_TRIALS; t++) begin
      pos = base + 2 * t + 1;
      if (rejects_under(plan[pos], values[t]) == rejects_under(plan[pos], values[t + 1]))
        stop_run($sformatf("bench: floors %0d and %0d leave out the same windows of strip %0d", values[t], values[t + 1], pos));
      set_floor(pos, values[t], values[t + 1]);
      set_floor(pos + 1, values[t + 1], values[t + 1]);
      offer_at[pos] = 1 << 30;
    end
    hold_lite();
    write_reg(REG_QFLOOR, 32'(values[0]));
    release_lite();
    plan_len = base + 2 * RACE_TRIALS + 1;
    final_positions = plan_len;

    for (int t = 0; t < RACE_TRIALS; t++) begin
      pos = base + 2 * t + 1;

      // Offer the live header one clk cycle later in each trial, and write at a fixed lite_clk point. The
      // header is taken once the reference rows are primed, a fixed time after the offer.
      while (live_b511[pos - 1] < 0 || ref_b511[pos] < 0 || out_last[pos - 2] < 0 || !prep_done[pos])
        core_drive();
      hold_lite();
      lite_align();
      start = cyc;
      offer_at[pos] = start + 1 + t;
      core_wait(RACE_WRITE_DELAY);
      write_reg(REG_QFLOOR, {24'(rand32(RNG_JUNK)), 8'(values[t + 1])});
      response[t] = wr_b_cyc;
      release_lite();
      while (live_b0[pos] < 0) core_drive();
      copy_cyc[t] = live_b0[pos] + 1;
    end
    wait_done(plan_len);

    seen_old = 0;
    seen_new = 0;
    seen_free = 0;
    for (int t = 0; t < RACE_TRIALS; t++) begin
      pos = base + 2 * t + 1;
      distance = response[t] - copy_cyc[t];
      $display("[%0d] QFLOOR write %0d to %0d answered %0d clk cycles from the copy of strip %0d, which used %0d", cyc,
               values[t], values[t + 1], distance, pos, floor_used[pos]);
      if (floor_used[pos] < 0) continue;
      if (distance < -2 && floor_used[pos] != values[t + 1])
        error($sformatf("strip %0d missed a QFLOOR write answered %0d clk cycles before its copy", pos, -distance));
      if (distance > 2 && floor_used[pos] != values[t])
        error($sformatf("strip %0d took a QFLOOR write answered %0d clk cycles after its copy", pos, distance));
      if (floor_used[pos] == values[t]) seen_old++;
      else seen_new++;
      if (distance >= -2 && distance <= 2) seen_free++;
    end
    if (seen_old == 0 || seen_new == 0 || seen_free == 0)
      error($sformatf("bench: the QFLOOR race saw %0d strips with the old floor, %0d with the new and %0d in the free cycle",
                      seen_old, seen_new, seen_free));
  endtask

  task automatic test_gains();
    flow_test(case_override != "" ? case_override : "gains", case_override != "" ? "" : "floors");
    floor_race();
  endtask

  task automatic test_stalls();
    bit dense;

    // Every third seed plays the flat and weak cases, whose fields step the source row by two most often,
    // with the output ready one cycle in five. The lanes then wait while row reads land in the buffer, which
    // shows a buffer slot that is written before its last read.
    dense = case_override == "" && seed % 3 == 0;
    if (dense) begin
      load_case("flat");
      load_case("weak", case_strips);
    end else begin
      load_case(case_override != "" ? case_override : (seed % 2 == 1 ? "workload" : "gains"));
      if (case_override == "" && seed % 2 == 0) load_case("floors", case_strips);
    end
    set_plan(1);
    for (int p = 0; p < plan_len; p++) begin
      case (p % 4)
        0: begin
          stall_mode[OUT][p] = STALL_GAPS;
          stall_mode[PSUM][p] = STALL_GAPS;
        end
        1: begin
          stall_mode[OUT][p] = STALL_DROPS;
          stall_mode[PSUM][p] = STALL_DROPS;
        end
        2: for (int port = 0; port < 4; port++) stall_mode[port][p] = STALL_GAPS;
        default: for (int port = 0; port < 4; port++) stall_mode[port][p] = STALL_DROPS;
      endcase
      if (dense) stall_mode[OUT][p] = STALL_DENSE;
    end
    axil_shuffle = 1;
    poll_enable = 1;
    psum_vary = 1;
    open_gates(MAX_POS);
    prep_enable = 1;
    reg_check_enable = 1;
    wait_done(plan_len);
    poll_enable = 0;
  endtask

  task automatic test_late();
    load_case(case_override != "" ? case_override : "workload");
    set_plan(1);
    if (plan_len < 12) stop_run("bench: the late test needs 12 strips");

    // Late headers around the priming time
    pause_len[LIVE][1] = 1;
    pause_len[LIVE][2] = 9;
    pause_len[LIVE][3] = 30;
    pause_len[LIVE][4] = 37;
    pause_len[LIVE][5] = 60;
    pause_len[LIVE][10] = 300;

    // Reference strip 7 paused halfway so that live strip 7 waits for it
    pause_beat[REF][7] = 300;
    pause_len[REF][7] = 1500;

    // Partial sums stop after beat 509 of strip 8, and scanning pauses after it
    pause_beat[PSUM][8] = 510;
    pause_len[PSUM][8] = 400;
    pause_len[PSUM][9] = 2500;
    pause_len[LIVE][9] = 2000;

    poll_enable = 1;
    psum_vary = 1;
    open_gates(MAX_POS);
    prep_enable = 1;
    reg_check_enable = 1;
    wait_done(plan_len);
    poll_enable = 0;

    if (live_offer[7] < 0 || live_offer[7] >= ref_b511[7] - 100)
      error("live header of strip 7 was not offered well before its reference strip was complete");
    if (out_last[8] >= live_offer[9])
      error($sformatf("strip 8 finished in cycle %0d, only after scanning resumed in cycle %0d", out_last[8], live_offer[9]));
    if (out_last[8] >= psum_b0[9])
      error($sformatf("strip 8 finished in cycle %0d, only after partial sums of strip 9 arrived in cycle %0d", out_last[8], psum_b0[9]));
    $display("[%0d] live strip 7 offered in cycle %0d, accepted in %0d, its reference complete in %0d", cyc, live_offer[7], live_b0[7], ref_b511[7]);
    $display("[%0d] strip 8 finished in cycle %0d, scanning resumed in cycle %0d", cyc, out_last[8], live_offer[9]);
  endtask

  task automatic test_tlast();
    int port;
    int kind;
    int first;
    int expected;
    string kinds [4];
    kinds[0] = "none";
    kinds[1] = "early";
    kinds[2] = "late";
    kinds[3] = "missing";
    load_case("short");
    status_checked = 0;
    plan_len = 20;
    final_positions = plan_len;
    for (int p = 0; p < plan_len; p++) plan[p] = p % 2;
    plan_floors();
    prep_enable = 1;
    reg_check_enable = 1;
    for (int episode = 0; episode < 10; episode++) begin
      port = episode == 0 ? 0 : (episode - 1) / 3;
      kind = episode == 0 ? TLAST_NORMAL : 1 + (episode - 1) % 3;
      first = 2 * episode;
      tlast_mode[port][first] = kind;
      open_gates(first + 2);
      wait_done(first + 2);
      core_wait(20);
      expected = kind == TLAST_NORMAL ? 0 : 1 << port;
      $display("[%0d] tlast %s on stream %0d: STATUS expected %0h", cyc, kinds[kind], port, expected);
      if (status_expect != expected) error("bench did not inject the intended tlast error");
      hold_lite();
      expect_reg(REG_STATUS, 32'(expected), "STATUS after a tlast error");
      expect_reg(REG_STATUS, 32'(expected), "STATUS read again");
      write_reg(REG_CTRL, CMD_CLEAR);
      core_wait(16);
      expect_reg(REG_STATUS, 0, "STATUS after CLEAR");
      expect_reg(REG_STRIPS, 0, "STRIPS after CLEAR");
      release_lite();
      status_expect = 0;
      lost_expect = 0;
      strips_count = 0;
      rejects_count = 0;
    end
  endtask

  // Register behaviour that needs no strips
  task automatic register_tour();
    bit write_ok;
    bit read_ok;
    bit accepted;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] new_value;

    $display("[%0d] register tour", cyc);
    hold_lite();

    // Unmapped and read-only addresses
    expect_reg(12'h024, 0, "unmapped 024");
    expect_reg(12'h0fc, 0, "unmapped 0fc");
    expect_reg(12'h140, 0, "unmapped 140");
    expect_reg(12'hffc, 0, "unmapped ffc");
    write_reg(12'h0f0, 32'hffffffff);
    expect_reg(12'h0f0, 0, "unmapped 0f0 after a write");
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, {ID_UPPER, 8'(lane_groups)}, "ID after a write");
    write_reg(REG_STRIPS, 32'h55);
    expect_reg(REG_STRIPS, 0, "STRIPS after a write");
    write_reg(REG_CTRL, 32'hfffffffc);
    expect_reg(REG_CTRL, 0, "CTRL");

    // Byte strobes
    write_reg(REG_GAIN + 12, 32'h1ff, 4'b0000);
    expect_reg(REG_GAIN + 12, 32'h30, "GAIN3 after a write with no strobes");
    write_reg(REG_GAIN + 12, 32'hffff00ab, 4'b0001);
    expect_reg(REG_GAIN + 12, 32'hab, "GAIN3 after a low-byte write");
    write_reg(REG_GAIN + 12, 32'h00000000, 4'b0001);
    write_reg(REG_GAIN + 12, 32'h00000100, 4'b0010);
    expect_reg(REG_GAIN + 12, 32'h100, "GAIN3 after a second-byte write");
    write_reg(REG_GAIN + 12, 32'hffff0000, 4'b1100);
    expect_reg(REG_GAIN + 12, 32'h100, "GAIN3 after an upper-half write");
    write_reg(REG_GAIN + 12, 32'h30);

    // Values above one
    write_reg(REG_GAIN + 16, 32'h1ff);
    expect_reg(REG_GAIN + 16, 32'h100, "GAIN4 after writing 1ff");
    write_reg(REG_GAIN + 16, 32'h101);
    expect_reg(REG_GAIN + 16, 32'h100, "GAIN4 after writing 101");
    write_reg(REG_GAIN + 16, 32'h0ff);
    expect_reg(REG_GAIN + 16, 32'h0ff, "GAIN4 after writing 0ff");
    write_reg(REG_GAIN + 16, 32'h40);

    // Address and data in either order
    axil_shuffle = 1;
    for (int i = 0; i < 6; i++) begin
      write_reg(REG_GAIN + 20, 32'(8 * i + 1));
      expect_reg(REG_GAIN + 20, 32'(8 * i + 1), "GAIN5 after a shuffled write");
    end
    axil_shuffle = 0;
    write_reg(REG_GAIN + 20, 32'h50);

    // Read and write of one register together: the read returns the value before the write
    for (int i = 0; i < 4; i++) begin
      fork
        axil_write(REG_GAIN + 28, 32'h11 * (i + 1), 4'hf, write_ok);
        axil_read(REG_GAIN + 28, data, read_ok);
      join
      previous = i == 0 ? 32'h70 : 32'h11 * i;
      new_value = 32'h11 * (i + 1);
      if (!write_ok || !read_ok) error("GAIN7 write and read together were not completed");
      else if (rd_ar_lite <= (wr_aw_lite > wr_w_lite ? wr_aw_lite : wr_w_lite)) begin
        if (data !== previous) error($sformatf("GAIN7 read with its write reads %08h, expected the old %08h", data, previous));
      end else if (rd_ar_lite > wr_b_lite) begin
        if (data !== new_value) error($sformatf("GAIN7 read after its write reads %08h, expected %08h", data, new_value));
      end else if (data !== previous && data !== new_value) begin
        error($sformatf("GAIN7 read during its write reads %08h", data));
      end
    end
    write_reg(REG_GAIN + 28, 32'h70);

    // A write whose data never comes is ended by the AXI4-Lite reset without a response
    s_axil_awaddr = REG_GAIN + 24;
    s_axil_awvalid = 1;
    for (int i = 0; i < 6 && s_axil_awvalid; i++) begin
      lite_sample();
      accepted = s_axil_awready === 1'b1;
      lite_drive();
      if (accepted) s_axil_awvalid = 0;
    end
    $display("[%0d] AXI4-Lite reset with a write address %s", cyc, s_axil_awvalid ? "offered alone" : "accepted alone");
    core_drive();
    s_axil_awvalid = 0;
    pulse_lite_reset();
    wait_lite_active();
    write_reg(REG_GAIN + 36, 32'hcc);
    expect_reg(REG_GAIN + 36, 32'hcc, "GAIN9 written in the first cycle after the AXI4-Lite reset");
    expect_reg(REG_GAIN + 24, 32'h60, "GAIN6 whose write was cut by the AXI4-Lite reset");
    write_reg(REG_GAIN + 36, 32'h90);

    // A read held by rready is ended by the AXI4-Lite reset
    s_axil_rready = 0;
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1;
    for (int i = 0; i < 20 && s_axil_arvalid; i++) begin
      lite_sample();
      accepted = s_axil_arready === 1'b1;
      lite_drive();
      if (accepted) s_axil_arvalid = 0;
    end
    if (s_axil_arvalid) error("read address was not accepted");
    repeat (3) lite_drive();
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    pulse_lite_reset();
    wait_lite_active();
    read_id();
    for (int i = 0; i < 16; i++) expect_reg(REG_GAIN + 12'(4 * i), 32'(16 * i), $sformatf("GAIN%0d after the AXI4-Lite reset", i));
    release_lite();
  endtask

  // Core reset at an event of the flow, followed by a check of the cleared core registers
  task automatic core_reset_now(string what);
    $display("[%0d] core reset during %s", cyc, what);
    pulse_core_reset();
    wait_core_active();
    check_core_registers_zero();
  endtask

  // AXI4-Lite reset alone while a strip with a floor arrives: that strip keeps its copy, QFLOOR reads 0 and
  // the next strip copies floor 0 while the core keeps running
  task automatic floor_lite_reset();
    int held;
    int floor;
    floor = 26;
    held = src_pos[LIVE] + 1;
    gate[LIVE] = held;
    set_floor(held, floor, floor);
    set_floor(held + 1, 0, 0);
    hold_lite();
    write_reg(REG_QFLOOR, {24'hffffff, 8'(floor)});
    expect_reg(REG_QFLOOR, 32'(floor), "QFLOOR before the AXI4-Lite reset");
    release_lite();
    gate[LIVE] = held + 1;
    wait_live(held, rand_range(RNG_TEST, 20, 400));
    hold_lite();
    $display("[%0d] AXI4-Lite reset while strip %0d arrives with floor %0d", cyc, held, floor);
    core_drive();
    pulse_lite_reset();
    wait_lite_active();
    expect_reg(REG_QFLOOR, 0, "QFLOOR after the AXI4-Lite reset");
    if (live_b0[held + 1] >= 0) error("bench: the next strip started before the AXI4-Lite reset ended");
    release_lite();
    gate[LIVE] = MAX_POS;
    wait_done(held + 2);
    if (floor_used[held] != floor || floor_used[held + 1] != 0) error("bench: floors after the AXI4-Lite reset were not checked");
  endtask

  task automatic test_resets();
    bit ok;
    logic [31:0] data;
    int previous;
    int b_label;
    int held;
    register_tour();
    start_flow("short", 20);

    // Core reset alone at several points of the strip
    wait_live(1, rand_range(RNG_TEST, 60, 400));
    core_wait(rand_range(RNG_TEST, 0, 3));
    core_reset_now("live input");
    wait_live(0, BEATS);
    core_wait(rand_range(RNG_TEST, 1, 30));
    core_reset_now("the turnaround");
    wait_out(1, rand_range(RNG_TEST, 100, 400));
    core_reset_now("output");
    while (live_offer[1] < 0) core_drive();
    core_wait(rand_range(RNG_TEST, 0, 12));
    core_reset_now("priming");

    // Core reset alone while a CLEAR crosses to the core clock
    for (int k = 0; k < 5; k++) begin
      wait_out(0, 50);
      hold_lite();
      write_reg(REG_CTRL, CMD_CLEAR);
      core_wait(k);
      core_reset_now($sformatf("a CLEAR, %0d clk cycles after its response", k));
      release_lite();
    end

    // Both resets together, in both phases of lite_clk
    for (int phase = 0; phase < 2; phase++) begin
      wait_out(1, 150);
      hold_lite();
      if (phase == 1) core_drive();
      $display("[%0d] both resets together", cyc);
      fork
        pulse_core_reset();
        pulse_lite_reset();
      join
      wait_lite_active();
      for (int i = 0; i < 16; i++) expect_reg(REG_GAIN + 12'(4 * i), 32'(16 * i), $sformatf("GAIN%0d after both resets", i));
      release_lite();
      check_core_registers_zero();
    end

    // AXI4-Lite reset alone while a CLEAR crosses to the core clock
    for (int k = 0; k < 5; k++) begin
      wait_out(k + 1, 80);
      hold_lite();
      previous = strips_count;
      write_reg(REG_CTRL, CMD_CLEAR);
      b_label = wr_b_lite;
      repeat (k) lite_drive();
      $display("[%0d] AXI4-Lite reset %0d lite_clk cycles after a CLEAR response", cyc, lite_cyc - b_label);
      pulse_lite_reset();
      wait_lite_active();
      axil_read(REG_STRIPS, data, ok);
      if (!ok) error("STRIPS read in the first cycle after the AXI4-Lite reset was not served");
      else if (lite_reset_lite_cyc - b_label >= 2 && data !== 0)
        error($sformatf("STRIPS reads %0d after a CLEAR answered %0d cycles before the AXI4-Lite reset", data, lite_reset_lite_cyc - b_label));
      else if (data !== 0 && data !== 32'(previous))
        error($sformatf("STRIPS reads %0d after a CLEAR cut by the AXI4-Lite reset", data));
      if (data !== 0) issue_clear();
      strips_count = 0;
      rejects_count = 0;
      lost_expect = 0;
      release_lite();
    end

    // AXI4-Lite reset alone returns the gain table while the next header is held
    held = src_pos[LIVE] + 1;
    wait_live(held - 1, 20);
    gate[LIVE] = held;
    hold_lite();
    write_reg(REG_GAIN + 20, 32'haa);
    expect_reg(REG_GAIN + 20, 32'haa, "GAIN5 before the AXI4-Lite reset");
    core_drive();
    pulse_lite_reset();
    wait_lite_active();
    expect_reg(REG_GAIN + 20, 32'h50, "GAIN5 in the first cycle after the AXI4-Lite reset");
    if (live_b0[held] >= 0) error("bench: a strip started while the gain table was changed");
    release_lite();
    gate[LIVE] = MAX_POS;
    floor_lite_reset();
    drain();

    // Leave test mode, which holds both domains in reset for two cycles, then replay the case
    hold_lite();
    core_drive();
    $display("[%0d] test mode entered", cyc);
    test_mode = 1;
    core_wait(rand_range(RNG_TEST, 6, 20));
    test_mode = 0;
    on_core_reset();
    on_lite_reset();
    $display("[%0d] test mode left", cyc);
    wait_lite_active();
    for (int i = 0; i < 16; i++) expect_reg(REG_GAIN + 12'(4 * i), 32'(16 * i), $sformatf("GAIN%0d after test mode", i));
    release_lite();
    check_core_registers_zero();
    set_plan(1);
    open_gates(MAX_POS);

    // Leave test mode while window 3 of the first strip is still in the peak estimator
    // The units see only two reset edges after test mode, fewer than the estimator's stages, so the exits
    // step across them and each must leave the core registers at zero. Test mode lasts two cycles, so that the
    // estimator's gated registers still hold window 3's number. Each seed takes every second exit point.
    for (int exit_cycle = TEST_EXIT_FIRST + (seed % 2 == 0 ? 1 : 0); exit_cycle <= TEST_EXIT_LAST; exit_cycle += 2) begin
      wait_live(1, 0);
      hold_lite();
      while (cyc < live_b511[0] + exit_cycle - 2) core_drive();
      test_mode = 1;
      core_wait(2);
      test_mode = 0;
      on_core_reset();
      on_lite_reset();
      $display("[%0d] test mode left %0d cycles after live beat 511", cyc, exit_cycle);
      wait_lite_active();
      release_lite();
      check_core_registers_zero();
    end
    wait_done(plan_len);
  endtask

  // Holds the last output beat of a strip until the bench releases it, so that its count lands on a chosen cycle
  task automatic hold_last_beat(int pos);
    hold_last_until[pos] = 1 << 30;
    while (!(out_pos == pos && out_beat == BEATS - 1 && m_psum_tvalid === 1'b1)) core_drive();
  endtask

  // REJECTS read while a strip's count lands, and CLEAR in the cycles around a count, one clk cycle apart
  task automatic count_sweeps();
    int floor;
    int old_value;
    int new_value;
    int start;
    int pos;
    int seen [2];
    int outcome;
    int previous_outcome;
    bit ok;
    logic [31:0] data;
    logic [31:0] strips;

    // Three windows of every short strip lie under this floor
    floor = 30;
    prep_enable = 0;
    pulse_core_reset();
    load_case("short");
    plan_len = 2 * COUNT_TRIALS + 1;
    final_positions = plan_len;
    for (int p = 0; p < plan_len; p++) plan[p] = p % case_strips;
    plan_floors();
    for (int p = 0; p < plan_len; p++) begin
      set_floor(p, floor, floor);
      if (rejects_under(plan[p], floor) != 3) stop_run("bench: the count sweep needs three left-out windows per strip");
    end
    wait_core_active();
    hold_lite();
    write_reg(REG_QFLOOR, 32'(floor));
    release_lite();
    open_gates(MAX_POS);
    prep_enable = 1;
    reg_check_enable = 0;

    // Reads of REJECTS while the count lands return the old or the new value
    seen[0] = 0;
    seen[1] = 0;
    for (int t = 0; t < COUNT_TRIALS; t++) begin
      pos = t;
      hold_last_beat(pos);
      hold_lite();
      lite_align();
      old_value = rejects_count;
      new_value = old_value + rejects_under(plan[pos], floor);
      hold_last_until[pos] = cyc + COUNT_READ_FIRST + t;
      axil_read(REG_REJECTS, data, ok);
      release_lite();
      if (!ok) error("REJECTS read during a count was not completed");
      else if (data === 32'(old_value)) seen[0]++;
      else if (data === 32'(new_value)) seen[1]++;
      else error($sformatf("REJECTS read during a count reads %0d, expected %0d or %0d", data, old_value, new_value));
      $display("[%0d] REJECTS read %0d clk cycles before the last beat of strip %0d: %0d (old %0d, new %0d)", cyc,
               out_last[pos] < 0 ? -1 : out_last[pos] - rd_ar_cyc, pos, data, old_value, new_value);
      wait_done(pos + 1);
    end
    if (seen[0] == 0 || seen[1] == 0) error($sformatf("REJECTS reads during a count gave %0d old and %0d new values", seen[0], seen[1]));

    // CLEAR in the cycles around a count: a count in the clear cycle or later stays, in both STRIPS and REJECTS
    previous_outcome = 0;
    seen[0] = 0;
    seen[1] = 0;
    for (int t = 0; t < COUNT_TRIALS; t++) begin
      pos = COUNT_TRIALS + t;
      hold_last_beat(pos);
      hold_lite();
      lite_align();
      start = cyc;
      hold_last_until[pos] = start + COUNT_CLEAR_FIRST + t;
      write_reg(REG_CTRL, CMD_CLEAR);
      wait_done(pos + 1);
      core_wait(16);
      axil_read(REG_STRIPS, strips, ok);
      axil_read(REG_REJECTS, data, ok);
      release_lite();
      outcome = strips === 32'd1 ? 1 : 0;
      $display("[%0d] CLEAR answered %0d clk cycles before the last beat of strip %0d: STRIPS %0d, REJECTS %0d", cyc,
               out_last[pos] - wr_b_cyc, pos, strips, data);
      if (strips !== 32'd0 && strips !== 32'd1) error($sformatf("STRIPS reads %0d after a CLEAR around a count", strips));
      else if (data !== 32'(outcome * rejects_under(plan[pos], floor)))
        error($sformatf("REJECTS reads %0d after a CLEAR around a count, STRIPS %0d, expected %0d", data, strips, outcome * rejects_under(plan[pos], floor)));
      if (outcome < previous_outcome) error("a CLEAR issued earlier kept a count that a later one cleared");
      previous_outcome = outcome;
      seen[outcome]++;
      strips_count = outcome;
      rejects_count = outcome * rejects_under(plan[pos], floor);
      status_expect = 0;
      if (outcome == 0) lost_expect = 0;
    end
    if (seen[0] == 0 || seen[1] == 0) error($sformatf("CLEAR around a count cleared %0d and kept %0d counts", seen[0], seen[1]));
    wait_done(plan_len);
  endtask

  // The short case from position 0 with the case's floors, for a test to change
  task automatic short_plan(int positions);
    clear_settings();
    plan_len = positions;
    final_positions = plan_len;
    for (int p = 0; p < plan_len; p++) plan[p] = p % case_strips;
    plan_floors();
  endtask

  // Gives a position a floor for the background QFLOOR writes, which must leave out the stated windows
  task automatic plan_floor(int pos, int floor, int left_out);
    floor_cand[pos][0] = floor;
    floor_cand[pos][1] = floor;
    if (rejects_under(plan[pos], floor) != left_out)
      stop_run($sformatf("bench: floor %0d leaves out %0d windows of strip %0d, not %0d", floor, rejects_under(plan[pos], floor), pos, left_out));
  endtask

  // LOST after single strips: four windows left out set it, three clear it, and two lost strips in a row
  // keep it. The core reset alone then clears it while a strip leaves.
  task automatic lost_sequence();
    int left_out [6];
    left_out = '{4, 3, 4, 4, 4, 4};
    prep_enable = 0;
    open_gates(0);
    $display("[%0d] core reset before the LOST sequence", cyc);
    pulse_core_reset();
    load_case("short");
    short_plan(6);
    for (int p = 0; p < plan_len; p++) plan_floor(p, left_out[p] == 4 ? ALL_OUT_FLOOR : THREE_OUT_FLOOR, left_out[p]);
    status_checked = 1;
    wait_core_active();
    open_gates(MAX_POS);
    prep_enable = 1;
    reg_check_enable = 1;

    // Read STATUS and REJECTS after each of the first four counts, before the next one
    for (int p = 0; p < 4; p++) begin
      wait_done(p + 1);
      hold_lite();
      expect_status($sformatf("STATUS after strip %0d with %0d windows left out", p, left_out[p]));
      expect_reg(REG_REJECTS, 32'(rejects_count), $sformatf("REJECTS after strip %0d", p));
      release_lite();
      $display("[%0d] strip %0d left out %0d windows: LOST %0d, REJECTS %0d", cyc, p, left_out[p], lost_expect, rejects_count);
      if (done_positions != p + 1) error($sformatf("bench: STATUS after strip %0d was read after the next count", p));
      if (lost_expect != (left_out[p] == 4)) error($sformatf("bench: LOST after strip %0d is expected %0d", p, lost_expect));
    end

    // Reset the core alone in the middle of strip 4's output, with LOST set by strip 3
    wait_out(4, 200);
    hold_lite();
    expect_status("STATUS before the core reset");
    release_lite();
    if (!lost_expect || done_positions != 4) error("bench: the core reset does not meet LOST set");
    prep_enable = 0;
    reg_check_enable = 0;
    open_gates(0);
    core_reset_now("the output of strip 4, with LOST set");
  endtask

  // STATUS reads while a strip loads LOST, one clk cycle apart, with two error flags set. Even positions
  // leave out all four windows and set LOST, odd ones three and clear it. Then CLEARs around the counts of
  // lost strips, which must leave LOST set when the count is in the CLEAR's cycle or later.
  task automatic lost_sweeps();
    int pos;
    int t;
    int kind;
    int hits;
    int start;
    int distance [2][COUNT_TRIALS];
    int outcome [2][COUNT_TRIALS];
    int kept [COUNT_TRIALS];
    bit ok;
    bit all_ok;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] strips;
    logic [31:0] rejects;
    string kinds [2];
    kinds = '{"setting", "clearing"};

    // Start traffic after the core reset, with early tlast on the reference and partial sums of strip 0
    short_plan(3 * COUNT_TRIALS);
    for (int p = 0; p < plan_len; p++) begin
      if (p < 2 * COUNT_TRIALS && p % 2 == 1) plan_floor(p, THREE_OUT_FLOOR, 3);
      else plan_floor(p, ALL_OUT_FLOOR, 4);
    end
    tlast_mode[REF][0] = TLAST_EARLY;
    tlast_mode[PSUM][0] = TLAST_EARLY;
    open_gates(MAX_POS);
    prep_enable = 1;

    // Read STATUS while LOST loads
    for (pos = 0; pos < 2 * COUNT_TRIALS; pos++) begin
      t = pos / 2;
      kind = pos % 2;
      hold_last_beat(pos);
      hold_lite();
      lite_align();
      old_value = status_value();
      new_value = {old_value[31:4], rejects_under(plan[pos], floor_cand[pos][0]) == 4, old_value[2:0]};
      if (old_value[2:0] != 3'b110 || old_value[3] == new_value[3])
        stop_run($sformatf("bench: STATUS before strip %0d is expected %08h and after it %08h", pos, old_value, new_value));
      hold_last_until[pos] = cyc + COUNT_READ_FIRST + t;
      axil_read(REG_STATUS, data, ok);
      release_lite();
      wait_done(pos + 1);
      distance[kind][t] = out_last[pos] - rd_ar_cyc;
      outcome[kind][t] = -1;
      if (!ok) error($sformatf("STATUS read during the count of strip %0d was not completed", pos));
      else if (data === old_value) outcome[kind][t] = 0;
      else if (data === new_value) outcome[kind][t] = 1;
      else error($sformatf("STATUS read during the %s count of strip %0d reads %08h, expected %08h or %08h", kinds[kind], pos, data, old_value, new_value));
      $display("[%0d] STATUS read %0d clk cycles before the %s count of strip %0d: %08h (old %08h, new %08h)", cyc,
               distance[kind][t], kinds[kind], pos, data, old_value, new_value);
      hold_lite();
      expect_reg(REG_REJECTS, 32'(rejects_count), $sformatf("REJECTS after strip %0d", pos));
      release_lite();
    end

    // Count the reads that saw the old value where a count one cycle earlier was seen new: each met the load cycle
    for (kind = 0; kind < 2; kind++) begin
      hits = 0;
      for (t = 1; t < COUNT_TRIALS; t++) begin
        if (outcome[kind][t - 1] == 0 && outcome[kind][t] == 1)
          error($sformatf("a STATUS read saw the %s count of a strip that came later than one it missed", kinds[kind]));
        if (outcome[kind][t - 1] == 1 && outcome[kind][t] == 0 && distance[kind][t] == distance[kind][t - 1] + 1) hits++;
      end
      $display("[%0d] STATUS reads around %s counts: %0d met the load cycle", cyc, kinds[kind], hits);
      if (hits == 0) error($sformatf("bench: no STATUS read met the cycle of a %s count", kinds[kind]));
    end

    // Issue CLEAR in the cycles around the count of a lost strip
    hits = 0;
    for (t = 0; t < COUNT_TRIALS; t++) begin
      pos = 2 * COUNT_TRIALS + t;
      hold_last_beat(pos);
      hold_lite();
      lite_align();
      start = cyc;
      hold_last_until[pos] = start + COUNT_CLEAR_FIRST + t;
      write_reg(REG_CTRL, CMD_CLEAR);
      wait_done(pos + 1);
      core_wait(16);
      axil_read(REG_STRIPS, strips, ok);
      all_ok = ok;
      axil_read(REG_REJECTS, rejects, ok);
      all_ok &= ok;
      axil_read(REG_STATUS, data, ok);
      all_ok &= ok;
      release_lite();
      kept[t] = strips === 32'd1 ? 1 : 0;
      distance[0][t] = out_last[pos] - wr_b_cyc;
      $display("[%0d] CLEAR answered %0d clk cycles before the last beat of lost strip %0d: STRIPS %0d, REJECTS %0d, STATUS %08h", cyc,
               distance[0][t], pos, strips, rejects, data);
      if (!all_ok) error("reads after a CLEAR around a count were not completed");
      if (strips !== 32'd0 && strips !== 32'd1) error($sformatf("STRIPS reads %0d after a CLEAR around a count", strips));
      if (rejects !== 32'(4 * kept[t]))
        error($sformatf("REJECTS reads %0d after a CLEAR around the count of a lost strip, STRIPS %0d, expected %0d", rejects, strips, 4 * kept[t]));
      if (data !== {28'd0, kept[t] == 1, 3'd0})
        error($sformatf("STATUS reads %08h after a CLEAR around the count of a lost strip, STRIPS %0d, expected %08h", data, strips,
                        {28'd0, kept[t] == 1, 3'd0}));
      if (t > 0 && kept[t] < kept[t - 1]) error("a CLEAR issued earlier kept a count that a later one cleared");
      if (t > 0 && kept[t] == 1 && kept[t - 1] == 0 && distance[0][t] == distance[0][t - 1] + 1) hits++;
      strips_count = kept[t];
      rejects_count = 4 * kept[t];
      status_expect = 0;
      lost_expect = kept[t] == 1;
    end
    $display("[%0d] CLEARs around counts of lost strips: %0d met the count cycle", cyc, hits);
    if (hits == 0) error("bench: no CLEAR met the cycle of a lost strip's count");
    wait_done(plan_len);
  endtask

  task automatic test_lost();
    lost_sequence();
    lost_sweeps();
  endtask

  // QFLOOR and REJECTS as registers, before any strip
  task automatic floor_register_tour();
    bit write_ok;
    bit read_ok;
    logic [31:0] data;
    $display("[%0d] QFLOOR and REJECTS registers", cyc);
    hold_lite();
    expect_reg(REG_QFLOOR, 0, "QFLOOR after reset");
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      write_reg(REG_QFLOOR, 32'(1 << bit_index));
      expect_reg(REG_QFLOOR, 32'(1 << bit_index), $sformatf("QFLOOR after writing bit %0d", bit_index));
    end
    write_reg(REG_QFLOOR, 32'hffffffff);
    expect_reg(REG_QFLOOR, 32'hff, "QFLOOR after writing all ones");
    write_reg(REG_QFLOOR, 32'h5a5a5aa5);
    expect_reg(REG_QFLOOR, 32'ha5, "QFLOOR after writing 5a5a5aa5");

    // Byte strobes: only the low byte holds the floor
    write_reg(REG_QFLOOR, 32'h0000005a, 4'b0000);
    expect_reg(REG_QFLOOR, 32'ha5, "QFLOOR after a write with no strobes");
    write_reg(REG_QFLOOR, 32'h5a5a5a5a, 4'b1110);
    expect_reg(REG_QFLOOR, 32'ha5, "QFLOOR after a write of the upper bytes");
    write_reg(REG_QFLOOR, 32'hffffff3c, 4'b0001);
    expect_reg(REG_QFLOOR, 32'h3c, "QFLOOR after a low-byte write");

    // A read with its write returns the value before it
    for (int i = 0; i < 4; i++) begin
      fork
        axil_write(REG_QFLOOR, 32'h21 * (i + 1), 4'hf, write_ok);
        axil_read(REG_QFLOOR, data, read_ok);
      join
      if (!write_ok || !read_ok) error("QFLOOR write and read together were not completed");
      else if (rd_ar_lite <= (wr_aw_lite > wr_w_lite ? wr_aw_lite : wr_w_lite)) begin
        if (data !== (i == 0 ? 32'h3c : 32'h21 * i)) error($sformatf("QFLOOR read with its write reads %08h", data));
      end else if (data !== 32'h21 * (i + 1) && data !== (i == 0 ? 32'h3c : 32'h21 * i)) begin
        error($sformatf("QFLOOR read during its write reads %08h", data));
      end
    end
    dut_floor = 32'h84;
    expect_reg(REG_QFLOOR, 32'h84, "QFLOOR after the last write");

    // REJECTS is read-only, and writes to it leave QFLOOR alone
    write_reg(REG_REJECTS, 32'hffffffff);
    expect_reg(REG_REJECTS, 0, "REJECTS after a write");
    expect_reg(REG_QFLOOR, 32'h84, "QFLOOR after a write to REJECTS");
    write_reg(REG_QFLOOR, 32'h0);
    expect_reg(REG_QFLOOR, 0, "QFLOOR set back to 0");
    release_lite();
  endtask

  // Commands stay exactly once across a reset of either domain
  task automatic test_commands();
    int restarts;
    int changes;
    floor_register_tour();
    start_flow("short", 20);

    // Odd command counts, then the AXI4-Lite reset alone before a strip without sof
    extra_restart[3] = 1;
    wait_out(0, 100);
    hold_lite();
    write_reg(REG_CTRL, CMD_CLEAR);
    core_wait(16);
    strips_count = 0;
    rejects_count = 0;
    lost_expect = 0;
    release_lite();
    wait_live(3, 100);
    if (restart_count % 2 != 1 || clear_count % 2 != 1) error("bench: command counts are not odd");
    hold_lite();
    $display("[%0d] AXI4-Lite reset after %0d RESTART and %0d CLEAR commands", cyc, restart_count, clear_count);
    core_drive();
    pulse_lite_reset();
    wait_lite_active();
    expect_reg(REG_STRIPS, 32'(strips_count), "STRIPS after the AXI4-Lite reset");
    release_lite();
    wait_done(5);

    // Odd command counts, then the core reset alone
    extra_restart[9] = 1;
    wait_out(5, 100);
    hold_lite();
    write_reg(REG_CTRL, CMD_CLEAR);
    core_wait(16);
    strips_count = 0;
    rejects_count = 0;
    lost_expect = 0;
    release_lite();
    wait_live(9, 100);
    if (restart_count % 2 != 1 || clear_count % 2 != 1) error("bench: command counts are not odd");
    for (int p = 0; p < MAX_POS; p++) extra_restart[p] = 0;
    $display("[%0d] core reset after %0d RESTART and %0d CLEAR commands", cyc, restart_count, clear_count);
    core_reset_now("strip input after commands");
    wait_done(4);

    // AXI4-Lite reset at several distances from a RESTART, and between gain writes
    prep_enable = 0;
    $display("[%0d] core reset to change the case", cyc);
    pulse_core_reset();
    load_case("gains");
    set_plan(1);
    restarts = 0;
    for (int p = 1; p < plan_len; p++) begin
      changes = 0;
      for (int i = 0; i < 16; i++) changes += gain_mem[16 * plan[p] + i] != gain_mem[16 * plan[p - 1] + i];
      if (ctl_mem[plan[p]][0]) begin
        reset_after_restart[p] = restarts == 0 ? 3 : restarts == 1 ? 2 : 0;
        restarts++;
      end else if (changes >= 3) begin
        reset_after_gain[p] = 2;
      end
    end
    if (restarts < 2) error("bench: the gains case has fewer than two RESTART strips");
    wait_core_active();
    open_gates(MAX_POS);
    prep_enable = 1;
    wait_done(plan_len);
    count_sweeps();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  task automatic init_bench();
    clk = 0;
    lite_clk = 0;
    rst_n = 0;
    lite_rst_n = 0;
    s_live_tdata = 0;
    s_live_tuser = 0;
    s_live_tlast = 0;
    s_live_tvalid = 0;
    s_ref_tdata = 0;
    s_ref_tlast = 0;
    s_ref_tvalid = 0;
    s_psum_tdata = 0;
    s_psum_tlast = 0;
    s_psum_tvalid = 0;
    m_psum_tready = 0;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    cyc = 0;
    lite_cyc = 0;
    core_up = 0;
    lite_up = 0;
    core_epoch = 0;
    lite_epoch = 0;
    lite_reset_lite_cyc = 0;
    armed = 0;
    case_strips = 0;
    plan_len = 0;
    open_gates(0);
    clear_settings();
    clear_records();
    errors = 0;
    mismatches = 0;
    beats_checked = 0;
    strips_checked = 0;
    reg_checks = 0;
    reg_checks_interrupted = 0;
    first_turnaround = -1;
    lane_groups = 0;
    progress_cyc = 0;
    for (int i = 0; i < 16; i++) dut_gain[i] = 12'(16 * i);
    strips_known = 1;
    strips_count = 0;
    rejects_known = 1;
    rejects_count = 0;
    dut_floor = 0;
    plan_floors();
    reject_polls = 0;
    status_polls = 0;
    status_expect = 0;
    lost_expect = 0;
    lost_known = 1;
    lost_clears = 0;
    status_checked = 1;
    restart_count = 0;
    clear_count = 0;
    for (int port = 0; port < 3; port++) begin
      src_pos[port] = 0;
      src_beat[port] = 0;
      src_epoch[port] = 0;
      src_gap[port] = 0;
      src_paused[port] = 0;
      src_offered[port] = 0;
      src_fire[port] = 0;
      src_dropped[port] = 0;
    end
    out_pos = 0;
    out_beat = 0;
    out_epoch = 0;
    out_gap = 0;
    out_dropped = 0;
    out_stalled = 0;
    out_held_data = 0;
    out_held_last = 0;
    prep_enable = 0;
    prep_epoch = 0;
    prep_next = 0;
    reg_check_enable = 0;
    reg_epoch = 0;
    reg_next = 0;
    poll_enable = 0;
    polls = 0;
    psum_vary = 0;
    lite_hold = 0;
    write_busy = 0;
    read_busy = 0;
    axil_shuffle = 0;
    wr_aw_lite = -1;
    wr_w_lite = -1;
    wr_b_lite = -1;
    wr_b_cyc = -1;
    rd_ar_lite = -1;
    rd_ar_cyc = -1;
    mon_aw = 0;
    mon_w = 0;
    mon_b = 0;
    mon_ar = 0;
    mon_r = 0;
    mon_b_stalled = 0;
    mon_r_stalled = 0;
    mon_bresp = 0;
    mon_rdata = 0;
    mon_rresp = 0;
  endtask

  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_override)) case_override = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666667;
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 4) stop_run($sformatf("clock period %f ns is too short", period_ns));
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    quarter_ns = (period_ps / 4) / 1000.0;
    lite_sample_ns = (period_ps + period_ps / 4) / 1000.0;
    for (int i = 0; i < 8; i++) rng[i] = 32'h9e3779b9 * unsigned'(8 * seed + i + 1) | 1;
    $display("test %s, seed %0d, clk period %0d ps%s", test_name, seed, period_ps, plant != 0 ? ", planted error" : "");
  endtask

  task automatic run_clock();
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  endtask

  task automatic finish_run();
    int epoch_beats;
    core_wait(200);
    epoch_beats = final_positions * BEATS;
    if (done_positions != final_positions) error($sformatf("%0d of %0d strips finished", done_positions, final_positions));
    if (beats_out != epoch_beats) error($sformatf("%0d m_psum beats since the last core reset, expected %0d", beats_out, epoch_beats));
    for (int port = 0; port < 3; port++)
      if (beats_in[port] != epoch_beats) error($sformatf("%0d beats accepted on input stream %0d, expected %0d", beats_in[port], port, epoch_beats));
    if (beats_checked == 0 || strips_checked == 0) error("no m_psum beat was checked");
    if (reg_checks == 0) error("no register check was completed");
    hold_lite();
    if (status_checked) expect_status("STATUS at the end");
    if (strips_known) expect_reg(REG_STRIPS, 32'(strips_count), "STRIPS at the end");
    if (rejects_known) expect_reg(REG_REJECTS, 32'(rejects_count), "REJECTS at the end");
    else error("bench lost track of REJECTS");
    release_lite();
    if (mismatches > 0) error($sformatf("%0d m_psum pixels differ from the model", mismatches));
    $display("[%0d] %0d strips and %0d beats checked, %0d register checks (%0d cut by resets), %0d register polls, turnaround %0d cycles",
             cyc, strips_checked, beats_checked, reg_checks, reg_checks_interrupted, polls, first_turnaround);
    $display("[%0d] %0d windows left out in this epoch, %0d REJECTS polls, %0d STATUS polls", cyc, rejects_count, reject_polls, status_polls);
    if (polls > 0 && status_polls == 0) error("bench: no STATUS poll was judged");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    init_bench();
    read_options();
    case (test_name)
      "workload", "offsets", "weak": max_cycles = 20000;
      "gains": max_cycles = 40000;
      "flat": max_cycles = 30000;
      "stalls": max_cycles = 60000;
      "late": max_cycles = 30000;
      "tlast": max_cycles = 45000;
      "resets", "commands": max_cycles = 60000;
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase
    fork
      run_clock();
      source(LIVE);
      source(REF);
      source(PSUM);
      sink();
      core_monitor();
      lite_monitor();
      watchdog();
      prep_server();
      register_checker();
      register_poller();
    join_none

    // Power-on reset of both domains
    core_drive();
    armed = 1;
    rst_n = 0;
    lite_rst_n = 0;
    on_core_reset();
    on_lite_reset();
    repeat (4) @(posedge lite_clk);
    core_drive();
    rst_n = 1;
    lite_rst_n = 1;
    wait_core_active();
    while (!lite_active()) lite_drive();
    progress_cyc = cyc;
    check_reset_registers();
    if (lane_groups == 1) max_cycles = 2 * max_cycles;

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "late": test_late();
      "tlast": begin
        test_tlast();
        test_lost();
      end
      "resets": test_resets();
      "commands": test_commands();
      "gains": test_gains();
      // Flat and saturated strips, then the faint peaks of the weak case in the same run
      "flat": flow_test(case_override != "" ? case_override : "flat", case_override != "" ? "" : "weak");
      default: flow_test(case_override != "" ? case_override : test_name);
    endcase
    finish_run();
  end

endmodule
