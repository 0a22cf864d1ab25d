# Gossau-BHS: bench, models, layout of both levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/route.mk
include flow/top.mk
# The bench's own list of RTL files has no place for the revision byte's
# wrapper and its tie cells, which the top's register space instantiates, so
# the list is set here in full ahead of the bench's rules.
override BENCH_RTL := rtl/bhs_pkg.sv rtl/bhs_clock_gate.sv rtl/bhs_sync.sv \
  rtl/bhs_ram_group.sv rtl/bhs_ram_plan.sv rtl/bhs_rf_128x64.sv rtl/bhs_rf_64x64.sv \
  rtl/bhs_hop_find_first.sv rtl/bhs_hop_free_pool.sv rtl/bhs_hop_alloc.sv rtl/bhs_hop_node_pool.sv \
  rtl/bhs_hop_enqueue.sv rtl/bhs_hop_footprints.sv rtl/bhs_hop_copy.sv rtl/bhs_hop_credit.sv \
  rtl/bhs_hop_release_queue.sv rtl/bhs_hop_queue.sv rtl/bhs_hop_pick.sv rtl/bhs_hop_dwell.sv \
  rtl/bhs_hop_ingress.sv rtl/bhs_hop_regs.sv rtl/bhs_hopper.sv \
  rtl/bhs_top_reset.sv rtl/bhs_top_ingress.sv rtl/bhs_top_release.sv rtl/bhs_top_slot.sv \
  tests/cells/tie_cells.sv rtl/bhs_top_revision.sv \
  rtl/bhs_top_regs.sv rtl/bhs_reg_front.sv rtl/bhs_reg_core.sv rtl/bhs_top.sv
include tb/bench.mk
include eco/aging.mk
include eco/flow.mk
include eco/top.mk
include eco/metal.mk
include eco/slot_status.mk
include eco/rev02.mk
include scripts/checks.mk
include models/model.mk
include flow/handoff.mk

CI_OUT := build/ci

# The tops' configurations read their testbench from the patched copies.
function-top mutants coverage early-top top-early top-timing top-signoff: $(SLOT_STATUS_DIR)/base/revision
function-top-aging aging-top-signoff: $(SLOT_STATUS_DIR)/aging/revision

.PHONY: signoff signoff-bumps help check check-list function-top function-hopper function-hopper-aging function-top-aging mutants coverage early-hopper early-top

help:
	@echo "make check         the checks that run on every landing (.ci/run)"
	@echo "make bench         every testbench run in the fast simulator"
	@echo "make bench-sim     every testbench run in the four-state simulator"
	@echo "make model         the Murphi models (outside CI)"
	@echo "make hopper-place  hopper from synthesis to detailed placement"
	@echo "make top-place     top from synthesis to detailed placement"
	@echo "make signoff       both levels from a clean checkout to GDS, the sign-off command at each, and the own checks"
	@echo "                   (SIGNOFF_FLAGS=--release: with the release bars, against the recorded figures)"
	@echo "make handoff       GDS, LEF, Liberty, SPEF, netlist, SDC and sign-off report of both levels and both"
	@echo "                   revisions in build/handoff, with a manifest (handoff-base, handoff-aging: one revision)"
	@echo "make abstracts-compare  base and aging abstracts of each level: the same outline and pins"

# RTL and bench, as the sign-off command judges them
function-top:
	signoff run signoff/bhs_top.toml --only lock,design,bench --out $(CI_OUT)/top_function

function-hopper:
	signoff run signoff/bhs_hopper.toml --only lock,design,bench --out $(CI_OUT)/hopper_function

# the aging revision's copies must exist before the command reads them
function-hopper-aging: $(AGING_DIR)/revision
	signoff run signoff/bhs_hopper_aging.toml --only lock,design,bench --out $(CI_OUT)/hopper_aging_function

function-top-aging: $(AGING_DIR)/revision
	signoff run signoff/bhs_top_aging.toml --only lock,design,bench --out $(CI_OUT)/top_aging_function

mutants:
	signoff run signoff/bhs_top.toml --only mutants --out $(CI_OUT)/top_mutants

coverage:
	signoff run signoff/bhs_top.toml --only coverage --out $(CI_OUT)/top_coverage

# constraints and taps of each placed level
early-hopper: $(HOPPER_BUILD)/8_scan_stitch.odb
	signoff run signoff/bhs_hopper.toml --early $(HOPPER_BUILD)/8_scan_stitch.def --out $(CI_OUT)/hopper_early

early-top: $(TOP_BUILD)/7_scan_stitch.odb
	signoff run signoff/bhs_top.toml -D hopper_views=$(HOPPER_VIEWS) --early $(TOP_BUILD)/7_scan_stitch.def \
	  --out $(CI_OUT)/top_early

# Chains of checks that run side by side, each in order: the flow through
# global placement with its checks (the top's spare plan among them) and the
# simulations that share one simulator cache (scan shift, four-state reset,
# and the aging revision's age
# unit against release 1.0's with its fault), the mutants, coverage, the
# benches of both revisions under the sign-off command, and the aging bench on
# its own, whose compile takes about ten minutes.
CHECK_CHAINS := hopper-gpl+hopper-check+hopper-check-fault+hopper-equiv+early-hopper+top-gpl+top-spares-check+early-top+scan-shift+xprop+aging-compare+aging-compare-fault \
  mutants coverage function-hopper+function-top+function-hopper-aging+function-top-aging aging-bench \
  function-top-rev02+function-top-aging-rev02 mutants-rev02
CHECKS := $(subst +, ,$(CHECK_CHAINS))

# the top grid's bump feed points, committed for sign-off's power sources
signoff-bumps: $(TOP_BUILD)/3_pdn.odb
	cp $(TOP_BUILD)/bumps.toml signoff/bhs_top.bumps.toml

check-list:
	@echo $(CHECKS)

# The patched copies that several chains read are made once, before the
# chains start side by side.
.PHONY: check-sources
check-sources: $(AGING_DIR)/revision rev02-rtl slot-status-bench

check: check-sources
	@scripts/run_checks.sh $(CHECK_CHAINS)

# Every level of both revisions to GDS as release 1.2 built them, and the
# metal-only change of revision 0x02 on both tops, then the sign-off command at
# all six configurations with each revision's own checks, and last the
# hand-off. The layouts are built in one chain, since the aging revision starts
# from the base's floorplan and top. The revisions are then judged side by
# side, each hopper ahead of its tops, whose levels check reads the hopper's
# report, at thread counts that keep both within the machine.
SIGNOFF_BUILD := hopper-gds+hopper-final-views+top-gds+top-views+aging-gds+aging-final-views+aging-top-gds+aging-top-views+rev02-rtl+slot-status-bench+rev02-gds+rev02-views
SIGNOFF_CHAINS := hopper-signoff+top-signoff+rev02-top-signoff+hopper-check+hopper-spares-final+top-spares-check+top-spares-final+rev02-spares-final+rev02-spares-final-fault+own-checks+own-checks-fault+rev02-own-checks \
  aging-hopper-signoff+aging-top-signoff+rev02-aging-top-signoff+aging-check+aging-spares-final+aging-own-checks+rev02-aging-own-checks+aging-frozen-grid+aging-frozen-grid-fault
SIGNOFF_HANDOFF := abstracts-compare+abstracts-compare-fault+rev02-abstracts-compare+rev02-masks+handoff

signoff:
	@scripts/run_checks.sh $(SIGNOFF_BUILD)
	@SIGNOFF_NO_BUILD=1 HOPPER_SIGNOFF_THREADS=6 TOP_SIGNOFF_THREADS=8 scripts/run_checks.sh $(SIGNOFF_CHAINS)
	@HANDOFF_BASE_TOP=$(REV02_TOP) HANDOFF_AGING_TOP=$(REV02_AGING_TOP) scripts/run_checks.sh $(SIGNOFF_HANDOFF)
