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

# One thread for the solver's linear algebra and two for the driver simulation
IO_RUN = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=2 $(PYTHON) scripts/check_io_supply.py \
	--pad-lef $(IO_KIT)/lef/sg13g2_io.lef $(1) --tech-lef $(IO_TECH_LEF) \
	--lib-typ $(IO_KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --lib-fast $(IO_KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	--deck tests/io_driver/iopadout30ma.cir --deck-typ tests/io_driver/iopadout30ma_typ.cir --switching-deck tests/io_driver/switching.cir --kit-netlist $(IO_KIT)/spice/sg13g2_io.spi \
	--inductance-nh $(IO_INDUCTANCE_NH)

.PHONY: check-io-supply check-io-supply-fails check-io-bounce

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
