# cfr_top from the clock tree to GDS, with cfr_partition as a hardened block

# The partition's timing views, one a corner, and its layout. The stages
# read the views of the corners that they time.
PARTITION_VIEW_DIR ?= $(BUILD)/cfr_partition/views
PARTITION_GDS ?= $(BUILD)/cfr_partition/final.gds
TOP_VIEW_CORNERS := slow typical fast
PARTITION_VIEWS := $(TOP_VIEW_CORNERS:%=$(PARTITION_VIEW_DIR)/cfr_partition_%.lib)
TOP_INPUTS := flow/cfr_top/partition_views.tcl flow/cfr_top/hold.tcl flow/cfr_top/constrained.tcl $(PARTITION_VIEWS) $(PARTITION_LEF)
TOP_ENV = $(call TOOL_ENV,cfr_top) PARTITION_VIEW_DIR=$(PARTITION_VIEW_DIR)

$(BUILD)/cfr_partition/views/cfr_partition_%.lib: $(BUILD)/cfr_partition/views/done ;
$(BUILD)/cfr_partition/views/cfr_partition.lef: $(BUILD)/cfr_partition/views/done ;

.PHONY: cts-cfr_top route-cfr_top eco-cfr_top eco-route-cfr_top eco-window-cfr_top final-cfr_top
cts-cfr_top: $(BUILD)/cfr_top/4_cts.odb
route-cfr_top: $(BUILD)/cfr_top/5_route.odb
eco-cfr_top: $(BUILD)/cfr_top/5_2_eco.odb
eco-route-cfr_top: $(BUILD)/cfr_top/5_3_eco_route.odb
eco-window-cfr_top: $(BUILD)/cfr_top/5_4_eco_window.odb
final-cfr_top: $(BUILD)/cfr_top/final.odb

# stamps, with the partition's views and abstract among the inputs
$(BUILD)/cfr_top/cts.stamp: $(BUILD)/cfr_top/3_place.odb $(PARTITION_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call CTS_INPUTS,cfr_top) $(TOP_INPUTS)

$(BUILD)/cfr_top/grt.stamp: $(BUILD)/cfr_top/4_cts.odb $(PARTITION_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call GRT_INPUTS,cfr_top) $(TOP_INPUTS)

$(BUILD)/cfr_top/route.stamp: $(BUILD)/cfr_top/5_1_global_route.odb $(PARTITION_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call ROUTE_INPUTS,cfr_top) $(TOP_INPUTS)

# the ECO times the typical corner too
$(BUILD)/cfr_top/eco.stamp: $(BUILD)/cfr_top/5_route.odb $(PARTITION_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call ECO_INPUTS,cfr_top) $(TOP_INPUTS) $(PARTITION_VIEW_DIR)/cfr_partition_typical.lib

$(BUILD)/cfr_top/eco_route.stamp: $(BUILD)/cfr_top/5_2_eco.odb $(PARTITION_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/cfr_top/5_2_eco.odb $(BUILD)/cfr_top/5_2_eco.spef $(FLOW_LIB) \
	  flow/cfr_top/setup.tcl flow/cfr_top/eco_route.tcl $(call CONSTRAINTS,cfr_top) $(SRAM_LIBS) $(TOP_INPUTS) \
	  $(PARTITION_VIEW_DIR)/cfr_partition_typical.lib

$(BUILD)/cfr_top/eco_window.stamp: $(BUILD)/cfr_top/5_3_eco_route.odb $(PARTITION_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/cfr_top/5_3_eco_route.odb $(BUILD)/cfr_top/5_3_eco_route.spef $(FLOW_LIB) \
	  flow/cfr_top/setup.tcl flow/cfr_top/eco_route.tcl flow/cfr_top/eco_window.tcl $(call CONSTRAINTS,cfr_top) \
	  $(SRAM_LIBS) $(TOP_INPUTS) $(PARTITION_VIEW_DIR)/cfr_partition_typical.lib

$(BUILD)/cfr_top/final.stamp: $(BUILD)/cfr_top/$(FINAL_SOURCE_cfr_top).odb $(PARTITION_VIEWS) $(PARTITION_GDS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call FINAL_INPUTS,cfr_top) $(TOP_INPUTS) $(PARTITION_GDS)

# clock tree balanced to the partitions, setup and hold repair at both corners
$(BUILD)/cfr_top/4_cts.odb: $(BUILD)/cfr_top/cts.stamp
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/4_cts.log flow/cfr_top/clock.tcl

# global route and repair on its parasitics
$(BUILD)/cfr_top/5_1_global_route.odb: $(BUILD)/cfr_top/grt.stamp
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/5_1_global_route.log flow/cfr_top/global_route.tcl

# detailed route and extraction
$(BUILD)/cfr_top/5_route.odb: $(BUILD)/cfr_top/route.stamp
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/5_route.log flow/cfr_top/route.tcl

# timing ECO: flavour swaps on the route stage's parasitics, no new routing
$(BUILD)/cfr_top/5_2_eco.odb: $(BUILD)/cfr_top/eco.stamp
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/5_2_eco.log flow/cfr_top/eco.tcl

# slew ECO: buffers on the nets over the limit, routed incrementally
$(BUILD)/cfr_top/5_3_eco_route.odb: $(BUILD)/cfr_top/eco_route.stamp
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/5_3_eco_route.log flow/cfr_top/eco_route.tcl

# window ECO: the delay cells on each register input that misses hold or
# setup chosen again, resized and new cells routed incrementally (one
# session), then flavours alone on the routed extraction (another)
$(BUILD)/cfr_top/5_4_eco_window.odb: $(BUILD)/cfr_top/eco_window.stamp
	$(TOP_ENV) ECO_WINDOW_STEP=route $(OPENROAD) -log $(@D)/logs/5_4_eco_window.log flow/cfr_top/eco_window.tcl
	$(TOP_ENV) ECO_WINDOW_STEP=flavour $(OPENROAD) -log $(@D)/logs/5_4_eco_window_flavour.log flow/cfr_top/eco_window.tcl

# Fill, final database, netlist and parasitics, and the GDS with the
# partition's own layout under each copy
$(BUILD)/cfr_top/final.odb: $(BUILD)/cfr_top/final.stamp
	$(TOP_ENV) FINAL_SOURCE=$(FINAL_SOURCE_cfr_top) $(OPENROAD) -log $(@D)/logs/6_final.log flow/cfr_top/finish.tcl
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) $(PARTITION_LEF) \
	  --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) --block-gds $(PARTITION_GDS) \
	  --allow-empty 'fake.*' --top cfr_top $(@D)/final.def $(@D)/final.gds > $(@D)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(@D)/logs/6_gds.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/final.def $(@D)/reports/final.png --lef $(PARTITION_LEF) --width 1600 \
	  --block-def cfr_partition=$(BUILD)/cfr_partition/final.def

# Port registers against the mean clock arrival on the routed top, one
# corner a session
.PHONY: port-clocks-cfr_top
port-clocks-cfr_top: $(BUILD)/cfr_top/final.odb
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(TOP_ENV) CHECK_DB=$(BUILD)/cfr_top/final.odb CHECK_SPEF=$(BUILD)/cfr_top/final.spef CHECK_CORNER=$$corner \
	    PORT_CLOCK_WINDOW_PS=30 CHECK_REPORT=$(BUILD)/cfr_top/reports/port_clocks_$$corner.txt \
	    $(OPENROAD) -log $(BUILD)/cfr_top/logs/port_clocks_$$corner.log scripts/port_clocks.tcl || exit 1; \
	done

# The top's own timing views and abstract, for the hand-off: one session a
# corner, each partition copy timed by its view at that corner. An explicit
# rule, since the partition's pattern rule reads no partition views.
TOP_OWN_VIEWS_INPUTS := $(BUILD)/cfr_top/final.odb $(BUILD)/cfr_top/final.spef $(FLOW_LIB) flow/cfr_top/setup.tcl \
	flow/cfr_top/views.tcl flow/cfr_top/partition_views.tcl $(call CONSTRAINTS,cfr_top) $(SRAM_LIBS) $(PARTITION_VIEWS)
$(BUILD)/cfr_top/views_top.stamp: $(BUILD)/cfr_top/final.odb $(PARTITION_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_OWN_VIEWS_INPUTS)

$(BUILD)/cfr_top/views/done: $(BUILD)/cfr_top/views_top.stamp
	@mkdir -p $(@D)
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(TOP_ENV) VIEW_CORNER=$$corner $(OPENROAD) -log $(@D)/../logs/7_views_$$corner.log flow/cfr_top/views.tcl || exit 1; \
	done
	@touch $@

.PHONY: views-cfr_top
views-cfr_top: $(BUILD)/cfr_top/views/done
.PRECIOUS: $(BUILD)/cfr_top/views_top.stamp
