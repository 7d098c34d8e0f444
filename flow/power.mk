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

.PHONY: power-report
