# Layout checks on the final database

# Limits
export CHECK_SKEW_SHARE := 5
export CHECK_CLOCK_SLEW := 60
export CHECK_SLVT_SHARE := 32
export CHECK_MAX_LOADS := 24
export CHECK_RESET_UNITS := u_core_reset u_lite_reset

.PHONY: final-checks

# The final stage writes the parasitics along with the views
$(FLOW_DIR)/final.spef $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def ;

final-checks: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	@mkdir -p $(FLOW_DIR)/logs
	@echo "final checks: log in $(FLOW_DIR)/logs/final_checks.log"
	@$(PNR) flow/final_checks.tcl 2>&1 | tee $(FLOW_DIR)/logs/final_checks.log | grep --line-buffered "^final checks:"

# Slew at every pin of both clock trees, each mode in a session of its own
.PHONY: clock-slew

clock-slew: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	@mkdir -p $(FLOW_DIR)/logs
	@echo "clock slew: log in $(FLOW_DIR)/logs/clock_slew.log"
	@CLOCK_SLEW_SESSION="$(PNR)" $(PNR) flow/clock_slew.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_slew.log \
	    | grep --line-buffered "^clock slew:"

# Cell count by class, with the hold buffers by endpoint and mode
CLASS_REPORT := $(FLOW_DIR)/reports/cell_classes.rpt

.PHONY: cell-classes

cell-classes: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@CLASS_DB=$(FLOW_DIR)/final.odb CLASS_REPORT=$(CLASS_REPORT) $(PNR) flow/cell_classes.tcl \
	    > $(FLOW_DIR)/logs/cell_classes.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/cell_classes.log; exit 1; }
	@cat $(CLASS_REPORT)

# Spare cells on the final layout, and their hand-off list
SPARES_LIST := $(FLOW_DIR)/spares.csv

.PHONY: spares-check spares-check-test

$(SPARES_LIST): $(FLOW_DIR)/final.def flow/spares_check.tcl
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $@
	@$(PNR) flow/spares_check.tcl > $(FLOW_DIR)/logs/spares_check.log 2>&1 \
	    || { grep "^spares check:" $(FLOW_DIR)/logs/spares_check.log | tail -20; rm -f $@; exit 1; }
	@grep "^spares check:" $(FLOW_DIR)/logs/spares_check.log

spares-check: $(SPARES_LIST)

# The check must name each fault that flow/spares_break.tcl puts into the layout
SPARES_BREAK_MISSES := "spare_r0c0_nand2_0/A is not on" "spare_r0c0_sdf_0/CLK is not on the ungated tree" \
                       "spare_r0c0_inv_0 is INVx2" "spare_r0c0_xor2_0 stands at"

spares-check-test: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/logs
	@log=$(FLOW_DIR)/logs/spares_check_test.log; \
	if SPARES_CHECK_BREAK=1 FLOW_DIR=$(FLOW_DIR) $(PNR) flow/spares_check.tcl > $$log 2>&1; then \
	    echo "spares check test: the check passed a broken layout"; exit 1; fi; \
	for text in $(SPARES_BREAK_MISSES); do \
	    grep -q "MISS $$text" $$log || { echo "spares check test: no miss '$$text'"; exit 1; }; \
	    echo "spares check test: caught '$$text'"; \
	done; \
	echo "spares check test: pass"
