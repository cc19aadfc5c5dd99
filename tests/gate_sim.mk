# gate-level simulation of the routed netlists with the timer's delays

GATE_SIM_OUT ?= build/gate_sim
GATE_SIM_FOOTPRINTS ?= strip compact
GATE_SIM_CORNERS ?= slow fast
GATE_SIM_CASES ?= port core_reset ing_reset axil_reset
GATE_SIM_PERIOD := 7.143
GATE_SIM_ING_PERIOD := 8.138
GATE_SIM_AXIL_PERIOD := 14.286
# The testbench acts 1.7 ns later in the block's cycle, at 5.3 ns after the clk edge, between the
# last report output (4.6 ns at the slow corner) and the latest tready that the next edge takes,
# and 8.1 ns after the rising edge of axil_clk_out, within the 8.3 ns AXI4-Lite input budget.
GATE_SIM_ADVANCE := 1.7
GATE_SIM_AXIL_FALL := 4.5
GATE_SIM_LIST := tests/gate_sim_async.txt
GATE_SIM_BENCH = tests/gate_sim_wrapper.sv $(BENCH_FILES)
gate_sim_db_strip := $(STRIP_OUT)
gate_sim_db_compact := $(COMPACT_OUT)
gate_sim_footprint_strip :=
gate_sim_footprint_compact := compact

# The slow corner is timed on its late delays and the fast corner on its early ones.
gate_sim_delay_slow := max
gate_sim_delay_fast := min

.PHONY: gate-sim gate-sim-bad $(foreach footprint,strip compact,gate-sim-$(footprint) gate-sim-$(footprint)-sdf)

# every footprint is run, also after one has failed
gate-sim:
	status=0; for footprint in $(GATE_SIM_FOOTPRINTS); do \
	    $(MAKE) --no-print-directory gate-sim-$$footprint || status=1; \
	done; \
	cat $(foreach footprint,$(GATE_SIM_FOOTPRINTS),$(GATE_SIM_OUT)/$(footprint)/*.result) 2>/dev/null; \
	exit $$status

# the two-cell workload on the RTL, whose reports each netlist must repeat
$(GATE_SIM_OUT)/rtl/port.log: $(RTL_IHP) $(BENCH_FILES)
	mkdir -p $(GATE_SIM_OUT)/rtl
	$(call sim_ihp,prach_tb,$(RTL_IHP) $(BENCH_FILES) +test=port +period_ns=$(GATE_SIM_PERIOD),$@.run)
	grep -q '^BENCH PASS' $@.run
	mv $@.run $@

# The layout stages are never remade here, so the routed database is only read, and it must be
# no older than the netlist and the extraction that the runs take from it. A footprint's runs start
# when its SDF files are written, THREADS at a time.
define gate_sim_footprint_rules
gate-sim-$(1)-sdf:
	@db=$(gate_sim_db_$(1)); for file in reset_eco.odb reset_eco.v reset_eco.spef; do \
	    test -f $$$$db/$$$$file || { echo "GATE SIM FAIL $(1): no $$$$db/$$$$file, the routed database is missing"; exit 1; }; \
	done; \
	test ! $$$$db/reset_eco.odb -nt $$$$db/reset_eco.v || { echo "GATE SIM FAIL $(1): $$$$db/reset_eco.v is older than $$$$db/reset_eco.odb"; exit 1; }
	mkdir -p $(GATE_SIM_OUT)/$(1)
	sed 's/^module prach_top (/module prach_top_layout (/' $(gate_sim_db_$(1))/reset_eco.v > $(GATE_SIM_OUT)/$(1)/layout.v
	grep -q '^module prach_top_layout (' $(GATE_SIM_OUT)/$(1)/layout.v
	$$(foreach corner,$(GATE_SIM_CORNERS),$$(call gate_sim_sdf_run,$(1),$$(corner)) &&) true

gate-sim-$(1): gate-sim-$(1)-sdf $(GATE_SIM_OUT)/rtl/port.log
	rm -f $(GATE_SIM_OUT)/$(1)/*.result
	$(MAKE) --no-print-directory -k -j$(THREADS) $(foreach corner,$(GATE_SIM_CORNERS),$(foreach case,$(GATE_SIM_CASES),\
	    $(GATE_SIM_OUT)/$(1)/$(corner)_$(case).result)) > $(GATE_SIM_OUT)/$(1)/runs.log 2>&1; status=$$$$?; \
	cat $(GATE_SIM_OUT)/$(1)/runs.log; echo "== $(1)"; \
	cat $(GATE_SIM_OUT)/$(1)/*.result 2>/dev/null; \
	exit $$$$status
endef

# $(1) footprint, $(2) corner
gate_sim_sdf_run = $(LAYOUT_ENV) FLOW_OUT=$(GATE_SIM_OUT)/$(1) FOOTPRINT=$(gate_sim_footprint_$(1)) \
    CLK_PERIOD_NS=$(GATE_SIM_PERIOD) SDF_CORNER=$(2) SDF_DB=$(gate_sim_db_$(1))/reset_eco.odb SDF_SPEF=$(gate_sim_db_$(1))/reset_eco.spef \
    SDF_FILE=$(GATE_SIM_OUT)/$(1)/$(2).sdf $(call pnr_run,flow/sdf.tcl,$(GATE_SIM_OUT)/$(1)/sdf_$(2).log) && \
    $(PYTHON) tests/gate_sim_async.py --liberty $(IHP_LIBS) --netlist $(gate_sim_db_$(1))/reset_eco.v --list $(GATE_SIM_LIST) \
    --sdf $(GATE_SIM_OUT)/$(1)/$(2).sdf --out $(GATE_SIM_OUT)/$(1)/$(2)_async.sdf > $(GATE_SIM_OUT)/$(1)/async_$(2).log 2>&1 \
    || { cat $(GATE_SIM_OUT)/$(1)/async_$(2).log; exit 1; }; tail -n 1 $(GATE_SIM_OUT)/$(1)/async_$(2).log

$(foreach footprint,strip compact,$(eval $(call gate_sim_footprint_rules,$(footprint))))

# one run: $(GATE_SIM_OUT)/FOOTPRINT/CORNER_CASE.result
gate_sim_footprint = $(firstword $(subst /, ,$(1)))
gate_sim_corner = $(firstword $(subst _, ,$(notdir $(1))))
gate_sim_case = $(patsubst $(gate_sim_corner)_%,%,$(notdir $(1)))
GATE_SIM_SDF ?=
gate_sim_sdf = $(or $(GATE_SIM_SDF),$(GATE_SIM_OUT)/$(gate_sim_footprint)/$(gate_sim_corner)_async.sdf)
gate_sim_run = $(call sim_ihp_sdf,prach_tb,$(GATE_SIM_OUT)/$(gate_sim_footprint)/layout.v $(GATE_SIM_BENCH) \
    +test=$(gate_sim_case) +period_ns=$(GATE_SIM_PERIOD) +clock_advance_ns=$(GATE_SIM_ADVANCE) +axil_fall_delay_ns=$(GATE_SIM_AXIL_FALL),$(gate_sim_delay_$(gate_sim_corner)),prach_tb.dut.u_layout=$(gate_sim_sdf),$(GATE_SIM_OUT)/$(1).violations,$(GATE_SIM_OUT)/$(1).log)
gate_sim_name = $(gate_sim_footprint) $(gate_sim_corner) $(gate_sim_case)

$(GATE_SIM_OUT)/%.result: FORCE
	@test -f $(call gate_sim_sdf,$*) || { echo "GATE SIM FAIL $(call gate_sim_name,$*): no $(call gate_sim_sdf,$*)"; exit 1; }
	@rm -f $@; start=$$(date +%s); \
	$(call gate_sim_run,$*) || true; \
	seconds=$$(($$(date +%s) - start)); status=0; \
	$(sim_sdf_report) --name "$(call gate_sim_name,$*)" --log $(GATE_SIM_OUT)/$*.log \
	    --violations $(GATE_SIM_OUT)/$*.violations --seconds $$seconds --period clk=$(GATE_SIM_PERIOD) \
	    ing_clk=$(GATE_SIM_ING_PERIOD) axil_clk=$(GATE_SIM_AXIL_PERIOD) > $(GATE_SIM_OUT)/$*.check || status=1; \
	$(if $(filter port,$(call gate_sim_case,$*)),$(PYTHON) tests/port_reports.py rtl=$(GATE_SIM_OUT)/rtl/port.log \
	    gate=$(GATE_SIM_OUT)/$*.log >> $(GATE_SIM_OUT)/$*.check || status=1;) \
	cat $(GATE_SIM_OUT)/$*.check; \
	grep -h '^GATE SIM\|^port reports' $(GATE_SIM_OUT)/$*.check > $@.part; \
	test $$status -eq 0 && mv $@.part $@

FORCE:

# the strip's slow SDF with the wire into one bank read word register 8 ns longer, more than the
# period, so that the register takes the bank's word a cycle late on the two-cell workload
GATE_SIM_BAD_OUT ?= $(GATE_SIM_OUT)/bad
GATE_SIM_BAD_PIN := u_bank_port0/read_word[0]$$_DFF_P_/D
gate-sim-bad:
	test -f $(GATE_SIM_OUT)/strip/slow_async.sdf || $(MAKE) --no-print-directory gate-sim-strip-sdf GATE_SIM_CORNERS=slow
	test -f $(GATE_SIM_OUT)/rtl/port.log || $(MAKE) --no-print-directory $(GATE_SIM_OUT)/rtl/port.log
	mkdir -p $(GATE_SIM_BAD_OUT)/strip
	$(PYTHON) tests/cases/long_path.py '$(GATE_SIM_BAD_PIN)' 8.0 < $(GATE_SIM_OUT)/strip/slow_async.sdf \
	    > $(GATE_SIM_BAD_OUT)/slow_long_path.sdf
	$(call changed,$(GATE_SIM_OUT)/strip/slow_async.sdf,$(GATE_SIM_BAD_OUT)/slow_long_path.sdf)
	mkdir -p $(GATE_SIM_BAD_OUT)/rtl
	cp $(GATE_SIM_OUT)/strip/layout.v $(GATE_SIM_BAD_OUT)/strip/
	cp $(GATE_SIM_OUT)/rtl/port.log $(GATE_SIM_BAD_OUT)/rtl/
	@$(call expect_failure,$(GATE_SIM_BAD_OUT)/strip/slow_port.result GATE_SIM_OUT=$(GATE_SIM_BAD_OUT) \
	    GATE_SIM_SDF=$(GATE_SIM_BAD_OUT)/slow_long_path.sdf,$(GATE_SIM_BAD_OUT)/gate_sim.log,GATE SIM FAIL strip slow port)

# The simulator's timing checks and delays on a cell of each check kind: the checks that report a
# violation and the times at which the paths' outputs change must be those of the case's table.
GATE_SIM_PROBE_OUT ?= $(GATE_SIM_OUT)/probe
GATE_SIM_PROBE_SDF ?= tests/cases/timing_check_probe.sdf
.PHONY: gate-sim-probe gate-sim-probe-bad
gate-sim-probe:
	mkdir -p $(GATE_SIM_PROBE_OUT)
	$(call sim_ihp_sdf,timing_check_probe,tests/cases/timing_check_probe.sv,max,timing_check_probe=$(GATE_SIM_PROBE_SDF),$(GATE_SIM_PROBE_OUT)/probe.violations,$(GATE_SIM_PROBE_OUT)/probe.log)
	$(sim_sdf_report) --name probe --log $(GATE_SIM_PROBE_OUT)/probe.log --violations $(GATE_SIM_PROBE_OUT)/probe.violations \
	    --scope timing_check_probe --table $(GATE_SIM_PROBE_OUT)/probe.txt
	diff tests/cases/timing_check_probe.txt $(GATE_SIM_PROBE_OUT)/probe.txt \
	    || { echo "GATE SIM PROBE FAIL: the simulator's checks or delays differ from tests/cases/timing_check_probe.txt"; exit 1; }
	@echo "gate sim probe: the checks that fire and the path delays are those of tests/cases/timing_check_probe.txt"

# the probe's SDF without the limit of the $setup cell, whose check then never reports
gate-sim-probe-bad:
	mkdir -p $(GATE_SIM_OUT)/bad
	grep -v 'INSTANCE u_setup)' tests/cases/timing_check_probe.sdf > $(GATE_SIM_OUT)/bad/probe.sdf
	$(call changed,tests/cases/timing_check_probe.sdf,$(GATE_SIM_OUT)/bad/probe.sdf)
	@$(call expect_failure,gate-sim-probe GATE_SIM_PROBE_OUT=$(GATE_SIM_OUT)/bad/probe GATE_SIM_PROBE_SDF=$(GATE_SIM_OUT)/bad/probe.sdf,$(GATE_SIM_OUT)/bad/probe.log,GATE SIM PROBE FAIL)
