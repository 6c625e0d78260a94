# power record of a finished build: the clock tree at SS and TT on the extracted ECO database, then the sign-off run's
# power at the bench workload by group, unit and tree level; the sign-off run must have been made first
SIGNOFF_OUT ?= build/signoff/ibp
POWER_RECORD := $(BUILD)/power
tree_record = CORNER=$(1) ODB=$(BUILD)/5_3_eco.odb SPEF=$(BUILD)/5_3_eco.spef TREE_LISTING=$(POWER_RECORD)/clock_tree_$(1).txt \
	$(STAGE_ENV) $(OPENROAD) scripts/clock_tree_record.tcl > $(POWER_RECORD)/clock_tree_$(1).rpt 2>&1 \
	|| { tail -20 $(POWER_RECORD)/clock_tree_$(1).rpt; exit 1; }

.PHONY: power-record
power-record:
	mkdir -p $(POWER_RECORD)
	$(call tree_record,slow)
	$(call tree_record,typical)
	grep -h '^clock\|^latency' $(POWER_RECORD)/clock_tree_slow.rpt $(POWER_RECORD)/clock_tree_typical.rpt
	$(PYTHON) scripts/power_breakdown.py --build $(BUILD) --signoff $(SIGNOFF_OUT) > $(POWER_RECORD)/power_breakdown.rpt \
		|| { cat $(POWER_RECORD)/power_breakdown.rpt; exit 1; }
	tail -1 $(POWER_RECORD)/power_breakdown.rpt

# where the global-route estimate of the clock departs from the extraction, and the ends of the tree's skew at SS, on a
# finished build: the detailed route's length per net and layer, each clock net's capacitance estimated and extracted
CLOCK_RECORD := $(BUILD)/clock_record
.PHONY: clock-rc-record
clock-rc-record:
	mkdir -p $(CLOCK_RECORD)
	ODB=$(BUILD)/5_2_route.odb OUT=$(CLOCK_RECORD)/route_lengths.txt $(OPENROAD) scripts/route_lengths.tcl \
		> $(CLOCK_RECORD)/route_lengths.log 2>&1 || { tail -5 $(CLOCK_RECORD)/route_lengths.log; exit 1; }
	MODE=spef ODB=$(BUILD)/5_2_route.odb SPEF=$(BUILD)/5_2_route.spef OUT=$(CLOCK_RECORD)/caps_extracted.txt \
		$(STAGE_ENV) $(OPENROAD) scripts/clock_net_caps.tcl > $(CLOCK_RECORD)/caps_extracted.log 2>&1 \
		|| { tail -5 $(CLOCK_RECORD)/caps_extracted.log; exit 1; }
	MODE=grt ODB=$(BUILD)/5_1_grt.odb OUT=$(CLOCK_RECORD)/caps_estimated.txt \
		$(STAGE_ENV) $(OPENROAD) scripts/clock_net_caps.tcl > $(CLOCK_RECORD)/caps_estimated.log 2>&1 \
		|| { tail -5 $(CLOCK_RECORD)/caps_estimated.log; exit 1; }
	$(PYTHON) scripts/clock_rc_split.py $(CLOCK_RECORD)/route_lengths.txt $(CLOCK_RECORD)/caps_extracted.txt \
		$(CLOCK_RECORD)/caps_estimated.txt $(TECH)/rc.tcl $(BUILD)/5_2_route.spef | tee $(CLOCK_RECORD)/clock_rc_split.rpt
	CORNER=slow ODB=$(BUILD)/5_3_eco.odb SPEF=$(BUILD)/5_3_eco.spef $(STAGE_ENV) $(OPENROAD) scripts/clock_ends.tcl \
		> $(CLOCK_RECORD)/clock_ends_slow.rpt 2>&1 || { tail -5 $(CLOCK_RECORD)/clock_ends_slow.rpt; exit 1; }
	grep '^early\|^late' $(CLOCK_RECORD)/clock_ends_slow.rpt

# the global-route estimate of a finished build under other layer RC, each against the route's extracted delay on the
# 500 worst setup endpoints: the kit's, the technology set-up's, a capacitance fitted on the other signal nets, and
# the clock nets' own scale, from the clock record, which must have been made first
RC_STUDY := $(BUILD)/rc_study
rc_estimate = ODB=$(BUILD)/5_1_grt.odb RC=$(RC_STUDY)/$(2).rc CLOCK_RC=$(3) PYTHON=$(PYTHON) OUT=$(RC_STUDY)/$(1) \
	$(STAGE_ENV) $(OPENROAD) scripts/rc_estimate.tcl > $(RC_STUDY)/$(1).log 2>&1

.PHONY: rc-study
rc-study:
	test -f $(CLOCK_RECORD)/clock_rc_split.rpt || { echo "FAIL rc-study: no clock record; make clock-rc-record first"; exit 1; }
	$(PYTHON) scripts/rc_study.py variants $(TECH)/rc.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl \
		$(CLOCK_RECORD)/clock_rc_split.rpt $(RC_STUDY)
	( $(call rc_estimate,kit,kit,) & kit=$$!; $(call rc_estimate,rules,rules,) & rules=$$!; \
	  $(call rc_estimate,signal_fit,signal_fit,) & fit=$$!; $(call rc_estimate,rules_clock,rules,$(RC_STUDY)/clock.rc) & \
	  clock=$$!; $(call rc_estimate,signal_fit_clock,signal_fit,$(RC_STUDY)/clock.rc) & both=$$!; \
	  failed=0; for job in $$kit $$rules $$fit $$clock $$both; do wait $$job || failed=1; done; exit $$failed ) \
		|| { tail -5 $(RC_STUDY)/*.log; exit 1; }
	$(PYTHON) scripts/rc_study.py compare $(BUILD)/5_2_worst_endpoints.txt $(RC_STUDY)/kit $(RC_STUDY)/rules \
		$(RC_STUDY)/signal_fit $(RC_STUDY)/rules_clock $(RC_STUDY)/signal_fit_clock | tee $(RC_STUDY)/rc_study.rpt

# the worst setup at SS and hold at FF through a macro pin, on the ECO's extraction; the macros' view is typical only
# and derated, so both are estimates
MACRO_TIMING := $(BUILD)/macro_timing
macro_timing = CORNER=$(1) ODB=$(BUILD)/5_3_eco.odb SPEF=$(BUILD)/5_3_eco.spef $(STAGE_ENV) $(OPENROAD) \
	scripts/macro_timing.tcl > $(MACRO_TIMING)/macro_timing_$(1).rpt 2>&1 || { tail -5 $(MACRO_TIMING)/macro_timing_$(1).rpt; exit 1; }

.PHONY: macro-timing
macro-timing:
	mkdir -p $(MACRO_TIMING)
	$(call macro_timing,slow)
	$(call macro_timing,fast)
	grep -h '^macro' $(MACRO_TIMING)/macro_timing_slow.rpt $(MACRO_TIMING)/macro_timing_fast.rpt
