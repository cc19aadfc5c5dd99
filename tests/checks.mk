include tools/sim.mk

CHECKS_OUT ?= build/checks$(if $(FOOTPRINT),/$(FOOTPRINT))
BENCH_FILES ?= model/prach_model.sv tb/prach_stimulus_pkg.sv tb/prach_tb.sv
PYTHON ?= python3

IHP_CELL_LIB = $(firstword $(IHP_LIBS))
IHP_MACRO_LIBS = $(wordlist 2,$(words $(IHP_LIBS)),$(IHP_LIBS))
SKY130_CELL_LIB = $(firstword $(SKY130_LIBS))
SKY130_MACRO_LIBS = $(wordlist 2,$(words $(SKY130_LIBS)),$(SKY130_LIBS))

# the sky130 reference runs at its own 85 MHz
SKY130_PERIOD := 11.765

.PHONY: port-check port-reports port-names x-check scan-check target-check update-latency forward-loop ir-share reset-path \
    sdc-check view-check checks-bad port-reports-bad port-names-bad x-check-bad scan-check-bad target-check-bad \
    sdc-check-bad view-check-bad saturate-check saturate-rtl saturate-netlist saturate-check-bad \
    control-unit control-unit-bad

# port checks

PORT_OUT ?= $(CHECKS_OUT)/port
PORT_NETLIST_IHP ?= $(OUT)/synth.v
PORT_NETLIST_SKY130 ?= $(REF_OUT)/synth.v
PORT_NETLIST_FINAL ?= $(wildcard $(OUT)/reset_eco.v)
PORT_RTL ?= $(RTL_COMMON)

port-check: port-reports port-names

port-reports: $(PORT_NETLIST_IHP) $(PORT_NETLIST_SKY130)
	rm -rf $(PORT_OUT)/reports && mkdir -p $(PORT_OUT)/reports
	$(call sim_ihp,prach_tb,$(RTL_IHP) $(BENCH_FILES) +test=port,$(PORT_OUT)/reports/rtl_ihp.log)
	$(call sim_sky130,prach_tb,$(RTL_SKY130) $(BENCH_FILES) +test=port +period_ns=$(SKY130_PERIOD),$(PORT_OUT)/reports/rtl_sky130.log)
	$(call sim_ihp,prach_tb,$(PORT_NETLIST_IHP) $(BENCH_FILES) +test=port,$(PORT_OUT)/reports/netlist_ihp.log)
	$(call sim_sky130,prach_tb,$(PORT_NETLIST_SKY130) $(BENCH_FILES) +test=port +period_ns=$(SKY130_PERIOD),$(PORT_OUT)/reports/netlist_sky130.log)
	$(PYTHON) tests/port_reports.py $(foreach run,rtl_ihp rtl_sky130 netlist_ihp netlist_sky130,$(run)=$(PORT_OUT)/reports/$(run).log)

port-names: $(PORT_NETLIST_IHP) $(PORT_NETLIST_SKY130)
	mkdir -p $(PORT_OUT)
	$(PYTHON) tests/port_names.py --cells $(IHP_CELL_LIB) $(SKY130_CELL_LIB) --macros $(IHP_MACRO_LIBS) $(SKY130_MACRO_LIBS) \
	    --rtl $(PORT_RTL) --kit rtl/ihp $(PORT_NETLIST_IHP) --kit rtl/sky130 $(PORT_NETLIST_SKY130) \
	    $(if $(PORT_NETLIST_FINAL),--kit rtl/ihp $(PORT_NETLIST_FINAL)) \
	    > $(PORT_OUT)/names.log 2>&1 || (cat $(PORT_OUT)/names.log; exit 1)
	tail -n 1 $(PORT_OUT)/names.log

# unknown control outputs

X_OUT ?= $(CHECKS_OUT)/x
X_RTL ?= $(RTL_IHP)
X_NETLIST ?= $(OUT)/synth.v

x-check: $(X_NETLIST)
	rm -rf $(X_OUT) && mkdir -p $(X_OUT)
	$(call sim_ihp,prach_x_tb,$(X_RTL) tests/prach_x_tb.sv,$(X_OUT)/rtl.log)
	grep -q '^X PASS' $(X_OUT)/rtl.log
	$(call sim_ihp,prach_x_tb,$(X_NETLIST) tests/prach_x_tb.sv,$(X_OUT)/netlist.log)
	grep -q '^X PASS' $(X_OUT)/netlist.log
	tail -n 2 $(X_OUT)/rtl.log $(X_OUT)/netlist.log

# saturating event counters, with the testbench's counter deposit

SATURATE_OUT ?= $(CHECKS_OUT)/saturate
SATURATE_RTL ?= $(RTL_IHP)
SATURATE_NETLIST ?= $(OUT)/reset_eco.v
SATURATE_BENCH = +define+COUNTER_DEPOSIT +incdir+tests/cases $(BENCH_FILES) +test=saturation

saturate-check: saturate-rtl saturate-netlist

saturate-rtl:
	mkdir -p $(SATURATE_OUT)
	$(call sim_ihp,prach_tb,$(SATURATE_RTL) $(SATURATE_BENCH),$(SATURATE_OUT)/rtl.log)
	grep -q '^BENCH PASS' $(SATURATE_OUT)/rtl.log || (grep -m 10 'BENCH FAIL' $(SATURATE_OUT)/rtl.log; exit 1)
	tail -n 1 $(SATURATE_OUT)/rtl.log

saturate-netlist: $(SATURATE_NETLIST)
	mkdir -p $(SATURATE_OUT)
	$(PYTHON) tests/cases/counter_deposit.py --check $(SATURATE_NETLIST) --liberty $(IHP_CELL_LIB) \
	    > $(SATURATE_OUT)/nets.log 2>&1 || (cat $(SATURATE_OUT)/nets.log; exit 1)
	$(call sim_ihp,prach_tb,$(SATURATE_NETLIST) +define+GATE_NETLIST $(SATURATE_BENCH),$(SATURATE_OUT)/netlist.log)
	grep -q '^BENCH PASS' $(SATURATE_OUT)/netlist.log || (grep -m 10 'BENCH FAIL' $(SATURATE_OUT)/netlist.log; exit 1)
	tail -n 1 $(SATURATE_OUT)/nets.log $(SATURATE_OUT)/netlist.log

# the 140 MHz grade's design description against the one that grade-design writes

GRADE_CHECK_DESIGN ?= $(GRADE_DESIGN)

.PHONY: grade-check grade-check-bad
grade-check:
	python3 flow/grade_design.py design.json $(GRADE_PERIOD) - | cmp - $(GRADE_CHECK_DESIGN) \
	    || (echo "$(GRADE_CHECK_DESIGN) is not design.json at $(GRADE_PERIOD) ns: run make grade-design"; exit 1)
	@echo "$(GRADE_CHECK_DESIGN) is design.json at $(GRADE_PERIOD) ns"

# control unit testbench

CONTROL_OUT ?= $(CHECKS_OUT)/control
CONTROL_RTL ?= rtl/prach_ingress.sv rtl/prach_axil.sv rtl/prach_report_queue.sv rtl/prach_core_reset.sv \
    rtl/ihp/prach_sync.sv rtl/ihp/prach_reset_sync.sv rtl/ihp/prach_clock_div.sv rtl/ihp/prach_clock_gate.sv \
    rtl/ihp/prach_sram_64x64.sv rtl/ihp/prach_sram_2p_256x32.sv

control-unit:
	mkdir -p $(CONTROL_OUT)
	$(call sim_ihp,prach_control_tb,tests/unit/prach_control_tb.sv $(CONTROL_RTL),$(CONTROL_OUT)/control.log) \
	    || (grep -m 10 '^FAIL' $(CONTROL_OUT)/control.log; exit 1)
	grep -q '^PASS prach_control_tb' $(CONTROL_OUT)/control.log
	tail -n 1 $(CONTROL_OUT)/control.log

# opening of the AXI4-Lite slave after rst_n alone, on both phases of the rise against axil_clk_out,
# at both grades, and at 120 MHz from random power-up states of the block; the sign-off command runs
# the same bench as an extra bench

AXIL_OPEN_OUT ?= $(CHECKS_OUT)/axil_open
AXIL_OPEN_RTL ?= $(RTL_IHP)
AXIL_OPEN_PERIODS ?= 8.333 7.143
AXIL_OPEN_SEEDS ?= 1 2 3 4

.PHONY: axil-open axil-open-bad
axil-open:
	rm -rf $(AXIL_OPEN_OUT) && mkdir -p $(AXIL_OPEN_OUT)
	for period in $(AXIL_OPEN_PERIODS); do \
	    $(call sim_ihp,prach_axil_open_tb,$(AXIL_OPEN_RTL) tests/prach_axil_open_tb.sv +period_ns=$$period,$(AXIL_OPEN_OUT)/rtl_$$period.log) || exit 1; \
	    tail -n 1 $(AXIL_OPEN_OUT)/rtl_$$period.log | grep -q '^BENCH PASS' \
	        || { grep -m 10 'BENCH FAIL' $(AXIL_OPEN_OUT)/rtl_$$period.log; exit 1; }; \
	    echo "$$period ns: $$(tail -n 1 $(AXIL_OPEN_OUT)/rtl_$$period.log)"; \
	done
	for seed in $(AXIL_OPEN_SEEDS); do \
	    $(call sim_ihp_random,prach_axil_open_tb,prach_top,$$seed,$(AXIL_OPEN_RTL) tests/prach_axil_open_tb.sv,$(AXIL_OPEN_OUT)/random_$$seed.log) || exit 1; \
	    tail -n 1 $(AXIL_OPEN_OUT)/random_$$seed.log | grep -q '^BENCH PASS' \
	        || { grep -m 10 'BENCH FAIL' $(AXIL_OPEN_OUT)/random_$$seed.log; exit 1; }; \
	    echo "random start $$seed: $$(tail -n 1 $(AXIL_OPEN_OUT)/random_$$seed.log)"; \
	done

# ingress FIFO discard after rst_n falls, swept over the phases of clk against ing_clk at each grade

DISCARD_OUT ?= $(CHECKS_OUT)/discard
DISCARD_RTL ?= $(RTL_IHP)
discard_period_120 := 8.333
discard_period_140 := 7.143

# first and last clk edge of the discard, counted from the fall of rst_n, as the interface description gives them
DISCARD_CYCLES_120 ?= 4 6
DISCARD_CYCLES_140 ?= 5 7

.PHONY: discard-check discard-check-bad discard-120 discard-140
discard-check: discard-120 discard-140

discard-120 discard-140: discard-%:
	mkdir -p $(DISCARD_OUT)
	$(call sim_ihp,prach_discard_tb,$(DISCARD_RTL) tests/prach_discard_tb.sv +grade=$* +period_ns=$(discard_period_$*) \
	    +discard_min=$(word 1,$(DISCARD_CYCLES_$*)) +discard_max=$(word 2,$(DISCARD_CYCLES_$*)),$(DISCARD_OUT)/$*.log) \
	    || (grep -m 10 'DISCARD FAIL' $(DISCARD_OUT)/$*.log; exit 1)
	grep -q '^DISCARD PASS' $(DISCARD_OUT)/$*.log
	grep -h '^FIGURE\|phases with' $(DISCARD_OUT)/$*.log

# retimed units beside release 2.0's, every output compared in every cycle

RETIME_OUT ?= $(CHECKS_OUT)/retime
RETIME_BASE := $(RELEASE_2_0_COMMIT)
LANE_RETIME_RTL ?= rtl/prach_corr_lane.sv
DETECTOR_RETIME_RTL ?= rtl/prach_detector.sv
QUEUE_RETIME_RTL ?= rtl/prach_report_queue.sv

.PHONY: retime-units retime-units-bad retime-lane retime-lane-bad retime-detector retime-detector-bad retime-queue \
    retime-queue-bad

retime-units: retime-lane retime-detector retime-queue

# release 2.0's module from its commit, renamed so that it can stand beside the current one
$(RETIME_OUT)/%_r20.sv:
	mkdir -p $(RETIME_OUT)
	git show $(RETIME_BASE):rtl/$*.sv | sed 's/^module $* (/module $*_r20 (/' > $@
	grep -q '^module $*_r20 (' $@ || (rm -f $@; exit 1)

retime-lane: $(RETIME_OUT)/prach_corr_lane_r20.sv
	$(call sim_ihp,prach_corr_lane_retime_tb,tests/unit/prach_corr_lane_retime_tb.sv $(LANE_RETIME_RTL) $< \
	    rtl/ihp/prach_clock_gate.sv,$(RETIME_OUT)/lane.log) || (grep -m 10 '^FAIL' $(RETIME_OUT)/lane.log; exit 1)
	grep -q '^PASS prach_corr_lane_retime_tb' $(RETIME_OUT)/lane.log
	tail -n 2 $(RETIME_OUT)/lane.log

retime-detector: $(RETIME_OUT)/prach_detector_r20.sv
	$(call sim_ihp,prach_detector_retime_tb,tests/unit/prach_detector_retime_tb.sv $(DETECTOR_RETIME_RTL) $< \
	    rtl/ihp/prach_clock_gate.sv,$(RETIME_OUT)/detector.log) || (grep -m 10 '^FAIL' $(RETIME_OUT)/detector.log; exit 1)
	grep -q '^PASS prach_detector_retime_tb' $(RETIME_OUT)/detector.log
	tail -n 2 $(RETIME_OUT)/detector.log

retime-queue: $(RETIME_OUT)/prach_report_queue_r20.sv
	$(call sim_ihp,prach_report_queue_retime_tb,tests/unit/prach_report_queue_retime_tb.sv $(QUEUE_RETIME_RTL) $< \
	    rtl/ihp/prach_clock_gate.sv,$(RETIME_OUT)/queue.log) || (grep -m 10 '^FAIL' $(RETIME_OUT)/queue.log; exit 1)
	grep -q '^PASS prach_report_queue_retime_tb' $(RETIME_OUT)/queue.log
	tail -n 2 $(RETIME_OUT)/queue.log

# scan chains

SCAN_OUT ?= $(CHECKS_OUT)/scan
SCAN_DB ?= $(OUT)/stitch.odb
SCAN_NETLIST ?= $(firstword $(wildcard $(OUT)/reset_eco.v) $(SCAN_OUT)/layout.v)
SCAN_CHAINS ?= 8

$(SCAN_OUT)/layout.v: $(SCAN_DB) tests/write_netlist.tcl
	mkdir -p $(SCAN_OUT)
	CHECK_DB=$(SCAN_DB) CHECK_NETLIST=$@ $(call pnr_run,tests/write_netlist.tcl,$(SCAN_OUT)/write_netlist.log)

scan-check: $(SCAN_NETLIST)
	mkdir -p $(SCAN_OUT)
	rm -f $(SCAN_OUT)/chains.f $(SCAN_OUT)/shift.log
	$(PYTHON) tests/scan_chains.py --liberty $(IHP_LIBS) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --spare "spare_*_flop_*" \
	    --plusargs $(SCAN_OUT)/chains.f > $(SCAN_OUT)/chains.log 2>&1 || (cat $(SCAN_OUT)/chains.log; exit 1)
	tail -n 1 $(SCAN_OUT)/chains.log
	$(call sim_ihp,prach_scan_tb,$(SCAN_NETLIST) tests/prach_scan_tb.sv -f $(SCAN_OUT)/chains.f,$(SCAN_OUT)/shift.log)
	grep -q '^SCAN PASS' $(SCAN_OUT)/shift.log
	tail -n 9 $(SCAN_OUT)/shift.log

# update latency and forwarding loop

TARGET_OUT ?= $(CHECKS_OUT)/target
LATENCY_RTL ?= $(RTL_IHP)
LOOP_DB ?= $(lastword $(wildcard $(OUT)/place.odb $(OUT)/cts.odb $(OUT)/final.odb $(OUT)/eco.odb $(OUT)/reset_eco.odb))
LOOP_CLOCK_TREE ?= $(if $(filter %place.odb,$(LOOP_DB)),0,1)
LOOP_SDC ?= $(SDC_FUNC)
LOOP_SPEF ?=

target-check: update-latency forward-loop ir-share reset-path

# The block takes 1% of the 3% static drop per rail, and the chip's grid and package the rest.
IR_SHARE_PCT := 1.0
IR_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
ir-share:
	$(PYTHON) tests/ir_share.py $(IR_REPORT) $(IR_SHARE_PCT)

update-latency:
	mkdir -p $(TARGET_OUT)
	$(call sim_ihp,prach_latency_tb,$(LATENCY_RTL) tests/prach_latency_tb.sv,$(TARGET_OUT)/latency.log)
	grep -q '^LATENCY PASS' $(TARGET_OUT)/latency.log
	grep FIGURE $(TARGET_OUT)/latency.log

forward-loop:
	mkdir -p $(TARGET_OUT)
	test -f "$(LOOP_DB)" || (echo "no placed or routed database in $(OUT)"; exit 1)
	$(IHP_ENV) SDC_FILE=$(LOOP_SDC) LOOP_DB=$(LOOP_DB) LOOP_CLOCK_TREE=$(LOOP_CLOCK_TREE) LOOP_SPEF=$(LOOP_SPEF) \
	    $(call pnr_run,tests/forward_loop.tcl,$(TARGET_OUT)/forward_loop.log)
	grep -q '^forward loop: PASS' $(TARGET_OUT)/forward_loop.log
	grep '^u_bank_port' $(TARGET_OUT)/forward_loop.log

# The fall of m_axis_rep_tvalid after rst_n on the routed database, at the slow corner against the
# interface description's figure for the footprint, and at the fast corner for the record.
RESET_PATH_DB ?= $(OUT)/reset_eco.odb
RESET_PATH_DOC ?= doc/interface.rst
reset-path:
	mkdir -p $(TARGET_OUT)
	test -f $(RESET_PATH_DB) || (echo "RESET PATH FAIL: no routed database $(RESET_PATH_DB)"; exit 1)
	$(LAYOUT_ENV) RESET_PATH_DB=$(RESET_PATH_DB) RESET_PATH_DOC=$(RESET_PATH_DOC) \
	    RESET_PATH_SPEF=$(TARGET_OUT)/reset_path.spef $(call pnr_run,tests/reset_path.tcl,$(TARGET_OUT)/reset_path.log)
	grep -q '^reset path: PASS' $(TARGET_OUT)/reset_path.log
	grep '^reset path ' $(TARGET_OUT)/reset_path.log

# hand-off views read back: each mode's SDC alone on the final database, and each corner's
# timing view against the block's own port timing at that corner

SDC_CHECK_VIEWS ?= $(HANDOFF)
SDC_CHECK_OUT ?= $(HANDOFF)/check
SDC_CHECK_MODES ?= func shift
sdc_check_committed_func = $(HANDOFF_SDC_FUNC)
sdc_check_committed_shift = $(SDC_SHIFT)

sdc-check: $(foreach mode,$(SDC_CHECK_MODES),$(SDC_CHECK_VIEWS)/prach_top_$(mode).sdc)
	mkdir -p $(SDC_CHECK_OUT)
	$(foreach mode,$(SDC_CHECK_MODES),CLK_PERIOD_NS=$(CLK_PERIOD_NS) CHECK_LIB_FILES="$(IHP_LIBS)" CHECK_DB=$(HANDOFF_DB) \
	    CHECK_SDC=$(SDC_CHECK_VIEWS)/prach_top_$(mode).sdc CHECK_REWRITTEN=$(SDC_CHECK_OUT)/$(mode)_read.sdc \
	    $(call pnr_run,tests/sdc_readback.tcl,$(SDC_CHECK_OUT)/$(mode)_read.log) && \
	    CLK_PERIOD_NS=$(CLK_PERIOD_NS) $(PYTHON) tests/sdc_check.py --log $(SDC_CHECK_OUT)/$(mode)_read.log --sdc $(SDC_CHECK_VIEWS)/prach_top_$(mode).sdc \
	    --rewritten $(SDC_CHECK_OUT)/$(mode)_read.sdc --committed $(sdc_check_committed_$(mode)) &&) true

# Port timing is compared at zero input and clock transition, with the constraints' output load
# added to each output pin's own capacitance, within 20 ps or 2%, whichever is larger.
VIEW_CHECK_VIEWS ?= $(HANDOFF)
VIEW_CHECK_OUT ?= $(HANDOFF)/check
VIEW_CHECK_CORNERS ?= $(HANDOFF_CORNERS)

view-check: $(VIEW_SDC) $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_VIEWS)/prach_top_$(corner).lib \
    $(HANDOFF)/prach_top_$(corner).spef)
	mkdir -p $(VIEW_CHECK_OUT)
	$(foreach corner,$(VIEW_CHECK_CORNERS),CLK_PERIOD_NS=$(CLK_PERIOD_NS) CHECK_LIB_FILES="$(handoff_libs_$(corner))" CHECK_DB=$(HANDOFF_DB) \
	    CHECK_SDC=$(VIEW_SDC) CHECK_SPEF=$(HANDOFF)/prach_top_$(corner).spef CHECK_TIMING=$(VIEW_CHECK_OUT)/$(corner)_ports.txt \
	    $(call pnr_run,tests/view_timing.tcl,$(VIEW_CHECK_OUT)/$(corner)_ports.log) && \
	    $(PYTHON) tests/view_timing.py --view $(VIEW_CHECK_VIEWS)/prach_top_$(corner).lib \
	    --timing $(VIEW_CHECK_OUT)/$(corner)_ports.txt --sdc $(VIEW_SDC) --tolerance-ps 20 --tolerance-pct 2 &&) true

# release 2.0 against release 1.2 at every register and output port, in functional mode, with
# each new clock gate taken as the load enable of the registers behind it

GATE_EQUIV_OUT ?= $(CHECKS_OUT)/gate_equiv
GATE_EQUIV_RTL ?= $(RELEASE_2_0_DIR)/rtl
GATE_EQUIV_BUDGET_S ?= 600

# Release 2.0's register gates, proved on release 2.0's own RTL against release 1.2's. Release 3.0's
# retimed units are compared with release 2.0's by the retiming testbenches.
.PHONY: gate-equiv gate-equiv-bad
gate-equiv: $(GATE_EQUIV_SCRIPTS) tests/lower_rtl.tcl | $(RELEASE_1_2_DIR)/Makefile $(RELEASE_2_0_DIR)/Makefile
	mkdir -p $(GATE_EQUIV_OUT)
	EQUIV_DIR=$(GATE_EQUIV_OUT)/run TOP=prach_top NUM_LANES=$(NUM_LANES) THREADS=$(THREADS) LIB_FILES="$(IHP_LIBS)" \
	    GOLDEN_FILES="$$(ls $(RELEASE_1_2_DIR)/rtl/*.sv $(RELEASE_1_2_DIR)/rtl/ihp/*.sv)" \
	    RTL_FILES="$$(ls $(GATE_EQUIV_RTL)/*.sv $(GATE_EQUIV_RTL)/ihp/*.sv)" \
	    CLOCK_PORTS="clk ing_clk" HELD_INPUTS="scan_en=0 test_mode=0" EQUIV_BUDGET_S=$(GATE_EQUIV_BUDGET_S) \
	    $(call gate_equiv_run,$(GATE_EQUIV_OUT)/gate_equiv.log)

# Each check is run on a bad input that it must reject. The inputs are written below BAD_OUT,
# and a run passes only when the check fails with its own message.

BAD_OUT ?= $(CHECKS_OUT)/bad

# $(1) target and variables, $(2) log, $(3) expected message
expect_failure = echo "$(firstword $(1)) on a bad input, log in $(2)"; \
    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(2) 2>&1; then \
        echo "$(firstword $(1)) passed on a bad input"; exit 1; \
    fi; \
    grep -m 3 '$(3)' $(2) || (echo "$(firstword $(1)) failed without '$(3)'"; exit 1)

# $(1) original, $(2) bad copy
changed = ! cmp -s $(1) $(2) || (echo "$(2) is unchanged, the edit no longer matches $(1)"; exit 1)

# the placed layout with two south pins exchanged, with one south pin moved 0.24 um towards its
# neighbour on the same layer, and with its die made 40 um longer
.PHONY: check-floorplan-bad
check-floorplan-bad: $(OUT)/place.def
	mkdir -p $(BAD_OUT)
	$(PYTHON) tests/cases/swap_pins.py $(OUT)/place.def 's_axil_rdata[3]' 's_axil_rdata[4]' > $(BAD_OUT)/pin_order.def
	$(call changed,$(OUT)/place.def,$(BAD_OUT)/pin_order.def)
	@$(call expect_failure,check-floorplan CHECK_DEF=$(BAD_OUT)/pin_order.def,$(BAD_OUT)/pin_order.log,failed: 143 pins on the bottom edge in the table)
	$(PYTHON) tests/cases/move_pin.py $(OUT)/place.def 's_axil_rdata[3]' 0.24 > $(BAD_OUT)/pin_pitch.def
	$(call changed,$(OUT)/place.def,$(BAD_OUT)/pin_pitch.def)
	@$(call expect_failure,check-floorplan CHECK_DEF=$(BAD_OUT)/pin_pitch.def,$(BAD_OUT)/pin_pitch.log,failed: .* pins on Metal. of the bottom edge, closest 0.72 um, 1 closer than 0.96 um)
	awk '/^DIEAREA/ {$$(NF - 3) += 40000} {print}' $(OUT)/place.def > $(BAD_OUT)/outline.def
	$(call changed,$(OUT)/place.def,$(BAD_OUT)/outline.def)
	@$(call expect_failure,check-floorplan CHECK_DEF=$(BAD_OUT)/outline.def,$(BAD_OUT)/outline.log,failed: die)

checks-bad: check-floorplan-bad port-reports-bad port-names-bad port-names-copy-bad x-check-bad scan-check-bad target-check-bad sdc-check-bad view-check-bad \
    saturate-check-bad spare-check-bad metal-check-bad power-report-bad gate-equiv-bad control-unit-bad grade-check-bad \
    current-density-bad retime-units-bad discard-check-bad axil-open-bad

# a grade description whose core clock is left at 120 MHz
grade-check-bad:
	mkdir -p $(BAD_OUT)
	sed 's/"period_ns": 7.143/"period_ns": 8.333/' $(GRADE_DESIGN) > $(BAD_OUT)/design_140.json
	$(call changed,$(GRADE_DESIGN),$(BAD_OUT)/design_140.json)
	@$(call expect_failure,grade-check GRADE_CHECK_DESIGN=$(BAD_OUT)/design_140.json,$(BAD_OUT)/grade_check.log,is not design.json)

# two report bits swapped at the outputs of the IHP netlist
port-reports-bad: $(PORT_NETLIST_IHP)
	mkdir -p $(BAD_OUT)
	sed -e 's/m_axis_rep_tdata\[0\]/swap_bit/g' -e 's/m_axis_rep_tdata\[1\]/m_axis_rep_tdata[0]/g' \
	    -e 's/swap_bit/m_axis_rep_tdata[1]/g' $(PORT_NETLIST_IHP) > $(BAD_OUT)/swapped_bits.v
	$(call changed,$(PORT_NETLIST_IHP),$(BAD_OUT)/swapped_bits.v)
	@$(call expect_failure,port-reports PORT_OUT=$(BAD_OUT)/port PORT_NETLIST_IHP=$(BAD_OUT)/swapped_bits.v,$(BAD_OUT)/port_reports.log,report word [0-9]* is)

# a kit buffer in the top's RTL, and a macro moved out of its wrapper in the sky130 netlist
port-names-bad: $(PORT_NETLIST_SKY130)
	rm -rf $(BAD_OUT)/rtl && mkdir -p $(BAD_OUT)/rtl
	cp $(RTL_COMMON) $(BAD_OUT)/rtl/
	sed -i 's/assign axil_clk_out = axil_clk;/sky130_fd_sc_hd__clkbuf_4 u_out (.A(axil_clk), .X(axil_clk_out));/' \
	    $(BAD_OUT)/rtl/prach_top.sv
	$(call changed,rtl/prach_top.sv,$(BAD_OUT)/rtl/prach_top.sv)
	sed -e 's|\\u_profile/u_sram |\\u_profile_sram |' $(PORT_NETLIST_SKY130) > $(BAD_OUT)/moved_macro.v
	$(call changed,$(PORT_NETLIST_SKY130),$(BAD_OUT)/moved_macro.v)
	@$(call expect_failure,port-names PORT_OUT=$(BAD_OUT)/port PORT_RTL="$(addprefix $(BAD_OUT)/rtl/,$(notdir $(RTL_COMMON)))" \
	    PORT_NETLIST_SKY130=$(BAD_OUT)/moved_macro.v,$(BAD_OUT)/port_names.log,FAIL)

# the compact layout's copy of the core clock gate with its enable taken from the scan enable instead
.PHONY: port-names-copy-bad
port-names-copy-bad: $(COMPACT_OUT)/reset_eco.v
	mkdir -p $(BAD_OUT)
	$(PYTHON) tests/cases/gate_enable.py $(COMPACT_OUT)/reset_eco.v u_profile_clock_gate > $(BAD_OUT)/gate_copy.v
	$(call changed,$(COMPACT_OUT)/reset_eco.v,$(BAD_OUT)/gate_copy.v)
	@$(call expect_failure,port-names PORT_OUT=$(BAD_OUT)/port_copy PORT_NETLIST_FINAL=$(BAD_OUT)/gate_copy.v,$(BAD_OUT)/port_names_copy.log,clock gate u_profile_clock_gate .* is outside the wrappers)

# the write response valid without its reset
x-check-bad:
	rm -rf $(BAD_OUT)/x_rtl && mkdir -p $(BAD_OUT)/x_rtl
	cp $(RTL_IHP) $(BAD_OUT)/x_rtl/
	sed -i "0,/s_axil_bvalid <= 1'b0;/{//d}" $(BAD_OUT)/x_rtl/prach_axil.sv
	$(call changed,rtl/prach_axil.sv,$(BAD_OUT)/x_rtl/prach_axil.sv)
	@$(call expect_failure,x-check X_OUT=$(BAD_OUT)/x X_RTL="$(addprefix $(BAD_OUT)/x_rtl/,$(notdir $(RTL_IHP)))",$(BAD_OUT)/x_check.log,unknown s_axil_bvalid)

# one chain cut (the first scan input tied low), and one register whose scan enable is tied low
scan-check-bad: $(SCAN_NETLIST)
	mkdir -p $(BAD_OUT)
	sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(SCAN_NETLIST) > $(BAD_OUT)/cut_chain.v
	$(call changed,$(SCAN_NETLIST),$(BAD_OUT)/cut_chain.v)
	@$(call expect_failure,scan-check SCAN_OUT=$(BAD_OUT)/scan_cut SCAN_NETLIST=$(BAD_OUT)/cut_chain.v,$(BAD_OUT)/scan_cut.log,is cut)
	sed "0,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'b0)/" $(SCAN_NETLIST) > $(BAD_OUT)/stuck_register.v
	$(call changed,$(SCAN_NETLIST),$(BAD_OUT)/stuck_register.v)
	@$(call expect_failure,scan-check SCAN_OUT=$(BAD_OUT)/scan_stuck SCAN_NETLIST=$(BAD_OUT)/stuck_register.v,$(BAD_OUT)/scan_stuck.log,SCAN FAIL)
	sed '/ spare_00_flop_0 /,/;/s/\.SCE([^)]*)/.SCE(scan_en)/' $(SCAN_NETLIST) > $(BAD_OUT)/spare_enabled.v
	$(call changed,$(SCAN_NETLIST),$(BAD_OUT)/spare_enabled.v)
	@$(call expect_failure,scan-check SCAN_OUT=$(BAD_OUT)/scan_spare SCAN_NETLIST=$(BAD_OUT)/spare_enabled.v,$(BAD_OUT)/scan_spare.log,not tied low)

# a bank port that writes one cycle late, the loop timed against a 4 ns clock, and the interface
# description's figures for the fall of tvalid after rst_n lowered to 1.0 ns
target-check-bad:
	rm -rf $(BAD_OUT)/latency_rtl && mkdir -p $(BAD_OUT)/latency_rtl
	cp $(RTL_IHP) $(BAD_OUT)/latency_rtl/
	sed -i -e 's/assign write_plain = stage_valid\[2\] & ~stage_shared\[2\];/assign write_plain = stage_valid[3] \& ~stage_shared[3];/' \
	    -e 's/bank_addr <= stage_addr\[2\];/bank_addr <= stage_addr[3];/' -e 's/bank_din <= sum_next;/bank_din <= stage3_sum;/' \
	    $(BAD_OUT)/latency_rtl/prach_bank_port.sv
	$(call changed,rtl/prach_bank_port.sv,$(BAD_OUT)/latency_rtl/prach_bank_port.sv)
	@$(call expect_failure,update-latency TARGET_OUT=$(BAD_OUT)/latency LATENCY_RTL="$(addprefix $(BAD_OUT)/latency_rtl/,$(notdir $(RTL_IHP)))",$(BAD_OUT)/latency.log,LATENCY FAIL)
	@$(call expect_failure,forward-loop TARGET_OUT=$(BAD_OUT)/loop CLK_PERIOD_NS=4.0,$(BAD_OUT)/forward_loop.log,misses the cycle)
	sed -E 's/^(Strip|Compact)( +)[0-9]+\.[0-9]+ ns/\1\21.0 ns/' $(RESET_PATH_DOC) > $(BAD_OUT)/interface_fast.rst
	$(call changed,$(RESET_PATH_DOC),$(BAD_OUT)/interface_fast.rst)
	@$(call expect_failure,reset-path TARGET_OUT=$(BAD_OUT)/reset_path RESET_PATH_DOC=$(BAD_OUT)/interface_fast.rst,$(BAD_OUT)/reset_path.log,over the interface description)
	mkdir -p $(BAD_OUT)
	echo '{"figures": {"ir_drop_pct": 1.2, "ir_drop_mv": 14.4}}' > $(BAD_OUT)/ir_report.json
	@$(call expect_failure,ir-share IR_REPORT=$(BAD_OUT)/ir_report.json,$(BAD_OUT)/ir_share.log,IR SHARE FAIL)

# the reset ports' hold exception dropped from the handed functional SDC, and the reason of that
# exception taken out of a copy of the committed constraints
sdc-check-bad: $(HANDOFF)/prach_top_func.sdc
	rm -rf $(BAD_OUT)/sdc && mkdir -p $(BAD_OUT)/sdc
	cp $(HANDOFF)/prach_top_shift.sdc $(BAD_OUT)/sdc/
	sed '/^# no removal check/,/s_axil_aresetn}\]\]$$/d' $(HANDOFF)/prach_top_func.sdc > $(BAD_OUT)/sdc/prach_top_func.sdc
	$(call changed,$(HANDOFF)/prach_top_func.sdc,$(BAD_OUT)/sdc/prach_top_func.sdc)
	@$(call expect_failure,sdc-check SDC_CHECK_VIEWS=$(BAD_OUT)/sdc SDC_CHECK_OUT=$(BAD_OUT)/sdc_check SDC_CHECK_MODES=func,$(BAD_OUT)/sdc_check.log,missing: set_false_path)
	sed '/^# no removal check/d' $(HANDOFF_SDC_FUNC) > $(BAD_OUT)/sdc/no_reason.sdc
	$(call changed,$(HANDOFF_SDC_FUNC),$(BAD_OUT)/sdc/no_reason.sdc)
	echo "flow/sdc_reasons.py on a bad input, log in $(BAD_OUT)/sdc_reasons.log"
	if CLK_PERIOD_NS=$(CLK_PERIOD_NS) $(PYTHON) flow/sdc_reasons.py $(HANDOFF)/run/prach_top_func_written.sdc $(BAD_OUT)/sdc/no_reason.sdc \
	    $(BAD_OUT)/sdc/reasons.sdc > $(BAD_OUT)/sdc_reasons.log 2>&1; then \
	    echo "flow/sdc_reasons.py passed on a bad input"; exit 1; fi
	grep -m 3 'SDC REASON FAIL' $(BAD_OUT)/sdc_reasons.log

# every arc of the slow view 50 ps later
view-check-bad: $(HANDOFF)/prach_top_slow_1p08V_125C.lib
	rm -rf $(BAD_OUT)/views && mkdir -p $(BAD_OUT)/views
	perl -pe 's/(-?\d+\.\d+(?:e-?\d+)?)/sprintf("%.5f", $$1 + 0.05)/ge if /^\s*(values\(|")/' \
	    $(HANDOFF)/prach_top_slow_1p08V_125C.lib > $(BAD_OUT)/views/prach_top_slow_1p08V_125C.lib
	$(call changed,$(HANDOFF)/prach_top_slow_1p08V_125C.lib,$(BAD_OUT)/views/prach_top_slow_1p08V_125C.lib)
	@$(call expect_failure,view-check VIEW_CHECK_VIEWS=$(BAD_OUT)/views VIEW_CHECK_OUT=$(BAD_OUT)/view_check VIEW_CHECK_CORNERS=slow_1p08V_125C,$(BAD_OUT)/view_check.log,VIEW CHECK FAIL)

# counters that wrap as in release 1.0, and a netlist whose WAIT_COUNT bit 7 register drives another net
SATURATE_BAD_NETLIST ?= $(OUT)/synth.v
saturate-check-bad: $(SATURATE_BAD_NETLIST)
	rm -rf $(BAD_OUT)/saturate_rtl && mkdir -p $(BAD_OUT)/saturate_rtl
	cp $(RTL_IHP) $(BAD_OUT)/saturate_rtl/
	sed -i "s/return (counted \&\& count != '1) ? count + 32'd1 : count;/return counted ? count + 32'd1 : count;/" \
	    $(BAD_OUT)/saturate_rtl/prach_axil.sv
	$(call changed,rtl/prach_axil.sv,$(BAD_OUT)/saturate_rtl/prach_axil.sv)
	@$(call expect_failure,saturate-rtl SATURATE_OUT=$(BAD_OUT)/saturate SATURATE_RTL="$(addprefix $(BAD_OUT)/saturate_rtl/,$(notdir $(RTL_IHP)))",$(BAD_OUT)/saturate_rtl.log,DROP_COUNT after the drops reads 00000001)
	sed 's|\.Q(\\u_axil/wait_count\[7\] )|.Q(wait_spare )|' $(SATURATE_BAD_NETLIST) > $(BAD_OUT)/saturate_nets.v
	$(call changed,$(SATURATE_BAD_NETLIST),$(BAD_OUT)/saturate_nets.v)
	@$(call expect_failure,saturate-netlist SATURATE_OUT=$(BAD_OUT)/saturate SATURATE_NETLIST=$(BAD_OUT)/saturate_nets.v,$(BAD_OUT)/saturate_nets.log,COUNTER NETS FAIL)

# the configuration memory's read enable held high, so that every write also returns its word, and
# the ingress side's core-up flag loaded without waiting for the core reset after a request
control-unit-bad:
	rm -rf $(BAD_OUT)/control_rtl && mkdir -p $(BAD_OUT)/control_rtl
	cp $(CONTROL_RTL) $(BAD_OUT)/control_rtl/
	sed -i "s/assign read_enable = ce & ~we;/assign read_enable = 1'b1;/" $(BAD_OUT)/control_rtl/prach_sram_64x64.sv
	$(call changed,rtl/ihp/prach_sram_64x64.sv,$(BAD_OUT)/control_rtl/prach_sram_64x64.sv)
	@$(call expect_failure,control-unit CONTROL_OUT=$(BAD_OUT)/control CONTROL_RTL="$(addprefix $(BAD_OUT)/control_rtl/,$(notdir $(CONTROL_RTL)))",$(BAD_OUT)/control.log,without a read)
	rm -rf $(BAD_OUT)/control_reopen_rtl && mkdir -p $(BAD_OUT)/control_reopen_rtl
	cp $(CONTROL_RTL) $(BAD_OUT)/control_reopen_rtl/
	sed -i "s/core_up <= core_start\[2\] && core_open && core_reset_seen;/core_up <= core_start[2] \&\& core_open;/" \
	    $(BAD_OUT)/control_reopen_rtl/prach_ingress.sv
	$(call changed,rtl/prach_ingress.sv,$(BAD_OUT)/control_reopen_rtl/prach_ingress.sv)
	@$(call expect_failure,control-unit CONTROL_OUT=$(BAD_OUT)/control_reopen CONTROL_RTL="$(addprefix $(BAD_OUT)/control_reopen_rtl/,$(notdir $(CONTROL_RTL)))",$(BAD_OUT)/control_reopen.log,ingress tready is high while the core reset closes the port)

# the AXI4-Lite server's state left out of the core reset, so that it opens from its idle state one clk
# cycle later, and from some power-up states never
axil-open-bad:
	rm -rf $(BAD_OUT)/axil_open_rtl && mkdir -p $(BAD_OUT)/axil_open_rtl
	cp $(RTL_IHP) $(BAD_OUT)/axil_open_rtl/
	sed -i "0,/server_state <= SERVER_DOWN;/s//;/" $(BAD_OUT)/axil_open_rtl/prach_axil.sv
	$(call changed,rtl/prach_axil.sv,$(BAD_OUT)/axil_open_rtl/prach_axil.sv)
	@$(call expect_failure,axil-open AXIL_OPEN_OUT=$(BAD_OUT)/axil_open AXIL_OPEN_RTL="$(addprefix $(BAD_OUT)/axil_open_rtl/,$(notdir $(RTL_IHP)))",$(BAD_OUT)/axil_open.log,taken on axil_clk_out edge 25. expected 24)
	@$(call expect_failure,axil-open AXIL_OPEN_OUT=$(BAD_OUT)/axil_open_random AXIL_OPEN_PERIODS= AXIL_OPEN_RTL="$(addprefix $(BAD_OUT)/axil_open_rtl/,$(notdir $(RTL_IHP)))",$(BAD_OUT)/axil_open_random.log,not taken in 200 axil_clk_out cycles)

# the 140 MHz bound one cycle shorter, and a read side that drops the link only once the cleared write
# pointer has passed its synchronizer, one cycle late
discard-check-bad:
	mkdir -p $(BAD_OUT)
	@$(call expect_failure,discard-140 DISCARD_OUT=$(BAD_OUT)/discard_bound DISCARD_CYCLES_140="5 6",$(BAD_OUT)/discard_bound.log,DISCARD FAIL at .*link down at edge 7. outside 5 to 6)
	rm -rf $(BAD_OUT)/discard_rtl && mkdir -p $(BAD_OUT)/discard_rtl
	cp $(RTL_IHP) $(BAD_OUT)/discard_rtl/
	sed -i "/default: begin/,/endcase/s/if (ing_down) begin/if (ing_down \&\& write_gray_core == 5'd0) begin/" \
	    $(BAD_OUT)/discard_rtl/prach_ingress.sv
	$(call changed,rtl/prach_ingress.sv,$(BAD_OUT)/discard_rtl/prach_ingress.sv)
	@$(call expect_failure,discard-120 DISCARD_OUT=$(BAD_OUT)/discard_late DISCARD_RTL="$(addprefix $(BAD_OUT)/discard_rtl/,$(notdir $(RTL_IHP)))",$(BAD_OUT)/discard_late.log,DISCARD FAIL at .*link down at edge 7. outside 4 to 6)

retime-units-bad: retime-lane-bad retime-detector-bad retime-queue-bad

# the lane with the low borrow of the real sum taken when the low bits are equal too
retime-lane-bad:
	rm -rf $(BAD_OUT)/retime_lane && mkdir -p $(BAD_OUT)/retime_lane
	sed 's/low_borrow_i <= common_next\[10:0\] < s_next\[10:0\];/low_borrow_i <= common_next[10:0] <= s_next[10:0];/' \
	    rtl/prach_corr_lane.sv > $(BAD_OUT)/retime_lane/prach_corr_lane.sv
	$(call changed,rtl/prach_corr_lane.sv,$(BAD_OUT)/retime_lane/prach_corr_lane.sv)
	@$(call expect_failure,retime-lane RETIME_OUT=$(BAD_OUT)/retime_lane LANE_RETIME_RTL=$(BAD_OUT)/retime_lane/prach_corr_lane.sv,$(BAD_OUT)/retime_lane.log,release 2.0 gives)

# a detection flagged at a peak equal to the threshold
retime-detector-bad:
	rm -rf $(BAD_OUT)/retime_detector && mkdir -p $(BAD_OUT)/retime_detector
	sed 's/peak_above <= {3.b000, capture} > threshold;/peak_above <= {3'"'"'b000, capture} >= threshold;/' rtl/prach_detector.sv \
	    > $(BAD_OUT)/retime_detector/prach_detector.sv
	$(call changed,rtl/prach_detector.sv,$(BAD_OUT)/retime_detector/prach_detector.sv)
	@$(call expect_failure,retime-detector RETIME_OUT=$(BAD_OUT)/retime_detector DETECTOR_RETIME_RTL=$(BAD_OUT)/retime_detector/prach_detector.sv,$(BAD_OUT)/retime_detector.log,differs)

# a stream read refused whenever the buffer is full, even in a cycle that sends a word
retime-queue-bad:
	rm -rf $(BAD_OUT)/retime_queue && mkdir -p $(BAD_OUT)/retime_queue
	sed "s/in_flight + buffered - {2'd0, m_axis_rep_tvalid} < 3'(SLOTS)/in_flight + buffered < 3'(SLOTS)/" \
	    rtl/prach_report_queue.sv > $(BAD_OUT)/retime_queue/prach_report_queue.sv
	$(call changed,rtl/prach_report_queue.sv,$(BAD_OUT)/retime_queue/prach_report_queue.sv)
	@$(call expect_failure,retime-queue RETIME_OUT=$(BAD_OUT)/retime_queue QUEUE_RETIME_RTL=$(BAD_OUT)/retime_queue/prach_report_queue.sv,$(BAD_OUT)/retime_queue.log,differs)

# a clock gate enable one term short of its registers' load condition
gate-equiv-bad: | $(RELEASE_2_0_DIR)/Makefile
	rm -rf $(BAD_OUT)/gate_rtl && mkdir -p $(BAD_OUT)/gate_rtl
	cp -r $(RELEASE_2_0_DIR)/rtl/. $(BAD_OUT)/gate_rtl/
	$(PYTHON) tests/cases/short_enable.py $(BAD_OUT)/gate_rtl
	@$(call expect_failure,gate-equiv GATE_EQUIV_OUT=$(BAD_OUT)/gate_equiv GATE_EQUIV_RTL=$(BAD_OUT)/gate_rtl,$(BAD_OUT)/gate_equiv.log,register bits differ)

# spare cells: mix, ties and reach
SPARE_DEF ?= $(OUT)/reset_eco.def
SPARE_REACH_UM := 150

.PHONY: spare-check spare-check-bad
spare-check: $(SPARE_DEF)
	$(PYTHON) tests/spare_cells.py --def $(SPARE_DEF) --spares flow/spares.txt --liberty $(IHP_CELL_LIB) \
	    --lef $(IHP_LEFS) --limit $(SPARE_REACH_UM) --optional flop

# the layout with the spare cells west of 1,000 um taken out
spare-check-bad: $(OUT)/reset_eco.def
	mkdir -p $(BAD_OUT)
	$(PYTHON) tests/cases/drop_spares.py $(OUT)/reset_eco.def 1000 > $(BAD_OUT)/west.def
	@$(call expect_failure,spare-check SPARE_DEF=$(BAD_OUT)/west.def,$(BAD_OUT)/spares.log,SPARE FAIL)

# power by unit and by kind, and the load rate of every register group, from a sign-off run
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_OUT ?= $(CHECKS_OUT)/power

.PHONY: power-report power-report-bad
power-report:
	mkdir -p $(POWER_OUT)
	$(PYTHON) flow/power_by_unit.py $(POWER_RUN) --top 25 --groups $(POWER_OUT)/groups.txt > $(POWER_OUT)/power.txt
	cat $(POWER_OUT)/power.txt

# a run without its activity file, and one whose power table has a line cut short
POWER_BAD_OUT ?= $(BAD_OUT)/power
power-report-bad:
	rm -rf $(POWER_BAD_OUT)
	mkdir -p $(POWER_BAD_OUT)/missing/power $(POWER_BAD_OUT)/cut/power $(POWER_BAD_OUT)/cut/activity
	cp $(POWER_RUN)/power/instances.tsv $(POWER_BAD_OUT)/missing/power/
	@$(call expect_failure,power-report POWER_RUN=$(POWER_BAD_OUT)/missing POWER_OUT=$(POWER_BAD_OUT)/missing,$(POWER_BAD_OUT)/missing.log,missing .*activity.tcl)
	cp $(POWER_RUN)/activity/activity.tcl $(POWER_BAD_OUT)/cut/activity/
	awk -F '\t' 'NR == 1000 {print $$1 "\t" $$2 "\t" $$3; next} {print}' $(POWER_RUN)/power/instances.tsv \
	    > $(POWER_BAD_OUT)/cut/power/instances.tsv
	$(call changed,$(POWER_RUN)/power/instances.tsv,$(POWER_BAD_OUT)/cut/power/instances.tsv)
	@$(call expect_failure,power-report POWER_RUN=$(POWER_BAD_OUT)/cut POWER_OUT=$(POWER_BAD_OUT)/cut,$(POWER_BAD_OUT)/cut.log,instances.tsv:1000: cannot parse)

# average DC current density of the supply grid, from a sign-off run's grid analysis with the
# layout that it analysed
DENSITY_RUN ?= build/signoff/$(SIGNOFF_NAME)_140
DENSITY_DEF ?= $(DENSITY_RUN)/layout/final.def
DENSITY_LEFS ?= $(IHP_LEFS)
DENSITY_OUT ?= $(CHECKS_OUT)/density
# cut layers are held per cut as the kit states, and per um2 of cut area with area
DENSITY_CUT_UNIT ?= cut

.PHONY: current-density current-density-bad
current-density:
	mkdir -p $(DENSITY_OUT)
	$(PYTHON) tests/current_density.py --run $(DENSITY_RUN) --def $(DENSITY_DEF) --lef $(DENSITY_LEFS) \
	    --cut-unit $(DENSITY_CUT_UNIT) --report $(DENSITY_OUT)/current_density.txt

# a VDD table with a via line cut short, a run without its VSS table, VDD currents a thousand times
# the run's, a Metal5 segment moved 7.5 um north off its stripe, a via moved 30 um east of its stack,
# a technology LEF without the Metal5 limit, and VDD via currents twice the run's held per um2 of cut area
DENSITY_BAD_OUT ?= $(BAD_OUT)/density
DENSITY_BAD_LEFS = $(abspath $(DENSITY_BAD_OUT))/limit/tech.lef $(wordlist 2,$(words $(IHP_LEFS)),$(IHP_LEFS))
density_bad_check = $(call expect_failure,current-density DENSITY_RUN=$(DENSITY_BAD_OUT)/$(1) DENSITY_DEF=$(DENSITY_DEF) \
    DENSITY_OUT=$(DENSITY_BAD_OUT)/$(1) $(3),$(DENSITY_BAD_OUT)/$(1).log,$(2))

current-density-bad: $(DENSITY_RUN)/ir/VDD.current.csv $(DENSITY_RUN)/ir/VSS.current.csv $(DENSITY_DEF)
	rm -rf $(DENSITY_BAD_OUT)
	mkdir -p $(foreach case,cut missing raised moved stray limit area,$(DENSITY_BAD_OUT)/$(case)/ir)
	$(foreach case,cut raised moved stray limit area,ln -s $(abspath $(DENSITY_RUN))/ir/VSS.current.csv $(DENSITY_BAD_OUT)/$(case)/ir/ &&) true
	$(foreach case,missing limit,ln -s $(abspath $(DENSITY_RUN))/ir/VDD.current.csv $(DENSITY_BAD_OUT)/$(case)/ir/ &&) true
	awk -F , 'NR > 1 && $$1 != $$4 && !done {print $$1 "," $$2 "," $$3 "," $$4 "," $$5; done = 1; next} {print}' \
	    $(DENSITY_RUN)/ir/VDD.current.csv > $(DENSITY_BAD_OUT)/cut/ir/VDD.current.csv
	$(call changed,$(DENSITY_RUN)/ir/VDD.current.csv,$(DENSITY_BAD_OUT)/cut/ir/VDD.current.csv)
	@$(call density_bad_check,cut,VDD.current.csv:[0-9]*: cannot parse)
	@$(call density_bad_check,missing,missing .*VSS.current.csv)
	awk -F , -v OFS=, 'NR > 1 {$$7 = sprintf("%.4e", $$7 * 1000)} {print}' \
	    $(DENSITY_RUN)/ir/VDD.current.csv > $(DENSITY_BAD_OUT)/raised/ir/VDD.current.csv
	$(call changed,$(DENSITY_RUN)/ir/VDD.current.csv,$(DENSITY_BAD_OUT)/raised/ir/VDD.current.csv)
	@$(call density_bad_check,raised,over: VDD TopMetal1)
	awk -F , -v OFS=, '$$1 == "Metal5" && $$4 == "Metal5" && !done {$$3 += 7.5; $$6 += 7.5; done = 1} {print}' \
	    $(DENSITY_RUN)/ir/VDD.current.csv > $(DENSITY_BAD_OUT)/moved/ir/VDD.current.csv
	$(call changed,$(DENSITY_RUN)/ir/VDD.current.csv,$(DENSITY_BAD_OUT)/moved/ir/VDD.current.csv)
	@$(call density_bad_check,moved,Metal5 segment .* matches no supply wire of VDD)
	awk -F , -v OFS=, '$$1 == "Metal1" && $$4 == "Metal2" && !done {$$2 += 30; $$5 += 30; done = 1} {print}' \
	    $(DENSITY_RUN)/ir/VDD.current.csv > $(DENSITY_BAD_OUT)/stray/ir/VDD.current.csv
	$(call changed,$(DENSITY_RUN)/ir/VDD.current.csv,$(DENSITY_BAD_OUT)/stray/ir/VDD.current.csv)
	@$(call density_bad_check,stray,Metal1 to Metal2 via .* matches no via of VDD)
	sed '/^LAYER Metal5/,/^END Metal5/{/DCCURRENTDENSITY/d}' $(IHP_TECH_LEF) > $(DENSITY_BAD_OUT)/limit/tech.lef
	$(call changed,$(IHP_TECH_LEF),$(DENSITY_BAD_OUT)/limit/tech.lef)
	@$(call density_bad_check,limit,layer Metal5 has no DCCURRENTDENSITY,DENSITY_LEFS="$(DENSITY_BAD_LEFS)")
	awk -F , -v OFS=, 'NR > 1 && $$1 != $$4 {$$7 = sprintf("%.4e", $$7 * 2)} {print}' \
	    $(DENSITY_RUN)/ir/VDD.current.csv > $(DENSITY_BAD_OUT)/area/ir/VDD.current.csv
	$(call changed,$(DENSITY_RUN)/ir/VDD.current.csv,$(DENSITY_BAD_OUT)/area/ir/VDD.current.csv)
	@$(call density_bad_check,area,over: VDD Via1,DENSITY_CUT_UNIT=area)
