# Read-back of the hand-off views as chip integration reads them. Included by the Makefile, whose
# settings and tool commands it uses; the views and a full sign-off run of the same layout must exist.

READBACK_OUT ?= $(B)/readback
READBACK_VIEWS ?= $(B)/views
READBACK_REPORT ?= $(SIGNOFF_OUT)/$(REVISION)/full/report.json
READBACK_KNOWN ?= scripts/readback_known.txt
READBACK_CORNERS ?= $(VIEW_CORNERS)
READBACK_PINS ?= $(foreach revision,base final,$(BUILD_ROOT)/$(revision)/views/$(DESIGN)_pins.txt)
# For example --block-from DIR, which takes the layout's figures from an earlier run
READBACK_FLAGS ?=

.PHONY: readback readback-timing readback-gds compare-pins

# Port timing of the Liberty pair and the LEF view under a generated top, against the routed layout
readback-timing:
	@mkdir -p $(READBACK_OUT)
	$(RUN) python3 scripts/readback_timing.py --revision $(REVISION) --views $(READBACK_VIEWS) \
	  --out $(READBACK_OUT) --report $(READBACK_REPORT) --known $(READBACK_KNOWN) \
	  --corners $(READBACK_CORNERS) --openroad '$(OPENROAD)' $(READBACK_FLAGS) 2>&1 | tee $(READBACK_OUT)/readback_timing.txt

# GDS against the LEF: top cell, outline and pin labels
readback-gds:
	@mkdir -p $(READBACK_OUT)
	$(RUN) $(PYTHON_EXE) scripts/readback_gds.py --gds $(READBACK_VIEWS)/$(DESIGN).gds \
	  --lef $(READBACK_VIEWS)/$(DESIGN).lef --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  2>&1 | tee $(READBACK_OUT)/readback_gds.txt

# Pin-order views of the two revisions
compare-pins:
	python3 scripts/compare_pin_order.py $(READBACK_PINS)

# Every part runs whatever another gives, and the target fails if any does.
readback:
	@status=0; for step in readback-timing readback-gds compare-pins; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || status=1; done; exit $$status
