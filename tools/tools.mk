# Tool layer

# Commands
SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy sim
EQUIV := eqcheck

# Threads, pinned so that every run repeats exactly
export SYNTH_THREADS := 4
export FLOW_THREADS := 8
SIM_THREADS := 3
EQUIV_THREADS := 4

# Versions, part of every stage's stamp
SYNTH_VERSION = $(shell $(SYNTH) --version | head -1)
PNR_VERSION = $(shell $(firstword $(PNR)) -version | head -1)
TOOL_VERSIONS = $(SYNTH_VERSION); $(PNR_VERSION)

# Synthesis
SYNTH_OPTIONS = $(SYNTH_VERSION) threads=$(SYNTH_THREADS) dont_use=$(DONT_USE_CELLS)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	@echo "synthesis: $(words $(RTL_FILES)) sources, $(SYNTH_THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(RTL_LIST) FUNC_SDC=$(FUNC_SDC) \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(Warning|ERROR|Note: \[FLOW-04)" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# Equivalence of the netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved synthesis folder with its inputs one level below.
EQUIV_DIR = $(or $(realpath $(SYNTH_DIR)),$(error $(SYNTH_DIR) is missing))/equiv
EQUIV_LIBS = $(foreach lib,$(LIB_SS),--lib $(lib))

$(SYNTH_DIR)/equiv.pass: $(STAMP_DIR)/equiv.sha
	@echo "equivalence: netlist against the RTL, $(EQUIV_THREADS) threads"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top sra $(EQUIV_LIBS) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings \
	    $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/sra.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/sra.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'sra'"; \
	   echo "verilog_design2_top: 'sra'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(LIB_SS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'lite_clk']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 3600"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -o "Verdict: .*" $(EQUIV_DIR)/run.log | cut -c1-200
	@echo "proved $$(date -u +%FT%TZ)" > $@

# The testbench in the simulator, one run: make sim TEST=workload SEED=1
TEST ?= workload
SEED ?= 1
SIM_DIR := build/sim
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(BENCH_MODEL) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@echo "simulation: $(BENCH_TOP), +test=$(TEST) +seed=$(SEED)"
	$(SIM) -f $(SIM_DIR)/files.f -v $(KIT_SEQ_MODEL) --top $(BENCH_TOP) --threads $(SIM_THREADS) --seed $(SEED) \
	    +test=$(TEST) +seed=$(SEED) +period_ns=$(CLK_PERIOD_NS)

.PHONY: sim

# Four-state reset simulation of the RTL, from a functional start and from test mode
XSIM_DIR := build/xsim
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

xsim: FORCE
	@mkdir -p $(XSIM_DIR)
	@for start in func test_mode; do \
	    echo "four-state reset simulation, $$start start"; \
	    timeout 600 $(SIM) -f $(RTL_LIST) $(BENCH_MODEL) -v $(KIT_SEQ_MODEL) tests/reset_xsim_tb.sv \
	        --top reset_xsim_tb -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
	        $$([ $$start = test_mode ] && echo +test_mode) > $(XSIM_DIR)/$$start.log 2>&1 \
	        && tail -1 $(XSIM_DIR)/$$start.log | grep -qx PASS \
	        || { grep -v '^ *Time:' $(XSIM_DIR)/$$start.log | tail -20; exit 1; }; \
	    grep -v '^ *Time:' $(XSIM_DIR)/$$start.log | tail -2; \
	done

# Scan shift simulation of the stitched netlist through every chain, ending with the leave-test-mode step
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_DIR := build/scan
SCAN_MODELS := $(foreach lib,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
    -v $(KIT_MODELS)/asap7sc7p5t_$(lib).v) -v $(KIT_MODELS)/empty.v

scan-sim: $(FLOW_DIR)/final.def
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift simulation of $(SCAN_NETLIST)"
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --report $(FLOW_DIR)/scan_chains.csv \
	    --table $(SCAN_DIR)/chains.txt --flavours $(SCAN_DIR)/flavours.v
	@timeout 1800 $(SIM) -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --top scan_shift_tb \
	    $(SCAN_MODELS) -v $(BENCH_MODEL) $(SCAN_DIR)/flavours.v $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	    +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/sim.log 2>&1 \
	    && tail -1 $(SCAN_DIR)/sim.log | grep -qx PASS \
	    || { grep -v '^ *Time:' $(SCAN_DIR)/sim.log | tail -20; exit 1; }
	@grep -v '^ *Time:' $(SCAN_DIR)/sim.log | tail -4

.PHONY: xsim scan-sim
