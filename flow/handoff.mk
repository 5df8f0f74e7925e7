# hand-off views for chip integration, from the final databases and the sign-off runs
# of one make signoff
HANDOFF ?= $(BUILD_ROOT)/handoff

include flow/handoff_views.mk
include flow/handoff_sdc.mk

.PHONY: handoff

# make options that the bad-input cases pass on, such as -o for layouts made elsewhere
HANDOFF_KEEP ?=

# flat timing of both levels, with the boundary paths against the lane's budgets
HANDOFF_TIMING := $(FLAT_SESSIONS:%=$(HANDOFF)/timing/%.rpt) $(HANDOFF)/timing/summary.txt

$(HANDOFF)/timing/%.rpt: $(FLAT)/%.raw
	@mkdir -p $(@D)
	@cp $(FLAT)/$*.rpt $@

$(HANDOFF)/timing/summary.txt: $(FLAT_SESSIONS:%=$(FLAT)/%.raw) flow/flat_check.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@python3 flow/flat_check.py $(FLAT_SESSIONS:%=$(FLAT)/%.raw) --summary $@ > $(HANDOFF_LOGS)/flat_check.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/flat_check.log; exit 1; }

HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF)/gds/vrf_top.gds $(HANDOFF)/gds/vrf_lane.gds \
  $(HANDOFF_SDC_FILES) $(HANDOFF_LANE_FILES) $(HANDOFF_TIMING)

# every file with its size and digest, then each read-back check on its bad input
handoff: $(HANDOFF_FILES) $(READBACK)/summary.txt
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt | sort | \
	  while read -r file; do printf '%s  %12d  %s\n' "$$(sha256sum < "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$${file#./}"; done \
	  > MANIFEST.txt
	@echo "$$(wc -l < $(HANDOFF)/MANIFEST.txt) files in $(HANDOFF), listed in MANIFEST.txt"
	@$(MAKE) --no-print-directory $(HANDOFF_KEEP) handoff-readback-bad handoff-sdc-bad handoff-pins-bad | tee $(HANDOFF_LOGS)/bad.txt
