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
	@echo "make ci          checks run on every landing (bench, coverage, mutants, flow to placement, equivalence, early sign-off, four-state RTL)"
	@echo "make bench       testbench, coverage-free, through the sign-off command"
	@echo "make model       Murphi models (not in CI)"
	@echo "make synth       synthesis"
	@echo "make place       floorplan to detailed placement, with DEF of each stage"
	@echo "make route       clock tree, routing, GDS and the views for sign-off"
	@echo "make clock-report  clock tree, gate enables, SLVT share and utilisation of the routed design, SS and FF"
	@echo "make scan-shift  scan shift through every chain of the final netlist"
	@echo "make signoff     the layout with the whole sign-off and every check of the project's own"
	@echo "make record      sign-off figures of the layout into runs/signoff.csv"
	@echo "make four-state  four-state reset simulation of the RTL"
	@echo "make four-state-netlist  the same on the routed netlist (XCHECK_NETLIST=FILE for another)"
	@echo "make four-state-bad      the same on two RTL copies with a reset removed, which must fail"
	@echo "make equiv-final  equivalence of the routed netlist to the RTL"
	@echo "make views       hand-off views of the routed design (LEF, SS and FF models, netlist, SPEF, GDS, SDCs, pins), checked"
	@echo "make spare-plan  spare cell mix, group area, lattice count by reach and the reach's wire delay at SS, from the placed DEF"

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
	$(PYTHON) scripts/cell_report.py --def $(BUILD)/def/3_5_place_dp.def --config flow/config.mk --max-slvt-pct 25
	mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/bump_sources.py --def $(BUILD)/def/3_5_place_dp.def > $(BUILD)/reports/power_sources.txt
	for config in $(CONFIG); do \
	  grep '^sources\.' $$config | diff -q - $(BUILD)/reports/power_sources.txt || \
	    { echo "FAIL  [power] sources in $$config do not match the M9 straps; rerun scripts/bump_sources.py"; exit 1; }; \
	done

early: layout-defs
	signoff run $(CONFIG) --early $(BUILD)/def/3_5_place_dp.def --out build/signoff/early

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) cell-report-spares-bad SPARE_REPORT_DEF=$(BUILD)/def/3_5_place_dp.def
	$(MAKE) spare-plan
	$(MAKE) spare-plan-bad
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) four-state
	$(MAKE) four-state-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The whole sign-off and the project's own checks of the routed block run side
# by side once the layout is built. Each check runs to its end and leaves its
# log, the summary lists every verdict, and the target fails if the sign-off
# command does not end in SIGNOFF PASS or any check fails. The sign-off
# compares its figures with runs/signoff.csv, which only make record writes.
# SIGNOFF_FLAGS takes --release for a release run.
SIGNOFF_JOBS    ?= 6
SIGNOFF_FLAGS   ?=
MAX_INSTANCES   := 84500
SIGNOFF_OUT     := build/signoff/full
SIGNOFF_REPORTS := build/reports/signoff
LEVEL_VIEWS     := build/rxl_top
CELL_REPORT_ARGS = --config flow/config.mk
CHECK_REPORTS   := build/reports
CHECK_WORK      := build
PROJECT_CHECKS  := check-floorplan clock-report clock-report-fault scan-shift scan-shift-bad \
                   shift-proof shift-proof-bad four-state four-state-bad four-state-netlist equiv-final \
                   hold-buffers hold-buffer-bound-bad cell-report-bad cell-report-spares-bad views views-bad \
                   views-model-check-bad

# The layout is signed off with its project checks, and a FAIL in the summary
# fails the target.
signoff: route
	$(MAKE) --no-print-directory signoff-level
	@echo "=== sign-off summary"
	@cat $(SIGNOFF_REPORTS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_REPORTS)/summary.txt

# One level: the sign-off command and the project's checks
signoff-level:
	rm -rf $(SIGNOFF_REPORTS)
	mkdir -p $(SIGNOFF_REPORTS)
	$(MAKE) --no-print-directory -j 2 signoff-command project-checks
	$(MAKE) --no-print-directory signoff-check CHECK=worst-paths
	$(MAKE) --no-print-directory signoff-check CHECK=worst-paths-bad
	$(MAKE) --no-print-directory signoff-check CHECK=views-signoff-match
	$(MAKE) --no-print-directory signoff-check CHECK=power-breakdown
	$(MAKE) --no-print-directory signoff-check CHECK=power-breakdown-bad

.PHONY: signoff-level signoff-command project-checks signoff-check worst-paths worst-paths-bad record

# The sign-off's figures of the routed layout written to runs/signoff.csv, after
# a change meant to move them; the file is committed with a run record. The
# list holds every check whose figures the layout or the constraints move:
# sizes and areas, wire length, power, slack, and the timed and excepted
# endpoints and exceptions that the constraints give. The bench's figures
# move only with the RTL or the bench, and come from a whole run.
RECORD_CHECKS ?= size,placement,routing,power,slack,constrained,exceptions

record:
	signoff run $(CONFIG) --only $(RECORD_CHECKS) -j $(SIGNOFF_JOBS) --record --out build/signoff/record

signoff-command:
	$(PYTHON) scripts/cell_report.py --def $(LEVEL_VIEWS)/final.def $(CELL_REPORT_ARGS) --max-slvt-pct 25 \
	  --max-instances $(MAX_INSTANCES) > $(SIGNOFF_REPORTS)/cells.txt 2>&1; \
	  echo "$$( test $$? = 0 && echo PASS || echo FAIL)  cell-report" >> $(SIGNOFF_REPORTS)/summary.txt
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_REPORTS)/signoff.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|FAIL)' $(SIGNOFF_REPORTS)/signoff.log | tail -n 1); \
	  echo "$$(echo "$$verdict" | grep -q '^SIGNOFF PASS' && echo PASS || echo FAIL)  signoff: $${verdict:-no verdict}" \
	  >> $(SIGNOFF_REPORTS)/summary.txt

project-checks:
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory signoff-check CHECK=$$check; \
	done

# One check with its log and its line in the summary
signoff-check:
	start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CHECK) > $(SIGNOFF_REPORTS)/$(CHECK).log 2>&1; status=$$?; \
	echo "$$( test $$status = 0 && echo PASS || echo FAIL)  $(CHECK) ($$(( $$(date +%s) - start )) s)" \
	  >> $(SIGNOFF_REPORTS)/summary.txt

# The cell report's bounds must fail one below the measured figures: the
# placed instances at their count less one, and the SLVT share 0.1 point
# under its own.
CELL_REPORT_BAD := $(CHECK_WORK)/cell_report_bad

.PHONY: cell-report-bad

cell-report-bad:
	rm -rf $(CELL_REPORT_BAD)
	mkdir -p $(CELL_REPORT_BAD)
	$(PYTHON) scripts/cell_report.py --def $(LEVEL_VIEWS)/final.def $(CELL_REPORT_ARGS) --max-slvt-pct 100 > $(CELL_REPORT_BAD)/measured.txt
	count=$$(sed -n 's/^placed_instances \([0-9][0-9]*\) .*/\1/p' $(CELL_REPORT_BAD)/measured.txt); \
	  slvt=$$(sed -n 's/^flavours .* slvt_pct \([0-9.][0-9.]*\)$$/\1/p' $(CELL_REPORT_BAD)/measured.txt); \
	  test -n "$$count" && test -n "$$slvt" || { echo "FAIL  no count or SLVT share in the cell report"; exit 1; }; \
	  below=$$(awk -v s=$$slvt 'BEGIN { printf "%.1f", s - 0.1 }'); \
	  ! $(PYTHON) scripts/cell_report.py --def $(LEVEL_VIEWS)/final.def $(CELL_REPORT_ARGS) --max-slvt-pct 100 \
	    --max-instances $$((count - 1)) > $(CELL_REPORT_BAD)/instances.txt && \
	  grep -x "MISS  $$count placed instances over $$((count - 1))" $(CELL_REPORT_BAD)/instances.txt && \
	  ! $(PYTHON) scripts/cell_report.py --def $(LEVEL_VIEWS)/final.def $(CELL_REPORT_ARGS) --max-slvt-pct $$below \
	    > $(CELL_REPORT_BAD)/slvt.txt && \
	  grep -x "MISS  SLVT share $$slvt% over $$below%" $(CELL_REPORT_BAD)/slvt.txt

# The spare check must fail on three copies of a DEF, each with one fault: the
# first group's XOR spare removed, its spare flop one site east, and its NAND
# spare's input A on the high tie. Each run must exit 1 with that miss alone.
SPARE_REPORT_DEF ?= $(LEVEL_VIEWS)/final.def
SPARE_REPORT_BAD := $(CHECK_WORK)/cell_report_spares_bad

.PHONY: cell-report-spares-bad

cell-report-spares-bad:
	rm -rf $(SPARE_REPORT_BAD)
	mkdir -p $(SPARE_REPORT_BAD)
	$(PYTHON) scripts/cell_report.py --def $(SPARE_REPORT_DEF) $(CELL_REPORT_ARGS) --max-slvt-pct 100 \
	  > $(SPARE_REPORT_BAD)/good.txt
	for fault in remove move retie; do \
	  awk -f tests/cases/spare_$$fault.awk $(SPARE_REPORT_DEF) > $(SPARE_REPORT_BAD)/$$fault.def; \
	  test "$$(diff $(SPARE_REPORT_DEF) $(SPARE_REPORT_BAD)/$$fault.def | grep -c '^>')" -ge 1 || exit 1; \
	  $(PYTHON) scripts/cell_report.py --def $(SPARE_REPORT_BAD)/$$fault.def $(CELL_REPORT_ARGS) \
	    --max-slvt-pct 100 > $(SPARE_REPORT_BAD)/$$fault.txt; status=$$?; \
	  grep '^MISS' $(SPARE_REPORT_BAD)/$$fault.txt; \
	  test $$status -eq 1 && test "$$(grep -c '^MISS' $(SPARE_REPORT_BAD)/$$fault.txt)" -eq 1 || exit 1; \
	done
	grep -qx 'MISS  spare: spare_[a-z]*_00 lacks its xor2_1 (XOR2x1_ASAP7_75t_R)' $(SPARE_REPORT_BAD)/remove.txt
	grep -qx 'MISS  spare: spare_[a-z]*_00_dffhqn_1 is moved off its group spare_[a-z]*_00' $(SPARE_REPORT_BAD)/move.txt
	grep -qx 'MISS  spare: spare_[a-z]*_00_nand2_1/A is on spare_[a-z]*_00_high, not tied low in spare_[a-z]*_00' \
	  $(SPARE_REPORT_BAD)/retie.txt

# ------------------------------------------------------------------------------
# Spare cell derivation
# ------------------------------------------------------------------------------
# Cell mix, group area, lattice count by reach and the reach's wire delay at
# SS, from the placed DEF. The spares take 1% of release 1.2's cell area (r14).
SPARE_PLAN_DEF  ?= $(BUILD)/def/3_5_place_dp.def
SPARE_BASE_AREA := 12210
SPARE_PLAN_ARGS  = --def $(SPARE_PLAN_DEF) --cell-area $(SPARE_BASE_AREA) --platform $(PLATFORM_DIR) \
                   --wire-rc $(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl

.PHONY: spare-plan spare-plan-bad

spare-plan:
	mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/spare_plan.py $(SPARE_PLAN_ARGS) $(CELL_REPORT_ARGS) | tee $(BUILD)/reports/spare_plan.txt

# A copy of the flow settings with the NAND spare tied high and a reach of
# 15 um must give exactly those two misses and exit 1.
spare-plan-bad:
	rm -rf $(CHECK_WORK)/spare_plan_bad
	mkdir -p $(CHECK_WORK)/spare_plan_bad
	sed -e 's/^\(export SPARE_REACH *= *\)14\.5$$/\115/' -e 's/\(NAND2x1_ASAP7_75t_R *1 \)low/\1high/' \
	  flow/config.mk > $(CHECK_WORK)/spare_plan_bad/config.mk
	test "$$(diff flow/config.mk $(CHECK_WORK)/spare_plan_bad/config.mk | grep -c '^>')" = 2
	$(PYTHON) scripts/spare_plan.py $(SPARE_PLAN_ARGS) --config $(CHECK_WORK)/spare_plan_bad/config.mk \
	  > $(CHECK_WORK)/spare_plan_bad/run.log 2>&1; test $$? = 1
	grep '^MISS' $(CHECK_WORK)/spare_plan_bad/run.log
	grep -q '^MISS  NAND2x1_ASAP7_75t_R is tied high, but leaks least at' $(CHECK_WORK)/spare_plan_bad/run.log
	grep -qx 'MISS  SPARE_REACH is 15 um, not the derived 14.5 um' $(CHECK_WORK)/spare_plan_bad/run.log
	tail -n 1 $(CHECK_WORK)/spare_plan_bad/run.log | grep -qx '2 misses'

# Worst paths of the sign-off's timing reports, for the run records
worst-paths:
	mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT)/timing | tee $(CHECK_REPORTS)/worst_paths.txt

# The script must stop on a copy whose first hold path at FF lost its slack line
worst-paths-bad:
	rm -rf $(CHECK_WORK)/worst_paths_bad
	mkdir -p $(CHECK_WORK)/worst_paths_bad
	cp -r $(SIGNOFF_OUT)/timing/func $(SIGNOFF_OUT)/timing/shift $(CHECK_WORK)/worst_paths_bad/
	sed -i '0,/slack (MET)/{/slack (MET)/d}' $(CHECK_WORK)/worst_paths_bad/func/FF/hold.rpt
	! $(PYTHON) scripts/worst_paths.py $(CHECK_WORK)/worst_paths_bad > $(CHECK_WORK)/worst_paths_bad/run.log 2>&1
	grep 'FAIL  \[worst-paths\].*0 slack lines' $(CHECK_WORK)/worst_paths_bad/run.log

# ------------------------------------------------------------------------------
# Shift-mode proof
# ------------------------------------------------------------------------------
# The D pins of the chain flops are false paths in shift. The proof ties
# test_mode and scan_en to 1 in the routed netlist and passes only if every
# chain flop then loads SI alone, from chain flops and scan_in ports.
SHIFT_PROOF_NETLIST ?= $(RESULTS)/6_final.v
SHIFT_PROOF_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
SHIFT_PROOF_LIBERTY := $(wildcard $(foreach vt,RVT LVT SLVT,$(SHIFT_PROOF_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_*.lib*)) \
                       $(wildcard $(SHIFT_PROOF_LIB_DIR)/fakeram*.lib)
SHIFT_PROOF_BAD     := $(CHECK_WORK)/shift_proof_bad

.PHONY: shift-proof shift-proof-bad

shift-proof: $(SHIFT_PROOF_NETLIST) scripts/shift_proof.py scripts/scan_chains.py
	mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/shift_proof.py $(SHIFT_PROOF_NETLIST) --liberty $(SHIFT_PROOF_LIBERTY) \
	  > $(CHECK_REPORTS)/shift_proof.txt; status=$$?; cat $(CHECK_REPORTS)/shift_proof.txt; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(CHECK_REPORTS)/shift_proof.txt)" = "PROOF PASS"

# The first chain flop of the netlist gets its SE tied to 0 in a copy. The
# proof must fail on that flop alone, with exit 1.
shift-proof-bad: $(SHIFT_PROOF_NETLIST) scripts/shift_proof.py scripts/scan_chains.py
	rm -rf $(SHIFT_PROOF_BAD)
	mkdir -p $(SHIFT_PROOF_BAD)
	awk -v low="1'b0" -v chosen=$(SHIFT_PROOF_BAD)/flop.txt ' \
	  !done && /^[ \t]*SDFH[A-Za-z0-9_]*[ \t]/ { flop = $$2 } \
	  !done && flop != "" && sub(/\.SE\([^()]*\)/, ".SE(" low ")") { done = 1; print flop > chosen } \
	  { print }' $(SHIFT_PROOF_NETLIST) > $(SHIFT_PROOF_BAD)/net.v
	test -s $(SHIFT_PROOF_BAD)/flop.txt
	test "$$(diff $(SHIFT_PROOF_NETLIST) $(SHIFT_PROOF_BAD)/net.v | grep -c '^>')" = 1
	$(PYTHON) scripts/shift_proof.py $(SHIFT_PROOF_BAD)/net.v --liberty $(SHIFT_PROOF_LIBERTY) \
	  > $(SHIFT_PROOF_BAD)/proof.txt; status=$$?; grep -E '^(FAIL|PROOF|UNREADABLE)' $(SHIFT_PROOF_BAD)/proof.txt; \
	  test $$status -eq 1
	grep -qF "$$(sed 's/^\\//' $(SHIFT_PROOF_BAD)/flop.txt): SE is 0, not 1" $(SHIFT_PROOF_BAD)/proof.txt
	tail -n 1 $(SHIFT_PROOF_BAD)/proof.txt | grep -q '^PROOF FAIL  1 of '

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------
# Power at the workload by clock network, registers, logic and SRAMs, from the
# sign-off's own table of instances, with its total held to the goal below.
.PHONY: power-breakdown power-breakdown-bad
# Release 2.0 holds the power at the workload to release 1.2's 102.82 mW and
# at most 1% more, which the fixes and the spare cells may cost
POWER_MAX_MW := 103.85

power-breakdown:
	mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/power_breakdown.py --table $(SIGNOFF_OUT)/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/report.json --def $(LEVEL_VIEWS)/final.def --config $(CONFIG) \
	  --max-mw $(POWER_MAX_MW) | tee $(CHECK_REPORTS)/power_breakdown.txt

# The script must fail on a copy whose first SRAM row has 1 mW more in total_w
power-breakdown-bad:
	rm -rf $(CHECK_WORK)/power_bad
	mkdir -p $(CHECK_WORK)/power_bad
	awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$2 ~ /^fakeram/ { $$6 = sprintf("%.17g", $$6 + 0.001); done = 1 } 1' \
	  $(SIGNOFF_OUT)/power/instances.tsv > $(CHECK_WORK)/power_bad/instances.tsv
	$(PYTHON) scripts/power_breakdown.py --table $(CHECK_WORK)/power_bad/instances.tsv \
	  --report $(SIGNOFF_OUT)/report.json --def $(LEVEL_VIEWS)/final.def --config $(CONFIG) \
	  --max-mw $(POWER_MAX_MW) > $(CHECK_WORK)/power_bad/run.log 2>&1; test $$? = 1
	grep -q '^FAIL  total .* differs from the sign-off' $(CHECK_WORK)/power_bad/run.log
	tail -n 1 $(CHECK_WORK)/power_bad/run.log | grep -qx 'POWER FAIL'

clean:
	rm -rf build/*
