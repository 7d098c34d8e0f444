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
