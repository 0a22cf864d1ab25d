# Metal-only change on the routed aging layouts, as a trial of the spare plan.
# It works on copies in build/trial and ships nothing: the hopper gets a spare
# buffer on a register input, the top moves bit 0 of the revision byte to its
# other tie cell, and each is judged against its routed start with only the
# base layers, pins and outline held. Each trial keeps a copy of its start
# (and the top of the hopper views it was timed with), so a later rebuild of
# the aging layouts cannot change what it is compared with.

TRIAL_DIR := build/trial
TRIAL_HOPPER := $(TRIAL_DIR)/hopper
TRIAL_TOP := $(TRIAL_DIR)/top

.PHONY: metal-trial-hopper metal-trial-top metal-trial-hopper-signoff metal-trial-top-signoff

$(TRIAL_HOPPER)/final.odb: $(AGING_HOPPER_BUILD)/final.odb eco/metal/metal_eco.tcl eco/metal/trial_hopper.tcl
	@mkdir -p $(TRIAL_HOPPER)/logs
	cp $< $(TRIAL_HOPPER)/start.odb
	cp $(AGING_HOPPER_BUILD)/final.def $(TRIAL_HOPPER)/start.def
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(TRIAL_HOPPER) DESIGN=bhs_hopper SDC_FILE=$(HOPPER_SDC) THREADS=$(ROUTE_THREADS) \
	  LEVEL=hopper METAL_EDITS=eco/metal/trial_hopper.tcl \
	  $(PNR) eco/metal/metal_eco.tcl > $(TRIAL_HOPPER)/logs/metal.log 2>&1 \
	  || { rm -f $@; tail -30 $(TRIAL_HOPPER)/logs/metal.log; exit 1; }

$(TRIAL_HOPPER)/final.gds: $(TRIAL_HOPPER)/final.odb
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(TRIAL_HOPPER)/final.def $(GDS_MERGE_ARGS) \
	  --out $@.part > $(TRIAL_HOPPER)/logs/gds.log 2>&1 \
	  || { tail -30 $(TRIAL_HOPPER)/logs/gds.log; exit 1; }
	mv $@.part $@

metal-trial-hopper: $(TRIAL_HOPPER)/final.gds

# The hopper's trial is a whole sign-off of a configuration of its own
# (bhs_hopper-aging-metal-trial). Like the other whole runs it writes its
# figures to runs/signoff.csv (SIGNOFF_FLAGS, --record unless given), under
# its own name, which no release target reads.
metal-trial-hopper-signoff: $(call built,$(TRIAL_HOPPER)/final.gds)
	signoff run eco/metal/bhs_hopper_trial.toml -j $(HOPPER_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(TRIAL_HOPPER)/so_full \
	  > $(TRIAL_HOPPER)/so_full.log

$(TRIAL_TOP)/final.odb: $(AGING_TOP_BUILD)/final.odb eco/metal/metal_eco.tcl eco/metal/trial_top.tcl
	@mkdir -p $(TRIAL_TOP)/logs
	cp $< $(TRIAL_TOP)/start.odb
	cp $(AGING_TOP_BUILD)/final.def $(TRIAL_TOP)/start.def
	mkdir -p $(TRIAL_TOP)/views
	cp $(AGING_HOPPER_VIEWS)/bhs_hopper* $(TRIAL_TOP)/views/
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(TRIAL_TOP) DESIGN=bhs_top SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	  HOPPER_VIEWS=$(AGING_HOPPER_VIEWS) LEVEL=top METAL_EDITS=eco/metal/trial_top.tcl \
	  $(PNR) eco/metal/metal_eco.tcl > $(TRIAL_TOP)/logs/metal.log 2>&1 \
	  || { rm -f $@; tail -30 $(TRIAL_TOP)/logs/metal.log; exit 1; }

# The top's GDS merges the aging hopper's routed GDS.
$(TRIAL_TOP)/final.gds: $(TRIAL_TOP)/final.odb $(AGING_HOPPER_BUILD)/final.gds
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(TRIAL_TOP)/final.def $(AGING_TOP_GDS_ARGS) \
	  --out $@.part > $(TRIAL_TOP)/logs/gds.log 2>&1 \
	  || { tail -30 $(TRIAL_TOP)/logs/gds.log; exit 1; }
	mv $@.part $@

metal-trial-top: $(TRIAL_TOP)/final.gds

# The top's trial changes what ID reads, so the RTL comparisons are left out
# and the layout, frozen, connectivity and timing checks are run.
metal-trial-top-signoff: $(call built,$(TRIAL_TOP)/final.gds)
	signoff run eco/metal/bhs_top_trial.toml -D hopper_views=$(TRIAL_TOP)/views \
	  --only frozen,structure,placement,routing,antenna,lvs,slack,electrical,clocks \
	  -j $(TOP_SIGNOFF_THREADS) --out $(TRIAL_TOP)/so_partial > $(TRIAL_TOP)/so_partial.log
