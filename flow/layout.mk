SDC_SHIFT := constraints/prach_shift.sdc
# read after SDC_FUNC in the functional mode from the reset-path ECO on
SDC_RESET_PATH := constraints/prach_reset_path.sdc
IHP_FAST_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

LAYOUT_ENV = $(IHP_ENV) FAST_LIB_FILES="$(IHP_FAST_LIBS)" SHIFT_SDC_FILE=$(SDC_SHIFT)

.PHONY: stitch cts global-route route eco reset-eco gds check-scan layout-picture

stitch: $(OUT)/stitch.odb
cts: $(OUT)/cts.odb $(OUT)/clock_cts.txt
global-route: $(OUT)/global_route.odb
route: $(OUT)/final.odb $(OUT)/clock_final.txt
eco: $(OUT)/eco.odb $(OUT)/clock_eco.txt
reset-eco: $(OUT)/reset_eco.odb $(OUT)/clock_reset_eco.txt
gds: $(OUT)/reset_eco.gds

$(OUT)/stitch.odb $(OUT)/stitch.def &: $(OUT)/place.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) $(SDC_FUNC)
	$(LAYOUT_ENV) $(call pnr_run,flow/scan_stitch.tcl,$(OUT)/stitch.log)

SCAN_DEF ?= $(OUT)/stitch.def
check-scan: $(SCAN_DEF)
	$(LAYOUT_ENV) CHECK_DEF=$(SCAN_DEF) $(call pnr_run,flow/check_scan.tcl,$(OUT)/check_scan.log)

$(OUT)/cts.odb $(OUT)/cts.def &: $(OUT)/stitch.odb flow/cts.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	$(LAYOUT_ENV) $(call pnr_run,flow/cts.tcl,$(OUT)/cts.log)

$(OUT)/clock_%.txt: $(OUT)/%.odb flow/clock_report.tcl
	$(LAYOUT_ENV) CLOCK_STAGE=$* $(call pnr_run,flow/clock_report.tcl,$(OUT)/clock_$*.log)

$(OUT)/global_route.odb: $(OUT)/cts.odb flow/global_route.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	$(LAYOUT_ENV) $(call pnr_run,flow/global_route.tcl,$(OUT)/global_route.log)

$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v &: $(OUT)/global_route.odb flow/route.tcl flow/scenes.tcl $(FLOW_SETTINGS)
	$(LAYOUT_ENV) $(call pnr_run,flow/route.tcl,$(OUT)/route.log)

# timing repair on the routed database with extracted wires, and the hand-off reads its result
$(OUT)/eco.odb $(OUT)/eco.def $(OUT)/eco.v &: $(OUT)/final.odb flow/eco.tcl flow/eco_steps.tcl flow/report_endpoints.tcl \
    flow/extraction.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	$(LAYOUT_ENV) $(call pnr_run,flow/eco.tcl,$(OUT)/eco.log)

# the reset-path ECO: the bounds on the fall of m_axis_rep_tvalid after rst_n, on the timing ECO's result
$(OUT)/reset_eco.odb $(OUT)/reset_eco.def $(OUT)/reset_eco.v &: $(OUT)/eco.odb flow/reset_eco.tcl flow/eco_steps.tcl \
    flow/extraction.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_RESET_PATH)
	$(LAYOUT_ENV) RESET_PATH_SDC=$(SDC_RESET_PATH) $(call pnr_run,flow/reset_eco.tcl,$(OUT)/reset_eco.log)

# setup at both grades' periods on the global routes, by cause, to judge a layout before detailed routing
.PHONY: route-grades
route-grades: $(OUT)/global_route_grades.txt

$(OUT)/global_route_grades.txt: $(OUT)/global_route.odb flow/route_grades.tcl flow/path_groups.tcl flow/scenes.tcl
	$(LAYOUT_ENV) $(call pnr_run,flow/route_grades.tcl,$(OUT)/route_grades.log)

# endpoints and layer usage of any routed database, for the run records; it rebuilds nothing
REPORT_DB ?= $(OUT)/reset_eco.odb
.PHONY: report-layout
report-layout:
	$(LAYOUT_ENV) REPORT_DB=$(REPORT_DB) $(call pnr_run,flow/report_layout.tcl,$(OUT)/report_layout.log)

# setup of any routed database at the period CLK_PERIOD_NS, its failing endpoints grouped by cause
REPORT_NAME ?= grade_$(subst .,,$(CLK_PERIOD_NS))
.PHONY: report-grade
report-grade:
	$(LAYOUT_ENV) REPORT_DB=$(REPORT_DB) REPORT_NAME=$(REPORT_NAME) \
	    $(call pnr_run,flow/report_grade.tcl,$(OUT)/$(REPORT_NAME).log)

# stream out with the kit's cell and SRAM layouts
IHP_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/gds/$(macro).gds)

$(OUT)/reset_eco.gds: $(OUT)/reset_eco.def flow/gds.py
	TOP=prach_top KLAYOUT_TECH=$(IHP_PLATFORM)/sg13g2.lyt LAYER_MAP=$(IHP_PLATFORM)/sg13g2.map \
	    LEF_FILES="$(IHP_LEFS)" GDS_FILES="$(IHP_GDS)" DEF_FILE=$(OUT)/reset_eco.def GDS_OUT=$@ \
	    klayout -zz -r flow/gds.py > $(OUT)/gds.log 2>&1 || (tail -20 $(OUT)/gds.log; exit 1)

layout-picture: $(OUT)/reset_eco.png

# the whole block, with the clock gates in yellow and the macros' clock buffers in cyan
$(OUT)/reset_eco.png: $(OUT)/reset_eco.gds $(OUT)/reset_eco.def flow/picture.py
	awk '/PLACED/ && ($$3 == "sg13g2_slgcp_1" || $$2 ~ /^u_[a-z0-9]+_clock_(buffer|tap)/) {kind = $$3 == "sg13g2_slgcp_1" ? "gate" : "macro_clock"; \
	    for (i = 1; i <= NF; i++) if ($$i == "(") {print kind, $$(i + 1) / 1000 + 3, $$(i + 2) / 1000 + 1.9; break}}' \
	    $(OUT)/reset_eco.def > $(OUT)/gates.txt
	PICTURE_GDS=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 PICTURE_MARKS=$(abspath $(OUT)/gates.txt) \
	    LAYER_PROPERTIES=$(IHP_PLATFORM)/sg13g2.lyp PICTURE_LAYERS="189/4 10/0 30/0 50/0 67/0 126/0" \
	    klayout -zz -r flow/picture.py > $(OUT)/picture.log 2>&1 || (tail -20 $(OUT)/picture.log; exit 1)

# the README's picture, both footprints at one scale, from the committed full-size pictures alone
.PHONY: readme-picture
readme-picture: doc/layout_small.png

doc/layout_small.png: doc/layout.png doc/layout_compact.png flow/readme_picture.py
	klayout -zz -r flow/readme_picture.py

# the compact footprint's pins for the integration notes, from its final DEF: make compact-pin-list
.PHONY: pin-list
pin-list: $(OUT)/reset_eco.def flow/pin_list.py flow/pin_table.py
	test "$(FOOTPRINT)" = compact || (echo "pin-list is written for the compact footprint: make compact-pin-list"; exit 1)
	python3 flow/pin_list.py "Compact footprint pins" $< > doc/compact_pins.rst
