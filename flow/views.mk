# HAND-OFF VIEWS
# The views are taken from the ECO's final database. VIEWS_SOURCE=$(BUILD)/pdec/final
# takes them from the frozen design instead, into build/pdec/views.
VIEWS_SOURCE ?= $(BUILD)/$(DESIGN)_eco/final
VIEWS_ROOT   := $(patsubst %/final,%,$(VIEWS_SOURCE:%/=%))
VIEWS_DIR    := $(VIEWS_ROOT)/views
VIEWS_WORK   := $(VIEWS_ROOT)/views_work
VIEWS_ODB    := $(VIEWS_SOURCE)/$(DESIGN).odb
VIEWS_GDS    := $(VIEWS_SOURCE)/$(DESIGN).gds
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
                $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
VIEWS_ENV     = QT_QPA_PLATFORM=offscreen THREADS=$(THREADS) VIEWS_ODB=$(VIEWS_ODB)

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# SOURCE DATABASE AND LAYOUT
# The source files are hashed here and never named as prerequisites, so that
# make does not start the stages that build them. A missing database or GDS
# fails the target, and so does a GDS older than its database.
define source_stamp
	@test -f $(1) || { echo "views: $(1) is missing"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum < $(1) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

$(VIEWS_WORK)/stamps/database: FORCE
	$(call source_stamp,$(VIEWS_ODB))

$(VIEWS_WORK)/stamps/layout: FORCE
	$(call source_stamp,$(VIEWS_GDS))
	@test $(VIEWS_GDS) -nt $(VIEWS_ODB) || { echo "views: $(VIEWS_GDS) is older than $(VIEWS_ODB)"; exit 1; }

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_WORK)/stamps/layout
	@mkdir -p $(dir $@)
	cp $(VIEWS_GDS) $@.tmp && mv $@.tmp $@

# ABSTRACT AND NETLIST
$(VIEWS_WORK)/stamps/abstract $(VIEWS_WORK)/stamps/netlist: $(VIEWS_WORK)/stamps/database flow/views.tcl FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_WORK)/stamps/abstract
	@mkdir -p $(dir $@) $(VIEWS_WORK)/logs
	$(VIEWS_ENV) VIEW=abstract VIEWS_OUT=$@.tmp $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/logs/abstract.log 2>&1 \
	  || (tail -3 $(VIEWS_WORK)/logs/abstract.log; rm -f $@.tmp; false)
	mv $@.tmp $@

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_WORK)/stamps/netlist
	@mkdir -p $(dir $@) $(VIEWS_WORK)/logs
	$(VIEWS_ENV) VIEW=netlist VIEWS_OUT=$@.tmp $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/logs/netlist.log 2>&1 \
	  || (tail -3 $(VIEWS_WORK)/logs/netlist.log; rm -f $@.tmp; false)
	mv $@.tmp $@

# PARASITICS
# The kit has one set of extraction rules, so the database is extracted once
# and each corner gets a copy of that SPEF. The extraction stops on a signal
# net without wires.
$(VIEWS_WORK)/stamps/extract: $(VIEWS_WORK)/stamps/database flow/checks/extract.tcl FORCE
	$(stamp)

$(VIEWS_WORK)/$(DESIGN).spef: $(VIEWS_WORK)/stamps/extract
	@mkdir -p $(VIEWS_WORK)/logs
	CHECK_ODB=$(VIEWS_ODB) CHECK_SPEF=$@.tmp THREADS=$(THREADS) \
	  $(OPENROAD) flow/checks/extract.tcl > $(VIEWS_WORK)/logs/extract.log 2>&1 \
	  || (grep '^extract:' $(VIEWS_WORK)/logs/extract.log; tail -3 $(VIEWS_WORK)/logs/extract.log; rm -f $@.tmp; false)
	mv $@.tmp $@

$(VIEW_SPEFS): $(VIEWS_WORK)/$(DESIGN).spef
	@mkdir -p $(dir $@)
	cp $< $@.tmp && mv $@.tmp $@

# CONSTRAINTS
$(VIEWS_WORK)/stamps/sdc_%: constraints/$(DESIGN)_%.sdc FORCE
	$(stamp)

$(VIEW_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_WORK)/stamps/sdc_%
	@mkdir -p $(dir $@)
	cp constraints/$(DESIGN)_$*.sdc $@.tmp && mv $@.tmp $@

# TIMING MODEL SDC
# The models are written from the functional SDC without its driving cells.
# write_timing_model would add the clock driver's delay to every arc, about
# 25 ps, and hold into the block would then look better at the top than it is.
MODEL_SDC := $(VIEWS_WORK)/$(DESIGN)_model.sdc

$(MODEL_SDC): $(VIEWS_WORK)/stamps/sdc_func
	grep -v "^ *set_driving_cell" constraints/$(DESIGN)_func.sdc > $@.tmp
	! grep -n "^[^#]*set_driving_cell" $@.tmp || (rm -f $@.tmp; false)
	mv $@.tmp $@

# TIMING MODELS
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's clock-to-output, which hides
# hold misses at the top.
$(VIEWS_WORK)/stamps/timing_model: $(VIEWS_WORK)/stamps/database $(VIEWS_WORK)/stamps/extract $(MODEL_SDC) \
  flow/views.tcl flow/checks/load.tcl FORCE
	$(stamp)

$(VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/stamps/timing_model $(VIEWS_DIR)/$(DESIGN)_%.spef
	@mkdir -p $(VIEWS_WORK)/logs
	$(VIEWS_ENV) VIEW=$* VIEWS_OUT=$@.tmp VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef VIEWS_SDC=$(MODEL_SDC) \
	  $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/logs/model_$*.log 2>&1 \
	  || (tail -3 $(VIEWS_WORK)/logs/model_$*.log; rm -f $@.tmp; false)
	mv $@.tmp $@
