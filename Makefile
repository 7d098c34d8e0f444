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
# The new sum goes to a file named after the shell's process, because steps that run side by side in CI
# evaluate the same stamps at the same time.
STAMP_DIR := build/stamps

define stamp
	@mkdir -p $(STAMP_DIR)
	@new=$(STAMP_DIR)/$(1).$$$$.new; \
	{ sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $(STAMP_DIR)/$(1).sha; then \
	    rm $$new; \
	else \
	    mv $$new $(STAMP_DIR)/$(1).sha; echo "$(1): inputs changed"; \
	fi
endef

.DEFAULT_GOAL := help
FORCE:
.PHONY: FORCE help model model-test lists bench synth equiv early check layout-signoff signoff ci rejects-proof wrong-designs

include tools/tools.mk
include formal/formal.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/slack.mk
-include flow/power.mk

help:
	@echo "targets: model model-test lists bench xsim test-mode-sim test-mode-sim-fault synth equiv sim floorplan place cts"
	@echo "         route eco final check scan-sim final-checks clock-slew spares-check equiv-final views slack-table cell-classes"
	@echo "         early layout-signoff signoff ci"
	@echo "         mutant-proof rejects-proof wrong-designs power-report shift-power"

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
OWN_CHECKS := check final-checks clock-slew spares-check spares-check-test scan-sim xsim test-mode-sim test-mode-sim-fault \
              equiv-final views cell-classes mutant-proof rejects-proof wrong-designs

# The release bars hold every check of the whole run, so the whole run is made with them.
SIGNOFF_RELEASE := --release

signoff: final
	@failed=""; \
	for step in $(OWN_CHECKS); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_THREADS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Proof of the REJECTS add for every start value, and the broken adds that it must reject
rejects-proof:
	@$(MAKE) -f formal/rejects.mk rejects-proof

# The bench's tlast run against wrong designs of the lost-strip flag and the ID, each of which it must fail
wrong-designs:
	@python3 scripts/lost_wrong.py --project . --out build/wrong --test tlast

# Continuous integration
# Every step runs and reports, with its own log in build/ci/. A step whose inputs failed is counted as
# failed without running.
CI_STEPS := lists bench mutant-proof rejects-proof wrong-designs model-test xsim test-mode-sim test-mode-sim-fault \
            synth equiv floorplan place early check final layout-signoff equiv-final clock-slew spares-check \
            spares-check-test
CI_DIR := build/ci
CI_RESULTS := $(CI_DIR)/results.txt

# Inputs of each step
ci_needs.equiv := synth
ci_needs.floorplan := synth
ci_needs.place := floorplan
ci_needs.early := place
ci_needs.check := place
ci_needs.final := place
ci_needs.layout-signoff := final
ci_needs.equiv-final := final
ci_needs.clock-slew := final
ci_needs.spares-check := final
ci_needs.spares-check-test := final

# Tracks
# The steps of a track run one after another and the tracks side by side. The layout track holds the
# flow from synthesis to the final layout, and the proof of its netlist and the checks of the final layout
# follow it. The layout sign-off, the longest step, starts in the side track once the final layout exists.
# It gets 6 threads, so that its six timing sessions run in one round before the two constraint audits,
# which take one thread each. The flow stages take 8 threads, equivalence 4 and the simulator 2 or 3, so
# the tracks ask for at most 17 at once, while the clock slew check runs beside those sessions.
CI_TRACKS := checks layout side
ci_track.checks := lists model-test xsim test-mode-sim test-mode-sim-fault bench mutant-proof
ci_track.layout := synth floorplan place final equiv-final clock-slew spares-check spares-check-test
ci_track.side := rejects-proof wrong-designs equiv check early layout-signoff
ci_vars.layout-signoff := SIGNOFF_THREADS=6

ci_tracked := $(foreach track,$(CI_TRACKS),$(ci_track.$(track)))
ifneq ($(sort $(ci_tracked)),$(sort $(CI_STEPS)))
$(error the CI tracks hold $(sort $(ci_tracked)), not the steps $(sort $(CI_STEPS)))
endif
ifneq ($(words $(ci_tracked)),$(words $(CI_STEPS)))
$(error a CI step stands in two tracks: $(ci_tracked))
endif

ci_result = $(patsubst %,$(CI_DIR)/%.result,$(1))

# Each step after the one before it in its track, as pairs STEP<PREVIOUS
ci_pairs = $(filter-out <%,$(join $(wordlist 2,$(words $(1)),$(1)),$(addprefix <,$(1))))

$(foreach step,$(CI_STEPS),$(eval $(call ci_result,$(step)): $(call ci_result,$(ci_needs.$(step)))))
$(foreach track,$(CI_TRACKS),$(foreach pair,$(call ci_pairs,$(ci_track.$(track))),\
    $(eval $(call ci_result,$(firstword $(subst <, ,$(pair)))): | $(call ci_result,$(lastword $(subst <, ,$(pair)))))))

# One step
# The step's own make gets no job server, so it runs its stages one at a time as it does alone, and it
# keeps only a dry run's flag. Its start is written to descriptor 3, which the ci target opens on its
# output, because the output sync holds back everything else until the step ends.
ci_step_flags = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

$(CI_DIR)/%.result:
	@failed=""; \
	for need in $(ci_needs.$*); do grep -q '^PASS' $(CI_DIR)/$$need.result || failed="$$failed $$need"; done; \
	if [ -n "$$failed" ]; then \
	    echo "== $*: not run,$$failed failed"; echo "FAIL $* 0 not run" > $@; exit 0; \
	fi; \
	echo "== $* started at $$(date +%T), log in $(CI_DIR)/$*.log" >&3; \
	start=$$SECONDS; status=0; \
	MAKEFLAGS= $(MAKE) $(ci_step_flags) $* $(MAKEOVERRIDES) $(ci_vars.$*) > $(CI_DIR)/$*.log 2>&1 < /dev/null || status=$$?; \
	seconds=$$((SECONDS - start)); \
	if [ $$status -eq 0 ]; then \
	    echo "== $*"; cat $(CI_DIR)/$*.log; echo "== $* passed in $$seconds s"; echo "PASS $* $$seconds" > $@; \
	else \
	    echo "== $*, last lines of $(CI_DIR)/$*.log"; tail -40 $(CI_DIR)/$*.log; \
	    echo "== $* FAILED after $$seconds s (exit $$status)"; echo "FAIL $* $$seconds exit $$status" > $@; \
	fi

ci-steps: $(call ci_result,$(CI_STEPS))

.PHONY: ci-steps

# All steps, then the table of results
ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/*.result $(CI_DIR)/*.log $(CI_RESULTS); \
	start=$$SECONDS; \
	echo "ci: $(words $(CI_STEPS)) steps in $(words $(CI_TRACKS)) tracks"; \
	$(foreach track,$(CI_TRACKS),echo "  $(track): $(ci_track.$(track))";) \
	$(MAKE) -k -O -j $(words $(CI_TRACKS)) ci-steps 3>&1 || echo "ci: the steps' make ended with exit $$?"; \
	echo "== ci: results after $$((SECONDS - start)) s"; \
	for step in $(CI_STEPS); do \
	    result=$$(cat $(CI_DIR)/$$step.result 2> /dev/null || echo "FAIL $$step 0 no result"); \
	    read -r verdict name seconds detail <<< "$$result"; \
	    echo "$$verdict $$name" >> $(CI_RESULTS); \
	    printf "%-19s %s %5d s%s\n" $$name $$verdict $$seconds "$${detail:+  $$detail}"; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_RESULTS) || true); failed=$$(grep -c '^FAIL' $(CI_RESULTS) || true); \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]
