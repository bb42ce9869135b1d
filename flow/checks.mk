# Own checks on the final database and netlist

FINAL_ODB      ?= $(BUILD)/$(DESIGN)/final/$(DESIGN).odb
FINAL_NETLIST  ?= $(BUILD)/$(DESIGN)/final/$(DESIGN).v
FLOORPLAN_ODB  ?= $(BUILD)/$(DESIGN)/2_floorplan.odb
CHECK_DIR      ?= $(BUILD)/checks
CHECK_LOGS      = $(CHECK_DIR)/logs
CHECK_THREADS  ?= 3
REGFILE_MODEL  := rtl/models/fakeregfile_64x64.v

# Parasitics come from the routed database. Before routing, CHECK_SPEF=estimate
# times the wires from placement, and every report says so.
CHECK_SPEF     ?= $(CHECK_DIR)/$(DESIGN).spef
SPEF_NEEDED     = $(filter-out estimate,$(CHECK_SPEF))

CHECK_ENV       = CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=$(CHECK_DIR) THREADS=$(CHECK_THREADS)
CHECK_OPENROAD  = openroad -exit -no_init -threads $(CHECK_THREADS)

OWN_CHECKS     := vt-mix clock-skew shift-timing reset-sim outline-check power-check input-toggle dictionary-reads \
                  delta-lanes ir-margin scan-check scan-shift

.PHONY: own-checks own-checks-eco own-checks-negative $(OWN_CHECKS) $(addsuffix -negative,$(OWN_CHECKS))

# ALL CHECKS
# Every check runs even after one has failed, and the last line counts them.
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check SCAN_CHECK_ODB=$(FINAL_ODB) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# CHECKS ON THE ECO DATABASE
# The virus ECO's database is the source of the hand-off views, so the checks
# that read a database or its netlist run on it as well, in a folder of their
# own. The power check is left out: the ECO adds supply metal only, so the
# cells and signal wires that it times are the frozen design's.
ECO_CHECKS := vt-mix clock-skew shift-timing reset-sim outline-check scan-check scan-shift

own-checks-eco:
	@failed=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check CHECK_DIR=$(BUILD)/checks_eco \
	    FINAL_ODB=$(ECO_FINAL)/$(DESIGN).odb FINAL_NETLIST=$(ECO_FINAL)/$(DESIGN).v \
	    SCAN_CHECK_ODB=$(ECO_FINAL)/$(DESIGN).odb SCAN_LOGS=$(BUILD)/checks_eco/logs \
	    SCAN_WORK=$(BUILD)/checks_eco/scan_shift || failed=$$((failed + 1)); \
	done; \
	echo "own-checks-eco: $$(( $(words $(ECO_CHECKS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# Each negative target plants one fault and passes only when its check fails
# on it for that reason.
own-checks-negative:
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check-negative SCAN_CHECK_ODB=$(FINAL_ODB) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "own-checks-negative: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# A check passes on exit 0 with its PASS line. $(1) is the verdict's name,
# $(2) the command, $(3) the prefix of the lines to show.
define run_check
	@mkdir -p $(CHECK_LOGS)
	@$(2) > $(CHECK_LOGS)/$@.log 2>&1; status=$$?; grep -E '^($(3)|$(1) )' $(CHECK_LOGS)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(1) PASS' $(CHECK_LOGS)/$@.log; then \
	  grep -q '^$(1) FAIL' $(CHECK_LOGS)/$@.log || echo "$(1) FAIL: the check did not finish, see $(CHECK_LOGS)/$@.log"; \
	  exit 1; fi
endef

# A negative run passes when the check fails and its log holds the expected
# line. $(1) is the command, $(2) that line.
define run_negative
	@mkdir -p $(CHECK_LOGS)
	@if $(1) > $(CHECK_LOGS)/$@.log 2>&1; then \
	  echo "$@: FAIL, the check passed on the planted fault"; exit 1; fi; \
	if grep -E -m1 '$(2)' $(CHECK_LOGS)/$@.log; then echo "$@: PASS"; \
	else echo "$@: FAIL, the check failed for another reason, see $(CHECK_LOGS)/$@.log"; exit 1; fi
endef

# PARASITICS
# The timing and power checks extract the final database once, and fail with
# their own line when that is not possible.
define need_parasitics
	@$(if $(SPEF_NEEDED),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(SPEF_NEEDED) \
	  || { echo "$(1) FAIL: no parasitics for $(FINAL_ODB)"; exit 1; },true)
endef

$(CHECK_DIR)/$(DESIGN).spef: $(FINAL_ODB) flow/checks/extract.tcl
	@mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$@.tmp THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) flow/checks/extract.tcl > $(CHECK_LOGS)/extract.log 2>&1 \
	  || (grep '^extract:' $(CHECK_LOGS)/extract.log; tail -3 $(CHECK_LOGS)/extract.log; rm -f $@.tmp; false)
	mv $@.tmp $@

# VT MIX
vt-mix:
	$(call run_check,VT MIX,openroad -python -exit flow/checks/vt_mix.py $(FINAL_ODB),vt_mix:)

vt-mix-negative:
	$(call run_negative,openroad -python -exit flow/checks/vt_mix.py $(FINAL_ODB) --swap-to-slvt 50,^VT MIX FAIL: SLVT)

# CLOCK SKEW AND INSERTION
# SS, TT and FF, each in a session of its own.
clock-skew:
	$(call need_parasitics,CLOCK SKEW)
	@mkdir -p $(CHECK_LOGS)
	@failed=""; for corner in SS TT FF; do \
	  CORNER=$$corner LATE_CLOCK_CELLS=0 FUNC_SDC=constraints/$(DESIGN)_func.sdc $(CHECK_ENV) \
	    $(CHECK_OPENROAD) flow/checks/clock_skew.tcl > $(CHECK_LOGS)/clock_skew_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep '^clock_skew:' $(CHECK_LOGS)/clock_skew_$$corner.log \
	    || echo "clock_skew: $$corner did not finish, see $(CHECK_LOGS)/clock_skew_$$corner.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "CLOCK SKEW FAIL:$$failed"; exit 1; fi; echo "CLOCK SKEW PASS: SS, TT and FF"

clock-skew-negative:
	$(call need_parasitics,CLOCK SKEW)
	$(call run_negative,CORNER=SS LATE_CLOCK_CELLS=2 FUNC_SDC=constraints/$(DESIGN)_func.sdc $(CHECK_ENV) \
	  $(CHECK_OPENROAD) flow/checks/clock_skew.tcl,^clock_skew: SS: skew .* over 50 ps.*clock from late_clock_)

# SHIFT TIMING BEHIND CLOCK GATES
# The negative run holds scan_en at 1, as the shift mode's SDC does, which
# leaves the scan inputs behind the clock gates without a check.
shift-timing:
	$(call need_parasitics,SHIFT TIMING)
	@mkdir -p $(CHECK_LOGS)
	@failed=""; for corner in SS FF; do \
	  CORNER=$$corner HOLD_SCAN_EN=0 SHIFT_SDC=constraints/$(DESIGN)_shift.sdc $(CHECK_ENV) \
	    $(CHECK_OPENROAD) flow/checks/shift_timing.tcl > $(CHECK_LOGS)/shift_timing_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep '^shift_timing:' $(CHECK_LOGS)/shift_timing_$$corner.log \
	    || echo "shift_timing: $$corner did not finish, see $(CHECK_LOGS)/shift_timing_$$corner.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "SHIFT TIMING FAIL:$$failed"; exit 1; fi; echo "SHIFT TIMING PASS: SS and FF"

shift-timing-negative:
	$(call need_parasitics,SHIFT TIMING)
	$(call run_negative,CORNER=FF HOLD_SCAN_EN=1 SHIFT_SDC=constraints/$(DESIGN)_shift.sdc $(CHECK_ENV) \
	  $(CHECK_OPENROAD) flow/checks/shift_timing.tcl,^shift_timing: FF hold .* [1-9][0-9]* unchecked)

# RESET SIMULATION
reset-sim:
	$(call run_check,RESET SIM,$(PYTHON) flow/checks/reset_sim.py $(FINAL_NETLIST) --top $(DESIGN) \
	  --work $(CHECK_DIR)/reset_sim --model $(REGFILE_MODEL),reset_sim:)

reset-sim-negative:
	$(call run_negative,$(PYTHON) flow/checks/reset_sim.py $(FINAL_NETLIST) --top $(DESIGN) \
	  --work $(CHECK_DIR)/reset_sim_negative --model $(REGFILE_MODEL) --lose-reset s_axis_tready,^RESET SIM FAIL: unknown after reset: s_axis_tready)

# OUTLINE, PINS AND UTILISATION
# The floorplan check covers the 4:1 die, the pin edges and the utilisation at
# the floorplan stage, and is run here on the final database.
outline-check:
	@mkdir -p $(CHECK_LOGS)
	@openroad -python -exit flow/check_floorplan.py $(FLOORPLAN_ODB) $(FINAL_ODB) $(FLOORPLAN_WAIVERS) > $(CHECK_LOGS)/$@.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|WAIVED|check_floorplan:) ' $(CHECK_LOGS)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q '^check_floorplan: [0-9]* passed, 0 failed' $(CHECK_LOGS)/$@.log; then \
	  echo "OUTLINE CHECK FAIL: see $(CHECK_LOGS)/$@.log"; exit 1; fi; echo "OUTLINE CHECK PASS"

outline-check-negative:
	$(call run_negative,openroad -python -exit flow/check_floorplan.py $(FLOORPLAN_ODB) $(FINAL_ODB) $(FLOORPLAN_WAIVERS) --flip-one-macro,^FAIL macros/)

# VIRUS POWER
# Every bench run and the model's heavy streams against the virus. The
# negative run takes the stall_both run as the virus, which must then lose to
# the others. It reuses the positive run's power table.
power-check:
	$(call need_parasitics,POWER CHECK)
	$(call run_check,POWER CHECK,$(PYTHON) flow/checks/power_check.py $(FINAL_NETLIST) --odb $(FINAL_ODB) \
	  --spef $(CHECK_SPEF) --work $(CHECK_DIR)/power --report $(CHECK_DIR)/power.txt --threads $(CHECK_THREADS),power_check:)

power-check-negative:
	$(call run_negative,$(PYTHON) flow/checks/power_check.py $(FINAL_NETLIST) --odb $(FINAL_ODB) \
	  --spef $(CHECK_SPEF) --work $(CHECK_DIR)/power --report $(CHECK_DIR)/power_negative.txt \
	  --virus stall_both --reuse,^power_check: stall_both draws .* not more than)

.PHONY: input-toggle input-toggle-negative dictionary-reads dictionary-reads-negative ir-margin ir-margin-negative

# VIRUS INPUT TOGGLES
# Reads the activity that power-check recorded for the virus on the final
# netlist. The negative run reads the workload's, whose outputs are never held.
POWER_WORK ?= $(CHECK_DIR)/power

input-toggle:
	$(call run_check,INPUT TOGGLE,$(PYTHON) flow/checks/input_toggle.py $(POWER_WORK)/virus.saif,input_toggle:)

input-toggle-negative:
	$(call run_negative,$(PYTHON) flow/checks/input_toggle.py $(POWER_WORK)/workload.saif,^INPUT TOGGLE FAIL: .*tready)

# VIRUS DICTIONARY READS AND NESTING
# The bench's virus run on the RTL with the read checker attached, which also
# counts the meta words of each list level. The negative run forces off one
# read of copy 1 in the middle of a window.
READS_DIR     = $(CHECK_DIR)/dictionary_reads
BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
READS_SOURCES = flow/checks/power_top.sv tb/pdec_tb_dictionary_reads.sv $(BENCH_FILES) $(RTL_FILES) \
                flow/checks/icg_model.v flow/checks/fakeram_models.v $(REGFILE_MODEL)

$(READS_DIR)/sim: $(READS_SOURCES)
	@mkdir -p $(CHECK_LOGS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DRTL_DESIGN \
	  --top-module power_top --Mdir $(READS_DIR) -o sim --build-jobs $(CHECK_THREADS) $(READS_SOURCES) \
	  > $(CHECK_LOGS)/dictionary_reads_build.log 2>&1 || (tail -5 $(CHECK_LOGS)/dictionary_reads_build.log; false)

dictionary-reads: $(READS_DIR)/sim
	@mkdir -p $(CHECK_LOGS)
	@$(READS_DIR)/sim +test=virus > $(CHECK_LOGS)/$@.log 2>&1; \
	grep -E '^(dictionary reads:|DICTIONARY READS |meta words:|NESTING |BENCH )' $(CHECK_LOGS)/$@.log; \
	if ! grep -q '^BENCH PASS' $(CHECK_LOGS)/$@.log || ! grep -q '^DICTIONARY READS PASS' $(CHECK_LOGS)/$@.log \
	  || grep -q '^NESTING FAIL' $(CHECK_LOGS)/$@.log; then \
	  grep -q '^DICTIONARY READS FAIL' $(CHECK_LOGS)/$@.log || echo "DICTIONARY READS FAIL: the virus run did not pass, see $(CHECK_LOGS)/$@.log"; \
	  exit 1; fi

dictionary-reads-negative: $(READS_DIR)/sim
	$(call run_negative,$(READS_DIR)/sim +test=virus +drop_dictionary_read=200,^DICTIONARY READS FAIL: only copies 101 read)

# DELTA PACE AT SIX LANES
# The bench's six-lane delta cases, block by block, on a build with LANES at
# 6. The bench sets no parameter of the design, so the build takes a copy of
# rtl/pdec.sv with its default changed. The negative run plays the walk case
# with the limit of its first block span one cycle short.
LANES_DIR      = $(CHECK_DIR)/delta_lanes
LANES_RTL      = $(patsubst rtl/pdec.sv,$(LANES_DIR)/pdec.sv,$(RTL_FILES))
LANES_SOURCES  = $(BENCH_FILES) $(LANES_RTL) flow/checks/icg_model.v flow/checks/fakeram_models.v $(REGFILE_MODEL)
DELTA_LANES_RUN ?= +test=delta_six_lanes

$(LANES_DIR)/pdec.sv: rtl/pdec.sv
	@mkdir -p $(LANES_DIR)
	sed 's/parameter int LANES = 3/parameter int LANES = 6/' $< > $@.tmp
	grep -q 'parameter int LANES = 6' $@.tmp
	mv $@.tmp $@

$(LANES_DIR)/sim: $(LANES_SOURCES)
	@mkdir -p $(CHECK_LOGS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pdec_tb --Mdir $(LANES_DIR) -o sim --build-jobs $(CHECK_THREADS) $(LANES_SOURCES) \
	  > $(CHECK_LOGS)/delta_lanes_build.log 2>&1 || (tail -5 $(CHECK_LOGS)/delta_lanes_build.log; false)

delta-lanes: $(LANES_DIR)/sim
	@mkdir -p $(CHECK_LOGS)
	@$(LANES_DIR)/sim $(DELTA_LANES_RUN) > $(CHECK_LOGS)/$@.log 2>&1; \
	grep -E '^(case |BENCH )' $(CHECK_LOGS)/$@.log; \
	if grep -q '^BENCH PASS' $(CHECK_LOGS)/$@.log; then echo "DELTA LANES PASS"; \
	else echo "DELTA LANES FAIL: a six-lane delta case missed a limit or did not finish, see $(CHECK_LOGS)/$@.log"; exit 1; fi

SHORT_SPAN_RUN = +test=stream +stream=delta_six_lane_walk_pace +case_root=$(LANES_DIR)/short_span/

delta-lanes-negative: $(LANES_DIR)/sim
	@rm -rf $(LANES_DIR)/short_span
	@$(PYTHON) -m model.make_cases delta_six_lane_walk_pace --folder $(LANES_DIR)/short_span --lower-span 0 > /dev/null
	$(call run_negative,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory delta-lanes \
	  DELTA_LANES_RUN="$(SHORT_SPAN_RUN)",^case delta_six_lane_walk_pace: page 0 block 0 takes 24 cycles .* limit of 23)

# STATIC DROP AT THE MARGIN LOAD
# Reads the power and ir results of the frozen design at the workload and of
# the ECO under the virus. The negative run treats the first report as
# lacking its ir section.
IR_SIGNOFF     ?= $(BUILD)/signoff/$(DESIGN)
IR_ECO_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)_eco

ir-margin:
	$(call run_check,IR MARGIN,sh -c 'status=0; for run in $(IR_SIGNOFF) $(IR_ECO_SIGNOFF); do \
	  $(PYTHON) flow/checks/ir_margin.py $$run || status=1; done; exit $$status',ir_margin:)

ir-margin-negative:
	$(call run_negative,$(PYTHON) flow/checks/ir_margin.py $(IR_SIGNOFF) --drop-section ir,^IR MARGIN FAIL: .* has no ir section)
