# Layout stages

FLOW_DIR ?= build/flow
SYNTH_NETLIST ?= build/synth/sra.v
FUNC_SDC ?= constraints/sra_func.sdc
SDC_FILES ?= $(FUNC_SDC)
PLACED_DEF ?= $(FLOW_DIR)/2_place.def
STAMP_DIR ?= build/stamps
FLOW_THREADS ?= 8
OPENROAD ?= openroad

# Log each stage's wall time and peak memory where GNU time is installed
TIME_LOG = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "$$(basename $@): %e s wall and %M kB peak" \
           -a -o $(FLOW_DIR)/logs/resources.txt)

SHIFT_SDC ?= constraints/sra_shift.sdc

export FLOW_DIR SYNTH_NETLIST FUNC_SDC SHIFT_SDC FLOW_THREADS

# Floorplan
export CORE_UTILIZATION := 63
export DIE_ASPECT := 1.2
export NOTCH_WIDTH := 0.4
export NOTCH_HEIGHT := 0.5
export CORE_MARGIN := 2.16
export PLACE_SITE := asap7sc7p5t
export MACRO_CHANNEL := 10
export MACRO_HALO := 2.16
export CHANNEL_DENSITY := 50
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export TAP_REACH := 30
export REGION_DENSITY_LIMIT := 60
export NOTCH_PIN_SETBACK := 0.096

# Outline frozen at RTL freeze, width and height of the box and the notch corner in um
# 63% utilization of the L gave it on the netlist of the freeze. Later netlists keep it.
export FROZEN_DIE := 245.916 204.930
export FROZEN_NOTCH := 147.528 101.520

FLOORPLAN_VARS := CORE_UTILIZATION DIE_ASPECT NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN PLACE_SITE \
                  MACRO_CHANNEL MACRO_HALO CHANNEL_DENSITY TAP_CELL_NAME TAP_DISTANCE REGION_DENSITY_LIMIT \
                  NOTCH_PIN_SETBACK FROZEN_DIE FROZEN_NOTCH FLOW_THREADS
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

# Placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLK_ROUTING_LAYER := M4
export PLACE_DENSITY := 0.60
export PLACE_SEED := 1
export CLONE_MAX_LOADS := 24
# Cloning splits loads into groups of 20, because the setup repair's rebuilt logic adds a few loads to some registers.
export CLONE_GROUP_LOADS := 20
export CLONE_INVERTER := INVx3_ASAP7_75t_R
export SCAN_CHAINS := 16
export SETUP_SLACK_MARGIN := 20
export PORT_BUFFER := BUFx4_ASAP7_75t_R

# Spare cells: a grid of tiles of about 25 um over the rows, one cluster in each tile of which at least the
# share is open (on the rows and at least the clearance from the rows' ends, the macros with their halos,
# their pin channels and the notch), and one cluster at each group of registers below (name=pattern)
export SPARES_PITCH := 25
export SPARES_CLEARANCE := 3
export SPARES_MIN_SHARE := 0.05
export SPARES_GROUPS := csr=u_csr.* fit=u_fit.* live=u_axis_in.live_* ref=u_axis_in.ref_* psum=u_psum_io.*

# Mix of a cluster, as type, master without its flavour, and count; the flavour is the design's most used one.
# The cluster at the registers of the AXI4-Lite block takes lite_clk flops as well.
export SPARES_MIX := sdf SDFHx1 2 nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 aoi22 AOI22x1 1 oai22 OAI22x1 1 \
                     and2 AND2x2 1 or2 OR2x2 1 xor2 XOR2x2 1 bufx2 BUFx2 2 bufx4 BUFx4 1 tielo TIELOx1 1
export SPARES_LITE_CLUSTER := csr
export SPARES_LITE_MIX := lsdf SDFHx1 2
export SPARES_LITE_TYPES := lsdf

PLACE_VARS := SPARES_PITCH SPARES_CLEARANCE SPARES_MIN_SHARE SPARES_GROUPS SPARES_MIX SPARES_LITE_CLUSTER \
              SPARES_LITE_MIX SPARES_LITE_TYPES MACRO_HALO MACRO_CHANNEL \
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY PLACE_SEED \
              CLONE_MAX_LOADS CLONE_GROUP_LOADS CLONE_INVERTER SCAN_CHAINS SETUP_SLACK_MARGIN PORT_BUFFER \
              FLOW_THREADS DONT_USE_CELLS
PLACE_SCRIPTS := flow/place.tcl flow/spares.tcl flow/clone.tcl flow/scan_stitch.tcl

# Clock trees
# Slews are aimed at the slow corner, so the typical corner stays well inside its limit.
export CTS_WIRE_LAYER := M5
export CTS_MAX_SLEW := 50
# The tree builder spends skew on timing up to a tenth of the period unless bounded. The bound leaves
# the design's own limit of 33.3 ps a reserve for routing.
export CTS_MAX_SKEW := 25
export CTS_SETUP_MARGIN := 10
export HOLD_SLACK_MARGIN := 5
# Hold repair keeps this much setup slack. Without it the hold buffers of the input ports took the s_psum
# paths to +1.8 ps of setup in sign-off (run R10). With 10 ps these paths set sign-off's worst setup at
# +10.5 ps, the floor of release 2.0's margin, so the guard and the routed repair's margin keep 15.
export HOLD_SETUP_GUARD := 15
# A chain's link into a leaf clocked later than the one before it costs hold delay, weighed as this much
# scan wire (um) for each ps when the chain's leaves are put in order.
export SCAN_ORDER_LATE_WEIGHT := 4
export CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_R
export CTS_MATCH_TOLERANCE := 10
export CTS_MACRO_GATE := ICGx4_ASAP7_75t_R
export CTS_MACRO_BUFFER := BUFx8_ASAP7_75t_R
export CTS_MACRO_EARLY := 60
export CTS_MACRO_TAP_DELAY := 100

# The tree stage aims every pin of both trees, trunk, gates and macro taps included, under the design's
# 60 ps at SS, and cuts wires between tree cells at the buffer distance. Tree drivers are strengthened
# along the ladders, which order the buffer and gate sizes by drive.
export CTS_BUFFER_DISTANCE := 60
export CTS_TREE_SLEW := 50
export CTS_BUFFER_LADDER := 2 3 4 4f 5 6f 8 10 12 12f 16f 24
export CTS_GATE_LADDER := x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC

CTS_VARS := SCAN_ORDER_LATE_WEIGHT CTS_BUFFER_DISTANCE CTS_TREE_SLEW CTS_BUFFER_LADDER CTS_GATE_LADDER \
            CTS_WIRE_LAYER CTS_MAX_SLEW CTS_MAX_SKEW CTS_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_SETUP_GUARD CTS_DELAY_BUFFER \
            CTS_MATCH_TOLERANCE CTS_MACRO_GATE CTS_MACRO_BUFFER CTS_MACRO_EARLY CTS_MACRO_TAP_DELAY SCAN_CHAINS \
            MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
            FLOW_THREADS DONT_USE_CELLS

# Routing
export ROUTE_LAYER_ADJUSTMENT := 0.2
export ROUTE_SETUP_LIMIT := 50
export ECO_SETUP_MARGIN := 15
# The routed repair strengthens a tree driver where a pin of either tree reads over this on extracted wires.
export ECO_TREE_SLEW := 54
export ECO_SKEW_STEPS := 80
export ECO_BRANCH_STEPS := 60
export ECO_BRANCH_LATE := 8
export ECO_SKEW_BAND := 6
export ECO_LEAF_SIZES := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_R)
export ECO_GATE_SIZES := x1 x2 x3 x4 x5 x2p67DC x4DC x5p33DC x6p67DC x8DC
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

ROUTE_VARS := ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
              MIN_CLK_ROUTING_LAYER HOLD_SETUP_GUARD FLOW_THREADS DONT_USE_CELLS
FINAL_VARS := FILL_CELLS

settings = $(foreach var,$(1),$(var)=$($(var)))

.PHONY: floorplan place cts route eco final pictures check_layout

# Stages
floorplan: $(FLOW_DIR)/1_floorplan.def
place: $(PLACED_DEF)
cts: $(FLOW_DIR)/3_cts.def
route: $(FLOW_DIR)/4_route.def
eco: $(FLOW_DIR)/5_eco.def
final: $(FLOW_DIR)/final.gds
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/place.png $(FLOW_DIR)/final.png $(FLOW_DIR)/congestion.png \
          $(FLOW_DIR)/spares.png $(FLOW_DIR)/spares_small.png

$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	    $(LIB_SS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl,$(PNR_VERSION) $(call settings,$(FLOORPLAN_VARS)))

$(FLOW_DIR)/1_floorplan.def: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(FLOW_DIR)/logs
	@echo "floorplan: $(SYNTH_NETLIST), log in $(FLOW_DIR)/logs/1_floorplan.log"
	@$(TIME_LOG) $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/logs/1_floorplan.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/1_floorplan.log; exit 1; }
	@grep -E "^(floorplan|pins|scan swap):" $(FLOW_DIR)/logs/1_floorplan.log | grep -v "scan swap: kept" || true
	@echo "floorplan: $$(grep -c WARNING $(FLOW_DIR)/logs/1_floorplan.log || true) warnings in the log"

$(STAMP_DIR)/place.sha: $(FLOW_DIR)/1_floorplan.def FORCE
	$(call stamp,place,$(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/regions.tsv $(PLACE_SCRIPTS) \
	    $(SDC_FILES) $(LIB_SS) $(PLATFORM_DIR)/setRC.tcl,\
	    $(PNR_VERSION) $(call settings,$(PLACE_VARS)))

$(PLACED_DEF): $(STAMP_DIR)/place.sha
	@mkdir -p $(FLOW_DIR)/logs
	@echo "place: log in $(FLOW_DIR)/logs/2_place.log"
	@$(TIME_LOG) $(PNR) flow/place.tcl > $(FLOW_DIR)/logs/2_place.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/2_place.log; exit 1; }
	@grep -E "^(place|clone|scan stitch):" $(FLOW_DIR)/logs/2_place.log || true
	@echo "place: $$(grep -c WARNING $(FLOW_DIR)/logs/2_place.log || true) warnings in the log"
	@sed '/^max_delay/,$$d' $(FLOW_DIR)/reports/place_timing.rpt

$(STAMP_DIR)/cts.sha: $(PLACED_DEF) FORCE
	$(call stamp,cts,$(PLACED_DEF) $(FLOW_DIR)/scan_chains_place.csv flow/cts.tcl flow/clock_tree.tcl flow/scan_order.tcl flow/scenes.tcl $(SDC_FILES) $(LIB_SS) $(LIB_FF) $(PLATFORM_DIR)/setRC.tcl,\
	    $(PNR_VERSION) $(call settings,$(CTS_VARS)))

$(FLOW_DIR)/3_cts.def: $(STAMP_DIR)/cts.sha
	@echo "cts: log in $(FLOW_DIR)/logs/3_cts.log"
	@$(TIME_LOG) $(PNR) flow/cts.tcl > $(FLOW_DIR)/logs/3_cts.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/3_cts.log; exit 1; }
	@grep -E "^cts:" $(FLOW_DIR)/logs/3_cts.log || true
	@echo "cts: $$(grep -c WARNING $(FLOW_DIR)/logs/3_cts.log || true) warnings in the log"

$(STAMP_DIR)/route.sha: $(FLOW_DIR)/3_cts.def FORCE
	$(call stamp,route,$(FLOW_DIR)/3_cts.def flow/route.tcl flow/scenes.tcl $(SDC_FILES) $(LIB_SS) $(LIB_FF) \
	    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(call settings,$(ROUTE_VARS)))

$(FLOW_DIR)/4_route.def: $(STAMP_DIR)/route.sha
	@echo "route: log in $(FLOW_DIR)/logs/4_route.log"
	@$(TIME_LOG) $(PNR) flow/route.tcl > $(FLOW_DIR)/logs/4_route.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/4_route.log; exit 1; }
	@grep -E "^route:" $(FLOW_DIR)/logs/4_route.log || true
	@echo "route: $$(grep -c WARNING $(FLOW_DIR)/logs/4_route.log || true) warnings in the log"

# Repair on the routed layout
$(STAMP_DIR)/eco.sha: $(FLOW_DIR)/4_route.def FORCE
	$(call stamp,eco,$(FLOW_DIR)/4_route.def $(FLOW_DIR)/4_route.spef flow/eco.tcl flow/clock_tree.tcl flow/scenes.tcl $(SDC_FILES) \
	    $(LIB_SS) $(LIB_FF) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,\
	    $(PNR_VERSION) $(call settings,$(ROUTE_VARS) HOLD_SLACK_MARGIN ECO_SETUP_MARGIN ECO_SKEW_STEPS ECO_SKEW_BAND ECO_BRANCH_STEPS ECO_BRANCH_LATE ECO_LEAF_SIZES ECO_GATE_SIZES CTS_MAX_SLEW ECO_TREE_SLEW CTS_BUFFER_LADDER CTS_GATE_LADDER))

$(FLOW_DIR)/5_eco.def: $(STAMP_DIR)/eco.sha
	@echo "eco: log in $(FLOW_DIR)/logs/5_eco.log"
	@$(TIME_LOG) $(PNR) flow/eco.tcl > $(FLOW_DIR)/logs/5_eco.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/5_eco.log; exit 1; }
	@grep -E "^eco:" $(FLOW_DIR)/logs/5_eco.log || true
	@echo "eco: $$(grep -c WARNING $(FLOW_DIR)/logs/5_eco.log || true) warnings in the log"

# Fill, final views and the merged GDS
# The kit has no layout of the memory macro, so the merge may leave its cell empty.
KLAYOUT ?= klayout
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_.*

$(STAMP_DIR)/final.sha: $(FLOW_DIR)/5_eco.def FORCE
	$(call stamp,final,$(FLOW_DIR)/5_eco.def flow/finish.tcl flow/scenes.tcl flow/gds.py $(SDC_FILES) $(LIB_SS) $(LIB_FF) $(LIB_TT) \
	    $(GDS_FILES) $(PLATFORM_DIR)/KLayout/asap7.lyt,$(PNR_VERSION) $(call settings,$(FINAL_VARS)))

$(FLOW_DIR)/final.def: $(STAMP_DIR)/final.sha
	@echo "final: log in $(FLOW_DIR)/logs/6_final.log"
	@$(TIME_LOG) $(PNR) flow/finish.tcl > $(FLOW_DIR)/logs/6_final.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/6_final.log; exit 1; }
	@grep -E "^final:" $(FLOW_DIR)/logs/6_final.log || true

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	@echo "gds: merging $(words $(GDS_FILES)) cell libraries, log in $(FLOW_DIR)/logs/gds.log"
	@cd $(FLOW_DIR) && $(KLAYOUT) -zz -rd design=final.def -rd out=final.gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd cells="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -r $(CURDIR)/flow/gds.py > logs/gds.log 2>&1 \
	    || { tail -20 logs/gds.log; exit 1; }
	@grep -E "^gds:" $(FLOW_DIR)/logs/gds.log || true

# Pictures
$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/1_floorplan.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/floorplan_picture.log 2>&1

$(FLOW_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/place_picture.log 2>&1

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/final_picture.log 2>&1

# Placement writes the spare plan
$(FLOW_DIR)/spares_plan.csv: $(PLACED_DEF) ;

# The spare cell clusters over the L, large and small
$(FLOW_DIR)/spares.png $(FLOW_DIR)/spares_small.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/spares_plan.csv scripts/spares_picture.py
	$(KLAYOUT) -zz -r scripts/spares_picture.py -rd design=$< -rd plan=$(FLOW_DIR)/spares_plan.csv \
	    -rd lefs="$(SC_LEF) $(MACRO_LEF)" -rd out=$@ -rd width=$(if $(findstring small,$@),420,1200) \
	    > $(FLOW_DIR)/logs/$(basename $(notdir $@))_picture.log 2>&1

# The heat maps exist only with the GUI running, so this picture starts it offscreen
$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/3_cts.def flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen CONGESTION_PNG=$@ \
	    $(OPENROAD) -gui -no_init -exit flow/congestion.tcl > $(FLOW_DIR)/logs/congestion_picture.log 2>&1

# Layout check
check_layout: $(PLACED_DEF)
	python3 scripts/check_layout.py --flow-dir $(FLOW_DIR) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	    --settings flow/flow.mk
