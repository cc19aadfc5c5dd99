# one set of views for each speed grade, in a folder of its own, and the compact footprint's beside them
HANDOFF_ROOT ?= build/handoff$(if $(FOOTPRINT),/$(FOOTPRINT))
HANDOFF_GRADES := 120 140
handoff_period_120 := 8.333
handoff_period_140 := 7.143
HANDOFF ?= $(HANDOFF_ROOT)/140
HANDOFF_TOP := prach_top
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_DB ?= $(OUT)/reset_eco.odb

# libraries of each corner, SRAMs included (their fast views are characterized at -55 C)
IHP_TYP_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
handoff_libs_slow_1p08V_125C = $(IHP_LIBS)
handoff_libs_typ_1p20V_25C = $(IHP_TYP_LIBS)
handoff_libs_fast_1p32V_m40C = $(IHP_FAST_LIBS)

# Each corner scales the ground and coupling capacitance of one extraction made with the kit's via
# resistance, and keeps its resistance. Slow takes maximum RC (1.12 times the nominal capacitance)
# and fast minimum RC (0.88 times), as sign-off times them, and typical the extraction itself. These
# are the factors of flow/extraction.tcl, by which the flow's own timing reads the same extraction.
handoff_rc_slow_1p08V_125C = 1.12
handoff_rc_typ_1p20V_25C = 1.00
handoff_rc_fast_1p32V_m40C = 0.88

HANDOFF_ABSTRACT := $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).v
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_ABSTRACT) $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF)/$(HANDOFF_TOP).gds
HANDOFF_NOMINAL_SPEF := $(HANDOFF)/run/$(HANDOFF_TOP)_nominal.spef
VIEW_SDC := $(HANDOFF)/run/prach_func_views.sdc
# the functional mode's constraints in one file: the committed constraints, then the reset path's bounds
HANDOFF_SDC_FUNC := $(HANDOFF)/run/prach_func_committed.sdc
handoff_sdc_func = $(HANDOFF_SDC_FUNC)
handoff_sdc_shift = $(SDC_SHIFT)

HANDOFF_ENV = $(IHP_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB)

.PHONY: handoff handoff-views
handoff: $(foreach grade,$(HANDOFF_GRADES),handoff-$(grade)) $(if $(FOOTPRINT),,compact-handoff)

# The layout is never rebuilt here, because the grade's period would reach its stages.
handoff-%:
	$(MAKE) --no-print-directory -q $(HANDOFF_DB) $(OUT)/reset_eco.gds \
	    || (echo "the layout in $(OUT) is not up to date: make gds reset-eco first"; exit 1)
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_ROOT)/$* CLK_PERIOD_NS=$(handoff_period_$*)

handoff-views: $(HANDOFF)/views.txt sdc-check view-check

$(HANDOFF_ABSTRACT) &: $(HANDOFF_DB) flow/handoff.tcl $(FLOW_SETTINGS)
	mkdir -p $(HANDOFF)/run
	$(HANDOFF_ENV) HANDOFF_SESSION=abstract HANDOFF_LIB_FILES="$(IHP_LIBS)" \
	    $(call pnr_run,flow/handoff.tcl,$(HANDOFF)/run/abstract.log)

# one nominal extraction at the kit's via resistance, scaled for each corner
$(HANDOFF_NOMINAL_SPEF): $(HANDOFF_DB) flow/handoff.tcl flow/extraction.tcl $(FLOW_SETTINGS)
	mkdir -p $(HANDOFF)/run
	$(HANDOFF_ENV) HANDOFF_SESSION=extract HANDOFF_LIB_FILES="$(IHP_LIBS)" HANDOFF_SPEF=$@ \
	    $(call pnr_run,flow/handoff.tcl,$(HANDOFF)/run/extract.log)

$(HANDOFF)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_NOMINAL_SPEF) flow/scale_spef.py
	python3 flow/scale_spef.py $< $(handoff_rc_$*) $@ > $(HANDOFF)/run/$*_spef.log || (cat $(HANDOFF)/run/$*_spef.log; exit 1)
	cat $(HANDOFF)/run/$*_spef.log

# Each mode's constraints are written out as read, with the port budgets resolved to their
# reference registers, and the reasons of the exceptions taken from the committed comments.
$(HANDOFF)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_DB) $(HANDOFF)/$(HANDOFF_TOP)_slow_1p08V_125C.spef flow/handoff.tcl \
    flow/sdc_reasons.py $(HANDOFF_SDC_FUNC) $(SDC_SHIFT)
	$(HANDOFF_ENV) HANDOFF_SESSION=sdc HANDOFF_LIB_FILES="$(IHP_LIBS)" \
	    HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_slow_1p08V_125C.spef HANDOFF_SDC_IN=$(handoff_sdc_$*) \
	    HANDOFF_SDC_OUT=$(HANDOFF)/run/$(HANDOFF_TOP)_$*_written.sdc \
	    $(call pnr_run,flow/handoff.tcl,$(HANDOFF)/run/sdc_$*.log)
	CLK_PERIOD_NS=$(CLK_PERIOD_NS) python3 flow/sdc_reasons.py $(HANDOFF)/run/$(HANDOFF_TOP)_$*_written.sdc $(handoff_sdc_$*) $@

$(HANDOFF_SDC_FUNC): $(SDC_FUNC) $(SDC_RESET_PATH)
	mkdir -p $(dir $@)
	cat $^ > $@

# Constraints of the timing views, without the port driving cell. The reset path's bounds stay out,
# because they end on inner pins and run through clear arcs, of which a view has no arc.
$(VIEW_SDC): $(SDC_FUNC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# one session for each corner, with only that corner's libraries and wires read
$(HANDOFF)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_DB) $(HANDOFF)/$(HANDOFF_TOP)_%.spef $(VIEW_SDC) flow/handoff.tcl $(FLOW_SETTINGS)
	$(HANDOFF_ENV) HANDOFF_SESSION=timing HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(handoff_libs_$*)" \
	    HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$*.spef VIEW_SDC_FILE=$(VIEW_SDC) \
	    $(call pnr_run,flow/handoff.tcl,$(HANDOFF)/run/$*.log)

$(HANDOFF)/$(HANDOFF_TOP).gds: $(OUT)/reset_eco.gds
	mkdir -p $(HANDOFF)
	cp $< $@
	cmp $< $@

$(HANDOFF)/views.txt: $(HANDOFF_VIEWS)
	ls -l $^ > $@
	grep -h 'times the nominal' $(HANDOFF)/run/*_spef.log >> $@
	grep -e WARNING -e 'hand-off check' $(HANDOFF)/run/*.log >> $@
	cat $@
