# Equivalence of the placed netlist to the RTL

EQUIV_NETLIST ?= $(BUILD)/place/$(TOP).v
EQUIV_DIR ?= $(BUILD)/equivalence
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

EQUIV_DESIGN ?= design.json
EQUIV_SYNTH ?= $(BUILD)/synth/$(TOP).v
EQUIV_RTL ?= $(wildcard rtl/*.sv)
EQUIV_SDC := $(wildcard constraints/*.sdc)

# Libraries of the cells, pads and memories
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
EQUIV_LIBERTY = \
	$(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equivalence equivalence-fails

# Prove a changed RTL copy equal to the committed RTL, unit by unit
# Exit 0 is a proof, 1 a difference, 2 no answer within the unit's budget, 3 a run not judged.
UNIT_EQUIV = $(PYTHON) tools/unit_equivalence.py --threads $(EQUIV_THREADS)

# Write the job for one netlist copy in inputs/
# The checker refuses a path through a symbolic link, so the libraries are given by their real paths.
equiv_job = libraries=$$(for lib in $(EQUIV_LIBERTY); do path=$$(realpath -e $$lib) || exit 1; printf "'%s', " "$$path"; done) \
		|| { echo "equivalence: a library is missing"; exit 1; }; \
	sed -e 's|@NETLIST@|$(1)|g' -e "s|@LIBERTY@|$${libraries%, }|" \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
		tools/eqcheck_job.yaml > $(EQUIV_DIR)/$(1).yaml

# Run one job in the real folder and show the verdict
# The inputs must lie one folder below the folder the checker runs in.
equiv_run = folder=$$(realpath $(EQUIV_DIR)); \
	start=$$(date +%s); \
	( cd $$folder && $(EQUIV_RUN) $(1).yaml > $(1).log 2>&1 ); \
	status=$$?; \
	grep -hE 'Verdict|Found difference for|suspect:' $$folder/$(1).log | head -8 | sed 's/^.*\[eqcheck\] /equivalence: /'; \
	echo "equivalence: $(1) ended with exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/$(1).log"

# Synthesize again with the inner stages, and write the RTL as the reference
# The stages only guide the search, so they need not come from the run that made the placed netlist.
# Every pad is kept in the reference, as synthesis keeps them.
$(EQUIV_DIR)/inputs/reference.v: $(EQUIV_RTL) $(EQUIV_SDC) $(EQUIV_DESIGN) tools/synth.tcl tools/equivalence.mk
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))' > $(EQUIV_DIR)/rtl_files.txt
	@echo "equivalence: synthesis with inner stages"
	@rm -rf $(@D)/stages
	@RTL_LIST=$(EQUIV_DIR)/rtl_files.txt SYNTH_OUT=$(EQUIV_DIR)/synth SYNTH_STAGES=$(@D)/stages $(SYNTH_RUN) \
		> $(EQUIV_DIR)/synth.log 2>&1 || { tail -30 $(EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/$(TOP).v $(EQUIV_SYNTH) \
		|| echo "equivalence: the flow's synthesized netlist differs from this run's, so the placed netlist may predate the RTL"
	@echo "equivalence: reference from the RTL"
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --all-boxes --threads $(EQUIV_THREADS) \
		--findings $(EQUIV_DIR)/reference.findings -o $@ $$(cat $(EQUIV_DIR)/rtl_files.txt) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail -30 $(EQUIV_DIR)/reference.log; exit 1; }

# Prove the placed netlist, with scan off, equal to the RTL
# Only exit 0 is a proof. Exit 2 (no answer) can hide a real fault.
equivalence: $(EQUIV_DIR)/inputs/reference.v
	@test -f $(EQUIV_NETLIST) || { echo "equivalence: $(EQUIV_NETLIST) is missing, run make place"; exit 1; }
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@awk -f tools/eqcheck_scan.awk $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/placed.v
	@$(call equiv_job,placed)
	@$(call equiv_run,placed); \
	if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' $(EQUIV_DIR)/placed.log; then \
		echo "equivalence: PASSED"; \
	else \
		echo "equivalence: FAILED"; exit 1; \
	fi

# The check must fail on a copy with two inputs of one gate swapped
# The gate is the first OAI21 with a plain name, and its A1 and B1 pins change places. The netlist
# itself is proved first, so that the failure can only come from the swap.
equivalence-fails: equivalence
	@awk -f tools/eqcheck_scan.awk $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/unswapped.v
	@gate=$$(awk '$$1 == "sg13g2_o21ai_1" && $$2 ~ /^_[0-9]+_$$/ { print $$2; exit }' $(EQUIV_DIR)/inputs/unswapped.v); \
	test -n "$$gate" || { echo "equivalence: no OAI21 to swap"; exit 1; }; \
	sed "/^ *sg13g2_o21ai_1 $$gate (/,/;/ { s/\.A1(/.SWAP(/; s/\.B1(/.A1(/; s/\.SWAP(/.B1(/; }" \
		$(EQUIV_DIR)/inputs/unswapped.v > $(EQUIV_DIR)/inputs/swapped.v; \
	changed=$$(diff $(EQUIV_DIR)/inputs/unswapped.v $(EQUIV_DIR)/inputs/swapped.v | grep -c '^>'); \
	test "$$changed" -eq 2 || { echo "equivalence: the swap changed $$changed lines, not 2"; exit 1; }; \
	echo "equivalence: A1 and B1 of $$gate swapped in $(EQUIV_DIR)/inputs/swapped.v, which must fail"
	@$(call equiv_job,swapped)
	@$(call equiv_run,swapped); \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/swapped.log; then \
		echo "equivalence: the swapped netlist failed as expected"; \
	else \
		echo "equivalence: the swapped netlist did not fail with a difference"; exit 1; \
	fi

# The check must also fail on a copy with one register input moved to another net
# EQUIV_BAD_CELL names the register and EQUIV_BAD_NET the net that its D input takes instead. Unlike the
# swap above, the difference lies in control logic outside the datapath cones, so the proof must end
# in a difference, not in no answer.
EQUIV_BAD_CELL ?=
EQUIV_BAD_NET ?=
.PHONY: equivalence-fails-rewired
equivalence-fails-rewired: equivalence
	@test -n "$(EQUIV_BAD_CELL)" && test -n "$(EQUIV_BAD_NET)" || { echo "equivalence: no register or net to rewire"; exit 1; }
	@awk -f tools/eqcheck_scan.awk $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/unrewired.v
	@awk -v cell='$(EQUIV_BAD_CELL)' -v net='$(EQUIV_BAD_NET)' \
		'inside == 0 && index($$0, cell) { inside = 1 } \
		 inside == 1 && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" net ")"); inside = 2 } \
		 { print }' $(EQUIV_DIR)/inputs/unrewired.v > $(EQUIV_DIR)/inputs/rewired.v
	@changed=$$(diff $(EQUIV_DIR)/inputs/unrewired.v $(EQUIV_DIR)/inputs/rewired.v | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "equivalence: the rewiring changed $$changed lines, not 1"; exit 1; }; \
	echo "equivalence: D of $(EQUIV_BAD_CELL) moved to $(EQUIV_BAD_NET) in $(EQUIV_DIR)/inputs/rewired.v, which must fail"
	@$(call equiv_job,rewired)
	@$(call equiv_run,rewired); \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/rewired.log; then \
		echo "equivalence: the rewired netlist failed as expected"; \
	else \
		echo "equivalence: the rewired netlist did not fail with a difference"; exit 1; \
	fi

# The check must also fail on a copy in which two output pads take each other's c2p net
# EQUIV_CROSS names the two pad instances. The outputs then differ at the ports, so the proof must end in a
# difference.
EQUIV_CROSS ?=
.PHONY: equivalence-fails-crossed
equivalence-fails-crossed: equivalence
	@test $(words $(EQUIV_CROSS)) -eq 2 || { echo "equivalence: EQUIV_CROSS must name two pads"; exit 1; }
	@awk -f tools/eqcheck_scan.awk $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/uncrossed.v
	@c2p() { awk -v pad=" $$1 (" 'index($$0, pad) { found = 1 } \
		found && match($$0, /\.c2p\([^)]*\)/) { print substr($$0, RSTART + 5, RLENGTH - 6); exit }' $(EQUIV_DIR)/inputs/uncrossed.v; }; \
	set -- $(EQUIV_CROSS); first_pad=$$1; second_pad=$$2; \
	first=$$(c2p $$first_pad); second=$$(c2p $$second_pad); \
	test -n "$$first" && test -n "$$second" || { echo "equivalence: no c2p net on $$first_pad or $$second_pad"; exit 1; }; \
	sed -e "/ $$first_pad (/ s/\.c2p($$first)/.c2p($$second)/" -e "/ $$second_pad (/ s/\.c2p($$second)/.c2p($$first)/" \
		$(EQUIV_DIR)/inputs/uncrossed.v > $(EQUIV_DIR)/inputs/crossed.v; \
	changed=$$(diff $(EQUIV_DIR)/inputs/uncrossed.v $(EQUIV_DIR)/inputs/crossed.v | grep -c '^>'); \
	test "$$changed" -eq 2 || { echo "equivalence: crossing the pads changed $$changed lines, not 2"; exit 1; }; \
	echo "equivalence: $$first and $$second cross between $$first_pad and $$second_pad in $(EQUIV_DIR)/inputs/crossed.v, which must fail"
	@$(call equiv_job,crossed)
	@$(call equiv_run,crossed); \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/crossed.log; then \
		echo "equivalence: the crossed netlist failed as expected"; \
	else \
		echo "equivalence: the crossed netlist did not fail with a difference"; exit 1; \
	fi
