# ============================================================================
# Makefile
# Flow stages, floorplan check and early sign-off
# ============================================================================

SHELL        := /bin/bash
include flow/config.mk

OPENROAD     := openroad -threads $(THREADS) -no_init -exit
YOSYS        := yosys -q
SIGNOFF      := signoff run signoff/$(DESIGN).toml -j $(THREADS)

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR      := /tmp
export DESIGN_JSON

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds
# the hash of those inputs and is rewritten only when the hash differs, so
# touching a file without changing it reruns nothing.
define stamp
	@mkdir -p $(BUILD)/logs
	@cat $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Each stage logs to build/flow/logs and adds its run time to runtimes.txt.
define run_stage
	@echo "$(1): running, log in $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then tail -30 $(BUILD)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/runtimes.txt
endef

# A stage that fails leaves no database behind, so make never takes a
# partial one as current.
.DELETE_ON_ERROR:

.PHONY: FORCE synth floorplan place flow-ci ci check-floorplan early picture unit-map clean-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth.stamp: $(DESIGN_JSON) $(RTL) flow/setup.tcl flow/synth.tcl FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

synth: $(BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, pins, scan flops and grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := flow/setup.tcl flow/rc.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl flow/sdc/func.sdc

$(BUILD)/floorplan.stamp: $(BUILD)/synth.stamp $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_INPUTS := flow/setup.tcl flow/place.tcl flow/scan.tcl flow/sdc/func.sdc

$(BUILD)/place.stamp: $(BUILD)/floorplan.stamp $(PLACE_INPUTS) FORCE
	$(stamp)

$(BUILD)/3_place.odb: $(BUILD)/place.stamp $(BUILD)/2_floorplan.odb
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

place: $(BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/3_place.odb
	openroad -threads $(THREADS) -python -exit scripts/check_floorplan.py $(BUILD)/3_place.odb

early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff_early

picture: $(BUILD)/3_place.odb
	python3 flow/picture.py $(BUILD)/3_place.def $(BUILD)/3_place.png

# Placed cells coloured by unit, the ingress on top
UNIT_ODB ?= $(BUILD)/3_place.odb

unit-map: $(UNIT_ODB) flow/units.tcl flow/unit_map.py
	UNIT_ODB=$(UNIT_ODB) UNIT_TABLE=$(basename $(UNIT_ODB))_units.txt \
	    openroad -threads $(THREADS) -no_init -no_splash -exit flow/units.tcl > $(BUILD)/logs/units.log 2>&1
	python3 flow/unit_map.py $(basename $(UNIT_ODB))_units.txt $(basename $(UNIT_ODB))_units.png

flow-ci: place check-floorplan early

# ----------------------------------------------------------------------------
# Function and project checks
# ----------------------------------------------------------------------------

.PHONY: model-test check-lanes unit-bench repair-bench compare-rtl port-tables xcheck-test gate-bench check-gates function ci

model-test:
	python3 -m pytest -q tests/test_model.py

unit-bench:
	python3 scripts/unit_bench.py

# Register crossing against clk_dsp resets and LATENCY across the 24-bit
# count, on the RTL, on the RTL before their repair (4e3d40d) and on mutants
# of the repair
repair-bench:
	python3 scripts/repair_bench.py --threads $(THREADS) --reference 4e3d40d~1 --mutants

check-lanes:
	scripts/check_lanes.sh

# Clock gates and enables on the RTL, and the mutants of their logic
gate-bench:
	python3 scripts/gate_bench.py

# Test enables and the sequencer's clock in the scan-replaced netlist
check-gates: $(BUILD)/2_floorplan.odb
	echo "write_verilog $(BUILD)/2_floorplan.v" | openroad -threads $(THREADS) -no_init -no_splash -db $< > $(BUILD)/logs/check_gates.log 2>&1
	@test -s $(BUILD)/2_floorplan.v || { echo "no netlist written, see $(BUILD)/logs/check_gates.log"; exit 1; }
	python3 scripts/check_gates.py $(BUILD)/2_floorplan.v

# Every output port against the 1.2 RTL in every cycle of the twelve runs
compare-rtl:
	python3 scripts/compare_rtl.py
	python3 -m pytest -q tests/test_compare_rtl.py

# Port figures of the committed timing models, as the integration notes
# give them (sections 5 and 6), and the generator's tests on bad models
PORT_RUN ?= repair-1

port-tables:
	python3 scripts/port_tables.py --model views/$(DESIGN)_CORNER.lib --run $(PORT_RUN) \
	    --report build/port_tables.txt --doc doc/integration.rst \
	    --load "$$(sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' flow/sdc/func.sdc)"
	python3 -m pytest -q tests/test_port_tables.py

# Failures of the four-state reset simulation on small bad netlists
xcheck-test:
	python3 -m pytest -q tests/test_xcheck.py

vectors:
	python3 -m model.gen_cases

function:
	signoff run signoff/$(DESIGN).toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/function

# The function checks run beside the flow.
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

# Per-instance power by unit, class, clock level and gate, the cost of the
# data slew limit, and the idle gate-level run, on a final database and its
# sign-off outputs (release 1.2 in run power-1.2)
POWER_ODB     ?= $(FINAL_ODB)
POWER_SIGNOFF ?= build/signoff/full
POWER_BUILD   ?= build/power
SLEW_MARGIN   ?= 0

.PHONY: power-table slew-cost idle-power

power-table:
	python3 scripts/power_table.py $(POWER_ODB) --signoff $(POWER_SIGNOFF) --work $(POWER_BUILD)/table

slew-cost:
	SLEW_ODB=$(POWER_ODB) SLEW_WORK=$(POWER_BUILD)/slew$(SLEW_MARGIN) SLEW_MARGIN=$(SLEW_MARGIN) \
	SLEW_SPEF_SLOW=$(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	SLEW_SPEF_TYP=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	SLEW_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	openroad -no_init -no_splash -exit scripts/slew_cost.tcl

idle-power:
	python3 scripts/idle_power.py $(POWER_ODB:.odb=.v) --odb $(POWER_ODB) \
	    --spef $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	    --report $(POWER_SIGNOFF)/report.json --work $(POWER_BUILD)/idle

# ----------------------------------------------------------------------------
# Back end, sign-off and own checks
# ----------------------------------------------------------------------------

include flow/backend.mk
include flow/checks.mk
include flow/handoff.mk
