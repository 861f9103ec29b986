# Metal-only change on the routed release 1.2 database

MET_TOP     := $(TOP)_metal
MET_BUILD   := build/$(MET_TOP)
MET_SRC     := $(MET_BUILD)/src
MET_PATCHES := $(sort $(wildcard metal/*.patch))
MET_SIGNOFF := signoff/$(MET_TOP).toml

.PHONY: metal-src metal-bench metal-function metal-synth metal-bench-release

metal-src: $(MET_SRC)/patched

# Copy release 1.2's patched RTL, bench and cases, and apply release 1.3's patches in name order
$(MET_SRC)/patched: $(ECO_SRC)/patched $(MET_PATCHES)
	@echo "metal: copying release 1.2's RTL, bench and cases to $(MET_SRC)"
	@rm -rf $(MET_SRC)
	@mkdir -p $(MET_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(MET_SRC)/
	@for patch in $(MET_PATCHES); do \
		echo "metal: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(MET_SRC) < $$patch > $(MET_SRC)/patch.log 2>&1 \
			|| { cat $(MET_SRC)/patch.log; echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@cat $(MET_SRC)/rtl/*.sv | sha256sum > $(MET_BUILD)/rtl.sha256.next
	@cmp -s $(MET_BUILD)/rtl.sha256.next $(MET_BUILD)/rtl.sha256 && rm $(MET_BUILD)/rtl.sha256.next \
		|| mv $(MET_BUILD)/rtl.sha256.next $(MET_BUILD)/rtl.sha256

# Run the patched bench, and the patched design's function checks
metal-bench: metal-src
	signoff run $(MET_SIGNOFF) --only lock,design,bench --out build/signoff/metal_bench

metal-function: metal-src
	signoff run $(MET_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/metal_function

# Synthesize the patched RTL with release 1.1's script and settings, for the equivalence proof
MET_SYNTH := $(MET_BUILD)/synth
metal-synth: $(MET_SYNTH)/$(TOP).v

$(MET_BUILD)/rtl.sha256: $(MET_SRC)/patched

$(MET_SYNTH)/$(TOP).v: $(MET_BUILD)/rtl.sha256 metal/design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "metal: synthesis of the patched RTL"
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("metal/design.json"))["files"]))' > $(@D)/rtl_files.txt
	@rm -rf $(@D)/next && mkdir -p $(@D)/next
	@RTL_LIST=$(@D)/rtl_files.txt SYNTH_OUT=$(@D)/next $(SYNTH_RUN) > $(@D)/next/synth.log 2>&1 \
		|| { tail -30 $(@D)/next/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/next/synth.log
	@if cmp -s $(@D)/next/$(TOP).v $@; then \
		echo "metal: synthesized netlist unchanged"; rm -rf $(@D)/next; \
	else \
		cp -p $(@D)/next/* $(@D)/ && rm -rf $(@D)/next; \
	fi
