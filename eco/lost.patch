diff --git a/model/sra_model.py b/model/sra_model.py
index b0d3142..1b7eaf5 100644
--- a/model/sra_model.py
+++ b/model/sra_model.py
@@ -17,6 +17,7 @@ GAIN_ENTRIES = 16
 GAIN_ONE = 256
 SUM_MASK = (1 << 32) - 1
 COUNT_MASK = (1 << 32) - 1
+ID_VERSION = 3
 
 ROM = coefficient_rom()
 RESET_GAINS = [16 * band for band in range(GAIN_ENTRIES)]
@@ -37,6 +38,11 @@ def sign(value):
 
 # Header and registers
 
+def id_register(lane_groups):
+    # ID: 0x5352, the version and the number of lane groups
+    return (0x5352 << 16) | (ID_VERSION << 8) | lane_groups
+
+
 def decode_header(tuser):
     return to_signed(tuser & 0xFF, 8), (tuser >> 8) & 1
 
@@ -247,6 +253,7 @@ class StripResult:
     floor: int = 0
     kept: list = None
     rejected: int = 0
+    lost: int = 0
 
     def fit_registers(self):
         return [fit_register(self.field[w], self.qualities[w]) for w in range(WINDOWS)]
@@ -260,13 +267,19 @@ class SraModel:
         self.reset()
 
     def reset(self):
-        # The core reset makes the next strip start a frame and zeroes REJECTS
+        # The core reset makes the next strip start a frame and zeroes REJECTS and LOST
         self.field = [0] * WINDOWS
         self.after_reset = True
         self.rejects = 0
+        self.lost = 0
 
     def clear(self):
         self.rejects = 0
+        self.lost = 0
+
+    def status(self, errors=0):
+        # STATUS: the sticky tlast error flags in bits 2 to 0, LOST in bit 3
+        return (errors & 0x7) | (self.lost << 3)
 
     def run_strip(self, live, ref, tuser, gains, restart, psum_in, floor=0):
         offset, sof = decode_header(tuser)
@@ -291,9 +304,12 @@ class SraModel:
         psum_out = accumulate(psum_in, resampled, qualities, kept)
 
         # The fit keeps the raw quality, and REJECTS counts when the strip's last beat leaves
+        # and LOST then tells whether this strip left out all four windows
         rejected = kept.count(False)
         self.rejects = (self.rejects + rejected) & COUNT_MASK
+        lost = int(rejected == WINDOWS)
+        self.lost = lost
         self.field = committed
         self.after_reset = False
         return StripResult(offset, sof, frame_start, table, windows, peaks, fold, gain_used, previous,
-                           committed, qualities, shifts, resampled, psum_out, floor, kept, rejected)
+                           committed, qualities, shifts, resampled, psum_out, floor, kept, rejected, lost)
diff --git a/model/test_model.py b/model/test_model.py
index d22ff11..40869b1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -557,6 +557,82 @@ def test_floor_case_coverage():
     assert all(data["floor"][n] != data["floor"][n + 1] for n in range(count - 1)), data["floor"]
 
 
+# Lost strip flag
+
+def test_lost_flag():
+    # Strips none of whose qualities is 255, so that a floor of 255 leaves out all four windows
+    strips = [gen_cases.case_floors()[n] for n in (0, 1, 3, 4)]
+    plain = run_floored(strips, [0] * len(strips))[1]
+    assert all(result.lost == 0 for result in plain)
+    assert all(max(base.qualities) < 255 for base in plain), [base.qualities for base in plain]
+
+    # All four left out sets LOST, three left out clears it, two lost strips in a row keep it set
+    three = [sorted(base.qualities)[3] for base in plain]
+    assert all(sum(q < floor for q in base.qualities) == 3 for base, floor in zip(plain, three)), three
+    model = SraModel()
+    seen = []
+    for spec, floor in zip(strips, [255, three[1], 255, 255]):
+        result = model.run_strip(spec["live"], spec["ref"], spec["tuser"], spec["gains"], spec["restart"],
+                                 spec["psum_in"], floor)
+        seen.append((result.rejected, result.lost, model.lost, model.status()))
+    assert seen == [(4, 1, 1, 8), (3, 0, 0, 0), (4, 1, 1, 8), (4, 1, 1, 8)], seen
+    assert model.status(0x5) == 0xD
+
+    # CLEAR and the core reset zero it, and a strip after the clear sets it again
+    model.clear()
+    assert model.lost == 0 and model.status() == 0
+    result = model.run_strip(strips[0]["live"], strips[0]["ref"], strips[0]["tuser"], strips[0]["gains"], 0,
+                             strips[0]["psum_in"], 255)
+    assert result.lost == 1 and model.lost == 1
+    model.reset()
+    assert model.lost == 0 and model.rejects == 0
+
+
+def test_id_register():
+    assert sra_model.id_register(1) == 0x5352_0301
+    assert sra_model.id_register(2) == 0x5352_0302
+
+
+def test_lost_tests_fail_on_wrong_models():
+    # Each wrong rule for LOST must fail the lost flag test
+    right_run = SraModel.run_strip
+    right_clear = SraModel.clear
+
+    def lost_at_three(self, *args, **kwargs):
+        result = right_run(self, *args, **kwargs)
+        self.lost = int(result.rejected >= 3)
+        return result
+
+    def sticky(self, *args, **kwargs):
+        before = self.lost
+        result = right_run(self, *args, **kwargs)
+        self.lost |= before
+        return result
+
+    def clear_keeps(self):
+        lost = self.lost
+        right_clear(self)
+        self.lost = lost
+
+    wrong = {"set at three left out": ("run_strip", lost_at_three), "sticky": ("run_strip", sticky),
+             "CLEAR keeps LOST": ("clear", clear_keeps)}
+    try:
+        for name, (attribute, function) in wrong.items():
+            setattr(SraModel, attribute, function)
+            try:
+                test_lost_flag()
+            except AssertionError:
+                print(f"  wrong model, {name}: fails test_lost_flag")
+            else:
+                raise AssertionError(f"test_lost_flag passes with {name}")
+            finally:
+                SraModel.run_strip = right_run
+                SraModel.clear = right_clear
+    finally:
+        SraModel.run_strip = right_run
+        SraModel.clear = right_clear
+
+
 # Plain runner
 
 def main():
diff --git a/rtl/sra_csr.sv b/rtl/sra_csr.sv
index 874b742..353b388 100644
--- a/rtl/sra_csr.sv
+++ b/rtl/sra_csr.sv
@@ -61,7 +61,7 @@ module sra_csr #(
   localparam logic [9:0] ADDR_REJECTS = 10'h00A;
   localparam logic [5:0] GAIN_BLOCK  = 6'h04;
 
-  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h02, 8'(LANE_GROUPS)};
+  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h03, 8'(LANE_GROUPS)};
 
   // AXI4-Lite domain
   logic        slave_open;
@@ -335,6 +335,7 @@ module sra_csr #(
   logic [28:0] high_next;
   logic [31:0] rejects;
   logic        rejects_gclk;
+  logic        lost;
 
   // Extend either reset by one receiver clock
   always_ff @(posedge clk) begin
@@ -405,6 +406,19 @@ module sra_csr #(
     end
   end
 
+  // Lost strip: loaded at each counted strip with whether it left out all four
+  // windows, whose count is registered a cycle ahead (bit 2 marks four). An
+  // event in the cycle of a clear is counted after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n_core) begin
+      lost <= 1'b0;
+    end else if (ev_strip_done) begin
+      lost <= strip_rejects[2];
+    end else if (clear_event) begin
+      lost <= 1'b0;
+    end
+  end
+
   sra_clkgate u_rejects_gate (
     .clk       (clk),
     .enable    (ev_strip_done | clear_event),
@@ -460,7 +474,7 @@ module sra_csr #(
     end else begin
       case (read_word)
         ADDR_ID:     read_value = ID_VALUE;
-        ADDR_STATUS: read_value = {29'd0, status};
+        ADDR_STATUS: read_value = {28'd0, lost, status};
         ADDR_STRIPS: read_value = strips;
         ADDR_FIT0:   read_value = {8'd0, fit[0]};
         ADDR_FIT1:   read_value = {8'd0, fit[1]};
diff --git a/tb/sra_tb.sv b/tb/sra_tb.sv
index 1bfe80a..b2dc6fe 100644
--- a/tb/sra_tb.sv
+++ b/tb/sra_tb.sv
@@ -17,6 +17,10 @@ module sra_tb;
   localparam int COUNT_READ_FIRST = 1;
   localparam int COUNT_CLEAR_FIRST = 2;
 
+  // Floors that leave out all four or three windows of every short strip
+  localparam int ALL_OUT_FLOOR = 255;
+  localparam int THREE_OUT_FLOOR = 30;
+
   // Test mode exits, in cycles after live beat 511
   localparam int TEST_EXIT_FIRST = 8;
   localparam int TEST_EXIT_LAST = 17;
@@ -43,6 +47,7 @@ module sra_tb;
   localparam logic [11:0] REG_QFLOOR = 12'h024;
   localparam logic [11:0] REG_REJECTS = 12'h028;
   localparam logic [11:0] REG_GAIN = 12'h100;
+  localparam logic [23:0] ID_UPPER = {16'h5352, 8'd3};
   localparam logic [31:0] CMD_RESTART = 32'h1;
   localparam logic [31:0] CMD_CLEAR = 32'h2;
 
@@ -224,6 +229,10 @@ module sra_tb;
   int out_valid [MAX_POS];
   int out_last [MAX_POS];
   bit prep_done [MAX_POS];
+
+  // LOST that each strip loaded when it was counted, -1 until then or when its floor is unknown
+  int lost_at [MAX_POS];
+
   int beats_in [3];
   int beats_out;
   int done_positions;
@@ -252,6 +261,9 @@ module sra_tb;
   int dut_floor;
   bit rejects_known;
   int rejects_count;
+  bit lost_expect;
+  bit lost_known;
+  int lost_clears;
 
   // Process state
   int src_pos [3];
@@ -279,6 +291,7 @@ module sra_tb;
   bit poll_enable;
   int polls;
   int reject_polls;
+  int status_polls;
   bit psum_vary;
   bit lite_hold;
   bit write_busy;
@@ -563,6 +576,7 @@ module sra_tb;
       floor_used[p] = -1;
       floor_miss[p][0] = 0;
       floor_miss[p][1] = 0;
+      lost_at[p] = -1;
     end
     for (int port = 0; port < 3; port++) beats_in[port] = 0;
     beats_out = 0;
@@ -847,6 +861,18 @@ module sra_tb;
     else rejects_count += rejects_under(strip, floor_used[pos]);
   endfunction
 
+  // LOST takes the counted strip's value, 1 only when it left out all four windows
+  function automatic void load_lost(int pos);
+    if (floor_used[pos] < 0) begin
+      lost_at[pos] = -1;
+      lost_known = 0;
+    end else begin
+      lost_at[pos] = rejects_under(plan[pos], floor_used[pos]) == 4 ? 1 : 0;
+      lost_expect = lost_at[pos] == 1;
+      lost_known = 1;
+    end
+  endfunction
+
   function automatic void first_output(int pos, int label);
     int turnaround;
     out_valid[pos] = label;
@@ -867,6 +893,7 @@ module sra_tb;
     done_positions = pos + 1;
     strips_count++;
     count_rejects(pos);
+    load_lost(pos);
     strips_checked++;
     if (verbose != 0 || pos < 2 || pos % 4 == 0 || pos == plan_len - 1)
       $display("[%0d] strip %0d (%s %0d) done: turnaround %0d, first beat %0d cycles after the previous strip's",
@@ -1077,6 +1104,7 @@ module sra_tb;
     if (!ok) error($sformatf("write of %08h to %03h was not completed", data, addr));
     if (ok && addr == REG_CTRL && data[0]) restart_count++;
     if (ok && addr == REG_CTRL && data[1]) clear_count++;
+    if (ok && addr == REG_CTRL && data[1]) lost_clears++;
     if (ok && addr >= REG_GAIN && addr < REG_GAIN + 64) dut_gain[4'((addr - REG_GAIN) >> 2)] = data[11:0];
     if (ok && addr == REG_QFLOOR && strb[0]) dut_floor = int'(data[7:0]);
   endtask
@@ -1089,6 +1117,31 @@ module sra_tb;
     else if (data !== expected) error($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, expected));
   endtask
 
+  function automatic logic [31:0] status_value();
+    return 32'(status_expect) | {28'd0, lost_expect, 3'd0};
+  endfunction
+
+  // STATUS holds the expected error flags and LOST of the strip before or after a count within the read
+  function automatic bit status_legal(logic [31:0] data, bit lost_old, bit lost_new, bit known);
+    if (data[31:4] !== 0 || data[2:0] !== 3'(status_expect)) return 0;
+    return !known || data[3] === lost_old || data[3] === lost_new;
+  endfunction
+
+  task automatic expect_status(string what);
+    bit ok;
+    bit lost_old;
+    bit known;
+    int done_before;
+    logic [31:0] data;
+    lost_old = lost_expect;
+    known = lost_known;
+    done_before = done_positions;
+    axil_read(REG_STATUS, data, ok);
+    if (!ok) error($sformatf("read of %s was not completed", what));
+    else if (!status_legal(data, lost_old, done_positions != done_before ? lost_expect : lost_old, known && lost_known))
+      error($sformatf("%s reads %08h, expected %08h", what, data, status_value()));
+  endtask
+
   function automatic logic [31:0] stored_gain(logic [11:0] value);
     return value > 12'h100 ? 32'h100 : 32'(value);
   endfunction
@@ -1152,6 +1205,9 @@ module sra_tb;
     rejects_known = 1;
     rejects_count = 0;
     status_expect = 0;
+    lost_expect = 0;
+    lost_known = 1;
+    lost_clears = 0;
     restart_count = 0;
     clear_count = 0;
   endtask
@@ -1299,8 +1355,12 @@ module sra_tb;
     int last_ar;
     int strips_before;
     int rejects_before;
+    int done_before;
     bit strips_valid;
     bit rejects_valid;
+    bit lost_old;
+    bit lost_new;
+    bit lost_valid;
     bit ok;
     bit all_ok;
     logic [31:0] fit [4];
@@ -1330,10 +1390,15 @@ module sra_tb;
     all_ok &= ok;
     rejects_valid &= rejects_known && rejects_count == rejects_before;
     status = 0;
+    lost_old = lost_expect;
+    lost_valid = lost_known;
+    done_before = done_positions;
     if (status_checked) begin
       axil_read(REG_STATUS, status, ok);
       all_ok &= ok;
     end
+    lost_new = done_positions != done_before ? lost_expect : lost_old;
+    lost_valid &= lost_known;
     if (core_epoch != epoch || lite_epoch != lite_before || !all_ok) begin
       reg_checks_interrupted++;
       return;
@@ -1350,8 +1415,8 @@ module sra_tb;
       error($sformatf("STRIPS during strip %0d reads %0d, expected %0d", pos, strips, strips_before));
     if (rejects_valid && rejects !== 32'(rejects_before))
       error($sformatf("REJECTS during strip %0d reads %0d, expected %0d", pos, rejects, rejects_before));
-    if (status_checked && status !== 32'(status_expect))
-      error($sformatf("STATUS during strip %0d reads %08h, expected %08h", pos, status, status_expect));
+    if (status_checked && !status_legal(status, lost_old, lost_new, lost_valid))
+      error($sformatf("STATUS during strip %0d reads %08h, expected %08h", pos, status, status_value()));
     reg_checks++;
   endtask
 
@@ -1415,6 +1480,25 @@ module sra_tb;
     return 0;
   endfunction
 
+  // LOST as the last strip counted by a cycle loaded it, 0 before the first count
+  function automatic int lost_by(int label);
+    int value;
+    value = 0;
+    for (int p = 0; p < plan_len; p++) if (out_last[p] >= 0 && out_last[p] <= label) value = lost_at[p];
+    return value;
+  endfunction
+
+  // Whether STATUS can read a value between two cycles: the error flags, and LOST of a strip counted by then
+  function automatic bit status_poll_legal(logic [31:0] data, int first, int last);
+    int value;
+    if (data[31:4] !== 0 || data[2:0] !== 3'(status_expect)) return 0;
+    value = lost_by(first);
+    if (value < 0 || data[3] === value[0]) return 1;
+    for (int p = 0; p < plan_len; p++)
+      if (out_last[p] > first && out_last[p] <= last && (lost_at[p] < 0 || data[3] === lost_at[p][0])) return 1;
+    return 0;
+  endfunction
+
   task automatic register_poller();
     int index;
     int epoch;
@@ -1427,8 +1511,8 @@ module sra_tb;
     forever begin
       lite_drive();
       if (!poll_enable || lite_hold) continue;
-      index = (index + 1) % 7;
-      addr = index < 4 ? REG_FIT + 12'(4 * index) : index == 4 ? REG_OFFSET : index == 5 ? REG_STRIPS : REG_REJECTS;
+      index = (index + 1) % 8;
+      addr = index < 4 ? REG_FIT + 12'(4 * index) : index == 4 ? REG_OFFSET : index == 5 ? REG_STRIPS : index == 6 ? REG_REJECTS : REG_STATUS;
       epoch = core_epoch;
       lite_before = lite_epoch;
       axil_read(addr, data, ok);
@@ -1444,6 +1528,15 @@ module sra_tb;
         error($sformatf("REJECTS reads %0d between cycles %0d and %0d, expected %0d to %0d in steps of whole strips", data, rd_ar_cyc, last,
                         rejects_by(rd_ar_cyc - 8), rejects_by(last)));
       if (index == 6) reject_polls++;
+
+      // Judge STATUS only while no CLEAR has come, since a CLEAR zeroes LOST between counts and the poll window
+      // does not follow it
+      if (index == 7 && lost_clears == 0) begin
+        if (!status_poll_legal(data, rd_ar_cyc - 8, last))
+          error($sformatf("STATUS reads %08h between cycles %0d and %0d, expected flags %0h and LOST %0d or of a strip counted since",
+                          data, rd_ar_cyc, last, status_expect, lost_by(rd_ar_cyc - 8)));
+        status_polls++;
+      end
     end
   endtask
 
@@ -1492,7 +1585,7 @@ module sra_tb;
     bit ok;
     logic [31:0] id;
     axil_read(REG_ID, id, ok);
-    if (!ok || id[31:8] !== 24'h535202 || (id[7:0] !== 8'd1 && id[7:0] !== 8'd2)) begin
+    if (!ok || id[31:8] !== ID_UPPER || (id[7:0] !== 8'd1 && id[7:0] !== 8'd2)) begin
       error($sformatf("ID reads %08h", id));
       lane_groups = 2;
     end else begin
@@ -1539,6 +1632,8 @@ module sra_tb;
     rejects_known = strips_known && rejects_known;
     rejects_count = 0;
     status_expect = 0;
+    lost_expect = 0;
+    lost_known = strips_known;
   endtask
 
   task automatic start_flow(string name, int repeats, string appended = "");
@@ -1790,6 +1885,7 @@ module sra_tb;
       expect_reg(REG_STRIPS, 0, "STRIPS after CLEAR");
       release_lite();
       status_expect = 0;
+      lost_expect = 0;
       strips_count = 0;
       rejects_count = 0;
     end
@@ -1815,7 +1911,7 @@ module sra_tb;
     write_reg(12'h0f0, 32'hffffffff);
     expect_reg(12'h0f0, 0, "unmapped 0f0 after a write");
     write_reg(REG_ID, 32'h0);
-    expect_reg(REG_ID, {24'h535202, 8'(lane_groups)}, "ID after a write");
+    expect_reg(REG_ID, {ID_UPPER, 8'(lane_groups)}, "ID after a write");
     write_reg(REG_STRIPS, 32'h55);
     expect_reg(REG_STRIPS, 0, "STRIPS after a write");
     write_reg(REG_CTRL, 32'hfffffffc);
@@ -2015,6 +2111,7 @@ module sra_tb;
       if (data !== 0) issue_clear();
       strips_count = 0;
       rejects_count = 0;
+      lost_expect = 0;
       release_lite();
     end
 
@@ -2166,11 +2263,191 @@ module sra_tb;
       strips_count = outcome;
       rejects_count = outcome * rejects_under(plan[pos], floor);
       status_expect = 0;
+      if (outcome == 0) lost_expect = 0;
     end
     if (seen[0] == 0 || seen[1] == 0) error($sformatf("CLEAR around a count cleared %0d and kept %0d counts", seen[0], seen[1]));
     wait_done(plan_len);
   endtask
 
+  // The short case from position 0 with the case's floors, for a test to change
+  task automatic short_plan(int positions);
+    clear_settings();
+    plan_len = positions;
+    final_positions = plan_len;
+    for (int p = 0; p < plan_len; p++) plan[p] = p % case_strips;
+    plan_floors();
+  endtask
+
+  // Gives a position a floor for the background QFLOOR writes, which must leave out the stated windows
+  task automatic plan_floor(int pos, int floor, int left_out);
+    floor_cand[pos][0] = floor;
+    floor_cand[pos][1] = floor;
+    if (rejects_under(plan[pos], floor) != left_out)
+      stop_run($sformatf("bench: floor %0d leaves out %0d windows of strip %0d, not %0d", floor, rejects_under(plan[pos], floor), pos, left_out));
+  endtask
+
+  // LOST after single strips: four windows left out set it, three clear it, and two lost strips in a row
+  // keep it. The core reset alone then clears it while a strip leaves.
+  task automatic lost_sequence();
+    int left_out [6];
+    left_out = '{4, 3, 4, 4, 4, 4};
+    prep_enable = 0;
+    open_gates(0);
+    $display("[%0d] core reset before the LOST sequence", cyc);
+    pulse_core_reset();
+    load_case("short");
+    short_plan(6);
+    for (int p = 0; p < plan_len; p++) plan_floor(p, left_out[p] == 4 ? ALL_OUT_FLOOR : THREE_OUT_FLOOR, left_out[p]);
+    status_checked = 1;
+    wait_core_active();
+    open_gates(MAX_POS);
+    prep_enable = 1;
+    reg_check_enable = 1;
+
+    // Read STATUS and REJECTS after each of the first four counts, before the next one
+    for (int p = 0; p < 4; p++) begin
+      wait_done(p + 1);
+      hold_lite();
+      expect_status($sformatf("STATUS after strip %0d with %0d windows left out", p, left_out[p]));
+      expect_reg(REG_REJECTS, 32'(rejects_count), $sformatf("REJECTS after strip %0d", p));
+      release_lite();
+      $display("[%0d] strip %0d left out %0d windows: LOST %0d, REJECTS %0d", cyc, p, left_out[p], lost_expect, rejects_count);
+      if (done_positions != p + 1) error($sformatf("bench: STATUS after strip %0d was read after the next count", p));
+      if (lost_expect != (left_out[p] == 4)) error($sformatf("bench: LOST after strip %0d is expected %0d", p, lost_expect));
+    end
+
+    // Reset the core alone in the middle of strip 4's output, with LOST set by strip 3
+    wait_out(4, 200);
+    hold_lite();
+    expect_status("STATUS before the core reset");
+    release_lite();
+    if (!lost_expect || done_positions != 4) error("bench: the core reset does not meet LOST set");
+    prep_enable = 0;
+    reg_check_enable = 0;
+    open_gates(0);
+    core_reset_now("the output of strip 4, with LOST set");
+  endtask
+
+  // STATUS reads while a strip loads LOST, one clk cycle apart, with two error flags set. Even positions
+  // leave out all four windows and set LOST, odd ones three and clear it. Then CLEARs around the counts of
+  // lost strips, which must leave LOST set when the count is in the CLEAR's cycle or later.
+  task automatic lost_sweeps();
+    int pos;
+    int t;
+    int kind;
+    int hits;
+    int start;
+    int distance [2][COUNT_TRIALS];
+    int outcome [2][COUNT_TRIALS];
+    int kept [COUNT_TRIALS];
+    bit ok;
+    bit all_ok;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] strips;
+    logic [31:0] rejects;
+    string kinds [2];
+    kinds = '{"setting", "clearing"};
+
+    // Start traffic after the core reset, with early tlast on the reference and partial sums of strip 0
+    short_plan(3 * COUNT_TRIALS);
+    for (int p = 0; p < plan_len; p++) begin
+      if (p < 2 * COUNT_TRIALS && p % 2 == 1) plan_floor(p, THREE_OUT_FLOOR, 3);
+      else plan_floor(p, ALL_OUT_FLOOR, 4);
+    end
+    tlast_mode[REF][0] = TLAST_EARLY;
+    tlast_mode[PSUM][0] = TLAST_EARLY;
+    open_gates(MAX_POS);
+    prep_enable = 1;
+
+    // Read STATUS while LOST loads
+    for (pos = 0; pos < 2 * COUNT_TRIALS; pos++) begin
+      t = pos / 2;
+      kind = pos % 2;
+      hold_last_beat(pos);
+      hold_lite();
+      lite_align();
+      old_value = status_value();
+      new_value = {old_value[31:4], rejects_under(plan[pos], floor_cand[pos][0]) == 4, old_value[2:0]};
+      if (old_value[2:0] != 3'b110 || old_value[3] == new_value[3])
+        stop_run($sformatf("bench: STATUS before strip %0d is expected %08h and after it %08h", pos, old_value, new_value));
+      hold_last_until[pos] = cyc + COUNT_READ_FIRST + t;
+      axil_read(REG_STATUS, data, ok);
+      release_lite();
+      wait_done(pos + 1);
+      distance[kind][t] = out_last[pos] - rd_ar_cyc;
+      outcome[kind][t] = -1;
+      if (!ok) error($sformatf("STATUS read during the count of strip %0d was not completed", pos));
+      else if (data === old_value) outcome[kind][t] = 0;
+      else if (data === new_value) outcome[kind][t] = 1;
+      else error($sformatf("STATUS read during the %s count of strip %0d reads %08h, expected %08h or %08h", kinds[kind], pos, data, old_value, new_value));
+      $display("[%0d] STATUS read %0d clk cycles before the %s count of strip %0d: %08h (old %08h, new %08h)", cyc,
+               distance[kind][t], kinds[kind], pos, data, old_value, new_value);
+      hold_lite();
+      expect_reg(REG_REJECTS, 32'(rejects_count), $sformatf("REJECTS after strip %0d", pos));
+      release_lite();
+    end
+
+    // Count the reads that saw the old value where a count one cycle earlier was seen new: each met the load cycle
+    for (kind = 0; kind < 2; kind++) begin
+      hits = 0;
+      for (t = 1; t < COUNT_TRIALS; t++) begin
+        if (outcome[kind][t - 1] == 0 && outcome[kind][t] == 1)
+          error($sformatf("a STATUS read saw the %s count of a strip that came later than one it missed", kinds[kind]));
+        if (outcome[kind][t - 1] == 1 && outcome[kind][t] == 0 && distance[kind][t] == distance[kind][t - 1] + 1) hits++;
+      end
+      $display("[%0d] STATUS reads around %s counts: %0d met the load cycle", cyc, kinds[kind], hits);
+      if (hits == 0) error($sformatf("bench: no STATUS read met the cycle of a %s count", kinds[kind]));
+    end
+
+    // Issue CLEAR in the cycles around the count of a lost strip
+    hits = 0;
+    for (t = 0; t < COUNT_TRIALS; t++) begin
+      pos = 2 * COUNT_TRIALS + t;
+      hold_last_beat(pos);
+      hold_lite();
+      lite_align();
+      start = cyc;
+      hold_last_until[pos] = start + COUNT_CLEAR_FIRST + t;
+      write_reg(REG_CTRL, CMD_CLEAR);
+      wait_done(pos + 1);
+      core_wait(16);
+      axil_read(REG_STRIPS, strips, ok);
+      all_ok = ok;
+      axil_read(REG_REJECTS, rejects, ok);
+      all_ok &= ok;
+      axil_read(REG_STATUS, data, ok);
+      all_ok &= ok;
+      release_lite();
+      kept[t] = strips === 32'd1 ? 1 : 0;
+      distance[0][t] = out_last[pos] - wr_b_cyc;
+      $display("[%0d] CLEAR answered %0d clk cycles before the last beat of lost strip %0d: STRIPS %0d, REJECTS %0d, STATUS %08h", cyc,
+               distance[0][t], pos, strips, rejects, data);
+      if (!all_ok) error("reads after a CLEAR around a count were not completed");
+      if (strips !== 32'd0 && strips !== 32'd1) error($sformatf("STRIPS reads %0d after a CLEAR around a count", strips));
+      if (rejects !== 32'(4 * kept[t]))
+        error($sformatf("REJECTS reads %0d after a CLEAR around the count of a lost strip, STRIPS %0d, expected %0d", rejects, strips, 4 * kept[t]));
+      if (data !== {28'd0, kept[t] == 1, 3'd0})
+        error($sformatf("STATUS reads %08h after a CLEAR around the count of a lost strip, STRIPS %0d, expected %08h", data, strips,
+                        {28'd0, kept[t] == 1, 3'd0}));
+      if (t > 0 && kept[t] < kept[t - 1]) error("a CLEAR issued earlier kept a count that a later one cleared");
+      if (t > 0 && kept[t] == 1 && kept[t - 1] == 0 && distance[0][t] == distance[0][t - 1] + 1) hits++;
+      strips_count = kept[t];
+      rejects_count = 4 * kept[t];
+      status_expect = 0;
+      lost_expect = kept[t] == 1;
+    end
+    $display("[%0d] CLEARs around counts of lost strips: %0d met the count cycle", cyc, hits);
+    if (hits == 0) error("bench: no CLEAR met the cycle of a lost strip's count");
+    wait_done(plan_len);
+  endtask
+
+  task automatic test_lost();
+    lost_sequence();
+    lost_sweeps();
+  endtask
+
   // QFLOOR and REJECTS as registers, before any strip
   task automatic floor_register_tour();
     bit write_ok;
@@ -2236,6 +2513,7 @@ module sra_tb;
     core_wait(16);
     strips_count = 0;
     rejects_count = 0;
+    lost_expect = 0;
     release_lite();
     wait_live(3, 100);
     if (restart_count % 2 != 1 || clear_count % 2 != 1) error("bench: command counts are not odd");
@@ -2256,6 +2534,7 @@ module sra_tb;
     core_wait(16);
     strips_count = 0;
     rejects_count = 0;
+    lost_expect = 0;
     release_lite();
     wait_live(9, 100);
     if (restart_count % 2 != 1 || clear_count % 2 != 1) error("bench: command counts are not odd");
@@ -2350,7 +2629,11 @@ module sra_tb;
     dut_floor = 0;
     plan_floors();
     reject_polls = 0;
+    status_polls = 0;
     status_expect = 0;
+    lost_expect = 0;
+    lost_known = 1;
+    lost_clears = 0;
     status_checked = 1;
     restart_count = 0;
     clear_count = 0;
@@ -2438,7 +2721,7 @@ module sra_tb;
     if (beats_checked == 0 || strips_checked == 0) error("no m_psum beat was checked");
     if (reg_checks == 0) error("no register check was completed");
     hold_lite();
-    if (status_checked) expect_reg(REG_STATUS, 32'(status_expect), "STATUS at the end");
+    if (status_checked) expect_status("STATUS at the end");
     if (strips_known) expect_reg(REG_STRIPS, 32'(strips_count), "STRIPS at the end");
     if (rejects_known) expect_reg(REG_REJECTS, 32'(rejects_count), "REJECTS at the end");
     else error("bench lost track of REJECTS");
@@ -2446,7 +2729,8 @@ module sra_tb;
     if (mismatches > 0) error($sformatf("%0d m_psum pixels differ from the model", mismatches));
     $display("[%0d] %0d strips and %0d beats checked, %0d register checks (%0d cut by resets), %0d register polls, turnaround %0d cycles",
              cyc, strips_checked, beats_checked, reg_checks, reg_checks_interrupted, polls, first_turnaround);
-    $display("[%0d] %0d windows left out in this epoch, %0d REJECTS polls", cyc, rejects_count, reject_polls);
+    $display("[%0d] %0d windows left out in this epoch, %0d REJECTS polls, %0d STATUS polls", cyc, rejects_count, reject_polls, status_polls);
+    if (polls > 0 && status_polls == 0) error("bench: no STATUS poll was judged");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     $finish;
@@ -2461,7 +2745,7 @@ module sra_tb;
       "flat": max_cycles = 30000;
       "stalls": max_cycles = 60000;
       "late": max_cycles = 30000;
-      "tlast": max_cycles = 30000;
+      "tlast": max_cycles = 45000;
       "resets", "commands": max_cycles = 60000;
       default: stop_run($sformatf("unknown test %s", test_name));
     endcase
@@ -2500,7 +2784,10 @@ module sra_tb;
       "workload": test_workload();
       "stalls": test_stalls();
       "late": test_late();
-      "tlast": test_tlast();
+      "tlast": begin
+        test_tlast();
+        test_lost();
+      end
       "resets": test_resets();
       "commands": test_commands();
       "gains": test_gains();
