# Synthesis, constraints and scan stages

SYNTH_DIR   := $(BUILD)/$(DESIGN)/synth
NETLIST     := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_ODB   := $(BUILD)/$(DESIGN)/1_synth.odb
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS      := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

# SETTINGS
# The first Vt named gives the flops and the tie cells. ABC maps for a delay
# of 700 ps, the register budget of about 780 ps less an allowance for wires.
SYNTH_VT       ?= LVT RVT SLVT
SYNTH_DELAY_PS ?= 700
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

VT_TAGS     := $(patsubst %VT,%,$(SYNTH_VT))
CELL_LEFS   := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS  := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SS_LIBS      = $(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: synth scan-check scan-shift

synth: $(NETLIST) $(SYNTH_ODB)

# Make variables go into a file of their own, so that a change of setting
# redoes synthesis the same way as a change of source.
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(LANES) | $(SYNTH_VT) | $(SYNTH_DELAY_PS) | $(SYNTH_DONT_USE)" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.stamp: design.json $(RTL_FILES) flow/synth.tcl flow/synth_stat.py $(SYNTH_DIR)/settings.txt FORCE
	$(stamp)

# NETLIST
$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	TOP=$(DESIGN) LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" \
	yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/synth_stat.py $(SYNTH_DIR)/$(DESIGN).tmp.v --name $@ --liberty $(SS_LIBS) \
	  --macro-lef $(MACRO_LEFS) --max-slvt-pct 35 --output $(SYNTH_DIR)/stat.txt
	mv $(SYNTH_DIR)/$(DESIGN).tmp.v $@

# SCAN FLOPS
$(SYNTH_DIR)/scan.stamp: $(NETLIST) flow/scan_replace.py FORCE
	$(stamp)

$(SYNTH_ODB): $(SYNTH_DIR)/scan.stamp
	openroad -python -exit flow/scan_replace.py $(NETLIST) $@.tmp --top $(DESIGN) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  > $(SYNTH_DIR)/scan_replace.log 2>&1 || (tail -5 $(SYNTH_DIR)/scan_replace.log; rm -f $@.tmp; false)
	grep '^scan_replace:' $(SYNTH_DIR)/scan_replace.log
	mv $@.tmp $@

# SCAN CHECKS
# Each negative run breaks one chain in its own copy and must see the check
# fail.
SCAN_CHECK_ODB ?= $(BUILD)/$(DESIGN)/4_place.odb
FINAL_NETLIST  ?= $(BUILD)/$(DESIGN)/final/$(DESIGN).v
SCAN_LOGS      := $(BUILD)/$(DESIGN)/logs

.PHONY: scan-check-negative scan-shift-negative

scan-check:
	@mkdir -p $(SCAN_LOGS)
	openroad -python -exit flow/check_scan.py $(SCAN_CHECK_ODB) > $(SCAN_LOGS)/check_scan.log 2>&1; \
	  status=$$?; grep '^check_scan:' $(SCAN_LOGS)/check_scan.log || tail -3 $(SCAN_LOGS)/check_scan.log; exit $$status

scan-check-negative:
	@mkdir -p $(SCAN_LOGS)
	! openroad -python -exit flow/check_scan.py $(SCAN_CHECK_ODB) --cut-one-chain \
	  > $(SCAN_LOGS)/check_scan_negative.log 2>&1
	grep -m1 '^check_scan: FAIL' $(SCAN_LOGS)/check_scan_negative.log

SCAN_WORK ?= $(BUILD)/$(DESIGN)/scan_shift

scan-shift:
	$(PYTHON) flow/scan_shift_sim.py $(FINAL_NETLIST) --top $(DESIGN) --work $(SCAN_WORK) \
	  --model rtl/models/fakeregfile_64x64.v

scan-shift-negative:
	! $(PYTHON) flow/scan_shift_sim.py $(FINAL_NETLIST) --top $(DESIGN) --work $(BUILD)/$(DESIGN)/scan_shift_negative \
	  --model rtl/models/fakeregfile_64x64.v --stop-one-flop > $(BUILD)/$(DESIGN)/scan_shift_negative.log
	grep '^SCAN SHIFT FAIL' $(BUILD)/$(DESIGN)/scan_shift_negative.log
