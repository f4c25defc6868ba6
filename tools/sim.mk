# SIMULATION
# Runs are four-state from X, on four threads with a fixed seed, and exit 1 on
# $error or a failed assertion. $(call sim_run,TOP,FILE_LIST)
SIM_THREADS ?= 4
sim_run = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 --top $(1) -f $(2)

# Netlists run on the kit's cell models without their timing.
sim_gate_run = $(call sim_run,$(1),$(2)) -nospecify
