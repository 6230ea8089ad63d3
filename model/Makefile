# ============================================================================
# Makefile
# Murphi models of the order rules and release pipeline
# ============================================================================

# Run from this folder with make model. It installs nothing and needs rumur
# (Debian package rumur). CI does not run these models.

BUILD    := ../build/model
MODELS   := order pipeline release
THREADS  := 4
LIMIT    := 300
RUMUR    ?= rumur
CC       ?= cc

# failing variants, model:variant
VARIANTS := order:1 order:2 order:3 order:4 order:5 pipeline:1 pipeline:2 pipeline:3 pipeline:4 pipeline:6 pipeline:8 pipeline:9

.PHONY: model model-variants tool clean
.SECONDARY:

model: tool $(MODELS:%=$(BUILD)/%.log)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# The release run is the pipeline model with the wait counts and without marks.
$(BUILD)/release.m: pipeline.m | $(BUILD)
	sed "s/^  WAITS         : .*/  WAITS         : 1;/" $< > $@
	@grep -q "^  WAITS         : 1;" $@ || { echo "$@: no WAITS line"; exit 1; }

$(BUILD)/release.c: $(BUILD)/release.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error fails the target.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	/usr/bin/time -f "wall %e s" timeout $(LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -A2 "State Space Explored" $@ | tail -1
	@tail -1 $@

# Each variant restores a replaced rule or shrinks a count, and must fail with
# an error trace.
model-variants: tool | $(BUILD)
	@for item in $(VARIANTS); do \
	  name=$${item%%:*}; number=$${item##*:}; \
	  base=$(BUILD)/$${name}_variant$$number; \
	  sed "s/^  VARIANT       : 0;/  VARIANT       : $$number;/" $$name.m > $$base.m; \
	  grep -q "^  VARIANT       : $$number;" $$base.m || { echo "$$base: no VARIANT line"; exit 1; }; \
	  $(RUMUR) --threads $(THREADS) --output $$base.c $$base.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error trace for" $$base.log; then \
	    echo "$$base: expected an error trace, exit $$status"; exit 1; \
	  fi; \
	  echo "$$base: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
