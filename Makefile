# Bisque-TF build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

# Tools
# Runs repeat exactly only at a fixed thread count, so the count is pinned and a stage's
# stamp includes it
override NUM_CORES := 8
# The top is built alone once the tile is routed, so its stages take more threads, with the
# tile's sign-off run beside them on the rest
override TOP_CORES := 12
TILE_SIGNOFF_JOBS := 3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_splash -exit -threads $(NUM_CORES)
OPENROAD_IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(NUM_CORES)
OPENROAD_TOP := openroad -no_splash -exit -threads $(TOP_CORES)
STAGE := flow/stage.sh
SCRIPTS := flow/scripts
export TMPDIR := /tmp

# Synthesis
# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets DONT_USE_CELLS
# itself, so the full list goes on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_RTL = $(sort $(wildcard rtl/tile/*.sv rtl/common/*.sv))
TOP_RTL = $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
vt_list = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)

# Levels
TILE := build/tau_tile
TOP := build/bisque_tf
TILE_ENV := env DESIGN=tau_tile BUILD=$(TILE) PLATFORM_DIR=$(PLATFORM_DIR) \
  VT='$(call vt_list,tau_tile)'
TOP_ENV := env DESIGN=bisque_tf BUILD=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
  VT='$(call vt_list,bisque_tf)' MACROS='fakeram_256x128 fakeram7_256x32' BLOCKS=tau_tile
TILE_VIEWS := $(TILE)/views/tau_tile.lef $(TILE)/views/tau_tile_slow.lib \
  $(TILE)/views/tau_tile_typical.lib $(TILE)/views/tau_tile_fast.lib
TILE_EARLY_VIEWS := $(TILE)/views_early/tau_tile.lef $(TILE)/views_early/tau_tile_slow.lib \
  $(TILE)/views_early/tau_tile_typical.lib $(TILE)/views_early/tau_tile_fast.lib
# The top is placed with the tile's views from its clock tree, while the tile routes, and
# takes the routed tile's views from its clock tree on
TOP_EARLY_ENV := $(TOP_ENV) BLOCK_VIEWS=views_early

.PHONY: help bench-fault macro-libs bumps pictures pictures-routed signoff tile-synth tile-scan tile-floorplan tile-pdn tile-pins tile-place-global \
  tile-place tile-cts tile-route tile-eco tile-final tile-views tile-views-early top-synth top-scan top-floorplan \
  top-macros top-pdn top-pins top-place-global top-place top-cts top-route top-grid top-eco top-hold-swap top-final \
  wrap-timing hold-cells ci ci-flow ci-flow-fault check-floorplan synthesize top-views handoff check-handoff \
  handoff-fault pin-order

help:
	@echo "Targets (each stage reruns only when the content of its inputs changed):"
	@echo "  tile-synth      synthesise tau_tile with ORFS into $(TILE)/synth.v"
	@echo "  tile-place      scan swap, floorplan, grid, pins and placement of the tile"
	@echo "  tile-cts        clock tree of the tile, with setup and hold repair at SS and FF"
	@echo "  tile-route      global route with repair and antennas, then detailed route"
	@echo "  tile-eco        timing ECO on the routed tile (not in the chain to tile-final)"
	@echo "  tile-final      filler cells, final database, netlist and GDS of the tile"
	@echo "  tile-views      abstract LEF and Liberty of the routed tile, one session a corner"
	@echo "  tile-views-early the same views from the tile's clock-tree database, for the top's placement"
	@echo "  top-synth       synthesise bisque_tf with the tile as a black box"
	@echo "  top-place       the same stages for bisque_tf, with the tiles and memories"
	@echo "  top-final       clock tree, routing, M8 straps, timing ECO, hold swaps and final GDS of bisque_tf (top-cts, top-route, top-grid, top-eco, top-hold-swap)"
	@echo "  wrap-timing     flat timing of both wrap directions on the placed levels"
	@echo "  pictures        placement pictures of both levels for the documents"
	@echo "  pictures-routed pictures of both routed levels for the documents"
	@echo "  hold-cells      the top's hold cells by the pin each serves (HOLD_STAGE=cts or global_route)"
	@echo "  top-views       Liberty and SPEF a corner and the abstract of the routed top"
	@echo "  handoff         GDS, abstract, Liberty, SPEF, netlists and SDC of both routed levels, checked"
	@echo "  pin-order       doc/pin_order.rst from the routed databases"
	@echo "  signoff         both levels to GDS, the sign-off command on each, and own-checks"
	@echo "  own-checks      reset, scan shift, flat timing, skew and metrics of the routed levels"
	@echo "  ci              the landing checks of tests/ci.sh"
	@echo "  ci-flow         the tile through global placement, then the floorplan check"
	@echo "  bench-fault     plant each one-line RTL fault of tests/faults/bench_faults.txt and show the bench catching it"
	@echo "  check-floorplan hold both placed levels to the floorplan and scan targets"
	@echo "Settings: NUM_CORES=$(NUM_CORES) threads for the tile's runs, TOP_CORES=$(TOP_CORES) for the top's."

# Run ORFS synthesis for one level in a fresh work folder
synthesize:
	rm -rf build/$(LEVEL)/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(LEVEL)/orfs NUM_CORES=$(NUM_CORES) \
	  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
	  'DONT_USE_CELLS=$(SYNTH_DONT_USE)' $(CURDIR)/build/$(LEVEL)/orfs/results/asap7/$(LEVEL)/base/1_2_yosys.v
	cp build/$(LEVEL)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt build/$(LEVEL)/synth_stat.txt
	# Drop the parameters that the front end leaves on the black-box tiles, which have none
	# as hardened blocks and which OpenSTA can't read
	perl -0pe 's/\btau_tile #\(.*?\n  \) (u_tile_\d+) \(/tau_tile $$1 (/sg' \
	  build/$(LEVEL)/orfs/results/asap7/$(LEVEL)/base/1_2_yosys.v >build/$(LEVEL)/synth.v

# Macro Liberty copies without power groups, which sign-off reads with the configured
# macro power in their place
MACRO_LIBS := build/macros/fakeram_256x128.lib build/macros/fakeram7_256x32.lib

macro-libs: $(MACRO_LIBS)

build/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/signoff/strip_liberty_power.tcl
	mkdir -p build/macros
	tclsh flow/signoff/strip_liberty_power.tcl $< $@

# Tile
tile-synth:
	$(STAGE) $(TILE)/synth.v "$(TILE_RTL) flow/tau_tile/config.mk constraints/tau_tile/func.sdc" \
	  $(MAKE) --no-print-directory synthesize LEVEL=tau_tile NUM_CORES=$(NUM_CORES) \
	  'SYNTH_DONT_USE=$(SYNTH_DONT_USE)'

tile-scan: tile-synth
	$(STAGE) $(TILE)/scan.odb "$(TILE)/synth.v $(SCRIPTS)/common.tcl $(SCRIPTS)/scan_swap.tcl" \
	  $(TILE_ENV) $(OPENROAD) $(SCRIPTS)/scan_swap.tcl

tile-floorplan: tile-scan
	$(STAGE) $(TILE)/floorplan.odb "$(TILE)/scan.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/floorplan.tcl" \
	  $(TILE_ENV) $(OPENROAD) $(SCRIPTS)/floorplan.tcl

tile-pdn: tile-floorplan
	$(STAGE) $(TILE)/pdn.odb "$(TILE)/floorplan.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/pdn.tcl" \
	  $(TILE_ENV) $(OPENROAD) $(SCRIPTS)/pdn.tcl

tile-pins: tile-pdn
	$(STAGE) $(TILE)/pins.odb "$(TILE)/pdn.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/pins.tcl" \
	  $(TILE_ENV) $(OPENROAD) $(SCRIPTS)/pins.tcl

tile-place-global: tile-pins
	$(STAGE) $(TILE)/place_global.odb "$(TILE)/pins.odb constraints/tau_tile/func.sdc \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl" \
	  $(TILE_ENV) PLACE_STEP=global $(OPENROAD) $(SCRIPTS)/place.tcl

tile-place: tile-place-global
	$(STAGE) $(TILE)/place.odb "$(TILE)/place_global.odb constraints/tau_tile/func.sdc \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/port_buffers.tcl \
	  $(SCRIPTS)/check_wrap_buffers.tcl" \
	  $(TILE_ENV) PLACE_STEP=detail $(OPENROAD) $(SCRIPTS)/place.tcl
	$(STAGE) $(TILE)/layout_place.png "$(TILE)/place.odb $(SCRIPTS)/image.tcl" \
	  $(TILE_ENV) $(OPENROAD_IMAGE) $(SCRIPTS)/image.tcl

tile-cts: tile-place
	$(STAGE) $(TILE)/cts.odb "$(TILE)/place.odb constraints/tau_tile/func.sdc \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/cts.tcl flow/tau_tile/clock_tree.tcl" \
	  $(TILE_ENV) $(OPENROAD) $(SCRIPTS)/cts.tcl

tile-route: tile-cts
	$(STAGE) $(TILE)/global_route.odb "$(TILE)/cts.odb constraints/tau_tile/func.sdc \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/route.tcl flow/tau_tile/routing.tcl" \
	  $(TILE_ENV) ROUTE_STEP=global $(OPENROAD) $(SCRIPTS)/route.tcl
	$(STAGE) $(TILE)/route.odb "$(TILE)/global_route.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl \
	  $(SCRIPTS)/route.tcl flow/tau_tile/routing.tcl" \
	  $(TILE_ENV) ROUTE_STEP=detail $(OPENROAD) $(SCRIPTS)/route.tcl

tile-final: tile-route
	$(STAGE) $(TILE)/final.odb "$(TILE)/route.odb constraints/tau_tile/func.sdc \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/final.tcl" \
	  $(TILE_ENV) $(OPENROAD) $(SCRIPTS)/final.tcl

# Timing ECO on the routed tile, as on the top. Not in the chain to the final database: its
# first result, with the whole tile routed again, missed setup on two row inputs
# (runs/tile_eco.rst).
tile-eco: tile-route
	$(STAGE) $(TILE)/eco.odb "$(TILE)/route.odb constraints/tau_tile/func.sdc \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/eco.tcl flow/tau_tile/routing.tcl" \
	  $(TILE_ENV) $(OPENROAD) $(SCRIPTS)/eco.tcl

# Write each corner's view in a session of its own, or every view gets the slow clock-to-output
tile-views: tile-final
	for corner in slow typical fast; do \
	  $(STAGE) $(TILE)/views/tau_tile_$$corner.lib "$(TILE)/final.odb constraints/tau_tile/func.sdc \
	    $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/views.tcl" \
	    $(TILE_ENV) CORNER=$$corner VIEW_STAGE=final $(OPENROAD) $(SCRIPTS)/views.tcl; \
	done

tile-views-early: tile-cts
	for corner in slow typical fast; do \
	  $(STAGE) $(TILE)/views_early/tau_tile_$$corner.lib "$(TILE)/cts.odb constraints/tau_tile/func.sdc \
	    $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/views.tcl" \
	    $(TILE_ENV) CORNER=$$corner VIEW_STAGE=cts $(OPENROAD) $(SCRIPTS)/views.tcl; \
	done

# Top
top-synth:
	$(STAGE) $(TOP)/synth.v "$(TOP_RTL) $(TILE_RTL) flow/bisque_tf/config.mk \
	  constraints/bisque_tf/func.sdc" \
	  $(MAKE) --no-print-directory synthesize LEVEL=bisque_tf NUM_CORES=$(NUM_CORES) \
	  'SYNTH_DONT_USE=$(SYNTH_DONT_USE)'

top-scan: top-synth tile-views-early
	$(STAGE) $(TOP)/scan.odb "$(TOP)/synth.v $(TILE_EARLY_VIEWS) $(SCRIPTS)/common.tcl $(SCRIPTS)/scan_swap.tcl" \
	  $(TOP_EARLY_ENV) $(OPENROAD_TOP) $(SCRIPTS)/scan_swap.tcl

top-floorplan: top-scan
	$(STAGE) $(TOP)/floorplan.odb "$(TOP)/scan.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/floorplan.tcl" \
	  $(TOP_EARLY_ENV) $(OPENROAD_TOP) $(SCRIPTS)/floorplan.tcl

top-macros: top-floorplan
	$(STAGE) $(TOP)/macros.odb "$(TOP)/floorplan.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/macros.tcl" \
	  $(TOP_EARLY_ENV) $(OPENROAD_TOP) $(SCRIPTS)/macros.tcl

top-pdn: top-macros
	$(STAGE) $(TOP)/pdn.odb "$(TOP)/macros.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/pdn.tcl" \
	  $(TOP_EARLY_ENV) $(OPENROAD_TOP) $(SCRIPTS)/pdn.tcl

top-pins: top-pdn
	$(STAGE) $(TOP)/pins.odb "$(TOP)/pdn.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/pins.tcl" \
	  $(TOP_EARLY_ENV) $(OPENROAD_TOP) $(SCRIPTS)/pins.tcl

top-place-global: top-pins
	$(STAGE) $(TOP)/place_global.odb "$(TOP)/pins.odb constraints/bisque_tf/func.sdc $(TILE_EARLY_VIEWS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl" \
	  $(TOP_EARLY_ENV) PLACE_STEP=global $(OPENROAD_TOP) $(SCRIPTS)/place.tcl

top-place: top-place-global
	$(STAGE) $(TOP)/place.odb "$(TOP)/place_global.odb constraints/bisque_tf/func.sdc $(TILE_EARLY_VIEWS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/port_buffers.tcl" \
	  $(TOP_EARLY_ENV) PLACE_STEP=detail $(OPENROAD_TOP) $(SCRIPTS)/place.tcl
	$(STAGE) $(TOP)/layout_place.png "$(TOP)/place.odb $(SCRIPTS)/image.tcl" \
	  $(TOP_EARLY_ENV) $(OPENROAD_IMAGE) $(SCRIPTS)/image.tcl

top-cts: top-place tile-views
	# The placed top holds the early abstract, which must match the routed one
	python3 flow/compare_abstracts.py $(TILE)/views_early/tau_tile.lef $(TILE)/views/tau_tile.lef
	$(STAGE) $(TOP)/cts.odb "$(TOP)/place.odb constraints/bisque_tf/func.sdc $(TILE_VIEWS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/cts.tcl flow/bisque_tf/clock_tree.tcl \
	  flow/bisque_tf/scan_reorder.tcl" \
	  $(TOP_ENV) $(OPENROAD_TOP) $(SCRIPTS)/cts.tcl

top-route: top-cts
	$(STAGE) $(TOP)/global_route.odb "$(TOP)/cts.odb constraints/bisque_tf/func.sdc $(TILE_VIEWS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/route.tcl flow/bisque_tf/routing.tcl" \
	  $(TOP_ENV) ROUTE_STEP=global $(OPENROAD_TOP) $(SCRIPTS)/route.tcl
	$(STAGE) $(TOP)/route.odb "$(TOP)/global_route.odb $(TILE_VIEWS) $(SCRIPTS)/common.tcl \
	  $(SCRIPTS)/backend.tcl $(SCRIPTS)/route.tcl flow/bisque_tf/routing.tcl" \
	  $(TOP_ENV) ROUTE_STEP=detail $(OPENROAD_TOP) $(SCRIPTS)/route.tcl

# M8 supply straps at a third of the M9 pitch on the routed top, for its static drop
top-grid: top-route
	$(STAGE) $(TOP)/grid.odb "$(TOP)/route.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/upper_grid.tcl" \
	  $(TOP_ENV) $(OPENROAD_TOP) $(SCRIPTS)/upper_grid.tcl

# Timing ECO on the routed top: SLVT swaps on the paths that miss setup, stronger drivers or
# split loads for pins near their slew limit, and delay cells on the paths that miss hold. The
# whole top is routed again on its guides.
top-eco: top-grid
	$(STAGE) $(TOP)/eco.odb "$(TOP)/grid.odb constraints/bisque_tf/func.sdc $(TILE_VIEWS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_apply.tcl \
	  flow/bisque_tf/routing.tcl" \
	  $(TOP_ENV) ECO_SOURCE=grid $(OPENROAD_TOP) $(SCRIPTS)/eco.tcl

# Vt swaps for the last hold misses of the ECO's routed top, with every wire kept
top-hold-swap: top-eco
	$(STAGE) $(TOP)/hold_swap.odb "$(TOP)/eco.odb constraints/bisque_tf/func.sdc $(TILE_VIEWS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/hold_swap.tcl" \
	  $(TOP_ENV) $(OPENROAD_TOP) $(SCRIPTS)/hold_swap.tcl

top-final: top-hold-swap
	$(STAGE) $(TOP)/final.odb "$(TOP)/hold_swap.odb constraints/bisque_tf/func.sdc $(TILE_VIEWS) \
	  $(TILE)/final.gds $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/final.tcl" \
	  $(TOP_ENV) ROUTED=hold_swap $(OPENROAD_TOP) $(SCRIPTS)/final.tcl

# Count the top's hold cells by the pin that each one serves, at the tree stage or, with
# HOLD_STAGE=global_route, after global route
HOLD_STAGE ?= cts
hold-cells:
	$(TOP_ENV) HOLD_STAGE=$(HOLD_STAGE) $(OPENROAD) flow/hold_cells.tcl

# Time the phi wrap flat through the eight placed tiles
wrap-timing: top-place
	$(TOP_EARLY_ENV) sta -no_splash -threads $(NUM_CORES) -exit $(SCRIPTS)/wrap_timing.tcl 2>&1 | tee $(TOP)/wrap_timing.log

# Write the bump feed points of the top from its grid
bumps: top-pdn
	$(TOP_EARLY_ENV) $(OPENROAD) flow/signoff/bump_sources.tcl

# Shrink the placement pictures for the documents
pictures: tile-place top-place
	mkdir -p doc/images
	convert $(TILE)/layout_place.png -resize 360x -colors 64 doc/images/tau_tile_placed.png
	convert $(TOP)/layout_place.png -resize 900x -colors 64 doc/images/bisque_tf_placed.png

# Draw the routed levels for the documents
pictures-routed: tile-final top-final
	$(STAGE) $(TILE)/layout_final.png "$(TILE)/final.odb $(SCRIPTS)/image.tcl" \
	  $(TILE_ENV) IMAGE_STAGE=final $(OPENROAD_IMAGE) $(SCRIPTS)/image.tcl
	$(STAGE) $(TOP)/layout_final.png "$(TOP)/final.odb $(SCRIPTS)/image.tcl" \
	  $(TOP_ENV) IMAGE_STAGE=final $(OPENROAD_IMAGE) $(SCRIPTS)/image.tcl
	mkdir -p doc/images
	convert $(TILE)/layout_final.png -resize 360x -colors 64 doc/images/tau_tile_routed.png
	convert $(TOP)/layout_final.png -resize 900x -colors 64 doc/images/bisque_tf_routed.png

# Sign-off
# Rebuild both levels to GDS, run the sign-off command on the tile while the top is built,
# then on the top (which reads the tile's report), and run the project's own checks on the
# routed levels. Every step runs even when an earlier one fails, and the target fails at the
# end if any did. SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: macro-libs
	status=0; \
	$(MAKE) --no-print-directory tile-final tile-views || status=1; \
	signoff run signoff/tau_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >build/tau_tile_signoff.log 2>&1 & \
	tile_signoff=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$tile_signoff || status=1; \
	cat build/tau_tile_signoff.log; \
	signoff run signoff/bisque_tf.toml -j $(TOP_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final || status=1; \
	exit $$status

# Hand-off
# Views of both routed levels for the chip, checked against each other at the end
HANDOFF := build/handoff
PYTHON_EXE ?= python3

# Liberty and SPEF of the routed top, one session a corner as for the tile, with the tiles timed
# by their routed views, and the top's abstract with its M8 and M9 supply pins
top-views: top-final tile-views
	for corner in slow typical fast; do \
	  $(STAGE) $(TOP)/views/bisque_tf_$$corner.lib "$(TOP)/final.odb constraints/bisque_tf/func.sdc $(TILE_VIEWS) \
	    $(SCRIPTS)/common.tcl $(SCRIPTS)/backend.tcl $(SCRIPTS)/views.tcl" \
	    $(TOP_ENV) CORNER=$$corner VIEW_STAGE=final $(OPENROAD_TOP) $(SCRIPTS)/views.tcl; \
	done
	$(STAGE) $(TOP)/views/bisque_tf.lef "$(TOP)/final.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/abstract.tcl" \
	  $(TOP_ENV) $(OPENROAD_TOP) $(SCRIPTS)/abstract.tcl

# Copy the views of one level, and write its netlist with supply pins and its SDC files with the
# port budgets as plain numbers, one session a mode and corner.
# $(1) level, $(2) its environment, $(3) its OpenROAD command, $(4) the views that it reads
define handoff_level
	$(STAGE) $(HANDOFF)/$(1)/$(1).gds "build/$(1)/final.gds" cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	$(STAGE) $(HANDOFF)/$(1)/$(1).v "build/$(1)/final.v" cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	$(STAGE) $(HANDOFF)/$(1)/$(1).lef "build/$(1)/views/$(1).lef" \
	  cp build/$(1)/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in slow typical fast; do \
	  for view in lib spef; do \
	    $(STAGE) $(HANDOFF)/$(1)/$(1)_$$corner.$$view "build/$(1)/views/$(1)_$$corner.$$view" \
	      cp build/$(1)/views/$(1)_$$corner.$$view $(HANDOFF)/$(1)/$(1)_$$corner.$$view; \
	  done; \
	done
	$(STAGE) $(HANDOFF)/$(1)/$(1)_pg.v "build/$(1)/final.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/netlist.tcl" \
	  $(2) HANDOFF=$(HANDOFF)/$(1) $(3) $(SCRIPTS)/netlist.tcl
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    $(STAGE) $(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc "build/$(1)/final.odb \
	      build/$(1)/views/$(1)_$$corner.spef constraints/$(1)/$$mode.sdc /opt/signoff/sdc.tcl $(4) \
	      $(SCRIPTS)/common.tcl $(SCRIPTS)/plain_sdc.tcl" \
	      $(2) HANDOFF=$(HANDOFF)/$(1) CORNER=$$corner MODE=$$mode $(3) $(SCRIPTS)/plain_sdc.tcl; \
	  done; \
	done
endef

handoff: tile-final tile-views top-final top-views
	$(call handoff_level,tau_tile,$(TILE_ENV),$(OPENROAD),)
	$(call handoff_level,bisque_tf,$(TOP_ENV),$(OPENROAD_TOP),$(TILE_VIEWS))
	$(MAKE) --no-print-directory check-handoff

# Hold the views of each level to each other and to its database, both levels even when one fails
check-handoff:
	status=0; \
	$(PYTHON_EXE) flow/check_handoff.py $(HANDOFF)/tau_tile $(TILE)/final.odb || status=1; \
	$(PYTHON_EXE) flow/check_handoff.py $(HANDOFF)/bisque_tf $(TOP)/final.odb || status=1; \
	exit $$status

# Show that the hand-off check fails on mismatches planted in a copy of the tile's views
handoff-fault: handoff
	PYTHON_EXE=$(PYTHON_EXE) bash tests/faults/handoff_fault.sh $(HANDOFF)/tau_tile $(TILE)/final.odb

# Write the edge pin order document from both routed databases
pin-order: tile-final top-final
	DATABASES="$(TILE)/final.odb $(TOP)/final.odb" $(OPENROAD) flow/pin_order.tcl

# Checks
ci:
	bash tests/ci.sh

ci-flow: tile-place-global
	$(TILE_ENV) PLACE_STEP=global $(OPENROAD) flow/check_floorplan.tcl

# Show that the floorplan check fails on a tile with a cut chain and too many SLVT cells
ci-flow-fault: tile-place-global
	$(TILE_ENV) FAULT_BUILD=build/fault/tau_tile $(OPENROAD) tests/faults/floorplan_fault.tcl
	if $(TILE_ENV) BUILD=build/fault/tau_tile PLACE_STEP=global $(OPENROAD) flow/check_floorplan.tcl \
	    >build/fault/check_floorplan.log; then \
	  echo "the floorplan check passed a faulty tile"; exit 1; \
	fi
	grep "^FAIL" build/fault/check_floorplan.log
	grep -q "^FAIL  scan chains stitched" build/fault/check_floorplan.log
	grep -q "^FAIL  SLVT share" build/fault/check_floorplan.log

# Show that the testbench catches each one-line RTL fault of tests/faults/bench_faults.txt
bench-fault:
	bash tests/faults/bench_faults.sh

check-floorplan: tile-place top-place
	$(TILE_ENV) PLACE_STEP=detail $(OPENROAD) flow/check_floorplan.tcl
	$(TOP_EARLY_ENV) PLACE_STEP=detail $(OPENROAD) flow/check_floorplan.tcl

# Own checks of the routed levels
include checks/checks.mk
