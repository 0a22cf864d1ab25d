# Hopper flow rules, clock tree through GDS, final views and sign-off

include flow/flow.mk

# These stages run on four threads. The setting is private to their targets,
# so the placement stages they depend on keep their own thread count and keys.
ROUTE_THREADS := 4
ROUTE_SETTINGS := $(HOPPER_SETTINGS) flow/common/clocked.tcl
PYTHON_EXE ?= python3
KLAYOUT_ID := $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)' 2>/dev/null)

.PHONY: hopper-cts hopper-route hopper-final hopper-gds hopper-final-views \
  hopper-final-picture hopper-signoff

# layout stages: database and the database it starts from
HOPPER_ROUTE_STAGES := 10_cts:9_place 11_route:10_cts 12_fill:11_route 13_eco:12_fill

define route_stage
$(HOPPER_BUILD)/$(1).key $(HOPPER_BUILD)/$(1).odb: private THREADS := $(ROUTE_THREADS)

$(HOPPER_BUILD)/$(1).key: $(HOPPER_BUILD)/$(2).odb flow/hopper/$(1).tcl $(ROUTE_SETTINGS) FORCE
	$$(call content_key,$(HOPPER_BUILD)/$(2).odb flow/hopper/$(1).tcl $(ROUTE_SETTINGS) $(wildcard $(PNR_HOOK)),$$(PNR_ID))

$(HOPPER_BUILD)/$(1).odb: $(HOPPER_BUILD)/$(1).key
	@mkdir -p $(HOPPER_BUILD)/logs
	$$(hopper_env) $$(PNR) flow/hopper/$(1).tcl > $(HOPPER_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -30 $(HOPPER_BUILD)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(HOPPER_ROUTE_STAGES),$(eval $(call route_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

hopper-cts: $(HOPPER_BUILD)/10_cts.odb
hopper-route: $(HOPPER_BUILD)/11_route.odb

# The final layout is the ECO stage's, which passes the filled layout on
# unchanged when nothing misses.
$(HOPPER_BUILD)/final.odb: $(HOPPER_BUILD)/13_eco.odb
	cp $(HOPPER_BUILD)/13_eco.def $(HOPPER_BUILD)/final.def
	cp $(HOPPER_BUILD)/13_eco.v $(HOPPER_BUILD)/final.v
	cp $< $@

$(HOPPER_BUILD)/final.def $(HOPPER_BUILD)/final.v: $(HOPPER_BUILD)/final.odb ;

hopper-final: $(HOPPER_BUILD)/final.odb

# GDS: the routed DEF with the kit's cell layouts, streamed by KLayout with
# the platform's layer map. The SRAMs have no layout in the kit.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_MERGE_ARGS := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
  --allow-empty 'fake.*'

$(HOPPER_BUILD)/gds.key: $(HOPPER_BUILD)/final.def flow/common/gds_merge.py FORCE
	$(call content_key,$(HOPPER_BUILD)/final.def flow/common/gds_merge.py,$(KLAYOUT_ID) $(GDS_MERGE_ARGS))

$(HOPPER_BUILD)/final.gds: $(HOPPER_BUILD)/gds.key
	@mkdir -p $(HOPPER_BUILD)/logs
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(HOPPER_BUILD)/final.def $(GDS_MERGE_ARGS) \
	  --out $@.part > $(HOPPER_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(HOPPER_BUILD)/logs/gds.log; exit 1; }
	mv $@.part $@

hopper-gds: $(HOPPER_BUILD)/final.gds

# Abstract LEF and Liberty of the routed hopper for the top, one corner a
# session, from the SDC without driving cells
$(HOPPER_BUILD)/views_final.key: private THREADS := $(ROUTE_THREADS)
$(HOPPER_BUILD)/views_final.key: $(HOPPER_BUILD)/final.odb flow/hopper/views_final.tcl $(ROUTE_SETTINGS) FORCE
	$(call content_key,$(HOPPER_BUILD)/final.odb flow/hopper/views_final.tcl $(ROUTE_SETTINGS) $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(HOPPER_BUILD)/views_final/bhs_hopper.lef: private THREADS := $(ROUTE_THREADS)
$(HOPPER_BUILD)/views_final/bhs_hopper.lef: $(HOPPER_BUILD)/views_final.key
	@mkdir -p $(HOPPER_BUILD)/logs $(HOPPER_BUILD)/views_final
	grep -v '^set_driving_cell' $(HOPPER_SDC) > $(HOPPER_BUILD)/views_final/bhs_hopper_views.sdc
	for corner in SS TT FF; do \
	  $(hopper_env) VIEW_CORNER=$$corner SDC_FILE=$(HOPPER_BUILD)/views_final/bhs_hopper_views.sdc \
	    $(PNR) flow/hopper/views_final.tcl > $(HOPPER_BUILD)/logs/views_final_$$corner.log 2>&1 \
	    || { rm -f $@; tail -30 $(HOPPER_BUILD)/logs/views_final_$$corner.log; exit 1; }; \
	done

$(HOPPER_BUILD)/views_final/bhs_hopper_ss.lib $(HOPPER_BUILD)/views_final/bhs_hopper_tt.lib \
  $(HOPPER_BUILD)/views_final/bhs_hopper_ff.lib: $(HOPPER_BUILD)/views_final/bhs_hopper.lef ;

hopper-final-views: $(HOPPER_BUILD)/views_final/bhs_hopper.lef

# The final layout still holds every spare cell where the insertion placed it,
# connected as planned.
.PHONY: hopper-spares-final
hopper-spares-final: $(call built,$(HOPPER_BUILD)/final.def)
	CHECK_ONLY=spares CHECK_DEF=$(HOPPER_BUILD)/final.def SPARE_REPORT=$(HOPPER_BUILD)/reports/7_1_spares.txt $(HOPPER_CHECK)

# picture of the final layout
hopper-final-picture: $(HOPPER_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(HOPPER_BUILD)/final.def PICTURE_FILE=$(abspath $(HOPPER_BUILD))/final.png \
	  openroad -threads $(ROUTE_THREADS) -gui -no_splash -exit flow/common/picture.tcl > $(HOPPER_BUILD)/logs/final_picture.log 2>&1

# Whole sign-off of the final hopper. It takes tens of minutes and up to
# 36 GB, so it runs alone.
HOPPER_SIGNOFF_THREADS ?= 8

# Each whole run records its figures in runs/signoff.csv. With
# SIGNOFF_FLAGS=--release it applies the release bars instead, which compare
# the figures with that record.
SIGNOFF_FLAGS ?= --record

hopper-signoff: $(call built,$(HOPPER_BUILD)/final.gds $(HOPPER_BUILD)/final.def $(HOPPER_BUILD)/synth.v)
	signoff run signoff/bhs_hopper.toml -j $(HOPPER_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(HOPPER_BUILD)/so_full \
	  > $(HOPPER_BUILD)/so_full.log
