# Lost-strip flag of release 1.4, a metal-only change on release 1.3's final database

# The change works in a copy of its own, patched as release 1.2's and then with its own patch. Its start is
# release 1.3's final database with its fill, and it uses only the spare cells placed there.
LOST_DIR := build/lost
LOST_PATCH := eco/lost.patch
LOST_FLOW := $(LOST_DIR)/build/flow
LOST_START := $(LOST_DIR)/build/start
LOST_NETLIST := $(LOST_DIR)/build/synth/sra.v
LOST_CONFIG := signoff/sra_lost.toml
LOST_MAKE = $(MAKE) -C $(LOST_DIR) -o build/flow/5_eco.def

.PHONY: lost-source lost-synth

# Patched copy, made as release 1.2's with both patches
$(STAMP_DIR)/lost_source.sha: FORCE
	$(call stamp,lost_source,$(QFLOOR_PATCH) $(LOST_PATCH) $$(git ls-files),)

$(LOST_DIR)/.patched: $(STAMP_DIR)/lost_source.sha
	@echo "lost: applying $(QFLOOR_PATCH) and $(LOST_PATCH) to a copy of the project in $(LOST_DIR)"
	@rm -rf $(LOST_DIR).new && mkdir -p $(LOST_DIR).new $(LOST_DIR)/build
	@git ls-files -z | xargs -0 cp --parents -t $(LOST_DIR).new
	@patch -p1 -s -d $(LOST_DIR).new < $(QFLOOR_PATCH)
	@patch -p1 -s -d $(LOST_DIR).new < $(LOST_PATCH)
	@find $(LOST_DIR).new -name '*.orig' -delete
	@rsync -a --checksum --delete --exclude /build $(LOST_DIR).new/ $(LOST_DIR)/
	@rm -rf $(LOST_DIR).new
	@touch $@

lost-source: $(LOST_DIR)/.patched

# Synthesis of the patched RTL, the netlist that the change implements
lost-synth: $(LOST_DIR)/.patched
	@$(LOST_MAKE) synth

$(LOST_NETLIST): lost-synth ;

# Start: release 1.3's final database with its fill, its extracted wires and its spare cell list
LOST_START_FILES := final.odb final.def final.spef final.v scan_chains.csv clone_map.csv regions.tsv

$(STAMP_DIR)/lost_start.sha: $(SPARES_FLOW)/final.def FORCE | $(SPARES_LIST)
	$(call stamp,lost_start,$(addprefix $(SPARES_FLOW)/,$(LOST_START_FILES)) $(SPARES_LIST),)

$(LOST_START)/final.def: $(STAMP_DIR)/lost_start.sha
	@mkdir -p $(LOST_START)
	@cp $(addprefix $(SPARES_FLOW)/,$(LOST_START_FILES)) $(SPARES_LIST) $(LOST_START)/
	@echo "lost: start database copied from $(SPARES_FLOW)/final"

# The spare cell list is made with release 1.3's final checks, or here when it is missing
$(SPARES_FLOW)/final.def: spares-final ;
$(SPARES_LIST):
	@$(MAKE) spares-check

# Settings of the change
# The terms of the change, over the registers that they read: the new register's next state, and what the
# changed read data bits add to their old data. The new register's cone as synthesized reads a late reset
# net of release 1.2's logic and missed setup by 74 ps. Each variant maps the change without the masters it
# names, and the one whose spare cells lie nearest their places is taken.
LOST_CHANGED := u_csr.read_data?8?
LOST_TERMS := eco/lost_terms.sv
LOST_TERM_ARGS := --term-module sra_lost_terms \
    --term-input read_word=$(subst $(space),$(comma),$(foreach bit,0 1 2 3 4 5 6 7 8 9,u_csr.read_word[$(bit)])) \
    --term-input rst_n_lite=u_lite_reset.unit_rst_n --term-input rst_n_core=u_core_reset.unit_rst_n[10] \
    --term-input reset_tail=u_csr.reset_tail --term-input clear_toggle=u_csr.clear_toggle \
    --term-input clear_seen=u_csr.clear_seen --term-input strip_done=u_psum_io.strip_done \
    --term-input left_out_four=u_csr.strip_rejects[2] --term-input lost=@u_csr.lost \
    --term-output lost_next=@u_csr.lost --term-output status_bit3=u_csr.read_data[3] \
    --term-output id_bit8=u_csr.read_data[8]
LOST_VARIANTS := all: nand:AND2x2,OR2x2 simple:AND2x2,OR2x2,AOI22x1,OAI22x1,XOR2x2 plain:AOI22x1,OAI22x1,XOR2x2
export LOST_ROUTE_ROUNDS := 3
LOST_PROOF_WALL := 1500
LOST_CHANGE := $(LOST_FLOW)/change

LOST_VARS := LOST_CHANGED LOST_TERM_ARGS LOST_VARIANTS LOST_ROUTE_ROUNDS LOST_PROOF_WALL CTS_WIRE_LAYER MIN_ROUTING_LAYER \
             MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENT FLOW_THREADS

.PHONY: lost-start lost-change lost

lost-start: $(LOST_START)/final.def

# Mapping onto the spare cells, their assignment and the proof of the changed database
$(STAMP_DIR)/lost_change.sha: $(LOST_START)/final.def lost-synth FORCE
	$(call stamp,lost_change,$(addprefix $(LOST_START)/,final.odb sra_spares.csv clone_map.csv) $(LOST_NETLIST) \
	    $(LOST_TERMS) eco/lost_cone.py eco/netlist_patch.py eco/dump_db.tcl eco/lost_dump.tcl tools/spare_map.sh \
	    tools/spare_prove.sh $(LIB_SS),$(PNR_VERSION); $(SYNTH_VERSION) $(call settings,$(LOST_VARS)))

$(LOST_CHANGE)/change.tcl: $(STAMP_DIR)/lost_change.sha
	@rm -rf $(LOST_CHANGE) && mkdir -p $(LOST_CHANGE)
	@echo "lost: netlist and places of $(LOST_START)/final.odb"
	@PATCH_DB=$(LOST_START)/final.odb PATCH_DUMP=$(LOST_CHANGE)/final.dump PATCH_PLACES=$(LOST_CHANGE)/final.places \
	    $(PNR) eco/lost_dump.tcl > $(LOST_CHANGE)/dump.log 2>&1 || { tail -20 $(LOST_CHANGE)/dump.log; exit 1; }
	@echo "lost: mapping onto the spare cells and the proof, log in $(LOST_CHANGE)/change.log"
	@PROVE_LIBS="$(LIB_SS)" PROVE_WALL=$(LOST_PROOF_WALL) PROVE_THREADS=$(SIGNOFF_THREADS) \
	    $(TIME_LOG) python3 eco/lost_cone.py --new $(LOST_NETLIST) --dump $(LOST_CHANGE)/final.dump \
	    --places $(LOST_CHANGE)/final.places --clones $(LOST_START)/clone_map.csv --spares $(LOST_START)/sra_spares.csv \
	    --changed '$(LOST_CHANGED)' --terms $(LOST_TERMS) $(LOST_TERM_ARGS) --map tools/spare_map.sh \
	    $(addprefix --variant ,$(LOST_VARIANTS)) --db $(LOST_START)/final.odb --pnr "$(PNR)" \
	    --prove tools/spare_prove.sh --wall $$(( $(LOST_PROOF_WALL) * 2 + 120 )) --out $(LOST_CHANGE) \
	    > $(LOST_CHANGE)/change.log 2>&1 || { grep -E "^(patch|prove):" $(LOST_CHANGE)/change.log | tail -20; exit 1; }
	@grep -E "^(patch: (mapped|variant|taking|assigned|proof)|prove: job)" $(LOST_CHANGE)/change.log

lost-change: $(LOST_CHANGE)/change.tcl

# The change on the database, and the routing of the nets that it cut, joined or created
$(STAMP_DIR)/lost.sha: $(LOST_CHANGE)/change.tcl FORCE
	$(call stamp,lost,$(addprefix $(LOST_START)/,final.odb final.spef) $(LOST_CHANGE)/change.tcl eco/lost.tcl \
	    eco/spares_lib.tcl eco/qfloor_lib.tcl flow/scenes.tcl $(SDC_FILES) $(LIB_SS) $(LIB_FF) $(LIB_TT) \
	    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(call settings,$(LOST_VARS)))

$(LOST_FLOW)/5_5_lost.def: $(STAMP_DIR)/lost.sha
	@mkdir -p $(LOST_FLOW)/logs $(LOST_FLOW)/reports
	@rm -f $(LOST_FLOW)/5_eco.odb $(LOST_FLOW)/5_eco.def $(LOST_FLOW)/5_eco.spef
	@echo "lost: the change on the database and its routing, log in $(LOST_FLOW)/logs/5_5_lost.log"
	@LOST_FLOW=$(LOST_FLOW) LOST_START=$(LOST_START) LOST_CHANGE=$(LOST_CHANGE) \
	    $(TIME_LOG) $(PNR) eco/lost.tcl > $(LOST_FLOW)/logs/5_5_lost.log 2>&1 \
	    || { tail -40 $(LOST_FLOW)/logs/5_5_lost.log; exit 1; }
	@grep -E "^lost:" $(LOST_FLOW)/logs/5_5_lost.log || true
	@cp $(LOST_START)/clone_map.csv $(LOST_START)/regions.tsv $(LOST_START)/scan_chains.csv $(LOST_FLOW)/
	@ln -sf 5_5_lost.odb $(LOST_FLOW)/5_eco.odb
	@ln -sf 5_5_lost.def $(LOST_FLOW)/5_eco.def
	@ln -sf 5_5_lost.spef $(LOST_FLOW)/5_eco.spef

lost: $(LOST_FLOW)/5_5_lost.def

# REJECTS of the patched RTL, proved for every start value, and three broken adds that the proof rejects
lost-rejects-proof: $(LOST_DIR)/.patched
	@$(MAKE) -f formal/rejects.mk rejects-proof REJECTS_SOURCE=$(LOST_DIR)/rtl/sra_csr.sv

.PHONY: lost-rejects-proof

# Final views, GDS and the checks of the changed database, made by the copy's own make
# The start's fill stays where it is, and the copy's fill step finds no gap to fill.
lost-final: lost $(LOST_DIR)/.patched lost-synth
	@$(LOST_MAKE) final

lost-scan-sim lost-final-checks lost-views lost-cell-classes lost-xsim: lost-%: lost-final
	@$(LOST_MAKE) $*

# Equivalence of the final netlist with the RTL, in two links
# The new register sits in a spare flop under the spare's own name, which the proof against the RTL cannot
# pair (the copy's equiv-final ends without an answer). The final netlist is therefore proved equal to the
# synthesized netlist with that pair named, and the synthesized netlist equal to the RTL by the copy's equiv.
lost-equiv-final: lost-final
	@$(LOST_MAKE) equiv
	@echo "lost equivalence: $(LOST_FLOW)/final.v against $(LOST_NETLIST), log in $(LOST_FLOW)/equiv_spares.log"
	@PROVE_LIBS="$(LIB_SS)" PROVE_WALL=$(LOST_PROOF_WALL) PROVE_THREADS=$(SIGNOFF_THREADS) python3 eco/lost_equiv.py \
	    --synth $(LOST_NETLIST) --final $(LOST_FLOW)/final.v --clones $(LOST_FLOW)/clone_map.csv \
	    --pairs $(LOST_CHANGE)/pairs.csv --prove tools/spare_prove.sh --out $(LOST_FLOW)/equiv_spares \
	    > $(LOST_FLOW)/equiv_spares.log 2>&1 || { tail -5 $(LOST_FLOW)/equiv_spares.log; exit 1; }
	@grep -E "^prove: job" $(LOST_FLOW)/equiv_spares.log | cut -c1-200
	@echo "lost equivalence: the final netlist equals the synthesized netlist, which equals the RTL"

.PHONY: lost-final lost-scan-sim lost-final-checks lost-equiv-final lost-views lost-cell-classes lost-xsim

# The spare cell list of the changed database, with the spares that the change took marked
LOST_SPARES_LIST := $(LOST_DIR)/build/views/sra_spares.csv

$(LOST_SPARES_LIST): $(LOST_FLOW)/5_5_lost.def eco/lost_spares.py
	@mkdir -p $(dir $@)
	@python3 eco/lost_spares.py --spares $(LOST_START)/sra_spares.csv --change $(LOST_CHANGE)/change.json --out $@

lost-spares-list: $(LOST_SPARES_LIST)

# The proof of the changed database fails on a wrong change: STATUS[3] decoded at the ID's address
lost-change-test: $(LOST_CHANGE)/change.tcl
	@rm -rf $(LOST_FLOW)/change-test && mkdir -p $(LOST_FLOW)/change-test
	@sed 's/(read_word == 10.h002)/(read_word == 10'"'"'h000)/' $(LOST_TERMS) > $(LOST_FLOW)/change-test/terms.sv
	@! cmp -s $(LOST_TERMS) $(LOST_FLOW)/change-test/terms.sv || { echo "lost change test: the wrong terms equal the right ones"; exit 1; }
	@echo "lost change test: the change with STATUS[3] at the ID's address, log in $(LOST_FLOW)/change-test/change.log"
	@status=0; PROVE_LIBS="$(LIB_SS)" PROVE_WALL=$(LOST_PROOF_WALL) PROVE_THREADS=$(SIGNOFF_THREADS) \
	    python3 eco/lost_cone.py --new $(LOST_NETLIST) --dump $(LOST_CHANGE)/final.dump \
	    --places $(LOST_CHANGE)/final.places --clones $(LOST_START)/clone_map.csv --spares $(LOST_START)/sra_spares.csv \
	    --changed '$(LOST_CHANGED)' --terms $(LOST_FLOW)/change-test/terms.sv $(LOST_TERM_ARGS) --map tools/spare_map.sh \
	    --variant $(firstword $(LOST_VARIANTS)) --db $(LOST_START)/final.odb --pnr "$(PNR)" --prove tools/spare_prove.sh \
	    --wall $$(( $(LOST_PROOF_WALL) * 2 + 120 )) --out $(LOST_FLOW)/change-test > $(LOST_FLOW)/change-test/change.log 2>&1 \
	    || status=$$?; \
	[ $$status -eq 1 ] && grep -q "^prove: FAIL" $(LOST_FLOW)/change-test/change.log \
	    || { tail -5 $(LOST_FLOW)/change-test/change.log; echo "lost change test: the proof did not fail (exit $$status)"; exit 1; }
	@grep -E "^prove: job" $(LOST_FLOW)/change-test/change.log | cut -c1-160
	@echo "lost change test: the proof rejects the wrong change"

# Checks of the patched sources
lost-model-test lost-equiv lost-mutant-proof: lost-%: $(LOST_DIR)/.patched
	@$(LOST_MAKE) $*

lost-bench: $(LOST_DIR)/.patched
	cd $(LOST_DIR) && signoff run $(LOST_CONFIG) --only design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	    --out build/signoff-bench

lost-layout-signoff: lost-final
	cd $(LOST_DIR) && signoff run $(LOST_CONFIG) --only $(LAYOUT_CHECKS),frozen -j $(SIGNOFF_THREADS) \
	    --out build/signoff-layout

# Whole sign-off of release 1.4, with the design's own checks on the changed database
LOST_OWN_CHECKS := final-checks scan-sim xsim views cell-classes

lost-signoff: lost-final
	@failed=""; \
	for step in $(LOST_OWN_CHECKS); do $(LOST_MAKE) $$step || failed="$$failed $$step"; done; \
	$(MAKE) lost-equiv-final || failed="$$failed lost-equiv-final"; \
	$(MAKE) lost-spares-list lost-change-test lost-rejects-proof lost-bench-test || failed="$$failed lost-checks"; \
	(cd $(LOST_DIR) && signoff run $(LOST_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_THREADS)) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Pictures: the block with the spare cells that the change took, and the region around them
LOST_PICTURES := $(LOST_FLOW)/lost_block.png $(LOST_FLOW)/lost_small.png $(LOST_FLOW)/lost_region.png

$(LOST_PICTURES): $(LOST_FLOW)/5_5_lost.def eco/lost_picture.py
	$(KLAYOUT) -zz -r eco/lost_picture.py -rd design=$< -rd change=$(LOST_CHANGE)/change.json \
	    -rd lefs="$(SC_LEF) $(MACRO_LEF)" -rd out=$@ -rd width=$(if $(findstring small,$@),420,$(if $(findstring region,$@),500,1200)) \
	    $(if $(findstring region,$@),-rd region=1)

lost-pictures: $(LOST_PICTURES)

.PHONY: lost-spares-list lost-change-test lost-model-test lost-equiv lost-mutant-proof lost-bench lost-layout-signoff \
        lost-signoff lost-pictures

# The bench's tlast run against ten wrong designs of LOST and the ID, each of which must fail
lost-bench-test: $(LOST_DIR)/.patched
	@python3 eco/lost_wrong.py --project $(LOST_DIR) --out $(LOST_DIR)/build/wrong --test tlast

.PHONY: lost-bench-test
