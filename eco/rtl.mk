# Unit checks and synthesis of the patched RTL

ECO_UNIT      := $(ECO_BUILD)/unit
ECO_UNIT_VARS := UNIT_DIR=$(ECO_UNIT) UNIT_RTL=$(ECO_SRC)/rtl

.PHONY: eco-unit eco-loop-latency eco-synth eco-synth-release

# Run the unit benches on the patched RTL
eco-unit: eco-src
	@$(MAKE) --no-print-directory unit-tests $(ECO_UNIT_VARS)

# Hold the patched timing loop to 10 cycles, and see the check fail at 9
eco-loop-latency: eco-src
	@$(MAKE) --no-print-directory check-loop-latency check-loop-latency-fails $(ECO_UNIT_VARS)

ECO_SYNTH     := $(ECO_BUILD)/synth
ECO_RELEASE   := $(ECO_BUILD)/synth_release
ECO_PATH_ENDS := *u_nco.phase*/D *u_loop_filter.kick*/D

# Synthesize the patched RTL with release 1.1's script and settings
# The file list comes from eco/design.json, in its order, and the paths into the NCO phase and the kick
# are reported beside the netlist. It follows the patched RTL's checksum, and a netlist whose content
# is unchanged keeps its date, so that a bench or case patch does not remake the layout change.
eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_BUILD)/rtl.sha256: $(ECO_SRC)/patched

$(ECO_SYNTH)/$(TOP).v: $(ECO_BUILD)/rtl.sha256 eco/design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "eco: synthesis of the patched RTL"
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/design.json"))["files"]))' > $(@D)/rtl_files.txt
	@rm -rf $(@D)/next && mkdir -p $(@D)/next
	@RTL_LIST=$(@D)/rtl_files.txt SYNTH_OUT=$(@D)/next SYNTH_PATH_ENDS="$(ECO_PATH_ENDS)" $(SYNTH_RUN) > $(@D)/next/synth.log 2>&1 \
		|| { tail -30 $(@D)/next/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/next/synth.log
	@if cmp -s $(@D)/next/$(TOP).v $@; then \
		echo "eco: synthesized netlist unchanged"; rm -rf $(@D)/next; \
	else \
		cp -p $(@D)/next/* $(@D)/ && rm -rf $(@D)/next; \
	fi

# Synthesize release 1.1's RTL again with the same path reports, for comparison
eco-synth-release: $(ECO_RELEASE)/$(TOP).v

$(ECO_RELEASE)/$(TOP).v: $(FLOW_RTL) design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "eco: synthesis of release 1.1's RTL"
	@SYNTH_OUT=$(@D) SYNTH_PATH_ENDS="$(ECO_PATH_ENDS)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# List the registers whose fan-in logic the patches change
# The layout change copies exactly these cones from the patched netlist. The Liberty files are those that
# synthesis reads.
ECO_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(ECO_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist, \
		$(ECO_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_CHANGED = $(PYTHON) eco/changed_registers.py --before $(ECO_RELEASE)/$(TOP).v --rtl $(ECO_SRC)/rtl \
	--liberty $(ECO_LIBERTY)

.PHONY: eco-changed-registers eco-changed-registers-fails

eco-changed-registers: $(ECO_SYNTH)/changed_registers.txt

$(ECO_SYNTH)/changed_registers.txt: $(ECO_SYNTH)/$(TOP).v $(ECO_RELEASE)/$(TOP).v eco/changed_registers.py
	@$(ECO_CHANGED) --after $(ECO_SYNTH)/$(TOP).v --patches $(ECO_PATCHES) --out $@

# Give the list only patch 20, so that the changed NCO and loop filter lie outside its modules
eco-changed-registers-fails: $(ECO_SYNTH)/$(TOP).v $(ECO_RELEASE)/$(TOP).v
	@echo "eco: the register list must fail when a patch is left out"
	@if $(ECO_CHANGED) --after $(ECO_SYNTH)/$(TOP).v --patches eco/20_b5_false_lock.patch \
		--out $(ECO_SYNTH)/changed_registers_bad.txt > $(ECO_SYNTH)/changed_registers_bad.log 2>&1; then \
		echo "eco: the register list passed without patch 10"; exit 1; \
	else tail -1 $(ECO_SYNTH)/changed_registers_bad.log; echo "eco: the register list failed as expected"; fi
