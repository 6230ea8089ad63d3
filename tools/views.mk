# ==============================================================================
# views.mk    hand-off views of the routed block
# ==============================================================================
# Include from the top Makefile after tools.mk, whose LAYOUT, RESULTS,
# PLATFORM_DIR, FUNC_SDC and SHIFT_SDC it uses.

VIEWS_DIR     ?= $(ROOT)/build/views
VIEWS_CORNERS := SS FF
VIEWS_MODES   := func shift
VIEWS_DB      ?= $(RESULTS)/6_final.odb
VIEWS_FINAL   := $(basename $(VIEWS_DB))
VIEWS_RUN     := $(VIEWS_DIR)/run
VIEWS_JOBS    ?= 4
VIEWS_SDC_func  := $(FUNC_SDC)
VIEWS_SDC_shift := $(SHIFT_SDC)
VIEWS_SESSIONS  := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

# Library of each model: rxl_top_SS and rxl_top_FF for func, rxl_top_shift_SS
# and rxl_top_shift_FF for shift
views_library = rxl_top$(if $(filter shift,$(1)),_shift)_$(2)
views_mode    = $(word 1,$(subst _, ,$(1)))
views_corner  = $(word 2,$(subst _, ,$(1)))

.PHONY: views views-sessions views-check views-bad views-model-check views-model-check-bad views-insertion \
        views-signoff-match

# ------------------------------------------------------------------------------
# Timing models, LEF abstract, insertion report and the files beside them
# ------------------------------------------------------------------------------
# The models are written from copies of the SDCs without set_driving_cell.
# The driving cell's delay would otherwise sit on every arc of the model and
# come a second time from the top's own driver. Each corner and mode is
# written in a session of its own through the flow's run target, which gives
# the corner's libraries. The LEF comes with func at SS.
views:
	start=$$(date +%s); \
	rm -rf $(VIEWS_DIR)/rxl_top* $(VIEWS_RUN) $(VIEWS_DIR)/check $(VIEWS_DIR)/model_check; \
	mkdir -p $(VIEWS_RUN)/liberty; \
	$(foreach mode,$(VIEWS_MODES),sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_SDC_$(mode)) > $(VIEWS_RUN)/rxl_top_$(mode)_views.sdc || exit 1;) \
	$(MAKE) --no-print-directory $(foreach corner,$(VIEWS_CORNERS),$(call views_seq,$(corner))) || exit 1; \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-sessions || exit 1; \
	cp $(ROOT)/flow/rxl_top.pins $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_DIR)/; \
	cp $(VIEWS_FINAL).v $(VIEWS_DIR)/rxl_top.v; \
	cp $(VIEWS_FINAL).spef $(VIEWS_DIR)/rxl_top.spef; \
	cp $(VIEWS_FINAL).gds $(VIEWS_DIR)/rxl_top.gds; \
	$(MAKE) --no-print-directory views-insertion || exit 1; \
	echo "sessions  $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_RUN)/times.txt; \
	$(MAKE) --no-print-directory views-check || exit 1; \
	$(MAKE) --no-print-directory views-model-check || exit 1; \
	echo "views     $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_RUN)/times.txt

# The block's own timing runs longest, so it is started first.
views-sessions: $(VIEWS_SESSIONS:%=views-block-%) $(VIEWS_SESSIONS:%=views-abstract-%) $(VIEWS_SESSIONS:%=views-clock-%)

views-abstract-%:
	@lef=; test $* = func_SS && lef=$(VIEWS_DIR)/rxl_top.lef; \
	start=$$(date +%s); \
	$(LAYOUT) run NUM_CORES=2 RUN_SCRIPT=$(ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEWS_CORNER=$(call views_corner,$*) VIEWS_LIBRARY=$(call views_library,$(call views_mode,$*),$(call views_corner,$*)) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=$$lef VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_FINAL).spef \
	  VIEWS_SDC=$(VIEWS_RUN)/rxl_top_$(call views_mode,$*)_views.sdc \
	  > $(VIEWS_RUN)/model_$*.log 2>&1 || { tail -n 20 $(VIEWS_RUN)/model_$*.log; \
	  echo "FAIL  [views] $* model session failed, see $(VIEWS_RUN)/model_$*.log"; exit 1; }; \
	echo "model $*  $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_RUN)/times.txt

views-clock-%:
	@start=$$(date +%s); \
	$(LAYOUT) run NUM_CORES=2 RUN_SCRIPT=$(ROOT)/flow/clock_insertion.tcl RUN_LOG_NAME_STEM=views_clock_$* \
	  VIEWS_CORNER=$(call views_corner,$*) VIEWS_MODE=$(call views_mode,$*) VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_SPEF=$(VIEWS_FINAL).spef VIEWS_SDC=$(VIEWS_SDC_$(call views_mode,$*)) VIEWS_OUT=$(VIEWS_RUN)/clock_$* \
	  > $(VIEWS_RUN)/clock_$*.log 2>&1 || { tail -n 20 $(VIEWS_RUN)/clock_$*.log; \
	  echo "FAIL  [views] $* clock session failed, see $(VIEWS_RUN)/clock_$*.log"; exit 1; }; \
	echo "clock $*  $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_RUN)/times.txt

# ------------------------------------------------------------------------------
# Block side of the model check
# ------------------------------------------------------------------------------
# The routed netlist with its SPEF, timed by OpenSTA as the sign-off times it.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1 under the
# arc's when condition, which leaves every gated flop unclocked in shift. The
# sequential libraries are read from copies without that condition, as the
# sign-off reads them.
VIEWS_NLDM    := $(PLATFORM_DIR)/lib/NLDM
VIEWS_LIBERTY := $(VIEWS_RUN)/liberty
VIEWS_VTS     := RVT LVT SLVT
VIEWS_SRAMS   := $(addprefix $(VIEWS_NLDM)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
views_cells = $(foreach vt,$(VIEWS_VTS),$(VIEWS_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(VIEWS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(VIEWS_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(VIEWS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(VIEWS_SRAMS)

$(VIEWS_LIBERTY)/%.lib: $(VIEWS_NLDM)/%.lib
	mkdir -p $(@D)
	awk '/^ *timing_type : combinational/ { print; typed = 1; next } \
	  typed && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { typed = 0; dropped++; next } { typed = 0; print } \
	  END { if (!dropped) exit 1 }' $< > $@.new || { rm -f $@.new; echo "FAIL  [views] no ICG condition in $<"; exit 1; }
	mv $@.new $@

.SECONDEXPANSION:
views_seq = $(foreach vt,$(VIEWS_VTS),$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

views-block-%: $$(call views_seq,$$(call views_corner,$$*))
	@start=$$(date +%s); \
	CHECK_LIBS='$(call views_cells,$(call views_corner,$*))' CHECK_NETLIST=$(VIEWS_FINAL).v \
	  CHECK_SPEF=$(VIEWS_FINAL).spef CHECK_SDC=$(VIEWS_SDC_$(call views_mode,$*)) CHECK_OUT=$(VIEWS_RUN)/block_$* \
	  sta -no_init -threads 2 -exit $(ROOT)/flow/port_slack.tcl > $(VIEWS_RUN)/block_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_RUN)/block_$*.log; echo "FAIL  [views] $* block session failed, see $(VIEWS_RUN)/block_$*.log"; exit 1; }; \
	echo "block $*  $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_RUN)/times.txt

# ------------------------------------------------------------------------------
# Insertion and skew by region
# ------------------------------------------------------------------------------
views-insertion:
	@for corner in $(VIEWS_CORNERS); do \
	  report=$(VIEWS_DIR)/rxl_top_insertion_$$corner.txt; \
	  for mode in $(VIEWS_MODES); do \
	    test -s $(VIEWS_RUN)/clock_$${mode}_$$corner/insertion.tsv \
	      || { echo "FAIL  [views] no insertion figures for $$mode at $$corner"; exit 1; }; \
	  done; \
	  { echo "Clock insertion of rxl_top at $$corner"; echo; \
	    echo "database    $(VIEWS_DB)"; \
	    echo "parasitics  $(VIEWS_FINAL).spef"; \
	    echo "modes       func ($(notdir $(FUNC_SDC))), shift ($(notdir $(SHIFT_SDC)))"; \
	    echo "insertion   late rise arrival at the flop and SRAM clock pins in ps, with the"; \
	    echo "            SDC's derates and driving cells; skew is the latest less the earliest"; \
	    echo; \
	    printf '%-6s %-6s %-6s %-8s %6s %6s %8s %8s %8s %7s\n' Mode Clock Tree Region Flops SRAMs Min Max Mean Skew; \
	    cat $(VIEWS_RUN)/clock_func_$$corner/insertion.tsv $(VIEWS_RUN)/clock_shift_$$corner/insertion.tsv | \
	      awk -F'\t' '{ printf "%-6s %-6s %-6s %-8s %6d %6d %8.1f %8.1f %8.1f %7.1f\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }'; \
	  } > $$report; \
	  cat $$report; echo; \
	done

# ------------------------------------------------------------------------------
# Quick check of the views
# ------------------------------------------------------------------------------
# The ports are read from the final DEF. OpenROAD must read the LEF, and
# OpenSTA each model under its corner's library name. The LEF and both models
# must hold exactly these pins, and the LEF the DEF's outline. Each model must
# have setup and hold arcs on lclk and hclk and a clock-to-output arc on every
# output, and every clock-to-output arc must be slower at SS than at FF. Every
# finding is printed before the check fails.
VIEWS_CHECK     ?= $(VIEWS_DIR)
VIEWS_DEF       ?= $(VIEWS_FINAL).def
VIEWS_CHECK_RUN  = $(VIEWS_CHECK)/check
VIEWS_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# One line an arc: pin, related pin, type, late or early and the first value
# of its first table. The models give early times in a group of their own,
# marked by an sdf_cond.
VIEWS_ARCS := awk '/^ *pin\("/ { split($$0, q, "\""); pin = q[2] } \
  /^ *timing\(\)/ { related = "-"; type = "-"; side = "late"; table = 0 } \
  /related_pin/ { split($$0, q, "\""); related = q[2] } \
  /timing_type/ { type = $$3; sub(";", "", type) } \
  /sdf_cond/ { side = "early" } \
  /values\("/ && !table { table = 1; value = $$0; sub(/.*values\("/, "", value); sub(/[,"].*/, "", value); \
                          print pin, related, type, side, value }'

# Clock-to-output arcs of the SS arcs, then of the FF arcs, side by side
VIEWS_COMPARE := awk 'FNR == NR { if ($$3 == "rising_edge") slow[$$1 " " $$2 " " $$4] = $$5; next } \
  $$3 == "rising_edge" { key = $$1 " " $$2 " " $$4; arcs++; \
    if (!(key in slow)) { if (bad++ < 5) print "FAIL  [views] " key " clock-to-output at FF only"; next } \
    if (slow[key] <= $$5) { if (bad++ < 5) print "FAIL  [views] " key " clock-to-output " slow[key] " ps at SS, not above " $$5 " ps at FF" } \
    delete slow[key] } \
  END { for (key in slow) if (bad++ < 5) print "FAIL  [views] " key " clock-to-output at SS only"; \
        if (!arcs) { print "FAIL  [views] no clock-to-output arcs at FF"; bad++ } \
        print arcs " clock-to-output arcs compared, " bad + 0 " missing or not slower at SS"; exit (bad > 0) }'

views-check:
	rm -rf $(VIEWS_CHECK_RUN)
	mkdir -p $(VIEWS_CHECK_RUN)
	@cd $(VIEWS_CHECK_RUN) && { \
	  export LC_ALL=C; \
	  status=0; \
	  fail() { echo "FAIL  [views] $$*"; status=1; }; \
	  awk '/^END PINS/ { exit } pins && $$1 == "-" { for (i = 3; i < NF; i++) if ($$i == "DIRECTION") print $$2, $$(i + 1) } \
	    /^PINS/ { pins = 1 }' $(VIEWS_DEF) | sort > ports.txt; \
	  cut -d ' ' -f 1 ports.txt | sort > port_names.txt; \
	  awk '$$2 == "OUTPUT" { print $$1 }' ports.txt | sort > outputs.txt; \
	  test -s outputs.txt || fail "no output ports in $(VIEWS_DEF)"; \
	  awk '$$1 == "PIN" { print $$2 }' $(VIEWS_CHECK)/rxl_top.lef | sort > lef_pins.txt; \
	  comm -3 port_names.txt lef_pins.txt > lef_diff.txt; \
	  test -s lef_diff.txt && fail "LEF pins differ from the ports:" $$(head -n 5 lef_diff.txt); \
	  die=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	    /^DIEAREA/ { printf "%g %g", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(VIEWS_DEF)); \
	  size=$$(awk '$$1 == "SIZE" { printf "%g %g", $$2, $$4; exit }' $(VIEWS_CHECK)/rxl_top.lef); \
	  test -n "$$die" -a "$$die" = "$$size" || fail "LEF size '$$size' is not the outline '$$die'"; \
	  printf 'read_lef %s\nread_lef %s\nputs "read [[[ord::get_db] findMaster rxl_top] getName]"\n' \
	    $(VIEWS_TECH_LEF) $(VIEWS_CHECK)/rxl_top.lef > read_lef.tcl; \
	  openroad -no_init -exit read_lef.tcl > read_lef.log 2>&1 && grep -qx 'read rxl_top' read_lef.log \
	    || fail "LEF not read by OpenROAD, see $(VIEWS_CHECK_RUN)/read_lef.log"; \
	  echo "LEF     $$(wc -l < lef_pins.txt) pins of $$(wc -l < port_names.txt) ports, size $$size um"; \
	  for corner in $(VIEWS_CORNERS); do \
	    lib=$(VIEWS_CHECK)/rxl_top_$$corner.lib; \
	    test -s $$lib || fail "$$lib is missing or empty"; \
	    grep -o 'pin("[^"]*")' $$lib | sed 's/^pin("//; s/")$$//' | sort > pins_$$corner.txt; \
	    comm -3 port_names.txt pins_$$corner.txt > pins_diff_$$corner.txt; \
	    test -s pins_diff_$$corner.txt && fail "$$corner model pins differ from the ports:" $$(head -n 5 pins_diff_$$corner.txt); \
	    printf 'read_liberty %s\nputs "read [get_full_name [get_lib_cells rxl_top_%s/rxl_top]]"\n' \
	      $$lib $$corner > read_$$corner.tcl; \
	    sta -no_init -exit read_$$corner.tcl > read_$$corner.log 2>&1 && grep -qx "read rxl_top_$$corner/rxl_top" read_$$corner.log \
	      || fail "$$corner model not read by OpenSTA as library rxl_top_$$corner, see $(VIEWS_CHECK_RUN)/read_$$corner.log"; \
	    $(VIEWS_ARCS) $$lib > arcs_$$corner.txt; \
	    for clock in lclk hclk; do \
	      for type in setup_rising hold_rising; do \
	        count=$$(awk -v clock=$$clock -v type=$$type '$$2 == clock && $$3 == type' arcs_$$corner.txt | wc -l); \
	        test $$count -gt 0 || fail "$$corner model has no $$type arc on $$clock"; \
	      done; \
	    done; \
	    awk '$$3 == "rising_edge" && $$4 == "late" { print $$1 }' arcs_$$corner.txt | sort -u | \
	      comm -23 outputs.txt - > outputs_bare_$$corner.txt; \
	    test -s outputs_bare_$$corner.txt && fail "$$corner model has outputs without clock-to-output arc:" \
	      $$(head -n 5 outputs_bare_$$corner.txt); \
	    echo "$$corner      $$(wc -l < pins_$$corner.txt) pins, $$(wc -l < arcs_$$corner.txt) arcs:" \
	      $$(awk '{ print $$3 }' arcs_$$corner.txt | sort | uniq -c | awk '{ printf "%s%s %s", (NR > 1 ? ", " : ""), $$1, $$2 }'); \
	  done; \
	  for corner in $(VIEWS_CORNERS); do \
	    lib=$(VIEWS_CHECK)/rxl_top_shift_$$corner.lib; \
	    test -s $$lib || fail "$$lib is missing or empty"; \
	    grep -o 'pin("[^"]*")' $$lib | sed 's/^pin("//; s/")$$//' | sort | comm -3 port_names.txt - > shift_pins_diff_$$corner.txt; \
	    test -s shift_pins_diff_$$corner.txt && fail "shift $$corner model pins differ from the ports:" $$(head -n 5 shift_pins_diff_$$corner.txt); \
	    printf 'read_liberty %s\nputs "read [get_full_name [get_lib_cells rxl_top_shift_%s/rxl_top]]"\n' \
	      $$lib $$corner > read_shift_$$corner.tcl; \
	    sta -no_init -exit read_shift_$$corner.tcl > read_shift_$$corner.log 2>&1 \
	      && grep -qx "read rxl_top_shift_$$corner/rxl_top" read_shift_$$corner.log \
	      || fail "shift $$corner model not read by OpenSTA as library rxl_top_shift_$$corner"; \
	    $(VIEWS_ARCS) $$lib > shift_arcs_$$corner.txt; \
	    grep '^scan_in' port_names.txt | while read port; do \
	      for type in setup_rising hold_rising; do \
	        awk -v port=$$port -v type=$$type '$$1 == port && $$2 == "sclk" && $$3 == type { found = 1 } END { exit !found }' \
	          shift_arcs_$$corner.txt || echo "$$port $$type"; \
	      done; \
	    done > shift_bare_$$corner.txt; \
	    grep '^scan_out' port_names.txt | while read port; do \
	      awk -v port=$$port '$$1 == port && $$2 == "sclk" && $$3 == "rising_edge" { found = 1 } END { exit !found }' \
	        shift_arcs_$$corner.txt || echo "$$port rising_edge"; \
	    done >> shift_bare_$$corner.txt; \
	    test -s shift_bare_$$corner.txt && fail "shift $$corner model lacks sclk arcs:" $$(head -n 3 shift_bare_$$corner.txt); \
	    echo "shift $$corner  $$(grep -c '^scan_' port_names.txt) scan ports, $$(wc -l < shift_arcs_$$corner.txt) arcs"; \
	  done; \
	  $(VIEWS_COMPARE) arcs_SS.txt arcs_FF.txt || status=1; \
	  if test $$status = 0; then echo "PASS  [views] $(VIEWS_CHECK)"; else echo "FAIL  [views] $(VIEWS_CHECK)"; fi; \
	  exit $$status; \
	} 2>&1 | tee report.txt

# ------------------------------------------------------------------------------
# Check on faulty copies
# ------------------------------------------------------------------------------
# Two copies of the views, which the check must fail: in the first the FF
# model has lost its hreadyout pin, in the second the SS model stands in for
# the FF one, as when both corners are loaded in one session.
VIEWS_BAD := $(VIEWS_DIR)/bad

views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/pin $(VIEWS_BAD)/corner
	cp $(VIEWS_DIR)/rxl_top.lef $(VIEWS_DIR)/rxl_top_SS.lib $(VIEWS_DIR)/rxl_top_shift_*.lib $(VIEWS_BAD)/pin/
	awk '/^    pin\("hreadyout"\)/ { skip = 1 } !skip { print } skip && /^    }/ { skip = 0 }' \
	  $(VIEWS_DIR)/rxl_top_FF.lib > $(VIEWS_BAD)/pin/rxl_top_FF.lib
	! cmp -s $(VIEWS_DIR)/rxl_top_FF.lib $(VIEWS_BAD)/pin/rxl_top_FF.lib
	cp $(VIEWS_DIR)/rxl_top.lef $(VIEWS_DIR)/rxl_top_SS.lib $(VIEWS_DIR)/rxl_top_shift_*.lib $(VIEWS_BAD)/corner/
	cp $(VIEWS_DIR)/rxl_top_SS.lib $(VIEWS_BAD)/corner/rxl_top_FF.lib
	! $(MAKE) --no-print-directory views-check VIEWS_CHECK=$(VIEWS_BAD)/pin > $(VIEWS_BAD)/pin.log 2>&1
	grep 'FAIL  \[views\] FF model pins differ from the ports: hreadyout' $(VIEWS_BAD)/pin.log
	grep 'FAIL  \[views\] FF model has outputs without clock-to-output arc: hreadyout' $(VIEWS_BAD)/pin.log
	! $(MAKE) --no-print-directory views-check VIEWS_CHECK=$(VIEWS_BAD)/corner > $(VIEWS_BAD)/corner.log 2>&1
	grep -m 3 'not above' $(VIEWS_BAD)/corner.log
	@echo "PASS  [views] both faulty copies failed the check"

# ------------------------------------------------------------------------------
# Model check against the block
# ------------------------------------------------------------------------------
# Each model is read in OpenSTA at its corner, in a top with the block's
# ports, under the block's SDC. Its port slacks must lie within the bounds
# below of the block's own, setup at SS and hold at FF, over every port in
# func and the scan ports in shift. A model that reads above the block would
# hide a miss at the top, so only VIEWS_OPTIMISM is allowed that way, for the
# interpolation in its tables. Below the block, VIEWS_PESSIMISM is allowed.
# Every output pin of the model carries its own wire's capacitance, which its
# tables already hold, so OpenSTA counts that wire twice (9 of the 14 ps on
# eg_snp_data[8] at SS in r09). The reset ports are left out: their
# set_max_delay -ignore_clock_latency drops the capture clock's latency in the
# block, while the model's recovery arcs count from its clock pin.
# The block side comes from the views target.
VIEWS_MODELS    ?= $(VIEWS_DIR)
VIEWS_OPTIMISM  ?= 5
VIEWS_PESSIMISM ?= 20
VIEWS_MODEL_OUT  = $(VIEWS_MODELS)/model_check

views-model-check:
	rm -rf $(VIEWS_MODEL_OUT)
	mkdir -p $(VIEWS_MODEL_OUT)
	@status=0; \
	for session in $(VIEWS_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  library=rxl_top_$$corner; sdc=$(FUNC_SDC); ports='*'; \
	  if test $$mode = shift; then library=rxl_top_shift_$$corner; sdc=$(SHIFT_SDC); ports='scan_[io]*'; fi; \
	  sides=setup; test $$corner = FF && sides=hold; \
	  CHECK_MODEL=$(VIEWS_MODELS)/$$library.lib CHECK_LIBRARY=$$library \
	    CHECK_LIBS="$(VIEWS_NLDM)/asap7sc7p5t_INVBUF_RVT_$${corner}_nldm_220122.lib.gz $(VIEWS_SRAMS)" \
	    CHECK_SDC=$$sdc CHECK_REFERENCE=$(VIEWS_RUN)/block_$$session/reference.tsv \
	    CHECK_BLOCK=$(VIEWS_RUN)/block_$$session/ports.tsv CHECK_PORTS="$$ports" CHECK_SIDES=$$sides \
	    CHECK_OPTIMISM=$(VIEWS_OPTIMISM) CHECK_PESSIMISM=$(VIEWS_PESSIMISM) CHECK_SKIP="lrst_n hresetn" CHECK_LABEL="$$mode $$corner" CHECK_OUT=$(VIEWS_MODEL_OUT)/$$session \
	    sta -no_init -exit $(ROOT)/flow/model_check.tcl > $(VIEWS_MODEL_OUT)/$$session.log 2>&1 || status=1; \
	  if test -s $(VIEWS_MODEL_OUT)/$$session/report.txt; then cat $(VIEWS_MODEL_OUT)/$$session/report.txt; \
	  else tail -n 5 $(VIEWS_MODEL_OUT)/$$session.log; echo "FAIL  [views] $$mode $$corner model check did not run"; status=1; fi; \
	done | tee $(VIEWS_MODEL_OUT)/report.txt; \
	! grep -q '^FAIL' $(VIEWS_MODEL_OUT)/report.txt

# Two faulty copies of the models, which must fail at FF. In the first the
# FF models are the SS ones renamed, as when the slow view is handed over for
# both corners. In the second the shift FF model's hold arc into scan_in[2]
# is 10 ps short, which would hide that much of a hold miss at the top.
# Each copy is judged by the findings it adds to those of the good models, so
# a known miss of the good models neither passes nor fails a copy. The good
# models' check must have reached a verdict at every mode and corner.
VIEWS_BAD_MODELS := $(VIEWS_DIR)/bad/models
VIEWS_BAD_ARC    := $(VIEWS_DIR)/bad/arc
VIEWS_BAD_GOOD   := $(VIEWS_DIR)/bad/good

# Adds 'step' to every value of the 'type' arcs of one pin
VIEWS_BAD_PORT  := scan_in[2]
VIEWS_SHIFT_ARC := awk -v port='$(VIEWS_BAD_PORT)' -v type=hold_rising -v step=-10 \
  '/^ *pin\("/ { inside = index($$0, "\"" port "\"") > 0; edit = 0 } \
   /^ *timing\(\)/ { edit = 0 } \
   inside && $$0 ~ "timing_type : " type ";" { edit = 1 } \
   edit && /^ *(values\()?"[-0-9]/ { head = substr($$0, 1, index($$0, "\"")); rest = substr($$0, index($$0, "\"") + 1); \
     body = substr(rest, 1, index(rest, "\"") - 1); tail = substr(rest, index(rest, "\"")); \
     count = split(body, values, ","); body = ""; \
     for (i = 1; i <= count; i++) body = body (i > 1 ? "," : "") (values[i] + step); \
     $$0 = head body tail; edited++ } \
   { print } END { exit !edited }'

# Findings of a model check log, without the verdict lines
views_findings = { grep '^FAIL  \[views\]' $(1) || true; } | { grep -v ' model against the block, ' || true; } | LC_ALL=C sort > $(2)

views-model-check-bad:
	rm -rf $(VIEWS_BAD_MODELS) $(VIEWS_BAD_ARC) $(VIEWS_BAD_GOOD)
	mkdir -p $(VIEWS_BAD_MODELS) $(VIEWS_BAD_ARC)
	cp $(VIEWS_DIR)/rxl_top_SS.lib $(VIEWS_DIR)/rxl_top_shift_SS.lib $(VIEWS_BAD_MODELS)/
	sed 's/^library (rxl_top_SS)/library (rxl_top_FF)/' $(VIEWS_DIR)/rxl_top_SS.lib > $(VIEWS_BAD_MODELS)/rxl_top_FF.lib
	sed 's/^library (rxl_top_shift_SS)/library (rxl_top_shift_FF)/' $(VIEWS_DIR)/rxl_top_shift_SS.lib > $(VIEWS_BAD_MODELS)/rxl_top_shift_FF.lib
	grep -q '^library (rxl_top_FF)' $(VIEWS_BAD_MODELS)/rxl_top_FF.lib
	grep -q '^library (rxl_top_shift_FF)' $(VIEWS_BAD_MODELS)/rxl_top_shift_FF.lib
	cp $(VIEWS_DIR)/rxl_top_SS.lib $(VIEWS_DIR)/rxl_top_FF.lib $(VIEWS_DIR)/rxl_top_shift_SS.lib $(VIEWS_BAD_ARC)/
	$(VIEWS_SHIFT_ARC) $(VIEWS_DIR)/rxl_top_shift_FF.lib > $(VIEWS_BAD_ARC)/rxl_top_shift_FF.lib
	! cmp -s $(VIEWS_DIR)/rxl_top_shift_FF.lib $(VIEWS_BAD_ARC)/rxl_top_shift_FF.lib
	-$(MAKE) --no-print-directory views-model-check VIEWS_MODEL_OUT=$(VIEWS_BAD_GOOD) > $(VIEWS_BAD_GOOD).log 2>&1
	grep -cE '^(PASS|FAIL)  \[views\] (func|shift) (SS|FF) model against the block, ' $(VIEWS_BAD_GOOD).log | grep -qx 4
	$(call views_findings,$(VIEWS_BAD_GOOD).log,$(VIEWS_BAD_GOOD).findings)
	! $(MAKE) --no-print-directory views-model-check VIEWS_MODELS=$(VIEWS_BAD_MODELS) > $(VIEWS_BAD_MODELS).log 2>&1
	$(call views_findings,$(VIEWS_BAD_MODELS).log,$(VIEWS_BAD_MODELS).findings)
	LC_ALL=C comm -13 $(VIEWS_BAD_GOOD).findings $(VIEWS_BAD_MODELS).findings > $(VIEWS_BAD_MODELS).added
	! grep -E '^FAIL  \[views\] (func|shift) SS ' $(VIEWS_BAD_MODELS).added
	grep -m 3 '^FAIL  \[views\] func FF ' $(VIEWS_BAD_MODELS).added
	grep -m 3 '^FAIL  \[views\] shift FF ' $(VIEWS_BAD_MODELS).added
	! $(MAKE) --no-print-directory views-model-check VIEWS_MODELS=$(VIEWS_BAD_ARC) > $(VIEWS_BAD_ARC).log 2>&1
	$(call views_findings,$(VIEWS_BAD_ARC).log,$(VIEWS_BAD_ARC).findings)
	LC_ALL=C comm -3 $(VIEWS_BAD_GOOD).findings $(VIEWS_BAD_ARC).findings | sed 's/^\t//' > $(VIEWS_BAD_ARC).changed
	grep -F 'FAIL  [views] shift FF $(VIEWS_BAD_PORT) hold slack ' $(VIEWS_BAD_ARC).changed
	! grep -vF 'FAIL  [views] shift FF $(VIEWS_BAD_PORT) hold slack ' $(VIEWS_BAD_ARC).changed
	@echo "PASS  [views] both faulty copies of the models failed the model check"

# ------------------------------------------------------------------------------
# Block side against a sign-off run
# ------------------------------------------------------------------------------
# The block side of the model check is timed by the views target itself.
# Here the same script reads a sign-off run's netlist and parasitics, and its
# worst setup and hold and every output's slack must equal the sign-off's
# within VIEWS_MATCH_TOLERANCE at each mode and corner. The sign-off extracts
# its own parasitics, so with the final SPEF the block side differs from it
# by the extraction alone. The block side reads the sign-off's own effective
# constraints: the budget helper picks the register nearest the mean clock
# arrival afresh in each timer, and in r11 the two picks lay 1.46 ps apart at
# SS, which moved every port slack by that much.
VIEWS_SIGNOFF         ?= $(ROOT)/build/signoff/full
VIEWS_MATCH           := $(VIEWS_DIR)/signoff_match
VIEWS_MATCH_TOLERANCE ?= 1

views-signoff-match:
	rm -rf $(VIEWS_MATCH)
	mkdir -p $(VIEWS_MATCH)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_SESSIONS:%=views-signoff-block-%)
	@status=0; \
	for session in $(VIEWS_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  awk -F'\t' -v label="$$mode $$corner" -v tolerance=$(VIEWS_MATCH_TOLERANCE) \
	    'FILENAME ~ /sta.tsv$$/ { if ($$1 == "worst") signoff["worst " ($$2 == "max" ? "setup" : "hold")] = $$3 * 1000; \
	       if ($$1 == "slack" && $$4 == 1) { key = $$6 " " ($$2 == "max" ? "setup" : "hold"); value = $$5 * 1000; \
	         if (!(key in signoff) || value < signoff[key]) signoff[key] = value }; next } \
	     FILENAME ~ /reference.tsv$$/ { if ($$1 == "worst") block["worst " $$2] = $$3; next } \
	     $$2 == "output" { if ($$3 != "-") block[$$1 " setup"] = $$3; if ($$4 != "-") block[$$1 " hold"] = $$4 } \
	     END { for (key in block) if (key in signoff) { compared++; difference = block[key] - signoff[key]; \
	             if (difference < 0) difference = -difference; if (difference > largest) { largest = difference; where = key } \
	             if (difference > tolerance && bad++ < 5) printf "FAIL  [views] %s %s %.3f ps here, %.3f ps in the sign-off\n", label, key, block[key], signoff[key] } \
	           if (!("worst setup" in block) || !("worst setup" in signoff) || compared < 3) { print "FAIL  [views] " label " nothing to compare"; bad++ } \
	           printf "%-12s worst setup %9.3f / %9.3f ps, worst hold %8.3f / %8.3f ps, %d slacks, largest difference %.3f ps (%s)\n", \
	             label, block["worst setup"], signoff["worst setup"], block["worst hold"], signoff["worst hold"], compared, largest, where; \
	           exit bad > 0 }' \
	    $(VIEWS_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(VIEWS_MATCH)/$$session/reference.tsv \
	    $(VIEWS_MATCH)/$$session/ports.tsv || status=1; \
	done | tee $(VIEWS_MATCH)/report.txt; \
	! grep -q '^FAIL' $(VIEWS_MATCH)/report.txt

views-signoff-block-%: $$(call views_seq,$$(call views_corner,$$*))
	test -s $(VIEWS_SIGNOFF)/timing/$(call views_mode,$*)/$(call views_corner,$*)/sta.tsv
	CHECK_LIBS='$(call views_cells,$(call views_corner,$*))' CHECK_NETLIST=$(VIEWS_SIGNOFF)/layout/final.v \
	  CHECK_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(call views_corner,$*).spef \
	  CHECK_SDC=$(VIEWS_SIGNOFF)/timing/$(call views_mode,$*)/$(call views_corner,$*)/effective.sdc CHECK_SDC_NS=1 \
	  CHECK_OUT=$(VIEWS_MATCH)/$* sta -no_init -threads 2 -exit $(ROOT)/flow/port_slack.tcl > $(VIEWS_MATCH)/$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_MATCH)/$*.log; echo "FAIL  [views] $* sign-off block session failed"; exit 1; }
