# wasp-cfr implementation flow

NUM_THREADS ?= 4
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
BUILD ?= build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

LEVELS := cfr_partition cfr_top
SRAMS := fakeram7_256x32 fakeregfile_64x64
SRAM_LIBS := $(SRAMS:%=$(BUILD)/sram/%.lib)

design_files = $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
RTL_FILES_cfr_partition ?= $(call design_files,designs/cfr_partition.json)
RTL_FILES_cfr_top ?= $(call design_files,design.json)

# synthesis
SYNTH_VT := LVT RVT
SYNTH_PERIOD_PS := 941
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*
BLACKBOXES_cfr_partition :=
BLACKBOXES_cfr_top := cfr_partition
FLATTEN_cfr_partition := cfr_recip_table*
FLATTEN_cfr_top :=

# stage inputs beyond the previous stage's result
FLOW_LIB := $(wildcard flow/lib/*.tcl)
STAGE_LIB := flow/lib/stage.tcl flow/lib/platform.tcl flow/lib/reports.tcl
SYNTH_INPUTS = flow/synth.tcl flow/abc_speed.script $(SRAM_LIBS) $(RTL_FILES_$(1))
SYNTH_REPORT_INPUTS = $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth_stat.json scripts/synth_cells.py \
	flow/synth_timing.tcl $(STAGE_LIB) flow/$(1)/setup.tcl $(call CONSTRAINTS,$(1))
CONSTRAINTS = constraints/$(1).sdc constraints/$(1)_scan.sdc
FLOORPLAN_INPUTS = $(BUILD)/$(1)/synth.v $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(call CONSTRAINTS,$(1))
PLACE_INPUTS = $(BUILD)/$(1)/2_floorplan.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(call CONSTRAINTS,$(1)) scripts/layout_image.py

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
TOOL_ENV = env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_LIB_DIR=$(BUILD)/sram NUM_THREADS=$(NUM_THREADS)

.DELETE_ON_ERROR:
.PHONY: all FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level))

all: place-cfr_partition synth-cfr_top

# SRAM Liberty without internal power
$(BUILD)/sram/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/sram_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_liberty.py $< $@

# Each stage reruns when the content of its inputs changes: its stamp
# is rewritten only then.
$(BUILD)/%/synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call SYNTH_INPUTS,$*)

$(BUILD)/%/synth_report.stamp: $(BUILD)/%/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call SYNTH_REPORT_INPUTS,$*)

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call FLOORPLAN_INPUTS,$*)

$(BUILD)/%/place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call PLACE_INPUTS,$*)

$(BUILD)/%/check.stamp: $(BUILD)/%/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/$*/3_place.odb scripts/check_floorplan.tcl flow/$*/setup.tcl

# synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp $(SRAM_LIBS)
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call TOOL_ENV,$*) SYNTH_VT="$(SYNTH_VT)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) DONT_USE="$(DONT_USE)" \
	  BLACKBOXES="$(BLACKBOXES_$*)" FLATTEN_MODULES="$(FLATTEN_$*)" RTL_FILES="$(RTL_FILES_$*)" \
	  TIEHI_CELL="TIEHIx1_ASAP7_75t_L H" TIELO_CELL="TIELOx1_ASAP7_75t_L L" BUFFER_CELL="BUFx2_ASAP7_75t_L A Y" \
	  yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl

# cells per unit, and netlist timing with ideal clocks
$(BUILD)/%/reports/synth_timing.txt: $(BUILD)/%/synth_report.stamp
	$(PYTHON) scripts/synth_cells.py $(BUILD)/$*/synth_stat.json $* $(BUILD)/$*/synth_cells.txt $(BLACKBOXES_$*)
	$(call TOOL_ENV,$*) sta -exit -no_init -no_splash -threads $(NUM_THREADS) flow/synth_timing.tcl \
	  > $(BUILD)/$*/logs/1_synth_timing.log 2>&1 || (tail -20 $(BUILD)/$*/logs/1_synth_timing.log; exit 1)

# floorplan, scan flops, pins, taps and grid
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call TOOL_ENV,$*) $(OPENROAD) -log $(@D)/logs/2_floorplan.log flow/$*/floorplan.tcl

# placement, chains and repair
$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call TOOL_ENV,$*) $(OPENROAD) -log $(@D)/logs/3_place.log flow/$*/place.tcl
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/3_place.def $(@D)/reports/3_place.png

# floorplan and scan targets on the placed database
$(BUILD)/%/reports/check_floorplan.txt: $(BUILD)/%/check.stamp
	$(call TOOL_ENV,$*) CHECK_DB=$(BUILD)/$*/3_place.odb $(OPENROAD) -log $(@D)/../logs/check_floorplan.log scripts/check_floorplan.tcl
	@cp $(@D)/../logs/check_floorplan.log $@

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v $(BUILD)/$(level)/reports/synth_timing.txt))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/reports/synth_timing.txt $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval check-$(level): $(BUILD)/$(level)/reports/check_floorplan.txt))

# Stage results are kept when a later stage fails.
.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb $(BUILD)/%/synth.stamp \
	$(BUILD)/%/synth_report.stamp $(BUILD)/%/floorplan.stamp $(BUILD)/%/place.stamp $(BUILD)/%/check.stamp

clean-%:
	rm -rf $(BUILD)/$*

# test cases from the reference model
.PHONY: cases check
cases:
	$(PYTHON) model/gen_cases.py

# the checks that CI runs
check:
	NUM_THREADS=$(NUM_THREADS) $(PYTHON) scripts/ci_check.py
