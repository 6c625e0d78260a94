NUM_CORES ?= 10
PYTHON ?= python3
BUILD ?= build/ibp
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)

ROOT := $(CURDIR)
DESIGN := $(shell sed -n 's/^set design(name) //p' flow/settings.tcl)
MACRO := $(shell sed -n 's/^set floorplan(macro_master) //p' flow/settings.tcl)
TECH := $(BUILD)/tech
STAMP := scripts/stamp.sh
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAGE_ENV := BUILD=$(BUILD) TECH_DIR=$(TECH) NUM_CORES=$(NUM_CORES)
SDC := constraints/ibp_func.sdc constraints/ibp_shift.sdc constraints/ibp_common.sdc
STAGE_COMMON := flow/common.tcl flow/settings.tcl $(TECH)/tech.tcl $(TECH)/rc.tcl $(SDC)
stage = $(STAGE_ENV) $(2) $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }

# Synthesis and the stages through placement allocate through jemalloc with huge pages, where the machine has it. The
# resizer's rebuffering in global placement, synthesis and the grid check then take a quarter to a half less time, and
# every database up to place.odb is the same byte for byte as with the C library's allocator. The later stages keep
# that allocator, under which their results were recorded.
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
JEMALLOC_CONF := thp:always,metadata_thp:always,dirty_decay_ms:-1,muzzy_decay_ms:-1
FAST_ALLOC := $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=$(JEMALLOC_CONF))

.PHONY: all views tech synth floorplan global_place place scan-test vt-check reset-check rc-check margin-check signoff ci \
	ci-function ci-bench ci-reset-x ci-synth-names ci-lanes ci-layout ci-early ci-floorplan ci-reset-outputs clean FORCE
all: views
tech: $(TECH)/tech.tcl
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/place.odb

# technology set-up
$(BUILD)/.tech.hash: FORCE
	@$(STAMP) $@ flow/tech_setup.tcl flow/settings.tcl
$(TECH)/tech.tcl $(TECH)/tech.mk $(TECH)/rc.tcl: $(BUILD)/.tech.hash
	TECH_DIR=$(TECH) $(OPENROAD) flow/tech_setup.tcl > $(BUILD)/tech_setup.log 2>&1 || (tail -20 $(BUILD)/tech_setup.log; exit 1)

# synthesis, ORFS through yosys
-include $(TECH)/tech.mk
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(ROOT)/constraints/ibp_func.sdc \
	DONT_USE_CELLS="$(TECH_DONT_USE)"
ORFS_RESULTS := $(FLOW_BUILD)/results/asap7/ibp/base

$(BUILD)/.synth.hash: $(TECH)/tech.mk FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/config.mk flow/synth_keep_names.tcl $(TECH)/tech.mk
$(BUILD)/1_synth.v: $(BUILD)/.synth.hash
	cd $(FLOW_HOME) && $(ORFS) clean_synth > /dev/null
	cd $(FLOW_HOME) && $(FAST_ALLOC) $(ORFS) $(ROOT)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/reports/asap7/ibp/base/synth_stat.txt $(BUILD)/synth_stat.txt

# floorplan, scan swap and power grid
$(BUILD)/.floorplan.hash: $(BUILD)/1_synth.v $(TECH)/tech.tcl FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(STAGE_COMMON)
$(BUILD)/floorplan.odb: $(BUILD)/.floorplan.hash
	$(call stage,floorplan,$(FAST_ALLOC))
	$(call stage,scan,$(FAST_ALLOC))
	$(call stage,pdn,$(FAST_ALLOC))
	cp $(BUILD)/2_3_pdn.odb $@

# the grid's connectivity, beside global placement, which detailed placement waits for
$(BUILD)/.grid_check.pass: $(BUILD)/floorplan.odb flow/grid_check.tcl
	$(call stage,grid_check,$(FAST_ALLOC))
	touch $@

# global placement and chain stitching
$(BUILD)/.global_place.hash: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb flow/global_place.tcl $(STAGE_COMMON)
$(BUILD)/3_1_global_place.odb: $(BUILD)/.global_place.hash
	$(call stage,global_place,$(FAST_ALLOC))

# repair and detailed placement
$(BUILD)/.place.hash: $(BUILD)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_1_global_place.odb flow/detail_place.tcl $(STAGE_COMMON)
$(BUILD)/place.odb: $(BUILD)/.place.hash | $(BUILD)/.grid_check.pass
	$(call stage,detail_place,$(FAST_ALLOC))
	cp $(BUILD)/3_2_detail_place.odb $@

# scan shift through every chain, on the placed database
scan-test: $(BUILD)/place.odb
	SCAN_ODB=$(BUILD)/place.odb tests/scan/run.sh

# SLVT share of the cells, on the placed database
vt-check: $(BUILD)/place.odb
	ODB=$(BUILD)/place.odb TECH_DIR=$(TECH) $(OPENROAD) scripts/check_vt.tcl

# no output port follows a raw reset pin in func
reset-check: $(BUILD)/place.odb
	ODB=$(BUILD)/place.odb TECH_DIR=$(TECH) $(OPENROAD) scripts/check_reset_outputs.tcl

# global-route estimate against extracted delay, and the route's WNS against the tree's with its margin
rc-check:
	$(PYTHON) scripts/rc_correlation.py $(BUILD)

margin-check:
	$(PYTHON) scripts/stage_margin.py $(BUILD)

# the whole sign-off from a clean checkout: the command, then the project's own checks, each run even when another fails
signoff: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/ibp.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/ibp || status=1; \
	tests/reset_x/run.sh || status=1; \
	SCAN_ODB=$(BUILD)/final.odb tests/scan/run.sh || status=1; \
	ODB=$(BUILD)/final.odb TECH_DIR=$(TECH) $(OPENROAD) scripts/check_vt.tcl || status=1; \
	ODB=$(BUILD)/final.odb TECH_DIR=$(TECH) $(OPENROAD) scripts/check_reset_outputs.tcl || status=1; \
	$(STAGE_ENV) ODB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(PYTHON) scripts/rc_correlation.py $(BUILD) || status=1; \
	$(PYTHON) scripts/stage_margin.py $(BUILD) || status=1; \
	$(MAKE) clock-check || status=1; \
	$(MAKE) clock-slew-check || status=1; \
	exit $$status

# checks run on every landing: the bench with its mutants, and the flow through placement held to its constraints,
# taps, floorplan and scan targets. Each check is a target of its own, so that make runs them side by side. The flow
# through placement is the longest path, and mostly one thread, so the function checks run beside it at a lower
# priority.
SIGNOFF_JOBS ?= 6
CI_SIGNOFF_JOBS ?= 12
FUNCTION_PRIORITY := nice -n 10
ci:
	$(MAKE) -j8 --output-sync=target ci-function ci-layout

ci-function: ci-bench ci-reset-x ci-synth-names ci-lanes

ci-bench:
	$(FUNCTION_PRIORITY) signoff run signoff/ibp.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
		--out build/signoff/function

ci-reset-x:
	$(FUNCTION_PRIORITY) tests/reset_x/run.sh

ci-synth-names:
	$(FUNCTION_PRIORITY) tests/synth_names/run.sh

ci-lanes:
	$(FUNCTION_PRIORITY) tests/lanes/run.sh

# the keep-outs are judged on the legal placement, since global placement may leave cells in a halo
ci-layout: ci-early ci-floorplan ci-reset-outputs

ci-early: $(BUILD)/place.odb
	signoff run signoff/ibp.toml --early $(BUILD)/place.odb --out build/signoff/early

ci-floorplan: $(BUILD)/place.odb
	$(STAGE_ENV) ODB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-reset-outputs: $(BUILD)/place.odb
	ODB=$(BUILD)/place.odb TECH_DIR=$(TECH) $(OPENROAD) scripts/check_reset_outputs.tcl

# clock tree, routing, final database and GDS
include flow/backend.mk

clean:
	rm -rf $(BUILD) $(FLOW_BUILD)
include flow/release.mk
include flow/power.mk
