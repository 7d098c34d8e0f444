# Power reports

POWER_DIR := build/power
POWER_LIMITS := signoff/sra.limits.toml
POWER_THREADS := 4
MACRO_MW = $(or $(shell sed -n 's/^macro_mw\.fakeram_256x64 *= *//p' $(POWER_LIMITS)),\
    $(error $(POWER_LIMITS) gives no macro_mw.fakeram_256x64))

# Power of a sign-off run by group, unit and cell class
POWER_RUN ?= build/signoff/sra
POWER_LABEL ?= func mode, workload activity

power-report:
	@python3 scripts/power_report.py $(POWER_RUN) --limits $(POWER_LIMITS) --label "$(POWER_LABEL)" \
	    --out $(POWER_DIR)/power_report.rst

# Power of the shift mode from the scan shift simulation of the final netlist
SHIFT_POWER_DIR := $(POWER_DIR)/shift
SHIFT_LABEL ?= shift mode at 250 MHz, scan shift activity (estimate)
SHIFT_PERIOD_NS := 4.0

shift-power: $(SCAN_VCD) $(SCAN_LAYOUT)/final.odb $(SCAN_LAYOUT)/final.spef
	@mkdir -p $(SHIFT_POWER_DIR)
	@python3 scripts/vcd_clocks.py $(SCAN_VCD) --scope scan_shift_tb.dut \
	    --clock clk $(SHIFT_PERIOD_NS) --clock lite_clk $(SHIFT_PERIOD_NS)
	@echo "shift power: log in $(SHIFT_POWER_DIR)/shift_power.log"
	@SHIFT_POWER_DIR=$(SHIFT_POWER_DIR) SHIFT_DB=$(SCAN_LAYOUT)/final.odb SHIFT_SPEF=$(SCAN_LAYOUT)/final.spef \
	    SHIFT_SDC=$(SHIFT_SDC) SHIFT_VCD=$(SCAN_VCD) SHIFT_VCD_SCOPE=scan_shift_tb/dut MACRO_MW=$(MACRO_MW) POWER_THREADS=$(POWER_THREADS) \
	    SHIFT_PERIOD_NS=$(SHIFT_PERIOD_NS) \
	    $(PNR) flow/shift_power.tcl > $(SHIFT_POWER_DIR)/shift_power.log 2>&1 \
	    || { grep -v '^\[WARNING' $(SHIFT_POWER_DIR)/shift_power.log | tail -20; exit 1; }
	@grep "^shift power:" $(SHIFT_POWER_DIR)/shift_power.log
	@python3 scripts/power_report.py $(SHIFT_POWER_DIR) --limits $(POWER_LIMITS) --label "$(SHIFT_LABEL)" \
	    --instances $(SHIFT_POWER_DIR)/instances.tsv --figures $(SHIFT_POWER_DIR)/figures.json \
	    --activity $(SHIFT_POWER_DIR)/macro_clocks.tcl --netlist $(SCAN_LAYOUT)/final.v --liberty $(LIB_TT) \
	    --note "The activity comes from a zero-delay simulation, so glitches are not counted and the figures are an estimate." \
	    --out $(POWER_DIR)/shift_power.rst

.PHONY: power-report shift-power
