# ============================================================================
# handoff.mk
# Views for the integrator and their checks
# ============================================================================

include flow/config.mk

SHELL        := /bin/bash
FINAL_GDS    := $(FINAL_ODB:.odb=.gds)
HANDOFF      := build/handoff
VIEWS        ?= views
BASE_VIEWS   ?= views/1.2
SIGNOFF_OUT  ?= build/signoff/full
CORNERS      := slow fast
VIEW_CHECKS  := $(HANDOFF)/checks
HANDOFF_RUN  := openroad -threads $(THREADS) -no_init -no_splash -exit
HANDOFF_ENV  := FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF)

SPEFS        := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
MODELS       := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC  := $(HANDOFF)/sdc/func.sdc $(HANDOFF)/sdc/shift.sdc

.PHONY: handoff update-views check-views check-views-lef check-views-liberty check-views-netlist check-views-resets \
        check-abstract model-delta derate-table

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
$(VIEW_CHECKS)/func_ports.sdc: $(HANDOFF)/func_views.sdc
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
# clock-to-output. The model of flow/handoff_model.tcl gets its reset
# recovery and removal arcs in the same session.
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/func_views.sdc flow/handoff_resets.tcl \
                            flow/handoff_model.tcl flow/handoff_corner.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_CORNER=$* $(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff_resets.tcl > $(HANDOFF)/logs/model_$*.log 2>&1 || \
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

$(VIEW_CHECKS)/flat_%.tsv: $(HANDOFF)/$(DESIGN)_%.spef $(VIEW_CHECKS)/func_ports.sdc scripts/port_timing.tcl \
                           flow/handoff_corner.tcl
	PORT_VIEW=flat HANDOFF_CORNER=$* PORT_SDC=$(VIEW_CHECKS)/func_ports.sdc PORT_REPORT=$@.part $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(VIEW_CHECKS)/flat_$*.log 2>&1 || \
	    { tail -20 $(VIEW_CHECKS)/flat_$*.log; exit 1; }
	mv $@.part $@

# Rebuilt every time, because the committed model may change without make seeing it
$(VIEW_CHECKS)/model_%.tsv: $(HANDOFF)/$(DESIGN).v $(VIEW_CHECKS)/func_ports.sdc scripts/port_timing.tcl FORCE
	PORT_VIEW=model HANDOFF_CORNER=$* PORT_SDC=$(VIEW_CHECKS)/func_ports.sdc PORT_REPORT=$@.part \
	    MODEL_LEF=$(VIEWS)/$(DESIGN).lef MODEL_LIB=$(VIEWS)/$(DESIGN)_$*.lib $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(VIEW_CHECKS)/model_$*.log 2>&1 || \
	    { tail -20 $(VIEW_CHECKS)/model_$*.log; exit 1; }
	mv $@.part $@

FORCE:

check-views-liberty: $(foreach corner,$(CORNERS),$(VIEW_CHECKS)/flat_$(corner).tsv $(VIEW_CHECKS)/model_$(corner).tsv)
	python3 scripts/check_views.py liberty --odb $(FINAL_ODB) --lib $(VIEWS)/$(DESIGN)_CORNER.lib \
	    --flat $(VIEW_CHECKS)/flat_CORNER.tsv --model $(VIEW_CHECKS)/model_CORNER.tsv \
	    --report $(VIEW_CHECKS)/liberty_vs_flat.rpt --corners $(CORNERS)

check-views-netlist: $(HANDOFF)/$(DESIGN).v $(SPEFS)
	python3 scripts/check_views.py netlist --odb $(FINAL_ODB) --netlist $(HANDOFF)/$(DESIGN).v \
	    --spef $(HANDOFF)/$(DESIGN)_CORNER.spef --signoff $(SIGNOFF_OUT) --corners $(CORNERS)

# ----------------------------------------------------------------------------
# Reset arcs against flat timing
# ----------------------------------------------------------------------------

# The functional SDC takes the hold and removal checks of the resets away,
# so the reset check times them with that one exception left out.
$(VIEW_CHECKS)/resets_ports.sdc: $(VIEW_CHECKS)/func_ports.sdc
	grep -v -F 'set_false_path -hold -from [get_ports {rst_dsp_n rst_cfg_n}]' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1 || \
	    { echo "$< no longer holds the hold false path of the resets on one line"; rm -f $@; exit 1; }

$(VIEW_CHECKS)/resets_flat_%.tsv: $(HANDOFF)/$(DESIGN)_%.spef $(VIEW_CHECKS)/resets_ports.sdc scripts/port_timing.tcl \
                                  flow/handoff_corner.tcl
	PORT_VIEW=flat HANDOFF_CORNER=$* PORT_SDC=$(VIEW_CHECKS)/resets_ports.sdc PORT_REPORT=$@.part $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(VIEW_CHECKS)/resets_flat_$*.log 2>&1 || \
	    { tail -20 $(VIEW_CHECKS)/resets_flat_$*.log; exit 1; }
	mv $@.part $@

# Rebuilt every time, because the committed model may change without make seeing it
$(VIEW_CHECKS)/resets_model_%.tsv: $(HANDOFF)/$(DESIGN).v $(VIEW_CHECKS)/resets_ports.sdc scripts/port_timing.tcl FORCE
	PORT_VIEW=model HANDOFF_CORNER=$* PORT_SDC=$(VIEW_CHECKS)/resets_ports.sdc PORT_REPORT=$@.part \
	    MODEL_LEF=$(VIEWS)/$(DESIGN).lef MODEL_LIB=$(VIEWS)/$(DESIGN)_$*.lib $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(VIEW_CHECKS)/resets_model_$*.log 2>&1 || \
	    { tail -20 $(VIEW_CHECKS)/resets_model_$*.log; exit 1; }
	mv $@.part $@

# Three synchronizers take a reset, each with one recovery and one removal
# arc. Both parts run, and the target fails at the end if either failed.
check-views-resets: $(foreach corner,$(CORNERS),$(VIEW_CHECKS)/resets_flat_$(corner).tsv $(VIEW_CHECKS)/resets_model_$(corner).tsv)
	@status=0; \
	python3 scripts/check_views.py liberty --odb $(FINAL_ODB) --lib $(VIEWS)/$(DESIGN)_CORNER.lib \
	    --flat $(VIEW_CHECKS)/resets_flat_CORNER.tsv --model $(VIEW_CHECKS)/resets_model_CORNER.tsv \
	    --report $(VIEW_CHECKS)/resets_vs_flat.rpt --corners $(CORNERS) || status=1; \
	for corner in $(CORNERS); do \
	    for type in recovery_rising removal_rising; do \
	        count=$$(grep -c "timing_type : $$type;" $(VIEWS)/$(DESIGN)_$$corner.lib); \
	        if [ "$$count" = 3 ]; then echo "PASS $$corner: 3 $$type arcs"; \
	        else echo "FAIL $$corner: $$count $$type arcs, not 3"; status=1; fi; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Abstract and models against the previous release
# ----------------------------------------------------------------------------

# Pins and outline must equal those of the previous release, while the
# obstructions are only reported.
check-abstract: $(HANDOFF)/$(DESIGN).lef $(BASE_VIEWS)/$(DESIGN).lef
	python3 scripts/check_views.py abstract --lef $< --base $(BASE_VIEWS)/$(DESIGN).lef

# Clock to output is read at the SDC's output load
model-delta: $(MODELS) $(foreach corner,$(CORNERS),$(BASE_VIEWS)/$(DESIGN)_$(corner).lib) $(HANDOFF)/func_views.sdc \
             scripts/model_delta.py
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/model_delta.py --base $(BASE_VIEWS)/$(DESIGN)_CORNER.lib --built $(HANDOFF)/$(DESIGN)_CORNER.lib \
	    --report $(VIEW_CHECKS)/model_delta.txt --corners $(CORNERS) \
	    --load "$$(sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' $(HANDOFF)/func_views.sdc)"

# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any of them failed
check-views:
	@failed=""; \
	for check in check-views-lef check-views-liberty check-views-netlist check-views-resets check-abstract model-delta; do \
	    $(MAKE) --no-print-directory -f flow/handoff.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed"

# ----------------------------------------------------------------------------
# Derate of the paths inside the block
# ----------------------------------------------------------------------------

# Flat timing with the SDC's derates, and the built models under the same
# derates, against flat timing without them
$(VIEW_CHECKS)/derate_ports.sdc: $(HANDOFF)/func_views.sdc
	@mkdir -p $(@D)
	grep -v -E '^(set_input_delay|set_output_delay)|at_mean_arrival' $< > $@
	@test $$(grep -c '^set_timing_derate' $@) -eq 4 || { echo "$< no longer sets four derates"; rm -f $@; exit 1; }

$(VIEW_CHECKS)/derate_flat_%.tsv: $(HANDOFF)/$(DESIGN)_%.spef $(VIEW_CHECKS)/derate_ports.sdc scripts/port_timing.tcl \
                                  flow/handoff_corner.tcl
	PORT_VIEW=flat HANDOFF_CORNER=$* PORT_SDC=$(VIEW_CHECKS)/derate_ports.sdc PORT_REPORT=$@.part $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(VIEW_CHECKS)/derate_flat_$*.log 2>&1 || \
	    { tail -20 $(VIEW_CHECKS)/derate_flat_$*.log; exit 1; }
	mv $@.part $@

$(VIEW_CHECKS)/derate_model_%.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_%.lib \
                                   $(VIEW_CHECKS)/derate_ports.sdc scripts/port_timing.tcl
	PORT_VIEW=model HANDOFF_CORNER=$* PORT_SDC=$(VIEW_CHECKS)/derate_ports.sdc PORT_REPORT=$@.part \
	    MODEL_LEF=$(HANDOFF)/$(DESIGN).lef MODEL_LIB=$(HANDOFF)/$(DESIGN)_$*.lib $(HANDOFF_ENV) \
	    $(HANDOFF_RUN) scripts/port_timing.tcl > $(VIEW_CHECKS)/derate_model_$*.log 2>&1 || \
	    { tail -20 $(VIEW_CHECKS)/derate_model_$*.log; exit 1; }
	mv $@.part $@

derate-table: $(foreach corner,$(CORNERS),$(VIEW_CHECKS)/flat_$(corner).tsv $(VIEW_CHECKS)/derate_flat_$(corner).tsv \
                                          $(VIEW_CHECKS)/derate_model_$(corner).tsv)
	python3 scripts/derate_table.py --flat $(VIEW_CHECKS)/flat_CORNER.tsv --derated $(VIEW_CHECKS)/derate_flat_CORNER.tsv \
	    --model $(VIEW_CHECKS)/derate_model_CORNER.tsv --report $(VIEW_CHECKS)/derate.rpt --corners $(CORNERS)
