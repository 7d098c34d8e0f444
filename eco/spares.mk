# Spare cells of release 1.3

# The stage works in a copy of its own, patched as release 1.2's, whose start is release 1.2's ECO database
# before fill. Its make fills, streams, extracts and checks that copy's database as release 1.2's copy does.
SPARES_DIR := build/spares
SPARES_FLOW := $(SPARES_DIR)/build/flow
SPARES_START := $(SPARES_DIR)/build/start
SPARES_STAMPS := $(SPARES_DIR)/build/stamps
SPARES_CONFIG := signoff/sra_spares.toml
SPARES_MAKE = $(MAKE) -C $(SPARES_DIR) -o build/flow/5_eco.def

# Clusters: a grid of tiles of about 25 um over the rows, one cluster in each tile of which at least the
# share is open (on the rows and at least the clearance from the rows' ends, the macros with their halos,
# their pin channels and the notch), and one cluster at each group of registers below (name=pattern)
export SPARES_PITCH := 25
export SPARES_CLEARANCE := 3
export SPARES_MIN_SHARE := 0.05
export SPARES_GROUPS := csr=u_csr.* fit=u_fit.* live=u_axis_in.live_* ref=u_axis_in.ref_* psum=u_psum_io.*

# Mix of a cluster, as type, master without its flavour, and count; the flavour is the design's most used one
export SPARES_MIX := sdf SDFHx1 2 nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 aoi22 AOI22x1 1 oai22 OAI22x1 1 \
                     and2 AND2x2 1 or2 OR2x2 1 xor2 XOR2x2 1 bufx2 BUFx2 2 bufx4 BUFx4 1 tielo TIELOx1 1
export SPARES_LITE_CLUSTER := csr
export SPARES_LITE_MIX := lsdf SDFHx1 2

# Rules of a leaf that takes a spare flop (design review SP-1 and SP-2): clock slew at every sink at least
# 3 ps under the design's 60 ps, 20 ps of setup on the paths launched from its registers and 5 ps of hold
# on the paths captured at them. A leaf is tried only if its figures before the change keep the guard.
export SPARES_SLEW_LIMIT := 57
export SPARES_SETUP_MARGIN := 20
export SPARES_HOLD_MARGIN := 5
export SPARES_GUARD := 2
export SPARES_HOOK_TRIALS := 24
export SPARES_PER_LEAF := 3

# A spare flop joins its chain after a flop whose launched paths keep the setup margin and the guard,
# preferring one on its own leaf within this reach (um)
export SPARES_STITCH_REACH := 8

# The change that a spare pin makes to a leaf, as the timer estimates it before routing, is taken larger by
# the load scale; the capacitance of clock wire per um (the kit's M5 figure, fF/um) gives the stub's load in
# the record. Spare flops that no leaf takes at their cluster's place may stand beside the registers of a
# leaf at most the distance below from it (um).
export SPARES_LOAD_SCALE := 1.5
export SPARES_WIRE_CAP := 0.172
export SPARES_BESIDE_LIMIT := 20
export SPARES_ROUTE_ROUNDS := 3

SPARES_VARS := SPARES_PITCH SPARES_CLEARANCE SPARES_MIN_SHARE SPARES_GROUPS SPARES_MIX SPARES_LITE_CLUSTER SPARES_LITE_MIX \
               SPARES_SLEW_LIMIT SPARES_SETUP_MARGIN SPARES_HOLD_MARGIN SPARES_GUARD SPARES_HOOK_TRIALS SPARES_PER_LEAF SPARES_STITCH_REACH \
               SPARES_LOAD_SCALE SPARES_WIRE_CAP SPARES_BESIDE_LIMIT SPARES_ROUTE_ROUNDS MACRO_HALO MACRO_CHANNEL HOLD_SETUP_GUARD \
               CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENT \
               FLOW_THREADS DONT_USE_CELLS

.PHONY: spares-source spares-synth spares spares-final spares-bench spares-layout-signoff spares-signoff \
        spares-list spares-check spares-check-test spares-pictures

# Patched copy, made as release 1.2's
$(STAMP_DIR)/spares_source.sha: FORCE
	$(call stamp,spares_source,$(QFLOOR_PATCH) $$(git ls-files),)

$(SPARES_DIR)/.patched: $(STAMP_DIR)/spares_source.sha
	@echo "spares: applying $(QFLOOR_PATCH) to a copy of the project in $(SPARES_DIR)"
	@rm -rf $(SPARES_DIR).new && mkdir -p $(SPARES_DIR).new $(SPARES_DIR)/build
	@git ls-files -z | xargs -0 cp --parents -t $(SPARES_DIR).new
	@patch -p1 -s -d $(SPARES_DIR).new < $(QFLOOR_PATCH)
	@find $(SPARES_DIR).new -name '*.orig' -delete
	@rsync -a --checksum --delete --exclude /build $(SPARES_DIR).new/ $(SPARES_DIR)/
	@rm -rf $(SPARES_DIR).new
	@touch $@

spares-source: $(SPARES_DIR)/.patched

spares-synth: $(SPARES_DIR)/.patched
	@$(SPARES_MAKE) synth

# Start: release 1.2's ECO database before fill, the output of its second pass
SPARES_START_FILES := 5_2_qfloor.odb 5_2_qfloor.def 5_2_qfloor.spef scan_chains.csv clone_map.csv regions.tsv

$(STAMP_DIR)/spares_start.sha: $(QFLOOR_FLOW)/5_2_qfloor.def FORCE
	$(call stamp,spares_start,$(addprefix $(QFLOOR_FLOW)/,$(SPARES_START_FILES)),)

$(SPARES_START)/5_eco.def: $(STAMP_DIR)/spares_start.sha
	@mkdir -p $(SPARES_START)
	@for file in $(SPARES_START_FILES); do cp $(QFLOOR_FLOW)/$$file $(SPARES_START)/$${file/5_2_qfloor/5_eco}; done
	@echo "spares: start database copied from $(QFLOOR_FLOW)/5_2_qfloor"

# First pass: clusters, clock hookup, scan stitch and routing
$(STAMP_DIR)/spares.sha: $(SPARES_START)/5_eco.def FORCE
	$(call stamp,spares,$(addprefix $(SPARES_START)/,5_eco.odb 5_eco.def 5_eco.spef scan_chains.csv) \
	    eco/spares.tcl eco/spares_lib.tcl eco/qfloor_lib.tcl flow/scenes.tcl $(SDC_FILES) $(LIB_SS) $(LIB_FF) \
	    $(LIB_TT) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(call settings,$(SPARES_VARS)))

$(SPARES_FLOW)/5_3_spares.def: $(STAMP_DIR)/spares.sha
	@mkdir -p $(SPARES_FLOW)/logs $(SPARES_FLOW)/reports
	@rm -f $(SPARES_FLOW)/5_eco.odb $(SPARES_FLOW)/5_eco.def $(SPARES_FLOW)/5_eco.spef
	@echo "spares: clusters, clock hookup and scan stitch, log in $(SPARES_FLOW)/logs/5_3_spares.log"
	@SPARES_FLOW=$(SPARES_FLOW) SPARES_START=$(SPARES_START) \
	    $(TIME_LOG) $(PNR) eco/spares.tcl > $(SPARES_FLOW)/logs/5_3_spares.log 2>&1 \
	    || { tail -40 $(SPARES_FLOW)/logs/5_3_spares.log; exit 1; }
	@grep -E "^spares:" $(SPARES_FLOW)/logs/5_3_spares.log | grep -v " on clknet\| on .* from the " || true

# Second pass: the rules on the extracted wires
$(STAMP_DIR)/spares_repair.sha: $(SPARES_FLOW)/5_3_spares.def FORCE
	$(call stamp,spares_repair,$(addprefix $(SPARES_FLOW)/,5_3_spares.def 5_3_spares.spef spares_leaves.tsv \
	    spares_altered.txt) eco/spares_repair.tcl eco/spares_lib.tcl eco/qfloor_lib.tcl flow/scenes.tcl $(SDC_FILES) \
	    $(LIB_SS) $(LIB_FF) $(LIB_TT) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,\
	    $(PNR_VERSION) $(call settings,$(SPARES_VARS)))

$(SPARES_FLOW)/5_4_spares.def: $(STAMP_DIR)/spares_repair.sha
	@rm -f $(SPARES_FLOW)/5_eco.odb $(SPARES_FLOW)/5_eco.def $(SPARES_FLOW)/5_eco.spef
	@echo "spares: the rules on the extracted wires, log in $(SPARES_FLOW)/logs/5_4_spares.log"
	@SPARES_FLOW=$(SPARES_FLOW) $(TIME_LOG) $(PNR) eco/spares_repair.tcl > $(SPARES_FLOW)/logs/5_4_spares.log 2>&1 \
	    || { tail -40 $(SPARES_FLOW)/logs/5_4_spares.log; exit 1; }
	@grep -E "^spares:" $(SPARES_FLOW)/logs/5_4_spares.log | grep -v "extracted: slew" || true
	@cp $(SPARES_START)/clone_map.csv $(SPARES_START)/regions.tsv $(SPARES_FLOW)/
	@ln -sf 5_4_spares.odb $(SPARES_FLOW)/5_eco.odb
	@ln -sf 5_4_spares.def $(SPARES_FLOW)/5_eco.def
	@ln -sf 5_4_spares.spef $(SPARES_FLOW)/5_eco.spef

spares: $(SPARES_FLOW)/5_4_spares.def

# Fill, GDS and the checks of the stage's database, made by the copy's own make
# The copy's synthesis comes first: its proof of the final netlist and the sign-off read its netlist and stages.
spares-final: spares $(SPARES_DIR)/.patched spares-synth
	@$(SPARES_MAKE) final

spares-scan-sim spares-final-checks spares-equiv-final spares-views spares-cell-classes spares-xsim: spares-%: spares-final
	@$(SPARES_MAKE) $*

# The spare cells on the final layout, and their hand-off list
SPARES_LIST := $(SPARES_DIR)/build/views/sra_spares.csv

spares-check: spares-final
	@mkdir -p $(SPARES_FLOW)/logs $(SPARES_FLOW)/reports
	@echo "spares check: the spare cells on the final layout, log in $(SPARES_FLOW)/logs/spares_check.log"
	@SPARES_CHECK_FLOW=$(SPARES_FLOW) SPARES_LIST=$(SPARES_LIST) SPARES_CHECK_REPORT=$(SPARES_FLOW)/reports/spares_check.rpt \
	    $(TIME_LOG) $(PNR) eco/spares_check.tcl > $(SPARES_FLOW)/logs/spares_check.log 2>&1 \
	    || { grep -E "^spares check|Error" $(SPARES_FLOW)/logs/spares_check.log | tail -30; exit 1; }
	@grep -E "^spares check:" $(SPARES_FLOW)/logs/spares_check.log

# The stage's own checks fail on bad input: the final check with limits that the layout cannot meet, and the
# check of added buffers with a buffer on a net that no change touched
spares-check-test: spares-final
	@mkdir -p $(SPARES_FLOW)/logs $(SPARES_FLOW)/test
	@if SPARES_CHECK_FLOW=$(SPARES_FLOW) SPARES_LIST=$(SPARES_FLOW)/test/spares.csv \
	    SPARES_CHECK_REPORT=$(SPARES_FLOW)/test/spares_check.rpt SPARES_SLEW_LIMIT=20 CHECK_CLOCK_SLEW=20 \
	    $(PNR) eco/spares_check.tcl > $(SPARES_FLOW)/logs/spares_check_test.log 2>&1; then \
	    echo "spares check test: the final check passed with a clock slew limit of 20 ps"; exit 1; \
	fi
	@grep -q "^spares check: MISS leaf .*: clock slew" $(SPARES_FLOW)/logs/spares_check_test.log \
	    && grep -q "^spares check: MISS clk clock slew" $(SPARES_FLOW)/logs/spares_check_test.log \
	    && grep -q "^spares check: .* misses, list in" $(SPARES_FLOW)/logs/spares_check_test.log \
	    || { echo "spares check test: the final check did not end with a leaf and a tree clock slew miss"; exit 1; }
	@echo "spares check test: the final check fails with a clock slew limit of 20 ps ($$(grep -c '^spares check: MISS' \
	    $(SPARES_FLOW)/logs/spares_check_test.log) misses)"
	@SPARES_START=$(SPARES_START) $(PNR) eco/test_spares_buffers.tcl > $(SPARES_FLOW)/logs/spares_buffers_test.log 2>&1 \
	    || { tail -20 $(SPARES_FLOW)/logs/spares_buffers_test.log; exit 1; }
	@grep -E "^spares buffers test:" $(SPARES_FLOW)/logs/spares_buffers_test.log

# Sign-off of the spare cells' layout
spares-layout-signoff: spares-final
	cd $(SPARES_DIR) && signoff run $(SPARES_CONFIG) --only $(LAYOUT_CHECKS),frozen -j $(SIGNOFF_THREADS) \
	    --out build/signoff-layout

# Whole sign-off of release 1.3, with the design's own checks on the stage's database
SPARES_OWN_CHECKS := final-checks scan-sim xsim equiv-final views cell-classes

spares-signoff: spares-final
	@failed=""; \
	for step in $(SPARES_OWN_CHECKS); do $(SPARES_MAKE) $$step || failed="$$failed $$step"; done; \
	$(MAKE) spares-check || failed="$$failed spares-check"; \
	(cd $(SPARES_DIR) && signoff run $(SPARES_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_THREADS)) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Pictures: the block with the spare cells, and the clusters over the L
SPARES_PICTURES := $(SPARES_FLOW)/spares_block.png $(SPARES_FLOW)/spares_small.png

$(SPARES_PICTURES): $(SPARES_FLOW)/5_4_spares.def eco/spares_picture.py
	$(KLAYOUT) -zz -r eco/spares_picture.py -rd design=$< -rd clusters=$(SPARES_FLOW)/spares_clusters.tsv \
	    -rd lefs="$(SC_LEF) $(MACRO_LEF)" -rd out=$@ -rd width=$(if $(findstring small,$@),420,1200)

spares-pictures: $(SPARES_PICTURES)

# Frozen table of the sign-off, from the chains before and after the stage
# The committed table names the base flops behind the spare flops, so a changed stitch shows up in the
# sign-off's frozen check.
spares-frozen-table: spares
	python3 eco/spares_frozen.py --start $(SPARES_START)/scan_chains.csv --end $(SPARES_FLOW)/scan_chains.csv \
	    --out signoff/sra_spares_frozen.toml

.PHONY: spares-frozen-table
