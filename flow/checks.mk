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

# Cell count by class, with the hold buffers by endpoint and mode
CLASS_REPORT := $(FLOW_DIR)/reports/cell_classes.rpt

.PHONY: cell-classes

cell-classes: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@CLASS_DB=$(FLOW_DIR)/final.odb CLASS_REPORT=$(CLASS_REPORT) $(PNR) flow/cell_classes.tcl \
	    > $(FLOW_DIR)/logs/cell_classes.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/cell_classes.log; exit 1; }
	@cat $(CLASS_REPORT)
