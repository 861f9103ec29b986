# Pad ring I/O supplies

IO_SIGNOFF ?= build/signoff/holmium_rdc-metal
IO_DEF ?= $(MET_BUILD)/final/$(TOP).def
IO_NETLIST ?= $(MET_BUILD)/final/$(TOP).v
IO_ACTIVITY ?= $(IO_SIGNOFF)/activity/activity.tcl
IO_DIR ?= $(MET_BUILD)/io_supply
IO_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
IO_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# Package and bond wire per supply pad, the board's assumption in the integration notes
IO_INDUCTANCE_NH ?= 5

# Output pad masters that the check models, each with its driver decks at the fast and the typical corner
IO_DRIVERS = --driver sg13g2_IOPadOut30mA tests/io_driver/iopadout30ma.cir tests/io_driver/iopadout30ma_typ.cir \
	--driver sg13g2_IOPadOut16mA tests/io_driver/iopadout16ma.cir tests/io_driver/iopadout16ma_typ.cir \
	--driver sg13g2_IOPadOut4mA tests/io_driver/iopadout4ma.cir tests/io_driver/iopadout4ma_typ.cir

# One thread for the solver's linear algebra and two for the driver simulation
IO_RUN = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=2 $(PYTHON) scripts/check_io_supply.py \
	--pad-lef $(IO_KIT)/lef/sg13g2_io.lef $(1) --tech-lef $(IO_TECH_LEF) \
	--lib-typ $(IO_KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --lib-fast $(IO_KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(IO_DRIVERS) \
	--switching-deck tests/io_driver/switching.cir --kit-netlist $(IO_KIT)/spice/sg13g2_io.spi \
	--inductance-nh $(IO_INDUCTANCE_NH)

.PHONY: check-io-supply check-io-supply-fails check-io-bounce check-io-supply-driver-fails

# Supply pads and ring rails at 1.25 times the drivers' average current
check-io-supply:
	$(call IO_RUN) --def $(IO_DEF) --netlist $(IO_NETLIST) --activity $(IO_ACTIVITY) --work $(IO_DIR) --judge rails

# Bounce of the decision group switching together, behind the board's package inductance
check-io-bounce:
	$(call IO_RUN) --def $(IO_DEF) --netlist $(IO_NETLIST) --activity $(IO_ACTIVITY) --work $(IO_DIR) --judge bounce

# The filler between u_pad_iovss_e0 and the dec_clk driver carries IOVDD on one 0.5 um Metal3 stripe
IO_NARROW = tests/cases/io_supply_narrow_rail
check-io-supply-fails:
	@$(call expect_failure,$(call IO_RUN,$(IO_NARROW)/narrow.lef) --def $(IO_NARROW)/ring.def \
		--netlist $(IO_NARROW)/ring.v --activity $(IO_NARROW)/activity.tcl --work $(IO_DIR)/cases --judge rails,IOVDD rail segment on Metal3 at IO_FILL_IO_EAST_4_0)

# spi_miso's pad is the kit's tri-state 4 mA cell, which has no driver model here
IO_UNKNOWN = tests/cases/io_supply_unknown_driver
check-io-supply-driver-fails:
	@$(call expect_failure,$(call IO_RUN) --def $(IO_UNKNOWN)/ring.def --netlist $(IO_UNKNOWN)/ring.v \
		--activity $(IO_UNKNOWN)/activity.tcl --work $(IO_DIR)/cases --judge rails,u_pad_spi_miso drives spi_miso with sg13g2_IOPadTriOut4mA)
