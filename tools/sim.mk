# runs without delays, the kit models after the sources
SIM_OPTIONS = sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS)

# $(1) top module, $(2) sources and plusargs, $(3) log
sim_ihp = PDK_ROOT=$(PDK_ROOT) $(SIM) $(SIM_OPTIONS) --top $(1) $(2) -f tb/ihp_models.f > $(3) 2>&1 \
    || (tail -20 $(3); exit 1)
sim_sky130 = PDK_ROOT=$(PDK_ROOT) $(SIM) $(SIM_OPTIONS) --top $(1) $(2) -f tb/sky130_models.f > $(3) 2>&1 \
    || (tail -20 $(3); exit 1)

# Runs in two states, every register and memory below module $(2) starting from values drawn with
# seed $(3), as after a power-up, and the rest of the testbench in four states.
# $(1) top module, $(2) module, $(3) seed, $(4) sources and plusargs, $(5) log
sim_ihp_random = PDK_ROOT=$(PDK_ROOT) $(SIM) $(SIM_OPTIONS) --two-state=random:$(3) --two-state-module $(2) \
    --top $(1) $(4) -f tb/ihp_models.f > $(5) 2>&1 || (tail -20 $(5); exit 1)

# Runs with the delays of an SDF file and the kit models' timing checks, which FUNCTIONAL would take
# out of the macro models. A violation sets the cell's notifier, so that the register goes to X, and
# is written to the report. The wires into the output ports get their delays too, and the finer
# precision keeps the SDF's 0.1 ps and a half period of 7.143 ns.
SIM_SDF_OPTIONS = sim --timescale 1ns/100fs -tchk_xgen -sdf_port_wires --threads 1 --build-threads 1

# $(1) top module, $(2) sources and plusargs, $(3) min, typ or max, $(4) scope=SDF, $(5) violation report, $(6) log
sim_ihp_sdf = PDK_ROOT=$(PDK_ROOT) $(SIM) $(SIM_SDF_OPTIONS) --top $(1) $(2) -f tb/ihp_models.f -U FUNCTIONAL \
    -sdf $(3):$(4) -tchk_report $(5) > $(6) 2>&1 || (tail -20 $(6); exit 1)

# the annotation summary and the violation report of such a run, read into a result or a table
sim_sdf_report = python3 tools/sim_sdf_report.py
