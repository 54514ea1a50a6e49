# Final revision: a copy of the base RTL and bench with the patches of eco/ applied

FINAL_ROOT := build/final
FINAL_PATCHES := eco/final_rtl.patch eco/final_tb.patch
FINAL_INPUTS := $(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) $(FINAL_PATCHES) eco/eco.mk

.PHONY: final-rtl
final-rtl: $(FINAL_ROOT)/patched.sha256

$(FINAL_ROOT)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stamp)

# A hunk that no longer matches the base exactly fails here rather than being placed by fuzz.
$(FINAL_ROOT)/patched.sha256: $(FINAL_ROOT)/inputs.sha256
	rm -rf $(FINAL_ROOT)/rtl $(FINAL_ROOT)/tb
	cp -R rtl tb $(FINAL_ROOT)/
	for file in $(FINAL_PATCHES); do \
	  patch -p1 -s --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(FINAL_ROOT) -i $(CURDIR)/$$file \
	    || { echo "$$file does not apply to the base"; exit 1; }; \
	done
	cp $< $@

# Files of the patched copy, as named in designs/final.json
$(FINAL_ROOT)/rtl/%: $(FINAL_ROOT)/patched.sha256 ;
$(FINAL_ROOT)/tb/%: $(FINAL_ROOT)/patched.sha256 ;
