# Protocol model checking with rumur (make model, make model-bad), outside CI

MODEL_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# second size of the pipeline model: one footprint, three slots per bank
MODEL_ALLOCATE_SIZE := -e 's/^  FOOTPRINTS: 2;/  FOOTPRINTS: 1;/' \
                       -e 's/^  SLOTS_PER_BANK: 2;/  SLOTS_PER_BANK: 3;/' \
                       -e 's/^  MASK_CHOICES: 4;/  MASK_CHOICES: 2;/'

# deliberately broken copies, each with the error rumur must report
MODEL_BAD_LATENCY := -e 's/^  TOKEN_LATENCY: 8;/  TOKEN_LATENCY: 5;/'
MODEL_BAD_PORT := -e 's/ & !port_busy\[b\];$$/;/'
MODEL_BAD_LANE := -e 's/^          lane := 1;$$/          lane := 0;/'
MODEL_BAD_GAP := -e 's/^  DWELL_GAP: 1;/  DWELL_GAP: 0;/'
MODEL_BAD_HEAD := -e 's/(pre_depth = 1 & !(issue & g = f))/(pre_depth = 1)/'
MODEL_BAD_MASK := -e 's/^  wb_data: Mask;/&\n  wb_other: Mask;/' \
                  -e 's/^  read_data: Mask;/&\n  read_other: Mask;/' \
                  -e 's/^\( *\)read_data := \(bitmap.*\)\[SlotHalf(popped_slot)\];/&\n\1read_other := \2[1 - SlotHalf(popped_slot)];/' \
                  -e 's/^\( *\)bitmap\[SlotBank(s)\]\[SlotWord(s)\]\[SlotHalf(s)\] := cleared;/&\n\1bitmap[SlotBank(s)][SlotWord(s)][1 - SlotHalf(s)] := wb_other;/' \
                  -e 's/^\( *\)wb_data := read_data;/&\n\1wb_other := read_other;/'

# $(1) name, $(2) source, $(3) sed edits or empty
define model_prepare
	mkdir -p $(MODEL_BUILD)
	sed $(if $(strip $(3)),$(3),-e '') $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(if $(strip $(3)),! cmp -s $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m)
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# $(1) name, $(2) source, $(3) sed edits or empty
define model_pass
	$(call model_prepare,$(1),$(2),$(3))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -qE '^[[:space:]]+No error found\.$$' $(MODEL_BUILD)/$(1).log
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
endef

# $(1) name, $(2) source, $(3) sed edits, $(4) expected error text
define model_fail
	$(call model_prepare,$(1),$(2),$(3))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; test $$? -eq 1
	grep -qE '^[[:space:]]+$(4)$$' $(MODEL_BUILD)/$(1).log
	echo '$(1): found "$(4)"'
endef

.PHONY: model model-bad

model:
	$(call model_pass,release,release,)
	$(call model_pass,pipeline,pipeline,)
	$(call model_pass,pipeline_allocate,pipeline,$(MODEL_ALLOCATE_SIZE))
	test $$(grep -cE '^  (FOOTPRINTS: 1|SLOTS_PER_BANK: 3|MASK_CHOICES: 2);' $(MODEL_BUILD)/pipeline_allocate.m) -eq 3

model-bad:
	$(call model_fail,release_bad_latency,release,$(MODEL_BAD_LATENCY),token before count)
	$(call model_fail,pipeline_bad_head,pipeline,$(MODEL_BAD_HEAD),non-empty footprint list without a head or tail)
	$(call model_fail,pipeline_bad_lane,pipeline,$(MODEL_BAD_LANE),fewer than two pushes with nodes free in both banks)
	$(call model_fail,pipeline_bad_gap,pipeline,$(MODEL_BAD_GAP),bitmap read returned stale data)
	$(call model_fail,pipeline_bad_mask,pipeline,$(MODEL_BAD_MASK),bitmap read of a half that was not written since the slot was freed)
	$(call model_fail,pipeline_allocate_bad_port,pipeline,$(MODEL_ALLOCATE_SIZE) $(MODEL_BAD_PORT),allocate took the bitmap write port of a copy in its bitmap stage)

# an including Makefile keeps its own default goal
.DEFAULT_GOAL := $(MODEL_PREVIOUS_GOAL)
