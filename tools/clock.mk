# ==============================================================================
# clock.mk    clock tree, SLVT and utilisation reports of the routed design
# ==============================================================================
# Include from the top Makefile after tools.mk, whose LAYOUT and RESULTS it
# uses.

PYTHON        ?= python3
CLOCK_REPORTS ?= $(ROOT)/build/reports
CLOCK_CORNERS ?= SS FF
FINAL_DEF     ?= $(RESULTS)/6_final.def
MAX_SLVT_PCT  ?= 25

# The cell report's settings, with the list of used spares after an ECO
CELL_REPORT_ARGS ?= --config $(ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Clock tree at each corner, then cells of the final DEF
# ------------------------------------------------------------------------------
# Each corner runs in a session of its own through the flow's run target,
# which supplies the libraries, constraints and extraction rules of the flow.
# Every report is written before the target fails, so that a miss at SS still
# leaves the FF figures.
.PHONY: clock-report

clock-report:
	mkdir -p $(CLOCK_REPORTS)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCK_REPORTS)/clock_$$corner.txt; \
	  $(LAYOUT) run NUM_CORES=2 RUN_SCRIPT=$(ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_REPORTS)/clock_$$corner.txt \
	    > $(CLOCK_REPORTS)/clock_$$corner.log 2>&1 || status=1; \
	  test -s $(CLOCK_REPORTS)/clock_$$corner.txt || status=1; \
	  tail -n 1 $(CLOCK_REPORTS)/clock_$$corner.txt 2>/dev/null | sed "s/^/$$corner  /" \
	    || echo "$$corner  FAIL  no report, see clock_$$corner.log"; \
	done; \
	$(PYTHON) $(ROOT)/scripts/cell_report.py --def $(FINAL_DEF) $(CELL_REPORT_ARGS) --max-slvt-pct $(MAX_SLVT_PCT) \
	  | tee $(CLOCK_REPORTS)/cells_final.txt || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Report on a faulty copy
# ------------------------------------------------------------------------------
# The report must fail at SS on a copy of the routed database whose Req gate
# enable is left open. The copy is timed with the original SPEF.
CLOCK_FAULT ?= $(ROOT)/build/clock_fault

.PHONY: clock-report-fault
clock-report-fault:
	mkdir -p $(CLOCK_FAULT)
	CLOCK_FAULT_SOURCE=$(RESULTS)/6_final.odb CLOCK_FAULT_DB=$(CLOCK_FAULT)/enable_open.odb \
	  $(LAYOUT_TOOL) -threads 2 -exit $(ROOT)/tests/cases/clock_enable_open.tcl > $(CLOCK_FAULT)/enable_open.log 2>&1
	! CLOCK_DB=$(CLOCK_FAULT)/enable_open.odb CLOCK_SPEF=$(RESULTS)/6_final.spef \
	  $(MAKE) --no-print-directory clock-report CLOCK_CORNERS=SS CLOCK_REPORTS=$(CLOCK_FAULT)
	grep 'u_gate_req.u_icg/ENA is not connected' $(CLOCK_FAULT)/clock_SS.txt
