# Tools

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 2
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# Place and route
PNR := laypnr
PNR_THREADS ?= 4
# Options of the router's own that the flow passes to its clock tree and detailed routing steps
# The tree builder spends skew on timing unless -max_skew bounds it, and the forwarded-clock port registers
# must stay within 0.15 ns of the divider. -no_gate_clones keeps the five root clock gates whole. A detailed
# route that does not close stops after the time limit instead of running on.
PNR_CTS_OPTIONS ?= -max_skew 0.15 -no_gate_clones
PNR_ROUTE_OPTIONS ?= -droute_time_limit 1800
# The metal-only change may add no cell, so antennas are cured by metal bridges alone
PNR_METAL_ROUTE_OPTIONS ?= -droute_time_limit 1800 -bridge_antennas
# The router's own repair moves cells towards shorter wires and rebuilds cones of logic unless told not to,
# which a change on a routed layout must not do to the start's cells: it may only size and buffer.
PNR_REPAIR_OPTIONS ?= -skip_cell_moves -skip_placing_again -sequence size,buffer,swap,clone
# The repair weighs area against slack; on the changed NCO it stopped 0.1 ns short at its default
# price, and a price of 30 took it to +0.33 ns (run r26).
PNR_REPAIR_SETUP ?= set_opt_config -area_per_period 30
PNR_RUN = FLOW_THREADS=$(PNR_THREADS) FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" FLOW_ROUTE_OPTIONS="$(PNR_ROUTE_OPTIONS)" \
	FLOW_REPAIR_OPTIONS="$(PNR_REPAIR_OPTIONS)" FLOW_REPAIR_SETUP="$(PNR_REPAIR_SETUP)" $(PNR) -exit

# Stop on a constraint that matches nothing
# The router only warns when an SDC query finds no object or an exception has an empty list.
PNR_LOG_CHECK = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence checking
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# Gate-level simulation
# The kit's specify blocks hold only zero delays and timing checks, so netlists run without them.
# Arguments: top, then sources and plusargs.
SIM_THREADS ?= 2
SIM_NETLIST = $(SIM_RUN) -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) $(2)

# The simulator's line for a failed assertion
SIM_ASSERTION_FAILED = \[ProcAssertFail\]

# Unit benches on a changed RTL copy
# One thread to a run. Arguments: the bench's top, then its sources.
SIM_UNIT = $(SIM_RUN) --threads 1 --build-threads 1 --top $(1) $(2)

# Netlist runs for activity
# Registers start at 0, because from an unknown start dec_clk and status stay unknown in a four-state run.
SIM_ZERO_START = --x-initial 0

# Drop the router's stamp from a written file
# The router heads every LEF, Liberty, SDC and SPEF that it writes with its name and version. The
# hand-off views leave the stamp out, so that they change with the design alone.
PNR_UNSTAMP = sed -e 's/^\*VERSION "generated-by: [^"]*"/*VERSION ""/' -e 's/^\*PROGRAM "$(PNR)"/*PROGRAM ""/' \
	-e '/generated-by: $(PNR) /d'

# Runs from a random start state
# Every register and memory word of the design starts from a value drawn from the seed, so only the reset
# clears it. The runner puts the start's number in place of {seed}. Arguments: the design's top, then the
# bench's tops.
SIM_START_STATE = $(SIM_RUN) +define+FUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads 1 \
	--two-state=random:{seed} --two-state-module $(1) $(foreach top,$(2),--top $(top))

# Bench runs at shifted read starts
# One simulation thread to a run, though poppy keeps a second thread busy beside it. Arguments: the
# bench's tops.
SIM_READ_PHASES = $(SIM_RUN) +define+FUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads 1 \
	$(foreach top,$(1),--top $(top))

# Netlist runs with SDF delays
# The SDF's typical field is empty, as OpenSTA writes it, so the maximum is taken unless SIM_SDF_FIELD is set
# to min. Notifiers rest, so a broken timing check is only written to the report instead of turning a flop's
# output to X. Arguments: top, the design's instance under it, SDF, timing check report, then sources and
# plusargs.
SIM_SDF_FIELD ?= max
SIM_NETLIST_SDF = $(SIM_RUN) +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) \
	-sdf $(SIM_SDF_FIELD):$(1).$(2)=$(3) -sdf_mtm $(SIM_SDF_FIELD) +no_notifier -tchk_report $(4) $(5)

# Pick the simulator's SDF annotation and timing check summaries out of a log
SIM_SDF_SUMMARY = grep -E '^\[(sdf|tchk)\] '
