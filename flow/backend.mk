.PHONY: cts route eco final gds views
cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# each stage's summary line, with its run time, replaces the stage's earlier line in summary.txt
timed_stage = start=$$(date +%s); $(call stage,$(1)); \
	sed -i '/^summary $(1):/d' $(BUILD)/summary.txt 2>/dev/null; \
	grep '^summary $(1):' $(BUILD)/$(1).log | sed "s/$$/, run time $$(( $$(date +%s) - start )) s/" >> $(BUILD)/summary.txt

# detailed routing and the ECO run at their own pinned thread count, which fixes their result
ROUTE_CORES ?= 14
route_stage = start=$$(date +%s); $(STAGE_ENV) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/$(1).tcl \
	> $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }; \
	sed -i '/^summary $(1):/d' $(BUILD)/summary.txt 2>/dev/null; \
	grep '^summary $(1):' $(BUILD)/$(1).log | sed "s/$$/, run time $$(( $$(date +%s) - start )) s/" >> $(BUILD)/summary.txt

# skew, latency and clock slew per clock, registers and macro pins apart, against the tree's targets
clock_report = CORNER=$(4) ODB=$(BUILD)/$(1) SPEF=$(2) $(STAGE_ENV) $(OPENROAD) scripts/clock_report.tcl \
	> $(BUILD)/clock_$(3)_$(4).rpt 2>&1; grep '^clock' $(BUILD)/clock_$(3)_$(4).rpt

.PHONY: clock-check
clock-check: $(BUILD)/5_3_eco.odb
	$(call clock_report,5_3_eco.odb,$(BUILD)/5_3_eco.spef,eco,slow) && grep -q 'CLOCK PASS' $(BUILD)/clock_eco_slow.rpt
	$(call clock_report,5_3_eco.odb,$(BUILD)/5_3_eco.spef,eco,typical) && grep -q 'CLOCK PASS' $(BUILD)/clock_eco_typical.rpt

# clock-path slew: every pin of the clock network against the constraints' clock-path limit, in each mode at each
# corner, one session each, on the ECO's extraction
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := slow typical fast
.PHONY: clock-slew-check
clock-slew-check: $(BUILD)/5_3_eco.odb
	status=0; for mode in $(CLOCK_SLEW_MODES); do for corner in $(CLOCK_SLEW_CORNERS); do \
	  MODE=$$mode CORNER=$$corner ODB=$(BUILD)/5_3_eco.odb SPEF=$(BUILD)/5_3_eco.spef $(STAGE_ENV) $(OPENROAD) \
	    scripts/check_clock_slew.tcl > $(BUILD)/clock_slew_$${mode}_$$corner.rpt 2>&1 || status=1; \
	  grep '^clock slew\|^  ' $(BUILD)/clock_slew_$${mode}_$$corner.rpt; \
	  grep -q 'CLOCK SLEW PASS' $(BUILD)/clock_slew_$${mode}_$$corner.rpt || status=1; \
	done; done; exit $$status

# clock tree, with timing repair at SS and FF
$(BUILD)/.cts.hash: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb flow/cts.tcl flow/clock_network.tcl $(STAGE_COMMON)
$(BUILD)/4_1_cts.odb: $(BUILD)/.cts.hash
	$(call timed_stage,cts)
	-$(call clock_report,4_1_cts.odb,,cts,slow)
	-$(call clock_report,4_1_cts.odb,,cts,typical)

# global and detailed routing
$(BUILD)/.global_route.hash: $(BUILD)/4_1_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_1_cts.odb flow/global_route.tcl $(STAGE_COMMON)
$(BUILD)/5_1_grt.odb: $(BUILD)/.global_route.hash
	$(call timed_stage,global_route)

$(BUILD)/.detail_route.hash: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_1_grt.odb flow/detail_route.tcl $(STAGE_COMMON)
$(BUILD)/5_2_route.odb: $(BUILD)/.detail_route.hash
	$(call route_stage,detail_route)

# repair of the last misses on the extracted routed design, and its incremental route
$(BUILD)/.eco.hash: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_2_route.odb flow/eco.tcl flow/eco_route.tcl $(STAGE_COMMON)
$(BUILD)/5_3_eco.odb: $(BUILD)/.eco.hash
	$(call route_stage,eco)
	-$(call clock_report,5_3_eco.odb,$(BUILD)/5_3_eco.spef,eco,slow)
	-$(call clock_report,5_3_eco.odb,$(BUILD)/5_3_eco.spef,eco,typical)

# filler, final database, DEF and netlist
$(BUILD)/.finish.hash: $(BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_3_eco.odb flow/finish.tcl $(STAGE_COMMON)
$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/.finish.hash
	$(call timed_stage,finish)

# GDS from the final DEF; the .lyt names its LEFs relative to the DEF's folder, or the vias are lost
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/$(MACRO).lef
GDS_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/final.gds: $(BUILD)/final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='$(MACRO)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# hand-off views: Liberty for each corner, each in a session of its own, then LEF, netlist, SPEF, SDC and GDS
SDC_MODES := func shift
VIEW_CORNERS := slow fast
RELEASE_SDC := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(mode)_$(corner).sdc))
views: $(BUILD)/views/$(DESIGN)_slow.lib $(BUILD)/views/$(DESIGN)_fast.lib $(RELEASE_SDC)
$(BUILD)/.views.hash: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb flow/views.tcl $(STAGE_COMMON)
$(BUILD)/views/$(DESIGN)_fast.lib: $(BUILD)/.views.hash
	VIEW_CORNER=fast $(STAGE_ENV) $(OPENROAD) flow/views.tcl > $(BUILD)/views_fast.log 2>&1 || { tail -20 $(BUILD)/views_fast.log; exit 1; }
$(BUILD)/views/$(DESIGN)_slow.lib: $(BUILD)/.views.hash $(BUILD)/final.gds
	VIEW_CORNER=slow $(STAGE_ENV) $(OPENROAD) flow/views.tcl > $(BUILD)/views_slow.log 2>&1 || { tail -20 $(BUILD)/views_slow.log; exit 1; }

# constraints that stand alone, one file for each mode and corner, written on that corner's extraction
$(BUILD)/.release_sdc.hash: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb flow/release_sdc.tcl $(STAGE_COMMON)
define release_sdc_rule
$(BUILD)/views/$(DESIGN)_$(1)_$(2).sdc: $(BUILD)/.release_sdc.hash $(BUILD)/views/$(DESIGN)_$(2).lib
	SDC_MODE=$(1) VIEW_CORNER=$(2) $$(STAGE_ENV) $$(OPENROAD) flow/release_sdc.tcl > $(BUILD)/release_sdc_$(1)_$(2).log 2>&1 || \
		{ tail -20 $(BUILD)/release_sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call release_sdc_rule,$(mode),$(corner)))))
