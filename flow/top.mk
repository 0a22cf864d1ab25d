# Top-level flow rules, synthesis through placement

include tools/tools.mk

TOP_BUILD ?= build/top
TOP_THREADS := 4
# The routed hopper's views replace the placed hopper's as soon as they exist, since the top's tree needs
# the hopper's own clock latency and its GDS merges the routed hopper. The choice is made once a make call,
# so a hopper run that rewrites either folder meanwhile cannot switch the views between two stages.
ifeq ($(origin HOPPER_VIEWS),undefined)
HOPPER_VIEWS := $(if $(wildcard build/hopper/views_final/bhs_hopper.lef),build/hopper/views_final,build/hopper/views)
endif
TOP_RTL ?= rtl/bhs_pkg.sv rtl/bhs_sync.sv rtl/bhs_clock_gate.sv \
  $(sort $(wildcard rtl/bhs_top_*.sv)) $(sort $(wildcard rtl/bhs_reg_*.sv)) rtl/bhs_top.sv
TOP_SDC := constraints/bhs_top_func.sdc
TOP_VIEWS := $(HOPPER_VIEWS)/bhs_hopper.lef $(HOPPER_VIEWS)/bhs_hopper_ss.lib $(HOPPER_VIEWS)/bhs_hopper_ff.lib
TOP_SETTINGS := flow/common/settings.tcl flow/top/config.tcl $(TOP_SDC)

# Every call for the top runs on four threads, so that its runs repeat exactly.
$(TOP_BUILD)/% top-ir top-congestion top-picture: private THREADS = $(TOP_THREADS)

top_env = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(TOP_BUILD) DESIGN=bhs_top SDC_FILE=$(TOP_SDC) \
  THREADS=$(TOP_THREADS) HOPPER_VIEWS=$(HOPPER_VIEWS)

# A stage's key file holds a hash of its inputs and is rewritten only when they change, so make restarts
# from the stage whose script, settings, views or input database changed.
# $(call top_key,files,tool identity)
define top_key
	@mkdir -p $(dir $@)
	@{ echo '$(2) threads $(TOP_THREADS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE top-synth top-gpl top-place top-picture top-early top-ir top-congestion
FORCE:

# synthesis, with the hopper as a black box timed by its SS view
$(TOP_BUILD)/synth.key: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(HOPPER_VIEWS)/bhs_hopper_ss.lib FORCE
	$(call top_key,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(HOPPER_VIEWS)/bhs_hopper_ss.lib,$(SYNTH_ID))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	@mkdir -p $(TOP_BUILD)/logs
	SYNTH_EXTRA_LIBS=$(HOPPER_VIEWS)/bhs_hopper_ss.lib \
	  $(call synthesize,bhs_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)) > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(TOP_BUILD)/logs/synth.log)

# layout stages: database and script, database it starts from
STAGE_SOURCES_6_1_spares := flow/common/spares.tcl
STAGE_SOURCES_2_pins := flow/common/frozen_pins.tcl flow/top/pins_frozen.tcl
TOP_STAGES := \
  1_floorplan:synth.v \
  2_pins:1_floorplan.odb \
  3_pdn:2_pins.odb \
  4_taps:3_pdn.odb \
  5_scan_swap:4_taps.odb \
  6_global_place:5_scan_swap.odb \
  6_1_spares:6_global_place.odb \
  7_scan_stitch:6_1_spares.odb \
  8_place:7_scan_stitch.odb

define top_stage
$(TOP_BUILD)/$(1).key: $(TOP_BUILD)/$(2) flow/top/$(1).tcl $(STAGE_SOURCES_$(1)) $(TOP_SETTINGS) $(TOP_VIEWS) FORCE
	$$(call top_key,$(TOP_BUILD)/$(2) flow/top/$(1).tcl $(STAGE_SOURCES_$(1)) $(TOP_SETTINGS) $(TOP_VIEWS) $(wildcard $(PNR_HOOK)),$$(PNR_ID))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).key
	@mkdir -p $(TOP_BUILD)/logs
	$$(top_env) $$(PNR) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

# spare clusters and the revision byte's tie cells of the stitched top
TOP_SPARE_CHECK = FLOW_HOME=$(FLOW_HOME) HOPPER_VIEWS=$(HOPPER_VIEWS) HOPPER_LEF=$(HOPPER_VIEWS)/bhs_hopper.lef \
  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit scripts/check_top_spares.tcl

.PHONY: top-spares-check
top-spares-check: $(call built,$(TOP_BUILD)/7_scan_stitch.odb)
	CHECK_DEF=$(TOP_BUILD)/7_scan_stitch.def SPARE_REPORT=$(TOP_BUILD)/reports/6_1_spares.txt $(TOP_SPARE_CHECK)

top-synth: $(TOP_BUILD)/synth.v
top-gpl: $(TOP_BUILD)/7_scan_stitch.odb
top-place: $(TOP_BUILD)/8_place.odb

# The power grid stage also writes the bump table and the bumps as sign-off power sources.
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/3_pdn.odb

# static drop at the bumps and routing demand of the placed top, as estimates
top-ir: $(TOP_BUILD)/8_place.odb
	$(top_env) $(PNR) flow/top/ir_estimate.tcl > $(TOP_BUILD)/logs/ir_estimate.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/ir_estimate.log; exit 1; }
	@cat $(TOP_BUILD)/reports/ir_estimate.txt

top-congestion: $(TOP_BUILD)/8_place.odb
	$(top_env) $(PNR) flow/top/congestion.tcl > $(TOP_BUILD)/logs/congestion.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/congestion.log; exit 1; }
	@$(call route_summary,$(TOP_BUILD)/logs/congestion.log)

# layout picture
top-picture: $(TOP_BUILD)/8_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_BUILD)/8_place.def PICTURE_FILE=$(abspath $(TOP_BUILD))/8_place.png \
	  EXTRA_LEFS=$(HOPPER_VIEWS)/bhs_hopper.lef openroad -gui -no_splash -exit flow/common/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1

# early sign-off of the placed top
top-early: $(TOP_BUILD)/8_place.odb
	signoff run signoff/bhs_top.toml --early $(TOP_BUILD)/8_place.def --out $(TOP_BUILD)/so_early

include flow/top_route.mk
