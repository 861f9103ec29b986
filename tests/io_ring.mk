# Pad ring switching noise at the receivers

RING_CASES ?= tests/io_ring/cases.toml
RING_DIR ?= $(MET_BUILD)/io_ring/noise
RING_JOBS ?= 8
RING_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models
RING_RUN = $(PYTHON) scripts/ring_noise.py --pad-lef $(IO_KIT)/lef/sg13g2_io.lef --tech-lef $(IO_TECH_LEF) \
	--kit-netlist $(IO_KIT)/spice/sg13g2_io.spi --models $(RING_MODELS) --jobs $(RING_JOBS)

.PHONY: check-io-victims check-io-victims-fails check-io-clock-fails

# Every group that can switch on one core edge, across the whole ring, against the receivers' criteria
check-io-victims: pad-arrivals
	$(RING_RUN) --def $(IO_DEF) --netlist $(IO_NETLIST) --cases $(RING_CASES) --arrivals $(PAD_TABLE) --work $(RING_DIR)

# The bad input holds every supply pad behind 10 nH, which rings dec_clk back into the band after its fall
# It carries release 1.3's pad ring, cut from the final layout by make io-victims-case, so that it runs
# without a layout.
RING_BAD = tests/cases/io_victims_package
check-io-victims-fails:
	@$(call expect_failure,$(RING_RUN) --def $(RING_BAD)/ring.def --netlist $(RING_BAD)/ring.v \
		--cases $(RING_BAD)/cases.toml --work $(RING_DIR)/cases,(a) dec_clk returns into the band after its falling edge)

.PHONY: io-victims-case
io-victims-case:
	$(PYTHON) scripts/ring_case.py --def $(IO_DEF) --netlist $(IO_NETLIST) --pad-lef $(IO_KIT)/lef/sg13g2_io.lef \
		--out $(RING_BAD) --command "make io-victims-case"

# A rising dec_clk edge that turns back by 150 mV inside the band in steps under the tolerance
check-io-clock-fails:
	@$(call expect_failure,$(PYTHON) scripts/ring_noise.py --cases $(RING_CASES) \
		--clock-wave tests/cases/io_victims_turnback/dec_clk.txt,(a) dec_clk rising edge turns back by 150 mV)
