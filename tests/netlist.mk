# Netlist simulation

# The placed netlist can be given instead: make check-netlist NETLIST=build/holmium_rdc/place/holmium_rdc.v
NETLIST ?= $(BUILD)/final/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
NETLIST_SIM_DIR ?= $(BUILD)/netlist_sim

NETLIST_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS = \
	$(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(NETLIST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(NETLIST_SIM_DIR)/bondpad.v

# Chain lengths of the flow's report as plusargs
SCAN_LENGTHS = $$(awk '{ printf "+chain_length%s=%s ", $$1, $$2 }' $(SCAN_CHAINS))
SCAN_LENGTHS_WRONG = $$(awk '{ printf "+chain_length%s=%s ", $$1, $$2 + ($$1 == 0) }' $(SCAN_CHAINS))
SCAN_CUT_FLOP = $(shell awk '$$1 == 1 { print $$4 }' $(SCAN_CHAINS) 2>/dev/null | tr -d '\\')

.PHONY: check-netlist check-scan-shift check-x-reset check-bist-netlist \
	check-netlist-fails check-scan-shift-fails check-x-reset-fails check-bist-netlist-fails

check-netlist: check-scan-shift check-x-reset check-bist-netlist
check-netlist-fails: check-scan-shift-fails check-x-reset-fails check-bist-netlist-fails

# Run a bench on a netlist, show its report and keep its log
# Arguments: bench file, top, netlist, log, plusargs.
netlist_run = $(call SIM_NETLIST,$(2),$(NETLIST_MODELS) $(3) $(1) $(5)) > $(4) 2>&1; \
	status=$$?; \
	grep -E '^[a-z]+: |ERROR|FATAL|error' $(4)

# Pass only on a clean exit with the bench's own PASSED line
netlist_pass = echo "netlist: $(2) on $(3)"; \
	$(netlist_run); \
	if [ $$status -eq 0 ] && grep -q '^[a-z]*: PASSED' $(4); then \
		echo "netlist: $(2) passed"; \
	else \
		echo "netlist: $(2) FAILED, see $(4)"; exit 1; \
	fi

# Pass only where the bench itself reports the failure and names the fault
# Arguments as for netlist_run, then a text that the log must hold, so that neither a build
# error nor an unrelated fault counts.
netlist_fail = echo "netlist: $(2) on $(3), which must fail with '$(6)'"; \
	$(netlist_run); \
	if [ $$status -ne 0 ] && grep -q ': FAILED' $(4) && grep -q '$(6)' $(4); then \
		echo "netlist: $(2) failed as expected"; \
	else \
		echo "netlist: $(2) did not fail on a bad input, see $(4)"; exit 1; \
	fi

# Copy the netlist with one pin of one instance tied to a constant
# Arguments: netlist, copy, instance, pin, value. The copy is refused unless exactly one pin was tied.
netlist_tie = INSTANCE='$(3)' PIN='$(4)' VALUE="$(5)" awk ' \
	index($$0, " \\" ENVIRON["INSTANCE"] " ") { inside = 1 } \
	inside { \
		if (sub("[.]" ENVIRON["PIN"] "[(][^)]*[)]", "." ENVIRON["PIN"] "(" ENVIRON["VALUE"] ")")) { tied++; inside = 0 } \
		else if (index($$0, ");")) inside = 0 \
	} \
	{ print } \
	END { exit tied != 1 }' $(1) > $(2) \
	|| { echo "netlist: $(4) of $(3) not found in $(1)"; exit 1; }

netlist_inputs = for file in $(NETLIST) $(1); do \
	[ -f $$file ] || { echo "netlist: $$file is missing"; exit 1; }; \
	done

# Bond pads are layout only
$(NETLIST_SIM_DIR)/bondpad.v:
	@mkdir -p $(@D)
	@printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > $@

# Every scan flop of the netlist must be on a chain of the report
check-scan-shift: $(NETLIST_SIM_DIR)/bondpad.v
	@$(call netlist_inputs,$(SCAN_CHAINS))
	@flops=$$(grep -c -E '^ *sg13g2_sdfrbp' $(NETLIST)); \
	chained=$$(awk '{ total += $$2 } END { print total + 0 }' $(SCAN_CHAINS)); \
	echo "netlist: $$flops scan flops, $$chained on chains"; \
	[ "$$flops" -eq "$$chained" ] || { echo "netlist: scan flops and chain lengths differ"; exit 1; }
	@$(call netlist_pass,tests/scan/scan_shift_tb.sv,scan_shift_tb,$(NETLIST),$(NETLIST_SIM_DIR)/scan_shift.log,$(SCAN_LENGTHS))

check-x-reset: $(NETLIST_SIM_DIR)/bondpad.v
	@$(netlist_inputs)
	@$(call netlist_pass,tests/netlist/x_after_reset_tb.sv,x_after_reset_tb,$(NETLIST),$(NETLIST_SIM_DIR)/x_after_reset.log)

check-bist-netlist: $(NETLIST_SIM_DIR)/bondpad.v
	@$(netlist_inputs)
	@$(call netlist_pass,tests/netlist/bist_tb.sv,bist_tb,$(NETLIST),$(NETLIST_SIM_DIR)/bist.log)

# The scan bench must fail on a wrong chain length and on a cut link
# Chain 0 is taken as one flop longer, and the link into the last flop of chain 1 is cut by
# tying its scan data pin low.
check-scan-shift-fails: $(NETLIST_SIM_DIR)/bondpad.v
	@$(call netlist_inputs,$(SCAN_CHAINS))
	@$(call netlist_fail,tests/scan/scan_shift_tb.sv,scan_shift_tb,$(NETLIST),$(NETLIST_SIM_DIR)/scan_length_bad.log,$(SCAN_LENGTHS_WRONG),chain 0 bit)
	@$(call netlist_tie,$(NETLIST),$(NETLIST_SIM_DIR)/scan_cut.v,$(SCAN_CUT_FLOP),SCD,1'b0)
	@$(call netlist_fail,tests/scan/scan_shift_tb.sv,scan_shift_tb,$(NETLIST_SIM_DIR)/scan_cut.v,$(NETLIST_SIM_DIR)/scan_cut.log,$(SCAN_LENGTHS),chain 1 bit)

# Find a register's cell in the netlist by its register name, whatever suffix synthesis gave it
netlist_flop = $(shell grep -o '$(1)\$$[A-Za-z0-9_]*' $(NETLIST) | head -1)

# The reset check must fail with the dec_clk divider left without its reset
check-x-reset-fails: $(NETLIST_SIM_DIR)/bondpad.v
	@$(netlist_inputs)
	@$(call netlist_tie,$(NETLIST),$(NETLIST_SIM_DIR)/divider_unreset.v,$(call netlist_flop,u_core[.]u_detector[.]u_forward[.]divider),RESET_B,1'b1)
	@$(call netlist_fail,tests/netlist/x_after_reset_tb.sv,x_after_reset_tb,$(NETLIST_SIM_DIR)/divider_unreset.v,$(NETLIST_SIM_DIR)/x_after_reset_bad.log,,dec_clk is)

# The BIST must fail with bit 31 of the P1 write data stuck at 0
check-bist-netlist-fails: $(NETLIST_SIM_DIR)/bondpad.v
	@$(netlist_inputs)
	@$(call netlist_tie,$(NETLIST),$(NETLIST_SIM_DIR)/preset1_stuck.v,$(call netlist_flop,u_core[.]u_host[.]u_preset1[.]data_q\[31\]),D,1'b0)
	@$(call netlist_fail,tests/netlist/bist_tb.sv,bist_tb,$(NETLIST_SIM_DIR)/preset1_stuck.v,$(NETLIST_SIM_DIR)/bist_bad.log,,BIST_RESULT reads 0x0080)
