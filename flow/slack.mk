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

# Slack between clk and lite_clk, each mode and corner in a session of its own
# The parasitics are the sign-off's own extraction of each corner, from a run folder given as CROSSING_RUN.
CROSSING_RUN ?= build/signoff-layout
CROSSING_WORK = $(FLOW_DIR)/crossing
CROSSING_REPORT = $(FLOW_DIR)/reports/crossing_slack.rpt
crossing_libs_SS = $(LIB_SS)
crossing_libs_TT = $(LIB_TT)
crossing_libs_FF = $(LIB_FF)
crossing_sdc_func = $(FUNC_SDC)
crossing_sdc_shift = $(SHIFT_SDC)

.PHONY: crossing-slack

crossing-slack:
	@mkdir -p $(CROSSING_WORK) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@for mode in func shift; do for corner in SS TT FF; do \
	    spef=$(CROSSING_RUN)/parasitics/$$corner.spef; table=$(CROSSING_WORK)/$${mode}_$$corner.tsv; \
	    log=$(FLOW_DIR)/logs/crossing_$${mode}_$$corner.log; \
	    test -s $$spef || { echo "crossing slack: $$spef is missing"; exit 1; }; \
	    rm -f $$table; \
	    case $$corner in SS) libs="$(crossing_libs_SS)";; TT) libs="$(crossing_libs_TT)";; FF) libs="$(crossing_libs_FF)";; esac; \
	    sdc=$$([ $$mode = func ] && echo $(crossing_sdc_func) || echo $(crossing_sdc_shift)); \
	    CROSSING_MODE=$$mode CROSSING_CORNER=$$corner CROSSING_LIBS="$$libs" CROSSING_SPEF=$$spef \
	        CROSSING_SDC=$$sdc CROSSING_OUT=$$table $(PNR) flow/crossing_slack.tcl > $$log 2>&1 \
	        || { grep -E "^crossing:|ERROR|Error" $$log | tail -20; exit 1; }; \
	    test $$(wc -l < $$table) -eq 4 || { echo "crossing slack: $$table has not four rows"; exit 1; }; \
	    grep "^crossing: $$mode $$corner " $$log; \
	done; done
	@{ printf "mode\tcorner\tlaunch\tcapture\tcheck\tslack_ps\tstartpoint\tendpoint\n"; \
	   cat $(CROSSING_WORK)/func_SS.tsv $(CROSSING_WORK)/func_TT.tsv $(CROSSING_WORK)/func_FF.tsv \
	       $(CROSSING_WORK)/shift_SS.tsv $(CROSSING_WORK)/shift_TT.tsv $(CROSSING_WORK)/shift_FF.tsv; } \
	    > $(CROSSING_REPORT)
	@echo "crossing slack: $(CROSSING_REPORT)"
