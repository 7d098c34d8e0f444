# Gafftopsail-SRA sign-off
include = ["signoff/sra.limits.toml", "signoff/sra_power.toml"]
design = "design.json"

# lite_clk is divided from clk outside the block and keeps a fixed phase to it, so paths between them are timed
related_clocks = [["clk", "lite_clk"]]

# A copy of a finished layout is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "build/synth/sra.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# Registers that the RTL comparison cannot pair by name
[[retimed]]
registers = ["u_corr.window_carry*"]
reason = "the comparison with the RTL finds no partner for ten bits of the unpacked array window_carry, which the RTL side names by flat bit index and the netlist by element and bit (run R6); the synthesized netlist is proved equal to the RTL, and the final netlist to the synthesized one"

# Ports that the design does not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is ignored (Interface, Register map)"

[[allow]]
what = "unread_input"
names = ["s_live_tuser[9]", "s_live_tuser[10]", "s_live_tuser[11]", "s_live_tuser[12]", "s_live_tuser[13]", "s_live_tuser[14]", "s_live_tuser[15]"]
reason = "header bits 15 to 9 are reserved and ignored (Interface, Header)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access is answered OKAY (Interface, Ports)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement; functional comparisons hold the test controls at their func values"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_lite_reset.stage1", "u_lite_reset.stage2"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
to = [
  "u_core_reset.unit_rst_n*", "u_lite_reset.unit_rst_n*", "u_axis_in.u_ref_count_gate.u_icg",
  "u_axis_in.ref_ready", "u_axis_in.ref_beat_valid",
  "u_axis_in.ev_ref_tlast_err",
  "u_psum_io.in_ready", "u_psum_io.in_count", "u_psum_io.u_in_gate.u_icg",
  "u_psum_io.psum_tlast_err", "u_psum_io.back_ready",
  "u_csr.awready_reg", "u_csr.wready_reg", "u_csr.bvalid_reg", "u_csr.arready_reg", "u_csr.rvalid_reg",
  "u_csr.address_held", "u_csr.data_held", "u_csr.read_held",
  "u_csr.u_write_word_gate.u_icg", "u_csr.u_write_data_gate.u_icg", "u_csr.u_read_word_gate.u_icg",
]
modes = ["func"]
reason = "when a reset asserts, the synchronizer output falls through its asynchronous clear and reaches these registers at their data inputs: the unit copies directly, and the rest through the gated readies and valids (Interface, Resets) of the reference and partial-sum streams and the AXI4-Lite slave. The unit copies take the reset on the next edge, and the counters, flags and handshake registers among the rest are reset synchronously by their unit copy on the edge after. The address, data and strobe registers have no reset, and each is loaded again by the next transfer before it is read. The listed clock gates take the reset at their enable through a handshake: those of the reference beat counter and the partial-sum write pointer are held open by their unit copy while the reset lasts, and those of the AXI4-Lite address and data registers can only skip a load of registers that have no reset. The reset lasts at least four edges, and a transfer in flight at that moment may be dropped. The live stream's registers are reached the same way through its gated ready in the netlist, but from release 1.1 on the crossing search reports no crossing to them (run R19), and a name that matches nothing fails the entry, so they are not listed"

# Power of release 1.1 at TT on the workload, about a third below release 1.0's 141.8 mW
[[goal]]
figure = "power_mw"
max = 95
