# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
    || (tail -20 $(1)/synth.log; exit 1)

# place and route, with OpenROAD's commands
PNR := laypnr
pnr_run = $(PNR) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 \
    || (tail -20 $(2); exit 1)

# simulation
SIM := poppy

# equivalence, with the reference and the job written by the script
EQUIV_SCRIPTS := tools/equiv.sh tools/equiv_common.sh tools/equiv_netlist.tcl
equiv_run = tools/equiv.sh > $(1) 2>&1 || { tail -20 $(1); exit 1; }; tail -1 $(1)

# equivalence of two releases' RTL, with the new clock gates as load enables
GATE_EQUIV_SCRIPTS := tools/gate_equiv.sh tools/equiv_common.sh tools/gate_equiv_report.py
gate_equiv_run = tools/gate_equiv.sh > $(1) 2>&1 || { cat $(1); exit 1; }; cat $(1)
