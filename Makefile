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

# The top reads the partition as an abstract, the routed partition's LEF.
# CI, which has no routed partition, places the top on a preliminary one
# written from the partition's floorplan (PARTITION_LEF=$(PRELIM_LEF)).
# Outline and pins are fixed there, and the abstract was the same byte for
# byte as one from the placed partition, so the top's placement can run
# beside the partition's.
PRELIM_LEF := $(BUILD)/cfr_top/prelim/cfr_partition.lef
PARTITION_LEF ?= $(BUILD)/cfr_partition/views/cfr_partition.lef
FLOORPLAN_EXTRA_cfr_top := $(PARTITION_LEF)
IMAGE_ARGS_cfr_top = --lef $(PARTITION_LEF) --width 1600 \
	$(addprefix --block-def cfr_partition=,$(firstword $(wildcard $(BUILD)/cfr_partition/final.def $(BUILD)/cfr_partition/3_place.def)))
CHECK_SCRIPT_cfr_partition := scripts/check_floorplan.tcl
CHECK_SCRIPT_cfr_top := scripts/check_floorplan_top.tcl

# stage inputs beyond the previous stage's result
FLOW_LIB := $(wildcard flow/lib/*.tcl)
STAGE_LIB := flow/lib/stage.tcl flow/lib/platform.tcl flow/lib/reports.tcl
# floorplan and placement read no repair or clock procedures
PLACE_LIB := $(STAGE_LIB) flow/lib/scan.tcl
SYNTH_INPUTS = flow/synth.tcl flow/abc_speed.script $(SRAM_LIBS) $(RTL_FILES_$(1))
SYNTH_REPORT_INPUTS = $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth_stat.json scripts/synth_cells.py \
	flow/synth_timing.tcl $(STAGE_LIB) flow/$(1)/setup.tcl $(call CONSTRAINTS,$(1))
CONSTRAINTS = constraints/$(1).sdc constraints/$(1)_scan.sdc
FLOORPLAN_INPUTS = $(BUILD)/$(1)/synth.v $(PLACE_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(call CONSTRAINTS,$(1)) $(FLOORPLAN_EXTRA_$(1))
PLACE_INPUTS = $(BUILD)/$(1)/2_floorplan.odb $(PLACE_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(call CONSTRAINTS,$(1)) scripts/layout_image.py
CTS_INPUTS = $(BUILD)/$(1)/3_place.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(call CONSTRAINTS,$(1)) $(SRAM_LIBS)
GRT_INPUTS = $(BUILD)/$(1)/4_cts.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/global_route.tcl $(call CONSTRAINTS,$(1)) $(SRAM_LIBS)
ROUTE_INPUTS = $(BUILD)/$(1)/5_1_global_route.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/route.tcl $(call CONSTRAINTS,$(1)) $(SRAM_LIBS)
ECO_INPUTS = $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.spef $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
	$(call CONSTRAINTS,$(1)) $(SRAM_LIBS)
# The database that finish reads. The partition's timing ECO (5_2_eco)
# swaps threshold-voltage flavours on the routed database. The top's goes
# on to a hold and slew stage with resized and new delay cells
# (5_3_eco_route): in r20 it took sign-off's hold at FF from -15.1 ps on
# 745 endpoints to -3.4 ps on 35, and sign-off's routing check found only
# the route stage's one short, while the detailed router's own report
# kept 585 markers against the supply rails (record r20). A window stage
# (5_4_eco_window) then chooses again the delay cells on each register
# input that misses hold or setup (record r26).
FINAL_SOURCE_cfr_partition := 5_2_eco
FINAL_SOURCE_cfr_top := 5_4_eco_window
FINAL_INPUTS = $(BUILD)/$(1)/$(FINAL_SOURCE_$(1)).odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/finish.tcl $(call CONSTRAINTS,$(1)) \
	$(SRAM_LIBS) scripts/stream_gds.py scripts/layout_image.py
VIEWS_INPUTS = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(FLOW_LIB) flow/$(1)/setup.tcl flow/views.tcl \
	$(call CONSTRAINTS,$(1)) $(SRAM_LIBS)

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
TOOL_ENV = env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_LIB_DIR=$(BUILD)/sram NUM_THREADS=$(NUM_THREADS) PARTITION_LEF=$(PARTITION_LEF)

.DELETE_ON_ERROR:
.PHONY: all FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level)) \
	cts-cfr_partition route-cfr_partition eco-cfr_partition final-cfr_partition views-cfr_partition

all: place-cfr_partition place-cfr_top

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

$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call CTS_INPUTS,$*)

$(BUILD)/%/grt.stamp: $(BUILD)/%/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call GRT_INPUTS,$*)

$(BUILD)/%/route.stamp: $(BUILD)/%/5_1_global_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call ROUTE_INPUTS,$*)

$(BUILD)/%/eco.stamp: $(BUILD)/%/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call ECO_INPUTS,$*)

.SECONDEXPANSION:
$(BUILD)/%/final.stamp: $(BUILD)/%/$$(FINAL_SOURCE_$$*).odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call FINAL_INPUTS,$*)

$(BUILD)/%/views.stamp: $(BUILD)/%/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call VIEWS_INPUTS,$*)

$(BUILD)/%/check.stamp: $(BUILD)/%/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/$*/3_place.odb $(CHECK_SCRIPT_$*) flow/$*/setup.tcl

$(BUILD)/cfr_top/floorplan.stamp: $(PARTITION_LEF)

# preliminary partition abstract
$(PRELIM_LEF): $(BUILD)/cfr_partition/2_floorplan.odb flow/cfr_top/abstract.tcl
	@mkdir -p $(@D) $(BUILD)/cfr_top/logs
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(OPENROAD) -log $(BUILD)/cfr_top/logs/prelim_abstract.log flow/cfr_top/abstract.tcl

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
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/3_place.def $(@D)/reports/3_place.png $(IMAGE_ARGS_$*)

# clock tree, SRAM clocks, setup and hold repair at both corners
$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	$(call TOOL_ENV,$*) $(OPENROAD) -log $(@D)/logs/4_cts.log flow/$*/clock.tcl

# global route and repair on its parasitics
$(BUILD)/%/5_1_global_route.odb: $(BUILD)/%/grt.stamp
	$(call TOOL_ENV,$*) $(OPENROAD) -log $(@D)/logs/5_1_global_route.log flow/$*/global_route.tcl

# detailed route and extraction
$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	$(call TOOL_ENV,$*) $(OPENROAD) -log $(@D)/logs/5_route.log flow/$*/route.tcl

# timing ECO: flavour swaps on the route stage's parasitics, no new routing
$(BUILD)/%/5_2_eco.odb: $(BUILD)/%/eco.stamp
	$(call TOOL_ENV,$*) $(OPENROAD) -log $(@D)/logs/5_2_eco.log flow/$*/eco.tcl

# fill, final database, netlist, parasitics and GDS
$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call TOOL_ENV,$*) FINAL_SOURCE=$(FINAL_SOURCE_$*) $(OPENROAD) -log $(@D)/logs/6_final.log flow/$*/finish.tcl
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --allow-empty 'fake.*' --top $* $(@D)/final.def $(@D)/final.gds > $(@D)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(@D)/logs/6_gds.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/final.def $(@D)/reports/final.png

$(BUILD)/%/final.gds $(BUILD)/%/final.v $(BUILD)/%/final.def $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# Timing views for the top, one session a corner: a session with several
# corners loaded gives every view the slow clock-to-output.
VIEW_CORNERS := slow typical fast
$(BUILD)/%/views/done: $(BUILD)/%/views.stamp
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  $(call TOOL_ENV,$*) VIEW_CORNER=$$corner $(OPENROAD) -log $(@D)/../logs/7_views_$$corner.log flow/views.tcl || exit 1; \
	done
	@touch $@

# floorplan and scan targets on the placed database
$(BUILD)/%/reports/check_floorplan.txt: $(BUILD)/%/check.stamp
	$(call TOOL_ENV,$*) CHECK_DB=$(BUILD)/$*/3_place.odb $(OPENROAD) -log $(@D)/../logs/check_floorplan.log $(CHECK_SCRIPT_$*)
	@cp $(@D)/../logs/check_floorplan.log $@

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v $(BUILD)/$(level)/reports/synth_timing.txt))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/reports/synth_timing.txt $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval check-$(level): $(BUILD)/$(level)/reports/check_floorplan.txt))
cts-cfr_partition: $(BUILD)/cfr_partition/4_cts.odb
route-cfr_partition: $(BUILD)/cfr_partition/5_route.odb
eco-cfr_partition: $(BUILD)/cfr_partition/5_2_eco.odb
final-cfr_partition: $(BUILD)/cfr_partition/final.odb
views-cfr_partition: $(BUILD)/cfr_partition/views/done

# the top from its clock tree to GDS
include flow/cfr_top/rules.mk

# Stage results are kept when a later stage fails.
.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb $(BUILD)/%/synth.stamp \
	$(BUILD)/%/synth_report.stamp $(BUILD)/%/floorplan.stamp $(BUILD)/%/place.stamp $(BUILD)/%/check.stamp \
	$(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_global_route.odb $(BUILD)/%/5_route.odb $(BUILD)/%/5_2_eco.odb $(BUILD)/%/5_3_eco_route.odb \
	$(BUILD)/%/final.odb $(BUILD)/%/cts.stamp $(BUILD)/%/grt.stamp $(BUILD)/%/route.stamp $(BUILD)/%/eco.stamp \
	$(BUILD)/%/final.stamp $(BUILD)/%/views.stamp $(BUILD)/%/eco_route.stamp

clean-%:
	rm -rf $(BUILD)/$*

# Own checks: scan shift through the partition's chains on its placed
# netlist (in CI) and on its routed one, through the top's chains on the
# top's routed netlist, and four-state reset of the top's RTL
.PHONY: scan-cfr_partition scan-cfr_partition-final reset-check

$(BUILD)/own_checks/%_place.v: $(BUILD)/%/3_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl

$(BUILD)/own_checks/%_final.v: $(BUILD)/%/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl

scan-cfr_partition: $(BUILD)/own_checks/cfr_partition_place.v
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(BUILD)/cfr_partition/reports/scan_chains.txt \
	  --out $(BUILD)/own_checks/scan_cfr_partition --threads $(NUM_THREADS)

scan-cfr_partition-final: $(BUILD)/own_checks/cfr_partition_final.v
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(BUILD)/cfr_partition/reports/scan_chains.txt \
	  --out $(BUILD)/own_checks/scan_cfr_partition_final --threads $(NUM_THREADS)

# The top's chains on its routed netlist, with the delay cells and the
# flavours of the ECO stages, each partition in them replaced by a model
# of its chains at the lengths and parities that scan-cfr_partition-final
# measured on the routed partition
.PHONY: scan-cfr_top
scan-cfr_top: $(BUILD)/own_checks/cfr_top_final.v scan-cfr_partition-final
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(BUILD)/cfr_top/reports/scan_chains.txt \
	  --partition-figures $(BUILD)/own_checks/scan_cfr_partition_final/chain_figures.json \
	  --out $(BUILD)/own_checks/scan_cfr_top --threads $(NUM_THREADS)

reset-check:
	$(PYTHON) scripts/reset_check.py --out $(BUILD)/own_checks/reset_check --threads $(NUM_THREADS)

# Own check on each routed level: SLVT share, which sign-off does not
# measure. The top counts its own cells, not the partitions'.
.PHONY: slvt-cfr_partition slvt-cfr_top own-checks-cfr_partition
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define slvt_rule
slvt-$(1): $(BUILD)/$(1)/final.odb
	@mkdir -p $(BUILD)/own_checks
	$(PYTHON) scripts/slvt_share.py $(BUILD)/$(1)/final.def $(CELL_LEFS) > $(BUILD)/own_checks/slvt_$(1).txt; \
	  status=$$$$?; cat $(BUILD)/own_checks/slvt_$(1).txt; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call slvt_rule,$(level))))

own-checks-cfr_partition: slvt-cfr_partition

# Flat timing of the top with every partition copy from its routed netlist
# and parasitics, at both corners in both modes, one sta session each
PARTITION_NETLIST ?= $(BUILD)/cfr_partition/final.v
PARTITION_SPEF ?= $(BUILD)/cfr_partition/final.spef
.PHONY: flat-timing
flat-timing: $(BUILD)/cfr_top/final.odb $(PARTITION_NETLIST) $(PARTITION_SPEF)
	@mkdir -p $(BUILD)/own_checks
	status=0; for corner in slow fast; do for mode in func shift; do \
	  $(call TOOL_ENV,cfr_top) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_TOP_NETLIST=$(BUILD)/cfr_top/final.v FLAT_TOP_SPEF=$(BUILD)/cfr_top/final.spef \
	    FLAT_PARTITION_NETLIST=$(PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(PARTITION_SPEF) \
	    FLAT_REPORT=$(BUILD)/own_checks/flat_timing_$${corner}_$$mode.txt \
	    sta -exit -no_init -no_splash -threads $(NUM_THREADS) scripts/flat_timing.tcl \
	    > $(BUILD)/own_checks/flat_timing_$${corner}_$$mode.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/own_checks/flat_timing_$${corner}_$$mode.log; \
	done; done; exit $$status

# Sign-off of the routed partition in every mode, and the hand-off views
.PHONY: signoff-cfr_partition handoff-cfr_partition signoff
signoff-cfr_partition: $(BUILD)/cfr_partition/final.odb
	signoff run signoff/cfr_partition.toml -j $(NUM_THREADS) --out $(BUILD)/signoff/cfr_partition

HANDOFF := $(BUILD)/handoff
handoff-cfr_partition: $(BUILD)/cfr_partition/views/done
	@mkdir -p $(HANDOFF)/cfr_partition
	cp $(BUILD)/cfr_partition/final.gds $(BUILD)/cfr_partition/final.v $(BUILD)/cfr_partition/final.spef \
	  $(BUILD)/cfr_partition/views/*.lef $(BUILD)/cfr_partition/views/*.lib $(HANDOFF)/cfr_partition/
	cp constraints/cfr_partition.sdc constraints/cfr_partition_scan.sdc $(HANDOFF)/cfr_partition/

.PHONY: signoff-cfr_top handoff-cfr_top
signoff-cfr_top: $(BUILD)/cfr_top/final.odb
	signoff run signoff/cfr_top.toml -j $(NUM_THREADS) --out $(BUILD)/signoff/cfr_top

handoff-cfr_top: $(BUILD)/cfr_top/views/done
	@mkdir -p $(HANDOFF)/cfr_top
	cp $(BUILD)/cfr_top/final.gds $(BUILD)/cfr_top/final.v $(BUILD)/cfr_top/final.spef \
	  $(BUILD)/cfr_top/views/*.lef $(BUILD)/cfr_top/views/cfr_top_*.lib $(HANDOFF)/cfr_top/
	cp constraints/cfr_top.sdc constraints/cfr_top_scan.sdc $(HANDOFF)/cfr_top/

# Every level and both revisions (1.02 GHz and the 1.0625 GHz ECO) from a
# clean checkout to GDS, through sign-off and the own
# checks. A level that fails sign-off stops make: run it with -k to see
# every result.
signoff: signoff-cfr_partition own-checks-cfr_partition scan-cfr_partition reset-check handoff-cfr_partition \
	signoff-cfr_top slvt-cfr_top scan-cfr_top flat-timing port-clocks-cfr_top handoff-cfr_top signoff-eco

# test cases from the reference model
.PHONY: cases check
cases:
	$(PYTHON) model/gen_cases.py

# the checks that CI runs
check:
	NUM_THREADS=$(NUM_THREADS) $(PYTHON) scripts/ci_check.py

# the ECO revision at 1.0625 GHz
include flow/eco/rules.mk
