# Quality floor ECO of release 1.2

# The patched copy is a whole project of its own with its build folder inside it. Its make rebuilds
# nothing upstream of the ECO's database, because each call marks that database as old (-o).
QFLOOR_DIR := build/qfloor
QFLOOR_PATCH := eco/qfloor.patch
QFLOOR_FLOW := $(QFLOOR_DIR)/build/flow
QFLOOR_START := $(QFLOOR_DIR)/build/start
QFLOOR_STAMPS := $(QFLOOR_DIR)/build/stamps
QFLOOR_NETLIST := $(QFLOOR_DIR)/build/synth/sra.v
QFLOOR_CONFIG := signoff/sra_qfloor.toml
QFLOOR_MAKE = $(MAKE) -C $(QFLOOR_DIR) -o build/flow/5_eco.def

# Settings of the ECO stage
export QFLOOR_HOOK_TRIALS := 12
export QFLOOR_GATE_GROUP := 8
export QFLOOR_GATE_BUFFER := BUFx6f_ASAP7_75t_R
export QFLOOR_SETUP_MARGIN := 10
# The routed pass aims lower, because a margin of 10 ps made it buffer 894 base nets whose slack the
# clock trim had moved a few picoseconds (trial on the routed layout of R27).
export QFLOOR_ROUTED_MARGIN := 2
export QFLOOR_AREA_PER_PERIOD := 30
export QFLOOR_ROUTE_ROUNDS := 3

QFLOOR_VARS := QFLOOR_AREA_PER_PERIOD QFLOOR_HOOK_TRIALS QFLOOR_GATE_GROUP QFLOOR_GATE_BUFFER QFLOOR_SETUP_MARGIN QFLOOR_ROUTED_MARGIN QFLOOR_ROUTE_ROUNDS \
               HOLD_SLACK_MARGIN HOLD_SETUP_GUARD ECO_BRANCH_STEPS ECO_BRANCH_LATE ECO_SKEW_STEPS ECO_SKEW_BAND \
               ECO_LEAF_SIZES ECO_GATE_SIZES CTS_MAX_SLEW CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
               ROUTE_LAYER_ADJUSTMENT FLOW_THREADS DONT_USE_CELLS

.PHONY: qfloor-source qfloor-synth qfloor qfloor-final qfloor-bench qfloor-model-test qfloor-xsim qfloor-equiv \
        qfloor-mutant-proof qfloor-cell-classes qfloor-check-views \
        qfloor-check qfloor-scan-sim qfloor-final-checks qfloor-equiv-final qfloor-views qfloor-layout-signoff \
        qfloor-signoff

# Patched copy
# The copy is made in a scratch folder and synchronized by content, so that unchanged files keep their
# dates and the copy's own stamps see only real changes.
$(STAMP_DIR)/qfloor_source.sha: FORCE
	$(call stamp,qfloor_source,$(QFLOOR_PATCH) $$(git ls-files),)

$(QFLOOR_DIR)/.patched: $(STAMP_DIR)/qfloor_source.sha
	@echo "qfloor: applying $(QFLOOR_PATCH) to a copy of the project in $(QFLOOR_DIR)"
	@rm -rf $(QFLOOR_DIR).new && mkdir -p $(QFLOOR_DIR).new $(QFLOOR_DIR)/build
	@git ls-files -z | xargs -0 cp --parents -t $(QFLOOR_DIR).new
	@patch -p1 -s -d $(QFLOOR_DIR).new < $(QFLOOR_PATCH)
	@find $(QFLOOR_DIR).new -name '*.orig' -delete
	@rsync -a --checksum --delete --exclude /build $(QFLOOR_DIR).new/ $(QFLOOR_DIR)/
	@rm -rf $(QFLOOR_DIR).new
	@touch $@
	@echo "qfloor: $$(grep -c '^+++ ' $(QFLOOR_PATCH)) files patched"

qfloor-source: $(QFLOOR_DIR)/.patched

# Synthesis of the patched RTL
qfloor-synth: $(QFLOOR_DIR)/.patched
	@$(QFLOOR_MAKE) synth

$(QFLOOR_NETLIST): qfloor-synth ;

# Start of the ECO: the routed database of release 1.1 before fill
QFLOOR_START_FILES := 5_eco.odb 5_eco.def 5_eco.spef scan_chains.csv clone_map.csv regions.tsv

$(STAMP_DIR)/qfloor_start.sha: $(FLOW_DIR)/5_eco.def FORCE
	$(call stamp,qfloor_start,$(addprefix $(FLOW_DIR)/,$(QFLOOR_START_FILES)),)

$(QFLOOR_START)/5_eco.def: $(STAMP_DIR)/qfloor_start.sha
	@mkdir -p $(QFLOOR_START)
	@cp $(addprefix $(FLOW_DIR)/,$(QFLOOR_START_FILES)) $(QFLOOR_START)/
	@echo "qfloor: start database copied from $(FLOW_DIR)"

# Functional patch of the database
$(STAMP_DIR)/qfloor.sha: $(QFLOOR_START)/5_eco.def qfloor-synth FORCE
	$(call stamp,qfloor,$(addprefix $(QFLOOR_START)/,$(QFLOOR_START_FILES)) $(QFLOOR_NETLIST) \
	    eco/netlist_patch.py eco/dump_db.tcl eco/tcl_packages.tcl eco/qfloor.tcl eco/qfloor_lib.tcl flow/scenes.tcl $(SDC_FILES) $(LIB_SS) $(LIB_FF) \
	    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(call settings,$(QFLOOR_VARS)))

$(QFLOOR_FLOW)/5_1_qfloor.def: $(STAMP_DIR)/qfloor.sha
	@mkdir -p $(QFLOOR_FLOW)/logs $(QFLOOR_FLOW)/reports
	@rm -f $(QFLOOR_FLOW)/5_eco.odb $(QFLOOR_FLOW)/5_eco.def
	@echo "qfloor: functional patch against $(QFLOOR_START)/5_eco.odb, log in $(QFLOOR_FLOW)/logs/5_1_qfloor.log"
	@QFLOOR_FLOW=$(QFLOOR_FLOW) QFLOOR_START=$(QFLOOR_START) QFLOOR_NETLIST=$(QFLOOR_NETLIST) \
	    ECO_SCRIPT=eco/qfloor.tcl $(TIME_LOG) $(PNR) eco/tcl_packages.tcl > $(QFLOOR_FLOW)/logs/5_1_qfloor.log 2>&1 \
	    || { tail -40 $(QFLOOR_FLOW)/logs/5_1_qfloor.log; exit 1; }
	@grep -E "^qfloor:" $(QFLOOR_FLOW)/logs/5_1_qfloor.log || true

# Repair on the extracted wires of the first pass
$(STAMP_DIR)/qfloor_repair.sha: $(QFLOOR_FLOW)/5_1_qfloor.def FORCE
	$(call stamp,qfloor_repair,$(QFLOOR_FLOW)/5_1_qfloor.def $(QFLOOR_FLOW)/5_1_qfloor.spef eco/qfloor_repair.tcl \
	    eco/qfloor_lib.tcl flow/scenes.tcl $(SDC_FILES) $(LIB_SS) $(LIB_FF) $(PLATFORM_DIR)/setRC.tcl \
	    $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(call settings,$(QFLOOR_VARS)))

$(QFLOOR_FLOW)/5_2_qfloor.def: $(STAMP_DIR)/qfloor_repair.sha
	@rm -f $(QFLOOR_FLOW)/5_eco.odb $(QFLOOR_FLOW)/5_eco.def
	@echo "qfloor: repair on the extracted wires, log in $(QFLOOR_FLOW)/logs/5_2_qfloor.log"
	@QFLOOR_FLOW=$(QFLOOR_FLOW) $(TIME_LOG) $(PNR) eco/qfloor_repair.tcl > $(QFLOOR_FLOW)/logs/5_2_qfloor.log 2>&1 \
	    || { tail -40 $(QFLOOR_FLOW)/logs/5_2_qfloor.log; exit 1; }
	@grep -E "^qfloor:" $(QFLOOR_FLOW)/logs/5_2_qfloor.log || true
	@cp $(QFLOOR_START)/clone_map.csv $(QFLOOR_START)/regions.tsv $(QFLOOR_FLOW)/
	@ln -sf 5_2_qfloor.odb $(QFLOOR_FLOW)/5_eco.odb
	@ln -sf 5_2_qfloor.def $(QFLOOR_FLOW)/5_eco.def

qfloor: $(QFLOOR_FLOW)/5_2_qfloor.def

# Fill, GDS and the checks of the ECO's database, made by the copy's own make
qfloor-final: qfloor
	@$(QFLOOR_MAKE) final

qfloor-scan-sim qfloor-final-checks qfloor-equiv-final qfloor-views qfloor-check-views: qfloor-%: qfloor-final
	@$(QFLOOR_MAKE) $*

qfloor-cell-classes: qfloor-final
	@$(QFLOOR_MAKE) cell-classes

# Checks of the patched sources
qfloor-model-test qfloor-xsim qfloor-equiv qfloor-mutant-proof: qfloor-%: $(QFLOOR_DIR)/.patched
	@$(QFLOOR_MAKE) $*

qfloor-bench: $(QFLOOR_DIR)/.patched
	cd $(QFLOOR_DIR) && signoff run $(QFLOOR_CONFIG) --only design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	    --out build/signoff-bench

qfloor-layout-signoff: qfloor-final
	cd $(QFLOOR_DIR) && signoff run $(QFLOOR_CONFIG) --only $(LAYOUT_CHECKS),frozen -j $(SIGNOFF_THREADS) \
	    --out build/signoff-layout

# Whole sign-off of the ECO, with the design's own checks on the ECO database
QFLOOR_OWN_CHECKS := final-checks scan-sim xsim equiv-final views cell-classes

qfloor-signoff: qfloor-final
	@failed=""; \
	for step in $(QFLOOR_OWN_CHECKS); do $(QFLOOR_MAKE) $$step || failed="$$failed $$step"; done; \
	(cd $(QFLOOR_DIR) && signoff run $(QFLOOR_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_THREADS)) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Frozen table of the ECO's sign-off, from the ECO's change report
# The committed table names the cells that the change removed. The sign-off's frozen check fails when it
# lists a removed cell that the table lacks, so a changed ECO shows up there.
qfloor-frozen-table: qfloor
	python3 eco/frozen_table.py --report $(QFLOOR_FLOW)/reports/qfloor_changes.rpt --start build/start/5_eco.def \
	    --out signoff/sra_qfloor_frozen.toml

.PHONY: qfloor-frozen-table

# Pictures of the ECO: the block and the region of the added cells
QFLOOR_PICTURES := $(QFLOOR_FLOW)/qfloor_block.png $(QFLOOR_FLOW)/qfloor_region.png

$(QFLOOR_PICTURES): $(QFLOOR_FLOW)/5_2_qfloor.def eco/picture.py
	$(KLAYOUT) -zz -r eco/picture.py -rd design=$< -rd changes=$(QFLOOR_FLOW)/reports/qfloor_changes.rpt \
	    -rd lefs="$(SC_LEF) $(MACRO_LEF)" -rd out=$@ -rd width=1200 $(if $(findstring region,$@),-rd region=1 -rd focus=u_csr.)

qfloor-pictures: $(QFLOOR_PICTURES)

.PHONY: qfloor-pictures
