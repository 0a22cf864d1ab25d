# Test of SLOT_STATUS across slot-0 starts: a testbench patch in
# eco/slot_status, applied last to copies of the tops' testbenches. The base
# and aging tops read their copies from build/slot_status, and revision 0x02's
# copies take the patch after their own.

SLOT_STATUS_DIR ?= build/slot_status
SLOT_STATUS_PATCHES := $(wildcard eco/slot_status/model.diff) eco/slot_status/bench.diff

.PHONY: slot-status-bench

# $(call slot_status_copy,revision,folder holding tb/), staged in a folder of
# its own, so that make runs side by side don't share one
define slot_status_copy
	@mkdir -p $(SLOT_STATUS_DIR)/$(1)/tb
	@stage=$$(mktemp -d $(SLOT_STATUS_DIR)/$(1)/stage.XXXXXX) && trap 'rm -rf "$$stage"' EXIT && \
	cp -r $(2)/tb "$$stage"/ && \
	for diff in $(SLOT_STATUS_PATCHES); do \
	  patch -d "$$stage" -p1 --fuzz=0 --batch --silent --no-backup-if-mismatch --reject-file=- < $$diff \
	    || { echo "slot-status-bench: $$diff does not apply to the $(1) testbench"; exit 1; }; \
	done && \
	changed=$$(rsync -r --checksum --delete --itemize-changes "$$stage"/tb/ $(SLOT_STATUS_DIR)/$(1)/tb/) && \
	if [ -n "$$changed" ] || [ ! -f $@ ]; then touch $@; echo "slot-status-bench: $(SLOT_STATUS_DIR)/$(1) updated"; fi
endef

$(SLOT_STATUS_DIR)/base/revision: $(wildcard tb/*.sv) $(SLOT_STATUS_PATCHES)
	$(call slot_status_copy,base,.)

$(SLOT_STATUS_DIR)/aging/revision: $(AGING_DIR)/revision $(SLOT_STATUS_PATCHES)
	$(call slot_status_copy,aging,$(AGING_DIR))

slot-status-bench: $(SLOT_STATUS_DIR)/base/revision $(SLOT_STATUS_DIR)/aging/revision
