# ----------------------------------------------------------------------------
# Makefile   Build, check and sign off geneve_decap
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
CONFIG       := signoff/geneve_decap.toml
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_DIR    := build/synth
LAYOUT_DIR   := build/layout
NETLIST      := $(SYNTH_DIR)/geneve_decap.v
STAGE        := scripts/stage.sh
LAYOUT_TAG   := $(subst /,_,$(LAYOUT_DIR))
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

export LAYOUT_DIR
export NETLIST
export SIMULATE
export SIMULATE_REPEAT

.PHONY: all ci check-tools bench seeds synth equiv floorplan pdn bumps bump-config place cts route eco finish views clock-report scan-shift signoff layout activity equiv-synth equiv-place \
        check-layout early xcheck picture picture-routed power clean check-clocks check-floorplan check-scan \
        check-placed fault-slow-cfg-clock unit-cells ir-maps prove-mutant9 power-breakdown hold-paths

all: place

# ============================================================================
# Tools
# ============================================================================

check-tools:
	@for tool in $(TOOL_PROGRAMS) signoff openroad verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ============================================================================
# Function
# ============================================================================

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/bench

xcheck:
	scripts/xcheck_reset.sh

seeds:
	scripts/bench_seeds.sh

# Power by group, threshold and unit, and hold buffers by kind of path,
# from the sign-off's build of the routed design
power-breakdown:
	python3 scripts/power_breakdown.py build/signoff/geneve_decap

hold-paths:
	openroad -no_init -no_splash -exit scripts/hold_paths.tcl

# Mutant 9 of the sign-off's draw, proved to change no output
prove-mutant9:
	scripts/prove_mutant9.sh

# ============================================================================
# Synthesis and equivalence
# ============================================================================

synth:
	$(STAGE) synth -o $(NETLIST) tools/synthesis.tcl constraints/func.sdc $(RTL_FILES) -- \
	  $(SYNTHESIZE) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES)

# Cells and flops by unit, from a synthesis that keeps every module whole
unit-cells:
	$(UNIT_CELLS) build/units constraints/func.sdc $(RTL_FILES)
	$(UNIT_TABLE) build/units/reports/units.txt | tee build/units/units.txt

# The last netlist of the CI flow is the placed one, with its scan chains. It
# is proved equal to the RTL in two steps: the synthesized netlist against the
# RTL, with synthesis's own record of its steps as hints, and the placed
# netlist against the synthesized one, which keeps each proof short.
equiv: equiv-synth equiv-place

equiv-synth: synth
	$(STAGE) equiv_synth -o $(SYNTH_DIR)/prove/verdict.txt $(NETLIST) tools/prove.py $(RTL_FILES) -- \
	  $(PROVE) $(SYNTH_DIR)/prove $(NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)

equiv-place: place
	$(STAGE) $(LAYOUT_TAG)_equiv -o $(LAYOUT_DIR)/equiv/verdict.txt $(LAYOUT_DIR)/3_place.v $(NETLIST) tools/prove.py -- \
	  $(PROVE) $(LAYOUT_DIR)/equiv $(LAYOUT_DIR)/3_place.v - $(NETLIST)

# ============================================================================
# Layout
# ============================================================================

floorplan: synth
	$(STAGE) $(LAYOUT_TAG)_floorplan -o $(LAYOUT_DIR)/1_floorplan.odb $(NETLIST) constraints/func.sdc flow/settings.tcl flow/floorplan.tcl -- \
	  $(PLACE_ROUTE) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) $(LAYOUT_TAG)_pdn -o $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/1_floorplan.def flow/settings.tcl flow/pdn.tcl -- \
	  $(PLACE_ROUTE) flow/pdn.tcl

bumps: pdn
	$(STAGE) $(LAYOUT_TAG)_bumps -o $(LAYOUT_DIR)/bumps.toml $(LAYOUT_DIR)/2_pdn.def flow/settings.tcl flow/bumps.tcl -- \
	  $(PLACE_ROUTE) flow/bumps.tcl

# The sign-off configuration includes the feed points; refresh them after an outline change
bump-config: bumps
	{ sed -n '1,5p' signoff/bumps.toml; echo '[power]'; grep -v '^#' $(LAYOUT_DIR)/bumps.toml; } > build/bumps.toml.new
	mv build/bumps.toml.new signoff/bumps.toml

place: pdn
	$(STAGE) $(LAYOUT_TAG)_place -o $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/2_pdn.def constraints/func.sdc flow/settings.tcl flow/scan.tcl flow/place.tcl -- \
	  $(PLACE_ROUTE) flow/place.tcl

cts: place
	$(STAGE) $(LAYOUT_TAG)_cts -o $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/3_place.def constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/scan.tcl flow/cts.tcl -- \
	  $(PLACE_ROUTE) flow/cts.tcl

route: cts
	$(STAGE) $(LAYOUT_TAG)_route -o $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/4_cts.def constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/route.tcl -- \
	  $(PLACE_ROUTE) flow/route.tcl

# Timing and limits mended on the routed wires
eco: route
	$(STAGE) $(LAYOUT_TAG)_eco -o $(LAYOUT_DIR)/5_3_eco.odb $(LAYOUT_DIR)/5_route.def constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/eco.tcl $(ROUTED_REPAIR_HOOK) -- \
	  $(PLACE_ROUTE) flow/eco.tcl

finish: eco
	$(STAGE) $(LAYOUT_TAG)_finish -o $(LAYOUT_DIR)/final.def -o $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/5_3_eco.def flow/settings.tcl flow/finish.tcl flow/gds_merge.py -- \
	  $(PLACE_ROUTE) flow/finish.tcl

# Hand-off views: LEF abstract, netlist, SPEF, SDC and GDS, and a Liberty
# timing view for each corner, each written in a session of its own
VIEW_CORNERS := SS TT FF

views: $(addprefix views-,$(VIEW_CORNERS))

views-%: finish
	$(STAGE) $(LAYOUT_TAG)_views_$* -o $(LAYOUT_DIR)/views/geneve_decap_$(shell echo $* | tr A-Z a-z).lib \
	  $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.spef constraints/func.sdc flow/settings.tcl flow/views.tcl -- \
	  env VIEW_CORNER=$* $(PLACE_ROUTE) flow/views.tcl

clock-report: finish
	LAYOUT_STAGE=6_final $(PLACE_ROUTE) scripts/clock_report.tcl

check-layout: place
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	scripts/check_placed.sh

early: place
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

picture: place
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# The README's picture of the routed block, made small and of few colours
picture-routed: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_STAGE=6_final openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert $(LAYOUT_DIR)/images/6_final_layout.png -resize 480x -colors 64 doc/images/routed.png

# Early power and static drop at placement, with the workload's activity
activity: place
	NETLIST_FILE=$(LAYOUT_DIR)/3_place.v scripts/workload_activity.sh

power: activity
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_power.tcl

layout: place check-layout picture

# Static drop maps of both rails from the sign-off's pin voltages, on a scale
# that ends at the limit of 2.4% of 0.7 V at the workload's own power
IR_DIR     := build/signoff/geneve_decap/ir
IR_SCALE   := 16.8
MAP_TITLE  ?= power virus
MAP_UNITS  := $(addprefix --unit ,u_frame_realign u_skid_buffer u_stream_output u_option_walker u_stream_input)
ir-maps:
	mkdir -p build/ir
	python3 scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv 0.7 build/ir/ir_vdd.png --scale-mv $(IR_SCALE) --title "VDD static drop, $(MAP_TITLE)" $(MAP_UNITS)
	python3 scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv 0 build/ir/ir_vss.png --scale-mv $(IR_SCALE) --title "VSS static rise, $(MAP_TITLE)" $(MAP_UNITS)

scan-shift: finish
	scripts/scan_shift.sh $(LAYOUT_DIR)/6_final.v

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run, then the project's own checks on the routed design
# and the drop maps.
# Every check runs even when an earlier one fails, and the target fails if any
# did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
signoff: finish views
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	scripts/xcheck_reset.sh || status=1; \
	scripts/bench_seeds.sh || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	exit $$status

# The project's checks on the routed design as it stands in the build folder,
# without remaking it. The sign-off's fault check runs them on damaged copies.
check-clocks:
	LAYOUT_STAGE=6_final $(PLACE_ROUTE) scripts/clock_report.tcl

check-floorplan:
	CHECK_DEF=$(LAYOUT_DIR)/6_final.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-scan:
	scripts/scan_shift.sh $(LAYOUT_DIR)/6_final.v

check-placed:
	scripts/check_placed.sh

# Planted fault of the clock check, made on the routed database
fault-slow-cfg-clock:
	$(PLACE_ROUTE) tests/cases/faults/slow_cfg_clock.tcl

# ============================================================================
# Continuous integration
# ============================================================================

ci: check-tools bench place check-layout equiv early

clean:
	rm -rf build/*
