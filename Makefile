SHELL := /bin/bash

include tools/tools.mk

THREADS ?= 6
# The layout is closed at the 140 MHz grade's period and signed off at both grades'.
CLK_PERIOD_NS ?= 7.143
NUM_LANES ?= 3
OUT ?= build/prach
STRIP_OUT := build/prach
COMPACT_OUT := build/compact
REF_OUT ?= build/sky130

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# IHP SG13G2 views. The cells are taken as sign-off reads them and the macros from the kit,
# because the flow platform's copies of two macro views give DOUT a capacitance limit in farads.
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
IHP_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
IHP_TECH_LEF := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
IHP_LEFS := $(IHP_TECH_LEF) $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lef/$(macro).lef)

# Scan flops come with the swap after the floorplan and delay cells with hold repair.
IHP_SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* \
    sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_dfrbp_2

# sky130 reference views, whose SRAMs have typical views only
SKY130_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_LIBS := $(SKY130_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(foreach macro,$(SKY130_MACROS),$(SKY130_SRAM)/lib/$(macro)_TT_1p8V_25C.lib)
SKY130_TECH_LEF := $(SKY130_HD)/techlef/sky130_fd_sc_hd__nom.tlef
SKY130_LEFS := $(SKY130_TECH_LEF) $(SKY130_HD)/lef/sky130_fd_sc_hd.lef \
    $(foreach macro,$(SKY130_MACROS),$(SKY130_SRAM)/lef/$(macro).lef)
SKY130_SYNTH_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__sdf* \
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__ebuf* \
    sky130_fd_sc_hd__einv* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__decap*

RTL_COMMON := $(sort $(wildcard rtl/*.sv))
RTL_IHP := $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.sv))

RTL_SKY130 := $(RTL_COMMON) $(sort $(wildcard rtl/sky130/*.sv))
SDC_FUNC := constraints/prach_func.sdc
SDC_REF := constraints/prach_ref_sky130.sdc
# The strip is the default footprint. FOOTPRINT=compact lays out the same netlist on the compact
# outline, whose settings flow/footprint_compact.tcl adds to the strip's.
FOOTPRINT ?=
FLOW_SETTINGS := flow/settings.tcl $(if $(FOOTPRINT),flow/footprint_$(FOOTPRINT).tcl)
# the footprint's 120 MHz sign-off configuration, whose run the layout's own checks read
SIGNOFF_NAME := prach$(if $(FOOTPRINT),_$(FOOTPRINT))

IHP_ENV = THREADS=$(THREADS) NUM_LANES=$(NUM_LANES) FLOW_OUT=$(OUT) SDC_FILE=$(SDC_FUNC) CLK_PERIOD_NS=$(CLK_PERIOD_NS) \
    FOOTPRINT=$(FOOTPRINT) \
    LIB_FILES="$(IHP_LIBS)" TECH_LEF=$(IHP_TECH_LEF) LEF_FILES="$(IHP_LEFS)" \
    RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl

.PHONY: synth floorplan place check-floorplan equiv ref clean
.DELETE_ON_ERROR:

synth: $(OUT)/synth.v
floorplan: $(OUT)/pdn.odb
place: $(OUT)/place.odb
ref: $(REF_OUT)/ref_timing.txt

ifeq ($(FOOTPRINT),)
$(OUT)/synth.v: $(RTL_IHP) $(SDC_FUNC) $(SYNTH_SCRIPT) $(IHP_LIBS) Makefile tools/tools.mk
	mkdir -p $(OUT)
	$(IHP_ENV) SYNTH_DIR=$(OUT) RTL_FILES="$(RTL_IHP)" DONT_USE="$(IHP_SYNTH_DONT_USE)" \
	    TIE_LOW="sg13g2_tielo L_LO" TIE_HIGH="sg13g2_tiehi L_HI" $(call synth_run,$(OUT))
else
# another footprint lays out the strip's netlist, which compact-% synthesizes first
$(OUT)/synth.v: $(STRIP_OUT)/synth.v
	mkdir -p $(OUT)
	cp $< $@
endif

$(OUT)/floorplan.odb $(OUT)/floorplan.def &: $(OUT)/synth.v flow/floorplan.tcl flow/pins.txt $(FLOW_SETTINGS) $(SDC_FUNC) $(IHP_LEFS)
	$(IHP_ENV) $(call pnr_run,flow/floorplan.tcl,$(OUT)/floorplan.log)

$(OUT)/scan.odb $(OUT)/scan.def &: $(OUT)/floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(IHP_ENV) $(call pnr_run,flow/scan_swap.tcl,$(OUT)/scan.log)

$(OUT)/pdn.odb $(OUT)/pdn.def &: $(OUT)/scan.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(IHP_ENV) $(call pnr_run,flow/pdn.tcl,$(OUT)/pdn.log)

$(OUT)/place.odb $(OUT)/place.def $(OUT)/place.v &: $(OUT)/pdn.odb flow/place.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(IHP_LIBS)
	$(IHP_ENV) $(call pnr_run,flow/place.tcl,$(OUT)/place.log)

CHECK_DEF ?= $(OUT)/place.def
check-floorplan: $(CHECK_DEF)
	$(IHP_ENV) CHECK_DEF=$(CHECK_DEF) $(call pnr_run,flow/check_floorplan.tcl,$(OUT)/check_floorplan.log)

# equivalence of the placed netlist with its RTL, in functional mode with the scan outputs left out
EQUIV_DB ?= $(OUT)/place.odb
EQUIV_BUDGET_S ?= 600
equiv: $(OUT)/equiv.pass

$(OUT)/equiv.pass: $(EQUIV_DB) $(OUT)/synth.v $(RTL_IHP) $(IHP_LIBS) $(EQUIV_SCRIPTS)
	$(IHP_ENV) EQUIV_DIR=$(OUT)/equiv EQUIV_DB=$(EQUIV_DB) STAGES_DIR=$(OUT)/stages TOP=prach_top \
	    RTL_FILES="$(RTL_IHP)" CLOCK_PORTS="clk ing_clk" HELD_INPUTS="scan_en=0 test_mode=0" \
	    SCAN_OUTPUTS=scan_out EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) $(call equiv_run,$(OUT)/equiv.log)
	touch $@

# size by unit, from a synthesis that keeps each module's cells apart
SIZE_OUT ?= build/size
.PHONY: size
size: $(SIZE_OUT)/unit_size.txt

$(SIZE_OUT)/unit_size.txt: $(RTL_IHP) $(SDC_FUNC) $(SYNTH_SCRIPT) $(IHP_LIBS) flow/unit_size.py
	mkdir -p $(SIZE_OUT)
	$(IHP_ENV) SYNTH_DIR=$(SIZE_OUT) RTL_FILES="$(RTL_IHP)" DONT_USE="$(IHP_SYNTH_DONT_USE)" KEEP_UNITS=1 \
	    TIE_LOW="sg13g2_tielo L_LO" TIE_HIGH="sg13g2_tiehi L_HI" $(call synth_run,$(SIZE_OUT))
	python3 flow/unit_size.py $(SIZE_OUT)/synth_cells.txt > $@
	cat $@

$(REF_OUT)/synth.v: $(RTL_SKY130) $(SDC_REF) $(SYNTH_SCRIPT) $(SKY130_LIBS) Makefile tools/tools.mk
	mkdir -p $(REF_OUT)
	THREADS=$(THREADS) NUM_LANES=$(NUM_LANES) SYNTH_DIR=$(REF_OUT) SDC_FILE=$(SDC_REF) \
	    RTL_FILES="$(RTL_SKY130)" LIB_FILES="$(SKY130_LIBS)" TECH_LEF=$(SKY130_TECH_LEF) \
	    DONT_USE="$(SKY130_SYNTH_DONT_USE)" TIE_LOW="sky130_fd_sc_hd__conb_1 LO" \
	    TIE_HIGH="sky130_fd_sc_hd__conb_1 HI" $(call synth_run,$(REF_OUT))

$(REF_OUT)/ref_timing.txt: $(REF_OUT)/synth.v flow/ref_timing.tcl $(SDC_REF)
	THREADS=$(THREADS) FLOW_OUT=$(REF_OUT) SDC_FILE=$(SDC_REF) LIB_FILES="$(SKY130_LIBS)" \
	    LEF_FILES="$(SKY130_LEFS)" $(call pnr_run,flow/ref_timing.tcl,$(REF_OUT)/ref_timing.log)
	cat $@

# any flow target on the compact footprint, from the strip's synthesized netlist:
# make compact-place, compact-eco, compact-gds, compact-check-floorplan and so on
compact-%:
	$(MAKE) OUT=$(STRIP_OUT) FOOTPRINT= synth
	$(MAKE) OUT=$(COMPACT_OUT) FOOTPRINT=compact $*

clean:
	rm -rf $(OUT) $(REF_OUT)

# continuous integration, every step run and recorded even after a failure
SIGNOFF_CONFIG := signoff/prach.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS ?= function saturate open place equiv early floorplan
CI_LOGS ?= build/ci

.PHONY: ci ci-function ci-saturate ci-open ci-place ci-equiv ci-early ci-floorplan

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/results.txt
	@set -o pipefail; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step 2>&1 | tee $(CI_LOGS)/$$step.log; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "$$result $$step $$(($$(date +%s) - start)) s" | tee -a $(CI_LOGS)/results.txt; \
	done; \
	echo "$$passed passed, $$failed failed" >> $(CI_LOGS)/results.txt; \
	echo; \
	cat $(CI_LOGS)/results.txt; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/prach.ci -j $(THREADS)
	signoff run signoff/prach_140.toml --only design,bench --out build/signoff/prach_140.ci -j $(THREADS)

# the saturation case, which the sign-off bench cannot reach, on the RTL
ci-saturate: saturate-rtl

# the opening of the AXI4-Lite slave after a core reset, at both grades and from random power-up
# states, on the RTL
ci-open: axil-open

# both footprints, from the one synthesized netlist
ci-place: place compact-place

ci-equiv: equiv

ci-early: $(OUT)/place.def compact-place
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/place.def --out build/signoff/prach.early -j $(THREADS)
	signoff run signoff/prach_compact.toml --early $(COMPACT_OUT)/place.def --out build/signoff/prach_compact.early -j $(THREADS)

ci-floorplan: check-floorplan compact-check-floorplan check-scan compact-check-scan

-include model/model.mk

include flow/layout.mk
include flow/release.mk
include flow/metal.mk
# the checks name the hand-off views in their prerequisites
include flow/handoff.mk
include tests/checks.mk
include tests/gate_sim.mk

# whole sign-off from the committed files: both footprints' layouts through their timing ECO, release 1.2's
# footprint from its own commit, the reference netlist, the hand-off views of both grades on both
# footprints, the sign-off command on each layout at each grade, two configurations at a time, and the
# project's own checks, those that read a layout on each footprint
SIGNOFF_CONFIGS := prach prach_140 prach_compact prach_compact_140
SIGNOFF_PAIRS := prach,prach_140 prach_compact,prach_compact_140
SIGNOFF_JOBS ?= $(shell echo $$(( $(THREADS) > 7 ? 7 : $(THREADS) )))
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
.PHONY: signoff signoff-runs own-checks layout-checks power-sources

SIGNOFF_FLAGS ?=

signoff: gds reset-eco compact-gds compact-reset-eco footprint ref handoff
	$(MAKE) signoff-runs
	$(MAKE) own-checks
	$(MAKE) compact-layout-checks

signoff-runs:
	mkdir -p build/signoff
	status=0; for pair in $(SIGNOFF_PAIRS); do \
	    pids=; for config in $$(echo $$pair | tr , ' '); do \
	        signoff run signoff/$$config.toml --out build/signoff/$$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	            > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do echo "== $$config"; tail -n 4 build/signoff/$$config.log; done; \
	exit $$status

# the whole sign-off under the release bars, with nothing pending
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# checks of one footprint's layout and its sign-off runs (make layout-checks, compact-layout-checks)
layout-checks: check-floorplan check-scan port-check scan-check target-check saturate-netlist spare-check \
    power-report current-density

own-checks: layout-checks x-check saturate-rtl gate-equiv control-unit grade-check retime-units discard-check \
    axil-open

# The 140 MHz grade's design description is written from design.json with the grade's period,
# and committed, because sign-off reads it as it reads design.json.
GRADE_PERIOD := 7.143
GRADE_DESIGN := design_140.json
.PHONY: grade-design
grade-design:
	python3 flow/grade_design.py design.json $(GRADE_PERIOD) $(GRADE_DESIGN)

# the IR feed points follow the power grid's TopMetal1 straps (make power-sources, compact-power-sources)
POWER_SOURCES := signoff/power_sources$(if $(FOOTPRINT),_$(FOOTPRINT)).toml
power-sources: $(OUT)/pdn.def signoff/power_sources.py
	python3 signoff/power_sources.py $(OUT)/pdn.def $(POWER_SOURCES)
