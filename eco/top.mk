# Aging revision's top: the base top's routed and filled layout, unchanged, over
# eight aging hoppers. The top's RTL, pins and hopper abstract are the same in
# both revisions, so only the hoppers' timing views and GDS change; the base's
# own ECO stage then times the layout with the aging views and repairs what
# misses its margins.

AGING_TOP_BUILD := $(AGING_DIR)/top
AGING_HOPPER_VIEWS := $(AGING_HOPPER_BUILD)/views_final
AGING_TOP_VIEWS := $(AGING_HOPPER_VIEWS)/bhs_hopper.lef $(AGING_HOPPER_VIEWS)/bhs_hopper_ss.lib \
  $(AGING_HOPPER_VIEWS)/bhs_hopper_ff.lib

aging_top_env = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(AGING_TOP_BUILD) DESIGN=bhs_top SDC_FILE=$(TOP_SDC) \
  THREADS=$(TOP_THREADS) HOPPER_VIEWS=$(AGING_HOPPER_VIEWS)

.PHONY: aging-top-final aging-top-gds aging-top-views aging-top-final-picture

$(AGING_TOP_BUILD)/% aging-top-final-picture: private THREADS = $(TOP_THREADS)

# the base top's filled layout, as the start
$(AGING_TOP_BUILD)/11_fill.odb: $(TOP_BUILD)/11_fill.odb
	@mkdir -p $(AGING_TOP_BUILD)/logs
	cmp -s $< $@ || cp $< $@

$(AGING_TOP_BUILD)/12_eco.key: $(AGING_TOP_BUILD)/11_fill.odb flow/top/12_eco.tcl $(TOP_ROUTE_SETTINGS) \
  $(AGING_TOP_VIEWS) FORCE
	$(call top_key,$(AGING_TOP_BUILD)/11_fill.odb flow/top/12_eco.tcl $(TOP_ROUTE_SETTINGS) $(AGING_TOP_VIEWS) \
	  $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(AGING_TOP_BUILD)/12_eco.odb: $(AGING_TOP_BUILD)/12_eco.key
	$(aging_top_env) $(PNR) flow/top/12_eco.tcl > $(AGING_TOP_BUILD)/logs/12_eco.log 2>&1 \
	  || { rm -f $@; tail -30 $(AGING_TOP_BUILD)/logs/12_eco.log; exit 1; }

$(AGING_TOP_BUILD)/final.odb: $(AGING_TOP_BUILD)/12_eco.odb
	cp $(AGING_TOP_BUILD)/12_eco.def $(AGING_TOP_BUILD)/final.def
	cp $(AGING_TOP_BUILD)/12_eco.v $(AGING_TOP_BUILD)/final.v
	cp $(AGING_TOP_BUILD)/12_eco.spef $(AGING_TOP_BUILD)/final.spef
	cp $< $@

$(AGING_TOP_BUILD)/final.def $(AGING_TOP_BUILD)/final.v $(AGING_TOP_BUILD)/final.spef: $(AGING_TOP_BUILD)/final.odb ;

aging-top-final: $(AGING_TOP_BUILD)/final.odb

# GDS: the top with the aging hopper's GDS in each hopper instance
AGING_TOP_GDS_ARGS := $(subst $(HOPPER_FINAL)/final.gds,$(AGING_HOPPER_BUILD)/final.gds,$(subst \
  $(HOPPER_VIEWS)/bhs_hopper.lef,$(AGING_HOPPER_VIEWS)/bhs_hopper.lef,$(TOP_GDS_ARGS)))

$(AGING_TOP_BUILD)/gds.key: $(AGING_TOP_BUILD)/final.def $(AGING_HOPPER_BUILD)/final.gds \
  $(AGING_HOPPER_VIEWS)/bhs_hopper.lef flow/common/gds_merge.py FORCE
	$(call top_key,$(AGING_TOP_BUILD)/final.def $(AGING_HOPPER_BUILD)/final.gds $(AGING_HOPPER_VIEWS)/bhs_hopper.lef \
	  flow/common/gds_merge.py,$(TOP_KLAYOUT_ID) $(AGING_TOP_GDS_ARGS))

$(AGING_TOP_BUILD)/final.gds: $(AGING_TOP_BUILD)/gds.key
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(AGING_TOP_BUILD)/final.def $(AGING_TOP_GDS_ARGS) \
	  --out $@.part > $(AGING_TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(AGING_TOP_BUILD)/logs/gds.log; exit 1; }
	mv $@.part $@

aging-top-gds: $(AGING_TOP_BUILD)/final.gds

# abstract LEF, Liberty and SPEF of the aging top, one corner a session
$(AGING_TOP_BUILD)/views.key: $(AGING_TOP_BUILD)/final.odb flow/top/views.tcl $(TOP_ROUTE_SETTINGS) $(AGING_TOP_VIEWS) \
  $(AGING_HOPPER_VIEWS)/bhs_hopper_tt.lib FORCE
	$(call top_key,$(AGING_TOP_BUILD)/final.odb flow/top/views.tcl $(TOP_ROUTE_SETTINGS) $(AGING_TOP_VIEWS) \
	  $(AGING_HOPPER_VIEWS)/bhs_hopper_tt.lib $(wildcard $(PNR_HOOK)),$(PNR_ID))

$(AGING_TOP_BUILD)/views/bhs_top.lef: $(AGING_TOP_BUILD)/views.key
	@mkdir -p $(AGING_TOP_BUILD)/views
	grep -v '^set_driving_cell' $(TOP_SDC) > $(AGING_TOP_BUILD)/views/bhs_top_views.sdc
	for corner in SS TT FF; do \
	  $(aging_top_env) VIEW_CORNER=$$corner SDC_FILE=$(AGING_TOP_BUILD)/views/bhs_top_views.sdc \
	    $(PNR) flow/top/views.tcl > $(AGING_TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { rm -f $@; tail -30 $(AGING_TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

aging-top-views: $(AGING_TOP_BUILD)/views/bhs_top.lef

aging-top-final-picture: $(AGING_TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(AGING_TOP_BUILD)/final.def PICTURE_FILE=$(abspath $(AGING_TOP_BUILD))/final.png \
	  EXTRA_LEFS=$(AGING_HOPPER_VIEWS)/bhs_hopper.lef openroad -threads $(TOP_THREADS) -gui -no_splash -exit \
	  flow/common/picture.tcl > $(AGING_TOP_BUILD)/logs/final_picture.log 2>&1

# The grid's bump feed points are the base top's, as its grid is.
$(AGING_TOP_BUILD)/bumps.toml: $(TOP_BUILD)/bumps.toml
	@mkdir -p $(AGING_TOP_BUILD)
	cmp -s $< $@ || cp $< $@

aging-top-gds: $(AGING_TOP_BUILD)/bumps.toml

# Whole sign-off of each aging level, after the hopper's, as the top's levels
# check reads the aging hopper's report
.PHONY: aging-hopper-signoff aging-top-signoff aging-own-checks aging-own-checks-fault

aging-hopper-signoff: $(call built,$(AGING_HOPPER_BUILD)/final.gds $(AGING_HOPPER_BUILD)/final.def $(AGING_HOPPER_BUILD)/synth.v)
	signoff run signoff/bhs_hopper_aging.toml -j $(HOPPER_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(AGING_HOPPER_BUILD)/so_full \
	  > $(AGING_HOPPER_BUILD)/so_full.log

aging-top-signoff: $(call built,$(AGING_TOP_BUILD)/final.gds $(AGING_TOP_BUILD)/final.def $(AGING_TOP_BUILD)/bumps.toml)
	signoff run signoff/bhs_top_aging.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(AGING_TOP_BUILD)/so_full \
	  > $(AGING_TOP_BUILD)/so_full.log

# The project's own checks on the aging layouts, with the revision's RTL and
# testbench. The top's scan netlist is the base's, which the aging top keeps.
# The revision's own idle-power goal is 14.0% of full load, below the
# specification's 15%, to keep a margin for a later fix.
AGING_IDLE_LIMIT_PCT := 14.0
AGING_CHECKS = $(MAKE) --no-print-directory -f scripts/checks.mk HOPPER_BUILD=$(AGING_HOPPER_BUILD) \
  IDLE_LIMIT_PCT=$(AGING_IDLE_LIMIT_PCT) \
  TOP_BUILD=$(AGING_TOP_BUILD) CHECKS_BUILD=$(AGING_DIR)/checks TOP_SCAN_NETLIST=$(TOP_BUILD)/7_scan_stitch.v \
  CHECK_RTL="$(patsubst rtl/%,$(AGING_DIR)/rtl/%,$(CHECK_RTL)) $(AGING_DIR)/rtl/bhs_hop_age.sv" \
  CHECK_BENCH=$(AGING_DIR)/tb

aging-own-checks: $(AGING_DIR)/revision $(call built,$(AGING_HOPPER_BUILD)/final.def $(AGING_TOP_BUILD)/final.def)
	@$(AGING_CHECKS) own-checks

aging-own-checks-fault: $(AGING_DIR)/revision $(call built,$(AGING_HOPPER_BUILD)/final.def $(AGING_TOP_BUILD)/final.def)
	@$(AGING_CHECKS) own-checks-fault
