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
	@cat $(DRV_SRC)/rtl/*.sv | sha256sum > $(DRV_BUILD)/rtl.sha256.next
	@cmp -s $(DRV_BUILD)/rtl.sha256.next $(DRV_BUILD)/rtl.sha256 && rm $(DRV_BUILD)/rtl.sha256.next \
		|| mv $(DRV_BUILD)/rtl.sha256.next $(DRV_BUILD)/rtl.sha256

# Run the patched bench with the sign-off's function checks
.PHONY: pads-bench
pads-bench: pads-src
	signoff run $(DRV_SIGNOFF) --only lock,design,bench --out build/signoff/pads_bench

# Synthesize the patched RTL with release 1.1's script and settings, for the sign-off's equivalence check
DRV_SYNTH := $(DRV_BUILD)/synth
.PHONY: pads-synth
pads-synth: $(DRV_SYNTH)/$(TOP).v

$(DRV_BUILD)/rtl.sha256: $(DRV_SRC)/patched

$(DRV_SYNTH)/$(TOP).v: $(DRV_BUILD)/rtl.sha256 pads/design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "pads: synthesis of the patched RTL"
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("pads/design.json"))["files"]))' > $(@D)/rtl_files.txt
	@rm -rf $(@D)/next && mkdir -p $(@D)/next
	@RTL_LIST=$(@D)/rtl_files.txt SYNTH_OUT=$(@D)/next $(SYNTH_RUN) > $(@D)/next/synth.log 2>&1 \
		|| { tail -30 $(@D)/next/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/next/synth.log
	@if cmp -s $(@D)/next/$(TOP).v $@; then \
		echo "pads: synthesized netlist unchanged"; rm -rf $(@D)/next; \
	else \
		cp -p $(@D)/next/* $(@D)/ && rm -rf $(@D)/next; \
	fi

# Layout change, from release 1.3's routed database
# The forwarded clock's chain and the spread of the data chains are given at the fast corner, as delays
# at the pads' c2p pins. Both were chosen by timing the changed layout at the slow corner, where the delay
# cells are about 2.36 times slower and on-chip variation takes a tenth of each chain from setup and from
# hold (run r37).
DRV_START ?= $(MET_BUILD)/final/$(TOP).odb

# Release 1.3's final database is written beside its DEF
$(MET_BUILD)/final/$(TOP).odb: $(MET_BUILD)/final/$(TOP).def ;
DRV_CLOCK_DELAY ?= 2.05
DRV_SPREAD ?= 1.85
DRV_TOLERANCE ?= 0.02
DRV_LAYOUT_RUN = DRV_START=$(DRV_START) DRV_RESULTS=$(DRV_BUILD) FLOW_RESULTS=$(DRV_BUILD) $(PNR_RUN)

.PHONY: pads-eco pads-plan pads-plan-fails pads-change pads-finish pads-gds pads-targets

pads-eco: $(DRV_BUILD)/final/$(TOP).gds $(DRV_BUILD)/final/$(TOP).openroad.odb pads-timing pads-arrivals
pads-plan: $(DRV_BUILD)/plan/chains.txt
pads-change: $(DRV_BUILD)/change/2_route.odb
pads-finish: $(DRV_BUILD)/final/$(TOP).def
pads-gds: $(DRV_BUILD)/final/$(TOP).gds

# The targets, rewritten only when they change, so that new targets make a new plan
$(DRV_BUILD)/plan/targets.txt: pads-targets
	@true
pads-targets:
	@mkdir -p $(DRV_BUILD)/plan
	@echo '$(DRV_CLOCK_DELAY) $(DRV_SPREAD) $(DRV_TOLERANCE)' | cmp -s - $(DRV_BUILD)/plan/targets.txt \
		|| echo '$(DRV_CLOCK_DELAY) $(DRV_SPREAD) $(DRV_TOLERANCE)' > $(DRV_BUILD)/plan/targets.txt

# Choose each chain's cells by timing them on the start at the fast corner
$(DRV_BUILD)/plan/chains.txt: $(DRV_START) $(DRV_BUILD)/plan/targets.txt $(FLOW_COMMON) pads/plan.tcl pads/chains.tcl
	@mkdir -p $(@D)
	@echo "pads: delay chain plan, dec_clk $(DRV_CLOCK_DELAY) ns later, data spread over $(DRV_SPREAD) ns at the fast corner"
	@DRV_CLOCK_DELAY=$(DRV_CLOCK_DELAY) DRV_SPREAD=$(DRV_SPREAD) DRV_TOLERANCE=$(DRV_TOLERANCE) $(DRV_LAYOUT_RUN) pads/plan.tcl \
		> $(@D)/plan.log 2>&1 || { tail -30 $(@D)/plan.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/plan.log)
	@grep '^pads:' $(@D)/plan.log
	@cat $(@D)/plan.rpt

# The plan must refuse a spread whose slots are finer than the smallest cell
# Over 0.1 ns the 18 slots lie 6 ps apart, and a single buffer already moves a pad by about 60 ps.
DRV_PLAN_BAD = env DRV_RESULTS=$(DRV_BUILD)/cases DRV_START=$(DRV_START) DRV_CLOCK_DELAY=$(DRV_CLOCK_DELAY) DRV_SPREAD=0.1 \
	DRV_TOLERANCE=$(DRV_TOLERANCE) FLOW_RESULTS=$(DRV_BUILD)/cases $(PNR_RUN) pads/plan.tcl
pads-plan-fails:
	@mkdir -p $(DRV_BUILD)/cases
	@$(call expect_failure,$(DRV_PLAN_BAD),pads miss their arrival target)

# Swap the pads, insert and place the chains, and take the wires off the changed nets
$(DRV_BUILD)/change/1_connect.odb: $(DRV_START) $(DRV_BUILD)/plan/chains.txt $(FLOW_COMMON) pads/change.tcl pads/chains.tcl
	@mkdir -p $(@D)
	@echo "pads: change and placement"
	@DRV_CHAINS=$(DRV_BUILD)/plan/chains.txt $(DRV_LAYOUT_RUN) pads/change.tcl > $(@D)/change.log 2>&1 \
		|| { tail -30 $(@D)/change.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/change.log)
	@grep -E '^(pads_|cells_|nets_)' $(@D)/reports/change.rpt

# Write the frozen table's exceptions from the change's reports, for the repository
.PHONY: pads-frozen-except
pads-frozen-except: $(DRV_BUILD)/final/$(TOP).def
	@$(PYTHON) pads/frozen_except.py --change $(DRV_BUILD)/change/reports/change.rpt \
		--crossing $(DRV_BUILD)/change/reports/crossing.rpt --start-def $(MET_BUILD)/final/$(TOP).def \
		--final-def $< --out signoff/$(DRV_TOP)_frozen.toml

# Route the changed nets in a scratch database that holds every other wire as fixed metal
# The chains end on the pads' c2p pins, which the start reached on layers up to Metal5.
DRV_TOP_LAYER := Metal5
DRV_HOLD_RUN = METAL_RESULTS=$(DRV_BUILD) FLOW_RESULTS=$(DRV_BUILD) $(PNR_RUN)
$(DRV_BUILD)/change/changed_wires.tcl: $(DRV_BUILD)/change/1_connect.odb metal/hold.tcl
	@echo "pads: routing the changed nets on Metal1 to $(DRV_TOP_LAYER), every other wire held"
	@METAL_TOP_LAYER=$(DRV_TOP_LAYER) $(DRV_HOLD_RUN) metal/hold.tcl > $(@D)/hold.log 2>&1 || { tail -30 $(@D)/hold.log; exit 1; }
	@grep '^metal:' $(@D)/hold.log | grep -v '^metal: branch'

# Splice the changed nets' wiring into the change's database
$(DRV_BUILD)/change/2_route.odb: $(DRV_BUILD)/change/changed_wires.tcl metal/splice.tcl
	@echo "pads: splicing the changed nets' wiring"
	@$(DRV_HOLD_RUN) metal/splice.tcl > $(@D)/splice.log 2>&1 || { tail -30 $(@D)/splice.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/splice.log)
	@cat $(@D)/reports/splice.rpt
	@grep -E 'ANT-000[12]' $(@D)/splice.log
	@if ! grep -qx 'drc_violations 0' $(@D)/reports/splice.rpt; then echo "pads: the router left violations"; exit 1; fi
	@if ! grep -q 'Found 0 net violations' $(@D)/splice.log || ! grep -q 'Found 0 pin violations' $(@D)/splice.log; then \
		echo "pads: the router left antenna violations"; exit 1; fi

# Put back the fillers, fill the rest and write the final design
$(DRV_BUILD)/final/$(TOP).def: $(DRV_BUILD)/change/2_route.odb $(FLOW_COMMON) pads/finish.tcl
	@mkdir -p $(@D)
	@echo "pads: finishing"
	@$(DRV_LAYOUT_RUN) pads/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/finish.log)
	@cat $(@D)/reports/finish.rpt

# The GDS keeps release 1.3's metal fill, and fills again only the tiles whose wires changed
# The setting is private, so that the earlier GDS, a prerequisite, is built with its own.
DRV_CHANGED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
DRV_FILL_REUSE ?= $(MET_BUILD)/final/$(TOP).gds
$(DRV_BUILD)/final/$(TOP).gds: $(DRV_FILL_REUSE)
$(DRV_BUILD)/final/$(TOP).gds: private METAL_FILL_ARGS = -rd reuse=$(DRV_FILL_REUSE) -rd changed="$(DRV_CHANGED_LAYERS)"

# Timing on extracted wires, in every mode, at the slow and fast corners, one session to each
DRV_TIMED ?= $(DRV_BUILD)/final/$(TOP)
DRV_TIMING ?= $(DRV_BUILD)/timing
DRV_MODES := func bist shift capture
DRV_CORNERS := slow_1p08V_125C fast_1p32V_m40C
DRV_THREADS ?= 4
DRV_MARGIN ?= 0.8
DRV_BEFORE_TIMING ?= $(DRV_BUILD)/before
# The memory test mode's constraints, when they are not the mode's own file under constraints/, and a net
# whose driver's paths it reports
DRV_BIST_SDC ?=
DRV_BIST_FROM ?=
DRV_SLACK = $(PYTHON) scripts/output_slack.py --modes $(subst $(space),$(comma),$(DRV_MODES)) \
	--corners $(subst $(space),$(comma),$(DRV_CORNERS)) --margin $(DRV_MARGIN)
space := $(subst ,, )
comma := ,
drv_scale_slow_1p08V_125C := 1.12
drv_scale_fast_1p32V_m40C := 0.88

.PHONY: pads-timing pads-timing-fails pads-before pads-arrivals pads-ring pads-ring-whatif

# Extract a timed layout's wires
$(DRV_BUILD)/%.spef: $(DRV_BUILD)/%.odb pads/extract.tcl flow/settings.tcl
	@echo "pads: extracting $<"
	@DRV_EXTRACT_ODB=$< DRV_EXTRACT_SPEF=$@ $(PNR_RUN) pads/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
		|| { tail -20 $(@:.spef=_extract.log); exit 1; }

pads-timing: $(DRV_TIMED).openroad.odb $(DRV_TIMED).spef pads/timing.tcl
	@set -e; for corner in $(DRV_CORNERS); do \
		mkdir -p $(DRV_TIMING)/parasitics; \
		case $$corner in \
			slow_1p08V_125C) libs="$(pad_libs_slow_1p08V_125C)"; scale=$(drv_scale_slow_1p08V_125C);; \
			fast_1p32V_m40C) libs="$(pad_libs_fast_1p32V_m40C)"; scale=$(drv_scale_fast_1p32V_m40C);; \
		esac; \
		spef=$(DRV_TIMING)/parasitics/$$corner.spef; \
		sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(DRV_TIMED).spef > $$spef; \
		grep -q "^\*C_UNIT $$scale PF$$" $$spef || { echo "pads: no unit line in $(DRV_TIMED).spef"; exit 1; }; \
		for mode in $(DRV_MODES); do \
			out=$(DRV_TIMING)/$$mode/$$corner; mkdir -p $$out; \
			echo "pads: timing $$mode at $$corner"; \
			sdc=; from=; case $$mode in bist) sdc=$(DRV_BIST_SDC); from=$(DRV_BIST_FROM);; esac; \
			DRV_LIBS="$$libs" DRV_LAYOUT=$(DRV_TIMED).openroad.odb DRV_SPEF=$$spef DRV_MODE=$$mode DRV_OUT=$$out DRV_SDC=$$sdc \
				DRV_FROM_NET=$$from \
				openroad -no_splash -no_init -threads $(DRV_THREADS) -exit pads/timing.tcl > $$out/timing.log 2>&1 \
				|| { tail -20 $$out/timing.log; echo "pads: FAIL: timing $$mode at $$corner"; exit 1; }; \
			if grep -q '^\[ERROR' $$out/timing.log; then tail -20 $$out/timing.log; echo "pads: FAIL: timing $$mode at $$corner"; exit 1; fi; \
		done; \
	done
	@$(DRV_SLACK) --timing $(DRV_TIMING) $(if $(wildcard $(DRV_BEFORE_TIMING)/func),--before $(DRV_BEFORE_TIMING)) \
		--out $(DRV_TIMING)/slack_table.tsv

# Release 1.3's layout timed the same way, for comparison
DRV_BEFORE ?= $(MET_BUILD)/final/$(TOP)
pads-before:
	@mkdir -p $(DRV_BEFORE_TIMING)
	@ln -sf $(abspath $(DRV_BEFORE).odb) $(DRV_BEFORE_TIMING)/$(TOP).odb
	@ln -sf $(abspath $(DRV_BEFORE).openroad.odb) $(DRV_BEFORE_TIMING)/$(TOP).openroad.odb
	@$(MAKE) --no-print-directory pads-timing DRV_TIMED=$(DRV_BEFORE_TIMING)/$(TOP) DRV_TIMING=$(DRV_BEFORE_TIMING) \
		DRV_BEFORE_TIMING=none DRV_MARGIN=0

# The slack check must fail on a run in which dec_data[0] has 0.7 ns of hold
DRV_SHORT = tests/cases/output_slack_short
pads-timing-fails:
	@$(call expect_failure,$(PYTHON) scripts/output_slack.py --timing $(DRV_SHORT) --modes func --corners slow_1p08V_125C \
		--margin 0.8,hold slack of dec_data\[0\] +0.7000 ns in func at slow_1p08V_125C is below 0.8 ns)

# Table of c2p and port arrivals of every output pad at both corners
DRV_RING ?= $(DRV_BUILD)/io_ring
pads-arrivals: pads-timing
	$(PYTHON) scripts/pad_arrivals.py --timing pads=$(DRV_TIMING) --corners $(subst $(space),$(comma),$(DRV_CORNERS)) \
		--out $(DRV_RING)/pad_arrivals.tsv --command "make pads-arrivals"

# The ring model's judged cases with the launches of the changed layout
# The cases are release 1.3's own, less the what-ifs and the cases with aligned launches.
pads-ring: pads-arrivals
	@mkdir -p $(DRV_RING)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); head, *cases = re.split(r"(?m)^(?=\[\[case\]\])", text); \
		kept = [case for case in cases if "timing = \"spread\"" in case and "judged = false" not in case]; \
		open(sys.argv[2], "w").write(head + "".join(kept)); print(f"pads: {len(kept)} judged spread cases")' \
		$(RING_CASES) $(DRV_RING)/cases.toml
	$(RING_RUN) --def $(DRV_BUILD)/final/$(TOP).def --netlist $(DRV_BUILD)/final/$(TOP).v --cases $(DRV_RING)/cases.toml \
		--arrivals $(DRV_RING)/pad_arrivals.tsv --work $(DRV_RING)/noise

# What-ifs beside the judged cases, not judged: the together case's falling launches in ring order, and the
# together and shift cases behind less package inductance
DRV_WHATIF_NH ?= 3.5 4.0 4.5
pads-ring-whatif: pads-arrivals
	$(PYTHON) pads/ring_whatif.py --cases $(RING_CASES) --arrivals $(DRV_RING)/pad_arrivals.tsv \
		--out $(DRV_RING)/whatif.toml --inductance $(DRV_WHATIF_NH)
	$(RING_RUN) --def $(DRV_BUILD)/final/$(TOP).def --netlist $(DRV_BUILD)/final/$(TOP).v --cases $(DRV_RING)/whatif.toml \
		--arrivals $(DRV_RING)/pad_arrivals.tsv --work $(DRV_RING)/whatif

# Prove the changed layout's netlist, scan off, equal to the patched RTL with the equivalence checker
# The change makes no synthesized netlist of its own, so the proof's synthesis is also the one it compares with.
DRV_EQUIV = EQUIV_DESIGN=pads/design.json EQUIV_RTL="$(wildcard $(DRV_SRC)/rtl/*.sv)" \
	EQUIV_NETLIST=$(DRV_BUILD)/final/$(TOP).v EQUIV_DIR=$(DRV_BUILD)/equivalence \
	EQUIV_SYNTH=$(DRV_BUILD)/equivalence/synth/$(TOP).v EQUIV_WALL=1800

.PHONY: pads-equivalence pads-equivalence-fails

pads-equivalence: pads-src
	@$(MAKE) --no-print-directory equivalence $(DRV_EQUIV)

# The proof must fail on a copy in which the chains of dec_data[0] and dec_data[1] drive each other's pad
pads-equivalence-fails: pads-src
	@$(MAKE) --no-print-directory equivalence-fails-crossed $(DRV_EQUIV) EQUIV_CROSS="u_pad_dec_data_0 u_pad_dec_data_1"

# Own checks on release 1.4's layout, each in a make of its own on this build folder
DRV_SIGNOFF := signoff/$(DRV_TOP).toml
DRV_WORST_SIGNOFF := signoff/$(DRV_TOP)_worst.toml
DRV_SIGNOFF_OUT := build/signoff/holmium_rdc-pads
DRV_WORST_OUT := build/signoff/holmium_rdc-pads-worst
DRV_MAKE = $(MAKE) --no-print-directory BUILD=$(DRV_BUILD) DESIGN_JSON=pads/design.json \
	POWER_SIGNOFF=$(DRV_SIGNOFF_OUT) SCAN_CHAINS=$(BUILD)/place/scan_chains.txt VIEWS_REPO=views/pads \
	-o $(DRV_BUILD)/final/$(TOP).def -o $(DRV_BUILD)/final/$(TOP).gds

.PHONY: pads-views pads-update-views pads-layout-checks pads-netlist pads-signal-layers pads-picture pads-extra-drc pads-strict-antenna \
	pads-own-checks pads-signoff pads-worst-signoff pads-worst-checks pads-worst-em pads-worst-ir

# Hand-off views of release 1.4, held to views/pads by the sign-off
pads-views: $(DRV_BUILD)/final/$(TOP).gds
	@$(DRV_MAKE) views

pads-update-views: $(DRV_BUILD)/final/$(TOP).gds
	@$(DRV_MAKE) update-views

# Release 1.3's own layout checks with the same rules: clock insertion, trunk width, EM, IR, idle power, views
# and seal ring clearance
DRV_LAYOUT_CHECKS := check-clock-insertion check-clock-insertion-fails check-trunk-width check-em check-ir check-power \
	check-views check-views-fails check-seal-clearance
pads-layout-checks: $(DRV_BUILD)/final/$(TOP).def
	@failed=""; \
	for check in $(DRV_LAYOUT_CHECKS); do \
		echo "pads: $$check"; \
		$(DRV_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "pads: layout checks failed:$$failed"; exit 1; fi

# Scan shift, reset and memory BIST simulations on release 1.4's netlist, with release 1.1's scan chains
pads-netlist: $(DRV_BUILD)/final/$(TOP).def
	@$(DRV_MAKE) check-netlist check-netlist-fails

pads-signal-layers: $(DRV_BUILD)/final/$(TOP).def
	@$(DRV_MAKE) check-signal-layers

pads-extra-drc: $(DRV_BUILD)/final/$(TOP).gds
	@$(DRV_MAKE) extra-drc

pads-strict-antenna: $(DRV_BUILD)/final/$(TOP).gds
	@$(DRV_MAKE) strict-antenna

# Draw release 1.4's layout, without fill
pads-picture: $(DRV_BUILD)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds=$(DRV_BUILD)/final/$(TOP)_merged.gds \
		-rd png=doc/layout_pads.png -rd size=800 -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

DRV_OWN_CHECKS := pads-plan-fails pads-before pads-timing pads-timing-fails pads-equivalence pads-equivalence-fails pads-signal-layers \
	pads-netlist pads-layout-checks pads-ring pads-forward pads-forward-fails pads-gds-xor pads-gds-xor-fails
pads-own-checks:
	@failed=""; \
	for check in $(DRV_OWN_CHECKS); do \
		echo "pads: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "pads: own checks failed:$$failed"; exit 1; fi

# Judge release 1.4 whole at the typical corner, and with the power analysis at the worst-case current corner
# The frozen check starts from release 1.3's OpenROAD database
DRV_SIGNOFF_INPUTS = $(DRV_BUILD)/final/$(TOP).openroad.odb $(DRV_BUILD)/final/$(TOP).gds $(MET_BUILD)/final/$(TOP).openroad.odb \
	pads-views pads-synth
pads-signoff: $(DRV_SIGNOFF_INPUTS)
	signoff run $(DRV_SIGNOFF)

pads-worst-signoff: $(DRV_SIGNOFF_INPUTS)
	signoff run $(DRV_WORST_SIGNOFF)

# Current density and drop at 1.25 times the fast corner's current
DRV_WORST_MAKE = $(MAKE) --no-print-directory BUILD=$(DRV_BUILD) DESIGN_JSON=pads/design.json POWER_SIGNOFF=$(DRV_WORST_OUT) \
	-o $(DRV_BUILD)/final/$(TOP).def -o $(DRV_BUILD)/final/$(TOP).gds
pads-worst-em:
	@$(DRV_WORST_MAKE) check-em

pads-worst-ir:
	@$(DRV_WORST_MAKE) check-ir

DRV_WORST_CHECKS := pads-worst-em pads-worst-ir pads-io-supply pads-io-bounce check-io-supply-driver-fails
pads-worst-checks:
	@failed=""; \
	for check in $(DRV_WORST_CHECKS); do \
		echo "pads: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "pads: worst-corner checks failed:$$failed"; exit 1; fi

# SDF of a final layout at one corner, on its extracted wires scaled as pads-timing scales them
# The arrival and slack tables beside it hold each forwarded port's arrivals and slack on the same delays, without
# derates and uncertainty.
DRV_SDF_ODB ?= $(DRV_BUILD)/final/$(TOP).openroad.odb
DRV_SDF_SPEF ?= $(DRV_BUILD)/final/$(TOP).spef
DRV_SDF_DIR ?= $(DRV_BUILD)/sdf

.PHONY: pads-sdf

pads-sdf: $(foreach corner,$(DRV_CORNERS),$(DRV_SDF_DIR)/$(corner).sdf)

$(DRV_SDF_DIR)/%.sdf: $(DRV_SDF_ODB) $(DRV_SDF_SPEF) pads/sdf.tcl constraints/func.sdc
	@mkdir -p $(@D)
	@[ -n "$(pad_libs_$*)" ] && [ -n "$(drv_scale_$*)" ] || { echo "pads: no libraries or wire scale for $*"; exit 1; }
	@echo "pads: writing the $* SDF of $(DRV_SDF_ODB)"
	@sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $(drv_scale_$*) PF/" $(DRV_SDF_SPEF) > $(@D)/$*.spef
	@grep -q "^\*C_UNIT $(drv_scale_$*) PF$$" $(@D)/$*.spef || { echo "pads: no unit line in $(DRV_SDF_SPEF)"; exit 1; }
	@DRV_LIBS="$(pad_libs_$*)" DRV_LAYOUT=$(DRV_SDF_ODB) DRV_SPEF=$(@D)/$*.spef DRV_SDF=$@.part \
		DRV_ARRIVALS=$(@D)/$*_arrivals.tsv DRV_SDF_SLACK=$(@D)/$*_slack.tsv \
		openroad -no_splash -no_init -threads $(DRV_THREADS) -exit pads/sdf.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; rm -f $@.part; echo "pads: FAIL: SDF at $*"; exit 1; }
	@if grep -q '^\[ERROR' $(@D)/$*.log; then tail -20 $(@D)/$*.log; rm -f $@.part; echo "pads: FAIL: SDF at $*"; exit 1; fi
	@rm -f $(@D)/$*.spef
	@mv $@.part $@

# I/O supply pads, rails and the decision group's bounce of the changed ring, with its sign-off run's activity
DRV_IO_DEF ?= $(DRV_BUILD)/final/$(TOP).def
DRV_IO_NETLIST ?= $(DRV_BUILD)/final/$(TOP).v
DRV_IO_ACTIVITY ?= build/signoff/$(TOP)-pads/activity/activity.tcl
DRV_IO_DIR ?= $(DRV_BUILD)/io_supply
DRV_IO_MAKE = $(MAKE) --no-print-directory IO_DEF=$(DRV_IO_DEF) IO_NETLIST=$(DRV_IO_NETLIST) \
	IO_ACTIVITY=$(DRV_IO_ACTIVITY) IO_DIR=$(DRV_IO_DIR)

.PHONY: pads-io-supply pads-io-bounce

pads-io-supply:
	@$(DRV_IO_MAKE) check-io-supply

pads-io-bounce:
	@$(DRV_IO_MAKE) check-io-bounce
