# ============================================================================
# handoff.mk
# Views for the integrator and their checks
# ============================================================================

include flow/config.mk

SHELL        := /bin/bash
FINAL_GDS    := $(FINAL_ODB:.odb=.gds)
HANDOFF      := build/handoff
VIEWS        ?= views
SIGNOFF_OUT  ?= build/signoff/full
CORNERS      := slow fast
HANDOFF_RUN  := openroad -threads $(THREADS) -no_init -no_splash -exit
HANDOFF_ENV  := FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF)

SPEFS        := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
MODELS       := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC  := $(HANDOFF)/sdc/func.sdc $(HANDOFF)/sdc/shift.sdc

.PHONY: handoff update-views check-views check-views-lef check-views-liberty check-views-netlist

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Constraints for the views
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written from the functional SDC without set_driving_cell.
$(HANDOFF)/func_views.sdc: flow/sdc/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@test $$(grep -c '^set_driving_cell' $<) -eq 1 && ! grep -q set_driving_cell $@ || \
	    { echo "$< no longer sets one driving cell on a line of its own"; rm -f $@; exit 1; }

# The check times the ports from its own zero delays and without derates,
# as write_timing_model does, so the SDC's port delays and derates go too.
$(HANDOFF)/checks/func_ports.sdc: $(HANDOFF)/func_views.sdc
	@mkdir -p $(@D)
	grep -v -E '^(set_input_delay|set_output_delay|set_timing_derate)|at_mean_arrival' $< > $@

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and models
# ----------------------------------------------------------------------------

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(SPEFS) &: $(FINAL_ODB) flow/handoff.tcl
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF)/logs/handoff.log 2>&1 || \
	    { tail -20 $(HANDOFF)/logs/handoff.log; exit 1; }
	@for file in $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(SPEFS); do \
	    test -s $$file || { echo "$$file not written, see $(HANDOFF)/logs/handoff.log"; exit 1; }; \
	done

# One session a corner, because with both loaded the fast model got the slow
# clock-to-output.
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/func_views.sdc flow/handoff_model.tcl \
                            flow/handoff_corner.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_CORNER=$* $(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff_model.tcl > $(HANDOFF)/logs/model_$*.log 2>&1 || \
	    { tail -20 $(HANDOFF)/logs/model_$*.log; exit 1; }
	@test -s $@ || { echo "$@ not written, see $(HANDOFF)/logs/model_$*.log"; exit 1; }

$(HANDOFF)/$(DESIGN).gds: $(FINAL_GDS) $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdc/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(SPEFS) $(MODELS) $(HANDOFF_SDC)

# The committed abstract and models are replaced only on request, so that
# sign-off's rebuilt check compares them with each new build.
update-views: $(HANDOFF)/$(DESIGN).lef $(MODELS)
	@mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/

# ----------------------------------------------------------------------------
# Checks of the committed views and the built ones
# ----------------------------------------------------------------------------

check-views-lef: $(FINAL_ODB)
	openroad -threads $(THREADS) -python -no_init -exit scripts/check_views.py lef \
	    --odb $(FINAL_ODB) --lef $(VIEWS)/$(DESIGN).lef

$(HANDOFF)/checks/flat_%.tsv: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/checks/func_ports.sdc scripts/port_timing.tcl \
                              flow/handoff_corner.tcl
	PORT_VIEW=flat HANDOFF_CORNER=$* PORT_SDC=$(HANDOFF)/checks/func_ports.sdc PORT_REPORT=$@.part $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(HANDOFF)/checks/flat_$*.log 2>&1 || \
	    { tail -20 $(HANDOFF)/checks/flat_$*.log; exit 1; }
	mv $@.part $@

# Rebuilt every time, because the committed model may change without make seeing it
$(HANDOFF)/checks/model_%.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/checks/func_ports.sdc scripts/port_timing.tcl FORCE
	PORT_VIEW=model HANDOFF_CORNER=$* PORT_SDC=$(HANDOFF)/checks/func_ports.sdc PORT_REPORT=$@.part \
	    MODEL_LEF=$(VIEWS)/$(DESIGN).lef MODEL_LIB=$(VIEWS)/$(DESIGN)_$*.lib $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(HANDOFF)/checks/model_$*.log 2>&1 || \
	    { tail -20 $(HANDOFF)/checks/model_$*.log; exit 1; }
	mv $@.part $@

FORCE:

check-views-liberty: $(foreach corner,$(CORNERS),$(HANDOFF)/checks/flat_$(corner).tsv $(HANDOFF)/checks/model_$(corner).tsv)
	python3 scripts/check_views.py liberty --odb $(FINAL_ODB) --lib $(VIEWS)/$(DESIGN)_CORNER.lib \
	    --flat $(HANDOFF)/checks/flat_CORNER.tsv --model $(HANDOFF)/checks/model_CORNER.tsv \
	    --report $(HANDOFF)/checks/liberty_vs_flat.rpt --corners $(CORNERS)

check-views-netlist: $(HANDOFF)/$(DESIGN).v $(SPEFS)
	python3 scripts/check_views.py netlist --odb $(FINAL_ODB) --netlist $(HANDOFF)/$(DESIGN).v \
	    --spef $(HANDOFF)/$(DESIGN)_CORNER.spef --signoff $(SIGNOFF_OUT) --corners $(CORNERS)

# Every check runs, and the target fails at the end if any of them failed
check-views:
	@failed=""; \
	for check in check-views-lef check-views-liberty check-views-netlist; do \
	    $(MAKE) --no-print-directory -f flow/handoff.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed"
