# The project's own checks, for what the sign-off command does not measure

include tools/tools.mk
include tools/checks.mk

HOPPER_BUILD ?= build/hopper
TOP_BUILD ?= build/top
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The last layout file of a level: final.EXT, else the highest stage's.
# $(call newest,folder,extension)
newest = $(firstword $(wildcard $(1)/final.$(2)) $(shell ls $(1)/[0-9]*_*.$(2) 2>/dev/null | sort -V | tail -1))

HOPPER_SCAN_NETLIST ?= $(HOPPER_BUILD)/8_scan_stitch.v
TOP_SCAN_NETLIST ?= $(TOP_BUILD)/7_scan_stitch.v
HOPPER_LAYOUT ?= $(call newest,$(HOPPER_BUILD),def)
TOP_LAYOUT ?= $(call newest,$(TOP_BUILD),def)

CHECK_RTL := rtl/bhs_pkg.sv $(filter-out rtl/bhs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the testbench folder of the revision under check
CHECK_BENCH ?= tb
MACRO_MODELS := tb/icg_model.sv tb/fakeram_256x128.sv tb/fakeram7_128x64.sv \
  tb/fakeregfile_128x64.sv tb/fakeregfile_64x64.sv

OWN_CHECKS := scan-shift xprop slvt-share flat-timing clock-tree idle-power

.PHONY: own-checks own-checks-fault $(OWN_CHECKS) $(addsuffix -fault,$(OWN_CHECKS)) \
  scan-shift-hopper scan-shift-top

# every check, going on after a failure
own-checks own-checks-fault:
	@failed=0; \
	for check in $(if $(filter %-fault,$@),$(addsuffix -fault,$(OWN_CHECKS)),$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk $$check || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of $(words $(OWN_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]

# A damaged input must end the check with a FAIL line and a non-zero exit.
# $(call expect_failure,command,log)
define expect_failure
	@mkdir -p $(dir $(2))
	@( $(1) ) > $(2) 2>&1; status=$$?; tail -1 $(2); \
	if [ $$status -ne 0 ] && tail -1 $(2) | grep -q ' FAIL$$'; then \
	  echo "refused as it must be"; \
	else \
	  echo "passed a damaged input, see $(2)"; exit 1; \
	fi
endef

# A tool run whose log holds the check's own lines, each starting with its
# name, and ends with its verdict line. No verdict is a failure.
# $(call tool_check,name,command,log)
tool_check = mkdir -p $(dir $(3)); $(2) > $(3) 2>&1; status=$$?; \
  grep -a '^$(1)  ' $(3); line=$$(grep -a '^$(1): ' $(3) | tail -1); \
  if [ -z "$$line" ]; then echo "$(1): no verdict (exit $$status), see $(3) FAIL"; exit 1; fi; \
  echo "$$line"; [ $$status -eq 0 ] && [ "$${line%PASS}" != "$$line" ]

# cell models for simulation, from the TT Liberty of every threshold voltage
CELL_MODELS := $(CHECKS_BUILD)/models/cells.v
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(CELL_MODELS): tools/checks.mk
	@mkdir -p $(dir $@)
	@$(call cell_models,$@,$(CELL_LIBS)) > $(dir $@)cells.log 2>&1 \
	  || { echo "cell models: none written, see $(dir $@)cells.log FAIL"; rm -f $@; exit 1; }

# scan shift through every chain of the stitched netlists
scan_shift = CHECK_SIM="$(CHECK_SIM)" CHECK_SIM_TOP="$(CHECK_SIM_TOP)" python3 scripts/scan_shift.py \
  --models $(CELL_MODELS) $(addprefix --macros ,$(MACRO_MODELS)) --bench tests/cases/scan_shift.sv

scan_shift_hopper = $(scan_shift) --level hopper --top bhs_hopper --bench-top scan_shift_hopper \
  --bench tests/cases/scan_shift_hopper.sv --out $(CHECKS_BUILD)/scan_shift/hopper

scan_shift_top = $(scan_shift) --level top --top bhs_top --bench-top scan_shift_top \
  --bench tests/cases/scan_shift_top.sv --out $(CHECKS_BUILD)/scan_shift/top

scan-shift: scan-shift-hopper scan-shift-top

scan-shift-hopper: $(CELL_MODELS)
	@$(scan_shift_hopper) --netlist $(HOPPER_SCAN_NETLIST)

scan-shift-top: $(CELL_MODELS)
	@$(scan_shift_top) --netlist $(TOP_SCAN_NETLIST) --netlist $(HOPPER_SCAN_NETLIST)

# One scan flop has SE tied low: the trace still counts it, the shift must not pass it.
scan-shift-fault: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/fault
	sed "0,/\.SE(scan_en)/s//.SE(1'b0)/" $(HOPPER_SCAN_NETLIST) > $(CHECKS_BUILD)/fault/scan_enable_low.v
	$(call expect_failure,$(scan_shift_hopper) --netlist $(CHECKS_BUILD)/fault/scan_enable_low.v \
	  --out $(CHECKS_BUILD)/fault/scan_shift,$(CHECKS_BUILD)/fault/scan_shift.log)

# control outputs known after reset, in four states
xprop_run = $(call tool_check,xprop,$(CHECK_SIM) $(1) tests/cells/tie_cells.sv $(MACRO_MODELS) tests/cases/xprop_tb.sv $(CHECK_SIM_TOP) xprop_tb,$(2))

xprop:
	@$(call xprop_run,$(CHECK_RTL),$(CHECKS_BUILD)/xprop/xprop.log)

# bm_ready loses its reset, so it is unknown for the whole reset.
xprop-fault:
	@rm -rf $(CHECKS_BUILD)/fault/rtl && mkdir -p $(CHECKS_BUILD)/fault/rtl
	cp $(CHECK_RTL) $(CHECKS_BUILD)/fault/rtl/
	sed -i "s/bm_ready <= 1'b0;/bm_ready <= bm_ready;/" $(CHECKS_BUILD)/fault/rtl/bhs_top_ingress.sv
	$(call expect_failure,$(call xprop_run,$(addprefix $(CHECKS_BUILD)/fault/,$(CHECK_RTL)),$(CHECKS_BUILD)/fault/xprop_sim.log),$(CHECKS_BUILD)/fault/xprop.log)

# SLVT share of each level and of the die
slvt_share = python3 scripts/slvt_share.py $(addprefix --lef ,$(CELL_LEFS)) --die bhs_top

slvt-share:
	@$(slvt_share) --level bhs_hopper=$(HOPPER_LAYOUT) --level bhs_top=$(TOP_LAYOUT)

# Every RVT cell of the hopper becomes its SLVT twin.
slvt-share-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(HOPPER_SCAN_NETLIST) > $(CHECKS_BUILD)/fault/all_slvt.v
	$(call expect_failure,$(slvt_share) --level bhs_hopper=$(CHECKS_BUILD)/fault/all_slvt.v \
	  --level bhs_top=$(TOP_SCAN_NETLIST),$(CHECKS_BUILD)/fault/slvt_share.log)

# flat timing of the routed levels, both modes at SS and FF
FLAT_TOP_NETLIST ?= $(call newest,$(TOP_BUILD),v)
FLAT_HOPPER_NETLIST ?= $(call newest,$(HOPPER_BUILD),v)
FLAT_CORNERS ?= SS FF

# The extraction of each level's whole sign-off run comes first, so that flat
# timing and the top's sign-off read the same wires. The router's own SPEF is
# the last resort.
TOP_SPEF ?= $(TOP_BUILD)/so_full/parasitics/CORNER.spef $(TOP_BUILD)/signoff/parasitics/CORNER.spef \
  build/signoff/bhs_top/parasitics/CORNER.spef $(TOP_BUILD)/final.spef
HOPPER_SPEF ?= $(HOPPER_BUILD)/so_full/parasitics/CORNER.spef $(HOPPER_BUILD)/signoff/parasitics/CORNER.spef \
  build/signoff/bhs_hopper/parasitics/CORNER.spef $(HOPPER_BUILD)/final.spef

flat_env = THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  HOPPER_NETLIST=$(FLAT_HOPPER_NETLIST) TOP_SPEF="$(TOP_SPEF)" HOPPER_SPEF="$(HOPPER_SPEF)"

# One session a corner, as in sign-off, because each corner's port budgets
# count from that corner's own mean arrival. The verdict reads every
# corner's result line from the log.
# $(call flat_timing,report folder,more settings,corners if not FLAT_CORNERS)
flat_timing = $(call tool_check,flat-timing,( $(foreach corner,$(or $(3),$(FLAT_CORNERS)),$(flat_env) $(2) CORNERS=$(corner) \
  SDC_FUNC=constraints/bhs_top_func.sdc SDC_SHIFT=constraints/bhs_top_shift.sdc REPORTS=$(1) \
  $(CHECK_STA) scripts/flat_timing.tcl;) python3 scripts/flat_verdict.py $(1)/timing.log $(or $(3),$(FLAT_CORNERS)) ),$(1)/timing.log)

flat-timing:
	@$(call flat_timing,$(CHECKS_BUILD)/flat_timing)

# Two damaged inputs must be refused: the routed levels with no parasitics at
# all, and a hopper SPEF that lacks one loaded net (the QN net of a copy
# descriptor flop), at SS alone.
FAULT_NET := _00839_
FAULT_SPEF := $(CHECKS_BUILD)/fault/hopper_SS.spef

flat-timing-fault:
	$(call expect_failure,$(call flat_timing,$(CHECKS_BUILD)/fault/flat_timing,TOP_SPEF=none HOPPER_SPEF=none),\
	  $(CHECKS_BUILD)/fault/flat_timing.log)
	@mkdir -p $(CHECKS_BUILD)/fault
	awk -v net='$(FAULT_NET)' '$$2 == net && /^\*[0-9]+ / { index_name = $$1 } \
	  index_name != "" && $$1 == "*D_NET" && $$2 == index_name { skipping = 1; removed = 1 } \
	  !skipping { print } skipping && $$1 == "*END" { skipping = 0 } \
	  END { if (!removed) { print "no net " net " to remove" > "/dev/stderr"; exit 1 } }' \
	  $(firstword $(wildcard $(subst CORNER,SS,$(HOPPER_SPEF)))) > $(FAULT_SPEF)
	$(call expect_failure,$(call flat_timing,$(CHECKS_BUILD)/fault/flat_timing_net,\
	  HOPPER_SPEF=$(FAULT_SPEF:_SS.spef=_CORNER.spef),SS),$(CHECKS_BUILD)/fault/flat_timing_net.log)

# clock insertion and skew of the routed levels at SS, and clock-gate levels inside the hoppers
# $(call clock_tree,report folder,more settings)
clock_tree = $(call tool_check,clock-tree,$(flat_env) $(2) CORNERS=SS SDC_FUNC=constraints/bhs_top_func.sdc \
  $(CHECK_STA) scripts/clock_tree.tcl,$(1)/clock_tree.log)

clock-tree:
	@$(call clock_tree,$(CHECKS_BUILD)/clock_tree)

clock-tree-fault:
	$(call expect_failure,$(call clock_tree,$(CHECKS_BUILD)/fault/clock_tree,TOP_SPEF=none HOPPER_SPEF=none),\
	  $(CHECKS_BUILD)/fault/clock_tree.log)

# idle against full-load standard-cell power at TT, from gate-level runs of the testbench
# $(call idle_power,output folder,hopper netlist)
idle_power = CHECK_SIM="$(CHECK_SIM)" CHECK_SIM_TOP="$(CHECK_SIM_TOP)" CHECK_STA="$(CHECK_STA)" $(flat_env) \
  $(if $(IDLE_LIMIT_PCT),IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT)) \
  HOPPER_NETLIST=$(2) CORNERS=TT SDC_FUNC=constraints/bhs_top_func.sdc python3 scripts/idle_power.py \
  --models $(CELL_MODELS) $(addprefix --macros ,$(MACRO_MODELS)) --bench rtl/bhs_pkg.sv --bench $(CHECK_BENCH)/bhs_model.sv \
  --bench $(CHECK_BENCH)/bhs_tb.sv --bench tests/cases/power_dump.sv --netlist $(2) --netlist $(FLAT_TOP_NETLIST) \
  --power-script scripts/idle_power.tcl --out $(1)

idle-power: $(CELL_MODELS)
	@$(call idle_power,$(CHECKS_BUILD)/idle_power,$(FLAT_HOPPER_NETLIST))

# Every clock gate of the hopper is held open, as if its enable were tied high.
idle-power-fault: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/fault
	sed "s/\.ENA([^)]*)/.ENA(1'b1)/" $(FLAT_HOPPER_NETLIST) > $(CHECKS_BUILD)/fault/gates_open.v
	$(call expect_failure,$(call idle_power,$(CHECKS_BUILD)/fault/idle_power,$(CHECKS_BUILD)/fault/gates_open.v),\
	  $(CHECKS_BUILD)/fault/idle_power.log)
