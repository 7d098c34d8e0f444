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
