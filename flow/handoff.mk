# Hand-off of both revisions at both levels for chip integration, in $(HANDOFF)/REVISION/DESIGN: GDS, abstract
# LEF, Liberty at SS, TT and FF, SPEF at SS and FF (and TT where the views have it), the final netlist, the SDC
# of each mode and the whole sign-off report with its excerpt, and a manifest of every file. It copies what the
# flows built and builds nothing: a missing file fails it before anything is copied. Included after
# scripts/checks.mk, whose expect_failure it uses.

HANDOFF ?= build/handoff
HANDOFF_BASE_HOPPER ?= build/hopper
HANDOFF_BASE_TOP ?= build/top
HANDOFF_AGING_HOPPER ?= build/aging/hopper
HANDOFF_AGING_TOP ?= build/aging/top

.PHONY: handoff handoff-base handoff-aging abstracts-compare abstracts-compare-fault

# source=copy pairs of a level: $(call handoff_files,folder,design,views folder)
handoff_files = $(1)/final.gds=$(2)/$(2).gds $(1)/final.v=$(2)/$(2).v $(1)/$(3)/$(2).lef=$(2)/$(2).lef \
  $(foreach corner,ss tt ff,$(1)/$(3)/$(2)_$(corner).lib=$(2)/$(2)_$(corner).lib) \
  $(foreach corner,ss ff $(if $(wildcard $(1)/$(3)/$(2)_tt.spef),tt),$(1)/$(3)/$(2)_$(corner).spef=$(2)/$(2)_$(corner).spef) \
  $(foreach mode,func shift,constraints/$(2)_$(mode).sdc=$(2)/$(2)_$(mode).sdc) \
  $(1)/so_full/report.json=$(2)/$(2).signoff.json

handoff-base: REVISION = base
handoff-base: REVISION_HOPPER = $(HANDOFF_BASE_HOPPER)
handoff-base: REVISION_TOP = $(HANDOFF_BASE_TOP)
handoff-aging: REVISION = aging
handoff-aging: REVISION_HOPPER = $(HANDOFF_AGING_HOPPER)
handoff-aging: REVISION_TOP = $(HANDOFF_AGING_TOP)

REVISION_COPIES = $(call handoff_files,$(REVISION_HOPPER),bhs_hopper,views_final) \
  $(call handoff_files,$(REVISION_TOP),bhs_top,views)
REVISION_EXCERPTS = $(REVISION_HOPPER)/so_full/report.json=bhs_hopper/bhs_hopper.signoff.txt \
  $(REVISION_TOP)/so_full/report.json=bhs_top/bhs_top.signoff.txt
REVISION_PART = $(HANDOFF)/$(REVISION).part

# Each revision is written beside its folder and replaces it once whole. The manifest's sign-off column is the
# first line of the level's excerpt, since report.json holds no run stamp of its own.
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
