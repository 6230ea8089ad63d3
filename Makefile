# ==============================================================================
# Makefile    build, check and sign-off targets of rxl_top
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON      ?= python3
CONFIG      := signoff/rxl_top.toml

# Tool commands, versions and the synthesis, layout and equivalence steps
include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
include tools/clock.mk
include tools/xcheck.mk
include tools/views.mk

.PHONY: help bench model floorplan place route picture doc-pictures early check-floorplan ci signoff clean

help:
	@echo "make ci          checks run on every landing (bench, flow to placement, equivalence, early sign-off, four-state RTL)"
	@echo "make bench       testbench, coverage-free, through the sign-off command"
	@echo "make model       Murphi models (not in CI)"
	@echo "make synth       synthesis"
	@echo "make place       floorplan to detailed placement, with DEF of each stage"
	@echo "make route       clock tree, routing, ECO, GDS and the views for sign-off"
	@echo "make clock-report  clock tree, gate enables, SLVT share and utilisation of the routed design, SS and FF"
	@echo "make scan-shift  scan shift through every chain of the final netlist"
	@echo "make signoff     the whole sign-off"
	@echo "make four-state  four-state reset simulation of the RTL"
	@echo "make four-state-netlist  the same on the routed netlist (XCHECK_NETLIST=FILE for another)"
	@echo "make four-state-bad      the same on two RTL copies with a reset removed, which must fail"
	@echo "make equiv-final  equivalence of the routed netlist to the RTL"
	@echo "make views       hand-off views of the routed design (LEF, SS and FF models, netlist, SPEF, GDS, SDCs, pins), checked"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C model model

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
floorplan: layout-floorplan

place: layout-place layout-defs layout-timing

route: layout-views

picture: layout-picture

# The pictures in doc/ are the placed and routed pictures scaled to 900 pixels.
doc-pictures: layout-picture $(BUILD)/routed.png
	convert $(BUILD)/placed.png -resize 900x doc/placed.png
	convert $(BUILD)/routed.png -resize 900x doc/layout.png

# ------------------------------------------------------------------------------
# Checks held in CI
# ------------------------------------------------------------------------------
check-floorplan: layout-defs layout-check
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --pins flow/rxl_top.pins \
	  --floorplan-def $(BUILD)/def/2_1_floorplan.def --def $(BUILD)/def/3_5_place_dp.def
	$(PYTHON) scripts/cell_report.py --def $(BUILD)/def/3_5_place_dp.def --max-slvt-pct 25
	mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/bump_sources.py --def $(BUILD)/def/3_5_place_dp.def > $(BUILD)/reports/power_sources.txt
	grep '^sources\.' $(CONFIG) | diff -q - $(BUILD)/reports/power_sources.txt || \
	  { echo "FAIL  [power] sources in $(CONFIG) do not match the M9 straps; rerun scripts/bump_sources.py"; exit 1; }

early: layout-defs
	signoff run $(CONFIG) --early $(BUILD)/def/3_5_place_dp.def --out build/signoff/early

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) four-state
	$(MAKE) four-state-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
signoff: route
	$(PYTHON) scripts/cell_report.py --def build/rxl_top/final.def --max-slvt-pct 25
	signoff run $(CONFIG) --out build/signoff/full

clean:
	rm -rf build/*
