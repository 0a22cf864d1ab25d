# Aging revision's hopper layout: an ECO in the base revision's frozen floorplan.
# The revision's netlist starts from the base's tap stage (outline, rows,
# tracks, pins, macros with halos, power grid and taps, written to a DEF by
# eco/frozen.tcl), and then runs the base's own stage scripts from the scan
# swap to the ECO stage, in its own build folder.

AGING_HOPPER_BUILD := $(AGING_DIR)/hopper
AGING_HOPPER_RTL := $(AGING_DIR)/rtl/bhs_pkg.sv $(AGING_DIR)/rtl/bhs_hop_age.sv \
  $(patsubst rtl/%,$(AGING_DIR)/rtl/%,$(filter-out rtl/bhs_pkg.sv,$(HOPPER_RTL)))

aging_env = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(AGING_HOPPER_BUILD) DESIGN=bhs_hopper SDC_FILE=$(HOPPER_SDC) \
  THREADS=$(THREADS) FROZEN_DEF=$(AGING_HOPPER_BUILD)/frozen.def

.PHONY: aging-synth aging-place aging-gds aging-final-views aging-picture aging-final-picture aging-doc-picture aging-check

# the patched sources exist once the revision stamp does
$(AGING_HOPPER_RTL): $(AGING_DIR)/revision ;

# Synthesis of the revision, with the base's script and constraints, in one
# build at high effort with the weak xp cells free. Synthesis then gives the
# logic that has time to spare the smallest cells, which takes the revision
# from 55.9% of the frozen core to 49.4% (runs/044); the layout routes without
# a violation in the frozen floorplan.
AGING_SYNTH_EFFORT ?= high
AGING_SYNTH_WEAK_CELLS ?= 1
$(AGING_HOPPER_BUILD)/synth.key $(AGING_HOPPER_BUILD)/synth.v: private SYNTH_EFFORT := $(AGING_SYNTH_EFFORT)
$(AGING_HOPPER_BUILD)/synth.key $(AGING_HOPPER_BUILD)/synth.v: private SYNTH_TRIES :=
$(AGING_HOPPER_BUILD)/synth.key $(AGING_HOPPER_BUILD)/synth.v: private SYNTH_WEAK_CELLS := $(AGING_SYNTH_WEAK_CELLS)

$(AGING_HOPPER_BUILD)/synth.key: $(AGING_HOPPER_RTL) $(HOPPER_SDC) tools/synth.tcl FORCE
	$(call content_key,$(AGING_HOPPER_RTL) $(HOPPER_SDC) tools/synth.tcl,$(SYNTH_ID) effort $(SYNTH_EFFORT) weak cells $(SYNTH_WEAK_CELLS))

$(AGING_HOPPER_BUILD)/synth.v: $(AGING_HOPPER_BUILD)/synth.key
	@mkdir -p $(AGING_HOPPER_BUILD)/logs
	$(call synthesize,bhs_hopper,$(AGING_HOPPER_RTL),$(HOPPER_SDC),$(AGING_HOPPER_BUILD)) \
	  > $(AGING_HOPPER_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(AGING_HOPPER_BUILD)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(AGING_HOPPER_BUILD)/logs/synth.log)

# the frozen floorplan, from the base's tap stage
$(AGING_HOPPER_BUILD)/frozen.key: $(HOPPER_BUILD)/5_taps.odb eco/frozen.tcl $(HOPPER_SETTINGS) FORCE
	$(call content_key,$(HOPPER_BUILD)/5_taps.odb eco/frozen.tcl $(HOPPER_SETTINGS) $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(AGING_HOPPER_BUILD)/frozen.def: $(AGING_HOPPER_BUILD)/frozen.key
	@mkdir -p $(AGING_HOPPER_BUILD)/logs
	$(hopper_env) FROZEN_DEF=$@ $(PNR) eco/frozen.tcl > $(AGING_HOPPER_BUILD)/logs/frozen.log 2>&1 \
	  || { rm -f $@; tail -30 $(AGING_HOPPER_BUILD)/logs/frozen.log; exit 1; }

# the revision's netlist in the frozen floorplan
$(AGING_HOPPER_BUILD)/5_taps.key: $(AGING_HOPPER_BUILD)/synth.v $(AGING_HOPPER_BUILD)/frozen.def eco/start.tcl \
  $(HOPPER_SETTINGS) FORCE
	$(call content_key,$(AGING_HOPPER_BUILD)/synth.v $(AGING_HOPPER_BUILD)/frozen.def eco/start.tcl \
	  $(HOPPER_SETTINGS) $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(AGING_HOPPER_BUILD)/5_taps.odb: $(AGING_HOPPER_BUILD)/5_taps.key
	$(aging_env) $(PNR) eco/start.tcl > $(AGING_HOPPER_BUILD)/logs/5_taps.log 2>&1 \
	  || { rm -f $@; tail -30 $(AGING_HOPPER_BUILD)/logs/5_taps.log; exit 1; }

# the base's stages from the scan swap on: database, script, database it starts from, threads
AGING_STAGES := \
  6_scan_swap:scan_swap:5_taps:$(THREADS) \
  7_global_place:global_place:6_scan_swap:$(THREADS) \
  7_1_spares:spares:7_global_place:$(THREADS) \
  8_scan_stitch:scan_stitch:7_1_spares:$(THREADS) \
  9_place:detail_place:8_scan_stitch:$(THREADS) \
  10_cts:10_cts:9_place:$(ROUTE_THREADS) \
  11_route:11_route:10_cts:$(ROUTE_THREADS) \
  12_fill:12_fill:11_route:$(ROUTE_THREADS) \
  13_eco:13_eco:12_fill:$(ROUTE_THREADS)

define aging_stage
$(AGING_HOPPER_BUILD)/$(1).key $(AGING_HOPPER_BUILD)/$(1).odb: private THREADS := $(4)

$(AGING_HOPPER_BUILD)/$(1).key: $(AGING_HOPPER_BUILD)/$(3).odb flow/hopper/$(2).tcl $(STAGE_SOURCES_$(2)) $(ROUTE_SETTINGS) FORCE
	$$(call content_key,$(AGING_HOPPER_BUILD)/$(3).odb flow/hopper/$(2).tcl $(STAGE_SOURCES_$(2)) $(ROUTE_SETTINGS) $(wildcard $(PNR_HOOK)),$$(PNR_ID))

$(AGING_HOPPER_BUILD)/$(1).odb: $(AGING_HOPPER_BUILD)/$(1).key
	$$(aging_env) $$(PNR) flow/hopper/$(2).tcl > $(AGING_HOPPER_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -30 $(AGING_HOPPER_BUILD)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(AGING_STAGES),$(eval $(call aging_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))),$(word 4,$(subst :, ,$(stage))))))

aging-synth: $(AGING_HOPPER_BUILD)/synth.v
aging-place: $(AGING_HOPPER_BUILD)/9_place.odb

$(AGING_HOPPER_BUILD)/final.odb: $(AGING_HOPPER_BUILD)/13_eco.odb
	cp $(AGING_HOPPER_BUILD)/13_eco.def $(AGING_HOPPER_BUILD)/final.def
	cp $(AGING_HOPPER_BUILD)/13_eco.v $(AGING_HOPPER_BUILD)/final.v
	cp $< $@

$(AGING_HOPPER_BUILD)/final.def $(AGING_HOPPER_BUILD)/final.v: $(AGING_HOPPER_BUILD)/final.odb ;

$(AGING_HOPPER_BUILD)/gds.key: $(AGING_HOPPER_BUILD)/final.def flow/common/gds_merge.py FORCE
	$(call content_key,$(AGING_HOPPER_BUILD)/final.def flow/common/gds_merge.py,$(KLAYOUT_ID) $(GDS_MERGE_ARGS))

$(AGING_HOPPER_BUILD)/final.gds: $(AGING_HOPPER_BUILD)/gds.key
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(AGING_HOPPER_BUILD)/final.def $(GDS_MERGE_ARGS) \
	  --out $@.part > $(AGING_HOPPER_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(AGING_HOPPER_BUILD)/logs/gds.log; exit 1; }
	mv $@.part $@

aging-gds: $(AGING_HOPPER_BUILD)/final.gds

$(AGING_HOPPER_BUILD)/views_final.key: private THREADS := $(ROUTE_THREADS)
$(AGING_HOPPER_BUILD)/views_final.key: $(AGING_HOPPER_BUILD)/final.odb flow/hopper/views_final.tcl $(ROUTE_SETTINGS) FORCE
	$(call content_key,$(AGING_HOPPER_BUILD)/final.odb flow/hopper/views_final.tcl $(ROUTE_SETTINGS) $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(AGING_HOPPER_BUILD)/views_final/bhs_hopper.lef: private THREADS := $(ROUTE_THREADS)
$(AGING_HOPPER_BUILD)/views_final/bhs_hopper.lef: $(AGING_HOPPER_BUILD)/views_final.key
	@mkdir -p $(AGING_HOPPER_BUILD)/views_final
	grep -v '^set_driving_cell' $(HOPPER_SDC) > $(AGING_HOPPER_BUILD)/views_final/bhs_hopper_views.sdc
	for corner in SS TT FF; do \
	  $(aging_env) VIEW_CORNER=$$corner SDC_FILE=$(AGING_HOPPER_BUILD)/views_final/bhs_hopper_views.sdc \
	    $(PNR) flow/hopper/views_final.tcl > $(AGING_HOPPER_BUILD)/logs/views_final_$$corner.log 2>&1 \
	    || { rm -f $@; tail -30 $(AGING_HOPPER_BUILD)/logs/views_final_$$corner.log; exit 1; }; \
	done

$(AGING_HOPPER_BUILD)/views_final/bhs_hopper_ss.lib $(AGING_HOPPER_BUILD)/views_final/bhs_hopper_tt.lib \
  $(AGING_HOPPER_BUILD)/views_final/bhs_hopper_ff.lib: $(AGING_HOPPER_BUILD)/views_final/bhs_hopper.lef ;

aging-final-views: $(AGING_HOPPER_BUILD)/views_final/bhs_hopper.lef

aging-picture: $(AGING_HOPPER_BUILD)/9_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(AGING_HOPPER_BUILD)/9_place.def PICTURE_FILE=$(abspath $(AGING_HOPPER_BUILD))/9_place.png \
	  openroad -threads $(THREADS) -gui -no_splash -exit flow/common/picture.tcl > $(AGING_HOPPER_BUILD)/logs/picture.log 2>&1

aging-final-picture: $(AGING_HOPPER_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(AGING_HOPPER_BUILD)/final.def PICTURE_FILE=$(abspath $(AGING_HOPPER_BUILD))/final.png \
	  openroad -threads $(ROUTE_THREADS) -gui -no_splash -exit flow/common/picture.tcl > $(AGING_HOPPER_BUILD)/logs/final_picture.log 2>&1

# the small picture of the routed revision in doc/images
aging-doc-picture: $(AGING_HOPPER_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(AGING_HOPPER_BUILD)/final.def PICTURE_FILE=$(abspath doc/images/hopper_aging_layout.png) \
	  PICTURE_WIDTH=360 openroad -threads $(ROUTE_THREADS) -gui -no_splash -exit flow/common/picture.tcl \
	  > $(AGING_HOPPER_BUILD)/logs/doc_picture.log 2>&1

# the floorplan and scan targets on the placed revision, utilization among them
# The revision's own utilization goal is 54.0%, below the specification's 56%,
# so that about 170 um2 of cells stay in hand for a later fix.
AGING_UTILIZATION_MAX := 54.0

# the spare cells of the final layout, where the insertion placed them
.PHONY: aging-spares-final
aging-spares-final: $(call built,$(AGING_HOPPER_BUILD)/final.def)
	CHECK_ONLY=spares CHECK_DEF=$(AGING_HOPPER_BUILD)/final.def SPARE_REPORT=$(AGING_HOPPER_BUILD)/reports/7_1_spares.txt \
	  $(aging_env) openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

aging-check: $(call built,$(AGING_HOPPER_BUILD)/8_scan_stitch.odb)
	CHECK_DEF=$(AGING_HOPPER_BUILD)/8_scan_stitch.def UTILIZATION_MAX=$(AGING_UTILIZATION_MAX) \
	  SPARE_REPORT=$(AGING_HOPPER_BUILD)/reports/7_1_spares.txt $(aging_env) openroad -threads $(THREADS) -no_init -no_splash \
	  -exit scripts/check_floorplan.tcl

# The power grid, supply pins, macros and taps of the revision's final layout
# against the base's, and the same check on a copy with one macro moved by a
# site, which it must refuse.
frozen_grid = python3 scripts/frozen_grid.py $(HOPPER_BUILD)/final.def

.PHONY: aging-frozen-grid aging-frozen-grid-fault

aging-frozen-grid: $(call built,$(HOPPER_BUILD)/final.def $(AGING_HOPPER_BUILD)/final.def)
	@$(frozen_grid) $(AGING_HOPPER_BUILD)/final.def

aging-frozen-grid-fault: $(call built,$(HOPPER_BUILD)/final.def $(AGING_HOPPER_BUILD)/final.def)
	@mkdir -p $(AGING_HOPPER_BUILD)/fault
	awk '!moved && $$1 == "-" && $$3 ~ /^fake/ && match($$0, /\( [0-9]+ /) { \
	  x = substr($$0, RSTART + 2, RLENGTH - 3) + 54; $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1); \
	  moved = 1 } { print } END { if (!moved) { print "no macro to move" > "/dev/stderr"; exit 1 } }' \
	  $(AGING_HOPPER_BUILD)/final.def > $(AGING_HOPPER_BUILD)/fault/moved_macro.def
	$(call expect_failure,$(frozen_grid) $(AGING_HOPPER_BUILD)/fault/moved_macro.def,$(AGING_HOPPER_BUILD)/fault/frozen_grid.log)

# Cells, area and flops of the age unit's parts and of the pick, in the
# revision's and the base's synthesized netlists: a logic cell counts with the
# registers that its cone feeds (scripts/unit_area.py).
UNIT_AREA_LIBS = $(CELL_LIBS) $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(NLDM)/$(macro).lib)
UNIT_AREA_GROUPS := ages=u_dwell.u_age.age wrap_counts=u_dwell.u_age.before_ \
  flags=u_dwell.u_age.boost_flag,u_dwell.u_age.flag_update,u_dwell.u_age.u_flag_gate \
  slot_count=u_dwell.u_age.slot_count,u_dwell.u_age.wrap_seen,u_dwell.u_age.u_slot_gate \
  age_gate=u_dwell.u_age.u_age_gate,u_dwell.u_age.busy_seen \
  late_pop=u_dwell.u_age.pop_seen,u_dwell.u_age.popped \
  pick_weights=u_dwell.u_pick.weight,u_dwell.u_pick.applied pick_groups=u_dwell.u_pick.group_ \
  pick_estimates=u_dwell.u_pick.estimate,u_dwell.u_pick.u_ \
  pick_result=u_dwell.dwell_footprint,u_dwell.dwell_idle,u_dwell.bf_,u_dwell.boosted_picks \
  age_controls=u_regs.age_,u_regs.u_control_gate
unit_area = python3 scripts/unit_area.py --netlist $(1) --liberty $(UNIT_AREA_LIBS) $(addprefix --group ,$(UNIT_AREA_GROUPS))

.PHONY: aging-unit-area
aging-unit-area: $(AGING_HOPPER_BUILD)/synth.v $(HOPPER_BUILD)/synth.v
	@echo "revision ($(AGING_HOPPER_BUILD)/synth.v)"
	@$(call unit_area,$(AGING_HOPPER_BUILD)/synth.v)
	@echo "base ($(HOPPER_BUILD)/synth.v)"
	@$(call unit_area,$(HOPPER_BUILD)/synth.v)
