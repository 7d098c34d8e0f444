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

# Equivalence of the routed netlist with the RTL
# Placement clones registers, and a clone may power up unlike its source, which no state of the RTL
# matches. The proof therefore takes two jobs: the RTL against a copy of the netlist with each clone
# folded back into its source, then the netlist against that copy with each clone mapped to its source.
# Together they cover every power-up in which the clones agree with their sources, as they do once the
# reset has clocked them. The scan outputs are taken off both sides because the RTL ties them low.
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
CLONE_MAP = $(FLOW_DIR)/clone_map.csv
EQUIV_VERSION = $(shell $(EQUIV) --version | head -1)
EQUIV_FINAL_DIR = $(or $(realpath $(FLOW_DIR)),$(error $(FLOW_DIR) is missing))/equiv_final
EQUIV_FINAL_WALL := 1200

EQUIV_FINAL_KEYS = echo "verilog_design1_top: 'sra'"; \
    echo "verilog_design2_top: 'sra'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(LIB_SS)))]"; \
    echo "mode: replace"; \
    echo "clock: ['clk', 'lite_clk']"; \
    echo "constants: {scan_en: 0, test_mode: 0}"; \
    echo "control_rule: off"; \
    echo "budget_wall_s: $(EQUIV_FINAL_WALL)"; \
    echo "threads: $(EQUIV_THREADS)";

$(STAMP_DIR)/equiv_final.sha: $(FINAL_NETLIST) FORCE
	$(call stamp,equiv_final,$(FINAL_NETLIST) $(CLONE_MAP) $(RTL_LIST) $(RTL_FILES) $(LIB_SS),$(TOOL_VERSIONS); $(EQUIV_VERSION))

$(FLOW_DIR)/equiv_final.pass: $(STAMP_DIR)/equiv_final.sha
	@echo "equivalence: $(FINAL_NETLIST) against the RTL, $(EQUIV_THREADS) threads"
	@rm -rf $@ $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in/clones
	@$(SYNTH) ref --top sra $(EQUIV_LIBS) --remove-port scan_out -o $(EQUIV_FINAL_DIR)/in/ref.v \
	    --findings $(EQUIV_FINAL_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_FINAL_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_FINAL_DIR)/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	@perl -0pe 's/,\s*scan_out\s*\);/);/ or die "scan_out is not in the port list\n"; \
	    s/^\s*output(\s*\[\d+:\d+\])?\s+scan_out;/ wire$$1 scan_out;/m or die "scan_out is not an output\n"' \
	    $(FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/in/final.v
	@awk -v map=$(CLONE_MAP) ' \
	    BEGIN { \
	        while ((getline line < map) > 0) \
	            if (line !~ /^original,/) { split(line, field, ","); source[field[2]] = field[1]; \
	                wanted[field[1]] = 1; wanted[field[2]] = 1; clones++ } \
	    } \
	    FNR == 1 { pass++ } \
	    { header = ($$1 !~ /^(module|input|output|wire|assign)$$/ && $$3 ~ /^\(/); \
	      if (header) { name = $$2; sub(/^\\/, "", name) } } \
	    pass == 1 && header { current = (name in wanted) ? name : "" } \
	    pass == 1 && current != "" && match($$0, /\.QN\([^()]*\)/) { \
	        net = substr($$0, RSTART + 4, RLENGTH - 5); gsub(/ /, "", net); qn[current] = net } \
	    pass == 1 && /\);$$/ { current = "" } \
	    pass == 1 { next } \
	    FNR == 1 { \
	        for (clone in source) { \
	            if (!(clone in qn) || !(source[clone] in qn)) { print "no QN net for " clone > "/dev/stderr"; failed = 1; exit 1 } \
	            rename[qn[clone]] = qn[source[clone]] } } \
	    header && (name in source) { folded++; skipping = ($$0 !~ /\);$$/); next } \
	    skipping { if ($$0 ~ /\);$$/) skipping = 0; next } \
	    { line = $$0; out = ""; \
	      while (match(line, /\([^()]*\)/)) { \
	          token = substr(line, RSTART + 1, RLENGTH - 2); key = token; gsub(/ /, "", key); \
	          out = out substr(line, 1, RSTART) ((key in rename) ? rename[key] " " : token) ")"; \
	          line = substr(line, RSTART + RLENGTH) } \
	      print out line } \
	    END { if (failed) exit 1; \
	          printf "equivalence: %d of %d clones folded into their sources\n", folded, clones > "/dev/stderr"; \
	          if (folded != clones) exit 1 }' \
	    $(EQUIV_FINAL_DIR)/in/final.v $(EQUIV_FINAL_DIR)/in/final.v > $(EQUIV_FINAL_DIR)/in/single.v
	@awk -F, 'NR > 1 { printf "word c%d = A:@q:%s\nword o%d = B:@q:%s\nmap c%d = o%d\n", NR, $$2, NR, $$1, NR, NR }' \
	    $(CLONE_MAP) > $(EQUIV_FINAL_DIR)/in/clones/hints.lec
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/single.v', 'in/ref.v.boxes']"; \
	   $(EQUIV_FINAL_KEYS) \
	   echo "coarse_cells: true"; \
	   echo "golden_x: free"; \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: 'single.json'"; \
	   echo "log_file: 'single.log'"; } > $(EQUIV_FINAL_DIR)/single.yaml
	@{ echo "input_paths: ['in/final.v', 'in/single.v']"; \
	   $(EQUIV_FINAL_KEYS) \
	   echo "hints: ['in/clones']"; \
	   echo "report_json: 'clones.json'"; \
	   echo "log_file: 'clones.log'"; } > $(EQUIV_FINAL_DIR)/clones.yaml
	@for job in single clones; do \
	    echo "equivalence: job $$job, at most $(EQUIV_FINAL_WALL) s"; start=$$SECONDS; \
	    cd $(EQUIV_FINAL_DIR) && timeout $$(($(EQUIV_FINAL_WALL) + 60)) $(EQUIV) --config $$job.yaml > $$job.run 2>&1 \
	        || { tail -20 $$job.run; exit 1; }; \
	    grep -o "Verdict: .*" $$job.run | cut -c1-200; \
	    echo "equivalence: job $$job passed in $$((SECONDS - start)) s"; \
	done
	@echo "proved $$(date -u +%FT%TZ)" > $@

equiv-final: $(FLOW_DIR)/equiv_final.pass

.PHONY: equiv-final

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

# Test mode spells during strip traffic, each followed by a checked run of a case from reset
# TEST_MODE_RTL may name a folder whose sources take the place of the RTL files of the same name. The first
# error ends the run, so an assertion of the RTL leaves no PASS line. TEST_MODE_DEFINES=NO_ENABLE_READS runs
# the bench on units without the assertion enables, such as those of release 2.0.
TEST_MODE_DIR := build/test_mode
TEST_MODE_RTL ?=
TEST_MODE_SEED ?= 1
TEST_MODE_DEFINES ?=
test_mode_sources = for file in $(RTL_FILES); do \
        if [ -n "$(1)" ] && [ -f "$(1)/$$(basename $$file)" ]; then echo "$(1)/$$(basename $$file)"; else echo "$$file"; fi; \
    done
test_mode_run = sources=$$($(call test_mode_sources,$(2))); \
    timeout 300 $(SIM) $$sources $(BENCH_MODEL) -v $(KIT_SEQ_MODEL) tests/test_mode_tb.sv \
    --top test_mode_tb -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --stop-after-errors 1 \
    $(addprefix -D ,$(TEST_MODE_DEFINES)) +seed=$(TEST_MODE_SEED) $(3) > $(1) 2>&1

test-mode-sim: FORCE
	@mkdir -p $(TEST_MODE_DIR)
	@if [ -n "$(TEST_MODE_RTL)" ]; then \
	    replaced=$$($(call test_mode_sources,$(TEST_MODE_RTL)) | grep '^$(TEST_MODE_RTL)/' | tr '\n' ' ' || true); \
	    [ -n "$$replaced" ] || { echo "$(TEST_MODE_RTL) holds no source of $(RTL_LIST)"; exit 1; }; \
	    echo "test mode simulation with $$replaced"; \
	fi
	@echo "test mode simulation, seed $(TEST_MODE_SEED), log in $(TEST_MODE_DIR)/sim.log"
	@$(call test_mode_run,$(TEST_MODE_DIR)/sim.log,$(TEST_MODE_RTL)) \
	    && tail -1 $(TEST_MODE_DIR)/sim.log | grep -qx PASS \
	    || { grep -v '^ *Time:' $(TEST_MODE_DIR)/sim.log | tail -20; exit 1; }
	@grep -v '^ *Time:' $(TEST_MODE_DIR)/sim.log | tail -3

# The same run with units whose assertions are enabled by the unit's reset alone, which must end on one of them
# The faulty copies come from the sources with the test mode terms taken out of each check's enable. The whole
# run must stop in sra_fit at its first spell, and its second spell alone must stop in sra_strip_buf.
TEST_MODE_FAULT_UNITS := sra_ctrl sra_strip_buf sra_fit
TEST_MODE_FAULT_DIR := $(TEST_MODE_DIR)/fault
TEST_MODE_FAULT_RUNS := all:sra_fit 1:sra_strip_buf

test-mode-sim-fault: FORCE
	@rm -rf $(TEST_MODE_FAULT_DIR) && mkdir -p $(TEST_MODE_FAULT_DIR)/rtl
	@for unit in $(TEST_MODE_FAULT_UNITS); do \
	    sed 's/rst_n_core & checks_on & ~test_mode/rst_n_core/' rtl/$$unit.sv > $(TEST_MODE_FAULT_DIR)/rtl/$$unit.sv; \
	    ! cmp -s rtl/$$unit.sv $(TEST_MODE_FAULT_DIR)/rtl/$$unit.sv \
	        || { echo "rtl/$$unit.sv holds no check enabled by checks_on and test_mode"; exit 1; }; \
	done
	@for run in $(TEST_MODE_FAULT_RUNS); do \
	    spell=$${run%%:*}; unit=$${run#*:}; log=$(TEST_MODE_FAULT_DIR)/$$spell.log; \
	    echo "test mode simulation with checks of $(TEST_MODE_FAULT_UNITS) enabled by reset alone," \
	        "$$([ $$spell = all ] && echo every spell || echo spell $$spell alone), which must fail in $$unit"; \
	    if $(call test_mode_run,$$log,$(TEST_MODE_FAULT_DIR)/rtl,$$([ $$spell = all ] || echo +spell=$$spell)); then \
	        echo "the run passed with the faulty units"; grep -v '^ *Time:' $$log | tail -3; exit 1; \
	    fi; \
	    grep -qE "^ERROR: $(TEST_MODE_FAULT_DIR)/rtl/$$unit\.sv:[0-9]+: " $$log && ! tail -1 $$log | grep -qx PASS \
	        || { echo "the run failed without an assertion of $$unit"; grep -v '^ *Time:' $$log | tail -20; exit 1; }; \
	    grep -E 'spell [0-9]+ .* entered|^ERROR: ' $$log | tail -2; \
	done
	@echo "test mode simulation failed on the assertions, as it must"

.PHONY: test-mode-sim test-mode-sim-fault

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

# Scan shift simulation with a toggle dump of the whole netlist, for the power of the shift mode
# It writes its own chain table and log, so a scan-sim run beside it keeps its files. SCAN_LAYOUT names
# a finished layout folder, by default this checkout's.
SCAN_LAYOUT ?= $(FLOW_DIR)
SCAN_DUMP_DIR := $(SCAN_DIR)/dump
SCAN_VCD := $(SCAN_DUMP_DIR)/shift.vcd

$(SCAN_VCD): $(SCAN_LAYOUT)/final.v $(SCAN_LAYOUT)/scan_chains.csv tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_DUMP_DIR)
	@echo "scan shift simulation of $(SCAN_LAYOUT)/final.v with a toggle dump"
	@python3 scripts/scan_chains.py $(SCAN_LAYOUT)/final.v --report $(SCAN_LAYOUT)/scan_chains.csv \
	    --table $(SCAN_DUMP_DIR)/chains.txt --flavours $(SCAN_DUMP_DIR)/flavours.v
	@rm -f $@ $@.part
	@timeout 3600 $(SIM) -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --top scan_shift_tb \
	    $(SCAN_MODELS) -v $(BENCH_MODEL) $(SCAN_DUMP_DIR)/flavours.v $(SCAN_LAYOUT)/final.v tests/scan_shift_tb.sv \
	    +chains=$(SCAN_DUMP_DIR)/chains.txt -vcd $@.part > $(SCAN_DUMP_DIR)/sim.log 2>&1 \
	    && tail -1 $(SCAN_DUMP_DIR)/sim.log | grep -qx PASS \
	    || { grep -v '^ *Time:' $(SCAN_DUMP_DIR)/sim.log | tail -20; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep -v '^ *Time:' $(SCAN_DUMP_DIR)/sim.log | grep -E "shifting|chains shift"
	@echo "scan shift simulation: dump of $$(du -h $@ | cut -f1) in $@"

scan-vcd: $(SCAN_VCD)

.PHONY: scan-vcd

# Turnaround that the bench reports, from its shortest run that prints it
# The bench prints the turnaround of a few strips, and the slack table checks each against its turnaround chain.
TURNAROUND_TEST := gains
TURNAROUND_FIGURE := $(SIM_DIR)/turnaround.txt
SIM_VERSION = $(shell $(firstword $(SIM)) --version | head -1)

$(STAMP_DIR)/turnaround.sha: FORCE
	$(call stamp,turnaround,$(RTL_LIST) $(RTL_FILES) $(BENCH_MODEL) $(BENCH_FILES) $(KIT_SEQ_MODEL) \
	    $(wildcard tests/cases/$(TURNAROUND_TEST)/*),$(SIM_VERSION) $(TURNAROUND_TEST) $(CLK_PERIOD_NS))

$(TURNAROUND_FIGURE): $(STAMP_DIR)/turnaround.sha
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(BENCH_MODEL) $(BENCH_FILES) > $(SIM_DIR)/turnaround.f
	@echo "simulation: $(BENCH_TOP), +test=$(TURNAROUND_TEST), for the turnaround figure"
	@$(SIM) -f $(SIM_DIR)/turnaround.f -v $(KIT_SEQ_MODEL) --top $(BENCH_TOP) --threads $(SIM_THREADS) --seed 1 \
	    +test=$(TURNAROUND_TEST) +period_ns=$(CLK_PERIOD_NS) > $(SIM_DIR)/turnaround.log 2>&1 \
	    && tail -1 $(SIM_DIR)/turnaround.log | grep -qx "BENCH PASS" \
	    || { tail -20 $(SIM_DIR)/turnaround.log; exit 1; }
	@sed -n 's/.* done: \(turnaround [0-9]*\),.*/\1/p' $(SIM_DIR)/turnaround.log > $@
	@echo "simulation: $$(wc -l < $@) strips report their turnaround in $@"
