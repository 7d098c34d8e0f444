# Gafftopsail-SRA scan shift mode

# Clocks
# Both clock ports are driven in phase at the shift rate.
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name lite_clk -period 4000 [get_ports lite_clk]

# Clock path slew
# The design limits clock slew to 60 ps, far below the 320 ps that the kit allows its cells.
set_max_transition -clock_path 60 [get_clocks {clk lite_clk}]

# Test controls held for shift, which enables scan and the reset bypass
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/sra_common.tcl

set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# Functional ports
port_budget $core {s_live_* s_ref_* s_psum_* m_psum_*} 1000
port_budget $lite {s_axil_*} 1000

# Test ports; chain 15 shifts on lite_clk
port_budget $core {test_mode scan_en} 1000
port_budget $core [chain_ports 0 14] 1000
port_budget $lite [chain_ports 15 15] 1000

# Resets
# In test mode the reset pins bypass the synchronizers and reach every register, still without a tester edge.
# The bound keeps that spread within one shift cycle.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# The tester holds the reset pins steady through shift, so no hold check applies to these inputs.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
