# Four-state simulator for the testbench runs: $(SIM_CMD) FILES $(SIM_TOP) TOP PLUSARGS

BENCH_DIR ?= build/bench
SIM_CMD ?= poppy sim --cache $(BENCH_DIR)/sim/cache
SIM_TOP ?= --top
