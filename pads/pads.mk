# Output driver change on the routed release 1.3 database

DRV_TOP     := $(TOP)_pads
DRV_BUILD   := build/$(DRV_TOP)
DRV_SRC     := $(DRV_BUILD)/src
DRV_PATCHES := $(sort $(wildcard pads/*.patch))

.PHONY: pads-src

pads-src: $(DRV_SRC)/patched

# Copy release 1.3's patched RTL, bench and cases, and apply the output driver patch
$(DRV_SRC)/patched: $(MET_SRC)/patched $(DRV_PATCHES)
	@echo "pads: copying release 1.3's RTL, bench and cases to $(DRV_SRC)"
	@rm -rf $(DRV_SRC)
	@mkdir -p $(DRV_SRC)
	@cp -r $(MET_SRC)/rtl $(MET_SRC)/tb $(MET_SRC)/tests $(DRV_SRC)/
	@for patch in $(DRV_PATCHES); do \
		echo "pads: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(DRV_SRC) < $$patch > $(DRV_SRC)/patch.log 2>&1 \
			|| { cat $(DRV_SRC)/patch.log; echo "pads: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
