# Top-level flow rules, clock tree through GDS

HOPPER_FINAL ?= build/hopper
PYTHON_EXE ?= python3
TOP_ROUTE_SETTINGS := $(TOP_SETTINGS) flow/common/clocked.tcl flow/top/clocked.tcl
TOP_KLAYOUT_ID := $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)' 2>/dev/null)

.PHONY: top-cts top-route top-final top-gds top-final-picture top-timing top-signoff top-views

# The top's clock tree and every stage after it need the routed hopper's views,
# whose clock latency the tree balances against. A make call that found none
# falls back to the placed hopper's views (flow/top.mk); from the tree on it
# stops here, since a top built on them misses the global-route timing gate.
.PHONY: top-needs-routed-hopper-views
top-needs-routed-hopper-views:
	@echo "top: the clock tree needs the routed hopper's views; run 'make hopper-final-views' first, then this target again"
	@exit 1

ifeq ($(HOPPER_VIEWS),build/hopper/views)
$(TOP_BUILD)/9_cts.key: top-needs-routed-hopper-views
endif

# layout stages: database and the database it starts from
TOP_ROUTE_STAGES := 9_cts:8_place 10_route:9_cts 11_fill:10_route 12_eco:11_fill

define top_route_stage
$(TOP_BUILD)/$(1).key: $(TOP_BUILD)/$(2).odb flow/top/$(1).tcl $(TOP_ROUTE_SETTINGS) $(TOP_VIEWS) FORCE
	$$(call top_key,$(TOP_BUILD)/$(2).odb flow/top/$(1).tcl $(TOP_ROUTE_SETTINGS) $(TOP_VIEWS) $(wildcard $(PNR_HOOK)),$$(PNR_ID))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).key
	@mkdir -p $(TOP_BUILD)/logs
	$$(top_env) $$(PNR) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(TOP_ROUTE_STAGES),$(eval $(call top_route_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

top-cts: $(TOP_BUILD)/9_cts.odb
top-route: $(TOP_BUILD)/10_route.odb

# The final layout is the ECO stage's, which passes the filled layout on unchanged when nothing misses.
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/12_eco.odb
	cp $(TOP_BUILD)/12_eco.def $(TOP_BUILD)/final.def
	cp $(TOP_BUILD)/12_eco.v $(TOP_BUILD)/final.v
	cp $(TOP_BUILD)/12_eco.spef $(TOP_BUILD)/final.spef
	cp $< $@

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

top-final: $(TOP_BUILD)/final.odb

# GDS: the routed top with the kit's cell layouts and the routed hopper's GDS, one copy a hopper instance.
# The hopper's abstract LEF gives its outline while the DEF is read, and its GDS fills it in.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_ARGS := --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,--lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
    --gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --lef $(HOPPER_VIEWS)/bhs_hopper.lef --gds $(HOPPER_FINAL)/final.gds \
  --allow-empty 'fake.*'

$(TOP_BUILD)/gds.key: $(TOP_BUILD)/final.def $(HOPPER_FINAL)/final.gds $(HOPPER_VIEWS)/bhs_hopper.lef \
  flow/common/gds_merge.py FORCE
	$(call top_key,$(TOP_BUILD)/final.def $(HOPPER_FINAL)/final.gds $(HOPPER_VIEWS)/bhs_hopper.lef \
	  flow/common/gds_merge.py,$(TOP_KLAYOUT_ID) $(TOP_GDS_ARGS))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.key
	@mkdir -p $(TOP_BUILD)/logs
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(TOP_BUILD)/final.def $(TOP_GDS_ARGS) \
	  --out $@.part > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/gds.log; exit 1; }
	mv $@.part $@

top-gds: $(TOP_BUILD)/final.gds

# picture of the final layout
top-final-picture: $(TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_BUILD)/final.def PICTURE_FILE=$(abspath $(TOP_BUILD))/final.png \
	  EXTRA_LEFS=$(HOPPER_VIEWS)/bhs_hopper.lef openroad -threads $(TOP_THREADS) -gui -no_splash -exit \
	  flow/common/picture.tcl > $(TOP_BUILD)/logs/final_picture.log 2>&1

# Sign-off of the final top: slack, clocks and limits while the layout changes, then the whole run, which
# takes tens of gigabytes and runs alone.
top-timing: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/synth.v
	signoff run signoff/bhs_top.toml -j $(TOP_THREADS) --only slack,clocks,electrical \
	  --out $(TOP_BUILD)/so_timing > $(TOP_BUILD)/so_timing.log

# The whole run's DRC windows take one core each, so it gets every core that the machine can spare, and records
# its figures in runs/signoff.csv (SIGNOFF_FLAGS in the hopper's rules).
TOP_SIGNOFF_THREADS ?= 12

top-signoff: $(call built,$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/synth.v)
	signoff run signoff/bhs_top.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(TOP_BUILD)/so_full \
	  > $(TOP_BUILD)/so_full.log

# Abstract LEF and Liberty of the routed top, one corner a session, from the SDC without driving cells
$(TOP_BUILD)/views.key: $(TOP_BUILD)/final.odb flow/top/views.tcl $(TOP_ROUTE_SETTINGS) $(TOP_VIEWS) \
  $(HOPPER_VIEWS)/bhs_hopper_tt.lib FORCE
	$(call top_key,$(TOP_BUILD)/final.odb flow/top/views.tcl $(TOP_ROUTE_SETTINGS) $(TOP_VIEWS) \
	  $(HOPPER_VIEWS)/bhs_hopper_tt.lib $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(TOP_BUILD)/views/bhs_top.lef: $(TOP_BUILD)/views.key
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/views
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_BUILD)/views/bhs_top_views.sdc
	for corner in SS TT FF; do \
	  $(top_env) VIEW_CORNER=$$corner SDC_FILE=$(TOP_BUILD)/views/bhs_top_views.sdc \
	    $(PNR) flow/top/views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { rm -f $@; tail -30 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

top-views: $(TOP_BUILD)/views/bhs_top.lef

# The final top still holds every spare cell and revision tie cell where the
# insertion placed them, connected as planned.
.PHONY: top-spares-final
top-spares-final: $(call built,$(TOP_BUILD)/final.def)
	CHECK_DEF=$(TOP_BUILD)/final.def SPARE_REPORT=$(TOP_BUILD)/reports/6_1_spares.txt $(TOP_SPARE_CHECK)
