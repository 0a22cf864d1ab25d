# Revision 0x02 of the top: the sync-slip flag, made in metal on the routed
# tops. The RTL, model and bench changes are patches in
# eco/rev02, applied to copies of the base files and of the aging revision's
# patched copy. Neither the base files nor the aging patches change.

REV02_DIR ?= build/rev02
REV02_PATCHES ?= eco/rev02/rtl.diff eco/rev02/model.diff eco/rev02/bench.diff $(SLOT_STATUS_PATCHES)

# base and aging copies, each with its own stamp
rev02_rtl = $(patsubst rtl/%,$(REV02_DIR)/$(1)/rtl/%,$(2))
rev02_files = $(patsubst tb/%,$(REV02_DIR)/$(1)/tb/%,$(BENCH_FILES))
REV02_BASE_RTL := $(call rev02_rtl,base,$(BENCH_RTL))
REV02_AGING_RTL := $(call rev02_rtl,aging,$(patsubst $(AGING_DIR)/rtl/%,rtl/%,$(AGING_RTL)))

.PHONY: rev02-rtl rev02-bench rev02-bench-aging rev02-synth rev02-patch rev02-gds rev02-views rev02-abstracts-compare \
  rev02-spares-final rev02-spares-final-fault rev02-masks

# $(call rev02_copy,revision,source folder holding rtl/ and tb/), staged in a
# folder of its own, so that make runs side by side don't share one
define rev02_copy
	@mkdir -p $(REV02_DIR)/$(1)/rtl $(REV02_DIR)/$(1)/tb
	@stage=$$(mktemp -d $(REV02_DIR)/$(1)/stage.XXXXXX) && trap 'rm -rf "$$stage"' EXIT && \
	cp -r $(2)/rtl $(2)/tb "$$stage"/ && \
	for diff in $(REV02_PATCHES); do \
	  patch -d "$$stage" -p1 --fuzz=0 --batch --silent --no-backup-if-mismatch --reject-file=- < $$diff \
	    || { echo "rev02-rtl: $$diff does not apply to the $(1) files"; exit 1; }; \
	done && \
	changed=$$(rsync -r --checksum --delete --itemize-changes "$$stage"/rtl/ $(REV02_DIR)/$(1)/rtl/ && \
	  rsync -r --checksum --delete --itemize-changes "$$stage"/tb/ $(REV02_DIR)/$(1)/tb/) && \
	if [ -n "$$changed" ] || [ ! -f $@ ]; then touch $@; echo "rev02-rtl: $(REV02_DIR)/$(1) updated"; fi
endef

$(REV02_DIR)/base/revision: $(wildcard rtl/*.sv tb/*.sv) $(REV02_PATCHES)
	$(call rev02_copy,base,.)

$(REV02_DIR)/aging/revision: $(AGING_DIR)/revision $(REV02_PATCHES)
	$(call rev02_copy,aging,$(AGING_DIR))

rev02-rtl: $(REV02_DIR)/base/revision $(REV02_DIR)/aging/revision

# the patched benches in the fast simulator, the same runs as make bench
define rev02_bench
$(REV02_DIR)/$(1)/bench/verilator/V$(BENCH_TOP): $(REV02_DIR)/$(1)/revision
	@mkdir -p $(REV02_DIR)/$(1)/bench
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  -Mdir $(REV02_DIR)/$(1)/bench/verilator -j $(BENCH_THREADS) $(2) $(call rev02_files,$(1)) \
	  > $(REV02_DIR)/$(1)/bench/verilator.log 2>&1 \
	  || { tail -20 $(REV02_DIR)/$(1)/bench/verilator.log; exit 1; }

$(3): $(REV02_DIR)/$(1)/bench/verilator/V$(BENCH_TOP)
	@fail=0; \
	for run in $(BENCH_RUNS); do \
	  $$< +test=$$$$run +period_ns=$(BENCH_PERIOD) > $(REV02_DIR)/$(1)/bench/$$$$run.log 2>&1 || fail=1; \
	  $$(call bench_verdict,$(REV02_DIR)/$(1)/bench/$$$$run.log,$$$$run); \
	done; \
	exit $$$$fail
endef

$(eval $(call rev02_bench,base,$(REV02_BASE_RTL),rev02-bench))
$(eval $(call rev02_bench,aging,$(REV02_AGING_RTL),rev02-bench-aging))

# Synthesis of the patched top with the base top's settings, the reference for
# the gate-level change and for sign-off's equivalence check. The aging top's
# netlist is the base top's, so one netlist serves both revisions.
REV02_SYNTH := $(REV02_DIR)/synth
REV02_TOP_RTL := $(patsubst rtl/%,$(REV02_DIR)/base/rtl/%,$(TOP_RTL))

$(REV02_SYNTH)/synth.v: $(REV02_DIR)/base/revision $(TOP_SDC) tools/synth.tcl $(HOPPER_VIEWS)/bhs_hopper_ss.lib
	@mkdir -p $(REV02_SYNTH)/logs
	SYNTH_EXTRA_LIBS=$(HOPPER_VIEWS)/bhs_hopper_ss.lib \
	  $(call synthesize,bhs_top,$(REV02_TOP_RTL),$(TOP_SDC),$(REV02_SYNTH)) > $(REV02_SYNTH)/logs/synth.log 2>&1 \
	  || { tail -30 $(REV02_SYNTH)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(REV02_SYNTH)/logs/synth.log)

rev02-synth: $(REV02_SYNTH)/synth.v

# Gate-level change: the patched netlist against the routed base
# top, the changed cones cut where they meet nets of the layout, mapped onto
# the spare cells' functions and listed for the edit.
REV02_ECO := $(REV02_DIR)/eco
REV02_PLATFORM_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
SPARE_MASTERS := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R AOI21xp5_ASAP7_75t_R \
  OAI21xp5_ASAP7_75t_R AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R

$(REV02_ECO)/patch.json: $(TOP_BUILD)/final.v $(REV02_SYNTH)/synth.v scripts/eco_derive.py scripts/netlist.py
	@mkdir -p $(REV02_ECO)
	$(PYTHON_EXE) scripts/eco_derive.py --old $(TOP_BUILD)/final.v --new $(REV02_SYNTH)/synth.v \
	  $(addprefix --liberty ,$(REV02_PLATFORM_LIBS)) --macro $(HOPPER_VIEWS)/bhs_hopper_ss.lib --hold scan_en=0 \
	  --out $(REV02_ECO) > $(REV02_ECO)/derive.log 2>&1 || { tail -20 $(REV02_ECO)/derive.log; exit 1; }
	@grep -v "^  input" $(REV02_ECO)/derive.log

$(REV02_ECO)/patch_mapped.v: $(REV02_ECO)/patch.json tools/synth_patch.tcl
	$(call map_patch,bhs_top_patch,$(REV02_ECO)/patch.v,$(REV02_ECO),$(SPARE_MASTERS)) > $(REV02_ECO)/map.log 2>&1 \
	  || { tail -20 $(REV02_ECO)/map.log; exit 1; }

$(REV02_ECO)/patch_list.tcl: $(REV02_ECO)/patch_mapped.v scripts/eco_patch_list.py
	$(PYTHON_EXE) scripts/eco_patch_list.py --mapped $< --description $(REV02_ECO)/patch.json \
	  --cells "$(SPARE_MASTERS)" --out $@

rev02-patch: $(REV02_ECO)/patch_list.tcl

# The edit on each revision's routed top, on a copy of its start. The aging
# top's netlist and layout are the base top's, so the same spares are taken.
# $(call rev02_edit,folder,start folder,hopper views,GDS arguments)
define rev02_edit
$(1)/final.odb: $(2)/final.odb $(REV02_ECO)/patch_list.tcl eco/metal/metal_eco.tcl eco/metal/rev02.tcl
	@mkdir -p $(1)/logs $(1)/reports
	cp $(2)/final.odb $(1)/start.odb
	cp $(2)/final.def $(1)/start.def
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(1) DESIGN=bhs_top SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	  HOPPER_VIEWS=$(3) LEVEL=top METAL_EDITS=eco/metal/rev02.tcl PATCH_LIST=$(REV02_ECO)/patch_list.tcl \
	  $(PNR) eco/metal/metal_eco.tcl > $(1)/logs/metal.log 2>&1 \
	  || { rm -f $$@; tail -30 $(1)/logs/metal.log; exit 1; }

# abstract and timing views of the edited top, one corner a session
$(1)/views/bhs_top.lef: $(1)/final.odb flow/top/views.tcl
	@mkdir -p $(1)/views $(1)/logs
	grep -v '^set_driving_cell' $(TOP_SDC) > $(1)/views/bhs_top_views.sdc
	for corner in SS TT FF; do \
	  FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(1) DESIGN=bhs_top SDC_FILE=$(1)/views/bhs_top_views.sdc THREADS=$(TOP_THREADS) \
	    HOPPER_VIEWS=$(3) VIEW_CORNER=$$$$corner $(PNR) flow/top/views.tcl > $(1)/logs/views_$$$$corner.log 2>&1 \
	    || { rm -f $$@; tail -30 $(1)/logs/views_$$$$corner.log; exit 1; }; \
	done

$(1)/final.gds: $(1)/final.odb
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(1)/final.def $(4) --out $$@.part > $(1)/logs/gds.log 2>&1 \
	  || { tail -30 $(1)/logs/gds.log; exit 1; }
	mv $$@.part $$@
endef

REV02_TOP := $(REV02_DIR)/top
REV02_AGING_TOP := $(REV02_DIR)/aging_top
$(eval $(call rev02_edit,$(REV02_TOP),$(TOP_BUILD),$(HOPPER_VIEWS),$(TOP_GDS_ARGS)))
$(eval $(call rev02_edit,$(REV02_AGING_TOP),$(AGING_TOP_BUILD),$(AGING_HOPPER_VIEWS),$(AGING_TOP_GDS_ARGS)))

# both revisions must take the same spares
$(REV02_DIR)/edits.same: $(REV02_TOP)/final.odb $(REV02_AGING_TOP)/final.odb
	cmp $(REV02_TOP)/reports/metal_edits.txt $(REV02_AGING_TOP)/reports/metal_edits.txt
	touch $@

rev02-gds: $(REV02_TOP)/final.gds $(REV02_AGING_TOP)/final.gds $(REV02_DIR)/edits.same

rev02-views: $(REV02_TOP)/views/bhs_top.lef $(REV02_AGING_TOP)/views/bhs_top.lef

# The edited tops' abstracts against the routed tops': the same outline and pins.
rev02-abstracts-compare:
	@failed=0; \
	python3 scripts/compare_abstracts.py --names routed,rev02 $(TOP_BUILD)/views/bhs_top.lef \
	  $(REV02_TOP)/views/bhs_top.lef || failed=1; \
	python3 scripts/compare_abstracts.py --names routed-aging,rev02-aging $(AGING_TOP_BUILD)/views/bhs_top.lef \
	  $(REV02_AGING_TOP)/views/bhs_top.lef || failed=1; [ $$failed -eq 0 ]

# The edited tops against the spare plan: the spares that the edit list takes
# are free of the tie and open-output rules, every other spare is held to it.
.PHONY: rev02-spares-final rev02-spares-final-fault
rev02-spares-final: $(call built,$(REV02_DIR)/edits.same)
	CHECK_DEF=$(REV02_TOP)/final.def SPARE_REPORT=$(TOP_BUILD)/reports/6_1_spares.txt \
	  SPARE_EDITS=$(REV02_TOP)/reports/metal_edits.txt $(TOP_SPARE_CHECK)
	CHECK_DEF=$(REV02_AGING_TOP)/final.def SPARE_REPORT=$(TOP_BUILD)/reports/6_1_spares.txt \
	  SPARE_EDITS=$(REV02_AGING_TOP)/reports/metal_edits.txt HOPPER_VIEWS=$(AGING_HOPPER_VIEWS) \
	  HOPPER_LEF=$(AGING_HOPPER_VIEWS)/bhs_hopper.lef $(TOP_SPARE_CHECK)

# An edit that takes a spare not on the list: the list without its last gate
# must be refused.
rev02-spares-final-fault: $(call built,$(REV02_DIR)/edits.same)
	@mkdir -p $(REV02_DIR)/fault
	@last=$$(grep -n "^gate " $(REV02_TOP)/reports/metal_edits.txt | tail -1 | cut -d: -f1); \
	  test -n "$$last" || { echo "rev02-spares-final-fault: the edit list has no gate"; exit 1; }; \
	  sed "$${last}d" $(REV02_TOP)/reports/metal_edits.txt > $(REV02_DIR)/fault/metal_edits.txt
	@if CHECK_DEF=$(REV02_TOP)/final.def SPARE_REPORT=$(TOP_BUILD)/reports/6_1_spares.txt \
	  SPARE_EDITS=$(REV02_DIR)/fault/metal_edits.txt $(TOP_SPARE_CHECK) > $(REV02_DIR)/fault/spares.log 2>&1; then \
	  echo "rev02-spares-final-fault: passed an edit that takes a spare off the list, see $(REV02_DIR)/fault/spares.log"; exit 1; \
	elif grep -q "^FAIL spares: .*\(no tie cell\|which has a load\)" $(REV02_DIR)/fault/spares.log; then \
	  grep "^FAIL spares" $(REV02_DIR)/fault/spares.log; echo "refused as it must be"; \
	else \
	  echo "rev02-spares-final-fault: failed for another cause, see $(REV02_DIR)/fault/spares.log"; exit 1; \
	fi

# Whole sign-off of the edited tops, over the hoppers
.PHONY: rev02-top-signoff rev02-aging-top-signoff rev02-own-checks rev02-aging-own-checks
rev02-top-signoff: $(REV02_DIR)/base/revision $(call built,$(REV02_TOP)/final.gds $(REV02_SYNTH)/synth.v)
	signoff run signoff/bhs_top_rev02.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(REV02_TOP)/so_full \
	  > $(REV02_TOP)/so_full.log

rev02-aging-top-signoff: $(REV02_DIR)/aging/revision $(call built,$(REV02_AGING_TOP)/final.gds $(REV02_SYNTH)/synth.v)
	signoff run signoff/bhs_top_aging_rev02.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(REV02_AGING_TOP)/so_full \
	  > $(REV02_AGING_TOP)/so_full.log

# The own checks on the edited tops, with the patched RTL and testbench. The
# edit leaves the chains as stitched, so scan shift runs on the stitched netlist.
REV02_CHECKS = $(MAKE) --no-print-directory -f scripts/checks.mk TOP_SCAN_NETLIST=$(TOP_BUILD)/7_scan_stitch.v
rev02-own-checks: $(REV02_DIR)/base/revision $(call built,$(REV02_TOP)/final.def)
	@$(REV02_CHECKS) TOP_BUILD=$(REV02_TOP) CHECKS_BUILD=$(REV02_DIR)/checks/base \
	  CHECK_RTL="$(patsubst rtl/%,$(REV02_DIR)/base/rtl/%,$(CHECK_RTL))" CHECK_BENCH=$(REV02_DIR)/base/tb own-checks

rev02-aging-own-checks: $(REV02_DIR)/aging/revision $(call built,$(REV02_AGING_TOP)/final.def)
	@$(REV02_CHECKS) HOPPER_BUILD=$(AGING_HOPPER_BUILD) IDLE_LIMIT_PCT=$(AGING_IDLE_LIMIT_PCT) \
	  TOP_BUILD=$(REV02_AGING_TOP) CHECKS_BUILD=$(REV02_DIR)/checks/aging \
	  CHECK_RTL="$(patsubst rtl/%,$(REV02_DIR)/aging/rtl/%,$(CHECK_RTL)) $(REV02_DIR)/aging/rtl/bhs_hop_age.sv" \
	  CHECK_BENCH=$(REV02_DIR)/aging/tb own-checks

# RTL and bench of both revisions under the sign-off command, and the mutants of the patched RTL
.PHONY: function-top-rev02 function-top-aging-rev02 mutants-rev02
function-top-rev02: $(REV02_DIR)/base/revision
	signoff run signoff/bhs_top_rev02.toml --only lock,design,bench --out $(CI_OUT)/top_rev02_function

function-top-aging-rev02: $(REV02_DIR)/aging/revision
	signoff run signoff/bhs_top_aging_rev02.toml --only lock,design,bench --out $(CI_OUT)/top_aging_rev02_function

mutants-rev02: $(REV02_DIR)/base/revision
	signoff run signoff/bhs_top_rev02.toml --only mutants --out $(CI_OUT)/top_rev02_mutants

# Layers whose masks differ from the routed top's, from the two GDS files of each
# revision's top: the table for the integration notes.
.PHONY: rev02-masks
rev02-masks: $(call built,$(REV02_TOP)/final.gds $(REV02_AGING_TOP)/final.gds)
	$(PYTHON_EXE) scripts/gds_layers.py --old $(TOP_BUILD)/final.gds --new $(REV02_TOP)/final.gds --top bhs_top \
	  --out $(REV02_DIR)/masks_base.tsv > $(REV02_DIR)/masks_base.log 2>&1 || { tail -20 $(REV02_DIR)/masks_base.log; exit 1; }
	$(PYTHON_EXE) scripts/gds_layers.py --old $(AGING_TOP_BUILD)/final.gds --new $(REV02_AGING_TOP)/final.gds --top bhs_top \
	  --out $(REV02_DIR)/masks_aging.tsv > $(REV02_DIR)/masks_aging.log 2>&1 || { tail -20 $(REV02_DIR)/masks_aging.log; exit 1; }
	@for revision in base aging; do \
	  echo "$$revision: $$(awk -F'\t' '$$NF == "yes" { printf "%s%s", sep, $$2; sep = ", " }' $(REV02_DIR)/masks_$$revision.tsv)"; \
	done

# Picture of the edit on the base top: the nets it rewired, highlighted over
# the channel north of the hoppers' south row and the register block
.PHONY: rev02-picture
rev02-picture: $(REV02_TOP)/final.odb
	sed -n 's/^metal edit: [0-9]* nets to route again: //p' $(REV02_TOP)/logs/metal.log | tr ' ' '\n' \
	  > $(REV02_TOP)/reports/edited_nets.txt
	@test -s $(REV02_TOP)/reports/edited_nets.txt || { echo "rev02-picture: no rewired nets in the edit's log"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(REV02_TOP)/final.def PICTURE_FILE=$(abspath $(REV02_TOP))/edit.png \
	  EXTRA_LEFS=$(HOPPER_VIEWS)/bhs_hopper.lef HIGHLIGHT_NETS=$(REV02_TOP)/reports/edited_nets.txt \
	  PICTURE_AREA="20 110 310 265" PICTURE_WIDTH=1000 openroad -threads $(TOP_THREADS) -gui -no_splash -exit \
	  flow/common/picture.tcl > $(REV02_TOP)/logs/edit_picture.log 2>&1
