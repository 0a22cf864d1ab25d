# Aging revision: the base RTL and testbench copied into build/aging and patched from eco/

AGING_DIR ?= build/aging
AGING_BENCH_DIR := $(AGING_DIR)/bench
AGING_PATCHES := eco/rtl.diff eco/model.diff eco/bench.diff

# the age unit is added ahead of the dwell unit, which instantiates it
AGING_RTL := $(patsubst rtl/%,$(AGING_DIR)/rtl/%,$(subst rtl/bhs_hop_dwell.sv,rtl/bhs_hop_age.sv rtl/bhs_hop_dwell.sv,$(BENCH_RTL)))
AGING_FILES := $(patsubst tb/%,$(AGING_DIR)/tb/%,$(BENCH_FILES))

.PHONY: aging-rtl aging-bench

# The patches go onto a fresh copy with no fuzz. Files whose content changed
# are copied on, and only then is the revision stamp touched, so an unchanged
# revision is not compiled again.
$(AGING_DIR)/revision: $(wildcard rtl/*.sv tb/*.sv) $(AGING_PATCHES)
	@rm -rf $(AGING_DIR)/stage
	@mkdir -p $(AGING_DIR)/stage $(AGING_DIR)/rtl $(AGING_DIR)/tb
	@cp -r rtl tb $(AGING_DIR)/stage/
	@for diff in $(AGING_PATCHES); do \
	  patch -d $(AGING_DIR)/stage -p1 --fuzz=0 --batch --silent --no-backup-if-mismatch --reject-file=- < $$diff \
	    || { echo "aging-rtl: $$diff does not apply to the base files"; exit 1; }; \
	done
	@changed=$$(rsync -r --checksum --delete --itemize-changes $(AGING_DIR)/stage/rtl/ $(AGING_DIR)/rtl/; \
	  rsync -r --checksum --delete --itemize-changes $(AGING_DIR)/stage/tb/ $(AGING_DIR)/tb/); \
	  if [ -n "$$changed" ] || [ ! -f $@ ]; then touch $@; echo "aging-rtl: $(AGING_DIR) updated"; fi
	@rm -rf $(AGING_DIR)/stage

aging-rtl: $(AGING_DIR)/revision

$(AGING_BENCH_DIR)/verilator/V$(BENCH_TOP): $(AGING_DIR)/revision
	@mkdir -p $(AGING_BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  -Mdir $(AGING_BENCH_DIR)/verilator -j $(BENCH_THREADS) $(AGING_RTL) $(AGING_FILES) > $(AGING_BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(AGING_BENCH_DIR)/verilator.log; exit 1; }

aging-bench: $(AGING_BENCH_DIR)/verilator/V$(BENCH_TOP)
	@fail=0; \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(AGING_BENCH_DIR)/$$run.log 2>&1 || fail=1; \
	  $(call bench_verdict,$(AGING_BENCH_DIR)/$$run.log,$$run); \
	done; \
	exit $$fail
