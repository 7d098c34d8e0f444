# Hand-off views

VIEWS_DIR := build/views
VIEWS_WORK = $(FLOW_DIR)/views
VIEW_CORNERS := ss tt ff
STA ?= sta

view_libs_ss = $(LIB_SS)
view_libs_tt = $(LIB_TT)
view_libs_ff = $(LIB_FF)

VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sra_$(corner).lib)
VIEW_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMP_DIR)/liberty_$(corner).sha)
VIEW_SDC := $(VIEWS_DIR)/sra_func.sdc $(VIEWS_DIR)/sra_shift.sdc
VIEW_COPIES := $(VIEWS_DIR)/sra.v $(VIEWS_DIR)/sra.spef $(VIEWS_DIR)/sra.gds
VIEW_CLONES := $(VIEWS_DIR)/sra_clones.csv
VIEW_SPARES := $(VIEWS_DIR)/sra_spares.csv
VIEW_FILES := $(VIEWS_DIR)/sra.lef $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_COPIES) $(VIEW_CLONES) $(VIEW_SPARES)

# Flat timing of the ports, one session a corner
flat_libs_ss = $(view_libs_ss)
flat_libs_tt = $(view_libs_tt)
flat_libs_ff = $(view_libs_ff)
FLAT_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMP_DIR)/flat_$(corner).sha)
VIEW_FLAT = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/flat_$(corner).txt)

# Largest difference between a model arc and flat timing, in ps
# Setup and hold agree to the Liberty's rounding at zero slews, a point of every table. The clock-to-output
# arcs are up to 1 ps conservative, also at the tables' own load points, so 2 ps leaves twice that.
VIEW_TOLERANCE := 2.0

# The views that the check reads back, and the flat timing it compares them with, as CORNER=FILE
VIEW_CHECK_LIBS ?= $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/sra_$(corner).lib)
VIEW_CHECK_FLAT ?= $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_WORK)/flat_$(corner).txt)

.PHONY: views

# Abstract and constraints
$(STAMP_DIR)/views.sha: $(FLOW_DIR)/final.def FORCE
	$(call stamp,views,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef flow/views.tcl \
	    flow/scenes.tcl scripts/lef_outline.py $(SDC_FILES) $(LIB_SS) $(LIB_FF) $(LIB_TT),$(PNR_VERSION))

$(VIEWS_DIR)/sra.lef: $(STAMP_DIR)/views.sha
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(FLOW_DIR)/logs
	@echo "views: abstract and constraints, log in $(FLOW_DIR)/logs/views.log"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_BOX_LEF=$(VIEWS_WORK)/sra_box.lef $(TIME_LOG) $(PNR) flow/views.tcl \
	    > $(FLOW_DIR)/logs/views.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/views.log; exit 1; }
	@grep -E "^views:" $(FLOW_DIR)/logs/views.log || true
	@python3 scripts/lef_outline.py --def $(FLOW_DIR)/final.def --lef $(VIEWS_WORK)/sra_box.lef --out $@

$(VIEW_SDC): $(VIEWS_DIR)/sra.lef ;

# Constraints of the timing models
# They leave out the board's driving cells, so that no arc counts a driver that the top replaces.
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_DIR)/sra_func.sdc
	@mkdir -p $(VIEWS_WORK)
	@grep -v "^set_driving_cell" $< > $@
	@echo "views: $$(grep -c "^set_driving_cell" $<) driving cells left out of $@"

# Timing models, one session a corner
$(VIEW_STAMPS): $(STAMP_DIR)/liberty_%.sha: $(VIEWS_WORK)/model_func.sdc FORCE
	$(call stamp,liberty_$*,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $< flow/timing_model.tcl \
	    $(view_libs_$*),$(PNR_VERSION))

$(VIEW_LIBERTY): $(VIEWS_DIR)/sra_%.lib: $(STAMP_DIR)/liberty_%.sha
	@echo "views: $* timing model, log in $(FLOW_DIR)/logs/views_$*.log"
	@VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(VIEWS_WORK)/model_func.sdc VIEW_LIB=$@ \
	    $(TIME_LOG) $(PNR) flow/timing_model.tcl > $(FLOW_DIR)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/views_$*.log; exit 1; }
	@grep -E "^views:" $(FLOW_DIR)/logs/views_$*.log || true

# Flat timing under the models' constraints
$(FLAT_STAMPS): $(STAMP_DIR)/flat_%.sha: $(VIEWS_WORK)/model_func.sdc FORCE
	$(call stamp,flat_$*,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $< flow/flat_timing.tcl \
	    $(flat_libs_$*),$(PNR_VERSION))

$(VIEW_FLAT): $(VIEWS_WORK)/flat_%.txt: $(STAMP_DIR)/flat_%.sha
	@echo "views: $* flat timing of the ports, log in $(FLOW_DIR)/logs/flat_$*.log"
	@VIEW_CORNER=$* VIEW_LIBS="$(flat_libs_$*)" VIEW_SDC=$(VIEWS_WORK)/model_func.sdc FLAT_READ=$@ \
	    $(TIME_LOG) $(PNR) flow/flat_timing.tcl > $(FLOW_DIR)/logs/flat_$*.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/flat_$*.log; exit 1; }
	@grep -E "^views:" $(FLOW_DIR)/logs/flat_$*.log || true

# Placement writes the clone map and the chain order, and the later stages keep every name in them
$(FLOW_DIR)/clone_map.csv $(FLOW_DIR)/scan_chains.csv: $(FLOW_DIR)/final.def ;

# Clone map with each clone's place in the scan chains
$(VIEW_CLONES): $(FLOW_DIR)/clone_map.csv $(FLOW_DIR)/scan_chains.csv scripts/clone_view.py
	@mkdir -p $(VIEWS_DIR)
	@python3 scripts/clone_view.py --map $(FLOW_DIR)/clone_map.csv --chains $(FLOW_DIR)/scan_chains.csv --out $@

# Spare list, as the check of the spare cells on the final layout wrote it
$(VIEW_SPARES): $(SPARES_LIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Netlist, parasitics and layout as the flow wrote them
$(VIEW_COPIES): $(VIEWS_DIR)/sra.%: $(FLOW_DIR)/final.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Read every timing view back and check the set
views: $(VIEW_FILES) $(VIEW_FLAT) $(VIEWS_DIR)/sra_slack.rst
	@mkdir -p $(VIEWS_WORK)
	@for entry in $(VIEW_CHECK_LIBS); do \
	    corner=$${entry%%=*}; rm -f $(VIEWS_WORK)/arcs_$$corner.txt; \
	    VIEW_LIB=$${entry#*=} VIEW_READ=$(VIEWS_WORK)/arcs_$$corner.txt \
	        $(STA) -no_init -exit scripts/view_arcs.tcl > $(VIEWS_WORK)/arcs_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_WORK)/arcs_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_views.py --files $(VIEW_FILES) --def $(FLOW_DIR)/final.def --lef $(VIEWS_DIR)/sra.lef \
	    --netlist $(VIEWS_DIR)/sra.v --sdc $(VIEW_SDC) --fill-cells $(FILL_CELLS) \
	    --clones $(VIEW_CLONES) --chains $(FLOW_DIR)/scan_chains.csv \
	    --arcs $(foreach entry,$(VIEW_CHECK_LIBS),$(firstword $(subst =, ,$(entry)))=$(VIEWS_WORK)/arcs_$(firstword $(subst =, ,$(entry))).txt) \
	    --flat $(VIEW_CHECK_FLAT) --tolerance $(VIEW_TOLERANCE) \
	    --summary $(VIEWS_DIR)/views.txt --timing-report $(VIEWS_DIR)/model_flat.txt
