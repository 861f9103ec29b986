# Output pad arrivals

PAD_TIMING ?= $(IO_SIGNOFF)/timing
PAD_LAYOUT ?= $(IO_SIGNOFF)/layout/final.odb
PAD_PARASITICS ?= $(IO_SIGNOFF)/parasitics
PAD_DIR ?= $(MET_BUILD)/io_ring
PAD_TABLE ?= $(PAD_DIR)/pad_arrivals.tsv
PAD_MODES := func shift
PAD_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PAD_THREADS ?= 2

# Libraries of each corner, as the sign-off reads them
pad_libs_slow_1p08V_125C = $(CELL_LIB)_slow_1p08V_125C.lib $(IO_LIB)_slow_1p08V_3p0V_125C.lib $(call memory_libs,slow_1p08V_125C)
pad_libs_typ_1p20V_25C = $(CELL_LIB)_typ_1p20V_25C.lib $(IO_LIB)_typ_1p2V_3p3V_25C.lib $(call memory_libs,typ_1p20V_25C)
pad_libs_fast_1p32V_m40C = $(CELL_LIB)_fast_1p32V_m40C.lib $(IO_LIB)_fast_1p32V_3p6V_m40C.lib $(call memory_libs,fast_1p32V_m55C)

# Re-time every output port
# The sign-off's path reports keep five paths to a group, so most output ports are missing from them. This run
# reads the sign-off's own layout, parasitics and effective constraints, and reports one path to every output in
# the same format, with the pad's c2p pin shown. The table's script holds it to the sign-off's paths where both
# have one. The constraints were written in fF, so the units are set before they are read.
define PAD_PATHS_TCL
foreach library $$::env(PAD_LIBS) { read_liberty $$library }
read_db $$::env(PAD_LAYOUT)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $$::env(PAD_SDC)
sta::set_analysis_type_cmd on_chip_variation

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $$::env(PAD_SPEF)] 1]
read_spef $$::env(PAD_SPEF)
sta::set_path_divider /

set ports [all_outputs]
report_checks -path_delay max -to $$ports -group_path_count 1000 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 4 > $$::env(PAD_OUT)/setup.rpt
report_checks -path_delay min -to $$ports -group_path_count 1000 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 4 > $$::env(PAD_OUT)/hold.rpt
endef

.PHONY: pad-arrival-paths pad-arrivals pad-arrivals-fails

pad-arrival-paths:
	$(shell mkdir -p $(PAD_DIR)/paths)$(file > $(PAD_DIR)/paths/report.tcl,$(PAD_PATHS_TCL))
	@set -e; for mode in $(PAD_MODES); do for corner in $(PAD_CORNERS); do \
		out=$(PAD_DIR)/paths/$$mode/$$corner; mkdir -p $$out; \
		echo "pad-arrivals: re-timing the output ports in $$mode at $$corner"; \
		case $$corner in \
			slow_1p08V_125C) libs="$(pad_libs_slow_1p08V_125C)";; \
			typ_1p20V_25C) libs="$(pad_libs_typ_1p20V_25C)";; \
			fast_1p32V_m40C) libs="$(pad_libs_fast_1p32V_m40C)";; \
		esac; \
		PAD_LIBS="$$libs" PAD_LAYOUT=$(PAD_LAYOUT) PAD_SDC=$(PAD_TIMING)/$$mode/$$corner/effective.sdc \
			PAD_SPEF=$(PAD_PARASITICS)/$$corner.spef PAD_OUT=$$out \
			openroad -no_splash -no_init -threads $(PAD_THREADS) -exit $(PAD_DIR)/paths/report.tcl > $$out/report.log 2>&1 \
			|| { tail -20 $$out/report.log; echo "pad-arrivals: FAIL: re-timing $$mode at $$corner"; exit 1; }; \
		if grep -q '^\[ERROR' $$out/report.log || ! grep -q '^Startpoint' $$out/setup.rpt; then \
			tail -20 $$out/report.log; echo "pad-arrivals: FAIL: re-timing $$mode at $$corner wrote no paths"; exit 1; fi; \
	done; done

# Table of c2p and port arrivals for every output pad and corner
pad-arrivals: pad-arrival-paths
	$(PYTHON) scripts/pad_arrivals.py --timing signoff=$(PAD_TIMING) --timing retimed=$(PAD_DIR)/paths --out $(PAD_TABLE) \
		--command "make pad-arrivals IO_SIGNOFF=$(IO_SIGNOFF)"

# dec_data[3] has no path in the setup report, as in a sign-off report cut at five paths to a group
PAD_MISSING = tests/cases/pad_arrivals_missing
PAD_MISSING_PORTS = vga_gain[7],dec_data[3],dec_clk
pad-arrivals-fails:
	@$(call expect_failure,$(PYTHON) scripts/pad_arrivals.py --timing $(PAD_MISSING) --corners fast_1p32V_m40C \
		--ports '$(PAD_MISSING_PORTS)' --out $(PAD_DIR)/cases/pad_arrivals.tsv,setup.rpt: no path to dec_data\[3\])
