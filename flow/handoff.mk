# Hand-off of both revisions at both levels for chip integration, in $(HANDOFF)/REVISION/DESIGN: GDS, abstract
# LEF, Liberty at SS, TT and FF, SPEF at SS and FF (and TT where the views have it), the final netlist, the SDC
# of each mode and corner, and the whole sign-off report with its excerpt, and a manifest of every file. It
# builds no layout: a missing file fails it before anything is copied. The SDCs are written from the final
# layouts and checked on the way. Included after scripts/checks.mk, whose expect_failure and tool_check it uses.

HANDOFF ?= build/handoff
HANDOFF_BASE_HOPPER ?= build/hopper
HANDOFF_BASE_TOP ?= build/top
HANDOFF_AGING_HOPPER ?= build/aging/hopper
HANDOFF_AGING_TOP ?= build/aging/top

.PHONY: handoff handoff-base handoff-aging abstracts-compare abstracts-compare-fault handoff-sdc handoff-sdc-base \
  handoff-sdc-aging handoff-sdc-check handoff-sdc-check-base handoff-sdc-check-aging handoff-sdc-check-fault

# source=copy pairs of a level: $(call handoff_files,folder,design,views folder)
handoff_files = $(1)/final.gds=$(2)/$(2).gds $(1)/final.v=$(2)/$(2).v $(1)/$(3)/$(2).lef=$(2)/$(2).lef \
  $(foreach corner,ss tt ff,$(1)/$(3)/$(2)_$(corner).lib=$(2)/$(2)_$(corner).lib) \
  $(foreach corner,ss ff $(if $(wildcard $(1)/$(3)/$(2)_tt.spef),tt),$(1)/$(3)/$(2)_$(corner).spef=$(2)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(HANDOFF_SDC)/$(REVISION)/$(2)_$(mode)_$(corner).sdc=$(2)/$(2)_$(mode)_$(corner).sdc)) \
  $(1)/so_full/report.json=$(2)/$(2).signoff.json

handoff-base handoff-sdc-base handoff-sdc-check-base: REVISION = base
handoff-base handoff-sdc-base handoff-sdc-check-base: REVISION_HOPPER = $(HANDOFF_BASE_HOPPER)
handoff-base handoff-sdc-base handoff-sdc-check-base: REVISION_TOP = $(HANDOFF_BASE_TOP)
handoff-aging handoff-sdc-aging handoff-sdc-check-aging: REVISION = aging
handoff-aging handoff-sdc-aging handoff-sdc-check-aging: REVISION_HOPPER = $(HANDOFF_AGING_HOPPER)
handoff-aging handoff-sdc-aging handoff-sdc-check-aging: REVISION_TOP = $(HANDOFF_AGING_TOP)

REVISION_COPIES = $(call handoff_files,$(REVISION_HOPPER),bhs_hopper,views_final) \
  $(call handoff_files,$(REVISION_TOP),bhs_top,views)
REVISION_EXCERPTS = $(REVISION_HOPPER)/so_full/report.json=bhs_hopper/bhs_hopper.signoff.txt \
  $(REVISION_TOP)/so_full/report.json=bhs_top/bhs_top.signoff.txt
REVISION_PART = $(HANDOFF)/$(REVISION).part

# self-contained SDC of each level, mode and corner
# The committed constraints take their port reference from the layout's clock tree, through a procedure of the
# sign-off command. The hand-off SDC is written from a session on the final layout and the hand-off's own SPEF,
# so it names the reference pins that procedure chose. They differ between SS and FF, hence one SDC a corner.
HANDOFF_SDC ?= $(HANDOFF)/sdc
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDC_LOGS = $(HANDOFF_SDC)/$(REVISION)/logs
handoff_commit = $$(git rev-parse --short HEAD)$$([ -z "$$(git status --porcelain)" ] || echo -dirty)

# level settings: design, level build, views folder, block Liberty (CORNER for the corner, - for none), clocks
HANDOFF_SDC_LEVELS = bhs_hopper,$(REVISION_HOPPER),views_final,-,clk \
  bhs_top,$(REVISION_TOP),views,$(REVISION_HOPPER)/views_final/bhs_hopper_CORNER.lib,clk+reg_clk
comma := ,
handoff_level = $(word $(2),$(subst $(comma), ,$(1)))
handoff_level_libs = $(subst CORNER,$(2),$(filter-out -,$(call handoff_level,$(1),4)))
handoff_level_spef = $(call handoff_level,$(1),2)/$(call handoff_level,$(1),3)/$(call handoff_level,$(1),1)_$(2).spef
HANDOFF_SDC_COUNT = $(words $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_CORNERS))))

# $(call handoff_sdc_write,level settings,mode,corner)
handoff_sdc_write = $(call tool_check,handoff-sdc,THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
  DESIGN=$(call handoff_level,$(1),1) MODE=$(2) CORNER=$(3) REVISION=$(REVISION) COMMIT=$(handoff_commit) \
  LAYOUT=$(call handoff_level,$(1),2)/final.odb SPEF=$(call handoff_level_spef,$(1),$(3)) \
  BLOCK_LIBS="$(call handoff_level_libs,$(1),$(3))" SDC=constraints/$(call handoff_level,$(1),1)_$(2).sdc \
  OUTPUT=$(HANDOFF_SDC)/$(REVISION)/$(call handoff_level,$(1),1)_$(2)_$(3).sdc $(CHECK_STA) scripts/handoff_sdc.tcl,\
  $(HANDOFF_SDC_LOGS)/$(call handoff_level,$(1),1)_$(2)_$(3).log)

# The check reads what the hand-off folder holds for the level: the final netlist, the hopper as its own view
# at the top, and the SPEF of the corner.
# $(call handoff_sdc_check,level settings,SDC,corner,log)
handoff_sdc_check = $(call tool_check,handoff-sdc-check,THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
  DESIGN=$(call handoff_level,$(1),1) CORNER=$(3) NETLIST=$(call handoff_level,$(1),2)/final.v \
  SPEF=$(call handoff_level_spef,$(1),$(3)) BLOCK_LIBS="$(call handoff_level_libs,$(1),$(3))" CLOCKS="$(subst +, ,$(call handoff_level,$(1),5))" \
  SDC=$(2) $(CHECK_STA) scripts/handoff_sdc_check.tcl,$(4))

handoff-sdc: handoff-sdc-base handoff-sdc-aging
handoff-sdc-check: handoff-sdc-check-base handoff-sdc-check-aging

handoff-sdc-base handoff-sdc-aging:
	@rm -rf $(HANDOFF_SDC)/$(REVISION) && mkdir -p $(HANDOFF_SDC_LOGS)
	@$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  ( $(call handoff_sdc_write,$(level),$(mode),$(corner)) ) &&))) true

handoff-sdc-check-base: handoff-sdc-base
handoff-sdc-check-aging: handoff-sdc-aging

# Every SDC is checked, going on after a failure.
handoff-sdc-check-base handoff-sdc-check-aging:
	@failed=0; $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  ( $(call handoff_sdc_check,$(level),$(HANDOFF_SDC)/$(REVISION)/$(call handoff_level,$(level),1)_$(mode)_$(corner).sdc,$(corner),\
	  $(HANDOFF_SDC_LOGS)/check_$(call handoff_level,$(level),1)_$(mode)_$(corner).log) ) || failed=$$((failed + 1));))) \
	echo "$@: $$failed of $(HANDOFF_SDC_COUNT) SDCs failed"; [ $$failed -eq 0 ]

# Three damaged inputs must be refused: the committed hopper constraints, which still source the sign-off
# command's procedure file, and the written base hopper SDC at SS with its reference pin renamed, and with the
# input delays of bc_valid taken out.
HANDOFF_SDC_FAULT := $(CHECKS_BUILD)/fault/handoff_sdc
HANDOFF_SDC_FAULT_LEVEL = bhs_hopper,$(HANDOFF_BASE_HOPPER),views_final,-,clk
HANDOFF_SDC_FAULT_WRITTEN = $(HANDOFF_SDC)/base/bhs_hopper_func_ss.sdc

handoff-sdc-check-fault:
	@mkdir -p $(HANDOFF_SDC_FAULT)
	$(call expect_failure,$(call handoff_sdc_check,$(HANDOFF_SDC_FAULT_LEVEL),constraints/bhs_hopper_func.sdc,ss,\
	  $(HANDOFF_SDC_FAULT)/sourced_check.log),$(HANDOFF_SDC_FAULT)/sourced.log)
	@grep -q 'reads outside itself, line [0-9]*: source /opt/signoff/sdc.tcl' $(HANDOFF_SDC_FAULT)/sourced_check.log \
	  || { echo "the sourced file is not named, see $(HANDOFF_SDC_FAULT)/sourced_check.log"; exit 1; }
	sed '0,/-reference_pin \[get_pins {\([^}]*\)}\]/s//-reference_pin [get_pins {\1_moved}]/' \
	  $(HANDOFF_SDC_FAULT_WRITTEN) > $(HANDOFF_SDC_FAULT)/renamed_pin.sdc
	@grep -q '_moved}' $(HANDOFF_SDC_FAULT)/renamed_pin.sdc || { echo "no reference pin to rename"; exit 1; }
	$(call expect_failure,$(call handoff_sdc_check,$(HANDOFF_SDC_FAULT_LEVEL),$(HANDOFF_SDC_FAULT)/renamed_pin.sdc,ss,\
	  $(HANDOFF_SDC_FAULT)/renamed_pin_check.log),$(HANDOFF_SDC_FAULT)/renamed_pin.log)
	@grep -q "pin '.*_moved' not found" $(HANDOFF_SDC_FAULT)/renamed_pin_check.log \
	  || { echo "the renamed pin is not named, see $(HANDOFF_SDC_FAULT)/renamed_pin_check.log"; exit 1; }
	awk '/^set_input_delay / && /\[get_ports {bc_valid}\]$$/ { removed = 1; next } { print } \
	  END { if (!removed) { print "no input delay of bc_valid to remove" > "/dev/stderr"; exit 1 } }' \
	  $(HANDOFF_SDC_FAULT_WRITTEN) > $(HANDOFF_SDC_FAULT)/no_delay.sdc
	$(call expect_failure,$(call handoff_sdc_check,$(HANDOFF_SDC_FAULT_LEVEL),$(HANDOFF_SDC_FAULT)/no_delay.sdc,ss,\
	  $(HANDOFF_SDC_FAULT)/no_delay_check.log),$(HANDOFF_SDC_FAULT)/no_delay.log)
	@grep -q 'missing set_input_delay: bc_valid$$' $(HANDOFF_SDC_FAULT)/no_delay_check.log \
	  || { echo "the port bc_valid is not named, see $(HANDOFF_SDC_FAULT)/no_delay_check.log"; exit 1; }

# Each revision is written beside its folder and replaces it once whole. The manifest's sign-off column is the
# first line of the level's excerpt, since report.json holds no run stamp of its own.
handoff-base: handoff-sdc-check-base
handoff-aging: handoff-sdc-check-aging

handoff-base handoff-aging:
	@rm -f $(HANDOFF)/MANIFEST.tsv
	@missing=0; for pair in $(REVISION_COPIES); do \
	  [ -f $${pair%%=*} ] || { echo "$@: missing $${pair%%=*}"; missing=$$((missing + 1)); }; \
	done; [ $$missing -eq 0 ] || { echo "$@: $$missing files missing, nothing handed off FAIL"; exit 1; }
	rm -rf $(REVISION_PART) && mkdir -p $(REVISION_PART)/bhs_hopper $(REVISION_PART)/bhs_top
	@set -e; for pair in $(REVISION_COPIES); do cp $${pair%%=*} $(REVISION_PART)/$${pair#*=}; done
	@set -e; for pair in $(REVISION_EXCERPTS); do \
	  python3 scripts/signoff_excerpt.py $${pair%%=*} > $(REVISION_PART)/$${pair#*=}; done
	@set -e; commit=$$(git rev-parse HEAD)$$([ -z "$$(git status --porcelain)" ] || echo -dirty); \
	cd $(REVISION_PART); printf 'file\tsha256\tbytes\tsource\tcommit\tsignoff\n' > MANIFEST.tsv; \
	for pair in $(REVISION_COPIES) $(REVISION_EXCERPTS); do \
	  copy=$${pair#*=}; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\n' $(REVISION)/$$copy $$(sha256sum $$copy | cut -d' ' -f1) $$(stat -c %s $$copy) \
	    $${pair%%=*} $$commit "$$(head -1 $${copy%%/*}/$${copy%%/*}.signoff.txt)" >> MANIFEST.tsv; \
	done
	rm -rf $(HANDOFF)/$(REVISION) && mv $(REVISION_PART) $(HANDOFF)/$(REVISION)
	@head -qn 2 $(HANDOFF)/$(REVISION)/*/*.signoff.txt
	@echo "$@: $$(($$(wc -l < $(HANDOFF)/$(REVISION)/MANIFEST.tsv) - 1)) files in $(HANDOFF)/$(REVISION)"

handoff: handoff-base handoff-aging
	{ cat $(HANDOFF)/base/MANIFEST.tsv; tail -n +2 $(HANDOFF)/aging/MANIFEST.tsv; } > $(HANDOFF)/MANIFEST.tsv

# Base and aging abstracts of each level: the same outline and pins, as the top places either hopper. Both
# levels are compared after a failure.
compare_abstracts = python3 scripts/compare_abstracts.py --names base,aging
HOPPER_ABSTRACTS = $(HANDOFF_BASE_HOPPER)/views_final/bhs_hopper.lef $(HANDOFF_AGING_HOPPER)/views_final/bhs_hopper.lef
TOP_ABSTRACTS = $(HANDOFF_BASE_TOP)/views/bhs_top.lef $(HANDOFF_AGING_TOP)/views/bhs_top.lef

abstracts-compare:
	@failed=0; $(compare_abstracts) $(HOPPER_ABSTRACTS) || failed=1; \
	$(compare_abstracts) $(TOP_ABSTRACTS) || failed=1; [ $$failed -eq 0 ]

# One pin of the aging hopper moved along its edge by one M5 track (the kit's M5 pitch): the check must name
# it and fail.
ABSTRACT_FAULT_PIN := bc_borrow
ABSTRACT_FAULT_TRACK := 0.048
ABSTRACT_FAULT_LEF := $(CHECKS_BUILD)/fault/moved_pin.lef

abstracts-compare-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	awk -v pin='$(ABSTRACT_FAULT_PIN)' -v track=$(ABSTRACT_FAULT_TRACK) '$$1 == "PIN" { inside = $$2 == pin } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  inside && $$1 == "RECT" && $$2 ~ /^[0-9.]+$$/ { $$2 += track; $$4 += track; moved = 1 } { print } \
	  END { if (!moved) { print "no pin " pin " to move" > "/dev/stderr"; exit 1 } }' \
	  $(lastword $(HOPPER_ABSTRACTS)) > $(ABSTRACT_FAULT_LEF)
	$(call expect_failure,$(compare_abstracts) $(firstword $(HOPPER_ABSTRACTS)) $(ABSTRACT_FAULT_LEF),\
	  $(CHECKS_BUILD)/fault/abstracts_compare.log)
	@grep -q ' pin $(ABSTRACT_FAULT_PIN): port shapes differ' $(CHECKS_BUILD)/fault/abstracts_compare.log \
	  || { echo "the moved pin $(ABSTRACT_FAULT_PIN) is not named, see $(CHECKS_BUILD)/fault/abstracts_compare.log"; exit 1; }
