# ============================================================================
# eco.mk
# Release 1.2 beam enable ECO on the 1.1 final database
# ============================================================================

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_REF      := $(ECO)/ref
ECO_FLOW     := $(ECO)/flow
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-src eco-ref eco-function

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

$(ECO)/src.stamp: $(ECO_PATCHES) $(RTL) tb/vence_prd_tb.sv FORCE
	@mkdir -p $(ECO)
	$(stamp)

$(ECO_SRC)/patched: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Reference synthesis
# ----------------------------------------------------------------------------

# The 1.1 synthesis script writes into build/flow, so it runs in a folder of
# its own that links the scripts and the patched copy.
$(ECO_REF)/build/flow/1_synth.v: $(ECO_SRC)/patched eco/design.json flow/setup.tcl flow/synth.tcl
	rm -rf $(ECO_REF)
	mkdir -p $(ECO_REF)/build/flow
	ln -s $(CURDIR)/flow $(ECO_REF)/flow
	ln -s $(CURDIR)/eco $(ECO_REF)/eco
	ln -s $(abspath $(ECO)) $(ECO_REF)/build/eco
	cd $(ECO_REF) && DESIGN_JSON=eco/design.json $(YOSYS) -c flow/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

eco-ref: $(ECO_REF)/build/flow/1_synth.v

# ----------------------------------------------------------------------------
# Function checks of the patched copy
# ----------------------------------------------------------------------------

eco-function: $(ECO_SRC)/patched
	signoff run signoff/vence_prd_eco.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# ----------------------------------------------------------------------------
# Layout stages on the 1.1 final database
# ----------------------------------------------------------------------------

# Each stage logs to build/eco/flow/logs and adds its run time there.
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	@echo "$(1): running, log in $(ECO_FLOW)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1; then tail -30 $(ECO_FLOW)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtimes.txt
endef

.PHONY: eco-patch

ECO_PATCH_INPUTS := eco/find_nets.py eco/patch.tcl flow/setup.tcl flow/rc.tcl flow/sdc/func.sdc

$(ECO)/patch.stamp: $(BUILD)/eco.stamp $(ECO_PATCH_INPUTS) FORCE
	@mkdir -p $(ECO)
	$(stamp)

# Netlist patch, placement of the new cells and their global routes
$(ECO_FLOW)/8_1_patch.odb: $(ECO)/patch.stamp $(BUILD)/7_eco.odb
	@mkdir -p $(ECO_FLOW)
	python3 eco/find_nets.py $(BUILD)/7_eco.v --out $(ECO_FLOW)/patch_nets.json \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	$(call eco_stage,8_1_patch,$(OPENROAD) eco/patch.tcl)

eco-patch: $(ECO_FLOW)/8_1_patch.odb

.PHONY: eco-route

ECO_ROUTE_INPUTS := eco/route.tcl flow/setup.tcl flow/rc.tcl flow/sdc/func.sdc

$(ECO)/route.stamp: $(ECO)/patch.stamp $(ECO_ROUTE_INPUTS) FORCE
	@mkdir -p $(ECO)
	$(stamp)

# Detailed routing of the patch, fill and the extraction that repair reads
$(ECO_FLOW)/8_2_route.odb: $(ECO)/route.stamp $(ECO_FLOW)/8_1_patch.odb
	$(call eco_stage,8_2_route,ECO_FROM=8_1_patch ECO_TO=8_2_route $(OPENROAD) eco/route.tcl)

eco-route: $(ECO_FLOW)/8_2_route.odb

.PHONY: eco-repair eco

ECO_REPAIR_INPUTS := eco/repair.tcl flow/setup.tcl flow/rc.tcl flow/clock_slew.tcl flow/sdc/func.sdc

$(ECO)/repair.stamp: $(ECO)/route.stamp $(ECO_REPAIR_INPUTS) FORCE
	@mkdir -p $(ECO)
	$(stamp)

# The 1.1 cells, which repair holds in place and size
$(ECO_FLOW)/1.1.cells: $(BUILD)/7_eco.odb
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {print $$2}' \
	    $(BUILD)/7_eco.def > $@.part
	@test -s $@.part || { echo "no components read from $(BUILD)/7_eco.def"; exit 1; }
	mv $@.part $@

# One repair round on new and touched nets, routing, fill, GDS and extraction
$(ECO_FLOW)/8_eco.gds: $(ECO)/repair.stamp $(ECO_FLOW)/8_2_route.odb $(ECO_FLOW)/1.1.cells
	$(call eco_stage,8_eco,$(OPENROAD) eco/repair.tcl)

$(ECO_FLOW)/8_eco.odb: $(ECO_FLOW)/8_eco.gds

eco-repair: $(ECO_FLOW)/8_eco.gds

eco: eco-repair

# ----------------------------------------------------------------------------
# Own checks and sign-off of the ECO
# ----------------------------------------------------------------------------

.PHONY: eco-picture eco-checks eco-signoff

ECO_ODB       := $(ECO_FLOW)/8_eco.odb
ECO_SIGNOFF   := build/signoff/eco

$(ECO_FLOW)/layout.png: $(ECO_FLOW)/8_eco.gds eco/picture.py
	$(PYTHON_EXE) eco/picture.py $(ECO_FLOW)/8_eco.def $(ECO_FLOW)/8_eco.cells $@

eco-picture: $(ECO_FLOW)/layout.png

# The 1.1 checks on the ECO database and the patched RTL. The global-route
# overflow is read from the patch stage, which routes the ECO's nets.
eco-checks: $(ECO_FLOW)/8_eco.gds $(ECO_SRC)/patched
	@failed=""; \
	$(MAKE) --no-print-directory -f flow/checks.mk own-checks FINAL_ODB=$(ECO_ODB) SIGNOFF_OUT=$(ECO_SIGNOFF) \
	    DESIGN_JSON=eco/design.json GRT_LOG=$(ECO_FLOW)/logs/8_1_patch.log CHECKS=build/eco/checks || failed="$$failed own-checks"; \
	openroad -threads $(THREADS) -python -exit scripts/check_floorplan.py $(ECO_ODB) --final || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed"

eco-signoff: eco eco-ref eco-src eco-handoff
	signoff run signoff/vence_prd_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

include eco/views.mk
