# ==============================================================================
# xcheck.mk    four-state reset simulation with poppy
# ==============================================================================
# Include from the top Makefile, or run as make -f tools/xcheck.mk TARGET from
# the repository root.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

XCHECK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XCHECK_DIR      ?= $(XCHECK_ROOT)/build/xcheck
XCHECK_REPORTS  ?= $(XCHECK_ROOT)/build/reports
XCHECK_SIM      ?= poppy
XCHECK_SEED     ?= 1
XCHECK_THREADS  ?= 2
XCHECK_SECONDS  ?= 600
XCHECK_PLATFORM ?= /opt/orfs/flow/platforms/asap7
XCHECK_LAYOUT   ?= $(shell command -v laypnr)
XCHECK_RESULTS  ?= $(XCHECK_ROOT)/build/flow/results/asap7/rxl_top/base
XCHECK_NETLIST  ?= $(XCHECK_RESULTS)/6_final.v
XCHECK_ARGS     ?=

XCHECK_TB     := $(XCHECK_ROOT)/tb/xcheck/rxl_xcheck_tb.sv
XCHECK_DESIGN ?= design.json
XCHECK_RTL    := $(addprefix $(XCHECK_ROOT)/,$(shell python3 -c "import json; \
                 print(' '.join(json.load(open('$(XCHECK_ROOT)/$(XCHECK_DESIGN)'))['files']))"))
XCHECK_MODELS := $(wildcard $(XCHECK_ROOT)/tb/models/*.v)
XCHECK_RAMS   := $(wildcard $(XCHECK_ROOT)/tb/models/fakeram*.v)

# One run: file list, simulator, report. Only the testbench's PASS line passes,
# so a compile error, a crash or a time-out fails the run.
# $(1) folder, $(2) sources, $(3) report, $(4) extra options, $(5) file to head the report
define xcheck_run
mkdir -p $(1) $(dir $(3)) && printf '%s\n' $(2) $(XCHECK_TB) > $(1)/files.f && \
{ cd $(1); timeout $(XCHECK_SECONDS) $(XCHECK_SIM) sim -f files.f $(4) --top rxl_xcheck_tb \
  --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
  +seed=$(XCHECK_SEED) $(XCHECK_ARGS) > sim.log 2>&1; status=$$?; \
  { echo "command: $(XCHECK_SIM) sim -f $(1)/files.f $(4) --top rxl_xcheck_tb --seed $(XCHECK_SEED) +seed=$(XCHECK_SEED) $(XCHECK_ARGS)"; \
    echo "exit: $$status"; $(if $(5),cat $(5);) cat sim.log; } > $(3); \
  grep -E 'xcheck [a-z_-]+ lclk|XCHECK (PASS|FAIL)' $(3); \
  test $$status -eq 0 && grep -q '^XCHECK PASS' $(3); }
endef

.PHONY: four-state four-state-netlist four-state-bad xcheck-placed-netlist

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------
four-state:
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_RTL) $(XCHECK_MODELS),$(XCHECK_REPORTS)/four_state_rtl.txt,)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# The kit models only the R cells. The L and SL cells share their function, so
# renamed copies are written here for the run and never kept in the project.
XCHECK_CELL_DIR  := $(XCHECK_PLATFORM)/verilog/stdcell
XCHECK_CELL_SRC  := $(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_*.v) $(XCHECK_CELL_DIR)/empty.v
XCHECK_CELL_COPY := $(foreach vt,L SL,$(patsubst %.v,$(XCHECK_DIR)/cells/%_$(vt).v,$(notdir $(XCHECK_CELL_SRC))))

$(XCHECK_DIR)/cells/%_L.v: $(XCHECK_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(XCHECK_DIR)/cells/%_SL.v: $(XCHECK_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Delays and timing checks are off, so the run is zero-delay from x.
four-state-netlist: $(XCHECK_CELL_COPY)
	test -s $(XCHECK_NETLIST) || { echo "no netlist at $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_DIR)/netlist
	sha256sum $(abspath $(XCHECK_NETLIST)) | sed 's/^/netlist: /' > $(XCHECK_DIR)/netlist/netlist.sha256
	$(call xcheck_run,$(XCHECK_DIR)/netlist,$(addprefix -v ,$(XCHECK_CELL_SRC) $(XCHECK_CELL_COPY)) \
	  $(XCHECK_RAMS) $(abspath $(XCHECK_NETLIST)),$(XCHECK_REPORTS)/four_state_netlist.txt,-nospecify,\
	  $(XCHECK_DIR)/netlist/netlist.sha256)

# Placed netlist, for a run before the routed one exists:
# make four-state-netlist XCHECK_NETLIST=build/xcheck/place/3_place.v
xcheck-placed-netlist: $(XCHECK_DIR)/place/3_place.v

$(XCHECK_DIR)/place/3_place.v: $(XCHECK_RESULTS)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.new > $(@D)/write.tcl
	$(XCHECK_LAYOUT) -threads $(XCHECK_THREADS) -exit $(@D)/write.tcl > $(@D)/write.log 2>&1
	mv $@.new $@

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------
# Two copies of the RTL each lose one control output's reset: hreadyout in the
# register slave and the valid flops of the egress buffers. Each run must fail
# and name that output, or the target fails.
XCHECK_BAD := $(XCHECK_DIR)/bad

four-state-bad:
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/regs $(XCHECK_BAD)/egress
	cp $(XCHECK_RTL) $(XCHECK_BAD)/regs
	cp $(XCHECK_RTL) $(XCHECK_BAD)/egress
	sed -i '/^      slave_ready <= 1.b1;$$/d' $(XCHECK_BAD)/regs/rxl_regs.sv
	sed -i '/^        valid_q <= 1.b0;$$/d' $(XCHECK_BAD)/egress/rxl_egress.sv
	! cmp -s $(XCHECK_ROOT)/rtl/rxl_regs.sv $(XCHECK_BAD)/regs/rxl_regs.sv
	! cmp -s $(XCHECK_ROOT)/rtl/rxl_egress.sv $(XCHECK_BAD)/egress/rxl_egress.sv
	$(call xcheck_run,$(XCHECK_BAD)/regs/run,$(addprefix $(XCHECK_BAD)/regs/,$(notdir $(XCHECK_RTL))) \
	  $(XCHECK_MODELS),$(XCHECK_BAD)/regs.txt,) && exit 1 || true
	$(call xcheck_run,$(XCHECK_BAD)/egress/run,$(addprefix $(XCHECK_BAD)/egress/,$(notdir $(XCHECK_RTL))) \
	  $(XCHECK_MODELS),$(XCHECK_BAD)/egress.txt,) && exit 1 || true
	mkdir -p $(XCHECK_REPORTS)
	cat $(XCHECK_BAD)/regs.txt $(XCHECK_BAD)/egress.txt > $(XCHECK_REPORTS)/four_state_bad.txt
	grep -q 'XCHECK FAIL' $(XCHECK_BAD)/regs.txt
	grep -q 'XCHECK FAIL' $(XCHECK_BAD)/egress.txt
	grep -m 3 'xcheck .*: hreadyout' $(XCHECK_BAD)/regs.txt
	grep -m 3 'xcheck .*: eg_[a-z]*_valid' $(XCHECK_BAD)/egress.txt
