# Gafftopsail-SRA functional mode

# Clocks
# lite_clk is divided from clk outside the block and rises on every second clk edge, so the two are timed as one family.
create_clock -name clk -period 666.667 [get_ports clk]
create_clock -name lite_clk -period 1333.333 [get_ports lite_clk]

# Clock path slew
# The design limits clock slew to 60 ps, far below the 320 ps that the kit allows its cells.
set_max_transition -clock_path 60 [get_clocks {clk lite_clk}]

# Test controls held at their functional values, which removes scan shift and the reset bypass
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/sra_common.tcl

set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# Live and reference streams
port_budget $core {s_live_* s_ref_*} 365

# Partial sums
port_budget $core {s_psum_* m_psum_*} 330

# AXI4-Lite slave
port_budget $lite {s_axil_*} 470

# Test ports; chain 15 shifts on lite_clk
port_budget $core {test_mode scan_en} 333
port_budget $core [chain_ports 0 14] 333
port_budget $lite [chain_ports 15 15] 333

# Scan inputs of the flops
# With scan_en held at 0 no flop captures SI, but the kit's scan flops also check SI without a condition on SE.
# Shift mode times these paths.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# Resets
# rst_n and lite_rst_n assert asynchronously at the synchronizer flops and release through them, so they have no budget.
# The bound keeps each assertion within one core cycle of those flops. With test_mode held at 0 the bypass passes only
# the synchronizer output, so the paths that the timer finds from the pins through the bypass gate stay untimed.
set_max_delay 666.667 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}] -to [all_registers -async_pins]
# Assertion is asynchronous and release is resynchronized, so no hold check applies to these inputs.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
