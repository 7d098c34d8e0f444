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
