# ============================================================================
# checks.mk
# Project checks beside the sign-off tool
# ============================================================================

include flow/config.mk

SHELL        := /bin/bash
CHECKS       := build/checks
GRT_LOG      ?= $(BUILD)/logs/5_1_grt.log
SIGNOFF_OUT  ?= build/signoff/full
TECH_LEF     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
NETLIST      := $(CHECKS)/$(basename $(notdir $(FINAL_ODB))).v

.PHONY: own-checks scan-shift xcheck check-current check-targets check-spares-final

# ----------------------------------------------------------------------------
# Netlist of the final database
# ----------------------------------------------------------------------------

# OpenROAD reading commands from its input returns 0 even when a command
# fails, so the file is checked before it replaces the old one.
$(NETLIST): $(FINAL_ODB)
	@mkdir -p $(CHECKS)
	echo "write_verilog $@.part" | openroad -threads $(THREADS) -no_init -no_splash -db $< > $(CHECKS)/netlist.log 2>&1
	@test -s $@.part || { echo "no netlist written, see $(CHECKS)/netlist.log"; exit 1; }
	@mv $@.part $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

scan-shift: $(NETLIST)
	python3 scripts/scan_shift.py $< --work $(CHECKS)/scan_shift

xcheck: $(NETLIST)
	python3 scripts/xcheck.py $< --work $(CHECKS)/xcheck
	python3 -m pytest -q tests/test_xcheck.py

check-current: $(FINAL_ODB)
	openroad -threads $(THREADS) -python -no_init -exit scripts/check_current.py $< $(SIGNOFF_OUT)/ir $(TECH_LEF)

check-targets: $(NETLIST)
	python3 scripts/check_targets.py --netlist $< --grt-log $(GRT_LOG)

# Spare groups in the final database against their floorplan places
check-spares-final: $(FINAL_ODB)
	openroad -threads $(THREADS) -python -no_init -exit scripts/check_spares.py $< --reference $(BUILD)/2_floorplan.odb

# Every check runs, and the target fails at the end if any of them failed
own-checks:
	@failed=""; \
	for check in xcheck scan-shift check-current check-targets check-spares-final; do \
	    $(MAKE) --no-print-directory -f flow/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
