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
# Setup (threshold swaps), hold, slew and clock slew are repaired on the
# extracted routed database. The global router follows the edits and gives
# the changed nets new guides. When a cell was added, removed or resized,
# the whole die is routed again, globally and in detail, in a folder of its
# own (eco-reroute); threshold swaps alone keep every wire. The router must end
# with no violation. The finishing stage starts from the ECO's database.
ECO_THREADS ?= 4
SHIFT_SDC   := constraints/$(DESIGN)_shift.sdc
# ECO_REROUTE=0 allows threshold swaps only, so that no wire changes.
ECO_REROUTE ?= 1
ROUTE_ECO_ENV = $(PNR_ENV) THREADS=$(ECO_THREADS) SHIFT_SDC=$(SHIFT_SDC) ECO_REROUTE=$(ECO_REROUTE)
ECO_ROUTE_DIR := $(PNR_DIR)/6_2_route

# The router's ECO mode does not serve this block (flow/eco_unroute.tcl), so
# the reroute takes every wire off, reads the design into a new database
# from DEF (flow/eco_regrt.tcl), routes it globally and then in full, in the routing stage's distributed run at its pinned thread
# count. ECO_ROUTE_DISTRIBUTED=0 runs the plain router instead, which needs
# the memory of a full routing.
ECO_ROUTE_DISTRIBUTED ?= 1
ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)

.PHONY: route-eco
route-eco: $(PNR_DIR)/reports/6_2_eco_electrical.rpt

# EXTRACTION BEFORE AND AFTER
$(PNR_DIR)/stamps/extract_before: $(PNR_DIR)/6_route.odb flow/checks/extract.tcl FORCE
	$(stamp)

$(PNR_DIR)/stamps/extract_after: $(PNR_DIR)/6_2_eco.odb flow/checks/extract.tcl FORCE
	$(stamp)

$(PNR_DIR)/6_2_eco_before.spef: EXTRACT_ODB = $(PNR_DIR)/6_route.odb
$(PNR_DIR)/6_2_eco_before.spef: $(PNR_DIR)/stamps/extract_before
$(PNR_DIR)/6_2_eco.spef: EXTRACT_ODB = $(PNR_DIR)/6_2_eco.odb
$(PNR_DIR)/6_2_eco.spef: $(PNR_DIR)/stamps/extract_after
$(PNR_DIR)/6_2_eco_before.spef $(PNR_DIR)/6_2_eco.spef:
	CHECK_ODB=$(EXTRACT_ODB) CHECK_SPEF=$@.tmp THREADS=$(ECO_THREADS) openroad -exit -no_init -threads $(ECO_THREADS) \
	  flow/checks/extract.tcl > $(PNR_DIR)/logs/$(basename $(notdir $@))_extract.log 2>&1 || (rm -f $@.tmp; false)
	mv $@.tmp $@

$(PNR_DIR)/stamps/eco: $(PNR_DIR)/6_2_eco_before.spef $(FLOW_SDC) $(SHIFT_SDC) flow/route_eco.tcl flow/route_eco_timing.tcl flow/vt_swaps.tcl FORCE
	@mkdir -p $(dir $@)
	@(cat $(filter-out FORCE,$^); echo "ECO_REROUTE=$(ECO_REROUTE)") | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/6_2_1_eco_place.odb: $(PNR_DIR)/stamps/eco
	$(ROUTE_ECO_ENV) openroad -exit -no_init -threads $(ECO_THREADS) -log $(PNR_DIR)/logs/6_2_1_eco.log \
	  flow/route_eco.tcl > $(PNR_DIR)/logs/6_2_1_eco.out 2>&1 || (rm -f $@; false)
	grep "^eco \|^sram tap" $(PNR_DIR)/logs/6_2_1_eco.log

$(PNR_DIR)/stamps/eco_route: $(PNR_DIR)/6_2_1_eco_place.odb $(FLOW_SDC) flow/eco_unroute.tcl flow/eco_regrt.tcl flow/route_eco_timing.tcl \
  flow/detail_route.tcl flow/detail_route.sh FORCE
	$(stamp)

# With no net to reroute (threshold swaps only), the ECO's database is the
# result, and neither router mode is started.
$(PNR_DIR)/6_2_eco.odb: $(PNR_DIR)/stamps/eco_route
	rm -rf $(ECO_ROUTE_DIR) $@
	if [ ! -s $(PNR_DIR)/6_2_1_eco_nets.txt ]; then \
	  echo "route-eco: no net to reroute"; cp $(PNR_DIR)/6_2_1_eco_place.odb $@; exit 0; fi; \
	$(MAKE) --no-print-directory eco-reroute
	test -f $@

.PHONY: eco-reroute
eco-reroute:
	mkdir -p $(ECO_ROUTE_DIR)/logs
	$(PNR_ENV) ECO_ODB=$(PNR_DIR)/6_2_1_eco_place.odb ECO_DEF=$(ECO_ROUTE_DIR)/unrouted.def openroad -exit -no_init \
	  -threads $(THREADS) -log $(ECO_ROUTE_DIR)/logs/unroute.log flow/eco_unroute.tcl > $(ECO_ROUTE_DIR)/logs/unroute.out 2>&1 \
	  || (tail -3 $(ECO_ROUTE_DIR)/logs/unroute.log; false)
	$(PNR_ENV) ECO_LEFS="$(STREAM_LEFS)" ECO_DEF=$(ECO_ROUTE_DIR)/unrouted.def ECO_OUT=$(ECO_ROUTE_DIR)/6_1_grt.odb \
	  openroad -exit -no_init -threads $(THREADS) -log $(ECO_ROUTE_DIR)/logs/regrt.log flow/eco_regrt.tcl \
	  > $(ECO_ROUTE_DIR)/logs/regrt.out 2>&1 || (tail -3 $(ECO_ROUTE_DIR)/logs/regrt.log; false)
	grep "^eco unroute" $(ECO_ROUTE_DIR)/logs/unroute.log $(ECO_ROUTE_DIR)/logs/regrt.log
ifeq ($(ECO_ROUTE_DISTRIBUTED),1)
	$(PNR_ENV) BUILD_DIR=$(ECO_ROUTE_DIR) flow/detail_route.sh $(ECO_ROUTE_THREADS) $(ECO_ROUTE_DIR)/logs \
	  || (grep "Error" $(ECO_ROUTE_DIR)/logs/6_route*.log; false)
else
	$(PNR_ENV) BUILD_DIR=$(ECO_ROUTE_DIR) THREADS=$(ECO_ROUTE_THREADS) openroad -exit -no_init -threads $(ECO_ROUTE_THREADS) \
	  -log $(ECO_ROUTE_DIR)/logs/6_route.log flow/detail_route.tcl > $(ECO_ROUTE_DIR)/logs/6_route.out 2>&1 \
	  || (grep "Error" $(ECO_ROUTE_DIR)/logs/6_route.log; false)
endif
	grep "DRT-0199\|Number of violations" $(ECO_ROUTE_DIR)/logs/6_route.log | tail -2
	violations=$$(grep "Number of violations" $(ECO_ROUTE_DIR)/logs/6_route.log | tail -1 | sed 's/.*= *\([0-9]*\).*/\1/'); \
	  test "$$violations" = 0 || { echo "eco route: '$$violations' violations left"; exit 1; }
	mv $(ECO_ROUTE_DIR)/6_route.odb $(PNR_DIR)/6_2_eco.odb

$(PNR_DIR)/stamps/eco_report: $(PNR_DIR)/6_2_eco.spef flow/route_eco_report.tcl flow/route_eco_timing.tcl FORCE
	$(stamp)

$(PNR_DIR)/reports/6_2_eco_electrical.rpt: $(PNR_DIR)/stamps/eco_report
	$(ROUTE_ECO_ENV) openroad -exit -no_init -threads $(ECO_THREADS) -log $(PNR_DIR)/logs/6_2_eco_report.log \
	  flow/route_eco_report.tcl > $(PNR_DIR)/logs/6_2_eco_report.out 2>&1 || (rm -f $@; false)
	grep "^eco after" $(PNR_DIR)/logs/6_2_eco_report.log

# FILL, DATABASE, NETLIST
# The finished design is the post-route ECO's database. ROUTE_ECO=0 finishes
# the routed database as it is, without the ECO.
ROUTE_ECO ?= 1
FINISH_SOURCE := $(if $(filter 1,$(ROUTE_ECO)),6_2_eco.odb,6_route.odb)

$(PNR_DIR)/stamps/finish: $(PNR_DIR)/$(FINISH_SOURCE) $(PNR_DIR)/6_route.odb $(FLOW_SDC) flow/finish.tcl FORCE
	$(stamp)

$(FINAL_DIR)/$(DESIGN).odb: $(PNR_DIR)/stamps/finish
	@mkdir -p $(FINAL_DIR)
	$(PNR_ENV) FINISH_ODB=$(FINISH_SOURCE) $(OPENROAD) -log $(PNR_DIR)/logs/7_finish.log flow/finish.tcl > $(PNR_DIR)/logs/7_finish.out 2>&1 \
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
# run, the virus IR ECO on the final database and its sign-off as pdec_eco),
# and the project's own checks follow on both databases, whatever the
# verdicts.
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
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

signoff-frozen:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-eco-level:
	status=0; \
	signoff run signoff/$(DESIGN)_virus.toml --only power,ir -j $(ECO_LEVEL_CORES) || status=1; \
	$(MAKE) eco || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(ECO_LEVEL_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
