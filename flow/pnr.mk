# Floorplan, power grid and placement stages

PNR_DIR  := $(BUILD)/$(DESIGN)
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
PNR_ENV  := QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PNR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: floorplan pdn check-floorplan check-floorplan-negative check-constraints check-constraints-negative

floorplan: $(PNR_DIR)/2_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb $(PNR_DIR)/bumps.toml
place: $(PNR_DIR)/4_place.odb

# FLOORPLAN
$(PNR_DIR)/stamps/floorplan: $(SYNTH_ODB) flow/floorplan.tcl flow/macros.py flow/pins.py FORCE
	$(stamp)

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/stamps/floorplan
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/logs/2_floorplan.log flow/floorplan.tcl > $(PNR_DIR)/logs/2_floorplan.out 2>&1 \
	  || (rm -f $@; false)

# POWER GRID
$(PNR_DIR)/stamps/pdn: $(PNR_DIR)/2_floorplan.odb flow/pdn.tcl FORCE
	$(stamp)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/stamps/pdn
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/logs/3_pdn.log flow/pdn.tcl > $(PNR_DIR)/logs/3_pdn.out 2>&1 \
	  || (rm -f $@; false)

# Signoff takes these feed points as its supply sources.
$(PNR_DIR)/stamps/bumps: $(PNR_DIR)/3_pdn.odb flow/bumps.py FORCE
	$(stamp)

$(PNR_DIR)/bumps.toml: $(PNR_DIR)/stamps/bumps
	@mkdir -p $(PNR_DIR)/logs
	openroad -python -exit flow/bumps.py $(PNR_DIR)/3_pdn.odb $@.tmp > $(PNR_DIR)/logs/3_bumps.log 2>&1 \
	  || (tail -3 $(PNR_DIR)/logs/3_bumps.log; rm -f $@.tmp; false)
	tail -1 $(PNR_DIR)/logs/3_bumps.log
	mv $@.tmp $@

# PLACEMENT
$(PNR_DIR)/stamps/global: $(PNR_DIR)/3_pdn.odb $(FLOW_SDC) flow/place.tcl FORCE | $(PNR_DIR)/bumps.toml
	$(stamp)

$(PNR_DIR)/4_1_global.odb: $(PNR_DIR)/stamps/global
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) PLACE_STEP=global $(OPENROAD) -log $(PNR_DIR)/logs/4_1_global.log flow/place.tcl > $(PNR_DIR)/logs/4_1_global.out 2>&1 \
	  || (rm -f $@; false)

$(PNR_DIR)/stamps/scan: $(PNR_DIR)/4_1_global.odb flow/scan_stitch.py FORCE
	$(stamp)

$(PNR_DIR)/4_2_scan.odb: $(PNR_DIR)/stamps/scan
	openroad -python -exit flow/scan_stitch.py $(PNR_DIR)/4_1_global.odb $@.tmp > $(PNR_DIR)/logs/4_2_scan.log 2>&1 \
	  || (tail -3 $(PNR_DIR)/logs/4_2_scan.log; rm -f $@.tmp; false)
	mv $@.tmp $@

$(PNR_DIR)/stamps/legal: $(PNR_DIR)/4_2_scan.odb flow/legalise.tcl FORCE
	$(stamp)

$(PNR_DIR)/4_2_legal.odb: $(PNR_DIR)/stamps/legal
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/logs/4_2_legal.log flow/legalise.tcl > $(PNR_DIR)/logs/4_2_legal.out 2>&1 \
	  || (rm -f $@; false)

$(PNR_DIR)/stamps/place: $(PNR_DIR)/4_2_scan.odb $(FLOW_SDC) flow/place.tcl FORCE
	$(stamp)

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/stamps/place
	$(PNR_ENV) PLACE_STEP=detail $(OPENROAD) -log $(PNR_DIR)/logs/4_place.log flow/place.tcl > $(PNR_DIR)/logs/4_place.out 2>&1 \
	  && grep "^tns\|^worst slack" $(PNR_DIR)/logs/4_place.log \
	  || (rm -f $@; false)

# FLOORPLAN CHECK
# The negative run flips one macro in memory and must see the check fail.
PLACED_ODB ?= $(PNR_DIR)/4_place.odb

# Two items are listed misses in signoff/pending and reported as waived: the
# grid's vertical M7 straps break the target of supply on M8 and M9 alone
# (own:routing-layers), and the cell area of the present RTL puts the core
# just above the utilisation band (own:utilisation). A run without the
# waivers must fail on both.
FLOORPLAN_WAIVERS := --waive layers/supply "listed miss own:routing-layers: the M7 straps carry part of the drop budget" \
                     --waive floorplan/utilisation "listed miss own:utilisation"

check-floorplan: $(PLACED_ODB)
	openroad -python -exit flow/check_floorplan.py $(PNR_DIR)/2_floorplan.odb $(PLACED_ODB) $(FLOORPLAN_WAIVERS)

check-floorplan-negative: $(PLACED_ODB)
	! openroad -python -exit flow/check_floorplan.py $(PNR_DIR)/2_floorplan.odb $(PLACED_ODB) $(FLOORPLAN_WAIVERS) \
	  --flip-one-macro > $(PNR_DIR)/logs/check_floorplan_negative.log 2>&1
	grep "^FAIL macros/" $(PNR_DIR)/logs/check_floorplan_negative.log
	! openroad -python -exit flow/check_floorplan.py $(PNR_DIR)/2_floorplan.odb $(PLACED_ODB) $(FLOORPLAN_WAIVERS) \
	  --stretch-die 1 > $(PNR_DIR)/logs/check_outline_negative.log 2>&1
	grep "^FAIL outline/size" $(PNR_DIR)/logs/check_outline_negative.log
	! openroad -python -exit flow/check_floorplan.py $(PNR_DIR)/2_floorplan.odb $(PLACED_ODB) \
	  > $(PNR_DIR)/logs/check_waivers_negative.log 2>&1
	grep "^FAIL layers/supply" $(PNR_DIR)/logs/check_waivers_negative.log
	grep "^FAIL floorplan/utilisation" $(PNR_DIR)/logs/check_waivers_negative.log

# CONSTRAINT CHECK
# An unconstrained endpoint or an SDC name that matches nothing fails. OpenSTA
# only warns on both, so the log is read for those lines. It runs on a
# stitched database, where every scan input has its driver.
CHECK_SDC ?= $(FLOW_SDC)
CHECK_LOG ?= $(PNR_DIR)/logs/check_constraints.log

check-constraints: $(PLACED_ODB)
	@mkdir -p $(PNR_DIR)/logs
	ODB=$(PLACED_ODB) SDC=$(CHECK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init flow/check_constraints.tcl > $(CHECK_LOG) 2>&1
	@grep -q "^check_constraints: done" $(CHECK_LOG)
	@if grep -E "not found\\.|no valid objects|Warning: There (is|are) [0-9]+" $(CHECK_LOG); then \
	  echo "check-constraints: FAIL, see $(CHECK_LOG)"; false; \
	else echo "check-constraints: PASS"; fi

# The negative run drops the meta output delays and adds a false path on a
# pin that does not exist, and must see the check fail.
check-constraints-negative: $(PLACED_ODB)
	@mkdir -p $(PNR_DIR)/logs
	grep -v "set_output_delay.*meta_outputs" $(FLOW_SDC) > $(PNR_DIR)/logs/broken.sdc
	echo "set_false_path -from [get_pins no_such_cell/Q]" >> $(PNR_DIR)/logs/broken.sdc
	! $(MAKE) --no-print-directory check-constraints CHECK_SDC=$(PNR_DIR)/logs/broken.sdc PLACED_ODB=$(PLACED_ODB) \
	  CHECK_LOG=$(PNR_DIR)/logs/check_constraints_broken.log > $(PNR_DIR)/logs/check_constraints_negative.log 2>&1
	grep -q "unconstrained endpoints" $(PNR_DIR)/logs/check_constraints_broken.log
	grep -q "not found" $(PNR_DIR)/logs/check_constraints_broken.log
	@echo "check-constraints-negative: PASS (the broken SDC fails)"
