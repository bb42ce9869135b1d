# Power-virus IR ECO on the frozen design's final database

ECO_DIR    := $(BUILD)/$(DESIGN)_eco
ECO_FINAL  := $(ECO_DIR)/final
ECO_START  := $(FINAL_DIR)/$(DESIGN).odb
VIRUS_RUN  ?= $(BUILD)/signoff/$(DESIGN)_virus
ECO_LIMITS := signoff/$(DESIGN)_eco.limits.toml
ECO_ENV    := QT_QPA_PLATFORM=offscreen ECO_DIR=$(ECO_DIR) THREADS=$(THREADS)

.PHONY: eco

eco: $(ECO_FINAL)/$(DESIGN).gds

# INPUTS
# The ECO never rebuilds the frozen design. Its database and the virus run's
# IR map on it (signoff run signoff/pdec_virus.toml --only power,ir) must be
# there already, and the stamp covers their content.
ECO_INPUTS := $(ECO_START) $(VIRUS_RUN)/report.json $(VIRUS_RUN)/ir/VDD.voltage.csv $(VIRUS_RUN)/ir/VSS.voltage.csv

$(ECO_DIR)/stamps/straps: eco/hotspots.py eco/supply_straps.py $(ECO_LIMITS) FORCE
	@for file in $(ECO_INPUTS); do test -f $$file \
	  || { echo "eco: $$file is missing; build the frozen design and its virus IR run first"; exit 1; }; done
	@mkdir -p $(dir $@)
	@cat $(ECO_INPUTS) $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# HOT SPOTS AND SUPPLY STRAPS
$(ECO_DIR)/1_straps.odb: $(ECO_DIR)/stamps/straps
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(PYTHON) eco/hotspots.py $(VIRUS_RUN)/ir $(ECO_DIR)/hotspots.json --limits $(ECO_LIMITS) --start $(ECO_START)
	openroad -python -exit eco/supply_straps.py $(ECO_START) $(ECO_DIR)/hotspots.json $@.tmp \
	  $(ECO_DIR)/reports/eco_supply.txt $(ECO_DIR)/1_straps.shapes > $(ECO_DIR)/logs/1_straps.log 2>&1 \
	  || (tail -5 $(ECO_DIR)/logs/1_straps.log; rm -f $@.tmp; false)
	sed -n '/^Supply metal added/,/^Straps/p' $(ECO_DIR)/reports/eco_supply.txt
	mv $@.tmp $@

# CONNECTION, DATABASE, NETLIST
$(ECO_DIR)/stamps/finish: $(ECO_DIR)/1_straps.odb eco/finish.tcl FORCE
	$(stamp)

$(ECO_FINAL)/$(DESIGN).odb: $(ECO_DIR)/stamps/finish
	$(ECO_ENV) openroad -exit -no_init -threads $(THREADS) -log $(ECO_DIR)/logs/2_finish.log eco/finish.tcl \
	  > $(ECO_DIR)/logs/2_finish.out 2>&1 || (grep "Error\|^eco" $(ECO_DIR)/logs/2_finish.log; rm -f $@; false)
	grep "^eco" $(ECO_DIR)/logs/2_finish.log

$(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v: $(ECO_FINAL)/$(DESIGN).odb

# GDS
# Streamed as the frozen design's GDS is, from the DEF beside the database.
$(ECO_DIR)/stamps/gds: $(ECO_FINAL)/$(DESIGN).def flow/stream_gds.py FORCE
	$(stamp)

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_DIR)/stamps/gds
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).tmp.gds \
	  --top $(DESIGN) --tech $(KLAYOUT_TECH) --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --black-box 'fake(ram|regfile)_.*' > $(ECO_DIR)/logs/3_gds.log 2>&1 \
	  || (cat $(ECO_DIR)/logs/3_gds.log; rm -f $(ECO_FINAL)/$(DESIGN).tmp.gds; false)
	tail -2 $(ECO_DIR)/logs/3_gds.log
	mv $(ECO_FINAL)/$(DESIGN).tmp.gds $@
