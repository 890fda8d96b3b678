# ECO revision of each level at 1.0625 GHz (941 ps)

ECO_PERIOD_PS := 941
ECO_SHARE_PCT := 4
ECO_LAST_ROUND := 2
ECO_CORNERS := slow typical fast
ECO_MODES := func shift
ECO_LEVELS := cfr_partition cfr_top

ECO_PARTITION_DIR := $(BUILD)/cfr_partition_eco
ECO_PARTITION_VIEW_DIR := $(ECO_PARTITION_DIR)/views
ECO_PARTITION_LEF := $(ECO_PARTITION_VIEW_DIR)/cfr_partition.lef
ECO_PARTITION_GDS := $(ECO_PARTITION_DIR)/final.gds
ECO_PARTITION_NETLIST := $(ECO_PARTITION_DIR)/final.v
ECO_PARTITION_SPEF := $(ECO_PARTITION_DIR)/final.spef
ECO_PARTITION_VIEWS := $(ECO_CORNERS:%=$(ECO_PARTITION_VIEW_DIR)/cfr_partition_%.lib)

# LEFs that give the count script every master's class
ECO_LEFS_cfr_partition := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)
ECO_LEFS_cfr_top := $(ECO_LEFS_cfr_partition) $(ECO_PARTITION_LEF)

# The top's steps get the partition revision's views and abstract in
# place of the base partition's.
ECO_PARTITION_ENV_cfr_top := PARTITION_VIEW_DIR=$(ECO_PARTITION_VIEW_DIR) PARTITION_LEF=$(ECO_PARTITION_LEF)
ECO_ENV = $(call TOOL_ENV,$(1)) LEVEL_DIR=$(BUILD)/$(1)_eco PYTHON=$(PYTHON) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	ECO_PERIOD_PS=$(ECO_PERIOD_PS) ECO_SHARE_PCT=$(ECO_SHARE_PCT) ECO_LEFS="$(ECO_LEFS_$(1))" $(ECO_PARTITION_ENV_$(1))

# inputs beyond the database that a round starts from
ROUND_DEPENDS_cfr_top := $(ECO_PARTITION_VIEWS) $(ECO_PARTITION_LEF)
ROUND_INPUTS = flow/eco/round.tcl flow/eco/legalize.tcl scripts/eco_count.py $(FLOW_LIB) flow/$(1)/setup.tcl $(call CONSTRAINTS,$(1)) \
	$(SRAM_LIBS) $(ROUND_DEPENDS_$(1))
ROUND_TOP_INPUTS := flow/cfr_top/partition_views.tcl flow/cfr_top/constrained.tcl

# GDS of the revision, the top's with the partition revision's layout
# under each copy
ECO_STREAM_cfr_top := $(ECO_PARTITION_LEF) --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	--block-gds $(ECO_PARTITION_GDS)
ECO_STREAM_cfr_partition := --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
ECO_IMAGE_cfr_top := --lef $(ECO_PARTITION_LEF)

$(ECO_PARTITION_VIEWS) $(ECO_PARTITION_LEF): $(ECO_PARTITION_VIEW_DIR)/done ;

# One round: LEVEL, ROUND, and the database it starts from, without its
# extension. The first starts from the level's routed base database,
# which only the base flow writes. Each round writes round_N.odb, .def, .v
# and .spef and its reports in $(BUILD)/LEVEL_eco.
define eco_round
$(BUILD)/$(1)_eco/round_$(2).stamp: $(3).odb $(ROUND_DEPENDS_$(1)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(3).odb $(3).spef $(3).def $(BUILD)/$(1)/final.def $(call ROUND_INPUTS,$(1)) \
	  $(if $(filter cfr_top,$(1)),$(ROUND_TOP_INPUTS))

$(BUILD)/$(1)_eco/round_$(2).odb: $(BUILD)/$(1)_eco/round_$(2).stamp
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$(call ECO_ENV,$(1)) ECO_ROUND=$(2) ECO_SOURCE=$(3) ECO_BASE_DEF=$(BUILD)/$(1)/final.def \
	  $(OPENROAD) -log $$(@D)/logs/eco_round_$(2).log flow/eco/round.tcl

$(BUILD)/$(1)_eco/round_$(2).def $(BUILD)/$(1)_eco/round_$(2).v $(BUILD)/$(1)_eco/round_$(2).spef: \
	$(BUILD)/$(1)_eco/round_$(2).odb ;
endef

# The second round mends what the first round's routing changed.
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_round,$(level),1,$(BUILD)/$(level)/final)))
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_round,$(level),2,$(BUILD)/$(level)_eco/round_1)))

# The revision's final database, netlist, DEF and parasitics are the last
# round's, and its GDS is streamed from them. The database is copied last,
# so that a failed stream leaves none.
define eco_final
$(BUILD)/$(1)_eco/final.odb: $(BUILD)/$(1)_eco/round_$(ECO_LAST_ROUND).odb scripts/stream_gds.py \
	scripts/layout_image.py $(if $(filter cfr_top,$(1)),$(ECO_PARTITION_GDS) $(ECO_PARTITION_LEF))
	for kind in def v spef; do cp $$(@D)/round_$(ECO_LAST_ROUND).$$$$kind $$(@D)/final.$$$$kind || exit 1; done
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) $(ECO_STREAM_$(1)) \
	  --allow-empty 'fake.*' --top $(1) $$(@D)/final.def $$(@D)/final.gds > $$(@D)/logs/6_gds.log 2>&1 \
	  || (tail -20 $$(@D)/logs/6_gds.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/layout_image.py $$(@D)/final.def $$(@D)/reports/final.png $(ECO_IMAGE_$(1))
	cp $$(@D)/round_$(ECO_LAST_ROUND).odb $$@

$(BUILD)/$(1)_eco/final.gds $(BUILD)/$(1)_eco/final.def $(BUILD)/$(1)_eco/final.v $(BUILD)/$(1)_eco/final.spef: \
	$(BUILD)/$(1)_eco/final.odb ;

# Timing views at every corner, one session a corner, the abstract, and
# the constraints of each sign-off mode at the revision's period
$(BUILD)/$(1)_eco/views.stamp: $(BUILD)/$(1)_eco/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)_eco/final.odb $(BUILD)/$(1)_eco/final.spef flow/eco/views.tcl \
	  flow/eco/constraints.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $(call CONSTRAINTS,$(1)) $(SRAM_LIBS) \
	  $(if $(filter cfr_top,$(1)),$(ROUND_TOP_INPUTS) $(ECO_PARTITION_VIEWS))

$(BUILD)/$(1)_eco/views/done: $(BUILD)/$(1)_eco/views.stamp
	@mkdir -p $$(@D)
	for corner in $(ECO_CORNERS); do \
	  $(call ECO_ENV,$(1)) VIEW_CORNER=$$$$corner $(OPENROAD) -log $$(@D)/../logs/7_views_$$$$corner.log \
	    flow/eco/views.tcl || exit 1; \
	done
	for mode in $(ECO_MODES); do \
	  $(call ECO_ENV,$(1)) ECO_MODE=$$$$mode $(OPENROAD) -log $$(@D)/../logs/7_constraints_$$$$mode.log \
	    flow/eco/constraints.tcl || exit 1; \
	done
	@touch $$@

# hand-off: GDS, abstract, Liberty by corner, netlist, parasitics,
# constraints by mode, and the round record
handoff-$(1)-eco: $(BUILD)/$(1)_eco/views/done
	@mkdir -p $(HANDOFF)/$(1)_eco
	cp $(BUILD)/$(1)_eco/final.gds $(BUILD)/$(1)_eco/final.v $(BUILD)/$(1)_eco/final.spef \
	  $(BUILD)/$(1)_eco/views/*.lef $(BUILD)/$(1)_eco/views/*.lib $(BUILD)/$(1)_eco/views/*.sdc \
	  $(BUILD)/$(1)_eco/reports/eco_record.txt $(HANDOFF)/$(1)_eco/

# Instances changed against the base, at most ECO_SHARE_PCT of them
eco-count-$(1): $(BUILD)/$(1)_eco/final.odb
	@mkdir -p $(BUILD)/own_checks
	$(PYTHON) scripts/eco_count.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)_eco/final.def --lef $(ECO_LEFS_$(1)) \
	  --limit $(ECO_SHARE_PCT) > $(BUILD)/own_checks/eco_count_$(1).txt; \
	  status=$$$$?; cat $(BUILD)/own_checks/eco_count_$(1).txt; exit $$$$status

slvt-$(1)-eco: $(BUILD)/$(1)_eco/final.odb
	@mkdir -p $(BUILD)/own_checks
	$(PYTHON) scripts/slvt_share.py $(BUILD)/$(1)_eco/final.def $(CELL_LEFS) > $(BUILD)/own_checks/slvt_$(1)_eco.txt; \
	  status=$$$$?; cat $(BUILD)/own_checks/slvt_$(1)_eco.txt; exit $$$$status

$(BUILD)/own_checks/$(1)_eco_final.v: $(BUILD)/$(1)_eco/final.odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@ $(OPENROAD) scripts/write_netlist.tcl
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_final,$(level))))

.PHONY: $(foreach level,$(ECO_LEVELS),eco-rev-$(level) views-$(level)-eco handoff-$(level)-eco signoff-$(level)-eco \
	eco-count-$(level) slvt-$(level)-eco) scan-cfr_partition-eco scan-cfr_top-eco flat-timing-eco \
	port-clocks-cfr_top-eco own-checks-eco handoff-eco signoff-eco
$(foreach level,$(ECO_LEVELS),$(eval eco-rev-$(level): $(BUILD)/$(level)_eco/final.odb))
$(foreach level,$(ECO_LEVELS),$(eval views-$(level)-eco: $(BUILD)/$(level)_eco/views/done))

# Scan shift through the revision's chains, which the rounds leave in the
# base's order, on the netlist of the final database
scan-cfr_partition-eco: $(BUILD)/own_checks/cfr_partition_eco_final.v
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(BUILD)/cfr_partition/reports/scan_chains.txt \
	  --out $(BUILD)/own_checks/scan_cfr_partition_eco --threads $(NUM_THREADS)

scan-cfr_top-eco: $(BUILD)/own_checks/cfr_top_eco_final.v scan-cfr_partition-eco
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(BUILD)/cfr_top/reports/scan_chains.txt \
	  --partition-figures $(BUILD)/own_checks/scan_cfr_partition_eco/chain_figures.json \
	  --out $(BUILD)/own_checks/scan_cfr_top_eco --threads $(NUM_THREADS)

# Flat timing and the top's port registers as in the base, at the
# revision's period, which the SDC takes from ::CLOCK_PERIOD_PS
flat-timing-eco: $(BUILD)/cfr_top_eco/final.odb $(ECO_PARTITION_NETLIST) $(ECO_PARTITION_SPEF)
	@mkdir -p $(BUILD)/own_checks
	status=0; for corner in slow fast; do for mode in func shift; do \
	  $(call ECO_ENV,cfr_top) ECO_CHECK_SCRIPT=scripts/flat_timing.tcl FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_TOP_NETLIST=$(BUILD)/cfr_top_eco/final.v FLAT_TOP_SPEF=$(BUILD)/cfr_top_eco/final.spef \
	    FLAT_PARTITION_NETLIST=$(ECO_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(ECO_PARTITION_SPEF) \
	    FLAT_REPORT=$(BUILD)/own_checks/flat_timing_eco_$${corner}_$$mode.txt \
	    sta -exit -no_init -no_splash -threads $(NUM_THREADS) flow/eco/at_period.tcl \
	    > $(BUILD)/own_checks/flat_timing_eco_$${corner}_$$mode.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/own_checks/flat_timing_eco_$${corner}_$$mode.log; \
	done; done; exit $$status

port-clocks-cfr_top-eco: $(BUILD)/cfr_top_eco/final.odb $(ECO_PARTITION_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(call ECO_ENV,cfr_top) ECO_CHECK_SCRIPT=scripts/port_clocks.tcl CHECK_DB=$(BUILD)/cfr_top_eco/final.odb \
	    CHECK_SPEF=$(BUILD)/cfr_top_eco/final.spef CHECK_CORNER=$$corner PORT_CLOCK_WINDOW_PS=30 \
	    CHECK_REPORT=$(BUILD)/cfr_top_eco/reports/port_clocks_$$corner.txt \
	    $(OPENROAD) -log $(BUILD)/cfr_top_eco/logs/port_clocks_$$corner.log flow/eco/at_period.tcl || exit 1; \
	done

# Sign-off of each revision. The top's configuration carries a copy of the
# base's bump list, which must still equal it.
signoff-cfr_partition-eco: $(BUILD)/cfr_partition_eco/final.odb
	signoff run signoff/cfr_partition-eco.toml -j $(NUM_THREADS) --out $(BUILD)/signoff/cfr_partition-eco

signoff-cfr_top-eco: $(BUILD)/cfr_top_eco/final.odb
	grep '^sources\.' signoff/cfr_top.toml > $(BUILD)/cfr_top_eco/bumps_base.txt
	grep '^sources\.' signoff/cfr_top-eco.toml > $(BUILD)/cfr_top_eco/bumps_eco.txt
	cmp $(BUILD)/cfr_top_eco/bumps_base.txt $(BUILD)/cfr_top_eco/bumps_eco.txt
	signoff run signoff/cfr_top-eco.toml -j $(NUM_THREADS) --out $(BUILD)/signoff/cfr_top-eco

own-checks-eco: $(foreach level,$(ECO_LEVELS),eco-count-$(level) slvt-$(level)-eco) scan-cfr_partition-eco \
	scan-cfr_top-eco flat-timing-eco port-clocks-cfr_top-eco

handoff-eco: handoff-cfr_partition-eco handoff-cfr_top-eco

signoff-eco: signoff-cfr_partition-eco signoff-cfr_top-eco own-checks-eco handoff-eco

.PRECIOUS: $(BUILD)/%_eco/round_1.odb $(BUILD)/%_eco/round_2.odb $(BUILD)/%_eco/round_1.stamp \
	$(BUILD)/%_eco/round_2.stamp $(BUILD)/%_eco/views.stamp
