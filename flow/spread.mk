# build-to-build spread of the 625 ps trial
# Builds lay out one netlist with the trial's constraints into folders under SPREAD_WORK, to the
# global route. The reports only read those folders.
SPREAD_WORK      ?= build/spread_1
SPREAD_FROM      ?= build/speed_1
SPREAD_NETLIST    = $(SPREAD_WORK)/netlist/furling_lwc.v
SPREAD_SDC_DIR    = $(SPREAD_WORK)/constraints
SPREAD_THREADS   ?= 4
SPREAD_FIX       ?= 1
SPREAD_BUILDS    ?= b c
SPREAD_BUILD     ?= $(SPREAD_WORK)/c
spread_results    = $(1)/results/asap7/furling_lwc/base

# layout switches of each build
# b is laid out with release 1.5's layout switches, as build B was, c with release 1.6's, w as c
# with release 1.7's scan enable tree, and s2 and s3 as c from other draws of global placement.
# Release 1.7's closure stays off.
SPREAD_COMMON  = FLOW_SCAN_ENABLE_WHOLE=0 FLOW_CLOSURE=0
SPREAD_b       = FLOW_HOLD_PORT_NETS=0 FLOW_TIE_SHARE=0
SPREAD_c       =
SPREAD_w       = FLOW_SCAN_ENABLE_WHOLE=1
SPREAD_s2      = GLOBAL_PLACEMENT_ARGS="-random_seed 2"
SPREAD_s3      = GLOBAL_PLACEMENT_ARGS="-random_seed 3"

.PHONY: spread_sources spread_builds spread_cts spread_fresh spread_table

# the trial's netlist and constraints
# They are copied, never made: the trial's own rules would export a commit into its folder.
spread_sources: $(SPREAD_NETLIST)

$(SPREAD_NETLIST):
	@test -f $(SPREAD_FROM)/netlist/furling_lwc.v || { echo "no netlist in $(SPREAD_FROM)"; exit 1; }
	mkdir -p $(@D) $(SPREAD_SDC_DIR)
	cp $(SPREAD_FROM)/netlist/furling_lwc.v $@
	cp $(SPREAD_FROM)/constraints/furling_lwc_*.sdc $(SPREAD_SDC_DIR)/

# one build a name, to the global route
spread_builds: $(addprefix spread_build_,$(SPREAD_BUILDS))

spread_build_%: $(SPREAD_NETLIST)
	$(call spread_layout,$*,grt)

# one placement a name, for the tree alone
spread_place_%: $(SPREAD_NETLIST)
	$(call spread_layout,$*,$(call spread_results,$(SPREAD_WORK)/$*)/3_place.odb)

# $(call spread_layout,NAME,TARGET)
spread_layout = $(MAKE) --no-print-directory FLOW_WORK=$(SPREAD_WORK)/$(1) FLOW_NETLIST=$(abspath $(SPREAD_NETLIST)) \
  FLOW_CONSTRAINTS=$(abspath $(SPREAD_SDC_DIR)) PNR_THREADS=$(SPREAD_THREADS) FLOW_SPREAD_FIX=$(SPREAD_FIX) \
  $(SPREAD_COMMON) $(SPREAD_$(1)) $(2) > $(SPREAD_WORK)/$(1).log 2>&1 || { tail -5 $(SPREAD_WORK)/$(1).log; exit 1; }

# the tree alone on a build's placement
# The scan enable tree is built as the build's own. SPREAD_DROP names cells to take out first,
# SPREAD_NO_LATENCY=1 drops the SRAM and PIPE latency requests, and SPREAD_CTS_ARGS adds options
# to the tree builder's.
SPREAD_TRIAL ?= tree

spread_cts spread_fresh: FLOW_WORK = $(SPREAD_BUILD)
spread_cts spread_fresh: PNR_THREADS = $(SPREAD_THREADS)
spread_cts: export FLOW_SPREAD_FIX = $(SPREAD_FIX)
spread_cts: export FLOW_SCAN_ENABLE_WHOLE = $(if $(filter w,$(notdir $(SPREAD_BUILD))),1,0)

spread_cts:
	@test -f $(call spread_results,$(SPREAD_BUILD))/3_place.odb || { echo "no placement in $(SPREAD_BUILD)"; exit 1; }
	SPREAD_REPORT=$(abspath $(SPREAD_BUILD))/$(SPREAD_TRIAL).txt $(if $(SPREAD_DROP),SPREAD_DROP=$(abspath $(SPREAD_DROP))) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/spread_cts.tcl) RUN_LOG_NAME_STEM=spread_$(SPREAD_TRIAL) \
	  > $(SPREAD_BUILD)/$(SPREAD_TRIAL).log 2>&1 || { tail -5 $(SPREAD_BUILD)/$(SPREAD_TRIAL).log; exit 1; }
	cat $(SPREAD_BUILD)/$(SPREAD_TRIAL).txt

# a fresh read of a build's global-routed database against the stage's own report
spread_fresh:
	@test -f $(call spread_results,$(SPREAD_BUILD))/5_1_grt.odb || { echo "no global route in $(SPREAD_BUILD)"; exit 1; }
	SPREAD_REPORT=$(abspath $(SPREAD_BUILD))/fresh_grt_timing.txt \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/spread_fresh.tcl) RUN_LOG_NAME_STEM=spread_fresh \
	  > $(SPREAD_BUILD)/fresh_grt_timing.log 2>&1 || { tail -5 $(SPREAD_BUILD)/fresh_grt_timing.log; exit 1; }
	python3 flow/spread_compare.py $(subst /results/,/reports/,$(call spread_results,$(SPREAD_BUILD)))/5_grt_timing.txt \
	  $(SPREAD_BUILD)/fresh_grt_timing.txt

# tree, spread and setup of each build
spread_table:
	python3 flow/spread_table.py $(addprefix $(SPREAD_WORK)/,$(SPREAD_BUILDS))
