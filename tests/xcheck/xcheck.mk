# Four-state simulation of the RTL in Icarus (make -f tests/xcheck/xcheck.mk xcheck)
XCHECK_OUT ?= build/bench/xcheck
XCHECK_DEFINES ?=
XCHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_MODELS = tests/xcheck/cerise_xcheck_icg.sv tests/xcheck/cerise_xcheck_fakeram.sv

.PHONY: xcheck
xcheck:
	@test -n "$(XCHECK_RTL)" || { echo "XCHECK FAIL no RTL file list in design.json"; exit 1; }
	mkdir -p $(XCHECK_OUT)
	iverilog -g2012 $(XCHECK_DEFINES) -s cerise_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp \
	  $(XCHECK_MODELS) $(XCHECK_RTL) tests/xcheck/cerise_xcheck_tb.sv 2> $(XCHECK_OUT)/compile.log \
	  || { grep -v "sorry: constant selects" $(XCHECK_OUT)/compile.log; exit 1; }
	timeout 300 vvp -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/xcheck.log 2>&1; status=$$?; \
	  cat $(XCHECK_OUT)/xcheck.log; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_OUT)/xcheck.log && ! grep -q "XCHECK FAIL" $(XCHECK_OUT)/xcheck.log
