# ==============================================================================
# equiv.mk    placed netlist against the RTL with eqcheck
# ==============================================================================
# Include from the top Makefile, or run as make -f tools/equiv.mk equiv from
# the repository root.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

EQUIV_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIV_FLOW    ?= $(EQUIV_ROOT)/build/flow
EQUIV_PLATFORM ?= /opt/orfs/flow/platforms/asap7
EQUIV_LIB_DIR ?= $(EQUIV_PLATFORM)/lib/NLDM
EQUIV_LAYOUT  ?= $(shell command -v laypnr)
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# Last database of the CI flow (global placement, chains stitched) and the
# synthesised netlist that the flow started from
EQUIV_RESULTS ?= $(EQUIV_FLOW)/results/asap7/rxl_top/base
EQUIV_ODB     ?= $(EQUIV_RESULTS)/3_3_place_gp.odb
EQUIV_SYNTH   ?= $(EQUIV_RESULTS)/1_2_yosys.v
EQUIV_SDC     ?= $(EQUIV_RESULTS)/1_2_yosys.sdc

# RTL in the compile order of design.json, from another tree if given
EQUIV_RTL_ROOT ?= $(EQUIV_ROOT)
EQUIV_DESIGN  ?= design.json
EQUIV_RTL     := $(addprefix $(EQUIV_RTL_ROOT)/,$(shell python3 -c "import json; \
                 print(' '.join(json.load(open('$(EQUIV_ROOT)/$(EQUIV_DESIGN)'))['files']))"))

# eqcheck refuses a path through a symbolic link, and build is one: every
# path it is given is relative to the real working folder, inputs one below.
EQUIV_DIR     ?= $(EQUIV_ROOT)/build/equiv
EQUIV_IN      := $(EQUIV_DIR)/in
EQUIV_FAULT   := $(EQUIV_DIR)/fault

# ------------------------------------------------------------------------------
# Claim
# ------------------------------------------------------------------------------
# Registers are paired one to one against the word-level reference that the
# synthesis rerun writes beside its stages, and an x of the reference is not a
# don't-care. EQUIV_REGISTERS=free gives the other claim: the reference of
# gatesyn ref, registers free, from reset with both resets held four ticks,
# and x still not a don't-care. Scan shift and the test clock are held off.
# With three clocks the pulse and crossing guards cannot hold, so
# control_rule is off and crossings stay unchecked.
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
EQUIV_REGISTERS ?= paired

ifeq ($(EQUIV_REGISTERS),paired)
EQUIV_GOLDEN    := in/words.v
EQUIV_COARSE    := words
EQUIV_EXTRA     ?= control_rule=off golden_x=free
else
EQUIV_GOLDEN    := in/ref.v
EQUIV_COARSE    := true
EQUIV_EXTRA     ?= control_rule=off golden_x=free mode=replace \
                   'reset={lrst_n: 0, hresetn: 0}' reset_cycles=4
endif

.PHONY: equiv equiv-netlist equiv-fault equiv-final

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Cells without a signal pin (taps, fillers, decaps) have no function and no
# Liberty view, so they stay out.
$(EQUIV_IN)/net_full.v: $(EQUIV_ODB) $(EQUIV_ROOT)/tools/equiv_write.tcl
	mkdir -p $(@D)
	EQUIV_DATABASE=$< EQUIV_NETLIST=$@.new $(EQUIV_LAYOUT) -threads $(EQUIV_THREADS) -exit \
	  $(EQUIV_ROOT)/tools/equiv_write.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	mv $@.new $@

# The RTL ties scan_out low and the chains drive it in the layout, so the
# port is taken off both designs.
$(EQUIV_IN)/net.v: $(EQUIV_IN)/net_full.v $(EQUIV_ROOT)/tools/equiv_netlist.py
	python3 $(EQUIV_ROOT)/tools/equiv_netlist.py $< $@ --top rxl_top --port scan_out

equiv-netlist: $(EQUIV_IN)/net.v

# ------------------------------------------------------------------------------
# Synthesis stages
# ------------------------------------------------------------------------------
# The stages let eqcheck pair the registers of the reference, which carry no
# names of their own, and find the value that synthesis gave each read past
# the end of an array. Synthesis is run again on the flow's copy of the SDC to
# write them; it must give the flow's netlist byte for byte, or they describe
# another netlist (an RTL or SDC change that the flow has not taken yet).
# words.v, the design as read with the netlist's flip-flop names, is kept
# beside it as a second reference for a register by register job.
$(EQUIV_IN)/stages/hints.lec: $(EQUIV_SYNTH) $(EQUIV_RTL) $(EQUIV_SDC) $(EQUIV_ROOT)/tools/synth.tcl \
                              $(EQUIV_ROOT)/tools/equiv_stages.tcl
	rm -rf $(EQUIV_IN)/stages $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth
	EQUIV_THREADS=$(EQUIV_THREADS) PLATFORM_DIR=$(EQUIV_PLATFORM) gatesyn $(EQUIV_ROOT)/tools/equiv_stages.tcl \
	  $(EQUIV_DIR)/synth/stages $(EQUIV_DIR)/synth/words.v $(EQUIV_DIR)/synth/rxl_top.v $(EQUIV_SDC) \
	  $(EQUIV_DIR)/synth $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/synth/synth.log 2>&1
	cmp $(EQUIV_DIR)/synth/rxl_top.v $(EQUIV_SYNTH)
	test -f $(EQUIV_DIR)/synth/stages/hints.lec
	mkdir -p $(EQUIV_IN)
	mv $(EQUIV_DIR)/synth/stages $(EQUIV_IN)/stages

# The word-level reference ties scan_out low, and the port comes off it as
# off the netlist.
$(EQUIV_IN)/words.v: $(EQUIV_IN)/stages/hints.lec
	grep -q '^  assign scan_out = 16.h0000;$$' $(EQUIV_DIR)/synth/words.v
	sed -e '/^module rxl_top(/s/, scan_out);$$/);/' -e '/^  output \[15:0\] scan_out;$$/d' \
	  -e '/^  wire \[15:0\] scan_out;$$/d' -e '/^  assign scan_out = 16.h0000;$$/d' \
	  $(EQUIV_DIR)/synth/words.v > $@.new
	! grep -q 'scan_out' $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Job and reference
# ------------------------------------------------------------------------------
$(EQUIV_DIR)/job.yaml: $(EQUIV_IN)/net.v $(EQUIV_ROOT)/tools/equiv_job.py $(EQUIV_ROOT)/$(EQUIV_DESIGN)
	python3 $(EQUIV_ROOT)/tools/equiv_job.py --design $(EQUIV_ROOT)/$(EQUIV_DESIGN) \
	  --work $(EQUIV_DIR) --netlist in/net.v --reference $(EQUIV_GOLDEN) --boxes in/ref.v.boxes \
	  --coarse-cells $(EQUIV_COARSE) --lib-dir $(EQUIV_LIB_DIR) \
	  --constants $(EQUIV_CONSTANTS) --registers $(EQUIV_REGISTERS) --extra $(EQUIV_EXTRA) --hints in/stages \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) --job $@ --libs $(EQUIV_DIR)/libs.txt

# QUEUES keeps its default, as in synthesis.
$(EQUIV_IN)/ref.v: $(EQUIV_RTL) $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_ROOT) && gatesyn ref --top rxl_top $$(sed 's/^/--lib /' $(EQUIV_DIR)/libs.txt) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_IN)/ref.findings \
	  -o $@ $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget.
equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_IN)/ref.v $(EQUIV_IN)/stages/hints.lec $(EQUIV_DIR)/$(EQUIV_GOLDEN)
	rm -rf $(EQUIV_DIR)/eqcheck.work.* $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	cd -P $(EQUIV_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
	grep -h 'Verdict:' $(EQUIV_DIR)/eqcheck.out

# ------------------------------------------------------------------------------
# Check on a bad netlist
# ------------------------------------------------------------------------------
# One AND2 of the netlist becomes an OR2 of the same flavour. The target
# passes only where eqcheck finds the difference (exit 1).
equiv-fault: $(EQUIV_DIR)/job.yaml $(EQUIV_IN)/ref.v $(EQUIV_IN)/stages/hints.lec $(EQUIV_DIR)/$(EQUIV_GOLDEN)
	rm -rf $(EQUIV_FAULT)
	mkdir -p $(EQUIV_FAULT)/in
	cp -r $(EQUIV_DIR)/$(EQUIV_GOLDEN) $(EQUIV_IN)/ref.v.boxes $(EQUIV_IN)/stages $(EQUIV_FAULT)/in/
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT)/
	sed -E '0,/^ AND2x2_ASAP7_75t_(L|R|SL) /s// OR2x2_ASAP7_75t_\1 /' $(EQUIV_IN)/net.v > $(EQUIV_FAULT)/in/net.v
	diff $(EQUIV_IN)/net.v $(EQUIV_FAULT)/in/net.v > $(EQUIV_FAULT)/fault.diff; test $$? -eq 1
	cat $(EQUIV_FAULT)/fault.diff
	cd -P $(EQUIV_FAULT) && { eqcheck --config job.yaml 2>&1 | tee eqcheck.out; test $${PIPESTATUS[0]} -eq 1; }

# ------------------------------------------------------------------------------
# Routed netlist
# ------------------------------------------------------------------------------
# The same check on the final database, in a folder of its own, once routing
# has run.
EQUIV_FINAL_ODB ?= $(EQUIV_RESULTS)/6_final.odb
EQUIV_FINAL_DIR ?= $(EQUIV_ROOT)/build/equiv_final

equiv-final:
	test -s $(EQUIV_FINAL_ODB) || { echo "no routed database at $(EQUIV_FINAL_ODB)"; exit 1; }
	$(MAKE) --no-print-directory -f $(EQUIV_ROOT)/tools/equiv.mk equiv \
	  EQUIV_ODB=$(EQUIV_FINAL_ODB) EQUIV_DIR=$(EQUIV_FINAL_DIR)
