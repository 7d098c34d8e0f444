# Layout stages

FLOW_DIR ?= build/flow
SYNTH_NETLIST ?= build/synth/sra.v
RTL_LIST ?= rtl/files.f
RTL_FILES ?= $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST))
FUNC_SDC ?= constraints/sra_func.sdc
SDC_FILES ?= $(FUNC_SDC)
PLACED_DEF ?= $(FLOW_DIR)/2_place.def
STAMP_DIR ?= build/stamps
FLOW_THREADS ?= 8
OPENROAD ?= openroad

# Log each stage's wall time and peak memory where GNU time is installed
TIME_LOG = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "$$(basename $@): %e s wall and %M kB peak" \
           -a -o $(FLOW_DIR)/logs/resources.txt)

export FLOW_DIR SYNTH_NETLIST RTL_LIST FUNC_SDC FLOW_THREADS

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

FLOORPLAN_VARS := CORE_UTILIZATION DIE_ASPECT NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN PLACE_SITE \
                  MACRO_CHANNEL MACRO_HALO CHANNEL_DENSITY TAP_CELL_NAME TAP_DISTANCE REGION_DENSITY_LIMIT \
                  FLOW_THREADS
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

# Placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLK_ROUTING_LAYER := M4
export PLACE_DENSITY := 0.60
export PLACE_SEED := 1
export CLONE_MAX_LOADS := 24
export CLONE_BROADCAST_LOADS := 96
export CLONE_INVERTER := INVx3_ASAP7_75t_R
export SCAN_CHAINS := 16
export SETUP_SLACK_MARGIN := 20

PLACE_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY PLACE_SEED \
              CLONE_MAX_LOADS CLONE_BROADCAST_LOADS CLONE_INVERTER SCAN_CHAINS SETUP_SLACK_MARGIN \
              FLOW_THREADS DONT_USE_CELLS
PLACE_SCRIPTS := flow/place.tcl flow/clone.tcl flow/scan_stitch.tcl

settings = $(foreach var,$(1),$(var)=$($(var)))

.PHONY: floorplan place pictures check_layout

# Stages
floorplan: $(FLOW_DIR)/1_floorplan.def
place: $(PLACED_DEF)
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/place.png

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
	    $(SDC_FILES) $(LIB_SS) $(PLATFORM_DIR)/setRC.tcl $(RTL_LIST) $(RTL_FILES),\
	    $(PNR_VERSION) $(call settings,$(PLACE_VARS)))

$(PLACED_DEF): $(STAMP_DIR)/place.sha
	@mkdir -p $(FLOW_DIR)/logs
	@echo "place: log in $(FLOW_DIR)/logs/2_place.log"
	@$(TIME_LOG) $(PNR) flow/place.tcl > $(FLOW_DIR)/logs/2_place.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/2_place.log; exit 1; }
	@grep -E "^(place|clone|scan stitch):" $(FLOW_DIR)/logs/2_place.log || true
	@echo "place: $$(grep -c WARNING $(FLOW_DIR)/logs/2_place.log || true) warnings in the log"
	@sed '/^max_delay/,$$d' $(FLOW_DIR)/reports/place_timing.rpt

# Pictures
$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/1_floorplan.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/floorplan_picture.log 2>&1

$(FLOW_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/place_picture.log 2>&1

# Layout check
check_layout: $(PLACED_DEF)
	python3 scripts/check_layout.py --flow-dir $(FLOW_DIR) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	    --settings flow/flow.mk --rtl-list $(RTL_LIST)
