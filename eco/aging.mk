# Aging revision: the base RTL and testbench copied into build/aging and patched from eco/

AGING_DIR ?= build/aging
AGING_PATCHES := eco/rtl.diff

.PHONY: aging-rtl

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
