# Tool commands of the project's own checks (scripts/checks.mk)

ifndef TOOLS_CHECKS_MK
TOOLS_CHECKS_MK := 1

CHECK_THREADS ?= 2
CHECKS_BUILD ?= build/checks

# Simulation models without delays of the kit's cells, written from their
# Liberty. Clock gates get none, so tb/icg_model.sv stands in for ICGx1.
# $(call cell_models,output,Liberty files)
cell_models = gatesyn models $(addprefix --lib ,$(2)) -o $(1)

# four-state simulation (Poppy): $(CHECK_SIM) FILES $(CHECK_SIM_TOP) TOP PLUSARGS
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(CHECKS_BUILD)/sim_cache
CHECK_SIM_TOP = --top

# timing and power scripts of OpenROAD commands (laypnr)
CHECK_STA = laypnr -exit -no_splash -threads $(CHECK_THREADS)

endif
