# ------------------------------------------------------------------
# tools.mk    tool commands of the rxe flow
# ------------------------------------------------------------------
# Every command that names a tool stands here, so that a change of
# tools touches only this folder.

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_TOOL     = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# ==================================================================
# Place and route
# ==================================================================

PNR_TOOL       = laypnr
PNR_RUN        = $(PNR_TOOL) -exit
PNR_VERSION    = $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# Commands of the router that OpenROAD lacks, sourced by the stages
export PNR_HOOKS = tools/pnr_hooks.tcl

# Commands of the router that the routed ECO alone calls
export ECO_HOOKS = tools/eco_hooks.tcl

# ==================================================================
# Simulation and equivalence
# ==================================================================

SIM_TOOL       = poppy
SIM_RUN        = $(SIM_TOOL) sim
EQUIV_TOOL     = eqcheck
EQUIV_RUN      = tools/equiv.sh
EQUIV_NETLISTS_RUN = tools/equiv_netlists.sh

# Differing points of a failed comparison, read from its JSON report
EQUIV_DIFFERENCE = python3 tools/equiv_difference.py

# Threads and wall budget of one proof, in seconds
export EQUIV_THREADS ?= 4
export EQUIV_BUDGET  ?= 1800

# Four-state run of one bench; the caller fills in {files} and {top}
export SIM_BENCH = $(SIM_RUN) --threads 1 --seed 1 --timescale 1ns/1ps -f {files} --top {top}

# Shift through a netlist with the kit's models, from X and without
# their timing blocks; the caller fills in {files} and {top}
export SCAN_SHIFT_SIM = $(SIM_RUN) -nospecify --threads 4 --seed 1 --timescale 1ns/1ps -f {files} --top {top}

TOOL_VERSIONS  = $(SYNTH_VERSION) $(PNR_VERSION)
