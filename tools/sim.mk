# runs without delays, the kit models after the sources
SIM_OPTIONS = sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS)

# $(1) top module, $(2) sources and plusargs, $(3) log
sim_ihp = PDK_ROOT=$(PDK_ROOT) $(SIM) $(SIM_OPTIONS) --top $(1) $(2) -f tb/ihp_models.f > $(3) 2>&1 \
    || (tail -20 $(3); exit 1)
sim_sky130 = PDK_ROOT=$(PDK_ROOT) $(SIM) $(SIM_OPTIONS) --top $(1) $(2) -f tb/sky130_models.f > $(3) 2>&1 \
    || (tail -20 $(3); exit 1)
