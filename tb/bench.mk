# Testbench runs of bhs_top: Verilator (bench) and the four-state simulator (bench-sim)

-include tools/sim.mk

BENCH_DIR ?= build/bench
BENCH_TOP := bhs_tb
BENCH_PERIOD := 1.25
BENCH_THREADS ?= 8
VERILATOR ?= verilator

BENCH_RTL := rtl/bhs_pkg.sv rtl/bhs_clock_gate.sv rtl/bhs_sync.sv \
  rtl/bhs_ram_group.sv rtl/bhs_ram_plan.sv rtl/bhs_rf_128x64.sv rtl/bhs_rf_64x64.sv \
  rtl/bhs_hop_find_first.sv rtl/bhs_hop_free_pool.sv rtl/bhs_hop_alloc.sv rtl/bhs_hop_node_pool.sv \
  rtl/bhs_hop_enqueue.sv rtl/bhs_hop_footprints.sv rtl/bhs_hop_copy.sv rtl/bhs_hop_credit.sv \
  rtl/bhs_hop_release_queue.sv rtl/bhs_hop_queue.sv rtl/bhs_hop_pick.sv rtl/bhs_hop_dwell.sv \
  rtl/bhs_hop_ingress.sv rtl/bhs_hop_regs.sv rtl/bhs_hopper.sv \
  rtl/bhs_top_reset.sv rtl/bhs_top_ingress.sv rtl/bhs_top_release.sv rtl/bhs_top_slot.sv \
  rtl/bhs_top_regs.sv rtl/bhs_reg_front.sv rtl/bhs_reg_core.sv rtl/bhs_top.sv

# The clock-gate cell model stands in for the kit cell outside sign-off.
BENCH_FILES := tb/icg_model.sv tb/fakeram_256x128.sv tb/fakeram7_128x64.sv \
  tb/fakeregfile_128x64.sv tb/fakeregfile_64x64.sv tb/bhs_model.sv tb/bhs_tb.sv

BENCH_RUNS := workload idle core_reset reg_reset registers exhaust broadcast \
  backpressure bank_stress late_credit slot_restart footprint_mask

# A run passes when it prints BENCH PASS, exits cleanly and reports no error.
define bench_verdict
	if grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL\|%Error\|^ERROR" $(1); then \
	  echo "PASS $(2) $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
	else \
	  echo "FAIL $(2)"; grep -m 5 "MISMATCH\|BENCH\|Error" $(1); fail=1; \
	fi
endef

.PHONY: bench bench-sim

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -j $(BENCH_THREADS) $^ > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@fail=0; \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1 || fail=1; \
	  $(call bench_verdict,$(BENCH_DIR)/$$run.log,$$run); \
	done; \
	exit $$fail

bench-sim: $(BENCH_RTL) $(BENCH_FILES)
	@test -n "$(SIM_CMD)" || { echo "bench-sim: SIM_CMD is not defined (tools/sim.mk)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/sim
	@fail=0; \
	for run in $(BENCH_RUNS); do \
	  $(SIM_CMD) $(BENCH_RTL) $(BENCH_FILES) $(SIM_TOP) $(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/sim/$$run.log 2>&1 || fail=1; \
	  $(call bench_verdict,$(BENCH_DIR)/sim/$$run.log,$$run); \
	done; \
	exit $$fail
