# Hopper flow rules, synthesis through placement

include tools/tools.mk

HOPPER_BUILD ?= build/hopper
HOPPER_RTL ?= rtl/bhs_pkg.sv rtl/bhs_ram_group.sv rtl/bhs_ram_plan.sv \
  rtl/bhs_rf_128x64.sv rtl/bhs_rf_64x64.sv rtl/bhs_clock_gate.sv rtl/bhs_sync.sv \
  $(sort $(wildcard rtl/bhs_hop_*.sv)) rtl/bhs_hopper.sv
HOPPER_SDC := constraints/bhs_hopper_func.sdc
HOPPER_SETTINGS := flow/common/settings.tcl flow/hopper/config.tcl $(HOPPER_SDC)

hopper_env = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(HOPPER_BUILD) DESIGN=bhs_hopper SDC_FILE=$(HOPPER_SDC) THREADS=$(THREADS)

# Every stage has a key file that holds a hash of its inputs and is rewritten
# only when they change, so make restarts from the stage whose script,
# settings or input database changed, not from the newest time stamp.
# $(call content_key,files,tool identity)
define content_key
	@mkdir -p $(dir $@)
	@{ echo '$(2) threads $(THREADS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Prerequisites that build a layout, left out when SIGNOFF_NO_BUILD is set, so
# that checks run side by side on built layouts never rebuild one together.
built = $(if $(SIGNOFF_NO_BUILD),,$(1))

.PHONY: FORCE hopper-synth hopper-gpl hopper-place hopper-views hopper-equiv \
  hopper-check hopper-check-fault hopper-picture hopper-early hopper-ir

# Synthesis in one build at high effort with the weak xp cells free, the cell
# policy of both revisions' hoppers. The logic that has time to spare then gets
# the smallest cells, which leaves room for the spare cells in the frozen core;
# the back end still adds no xp cell.
HOPPER_SYNTH_EFFORT ?= high
HOPPER_SYNTH_WEAK_CELLS ?= 1
$(HOPPER_BUILD)/synth.key $(HOPPER_BUILD)/synth.v: private SYNTH_EFFORT := $(HOPPER_SYNTH_EFFORT)
$(HOPPER_BUILD)/synth.key $(HOPPER_BUILD)/synth.v: private SYNTH_TRIES :=
$(HOPPER_BUILD)/synth.key $(HOPPER_BUILD)/synth.v: private SYNTH_WEAK_CELLS := $(HOPPER_SYNTH_WEAK_CELLS)

$(HOPPER_BUILD)/synth.key: $(HOPPER_RTL) $(HOPPER_SDC) tools/synth.tcl FORCE
	$(call content_key,$(HOPPER_RTL) $(HOPPER_SDC) tools/synth.tcl,$(SYNTH_ID) effort $(SYNTH_EFFORT) weak cells $(SYNTH_WEAK_CELLS))

$(HOPPER_BUILD)/synth.v: $(HOPPER_BUILD)/synth.key
	@mkdir -p $(HOPPER_BUILD)/logs
	$(call synthesize,bhs_hopper,$(HOPPER_RTL),$(HOPPER_SDC),$(HOPPER_BUILD)) > $(HOPPER_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(HOPPER_BUILD)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(HOPPER_BUILD)/logs/synth.log)

# layout stages: database, script, database it starts from
HOPPER_STAGES := \
  1_floorplan:floorplan:synth.v \
  2_macros:macros:1_floorplan.odb \
  3_pins:pins:2_macros.odb \
  4_pdn:pdn:3_pins.odb \
  5_taps:taps:4_pdn.odb \
  6_scan_swap:scan_swap:5_taps.odb \
  7_global_place:global_place:6_scan_swap.odb \
  7_1_spares:spares:7_global_place.odb \
  8_scan_stitch:scan_stitch:7_1_spares.odb \
  9_place:detail_place:8_scan_stitch.odb

# scripts that a stage sources beside its own
STAGE_SOURCES_spares := flow/common/spares.tcl
STAGE_SOURCES_pins := flow/common/frozen_pins.tcl flow/hopper/pins_frozen.tcl

define hopper_stage
$(HOPPER_BUILD)/$(1).key: $(HOPPER_BUILD)/$(3) flow/hopper/$(2).tcl $(STAGE_SOURCES_$(2)) $(HOPPER_SETTINGS) FORCE
	$$(call content_key,$(HOPPER_BUILD)/$(3) flow/hopper/$(2).tcl $(STAGE_SOURCES_$(2)) $(HOPPER_SETTINGS) $(wildcard $(PNR_HOOK)),$$(PNR_ID))

$(HOPPER_BUILD)/$(1).odb: $(HOPPER_BUILD)/$(1).key
	@mkdir -p $(HOPPER_BUILD)/logs
	$$(hopper_env) $$(PNR) flow/hopper/$(2).tcl > $(HOPPER_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(HOPPER_BUILD)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(HOPPER_STAGES),$(eval $(call hopper_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

hopper-synth: $(HOPPER_BUILD)/synth.v
hopper-gpl: $(HOPPER_BUILD)/8_scan_stitch.odb
hopper-place: $(HOPPER_BUILD)/9_place.odb

# abstract views of the placed hopper for the top
$(HOPPER_BUILD)/views.key: $(HOPPER_BUILD)/9_place.odb flow/hopper/views.tcl $(HOPPER_SETTINGS) FORCE
	$(call content_key,$(HOPPER_BUILD)/9_place.odb flow/hopper/views.tcl $(HOPPER_SETTINGS) $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(HOPPER_BUILD)/views/bhs_hopper.lef: $(HOPPER_BUILD)/views.key
	@mkdir -p $(HOPPER_BUILD)/logs $(HOPPER_BUILD)/views
	grep -v '^set_driving_cell' $(HOPPER_SDC) > $(HOPPER_BUILD)/views/bhs_hopper_views.sdc
	for corner in SS TT FF; do \
	  $(hopper_env) VIEW_CORNER=$$corner SDC_FILE=$(HOPPER_BUILD)/views/bhs_hopper_views.sdc \
	    $(PNR) flow/hopper/views.tcl > $(HOPPER_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(HOPPER_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

$(HOPPER_BUILD)/views/bhs_hopper_ss.lib $(HOPPER_BUILD)/views/bhs_hopper_tt.lib \
  $(HOPPER_BUILD)/views/bhs_hopper_ff.lib: $(HOPPER_BUILD)/views/bhs_hopper.lef ;

hopper-views: $(HOPPER_BUILD)/views/bhs_hopper.lef

# equivalence of the stitched netlist after global placement with the RTL
hopper-equiv: $(HOPPER_BUILD)/8_scan_stitch.odb
	$(call equivalence,bhs_hopper,$(HOPPER_RTL),$(HOPPER_BUILD)/8_scan_stitch.v,$(HOPPER_BUILD)/equiv,$(HOPPER_BUILD)/stages)

# floorplan and scan targets, and the same check on a damaged copy
HOPPER_CHECK = $(hopper_env) openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The base revision holds itself to the 50% from which the outline was
# derived, spare cells counted, below the specification's 56%.
HOPPER_UTILIZATION_MAX := 50.0

hopper-check: $(call built,$(HOPPER_BUILD)/8_scan_stitch.odb)
	CHECK_DEF=$(HOPPER_BUILD)/8_scan_stitch.def UTILIZATION_MAX=$(HOPPER_UTILIZATION_MAX) SPARE_REPORT=$(HOPPER_BUILD)/reports/7_1_spares.txt $(HOPPER_CHECK)

hopper-check-fault: $(call built,$(HOPPER_BUILD)/8_scan_stitch.odb)
	@mkdir -p $(HOPPER_BUILD)/fault
	python3 scripts/check_floorplan_damage.py $(HOPPER_BUILD)/8_scan_stitch.def $(HOPPER_BUILD)/fault
	@for damaged in $(HOPPER_BUILD)/fault/*.def; do \
	  check=$$(basename $$damaged .def); \
	  CHECK_DEF=$$damaged $(HOPPER_CHECK) > $$damaged.log 2>&1; \
	  if grep -q "^FAIL $$check:" $$damaged.log; then \
	    echo "refused as it must be: $$(grep "^FAIL $$check:" $$damaged.log)"; \
	  else \
	    echo "check $$check passed a damaged layout: $$damaged"; exit 1; \
	  fi; \
	done

# static drop estimate of the placed hopper
hopper-ir: $(HOPPER_BUILD)/9_place.odb
	$(hopper_env) $(PNR) flow/hopper/ir_estimate.tcl > $(HOPPER_BUILD)/logs/ir_estimate.log 2>&1 \
	  || { tail -30 $(HOPPER_BUILD)/logs/ir_estimate.log; exit 1; }
	@cat $(HOPPER_BUILD)/reports/ir_estimate.txt

# layout picture
hopper-picture: $(HOPPER_BUILD)/9_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(HOPPER_BUILD)/9_place.def PICTURE_FILE=$(abspath $(HOPPER_BUILD))/9_place.png \
	  openroad -threads $(THREADS) -gui -no_splash -exit flow/common/picture.tcl > $(HOPPER_BUILD)/logs/picture.log 2>&1

# Placement picture by unit, with the spare clusters ringed, for the documents.
# It reads the placed DEF alone and is written only when asked for.
.PHONY: hopper-unit-picture
hopper-unit-picture: $(HOPPER_BUILD)/9_place.odb scripts/unit_picture.py
	$(or $(PYTHON_EXE),python3) scripts/unit_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  $(HOPPER_BUILD)/9_place.def doc/images/hopper_units.png

# early sign-off of the placed hopper
HOPPER_EARLY_STAGE ?= 9_place
hopper-early: $(HOPPER_BUILD)/$(HOPPER_EARLY_STAGE).odb
	signoff run signoff/bhs_hopper.toml --early $(HOPPER_BUILD)/$(HOPPER_EARLY_STAGE).def --out $(HOPPER_BUILD)/so_early
