# Tools

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 2
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# Place and route
PNR := laypnr
PNR_THREADS ?= 4
PNR_RUN = FLOW_THREADS=$(PNR_THREADS) $(PNR) -exit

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

# Netlist runs for activity
# Registers start at 0, because from an unknown start dec_clk and status stay unknown in a four-state run.
SIM_ZERO_START = --x-initial 0
