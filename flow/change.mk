# Release 1.1 is release 1.0's routed database with a functional ECO and spare cells.

$(ECO_OUT)/synth.v: $(RTL_IHP_R1_1) $(SDC_FUNC) $(SYNTH_SCRIPT) $(IHP_LIBS) Makefile tools/tools.mk
	mkdir -p $(ECO_OUT)
	$(IHP_ENV) SYNTH_DIR=$(ECO_OUT) RTL_FILES="$(RTL_IHP_R1_1)" DONT_USE="$(IHP_SYNTH_DONT_USE)" \
	    TIE_LOW="sg13g2_tielo L_LO" TIE_HIGH="sg13g2_tiehi L_HI" $(call synth_run,$(ECO_OUT))

.PHONY: change
change: $(ECO_OUT)/eco.gds

# the patch, from both syntheses and the base's placement
$(ECO_OUT)/patch.tcl: $(OUT)/synth.v $(ECO_OUT)/synth.v $(OUT)/eco.def flow/eco_patch.py flow/eco_registers.txt \
    flow/spares.txt $(IHP_LIBS)
	python3 flow/eco_patch.py --base-synth $(OUT)/synth.v --new-synth $(ECO_OUT)/synth.v --base-def $(OUT)/eco.def \
	    --liberty $(IHP_LIBS) --lef $(IHP_LEFS) --registers flow/eco_registers.txt --spares flow/spares.txt \
	    --spare-radius 140 --tcl $@ > $(ECO_OUT)/patch.log 2>&1 || (tail -20 $(ECO_OUT)/patch.log; exit 1)
	grep -v '^  differs' $(ECO_OUT)/patch.log

# The change is applied to release 1.0's final database. The layer usage that the endpoint
# report quotes is the base's, as the change routes incrementally.
$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v &: $(OUT)/eco.odb $(ECO_OUT)/patch.tcl flow/change.tcl \
    flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	$(LAYOUT_ENV) BASE_DB=$(OUT)/eco.odb CHANGE_OUT=$(ECO_OUT) CHANGE_PATCH=$(ECO_OUT)/patch.tcl \
	    $(call pnr_run,flow/change.tcl,$(ECO_OUT)/change.log)
	cp $(OUT)/global_route.log $(ECO_OUT)/global_route.log

# the post-route timing stage of the main flow, which repairs only a scene that misses its margin
$(ECO_OUT)/eco.odb $(ECO_OUT)/eco.def $(ECO_OUT)/eco.v &: $(ECO_OUT)/final.odb flow/eco.tcl flow/report_endpoints.tcl \
    flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	$(LAYOUT_ENV) FLOW_OUT=$(ECO_OUT) $(call pnr_run,flow/eco.tcl,$(ECO_OUT)/eco.log)

$(ECO_OUT)/eco.gds: $(ECO_OUT)/eco.def flow/gds.py
	TOP=prach_top KLAYOUT_TECH=$(IHP_PLATFORM)/sg13g2.lyt LAYER_MAP=$(IHP_PLATFORM)/sg13g2.map \
	    LEF_FILES="$(IHP_LEFS)" GDS_FILES="$(IHP_GDS)" DEF_FILE=$(ECO_OUT)/eco.def GDS_OUT=$@ \
	    klayout -zz -r flow/gds.py > $(ECO_OUT)/gds.log 2>&1 || (tail -20 $(ECO_OUT)/gds.log; exit 1)

# picture with the new cells in red and the spare cells in blue
$(ECO_OUT)/eco.png: $(ECO_OUT)/eco.gds $(ECO_OUT)/final.odb flow/picture.py
	awk '/^added eco1_/ {print "new", $$4, $$5} /^added spare_/ {print "spare", $$4, $$5}' \
	    $(ECO_OUT)/change.txt > $(ECO_OUT)/marks.txt
	PICTURE_GDS=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 PICTURE_MARKS=$(abspath $(ECO_OUT)/marks.txt) \
	    LAYER_PROPERTIES=$(IHP_PLATFORM)/sg13g2.lyp PICTURE_LAYERS="189/4 10/0 30/0 50/0 67/0 126/0" \
	    klayout -zz -r flow/picture.py > $(ECO_OUT)/picture.log 2>&1 || (tail -20 $(ECO_OUT)/picture.log; exit 1)

# own checks of the change: no cell of a removed cone left, and the spare cells' mix, ties and reach
ECO_CHECK_BASE ?= $(OUT)/eco.v
ECO_CHECK_NETLIST ?= $(ECO_OUT)/eco.v
ECO_CHECK_DEF ?= $(RELEASE_OUT)/eco.def
SPARE_REACH_UM := 150

.PHONY: eco-check eco-check-bad
eco-check: $(ECO_CHECK_NETLIST) $(ECO_CHECK_DEF)
	python3 tests/eco_cones.py --base $(ECO_CHECK_BASE) --patched $(ECO_CHECK_NETLIST) \
	    --registers flow/eco_registers.txt --liberty $(IHP_LIBS)
	python3 tests/spare_cells.py --def $(ECO_CHECK_DEF) --spares flow/spares.txt --liberty $(firstword $(IHP_LIBS)) \
	    --lef $(IHP_LEFS) --limit $(SPARE_REACH_UM) --optional flop

# the base's own netlist as the patched one, and the layout with the spare cells west of 1,000 um taken out
ECO_BAD_OUT ?= $(CHECKS_OUT)/bad/eco
eco-check-bad: $(ECO_OUT)/eco.v $(RELEASE_OUT)/eco.def
	mkdir -p $(ECO_BAD_OUT)
	@$(call expect_failure,eco-check ECO_CHECK_NETLIST=$(OUT)/eco.v,$(ECO_BAD_OUT)/cones.log,ECO CONES FAIL)
	python3 tests/cases/drop_spares.py $(RELEASE_OUT)/eco.def 1000 > $(ECO_BAD_OUT)/west.def
	@$(call expect_failure,eco-check ECO_CHECK_DEF=$(ECO_BAD_OUT)/west.def,$(ECO_BAD_OUT)/spares.log,SPARE FAIL)
