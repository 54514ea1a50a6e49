# Back end of the flow: scan chains, clock trees, routing, GDS and views, and the checks on them.
# Included by the Makefile, whose stamp and run macros and settings it uses.

# Clock trees and timing repair
export CTS_BUFFERS = x12f
export CTS_MAX_SLEW = 60
export CTS_BUFFER_DISTANCE = 40
export CTS_LEAF_BUFFER =
export CTS_MACRO_BUFFER =
export CTS_DUMMY_LOADS = 1
export CTS_SMALL_TREE_BUFFER =
export CTS_SMALL_TREE_SINKS = 0
# The final revision's trees take no dummy loads, and a buffer with at most eight registers below it takes
# BUFx4f. That saved 321 um2 after the tree stage (runs/final_recovery.rst) with skew and clock slew
# no worse. The base keeps the trees that it was released with.
ifeq ($(REVISION),final)
CTS_LEAF_BUFFER = x12f
CTS_MACRO_BUFFER = x12f
CTS_DUMMY_LOADS = 0
CTS_SMALL_TREE_BUFFER = x4f
CTS_SMALL_TREE_SINKS = 8
endif
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10

# Routing
export ROUTE_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.25 M5 0.2 M6 0.2 M7 0.2
export ROUTE_ITERATIONS = 64
export FILL_CELLS = FILLER FILLERxp5

# ECO round: endpoints under this hold slack (ps) at any corner get threshold-voltage swaps on their data
# path, each kept only if setup through the cell keeps this much (ps) or what it had
export ECO_HOLD_TARGET = 5
export ECO_SETUP_FLOOR = 10

# Final layout: the ECO round on the routed database
export FINAL_START = eco

# Views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VT_TAGS := $(patsubst %VT,%,$(SYNTH_VT))
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
GDS_CELLS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
BACKEND_TCL = flow/corners.tcl flow/setup.tcl flow/platform.tcl $(wildcard constraints/*.sdc)

.PHONY: stitch cts groute route eco final views backend clock-reports scan-shift check-slvt check-final-floorplan \
  check-port-skew check-pin-order check-scan-view backend-checks

# Scan chains, port buffers and the scan enable tree
stitch: $(B)/stitch/$(DESIGN).odb
$(B)/stitch/inputs.sha256: $(B)/place/$(DESIGN).odb flow/stitch.tcl flow/setup.tcl flow/platform.tcl \
  $(wildcard constraints/*.sdc) FORCE
	$(call stamp,$(SYNTH_VT) $(LANE_ORDER) $(CLOCK_WIRE_LAYER))
$(B)/stitch/$(DESIGN).odb: $(B)/stitch/inputs.sha256
	$(call run,$(OPENROAD) flow/stitch.tcl)
$(B)/stitch/chains.txt: $(B)/stitch/$(DESIGN).odb

# Clock trees and repair at the slow and fast corners
cts: $(B)/cts/$(DESIGN).odb
$(B)/cts/inputs.sha256: $(B)/stitch/$(DESIGN).odb flow/cts.tcl flow/report.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(SYNTH_VT) $(CLOCK_WIRE_LAYER) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CTS_BUFFERS) \
	  $(CTS_MAX_SLEW) $(CTS_BUFFER_DISTANCE) $(CTS_LEAF_BUFFER) $(CTS_MACRO_BUFFER) $(CTS_DUMMY_LOADS) \
	  $(CTS_SMALL_TREE_BUFFER) $(CTS_SMALL_TREE_SINKS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(FLOW_THREADS))
$(B)/cts/$(DESIGN).odb: $(B)/cts/inputs.sha256
	$(call run,$(OPENROAD) flow/cts.tcl)

# Global routing and repair, saved apart so that detailed routing can start again on its own
groute: $(B)/groute/$(DESIGN).odb
$(B)/groute/inputs.sha256: $(B)/cts/$(DESIGN).odb flow/groute.tcl flow/report.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(SYNTH_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) \
	  $(FLOW_THREADS))
$(B)/groute/$(DESIGN).odb: $(B)/groute/inputs.sha256
	$(call run,$(OPENROAD) flow/groute.tcl)

# Detailed routing, one revision at a time under a lock
ROUTE_LOCK = $(BUILD_ROOT)/route.lock
route: $(B)/route/$(DESIGN).odb
$(B)/route/inputs.sha256: $(B)/groute/$(DESIGN).odb flow/route.tcl flow/report.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(SYNTH_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ITERATIONS) $(ROUTE_THREADS))
$(B)/route/$(DESIGN).odb: $(B)/route/inputs.sha256
	$(call run,flock $(ROUTE_LOCK) taskset -c $(ROUTE_CPUS) openroad -no_init -no_splash -exit \
	  -threads $(ROUTE_THREADS) flow/route.tcl)

# ECO round on the routed layout, for the last hold violations: threshold-voltage swaps alone, no new wire
eco: $(B)/eco/$(DESIGN).odb
$(B)/eco/inputs.sha256: $(B)/route/$(DESIGN).odb flow/eco.tcl flow/eco_apply.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(SYNTH_VT) $(ECO_HOLD_TARGET) $(ECO_SETUP_FLOOR))
$(B)/eco/$(DESIGN).odb: $(B)/eco/inputs.sha256
	$(call run,$(OPENROAD) flow/eco.tcl)
	@$(OPENROAD) flow/eco_apply.tcl > $(@D)/eco_apply.log 2>&1 || { tail -n 40 $(@D)/eco_apply.log; exit 1; }
	@tail -n 1 $(@D)/eco_apply.log

# Final database, DEF, parasitics, GDS and picture
final: $(B)/final/$(DESIGN).gds runs/$(DESIGN)_$(REVISION)_routed.png
$(B)/final/inputs.sha256: $(B)/$(FINAL_START)/$(DESIGN).odb flow/final.tcl flow/report.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(SYNTH_VT) $(FINAL_START) $(FILL_CELLS))
$(B)/final/$(DESIGN).odb: $(B)/final/inputs.sha256
	$(call run,$(OPENROAD) flow/final.tcl)
$(B)/final/$(DESIGN).def $(B)/final/$(DESIGN).spef: $(B)/final/$(DESIGN).odb
$(B)/final/$(DESIGN).gds: $(B)/final/$(DESIGN).def flow/gds.py
	$(RUN) $(PYTHON_EXE) flow/gds.py --def $< --gds $@ --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --cells $(GDS_CELLS) \
	  --black-box '$(MACRO_MASTER)' > $(@D)/gds.log 2>&1 || { tail -n 40 $(@D)/gds.log; exit 1; }
	@tail -n 1 $(@D)/gds.log
runs/$(DESIGN)_$(REVISION)_routed.png: $(B)/final/$(DESIGN).gds flow/picture_routed.py
	$(RUN) $(PYTHON_EXE) flow/picture_routed.py --gds $< --png $@

# Hand-off views: the Liberty pair of a corner and the SDC of a mode, each in a session of its own
VIEWS = $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN)_$(corner)_early.lib $(B)/views/$(DESIGN)_$(corner)_late.lib \
    $(B)/views/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(B)/views/$(DESIGN)_$(mode).sdc) \
  $(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN).v $(B)/views/$(DESIGN)_pins.txt $(B)/views/$(DESIGN)_scan.txt \
  $(B)/views/$(DESIGN).gds
views: $(VIEWS)
# Both views of a corner come from one session.
$(B)/views/$(DESIGN)_%_early.lib $(B)/views/$(DESIGN)_%_late.lib: $(B)/final/$(DESIGN).odb $(B)/final/$(DESIGN).spef \
  flow/liberty.tcl $(BACKEND_TCL)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(OPENROAD) flow/liberty.tcl > $(@D)/liberty_$*.log 2>&1 \
	  || { tail -n 40 $(@D)/liberty_$*.log; exit 1; }
	@tail -n 1 $(@D)/liberty_$*.log
$(B)/views/$(DESIGN)_%.sdc: $(B)/final/$(DESIGN).odb flow/views.tcl constraints/cerise_rdoq_%.sdc
	@mkdir -p $(@D)
	VIEW=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(@D)/sdc_$*.log 2>&1 \
	  || { tail -n 40 $(@D)/sdc_$*.log; exit 1; }
# The kit has one set of extraction rules, so each corner's SPEF is the one extraction.
$(B)/views/$(DESIGN)_%.spef: $(B)/final/$(DESIGN).spef
	@mkdir -p $(@D)
	cp $< $@
$(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN).v $(B)/views/$(DESIGN)_pins.txt &: $(B)/final/$(DESIGN).odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -n 40 $(@D)/abstract.log; exit 1; }
$(B)/views/$(DESIGN).gds: $(B)/final/$(DESIGN).gds
	cp $< $@
# Scan chains in shift order with their clocks, polarities and the shift protocol
$(B)/views/$(DESIGN)_scan.txt: $(B)/stitch/chains.txt constraints/cerise_rdoq_shift.sdc scripts/scan_view.py
	@mkdir -p $(@D)
	python3 scripts/scan_view.py --chains $< --sdc constraints/cerise_rdoq_shift.sdc --revision $(REVISION) --out $@

backend: views

# Clock reports after the tree and on the final layout
CLOCK_REPORTS = $(foreach stage,cts final,$(foreach corner,$(VIEW_CORNERS),$(B)/$(stage)/clock_$(corner).txt))
clock-reports: $(CLOCK_REPORTS)
$(B)/cts/clock_%.txt: $(B)/cts/$(DESIGN).odb scripts/clock_report.tcl
	STAGE=cts CORNER=$* $(OPENROAD) scripts/clock_report.tcl > $(@D)/clock_$*.log 2>&1 \
	  || { tail -n 40 $(@D)/clock_$*.log; exit 1; }
$(B)/final/clock_%.txt: $(B)/final/$(DESIGN).odb scripts/clock_report.tcl
	STAGE=final CORNER=$* $(OPENROAD) scripts/clock_report.tcl > $(@D)/clock_$*.log 2>&1 \
	  || { tail -n 40 $(@D)/clock_$*.log; exit 1; }

# Project checks on the final layout and its views
scan-shift: $(B)/views/$(DESIGN).v $(B)/stitch/chains.txt
	$(RUN) python3 scripts/scan_shift.py --netlist $< --chains $(B)/stitch/chains.txt \
	  --work $(B)/check/scan_shift --threads $(FLOW_THREADS) | tail -n 3

check-slvt: $(B)/views/$(DESIGN).v
	python3 scripts/check_slvt.py $<

check-final-floorplan: $(B)/final/$(DESIGN).odb
	@mkdir -p $(B)/check
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(B)/check/check_floorplan_final.log 2>&1 \
	  || { tail -n 40 $(B)/check/check_floorplan_final.log; exit 1; }
	@tail -n 1 $(B)/check/check_floorplan_final.log

check-port-skew: $(B)/final/$(DESIGN).odb
	@mkdir -p $(B)/check
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  STAGE=final CORNER=$$corner $(OPENROAD) scripts/port_skew.tcl > $(B)/check/port_skew_$$corner.log 2>&1 \
	    || failed=1; grep -h "^PORT SKEW" $(B)/check/port_skew_$$corner.log || failed=1; \
	done; exit $$failed

check-pin-order: $(B)/views/$(DESIGN)_pins.txt
	python3 scripts/check_pin_order.py $<

check-scan-view: $(B)/views/$(DESIGN).v $(B)/views/$(DESIGN)_scan.txt
	python3 scripts/check_scan_view.py --netlist $< --view $(B)/views/$(DESIGN)_scan.txt

backend-checks: scan-shift check-slvt check-final-floorplan check-port-skew check-pin-order check-scan-view
