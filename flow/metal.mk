# Release 1.2 is release 1.1's routed database with a metal-only ECO from its spare cells. Its own
# commit builds the chain (release 1.0's layout, 1.1's change and 1.2's change), and the metal
# scripts of this checkout are run on the chain's databases, with release 1.2's constraints.
METAL_BASE := $(RELEASE_1_2_OUT)/r1_1
METAL_RELEASE := $(RELEASE_1_2_OUT)/r1_2
METAL_CHAIN := $(RELEASE_1_2_OUT)/global_route.log $(addprefix $(METAL_BASE)/,eco.v eco.def eco.odb) \
    $(addprefix $(METAL_RELEASE)/,synth.v patch.tcl all_ones.txt change.txt eco.def eco.odb)
METAL_SDC := $(RELEASE_1_2_DIR)/constraints/prach_func.sdc
METAL_SHIFT_SDC := $(RELEASE_1_2_DIR)/constraints/prach_shift.sdc
METAL_OUT ?= $(CHECKS_OUT)/metal

$(METAL_CHAIN) &: | $(RELEASE_1_2_DIR)/Makefile
	$(release_1_2_make) metal

.PHONY: metal-patch metal-change metal-masks metal-timing metal-check-bad metal-masks-bad metal-sources-bad \
    metal-compare-bad metal-cells-bad metal-timing-bad

# the patch, from release 1.1's routed netlist and the new synthesis
METAL_PATCH_OUT ?= $(METAL_OUT)/patch
METAL_PATCH_FLAGS ?=
metal-patch: $(METAL_CHAIN)
	mkdir -p $(METAL_PATCH_OUT)
	$(PYTHON) flow/metal_patch.py --base $(METAL_BASE)/eco.v --new-synth $(METAL_RELEASE)/synth.v \
	    --def $(METAL_BASE)/eco.def --liberty $(IHP_LIBS) --tcl $(METAL_PATCH_OUT)/patch.tcl \
	    --proof $(METAL_PATCH_OUT)/all_ones.txt $(METAL_PATCH_FLAGS) > $(METAL_PATCH_OUT)/patch.log 2>&1 \
	    || (tail -20 $(METAL_PATCH_OUT)/patch.log; exit 1)
	cat $(METAL_PATCH_OUT)/patch.log $(METAL_PATCH_OUT)/all_ones.txt

# the change on release 1.1's routed database
METAL_PATCH ?= $(METAL_RELEASE)/patch.tcl
METAL_CHANGE_OUT ?= $(METAL_OUT)/change
metal-change: $(METAL_CHAIN)
	mkdir -p $(METAL_CHANGE_OUT)
	$(LAYOUT_ENV) SDC_FILE=$(METAL_SDC) SHIFT_SDC_FILE=$(METAL_SHIFT_SDC) FLOW_OUT=$(METAL_CHANGE_OUT) \
	    BASE_DB=$(METAL_BASE)/eco.odb CHANGE_OUT=$(METAL_CHANGE_OUT) CHANGE_PATCH=$(METAL_PATCH) \
	    $(call pnr_run,flow/metal_change.tcl,$(METAL_CHANGE_OUT)/change.log)

# shapes changed on each layer, held masks and wires of other nets that moved
MASKS_AFTER ?= $(METAL_RELEASE)/eco.def
MASKS_OUT ?= $(METAL_OUT)/masks.txt
metal-masks: $(METAL_CHAIN)
	mkdir -p $(dir $(MASKS_OUT))
	$(PYTHON) flow/metal_masks.py --before $(METAL_BASE)/eco.def --after $(MASKS_AFTER) --lef $(IHP_TECH_LEF) \
	    --changed $(METAL_RELEASE)/change.txt --held Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2 > $(MASKS_OUT) \
	    || (cat $(MASKS_OUT); exit 1)
	cat $(MASKS_OUT)

# The timing stage reads the database in its own folder, so it is given a link to release 1.2's.
METAL_TIMING_OUT ?= $(METAL_OUT)/timing
METAL_TIMING_SDC ?= $(METAL_SDC)
metal-timing: $(METAL_CHAIN)
	mkdir -p $(METAL_TIMING_OUT)
	ln -sfn $(abspath $(METAL_RELEASE)/eco.odb) $(METAL_TIMING_OUT)/eco.odb
	cp $(RELEASE_1_2_OUT)/global_route.log $(METAL_TIMING_OUT)/global_route.log
	$(LAYOUT_ENV) SDC_FILE=$(METAL_TIMING_SDC) SHIFT_SDC_FILE=$(METAL_SHIFT_SDC) FLOW_OUT=$(METAL_TIMING_OUT) \
	    $(call pnr_run,flow/metal_timing.tcl,$(METAL_TIMING_OUT)/timing.log)

# bad inputs
METAL_BAD_OUT ?= $(BAD_OUT)/metal
metal-check-bad: metal-masks-bad metal-sources-bad metal-compare-bad metal-cells-bad metal-timing-bad

# a Metal5 wire of release 1.2 moved by one track
metal-masks-bad: $(METAL_CHAIN)
	mkdir -p $(METAL_BAD_OUT)
	awk '!done && /NEW Metal5 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)/ {$$5 = $$5 + 480; done = 1} {print}' \
	    $(METAL_RELEASE)/eco.def > $(METAL_BAD_OUT)/moved.def
	$(call changed,$(METAL_RELEASE)/eco.def,$(METAL_BAD_OUT)/moved.def)
	@$(call expect_failure,metal-masks MASKS_AFTER=$(METAL_BAD_OUT)/moved.def MASKS_OUT=$(METAL_BAD_OUT)/masks.txt,$(METAL_BAD_OUT)/masks.log,MASKS FAIL: held layer Metal5 changed)

# the all-ones source of LOST_COUNT taken from OVERRUN_COUNT
metal-sources-bad: $(METAL_CHAIN)
	mkdir -p $(METAL_BAD_OUT)
	@$(call expect_failure,metal-patch METAL_PATCH_OUT=$(METAL_BAD_OUT)/sources METAL_PATCH_FLAGS=--force-source=lost_count=$$(awk '/^overrun_count .* and / {print $$2; exit}' $(METAL_RELEASE)/all_ones.txt),$(METAL_BAD_OUT)/sources.log,disagrees with its counter)

# the data inputs of the multiplexer on read data bit 1 swapped
metal-compare-bad: $(METAL_CHAIN)
	mkdir -p $(METAL_BAD_OUT)
	@$(call expect_failure,metal-patch METAL_PATCH_OUT=$(METAL_BAD_OUT)/compare METAL_PATCH_FLAGS=--swap-inputs=response_data_1_mux,$(METAL_BAD_OUT)/compare.log,differs from the new synthesis)

# release 1.2's patch with a free spare buffer of cluster 0 resized
metal-cells-bad: $(METAL_CHAIN)
	mkdir -p $(METAL_BAD_OUT)
	(cat $(METAL_PATCH); echo 'unset_dont_touch [get_cells spare_00_buf_0]'; \
	    echo '[[ord::get_db_block] findInst spare_00_buf_0] swapMaster [[ord::get_db] findMaster sg13g2_buf_1]') \
	    > $(METAL_BAD_OUT)/resized_patch.tcl
	$(call changed,$(METAL_PATCH),$(METAL_BAD_OUT)/resized_patch.tcl)
	@$(call expect_failure,metal-change METAL_CHANGE_OUT=$(METAL_BAD_OUT)/change METAL_PATCH=$(METAL_BAD_OUT)/resized_patch.tcl,$(METAL_BAD_OUT)/cells.log,cells were added)

# release 1.2's functional constraints with a 4.0 ns core clock
metal-timing-bad: $(METAL_CHAIN)
	mkdir -p $(METAL_BAD_OUT)
	sed 's/-period 8.333 /-period 4.0 /' $(METAL_SDC) > $(METAL_BAD_OUT)/short_clock.sdc
	$(call changed,$(METAL_SDC),$(METAL_BAD_OUT)/short_clock.sdc)
	@$(call expect_failure,metal-timing METAL_TIMING_OUT=$(METAL_BAD_OUT)/timing METAL_TIMING_SDC=$(METAL_BAD_OUT)/short_clock.sdc,$(METAL_BAD_OUT)/timing.log,targets missed after the metal-only change)
