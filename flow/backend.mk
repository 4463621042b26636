# ============================================================================
# backend.mk
# Clock tree, routing, final views and sign-off
# ============================================================================

SHELL        := /bin/bash
include flow/config.mk

OPENROAD     ?= openroad -threads $(THREADS) -no_init -exit

export TMPDIR := /tmp

# Content stamps and stage runs, as in the Makefile
ifndef stamp
define stamp
	@mkdir -p $(BUILD)/logs
	@cat $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef
endif

ifndef run_stage
define run_stage
	@echo "$(1): running, log in $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then tail -30 $(BUILD)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/runtimes.txt
endef
endif

.PHONY: FORCE cts check-spares route finish final eco pins signoff

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The floorplan stage places the spare groups.
$(BUILD)/floorplan.stamp: flow/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_INPUTS := flow/setup.tcl flow/latency.tcl flow/clock.tcl flow/sdc/func.sdc

$(BUILD)/cts.stamp: $(BUILD)/place.stamp $(CTS_INPUTS) FORCE
	$(stamp)

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp $(BUILD)/3_place.odb
	$(call run_stage,4_cts,$(OPENROAD) flow/clock.tcl)

cts: $(BUILD)/4_cts.odb

# Spare groups against their floorplan places, and the leaves beside them
SPARES_ODB ?= $(BUILD)/4_cts.odb

check-spares: $(SPARES_ODB) $(BUILD)/2_floorplan.odb
	openroad -threads $(THREADS) -python -no_init -exit scripts/check_spares.py $(SPARES_ODB) --reference $(BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_INPUTS := flow/setup.tcl flow/latency.tcl flow/clock_slew.tcl flow/route.tcl flow/sdc/func.sdc

$(BUILD)/route.stamp: $(BUILD)/cts.stamp $(ROUTE_INPUTS) FORCE
	$(stamp)

$(BUILD)/5_1_grt.odb: $(BUILD)/route.stamp $(BUILD)/4_cts.odb
	$(call run_stage,5_1_grt,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb
	$(call run_stage,5_2_route,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

route: $(BUILD)/5_2_route.odb

# ----------------------------------------------------------------------------
# Fill, final database, netlist and GDS
# ----------------------------------------------------------------------------

FINISH_INPUTS := flow/setup.tcl flow/finish.tcl

$(BUILD)/finish.stamp: $(BUILD)/route.stamp $(FINISH_INPUTS) FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(BUILD)/finish.stamp $(BUILD)/5_2_route.odb
	$(call run_stage,6_final,$(OPENROAD) flow/finish.tcl)

$(BUILD)/6_final.odb: $(BUILD)/6_final.gds

finish: $(BUILD)/6_final.gds


# ----------------------------------------------------------------------------
# ECO round on the final database
# ----------------------------------------------------------------------------

ECO_INPUTS := flow/setup.tcl flow/clock_slew.tcl flow/eco.tcl flow/sdc/func.sdc

$(BUILD)/eco.stamp: $(BUILD)/finish.stamp $(ECO_INPUTS) FORCE
	$(stamp)

# The repair round fixes slew, capacitance, setup and hold. The electrical
# round that follows only upsizes drivers near a limit in the repair
# round's extraction, and writes the final database and GDS.
$(BUILD)/7_1_eco.odb: $(BUILD)/eco.stamp $(BUILD)/6_final.gds
	$(call run_stage,7_1_eco,ECO_MODE=repair ECO_GDS=0 ECO_FROM=6_final ECO_TO=7_1_eco $(OPENROAD) flow/eco.tcl)

$(BUILD)/7_eco.gds: $(BUILD)/7_1_eco.odb
	$(call run_stage,7_eco,ECO_MODE=electrical ECO_FROM=7_1_eco ECO_TO=7_eco $(OPENROAD) flow/eco.tcl)

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.gds

eco: $(BUILD)/7_eco.gds

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------

# Stitching places each scan pin beneath its chain end. This stage moves the
# scan pins back to their places in the 1.2 abstract and reroutes their nets.
PINS_INPUTS := flow/setup.tcl flow/clock_slew.tcl flow/pins_eco.tcl flow/sdc/func.sdc views/1.2/vence_prd.lef

$(BUILD)/pins.stamp: $(BUILD)/eco.stamp $(PINS_INPUTS) FORCE
	$(stamp)

$(BUILD)/8_pins.gds: $(BUILD)/pins.stamp $(BUILD)/7_eco.gds
	$(call run_stage,8_pins,$(OPENROAD) flow/pins_eco.tcl)

$(BUILD)/8_pins.odb: $(BUILD)/8_pins.gds

pins: $(BUILD)/8_pins.gds

$(BUILD)/layout.png: $(BUILD)/8_pins.gds flow/picture.py
	python3 flow/picture.py $(BUILD)/8_pins.def $@

final: pins $(BUILD)/layout.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sign-off holds the committed LEF and Liberty views equal to the ones built
# from the final database, so the hand-off views are built first. The
# project's own checks run after the sign-off command, whatever its
# verdict, and the target fails if either failed. SIGNOFF_FLAGS passes
# --record or --release through.
SIGNOFF_FLAGS ?=

signoff: final handoff
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/full $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory -f flow/checks.mk own-checks || status=1; \
	exit $$status
