# Stage slack table

SLACK_STAGES ?= flow/slack_stages.tcl
SLACK_WORK = $(FLOW_DIR)/slack
VIEWS_DIR ?= build/views
SLACK_TABLE = $(VIEWS_DIR)/sra_slack.rst
SLACK_REPORT = $(VIEWS_DIR)/sra_slack.txt

# Setup at the slow corner and hold at the fast one, each corner in a session of its own
slack_libs_ss = $(LIB_SS)
slack_libs_ff = $(LIB_FF)
slack_check_ss := setup
slack_check_ff := hold
SLACK_STEPS = $(SLACK_WORK)/steps_ss.tsv $(SLACK_WORK)/steps_ff.tsv

.PHONY: slack-table

$(STAMP_DIR)/slack_ss.sha $(STAMP_DIR)/slack_ff.sha: $(STAMP_DIR)/slack_%.sha: $(FLOW_DIR)/final.def FORCE
	$(call stamp,slack_$*,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_DIR)/clone_map.csv \
	    flow/slack_table.tcl $(SLACK_STAGES) $(SDC_FILES) $(slack_libs_$*),$(PNR_VERSION) $(slack_check_$*))

$(SLACK_STEPS): $(SLACK_WORK)/steps_%.tsv: $(STAMP_DIR)/slack_%.sha
	@mkdir -p $(SLACK_WORK) $(FLOW_DIR)/logs
	@echo "slack table: $(slack_check_$*) at $*, log in $(FLOW_DIR)/logs/slack_$*.log"
	@rm -f $@
	@SLACK_CORNER=$* SLACK_CHECK=$(slack_check_$*) SLACK_LIBS="$(slack_libs_$*)" SLACK_STAGES=$(SLACK_STAGES) \
	    SLACK_OUT=$@ $(TIME_LOG) $(PNR) flow/slack_table.tcl > $(FLOW_DIR)/logs/slack_$*.log 2>&1 \
	    || { grep -E "^slack:|ERROR|Error" $(FLOW_DIR)/logs/slack_$*.log | grep -v " paths, worst " | tail -30; exit 1; }
	@test -s $@ || { echo "slack table: $@ was not written"; exit 1; }
	@grep -E "^slack: [0-9]+ " $(FLOW_DIR)/logs/slack_$*.log || true

# Table with the bench's turnaround beside the chain
$(SLACK_TABLE): $(SLACK_STEPS) $(TURNAROUND_FIGURE) scripts/slack_table.py
	@mkdir -p $(VIEWS_DIR)
	@python3 scripts/slack_table.py --setup $(SLACK_WORK)/steps_ss.tsv --hold $(SLACK_WORK)/steps_ff.tsv \
	    --turnaround $(TURNAROUND_FIGURE) --rst $@ --text $(SLACK_REPORT)

$(SLACK_REPORT): $(SLACK_TABLE) ;

slack-table: $(SLACK_TABLE)
