# ----------------------------------------------------------------------------
# tools.mk   Tool names and command lines for the Makefile
# ----------------------------------------------------------------------------

# ============================================================================
# Programs
# ============================================================================

GATESYN       ?= gatesyn
LAYPNR        ?= laypnr
POPPY         ?= poppy
EQCHECK       ?= eqcheck
TOOL_PROGRAMS  = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

SYNTH_THREADS ?= 8
PROVE_THREADS ?= 4

# ============================================================================
# Command lines
# ============================================================================

# $(SYNTHESIZE) OUT_DIR SDC SOURCES..
SYNTHESIZE      = $(GATESYN) tools/synthesis.tcl $(SYNTH_THREADS)

# $(PROVE) WORK_DIR NETLIST STAGE_DIR SOURCES..
PROVE           = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) python3 tools/prove.py --threads $(PROVE_THREADS)

# $(PLACE_ROUTE) SCRIPT
PLACE_ROUTE     = $(LAYPNR) -no_init -no_splash -exit

# Repair on the routed wires, which flow/eco.tcl sources
ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl
export ROUTED_REPAIR_HOOK

# The stock flow's Makefile takes the router by its full path
PLACE_ROUTE_EXE = $(shell command -v $(LAYPNR))

# $(SIMULATE) -f FILES.f --top BENCH --seed N
SIMULATE        = $(POPPY) sim

# $(SIMULATE_REPEAT) CACHE_DIR TIMESCALE -f FILES.f --top BENCH PLUSARGS..
SIMULATE_REPEAT = env POPPY=$(POPPY) tools/hooks/simulate_repeat.sh

# $(UNIT_CELLS) OUT_DIR SDC SOURCES.., a synthesis that keeps every module
# whole, for the count of cells by unit
UNIT_CELLS      = env UNIT_REPORT=1 $(GATESYN) tools/synthesis.tcl $(SYNTH_THREADS)
UNIT_TABLE      = python3 tools/unit_cells.py
