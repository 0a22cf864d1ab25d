# Gossau-BHS: bench, models, layout of both levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/route.mk
include flow/top.mk
include tb/bench.mk
include eco/aging.mk
include eco/flow.mk
include scripts/checks.mk
include models/model.mk

CI_OUT := build/ci

.PHONY: signoff signoff-bumps help check check-list function-top function-hopper mutants coverage early-hopper early-top

help:
	@echo "make check         the checks that run on every landing (.ci/run)"
	@echo "make bench         every testbench run in the fast simulator"
	@echo "make bench-sim     every testbench run in the four-state simulator"
	@echo "make model         the Murphi models (outside CI)"
	@echo "make hopper-place  hopper from synthesis to detailed placement"
	@echo "make top-place     top from synthesis to detailed placement"
	@echo "make signoff       both levels from a clean checkout to GDS, the sign-off command at each, and the own checks"
	@echo "make handoff       GDS, LEF, Liberty, SPEF, netlist and constraints of both levels in build/handoff"

# RTL and bench, as the sign-off command judges them
function-top:
	signoff run signoff/bhs_top.toml --only lock,design,bench --out $(CI_OUT)/top_function

function-hopper:
	signoff run signoff/bhs_hopper.toml --only lock,design,bench --out $(CI_OUT)/hopper_function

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

CHECKS := function-top function-hopper mutants coverage hopper-gpl hopper-check hopper-check-fault \
  hopper-equiv early-hopper top-gpl early-top scan-shift xprop

# the top grid's bump feed points, committed for sign-off's power sources
signoff-bumps: $(TOP_BUILD)/3_pdn.odb
	cp $(TOP_BUILD)/bumps.toml signoff/bhs_top.bumps.toml

check-list:
	@echo $(CHECKS)

check:
	@scripts/run_checks.sh $(CHECKS)

# Every level to GDS, the sign-off command on the hopper and then the top, whose
# levels check reads the hopper's report, the project's own checks (the hopper's
# utilization among the floorplan checks) and the hand-off views.
signoff:
	@scripts/run_checks.sh hopper-signoff top-signoff hopper-check own-checks handoff
