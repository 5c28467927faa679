VIEW_CONSTRAINTS ?= constraints
VIEW_CORNERS = ss tt ff
VIEW_MODELS  = full half
VIEW_INPUTS  = $(wildcard $(VIEW_CONSTRAINTS)/*.sdc) flow/views.mk flow/views_abstract.tcl flow/views_parasitics.tcl \
  flow/views_timing.tcl flow/views_constraints.tcl $(FLOW_MODEL_HOOK)

VIEW_SPEF    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/furling_lwc_$(corner).spef)
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/furling_lwc_$(mode)_$(corner).lib))
VIEW_SDC     = $(foreach mode,$(MODES),$(VIEWS)/furling_lwc_$(mode).sdc)

# platform libraries of each corner
# The SRAM has one Liberty, so it joins every corner.
VIEW_LIBS_ss = WC_NLDM_LIB_FILES
VIEW_LIBS_tt = TC_NLDM_LIB_FILES
VIEW_LIBS_ff = BC_NLDM_LIB_FILES
view_corners = CORNERS="$(1)" $(foreach corner,$(1),$(shell echo $(corner) | tr a-z A-Z)_LIB_FILES='$$($(VIEW_LIBS_$(corner))) $$(ADDITIONAL_LIBS)')

# clock gates timed as sign-off times them
# The kit's clock gate gives its open-gate clock arc a condition. With scan_en held high the open
# timer then keeps only that arc, a falling one, and leaves every register behind a gate untimed.
# Sessions that time SHIFT read copies of the sequential libraries without that condition.
GATE_KIT     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_LIBERTY = $(FLOW_WORK)/views/liberty
GATE_LIBS    = $(addprefix $(GATE_LIBERTY)/,$(notdir $(wildcard $(GATE_KIT)/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib)))
gate_libs    = $$(foreach lib,$$($(1)),$$(if $$(findstring _SEQ_,$$(lib)),$(abspath $(GATE_LIBERTY))/$$(notdir $$(lib)),$$(lib)))
view_corners_gated = CORNERS="$(1)" $(foreach corner,$(1),$(shell echo $(corner) | tr a-z A-Z)_LIB_FILES='$(call gate_libs,$(VIEW_LIBS_$(corner))) $$(ADDITIONAL_LIBS)')
view_mode_corners  = $(if $(filter shift,$(1)),$(call view_corners_gated,$(2)),$(call view_corners,$(2)))

$(GATE_LIBS): $(GATE_LIBERTY)/%: $(GATE_KIT)/% flow/views_gate_liberty.py
	mkdir -p $(@D)
	python3 flow/views_gate_liberty.py $< $@

$(FLOW_STAMPS)/views: FORCE
	$(call content_stamp,$(VIEW_INPUTS),$(abspath $(VIEW_DATABASE) $(VIEW_GDS)))

# hand-off views
# They are built from any final database and GDS, the current release's by default.
VIEW_DATABASE ?= $(RELEASE_RESULTS)/6_final.odb
VIEW_GDS      ?= $(RELEASE_FINAL)/furling_lwc.gds

views: $(VIEWS)/furling_lwc.gds $(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.v $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

$(VIEWS)/furling_lwc.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.v &: $(VIEW_DATABASE) $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract

# One session for each corner's parasitics and for each corner's timing model of a mode, so
# that no view takes another corner's delays. With several corners loaded, the fast model
# got the slow clock-to-output.
$(VIEW_SPEF): $(VIEWS)/furling_lwc_%.spef: $(VIEW_DATABASE) $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_SPEF=$(abspath $@) \
	  $(ORFS_RUN) $(call view_corners,$*) RUN_SCRIPT=$(abspath flow/views_parasitics.tcl) RUN_LOG_NAME_STEM=views_spef_$*

$(FLOW_WORK)/views/furling_lwc_%_model.sdc: $(VIEW_CONSTRAINTS)/furling_lwc_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_LIBERTY): $(VIEWS)/furling_lwc_%.lib: $(VIEW_DATABASE) $(VIEW_SPEF) \
  $(foreach mode,$(VIEW_MODELS),$(FLOW_WORK)/views/furling_lwc_$(mode)_model.sdc) $(FLOW_STAMPS)/views
	FLOW_DATABASE=$(abspath $<) FLOW_LIBERTY=$(abspath $@) FLOW_LIBRARY=furling_lwc_$* \
	  FLOW_MODEL_HOOK=$(if $(FLOW_MODEL_HOOK),$(abspath $(FLOW_MODEL_HOOK))) \
	  FLOW_SPEF=$(abspath $(VIEWS)/furling_lwc_$(lastword $(subst _, ,$*)).spef) \
	  FLOW_MODE_SDC=$(abspath $(FLOW_WORK)/views/furling_lwc_$(firstword $(subst _, ,$*))_model.sdc) \
	  $(ORFS_RUN) $(call view_corners,$(lastword $(subst _, ,$*))) \
	  RUN_SCRIPT=$(abspath flow/views_timing.tcl) RUN_LOG_NAME_STEM=views_lib_$*

# The constraints as integration reads them: each port budget names the register nearest the
# mean clock arrival at all three corners. The router's timer gives each corner the arrivals of a
# session of that corner alone, so the three corners can share the session that picks it.
$(VIEW_SDC): $(VIEWS)/furling_lwc_%.sdc: $(VIEW_DATABASE) $(VIEW_SPEF) $(GATE_LIBS) $(FLOW_STAMPS)/views
	FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_MODE=$* \
	  FLOW_MODE_SDC=$(abspath $(VIEW_CONSTRAINTS)/furling_lwc_$*.sdc) \
	  $(ORFS_RUN) $(call view_mode_corners,$*,$(VIEW_CORNERS)) \
	  RUN_SCRIPT=$(abspath flow/views_constraints.tcl) RUN_LOG_NAME_STEM=views_sdc_$*

# views read back in the open timer
# One session for each mode and corner, as sign-off times them: the layout netlist with the mode's
# SDC and the corner's SPEF, the abstract's pins and the timing model's ports against the netlist.
# The run is recorded by hand and stays out of the build and its checks.
TIMER_EXE  := $(shell command -v openroad)
VIEW_READS  = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
LOAD_DIR    = $(FLOW_WORK)/views/load

.PHONY: views_load views_load_fails $(addprefix views_load_,$(VIEW_READS))
views_load: $(addprefix views_load_,$(VIEW_READS))
	cat $(foreach read,$(VIEW_READS),$(LOAD_DIR)/slack_$(read).txt) > $(LOAD_DIR)/slack.txt
	@echo "views load: passed, worst setup and hold (ps) in $(LOAD_DIR)/slack.txt"
	@cat $(LOAD_DIR)/slack.txt

$(addprefix views_load_,$(VIEW_READS)): views_load_%: views views_compare $(GATE_LIBS)
	mkdir -p $(LOAD_DIR)
	rm -f $(LOAD_DIR)/slack_$*.txt
	FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_VIEWS_MODE=$(call compare_mode,$*) FLOW_VIEWS_SLACK=$(abspath $(LOAD_DIR)/slack_$*.txt) \
	  $(ORFS) run OPENROAD_EXE=$(TIMER_EXE) $(call view_mode_corners,$(call compare_mode,$*),$(call compare_corner,$*)) \
	  RUN_SCRIPT=$(abspath flow/views_load.tcl) RUN_LOG_NAME_STEM=views_load_$*

# SHIFT at SS read with the kit's clock gates, which must leave registers without a rising edge
views_load_fails: views
	mkdir -p $(FLOW_WORK)/cases
	! FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_VIEWS_MODE=shift FLOW_VIEWS_SLACK=$(abspath $(FLOW_WORK)/cases/views_load_slack.txt) \
	  $(ORFS) run OPENROAD_EXE=$(TIMER_EXE) $(call view_corners,ss) \
	  RUN_SCRIPT=$(abspath flow/views_load.tcl) RUN_LOG_NAME_STEM=views_load_fails
	grep -q '^FAIL shift ss: [0-9]* registers clocked without a rising edge' $(COMPARE_LOGS)/views_load_fails.log

# timing models against flat timing of the layout netlist
# Each model is timed in a wrapper and the layout netlist with its SPEF alone, in sessions
# of one corner with the same top constraints. The flat side goes first, because the top's
# budgets count from the mean clock arrival that only it can measure. Both sides take the
# clock periods and the bounds on resets, scan ports and crossings from the mode's SDC.
COMPARE_DIR   ?= $(FLOW_WORK)/views/compare
COMPARE_EXTRA ?=
COMPARE_PAIRS ?= $(foreach mode,$(VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
COMPARE_LOGS   = $(FLOW_WORK)/logs/asap7/furling_lwc/base
COMPARE_OPTIMISM  = 5.0
COMPARE_PESSIMISM = 10.0
compare_mode   = $(firstword $(subst _, ,$(1)))
compare_corner = $(lastword $(subst _, ,$(1)))
compare_sdc    = $(VIEW_CONSTRAINTS)/furling_lwc_$(call compare_mode,$(1)).sdc
COMPARE_SDCS   = $(foreach mode,$(VIEW_MODELS),$(VIEW_CONSTRAINTS)/furling_lwc_$(mode).sdc)

.PRECIOUS: $(FLOW_WORK)/views/compare/flat_%.txt
$(FLOW_WORK)/views/compare/flat_%.txt: $(VIEWS)/furling_lwc.v $(VIEW_SPEF) $(COMPARE_SDCS) flow/views_compare.tcl
	mkdir -p $(@D)
	FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_COMPARE_SIDE=flat FLOW_COMPARE_MODE=$(call compare_mode,$*) \
	  FLOW_COMPARE_SDC=$(abspath $(call compare_sdc,$*)) \
	  FLOW_COMPARE_ARRIVAL=$(abspath $(@D)/arrival_$*.txt) FLOW_COMPARE_OUT=$(abspath $@) FLOW_COMPARE_EXTRA= \
	  $(ORFS) run OPENROAD_EXE=$(TIMER_EXE) $(call view_corners,$(call compare_corner,$*)) \
	  RUN_SCRIPT=$(abspath flow/views_compare.tcl) RUN_LOG_NAME_STEM=views_compare_flat_$*

$(COMPARE_DIR)/model_%.txt: $(FLOW_WORK)/views/compare/flat_%.txt $(VIEWS)/furling_lwc_%.lib $(VIEWS)/furling_lwc.lef \
  $(COMPARE_SDCS) flow/views_compare.tcl $(COMPARE_EXTRA)
	mkdir -p $(@D)
	FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_COMPARE_SIDE=model FLOW_COMPARE_MODE=$(call compare_mode,$*) \
	  FLOW_COMPARE_SDC=$(abspath $(call compare_sdc,$*)) \
	  FLOW_COMPARE_LIBERTY=$(abspath $(VIEWS)/furling_lwc_$*.lib) FLOW_COMPARE_EXTRA=$(COMPARE_EXTRA) \
	  FLOW_COMPARE_ARRIVAL=$(abspath $(FLOW_WORK)/views/compare/arrival_$*.txt) FLOW_COMPARE_OUT=$(abspath $@) \
	  $(ORFS) run OPENROAD_EXE=$(TIMER_EXE) $(call view_corners,$(call compare_corner,$*)) \
	  RUN_SCRIPT=$(abspath flow/views_compare.tcl) RUN_LOG_NAME_STEM=views_compare_model_$*$(if $(COMPARE_EXTRA),_case)

# The table goes beside the views. Every model and port group must have paths, and no
# port may differ from flat timing by more than the bound.
.PHONY: views_compare views_compare_fails
views_compare: $(foreach pair,$(COMPARE_PAIRS),$(COMPARE_DIR)/model_$(pair).txt)
	tclsh flow/views_compare_report.tcl $(COMPARE_OPTIMISM) $(COMPARE_PESSIMISM) $(COMPARE_DIR)/report.txt \
	  $(foreach pair,$(COMPARE_PAIRS),$(pair) $(FLOW_WORK)/views/compare/flat_$(pair).txt $(COMPARE_DIR)/model_$(pair).txt \
	    $(COMPARE_LOGS)/views_compare_flat_$(pair).log $(COMPARE_LOGS)/views_compare_model_$(pair)$(if $(COMPARE_EXTRA),_case).log)
	$(if $(COMPARE_EXTRA),,cp $(COMPARE_DIR)/report.txt $(VIEWS)/furling_lwc_model_check.txt)

# the FULL model of the slow corner compared in the fast corner's session
# Make passes no -o to the inner call, so the views and the flat side are named here, which
# keeps it from rebuilding the layout or the views.
views_compare_fails: $(FLOW_WORK)/views/compare/flat_full_ff.txt
	rm -rf $(FLOW_WORK)/cases/views_compare
	! $(MAKE) --no-print-directory views_compare COMPARE_PAIRS=full_ff COMPARE_DIR=$(FLOW_WORK)/cases/views_compare \
	  COMPARE_EXTRA=$(abspath tests/cases/model_of_wrong_corner.tcl) \
	  $(addprefix -o ,$< $(VIEWS)/furling_lwc.v $(VIEWS)/furling_lwc.lef $(VIEW_SPEF) $(VIEW_LIBERTY))
	grep -q '^FAIL full_ff' $(FLOW_WORK)/cases/views_compare/report.txt

# the LEF against an earlier release's, written by the same script from that release's final database
# Every port must keep its edge and its place in the order along the edge. Release 1.8 keeps release 1.7's
# die, pins and straps, so by default its size and every pin and strap shape must match release 1.7's,
# whose final database make flow writes at commit d30c8c9 (FLOW_WORK=build/release_1_7). A release in a
# new outline sets LEF_COMPARE_PINS=listed and LEF_COMPARE_SUPPLY=listed, and its pin moves, size change
# and supply pattern are then listed.
LEF_BEFORE_DATABASE ?= build/release_1_7/final/furling_lwc.odb
LEF_BEFORE_VIEWS    ?= build/release_1_7/views
LEF_BEFORE           = $(LEF_BEFORE_VIEWS)/furling_lwc.lef
LEF_COMPARE_PINS    ?= same
LEF_COMPARE_SUPPLY  ?= same
LEF_PIN_MOVED       ?= tests/cases/lef_pin_moved_1_5.sed
LEF_COMPARE          = python3 scripts/lef_compare.py --pins $(LEF_COMPARE_PINS) --supply $(LEF_COMPARE_SUPPLY)
.PHONY: views_lef_compare views_lef_compare_fails views_lef_order_fails

$(LEF_BEFORE): $(LEF_BEFORE_DATABASE) flow/views_abstract.tcl
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(@D)) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract_before

views_lef_compare: $(VIEWS)/furling_lwc.lef $(LEF_BEFORE)
	mkdir -p $(FLOW_WORK)/views
	$(LEF_COMPARE) $(LEF_BEFORE) $(VIEWS)/furling_lwc.lef \
	  > $(FLOW_WORK)/views/lef_compare.txt; status=$$?; cat $(FLOW_WORK)/views/lef_compare.txt; exit $$status

# bus_ready's pin moved by one track must fail the comparison of a release that keeps its pins
# The case edits the coordinates of one outline: release 1.5's by default, which releases 1.6 to 1.8
# keep pin for pin, and release 1.3's for release 1.4. The copy must differ, so a case on the wrong
# outline fails here.
views_lef_compare_fails: $(VIEWS)/furling_lwc.lef $(LEF_BEFORE)
	@test "$(LEF_COMPARE_PINS)" = same || { echo "views_lef_compare_fails: LEF_COMPARE_PINS=$(LEF_COMPARE_PINS) lists pin moves"; exit 1; }
	mkdir -p $(FLOW_WORK)/views/cases
	sed -f $(LEF_PIN_MOVED) $(VIEWS)/furling_lwc.lef > $(FLOW_WORK)/views/cases/lef_pin_moved.lef
	! cmp -s $(VIEWS)/furling_lwc.lef $(FLOW_WORK)/views/cases/lef_pin_moved.lef
	! $(LEF_COMPARE) $(LEF_BEFORE) $(FLOW_WORK)/views/cases/lef_pin_moved.lef \
	  > $(FLOW_WORK)/views/cases/lef_compare.txt
	grep -q '^FAIL pin bus_ready: shapes differ' $(FLOW_WORK)/views/cases/lef_compare.txt

# bus_data[0] and bus_data[1] swapped must fail on the pin order of the north edge
views_lef_order_fails: $(VIEWS)/furling_lwc.lef $(LEF_BEFORE)
	mkdir -p $(FLOW_WORK)/views/cases
	awk -f tests/cases/lef_pins_swapped.awk $(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.lef \
	  > $(FLOW_WORK)/views/cases/lef_pins_swapped.lef
	! cmp -s $(VIEWS)/furling_lwc.lef $(FLOW_WORK)/views/cases/lef_pins_swapped.lef
	! $(LEF_COMPARE) $(LEF_BEFORE) $(FLOW_WORK)/views/cases/lef_pins_swapped.lef \
	  > $(FLOW_WORK)/views/cases/lef_order.txt
	grep -q '^FAIL edge north: pin order changed at 2 of ' $(FLOW_WORK)/views/cases/lef_order.txt
