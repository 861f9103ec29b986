# Timed netlist bench of the forwarded interface

FWD_BENCH := tests/pad_timing/forward_timing_tb.sv
FWD_NETLIST ?= $(DRV_BUILD)/final/$(TOP).v
FWD_SDF_DIR ?= $(DRV_SDF_DIR)
FWD_DIR ?= $(DRV_BUILD)/pad_timing/$(SIM_SDF_FIELD)
FWD_LAUNCHES ?= 100

# Board window around dec_clk's rising edge, from the output delays of the constraints
fwd_output_delay = $(shell awk '$$1 == "set_output_delay" && $$3 == "dec_clk" && $$4 == "$(1)" { print $(2)$$5 }' \
	constraints/ports_func.sdc)
FWD_SETUP = $(call fwd_output_delay,-max,)
FWD_HOLD = $(call fwd_output_delay,-min,-)

# Launch spread of the 18 data pads at each corner
# At the fast corner the plan put the 18 slots 0.109 ns apart over 1.85 ns, and the extracted chains gave 1.625 ns
# of falling launches. The bench asks for 1.4 ns, two slot steps less, and for at most 4 pads in 0.2 ns, where
# the slots place two and a chain's whole cells can bring a third. The slow corner's limits are 2.36 times
# longer, the delay cells' ratio.
fwd_spread_fast_1p32V_m40C := 1.4
fwd_window_fast_1p32V_m40C := 0.2
fwd_spread_slow_1p08V_125C := 3.3
fwd_window_slow_1p08V_125C := 0.47
FWD_WINDOW_PADS ?= 4

# Pad delays against the static timing of the same SDF
# The simulator keeps whole picoseconds, so a path of 20 cells and wires can differ by up to 0.02 ns.
FWD_AGREE ?= 0.02

fwd_plusargs = +setup_ns=$(FWD_SETUP) +hold_ns=$(FWD_HOLD) +margin_ns=$(DRV_MARGIN) +spread_ns=$(fwd_spread_$(1)) \
	+window_ns=$(fwd_window_$(1)) +window_pads=$(FWD_WINDOW_PADS) +agree_ns=$(FWD_AGREE) +launches=$(FWD_LAUNCHES) \
	+arrivals=$(2)/$(1)_arrivals.tsv +report=$(3)/$(1)_delays.tsv +sdf_field=$(SIM_SDF_FIELD)

# Run the bench on a netlist and an SDF, and keep its log
# Arguments: corner, netlist, SDF folder, output folder.
fwd_run = echo "forward: $(2) at $(1)"; \
	for file in $(2) $(3)/$(1).sdf $(3)/$(1)_arrivals.tsv; do \
		[ -f $$file ] || { echo "forward: $$file is missing"; exit 1; }; \
	done; \
	[ -n "$(FWD_SETUP)" ] && [ -n "$(FWD_HOLD)" ] \
		|| { echo "forward: no dec_clk output delays in constraints/ports_func.sdc"; exit 1; }; \
	[ -n "$(fwd_spread_$(1))" ] || { echo "forward: no spread limit for $(1)"; exit 1; }; \
	mkdir -p $(4); \
	$(call SIM_NETLIST_SDF,forward_timing_tb,dut,$(3)/$(1).sdf,$(4)/$(1)_timing_checks.tsv,$(NETLIST_MODELS) $(2) \
		$(FWD_BENCH) $(call fwd_plusargs,$(1),$(3),$(4))) > $(4)/$(1).log 2>&1; \
	status=$$?; \
	$(SIM_SDF_SUMMARY) $(4)/$(1).log | cut -c1-400; \
	grep -E '^forward: |^(ERROR|FATAL)|: error' $(4)/$(1).log

.PHONY: pads-forward pads-forward-fails

pads-forward: $(foreach corner,$(DRV_CORNERS),pads-forward-$(corner))

# Pass only on a clean exit with the bench's PASSED line
pads-forward-%: $(FWD_SDF_DIR)/%.sdf $(NETLIST_SIM_DIR)/bondpad.v
	@$(call fwd_run,$*,$(FWD_NETLIST),$(FWD_SDF_DIR),$(FWD_DIR)); \
	if [ $$status -eq 0 ] && grep -q '^forward: PASSED' $(FWD_DIR)/$*.log; then \
		echo "forward: passed at $*"; \
	else \
		echo "forward: FAILED at $*, see $(FWD_DIR)/$*.log"; exit 1; \
	fi

# Release 1.3 launches the 18 data pads together, so the bench must fail on its spread
# Its layout is the one that pads-before times, with the same extraction.
FWD_BAD_NETLIST ?= $(MET_BUILD)/final/$(TOP).v
FWD_BAD_ODB ?= $(MET_BUILD)/final/$(TOP).openroad.odb
FWD_BAD_SPEF ?= $(DRV_BEFORE_TIMING)/$(TOP).spef
FWD_BAD_SDF_DIR ?= $(DRV_BEFORE_TIMING)/sdf
FWD_BAD_DIR ?= $(DRV_BUILD)/pad_timing_before/$(SIM_SDF_FIELD)
FWD_BAD_CORNER := fast_1p32V_m40C

# Link release 1.3's database for its extraction, as pads-before does
$(DRV_BEFORE_TIMING)/$(TOP).odb: $(MET_BUILD)/final/$(TOP).odb
	@mkdir -p $(@D)
	@ln -sf $(abspath $<) $@

pads-forward-fails: $(NETLIST_SIM_DIR)/bondpad.v
	@$(MAKE) --no-print-directory $(FWD_BAD_SDF_DIR)/$(FWD_BAD_CORNER).sdf DRV_SDF_ODB=$(FWD_BAD_ODB) \
		DRV_SDF_SPEF=$(FWD_BAD_SPEF) DRV_SDF_DIR=$(FWD_BAD_SDF_DIR)
	@echo "forward: release 1.3 must fail on (b), the launch spread"
	@$(call fwd_run,$(FWD_BAD_CORNER),$(FWD_BAD_NETLIST),$(FWD_BAD_SDF_DIR),$(FWD_BAD_DIR)); \
	if [ $$status -ne 0 ] && grep -q 'forward: FAILED' $(FWD_BAD_DIR)/$(FWD_BAD_CORNER).log \
		&& grep -q 'forward: (b) the launch at' $(FWD_BAD_DIR)/$(FWD_BAD_CORNER).log; then \
		echo "forward: failed on (b) as expected"; \
	else \
		echo "forward: did not fail on (b), see $(FWD_BAD_DIR)/$(FWD_BAD_CORNER).log"; exit 1; \
	fi
