# Functional change on the routed release 1.1 database

ECO_TOP     := $(TOP)_eco
ECO_BUILD   := build/$(ECO_TOP)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF := signoff/$(ECO_TOP).toml

.PHONY: eco-src eco-bench eco-function

eco-src: $(ECO_SRC)/patched

# Copy the release's RTL, bench and cases, and apply the patches in name order
# The copy is made again whenever a patch or a copied file changes, so no stale file survives.
$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard tests/cases/*.hex)
	@echo "eco: copying the release's RTL, bench and cases to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Run the patched bench, and the patched design's function checks
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco_bench

eco-function: eco-src
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function
