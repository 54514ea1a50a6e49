# Cerise-RDOQ build: flow stages, project checks and sign-off runs

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk

BUILD_ROOT ?= build
B := $(BUILD_ROOT)/$(REVISION)
export BUILD_DIR := $(B)
# The base is design.json; a later revision has its own description, on a patched copy of the RTL
DESIGN_JSON := $(if $(filter base,$(REVISION)),design.json,designs/$(REVISION).json)
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff
# For example --record, which renews runs/signoff.csv
SIGNOFF_FLAGS ?=

RUN := taskset -c $(FLOW_CPUS)
OPENROAD := $(RUN) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS := $(RUN) yosys

# A stage's stamp holds the hashes of its inputs and settings. It is rewritten only when they change,
# so a stage reruns when the content of an input changes and never for a date alone.
# The two revisions' builds run side by side and both look at the base's early stamps, so each writes its
# own temporary file.
define stamp
@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# A stage's tool writes its log beside the output, and the end of the log is shown when it fails.
define run
@echo "$(notdir $(@D)): $(1)"; if ! $(1) > $(@D)/$(notdir $(@D)).log 2>&1; then \
  tail -n 40 $(@D)/$(notdir $(@D)).log; exit 1; fi
endef

.PHONY: all synth floorplan power scan place check-floorplan early function power-sources \
  check-power-sources picture signoff signoff-revision release release-revision compare-def check-frozen check-base-def ci \
  clean FORCE
all: place

# Synthesis
synth: $(B)/synth/$(DESIGN).v
$(B)/synth/inputs.sha256: $(RTL_FILES) flow/synth.tcl flow/platform.tcl FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_ABC_DELAY_PS) $(SYNTH_DONT_USE) $(RATE_ENTRIES))
$(B)/synth/$(DESIGN).v: $(B)/synth/inputs.sha256
	$(call run,$(YOSYS) -c flow/synth.tcl)

ifeq ($(REVISION),base)
# Floorplan: outline, rows, tracks, macros, pins and taps
floorplan: $(B)/floorplan/$(DESIGN).odb
$(B)/floorplan/inputs.sha256: $(B)/synth/$(DESIGN).v flow/floorplan.tcl flow/pins.tcl flow/setup.tcl \
  flow/platform.tcl FORCE
	$(call stamp,$(SYNTH_VT) $(CORE_UTILIZATION) $(CORE_SIZE) $(CORE_ASPECT) $(CORE_MARGIN) $(MACRO_HALO) \
	  $(MACRO_CHANNEL) $(LANE_ORDER) $(PIN_LAYERS) $(PIN_PITCH) $(TAP_DISTANCE))
$(B)/floorplan/$(DESIGN).odb: $(B)/floorplan/inputs.sha256
	$(call run,$(OPENROAD) flow/floorplan.tcl)

# Power grid and the modeled bump pads
power: $(B)/power/$(DESIGN).odb
$(B)/power/inputs.sha256: $(B)/floorplan/$(DESIGN).odb flow/power.tcl flow/setup.tcl flow/platform.tcl FORCE
	$(call stamp,$(BUMP_PITCH) $(BUMP_SIZE))
$(B)/power/$(DESIGN).odb: $(B)/power/inputs.sha256
	$(call run,$(OPENROAD) flow/power.tcl)
$(B)/power/power_sources.toml: $(B)/power/$(DESIGN).odb

else
# A later revision starts from the base's frozen floorplan database: outline, pins, macros, taps and grid
FROZEN_DB := $(BUILD_ROOT)/base/power/$(DESIGN).odb
export FROZEN_DB
floorplan power: $(B)/power/$(DESIGN).odb
$(FROZEN_DB): FORCE
	@$(MAKE) --no-print-directory power REVISION=base
$(B)/power/inputs.sha256: $(B)/synth/$(DESIGN).v $(FROZEN_DB) flow/frozen.tcl flow/setup.tcl flow/platform.tcl FORCE
	$(call stamp,$(SYNTH_VT))
$(B)/power/$(DESIGN).odb: $(B)/power/inputs.sha256
	$(call run,$(OPENROAD) flow/frozen.tcl)
$(B)/power/power_sources.toml: $(FROZEN_DB)
	@mkdir -p $(@D)
	cp $(BUILD_ROOT)/base/power/power_sources.toml $@
endif

# Scan flops in place of the plain ones
scan: $(B)/scan/$(DESIGN).odb
$(B)/scan/inputs.sha256: $(B)/power/$(DESIGN).odb flow/scan.tcl flow/setup.tcl flow/platform.tcl FORCE
	$(call stamp,$(SYNTH_VT))
$(B)/scan/$(DESIGN).odb: $(B)/scan/inputs.sha256
	$(call run,$(OPENROAD) flow/scan.tcl)

# Placement
place: $(B)/place/$(DESIGN).odb
$(B)/place/inputs.sha256: $(B)/scan/$(DESIGN).odb flow/place.tcl flow/report.tcl flow/setup.tcl \
  flow/platform.tcl $(sort $(FUNC_SDC) $(wildcard constraints/*.sdc)) FORCE
	$(call stamp,$(SYNTH_VT) $(FUNC_SDC) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CLOCK_WIRE_LAYER) $(PLACE_DENSITY) \
	  $(FLOW_THREADS))
$(B)/place/$(DESIGN).odb: $(B)/place/inputs.sha256
	$(call run,$(OPENROAD) flow/place.tcl)

# Project checks
CHECK_DB ?= $(B)/place/$(DESIGN).odb
check-floorplan:
	@mkdir -p $(B)/check
	@status=0; CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(B)/check/check_floorplan.log 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL) |^check_floorplan' $(B)/check/check_floorplan.log || tail -n 20 $(B)/check/check_floorplan.log; \
	  exit $$status

power-sources: $(B)/power/power_sources.toml
	cp $< signoff/power_sources.toml

check-power-sources:
	@cmp $(B)/power/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml is not the grid's: run make power-sources"; exit 1; }

picture:
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(OPENROAD) -log $(B)/place/picture.log flow/picture.tcl > /dev/null

# Sign-off runs
REVISION_FILES := $(if $(filter base,$(REVISION)),,final-rtl)
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION)

function: $(REVISION_FILES)
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/$(REVISION)/function

early: $(REVISION_FILES)
	$(SIGNOFF_RUN) --early $(B)/place/$(DESIGN).odb --out $(SIGNOFF_OUT)/$(REVISION)/early

# Whole sign-off of both revisions, each with the four-state check of its own RTL, its routed layout with
# the project's own checks and the read-back of its views, then the comparison of their DEFs and pin
# orders. Once the base's frozen floorplan exists, the two revisions are built side by side on their own
# cores, and each log goes to the build folder. Their detailed routes take turns (see the route stage).
# Every part runs whatever another gives, and the target fails if any does.
REVISIONS = base final
SIGNOFF_CPUS_base ?= $(BASE_CPUS)
SIGNOFF_CPUS_final ?= $(FINAL_CPUS)
signoff:
	@$(MAKE) --no-print-directory power REVISION=base
	@status=0; pids=; for revision in $(REVISIONS); do \
	  cpus=$(SIGNOFF_CPUS_base); [ $$revision = final ] && cpus=$(SIGNOFF_CPUS_final); \
	  echo "signoff: $$revision on cores $$cpus, log in $(BUILD_ROOT)/signoff_$$revision.log"; \
	  taskset -c $$cpus $(MAKE) --no-print-directory signoff-revision REVISION=$$revision FLOW_CPUS=$$cpus \
	    > $(BUILD_ROOT)/signoff_$$revision.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for revision in $(REVISIONS); do echo "== $$revision"; \
	  grep -E '^(SIGNOFF|PASS|FAIL) |: [0-9]+ passed|^check_floorplan|^PORT SKEW|^READBACK|^SCAN (SHIFT|VIEW)|^SLVT|^PIN ORDER|^XCHECK (PASS|FAIL) [a-z]+ revision|^make.*Error' \
	    $(BUILD_ROOT)/signoff_$$revision.log || true; done; \
	$(MAKE) --no-print-directory compare-def || status=1; \
	$(MAKE) --no-print-directory compare-pins || status=1; \
	$(MAKE) --no-print-directory check-frozen || status=1; exit $$status

# The views and clock reports are one-thread timing sessions of a few minutes each, so they run three at a time.
VIEW_JOBS ?= 3
signoff-revision: $(REVISION_FILES) final
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) views clock-reports
	@status=0; $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(REVISION)/full || status=1; \
	  $(MAKE) --no-print-directory -k xcheck backend-checks readback-timing readback-gds || status=1; exit $$status

# The release bars on both revisions' layouts, once make signoff has built them
release:
	@status=0; for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory release-revision REVISION=$$revision || status=1; done; exit $$status

release-revision: $(REVISION_FILES)
	$(SIGNOFF_RUN) --release --out $(SIGNOFF_OUT)/$(REVISION)/release

# Pins, macros and the grid of the final revision against the base
compare-def:
	python3 scripts/compare_def.py $(BUILD_ROOT)/base/final/$(DESIGN).def $(BUILD_ROOT)/final/final/$(DESIGN).def

# Both revisions keep the frozen floorplan of releases 1.0 and 1.1: the digest of the outline, pins, macros
# and grid of each routed DEF is the one of that floorplan
FROZEN_DIGEST = runs/frozen_floorplan.sha256
check-frozen:
	@expected=$$(grep -v "^#" $(FROZEN_DIGEST) | cut -d " " -f 1); status=0; \
	for revision in $(REVISIONS); do def=$(BUILD_ROOT)/$$revision/final/$(DESIGN).def; \
	  actual=$$(python3 scripts/compare_def.py --digest $$def | cut -d " " -f 1) || actual=none; \
	  if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then \
	    echo "FROZEN PASS $$revision: $$def keeps the frozen floorplan ($$expected)"; \
	  else echo "FROZEN FAIL $$revision: the digest of $$def is '$$actual', the frozen floorplan's is '$$expected'"; \
	    status=1; fi; \
	done; exit $$status

# Release 1.0's and 1.1's base layout (commit f0242ae and earlier): the routed DEF, byte for byte.
# The mended RTL changed the base's netlist, so make signoff no longer runs this.
BASE_DEF_SHA256 = runs/release_1_0_def.sha256
check-base-def:
	@expected=$$(awk '$$2 == "base/final/$(DESIGN).def" {print $$1}' $(BASE_DEF_SHA256)); \
	actual=$$({ sha256sum < $(BUILD_ROOT)/base/final/$(DESIGN).def || true; } | cut -d " " -f 1); \
	if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then \
	  echo "BASE DEF PASS: SHA-256 of $(BUILD_ROOT)/base/final/$(DESIGN).def is release 1.0's"; \
	else echo "BASE DEF FAIL: SHA-256 of $(BUILD_ROOT)/base/final/$(DESIGN).def is '$$actual', release 1.0's is '$$expected'"; \
	  exit 1; fi

# Continuous integration. Three lanes run side by side: each revision's function checks followed by
# the four-state check of its RTL, and the base flow through placement followed by the flow's checks.
# Every step has its own log in build/ci and leaves its exit status in a file, and a step without one
# fails. The final's four-state check follows its function checks in one lane, because both make the
# patched copy of the RTL.
# The checks stay off the first of the flow's cores, so the flow, the longest lane, keeps a core for its
# one-thread parts such as synthesis.
CI_CHECK_CPUS = $(shell python3 -c 'import sys; cores = [core for part in sys.argv[1].split(",") \
  for first, _, last in [part.partition("-")] for core in range(int(first), int(last or first) + 1)]; \
  print(",".join(map(str, cores[1:] or cores)))' $(FLOW_CPUS))
ci:
	@logs=$(BUILD_ROOT)/ci; rm -rf $$logs; mkdir -p $$logs; exec 3>&1; \
	step() { name=$$1; shift; status=0; "$$@" || status=$$?; echo $$status > $$logs/$$name.status; \
	  echo "ci: $$name $$([ $$status -eq 0 ] && echo passed || echo failed) at $$SECONDS s" >&3; \
	  return $$status; }; \
	checks="taskset -c $(CI_CHECK_CPUS) $(MAKE) --no-print-directory"; flow="$(MAKE) --no-print-directory"; \
	echo "ci: function and xcheck of the final and of the base on cores $(CI_CHECK_CPUS), the flow on" \
	  "$(FLOW_CPUS), side by side, logs in $$logs"; \
	{ step function-final $$checks function REVISION=final > $$logs/function-final.log 2>&1 || true; \
	  step xcheck-final $$checks xcheck REVISION=final > $$logs/xcheck-final.log 2>&1; } & \
	{ step function $$checks function > $$logs/function.log 2>&1 || true; \
	  step xcheck $$checks xcheck > $$logs/xcheck.log 2>&1; } & \
	{ if step place $$flow place; then \
	    for check in check-floorplan check-power-sources early; do step $$check $$flow $$check || true; done; \
	  else \
	    for check in check-floorplan check-power-sources early; do \
	      echo "not run: no placed database" > $$logs/$$check.status; done; \
	  fi; } > $$logs/flow.log 2>&1 & \
	wait; \
	for log in function-final xcheck-final function xcheck flow; do echo "== $$log"; cat $$logs/$$log.log || true; done; \
	failed=0; \
	for step in "function final" "xcheck final" function xcheck place check-floorplan check-power-sources early; do \
	  status=$$(cat $$logs/$${step/ /-}.status 2>/dev/null || echo "not run: no exit status"); \
	  if [ "$$status" = 0 ]; then echo "CI PASS $$step"; \
	  else echo "CI FAIL $$step$$([ -z "$${status//[0-9]/}" ] || echo " ($$status)")"; failed=1; fi; \
	done; exit $$failed

clean:
	rm -rf $(B)

include tests/xcheck/xcheck.mk
include flow/backend.mk
include flow/readback.mk
include eco/eco.mk
