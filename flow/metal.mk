# Release 1.2 is release 1.1's routed database with a metal-only ECO from its spare cells.

$(RELEASE_OUT)/synth.v: $(RTL_IHP) $(SDC_FUNC) $(SYNTH_SCRIPT) $(IHP_LIBS) Makefile tools/tools.mk
	mkdir -p $(RELEASE_OUT)
	$(IHP_ENV) SYNTH_DIR=$(RELEASE_OUT) RTL_FILES="$(RTL_IHP)" DONT_USE="$(IHP_SYNTH_DONT_USE)" \
	    TIE_LOW="sg13g2_tielo L_LO" TIE_HIGH="sg13g2_tiehi L_HI" $(call synth_run,$(RELEASE_OUT))

.PHONY: metal
metal: $(RELEASE_OUT)/eco.gds $(RELEASE_OUT)/masks.txt $(RELEASE_OUT)/timing.txt

# the patch, from release 1.1's routed netlist and the new synthesis
$(RELEASE_OUT)/patch.tcl $(RELEASE_OUT)/all_ones.txt &: $(ECO_OUT)/eco.v $(ECO_OUT)/eco.def $(RELEASE_OUT)/synth.v \
    flow/metal_patch.py flow/eco_patch.py $(IHP_LIBS)
	python3 flow/metal_patch.py --base $(ECO_OUT)/eco.v --new-synth $(RELEASE_OUT)/synth.v --def $(ECO_OUT)/eco.def \
	    --liberty $(IHP_LIBS) --tcl $(RELEASE_OUT)/patch.tcl --proof $(RELEASE_OUT)/all_ones.txt \
	    > $(RELEASE_OUT)/patch.log 2>&1 || (tail -20 $(RELEASE_OUT)/patch.log; exit 1)
	cat $(RELEASE_OUT)/patch.log $(RELEASE_OUT)/all_ones.txt

# the change on release 1.1's routed database, which writes release 1.2's
$(RELEASE_OUT)/eco.odb $(RELEASE_OUT)/eco.def $(RELEASE_OUT)/eco.v &: $(ECO_OUT)/eco.odb $(RELEASE_OUT)/patch.tcl \
    flow/metal_change.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	$(LAYOUT_ENV) FLOW_OUT=$(RELEASE_OUT) BASE_DB=$(ECO_OUT)/eco.odb CHANGE_OUT=$(RELEASE_OUT) \
	    CHANGE_PATCH=$(RELEASE_OUT)/patch.tcl $(call pnr_run,flow/metal_change.tcl,$(RELEASE_OUT)/change.log)

# shapes changed on each layer, held masks and wires of other nets that moved
MASKS_AFTER ?= $(RELEASE_OUT)/eco.def
MASKS_OUT ?= $(RELEASE_OUT)/masks.txt
$(RELEASE_OUT)/masks.txt: $(ECO_OUT)/eco.def $(RELEASE_OUT)/eco.def flow/metal_masks.py
	$(MAKE) --no-print-directory metal-masks

.PHONY: metal-masks
metal-masks:
	python3 flow/metal_masks.py --before $(ECO_OUT)/eco.def --after $(MASKS_AFTER) --lef $(IHP_TECH_LEF) \
	    --changed $(RELEASE_OUT)/change.txt --held Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2 > $(MASKS_OUT) \
	    || (cat $(MASKS_OUT); exit 1)
	cat $(MASKS_OUT)

# bad inputs: a Metal5 wire of the layout moved by one track, and an all-ones source taken from
# another counter
METAL_BAD_OUT ?= $(CHECKS_OUT)/bad/metal
.PHONY: metal-check-bad metal-sources
metal-check-bad: $(RELEASE_OUT)/eco.def $(RELEASE_OUT)/all_ones.txt
	mkdir -p $(METAL_BAD_OUT)
	awk '!done && /NEW Metal5 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)/ {$$5 = $$5 + 480; done = 1} {print}' \
	    $(RELEASE_OUT)/eco.def > $(METAL_BAD_OUT)/moved.def
	$(call changed,$(RELEASE_OUT)/eco.def,$(METAL_BAD_OUT)/moved.def)
	@$(call expect_failure,metal-masks MASKS_AFTER=$(METAL_BAD_OUT)/moved.def MASKS_OUT=$(METAL_BAD_OUT)/masks.txt,$(METAL_BAD_OUT)/masks.log,MASKS FAIL: held layer Metal5 changed)
	@$(call expect_failure,metal-sources METAL_FORCE=lost_count=$$(awk '/^overrun_count .* and / {print $$2; exit}' $(RELEASE_OUT)/all_ones.txt),$(METAL_BAD_OUT)/sources.log,disagrees with its counter)

metal-sources:
	mkdir -p $(METAL_BAD_OUT)
	python3 flow/metal_patch.py --base $(ECO_OUT)/eco.v --new-synth $(RELEASE_OUT)/synth.v --def $(ECO_OUT)/eco.def \
	    --liberty $(IHP_LIBS) --tcl $(METAL_BAD_OUT)/patch.tcl --proof $(METAL_BAD_OUT)/all_ones.txt \
	    --force-source $(METAL_FORCE)

# The post-route timing stage only reports: any repair would be made with spare cells, in the patch.
$(RELEASE_OUT)/timing.txt: $(RELEASE_OUT)/eco.odb flow/metal_timing.tcl flow/report_endpoints.tcl \
    flow/scenes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	cp $(OUT)/global_route.log $(RELEASE_OUT)/global_route.log
	$(LAYOUT_ENV) FLOW_OUT=$(RELEASE_OUT) $(call pnr_run,flow/metal_timing.tcl,$(RELEASE_OUT)/timing.log)

$(RELEASE_OUT)/eco.gds: $(RELEASE_OUT)/eco.def flow/gds.py
	TOP=prach_top KLAYOUT_TECH=$(IHP_PLATFORM)/sg13g2.lyt LAYER_MAP=$(IHP_PLATFORM)/sg13g2.map \
	    LEF_FILES="$(IHP_LEFS)" GDS_FILES="$(IHP_GDS)" DEF_FILE=$(RELEASE_OUT)/eco.def GDS_OUT=$@ \
	    klayout -zz -r flow/gds.py > $(RELEASE_OUT)/gds.log 2>&1 || (tail -20 $(RELEASE_OUT)/gds.log; exit 1)

# pictures of the whole block and of the change region, with the used spare cells in red
$(RELEASE_OUT)/eco.png $(RELEASE_OUT)/change.png &: $(RELEASE_OUT)/eco.gds $(RELEASE_OUT)/eco.odb flow/picture.py
	awk '/^spare_/ && $$3 ~ /^sg13g2_/ {print "new", $$4, $$5}' $(RELEASE_OUT)/change.txt > $(RELEASE_OUT)/marks.txt
	PICTURE_GDS=$(abspath $<) PICTURE_PNG=$(abspath $(RELEASE_OUT)/eco.png) PICTURE_WIDTH=1600 \
	    PICTURE_MARKS=$(abspath $(RELEASE_OUT)/marks.txt) LAYER_PROPERTIES=$(IHP_PLATFORM)/sg13g2.lyp \
	    PICTURE_LAYERS="189/4 10/0 30/0 50/0 67/0 126/0" \
	    klayout -zz -r flow/picture.py > $(RELEASE_OUT)/picture.log 2>&1 || (tail -20 $(RELEASE_OUT)/picture.log; exit 1)
	PICTURE_GDS=$(abspath $<) PICTURE_PNG=$(abspath $(RELEASE_OUT)/change.png) PICTURE_WIDTH=1200 \
	    PICTURE_MARKS=$(abspath $(RELEASE_OUT)/marks.txt) LAYER_PROPERTIES=$(IHP_PLATFORM)/sg13g2.lyp \
	    PICTURE_LAYERS="189/4 10/0 30/0 50/0" \
	    PICTURE_BOX="$$(awk 'NR == 1 {x1 = x2 = $$2; y1 = y2 = $$3} {x1 = $$2 < x1 ? $$2 : x1; x2 = $$2 > x2 ? $$2 : x2; \
	        y1 = $$3 < y1 ? $$3 : y1; y2 = $$3 > y2 ? $$3 : y2} END {print x1 - 40, y1 - 40, x2 + 40, y2 + 40}' \
	        $(RELEASE_OUT)/marks.txt)" \
	    klayout -zz -r flow/picture.py >> $(RELEASE_OUT)/picture.log 2>&1 || (tail -20 $(RELEASE_OUT)/picture.log; exit 1)
