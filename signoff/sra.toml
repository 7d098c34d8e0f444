# Gafftopsail-SRA sign-off
include = ["signoff/sra.limits.toml", "signoff/sra_power.toml"]
design = "design.json"

[files]
synth = "build/synth/sra.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/sra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sra_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement; functional comparisons hold the test controls at their func values"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the reset pins drive every register directly and the tester holds them steady through shift"
