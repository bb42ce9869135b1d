BUILD   ?= build
DESIGN  := pdec
LANES   ?= 3
THREADS ?= 8
PYTHON  ?= python3

export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all test model-test bench-check early-check synth floorplan place signoff clean FORCE
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a fresh
# checkout over a kept build folder does not redo a stage.
define stamp
	@mkdir -p $(dir $@)
	@cat $^ 2>/dev/null | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include flow/views.mk
include flow/checks.mk
include eco/eco.mk

# CONTINUOUS INTEGRATION
# The model tests, the bench, coverage and mutants on the RTL, then the flow
# through placement with the early constraint check and the floorplan and
# scan checks.
SIGNOFF_CORES ?= 8

# CI stops after global placement, the scan stitch and a plain legalisation;
# timing repair runs in make place.
CI_ODB := $(BUILD)/$(DESIGN)/4_2_legal.odb

test: model-test bench-check $(CI_ODB)
	$(MAKE) check-constraints check-constraints-negative early-check check-floorplan check-floorplan-negative \
	  scan-check scan-check-negative PLACED_ODB=$(CI_ODB) SCAN_CHECK_ODB=$(CI_ODB)

model-test:
	$(PYTHON) -m pytest -q tests

bench-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(SIGNOFF_CORES)

PLACED_ODB ?= $(BUILD)/$(DESIGN)/4_place.odb

early-check: $(PLACED_ODB)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_ODB) --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

clean:
	rm -rf $(BUILD)/$(DESIGN)
