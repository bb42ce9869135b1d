# Clock tree, routing and finishing stages

FINAL_DIR      := $(PNR_DIR)/final
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
STREAM_GDS      = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: cts grt route finish gds signoff

cts: $(PNR_DIR)/5_cts.odb
grt: $(PNR_DIR)/6_1_grt.odb
route: $(PNR_DIR)/6_route.odb
finish: $(FINAL_DIR)/$(DESIGN).odb
gds: $(FINAL_DIR)/$(DESIGN).gds

# CLOCK TREE
# The tree, its balance and the SRAM taps are saved before timing repair, so
# that a change to the repair does not rebuild the tree.
$(PNR_DIR)/stamps/tree: $(PNR_DIR)/4_place.odb $(FLOW_SDC) flow/cts.tcl flow/clock_trunk.tcl FORCE
	$(stamp)

$(PNR_DIR)/5_1_tree.odb: $(PNR_DIR)/stamps/tree
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/logs/5_1_tree.log flow/cts.tcl > $(PNR_DIR)/logs/5_1_tree.out 2>&1 \
	  || (rm -f $@; false)
	grep "^clock final\|^sram clock" $(PNR_DIR)/logs/5_1_tree.log

$(PNR_DIR)/stamps/cts: $(PNR_DIR)/5_1_tree.odb $(FLOW_SDC) flow/cts_repair.tcl flow/scan_order.tcl flow/port_hold.tcl flow/useful_skew.tcl FORCE
	$(stamp)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/stamps/cts
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/logs/5_cts.log flow/cts_repair.tcl > $(PNR_DIR)/logs/5_cts.out 2>&1 \
	  || (rm -f $@; false)
	grep "^tns\|^worst slack" $(PNR_DIR)/logs/5_cts.log

# ROUTING
# Global routing stops while any overflow is left; detailed routing starts
# from its saved database. The router runs in its distributed mode on this
# machine (flow/detail_route.sh), which frees each clip's memory as it
# finishes: the plain mode kept a whole colour of clips and needed 35 to
# 46 GB at 6 threads (runs/router_memory.rst). ROUTE_DISTRIBUTED=0 runs the
# plain mode. The result depends on ROUTE_THREADS, which is pinned.
ROUTE_THREADS ?= 12
ROUTE_DISTRIBUTED ?= 1

$(PNR_DIR)/stamps/grt: $(PNR_DIR)/5_cts.odb $(FLOW_SDC) flow/global_route.tcl flow/port_hold.tcl FORCE
	$(stamp)

$(PNR_DIR)/6_1_grt.odb: $(PNR_DIR)/stamps/grt
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/logs/6_1_grt.log flow/global_route.tcl > $(PNR_DIR)/logs/6_1_grt.out 2>&1 \
	  || (rm -f $@; grep "GRT-0116\|GRT-0118\|Error" $(PNR_DIR)/logs/6_1_grt.log; false)
	grep "Total .*Overflow\|^Total \|^tns\|^worst slack" $(PNR_DIR)/logs/6_1_grt.log | tail -6

$(PNR_DIR)/stamps/route: $(PNR_DIR)/6_1_grt.odb flow/detail_route.tcl flow/detail_route.sh FORCE
	$(stamp)

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/stamps/route
ifeq ($(ROUTE_DISTRIBUTED),1)
	$(PNR_ENV) flow/detail_route.sh $(ROUTE_THREADS) $(PNR_DIR)/logs \
	  || (rm -f $@; grep "Error" $(PNR_DIR)/logs/6_route*.log; false)
else
	$(PNR_ENV) THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(PNR_DIR)/logs/6_route.log flow/detail_route.tcl > $(PNR_DIR)/logs/6_route.out 2>&1 \
	  || (rm -f $@; grep "Error" $(PNR_DIR)/logs/6_route.log; false)
endif
	grep "DRT-0199\|Number of violations" $(PNR_DIR)/logs/6_route.log | tail -2

# POST-ROUTE ECO
# Hold, slew and setup by threshold swaps are repaired on the extracted
# routed database, and only the changed nets are routed again, one strip of
# the die a session, with every other net held. A strip peaked at 14.3 GB at
# 4 threads. A strip that does not fit is given as WINDOW:PART/PARTS (2:0/2
# 2:1/2 in place of 2), and strips with few nets may share a session (4-5).
# The stage is not yet in the chain to finish: the router misses some rules
# against held wires, and its check only counts the markers that the ECO
# added unless ECO_FIX_ROUNDS asks for repair rounds.
ECO_THREADS ?= 4
ECO_STRIPS  ?= 0 1 2 3 4-5
ECO_FIX_ROUNDS ?= 0
ECO_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
SHIFT_SDC   := constraints/$(DESIGN)_shift.sdc
ECO_ENV      = $(PNR_ENV) THREADS=$(ECO_THREADS) SHIFT_SDC=$(SHIFT_SDC)

.PHONY: route-eco
route-eco: $(PNR_DIR)/reports/6_2_eco_electrical.rpt

$(PNR_DIR)/6_2_eco_before.spef: $(PNR_DIR)/6_route.odb
$(PNR_DIR)/6_2_eco.spef: $(PNR_DIR)/6_2_eco.odb
$(PNR_DIR)/6_2_eco_before.spef $(PNR_DIR)/6_2_eco.spef: flow/checks/extract.tcl
	CHECK_ODB=$(filter %.odb,$^) CHECK_SPEF=$@.tmp THREADS=$(ECO_THREADS) openroad -exit -no_init -threads $(ECO_THREADS) \
	  flow/checks/extract.tcl > $(PNR_DIR)/logs/$(basename $(notdir $@))_extract.log 2>&1 || (rm -f $@.tmp; false)
	mv $@.tmp $@

$(PNR_DIR)/stamps/eco: $(PNR_DIR)/6_2_eco_before.spef $(FLOW_SDC) $(SHIFT_SDC) flow/route_eco.tcl flow/route_eco_timing.tcl FORCE
	$(stamp)

$(PNR_DIR)/6_2_1_eco_place.odb: $(PNR_DIR)/stamps/eco
	$(ECO_ENV) openroad -exit -no_init -threads $(ECO_THREADS) -log $(PNR_DIR)/logs/6_2_1_eco.log \
	  flow/route_eco.tcl > $(PNR_DIR)/logs/6_2_1_eco.out 2>&1 || (rm -f $@; false)
	grep "^eco \|^sram tap" $(PNR_DIR)/logs/6_2_1_eco.log

# The router's own check reads markers on the routed database that
# sign-off does not count, so the ECO's routing is judged against it. With
# ECO_FIX_ROUNDS above 0, both nets of each marker that the ECO added are
# routed again in one session per round.
$(PNR_DIR)/reports/6_route_check.rpt: $(PNR_DIR)/6_route.odb flow/route_eco_check.tcl
	@mkdir -p $(PNR_DIR)/reports
	CHECK_ODB=$< CHECK_OUT=$@.tmp THREADS=$(ECO_THREADS) openroad -exit -no_init -threads $(ECO_THREADS) \
	  flow/route_eco_check.tcl > $(PNR_DIR)/logs/6_route_check.log 2>&1 || (tail -3 $(PNR_DIR)/logs/6_route_check.log; rm -f $@.tmp; false)
	mv $@.tmp $@

$(PNR_DIR)/stamps/eco_route: $(PNR_DIR)/6_2_1_eco_place.odb $(PNR_DIR)/reports/6_route_check.rpt \
  flow/route_eco_route.py flow/route_eco_splice.py flow/route_eco_check.tcl flow/route_eco_fix.py FORCE
	$(stamp)

$(PNR_DIR)/6_2_eco.odb: $(PNR_DIR)/stamps/eco_route
	rm -f $@ $(PNR_DIR)/6_2_2_eco_wires_*.json
	for strip in $(ECO_STRIPS); do \
	  case $$strip in *:*) part=$${strip#*:};; *) part=0/1;; esac; \
	  log=$(PNR_DIR)/logs/6_2_2_eco_route_$$(echo $$strip | tr ':/' '__').log; \
	  $(ECO_ENV) ECO_WINDOW=$${strip%%:*} ECO_PART=$$part ECO_LEFS="$(ECO_LEFS)" \
	    openroad -python -exit -no_init -threads $(ECO_THREADS) flow/route_eco_route.py > $$log 2>&1 \
	    || { tail -3 $$log; exit 1; }; \
	  grep "^eco route" $$log | tail -1; \
	done
	$(ECO_ENV) ECO_OUTPUT=$(PNR_DIR)/6_2_3_eco_round0.odb openroad -python -exit -no_init flow/route_eco_splice.py \
	  > $(PNR_DIR)/logs/6_2_3_eco_splice.log 2>&1 || (cat $(PNR_DIR)/logs/6_2_3_eco_splice.log; false)
	grep "^eco splice" $(PNR_DIR)/logs/6_2_3_eco_splice.log
	round=0; while :; do \
	  odb=$(PNR_DIR)/6_2_3_eco_round$$round.odb; \
	  CHECK_ODB=$$odb CHECK_OUT=$(PNR_DIR)/reports/6_2_3_eco_round$$round.rpt THREADS=$(ECO_THREADS) \
	    openroad -exit -no_init -threads $(ECO_THREADS) flow/route_eco_check.tcl \
	    > $(PNR_DIR)/logs/6_2_3_eco_check$$round.log 2>&1 || { tail -3 $(PNR_DIR)/logs/6_2_3_eco_check$$round.log; exit 1; }; \
	  $(ECO_ENV) openroad -python -exit -no_init flow/route_eco_fix.py $(PNR_DIR)/reports/6_route_check.rpt \
	    $(PNR_DIR)/reports/6_2_3_eco_round$$round.rpt $$odb 6_2_4_eco_fix$$((round + 1)) \
	    > $(PNR_DIR)/logs/6_2_4_eco_fix$$((round + 1)).log 2>&1 || { tail -3 $(PNR_DIR)/logs/6_2_4_eco_fix$$((round + 1)).log; exit 1; }; \
	  grep "^eco fix" $(PNR_DIR)/logs/6_2_4_eco_fix$$((round + 1)).log; \
	  if [ ! -s $(PNR_DIR)/6_2_4_eco_fix$$((round + 1))_nets.txt ] || [ $$round -ge $(ECO_FIX_ROUNDS) ]; then break; fi; \
	  round=$$((round + 1)); fix=6_2_4_eco_fix$$round; rm -f $(PNR_DIR)/$${fix}_wires_*.json; \
	  $(ECO_ENV) ECO_WINDOW=0-5 ECO_TRIM=1 ECO_INPUT=$$fix ECO_WIRES=$${fix}_wires ECO_LEFS="$(ECO_LEFS)" \
	    openroad -python -exit -no_init -threads $(ECO_THREADS) flow/route_eco_route.py > $(PNR_DIR)/logs/$$fix.route.log 2>&1 \
	    || { tail -3 $(PNR_DIR)/logs/$$fix.route.log; exit 1; }; \
	  grep "^eco route" $(PNR_DIR)/logs/$$fix.route.log | tail -1; \
	  $(ECO_ENV) ECO_INPUT=$$fix ECO_WIRES=$${fix}_wires ECO_OUTPUT=$(PNR_DIR)/6_2_3_eco_round$$round.odb \
	    openroad -python -exit -no_init flow/route_eco_splice.py > $(PNR_DIR)/logs/$$fix.splice.log 2>&1 \
	    || { cat $(PNR_DIR)/logs/$$fix.splice.log; exit 1; }; \
	done; \
	cp $(PNR_DIR)/6_2_3_eco_round$$round.odb $@

$(PNR_DIR)/reports/6_2_eco_electrical.rpt: $(PNR_DIR)/6_2_eco.spef flow/route_eco_report.tcl flow/route_eco_timing.tcl
	$(ECO_ENV) openroad -exit -no_init -threads $(ECO_THREADS) -log $(PNR_DIR)/logs/6_2_eco_report.log \
	  flow/route_eco_report.tcl > $(PNR_DIR)/logs/6_2_eco_report.out 2>&1 || (rm -f $@; false)
	grep "^eco after" $(PNR_DIR)/logs/6_2_eco_report.log

# FILL, DATABASE, NETLIST
$(PNR_DIR)/stamps/finish: $(PNR_DIR)/6_route.odb $(FLOW_SDC) flow/finish.tcl FORCE
	$(stamp)

$(FINAL_DIR)/$(DESIGN).odb: $(PNR_DIR)/stamps/finish
	@mkdir -p $(FINAL_DIR)
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/logs/7_finish.log flow/finish.tcl > $(PNR_DIR)/logs/7_finish.out 2>&1 \
	  || (rm -f $@; false)
	grep "^tns\|^worst slack" $(PNR_DIR)/logs/7_finish.log

$(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/$(DESIGN).odb

# GDS
# The fakeram and fakeregfile macros have no layout in the kit and stay
# empty cells.
$(PNR_DIR)/stamps/gds: $(FINAL_DIR)/$(DESIGN).def flow/stream_gds.py FORCE
	$(stamp)

$(FINAL_DIR)/$(DESIGN).gds: $(PNR_DIR)/stamps/gds
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).tmp.gds \
	  --top $(DESIGN) --tech $(KLAYOUT_TECH) --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --black-box 'fake(ram|regfile)_.*' > $(PNR_DIR)/logs/7_gds.log 2>&1 \
	  || (cat $(PNR_DIR)/logs/7_gds.log; rm -f $(FINAL_DIR)/$(DESIGN).tmp.gds; false)
	tail -2 $(PNR_DIR)/logs/7_gds.log
	mv $(FINAL_DIR)/$(DESIGN).tmp.gds $@

# SIGN-OFF
# Every stage is rebuilt as needed from the checkout. The frozen design's
# sign-off runs beside the chain of the ECO level (workload and virus IR
# runs, the virus IR ECO on the final database, its sign-off as pdec_eco and
# its IR run), and the project's own checks follow, whatever the verdicts.
# All must pass. The own checks are looked for first, so that a missing
# target fails the run before hours of building.
.PHONY: own-checks-present signoff-frozen signoff-eco-level
own-checks-present:
	@$(MAKE) -n own-checks > /dev/null 2>&1 \
	  || (echo "signoff: there is no own-checks target, so the project's own checks cannot run"; false)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
ECO_LEVEL_CORES ?= 6

signoff: own-checks-present $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).v $(PNR_DIR)/bumps.toml
	status=0; \
	$(MAKE) -k -j 2 -O signoff-frozen signoff-eco-level || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-frozen:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-eco-level:
	status=0; \
	signoff run signoff/$(DESIGN)_ir_estimate.toml --only power,ir -j $(ECO_LEVEL_CORES) || status=1; \
	signoff run signoff/$(DESIGN)_virus.toml --only power,ir -j $(ECO_LEVEL_CORES) || status=1; \
	$(MAKE) eco || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(ECO_LEVEL_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(DESIGN)_eco_ir_estimate.toml --only power,ir -j $(ECO_LEVEL_CORES) || status=1; \
	exit $$status
