# Installed tools and the commands through which the flow calls them

ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# identities that enter each stage's content key
SYNTH_ID := $(shell gatesyn --version 2>/dev/null)
PNR_ID := $(shell laypnr --version 2>/dev/null)
SIM_ID := $(shell poppy --version 2>/dev/null)
EQUIV_ID := $(shell eqcheck --version 2>/dev/null)

# synthesis (gatesyn): $(call synthesize,top,RTL files,SDC,output folder); a target may set
# SYNTH_EFFORT (low, medium, high, max), SYNTH_TRIES (seeded builds, the best
# kept) and SYNTH_WEAK_CELLS (1 frees the xp cells) for its own netlist
synthesize = SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TRIES=$(SYNTH_TRIES) SYNTH_WEAK_CELLS=$(SYNTH_WEAK_CELLS) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) THREADS=$(THREADS) \
  gatesyn --run-record $(4)/synth.run.json tools/synth.tcl

# a metal-only patch mapped onto the spare cells' functions (gatesyn):
# $(call map_patch,top,patch Verilog,output folder,spare masters)
map_patch = PATCH_TOP=$(1) PATCH_RTL=$(2) PATCH_OUT=$(3) PATCH_CELLS="$(4)" \
  gatesyn --run-record $(3)/map.run.json tools/synth_patch.tcl

# place and route (laypnr), on scripts of OpenROAD commands
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_HOOK := tools/hooks/pnr.tcl
export PNR_HOOK

# simulation (Poppy)
SIM = poppy sim

# equivalence (eqcheck) of a layout netlist against the RTL:
# $(call equivalence,top,RTL files,netlist,work folder,hints folder)
equivalence = THREADS=$(THREADS) tools/equiv.sh $(1) "$(2)" $(3) $(4) $(5)

# one-line summaries of a tool log: $(call synth_summary,log), $(call route_summary,log)
synth_summary = grep -h "FLOW-040" $(1)
route_summary = grep -h "GRT-9011\|GRT-9038" $(1) | tail -2

# the installed tools that the flow calls
INSTALLED_TOOLS := gatesyn laypnr poppy eqcheck

TOOLS_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

.PHONY: tools-check
tools-check:
	@for command in $(INSTALLED_TOOLS); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

.DEFAULT_GOAL := $(TOOLS_PREVIOUS_GOAL)

endif
