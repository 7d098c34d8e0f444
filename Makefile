# Gafftopsail-SRA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules --no-print-directory

comma := ,
empty :=
space := $(empty) $(empty)

# Platform
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT

vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# The macro comes last in every list, because the first library sets the units (ps, fF)
corner_libs = $(strip $(foreach vt,$(VTS),$(call vt_libs,$(vt),$(1))) $(LIB_DIR)/fakeram_256x64.lib)

export LIB_SS := $(call corner_libs,SS)
export LIB_TT := $(call corner_libs,TT)
export LIB_FF := $(call corner_libs,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Cells that neither synthesis nor repair may use. The platform's own bar on the smallest drives stays.
# DFFHQx4 and the falling-edge flops have no scan twin, and scan flops come in only at the layout's swap.
# Latches have no place in the design, and the SRAM flavour is not in the cell lists.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*

# Design
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST))
FUNC_SDC := constraints/sra_func.sdc
SHIFT_SDC := constraints/sra_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/sra_common.tcl
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sra.v
FLOW_DIR := build/flow
PLACED_DEF := $(FLOW_DIR)/2_place.def
SIGNOFF_CONFIG := signoff/sra.toml
SIGNOFF_THREADS := 4
CLK_PERIOD_NS := 0.666667

# Testbench, for runs outside sign-off
BENCH_TOP := sra_tb
BENCH_FILES = $(wildcard tb/*.sv)
BENCH_MODEL := tb/fakeram_256x64.v
BENCH_RUNS := tb/bench_runs.txt

# Content stamps
# A stage's stamp holds the sha256 of its input files and option text. It is rewritten only when that
# changes, so its date moves only then, and the stage that depends on it reruns only on a real change.
STAMP_DIR := build/stamps

define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 > $(STAMP_DIR)/$(1).new
	@if cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha; then \
	    rm $(STAMP_DIR)/$(1).new; \
	else \
	    mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha; echo "$(1): inputs changed"; \
	fi
endef

.DEFAULT_GOAL := help
FORCE:
.PHONY: FORCE help model model-test lists bench synth equiv early check layout-signoff signoff ci

include tools/tools.mk
include formal/formal.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/slack.mk

help:
	@echo "targets: model model-test lists bench xsim synth equiv sim floorplan place cts route eco final check"
	@echo "         scan-sim final-checks equiv-final views slack-table cell-classes early layout-signoff signoff ci"
	@echo "         mutant-proof"

# Reference model
model:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# File lists agree
lists:
	@diff <(sed -e 's://.*::' -e 's:\#.*::' -e '/^[[:space:]]*$$/d' $(RTL_LIST)) \
	      <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
	    || { echo "design.json and $(RTL_LIST) list different sources"; exit 1; }
	@echo "design.json lists the $(words $(RTL_FILES)) sources of $(RTL_LIST)"
	@diff <(sed -e 's:\#.*::' -e '/^[[:space:]]*$$/d' $(BENCH_RUNS)) \
	      <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
	    || { echo "design.json and $(BENCH_RUNS) list different bench runs"; exit 1; }
	@echo "design.json lists the bench runs of $(BENCH_RUNS)"

# Sign-off of the sources and the bench
BENCH_CHECKS := lock,design,bench,mutants,coverage

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_THREADS) --out build/signoff-bench

# Synthesis
$(STAMP_DIR)/synth.sha: FORCE
	$(call stamp,synth,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(LIB_SS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF),$(SYNTH_OPTIONS))

synth: $(SYNTH_NETLIST)

# Equivalence
$(STAMP_DIR)/equiv.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,equiv,$(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(LIB_SS),$(TOOL_VERSIONS))

equiv: $(SYNTH_DIR)/equiv.pass

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_THREADS) --out build/signoff-early

# Layout check
check: check_layout

# Layout checks of the sign-off on the routed layout, for CI
LAYOUT_CHECKS := placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

layout-signoff: final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j $(SIGNOFF_THREADS) --out build/signoff-layout

# Full sign-off, from the sources to GDS, with the design's own checks beside it
# Every check runs, and the target fails if any of them failed.
OWN_CHECKS := check final-checks scan-sim xsim equiv-final views

signoff: final
	@failed=""; \
	for step in $(OWN_CHECKS); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Continuous integration
# Every step runs and reports. A step whose inputs failed is counted as failed without running.
CI_STEPS := lists bench mutant-proof model-test xsim synth equiv floorplan place early check final scan-sim final-checks \
            equiv-final views layout-signoff
CI_RESULTS := build/ci/results.txt

ci:
	@mkdir -p $(dir $(CI_RESULTS)) && : > $(CI_RESULTS)
	@broken=""; \
	for step in $(CI_STEPS); do \
	    case "$$step" in \
	        equiv|floorplan) needs="synth" ;; \
	        place) needs="synth floorplan" ;; \
	        early|check|final) needs="synth floorplan place" ;; \
	        scan-sim|final-checks|equiv-final|views|layout-signoff) needs="synth floorplan place final" ;; \
	        *) needs="" ;; \
	    esac; \
	    skip=""; for need in $$needs; do [[ " $$broken " == *" $$need "* ]] && skip="$$need"; done; \
	    if [ -n "$$skip" ]; then \
	        echo "== $$step: not run, $$skip failed"; broken="$$broken $$step"; echo "FAIL $$step" >> $(CI_RESULTS); continue; \
	    fi; \
	    echo "== $$step"; start=$$SECONDS; \
	    if $(MAKE) $$step; then \
	        echo "== $$step passed in $$((SECONDS - start)) s"; echo "PASS $$step" >> $(CI_RESULTS); \
	    else \
	        echo "== $$step FAILED after $$((SECONDS - start)) s"; broken="$$broken $$step"; echo "FAIL $$step" >> $(CI_RESULTS); \
	    fi; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_RESULTS) || true); failed=$$(grep -c '^FAIL' $(CI_RESULTS) || true); \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]
