# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis and equivalence take the level's design name
SYNTH_SCRIPTS := tools/synth.tcl
SYNTH_RUN = $(SYNTH) tools/synth.tcl
EQUIV_SCRIPTS := tools/equiv.sh
EQUIV_RUN = bash tools/equiv.sh

# Synthesis leaves the netlist and what the equivalence check reads beside it
SYNTH_OUTPUTS = $(addprefix build/$(design)/synth/,$(design).v $(design).ref.v $(design).ref.v.boxes $(design).ref.found equiv.txt hints)

# Place and route reads OpenROAD Tcl scripts, with hooks for the router's own commands
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# The timing ECO's hooks add its repair on extracted routes to the others
ECO_HOOKS := tools/eco_hooks.tcl
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Simulation compiles and runs a testbench in one call
SIM_RUN = $(SIM) sim

# Versions go into every stage key, so a new tool reruns its stages
TOOL_VERSIONS := $(shell $(SYNTH) --version | head -n 1; $(PNR) --version | head -n 1; $(EQUIV) --version | head -n 1; $(SIM) --version | head -n 1)
