.DEFAULT_GOAL := all

include $(wildcard tools/*.mk)
include scripts/checks.mk

.PHONY: all
all: flow

# layout

FLOW_WORK    ?= build/flow
FLOW_NETLIST ?= build/synth/furling_lwc.v
FLOW_SDC     ?= constraints/furling_lwc_full.sdc
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/furling_lwc/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/furling_lwc/base

# The platform bars every scan flop from the repairs, so scan flops swapped in at the
# floorplan could never be sized. The flow's own list leaves them free.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG*

FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl

.PHONY: flow floorplan place cts route final check_floorplan check_floorplan_fails

flow: place
	@for stage in cts route final; do \
	  $(MAKE) --no-print-directory $$stage || { echo "flow: stopped before $$stage"; exit 0; }; \
	done

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

PLACED = $(FLOW_WORK)/placed

place: $(PLACED)/furling_lwc.def $(PLACED)/report.txt $(PLACED)/timing_full.txt $(PLACED)/timing_half.txt

$(PLACED)/furling_lwc.def: $(FLOW_RESULTS)/3_place.odb flow/write_def.tcl
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_DEF=$(abspath $@) $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=placed_def

$(PLACED)/report.txt: $(FLOW_RESULTS)/3_place.odb flow/report_placed.tcl
	mkdir -p $(@D)
	FLOW_REPORT_DIR=$(abspath $(@D)) $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=placed_report > $@.log
	mv $@.log $@

$(PLACED)/timing_%.txt: $(FLOW_RESULTS)/3_place.odb flow/report_timing.tcl constraints/furling_lwc_%.sdc
	mkdir -p $(@D)
	FLOW_MODE=$(shell echo $* | tr a-z A-Z) FLOW_MODE_SDC=$(abspath constraints/furling_lwc_$*.sdc) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=placed_timing_$* > $@.log
	mv $@.log $@

$(PLACED)/layout.png: $(PLACED)/furling_lwc.def flow/picture.tcl
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(ORFS_PICTURE) RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=placed_picture

doc/layout_placed.png: $(PLACED)/layout.png
	$(IMAGE_SHRINK) $< -resize 640x -colors 32 $@

cts route final:
	@echo "$@: not built yet; the flow ends at placement ($(FLOW_WORK)/placed/furling_lwc.def)"
	@exit 1

check_floorplan: $(PLACED)/furling_lwc.def
	FLOW_DEF=$(abspath $<) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) $(ORFS_RUN) \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# the check must fail on a placed design with one bus pin moved to the west edge
check_floorplan_fails: $(PLACED)/furling_lwc.def
	mkdir -p $(FLOW_WORK)/cases
	FLOW_DEF=$(abspath $<) FLOW_CASE_DEF=$(abspath $(FLOW_WORK)/cases/pin_on_wrong_edge.def) $(ORFS_RUN) \
	  RUN_SCRIPT=$(abspath tests/cases/pin_on_wrong_edge.tcl) RUN_LOG_NAME_STEM=case_pin_on_wrong_edge
	! FLOW_DEF=$(abspath $(FLOW_WORK)/cases/pin_on_wrong_edge.def) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) $(ORFS_RUN) \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_case

# end of layout

# checks

.PHONY: ci model bench

ci:
	scripts/ci.sh

# protocol models: outside CI, they take about two minutes
model:
	murphi/run_models.sh

bench:
	signoff run -j 8 signoff/furling_lwc.toml --only design,bench --out build/bench
