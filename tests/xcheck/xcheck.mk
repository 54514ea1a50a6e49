# Four-state simulation in Icarus of each revision's own RTL, as its design description lists it
ifeq ($(origin B),undefined)
$(error tests/xcheck/xcheck.mk takes the revision's files and build folder from the Makefile: run make xcheck)
endif
XCHECK_OUT ?= $(B)/xcheck
XCHECK_DEFINES ?=
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_MODELS = tests/xcheck/cerise_xcheck_icg.sv tests/xcheck/cerise_xcheck_fakeram.sv

# The last line is the verdict with the revision, which make signoff's summary shows.
.PHONY: xcheck
xcheck: $(REVISION_FILES)
	@mkdir -p $(XCHECK_OUT); rm -f $(XCHECK_OUT)/xcheck.vvp $(XCHECK_OUT)/compile.log $(XCHECK_OUT)/xcheck.log; \
	status=0; reason="no control output unknown after reset"; \
	if [ -z "$(strip $(XCHECK_RTL))" ]; then \
	  status=1; reason="no RTL files in $(DESIGN_JSON)"; \
	elif ! iverilog -g2012 $(XCHECK_DEFINES) -s cerise_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp \
	    $(XCHECK_MODELS) $(XCHECK_RTL) tests/xcheck/cerise_xcheck_tb.sv 2> $(XCHECK_OUT)/compile.log; then \
	  grep -v "sorry: constant selects" $(XCHECK_OUT)/compile.log || true; \
	  status=1; reason="the RTL does not compile in Icarus"; \
	else \
	  timeout 300 vvp -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/xcheck.log 2>&1 || status=$$?; \
	  cat $(XCHECK_OUT)/xcheck.log; \
	  if [ $$status -ne 0 ]; then reason="the simulation ended with code $$status"; \
	  elif grep -q "XCHECK FAIL" $(XCHECK_OUT)/xcheck.log; then \
	    status=1; reason=$$(grep "XCHECK FAIL" $(XCHECK_OUT)/xcheck.log | tail -n 1 | sed "s/.*XCHECK FAIL //"); \
	  elif ! grep -q "^XCHECK PASS$$" $(XCHECK_OUT)/xcheck.log; then status=1; reason="the simulation gave no verdict"; fi; \
	fi; \
	echo "XCHECK $$([ $$status -eq 0 ] && echo PASS || echo FAIL) $(REVISION) revision: $$reason" \
	  "($(words $(XCHECK_RTL)) RTL files, log in $(XCHECK_OUT))"; \
	exit $$status
