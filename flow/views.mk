# HAND-OFF VIEWS
VIEWS_DIR    := $(PNR_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc

.PHONY: views

views: $(FINAL_DIR)/$(DESIGN).odb $(VIEW_FILES)

# ABSTRACT
$(PNR_DIR)/stamps/abstract: $(FINAL_DIR)/$(DESIGN).odb flow/views.tcl FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN).lef: $(PNR_DIR)/stamps/abstract
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) VIEW=abstract $(OPENROAD) flow/views.tcl > $(PNR_DIR)/logs/8_abstract.log 2>&1 \
	  || (tail -3 $(PNR_DIR)/logs/8_abstract.log; rm -f $@; false)

# TIMING MODEL SDC
# The models are written from the functional SDC without its driving cell.
# write_timing_model would add that cell to every arc, about 25 ps, and hold
# into the block would look better at the top than it is.
MODEL_SDC := $(PNR_DIR)/$(DESIGN)_model.sdc

$(MODEL_SDC): constraints/$(DESIGN)_func.sdc
	@mkdir -p $(dir $@)
	grep -v "^ *set_driving_cell" $< > $@ && ! grep -n "^[^#]*set_driving_cell" $@ || (rm -f $@; false)

# TIMING MODELS
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's clock-to-output, which hides
# hold misses at the top. VIEWS_SPEF=estimate times the wires from placement,
# only to try the stage out before routing.
VIEWS_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef

$(FINAL_DIR)/$(DESIGN).spef: $(FINAL_DIR)/$(DESIGN).odb

$(PNR_DIR)/stamps/timing_model: $(FINAL_DIR)/$(DESIGN).odb $(filter-out estimate,$(VIEWS_SPEF)) $(MODEL_SDC) \
  flow/views.tcl flow/checks/load.tcl FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(PNR_DIR)/stamps/timing_model
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) VIEW=$* VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(MODEL_SDC) \
	  $(OPENROAD) flow/views.tcl > $(PNR_DIR)/logs/8_model_$*.log 2>&1 \
	  || (tail -3 $(PNR_DIR)/logs/8_model_$*.log; rm -f $@; false)

# CONSTRAINTS
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@ || (rm -f $@; false)
