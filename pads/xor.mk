# GDS comparison of the output driver change with release 1.3

DRV_XOR ?= $(DRV_BUILD)/xor
DRV_XOR_START_GDS ?= $(MET_BUILD)/final/$(TOP).gds
DRV_XOR_GDS ?= $(DRV_BUILD)/final/$(TOP).gds
DRV_XOR_START_DEF ?= $(MET_BUILD)/final/$(TOP).def
DRV_XOR_DEF ?= $(DRV_BUILD)/final/$(TOP).def
DRV_XOR_CHANGE ?= $(DRV_BUILD)/change/reports/change.rpt
DRV_XOR_FINISH ?= $(DRV_BUILD)/final/reports/finish.rpt

# The rerouted wires are grown by 5 nm, one step of the kit's grid. They come from the same DEFs through
# the same reader as the GDS merge, so they match the GDS wires exactly, and the halo only absorbs rounding.
DRV_XOR_HALO ?= 0.005

DRV_XOR_RUN = $(PYTHON) scripts/pads_gds_xor.py --start $(DRV_XOR_START_GDS) --regions $(DRV_XOR)/regions.txt \
	--wires $(DRV_XOR)/wires.gds --other-wires $(DRV_XOR)/other_wires.gds --halo $(DRV_XOR_HALO)

.PHONY: pads-xor-regions pads-gds-xor pads-gds-xor-fails

pads-xor-regions: $(DRV_XOR)/regions.txt

# Derive the swapped pads, added cells, taken out fillers and rerouted wires from the DEFs and the reports
$(DRV_XOR)/regions.txt: $(DRV_XOR_START_DEF) $(DRV_XOR_DEF) $(DRV_XOR_CHANGE) $(DRV_XOR_FINISH) scripts/xor_regions.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/xor_regions.py --start-def $(DRV_XOR_START_DEF) --changed-def $(DRV_XOR_DEF) \
		--change-report $(DRV_XOR_CHANGE) --finish-report $(DRV_XOR_FINISH) --lefs "$(GDS_LEFS)" \
		--cells "$(GDS_CELLS)" --map $(PLATFORM)/sg13g2.map --out $(@D)

# Compare the changed GDS with release 1.3's, layer by layer, against the regions
pads-gds-xor: $(DRV_XOR)/regions.txt $(DRV_XOR_START_GDS) $(DRV_XOR_GDS)
	$(DRV_XOR_RUN) --changed-gds $(DRV_XOR_GDS) --report $(DRV_XOR)/xor.rpt

# The bad input: the changed GDS with one Metal2 wire added near the die's centre, outside every region
$(DRV_XOR)/stray.gds: $(DRV_XOR_GDS) tests/cases/pads_xor_stray.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/pads_xor_stray.py $< $@

pads-gds-xor-fails: $(DRV_XOR)/regions.txt $(DRV_XOR)/stray.gds
	@$(call expect_failure,$(DRV_XOR_RUN) --changed-gds $(DRV_XOR)/stray.gds,FAIL layer 10/0 (Metal2): 1 pieces (2.000 um2) lie outside)
