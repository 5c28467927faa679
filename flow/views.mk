VIEW_CORNERS = ss tt ff
VIEW_MODELS  = full half
VIEW_INPUTS  = $(wildcard constraints/*.sdc) flow/views.mk flow/views_abstract.tcl flow/views_parasitics.tcl \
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

$(FLOW_STAMPS)/views: FORCE
	$(call content_stamp,$(VIEW_INPUTS))

# hand-off views
views: $(VIEWS)/furling_lwc.gds $(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.v $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

$(VIEWS)/furling_lwc.gds: $(RELEASE_FINAL)/furling_lwc.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.v &: $(RELEASE_RESULTS)/6_final.odb $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract

# One session for each corner's parasitics and for each corner's timing model of a mode, so
# that no view takes another corner's delays. With several corners loaded, the fast model
# got the slow clock-to-output.
$(VIEW_SPEF): $(VIEWS)/furling_lwc_%.spef: $(RELEASE_RESULTS)/6_final.odb $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_SPEF=$(abspath $@) \
	  $(ORFS_RUN) $(call view_corners,$*) RUN_SCRIPT=$(abspath flow/views_parasitics.tcl) RUN_LOG_NAME_STEM=views_spef_$*

$(FLOW_WORK)/views/furling_lwc_%_model.sdc: constraints/furling_lwc_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_LIBERTY): $(VIEWS)/furling_lwc_%.lib: $(RELEASE_RESULTS)/6_final.odb $(VIEW_SPEF) \
  $(foreach mode,$(VIEW_MODELS),$(FLOW_WORK)/views/furling_lwc_$(mode)_model.sdc) $(FLOW_STAMPS)/views
	FLOW_DATABASE=$(abspath $<) FLOW_LIBERTY=$(abspath $@) FLOW_LIBRARY=furling_lwc_$* \
	  FLOW_MODEL_HOOK=$(if $(FLOW_MODEL_HOOK),$(abspath $(FLOW_MODEL_HOOK))) \
	  FLOW_SPEF=$(abspath $(VIEWS)/furling_lwc_$(lastword $(subst _, ,$*)).spef) \
	  FLOW_MODE_SDC=$(abspath $(FLOW_WORK)/views/furling_lwc_$(firstword $(subst _, ,$*))_model.sdc) \
	  $(ORFS_RUN) $(call view_corners,$(lastword $(subst _, ,$*))) \
	  RUN_SCRIPT=$(abspath flow/views_timing.tcl) RUN_LOG_NAME_STEM=views_lib_$*

# The constraints as integration reads them: each port budget names the register nearest the
# mean clock arrival at all three corners.
$(VIEW_SDC): $(VIEWS)/furling_lwc_%.sdc: $(RELEASE_RESULTS)/6_final.odb $(VIEW_SPEF) $(FLOW_STAMPS)/views
	FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_MODE=$* \
	  FLOW_MODE_SDC=$(abspath constraints/furling_lwc_$*.sdc) \
	  $(ORFS_RUN) $(call view_corners,$(VIEW_CORNERS)) \
	  RUN_SCRIPT=$(abspath flow/views_constraints.tcl) RUN_LOG_NAME_STEM=views_sdc_$*

# views read back in the open timer
# Each mode SDC is read on the layout netlist with every corner's SPEF, and the abstract's pins
# and the timing models' ports are compared with the netlist. The run is recorded by hand and
# stays out of the build and its checks.
TIMER_EXE := $(shell command -v openroad)

.PHONY: views_load
views_load: views views_compare
	FLOW_VIEWS=$(abspath $(VIEWS)) $(ORFS) run OPENROAD_EXE=$(TIMER_EXE) $(call view_corners,$(VIEW_CORNERS)) \
	  RUN_SCRIPT=$(abspath flow/views_load.tcl) RUN_LOG_NAME_STEM=views_load

# timing models against flat timing of the layout netlist
# Each model is timed in a wrapper and the layout netlist with its SPEF alone, in sessions
# of one corner with the same top constraints. The flat side goes first, because the top's
# budgets count from the mean clock arrival that only it can measure.
COMPARE_DIR   ?= $(FLOW_WORK)/views/compare
COMPARE_EXTRA ?=
COMPARE_PAIRS ?= $(foreach mode,$(VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
COMPARE_LOGS   = $(FLOW_WORK)/logs/asap7/furling_lwc/base
COMPARE_OPTIMISM  = 5.0
COMPARE_PESSIMISM = 10.0
compare_mode   = $(firstword $(subst _, ,$(1)))
compare_corner = $(lastword $(subst _, ,$(1)))

.PRECIOUS: $(FLOW_WORK)/views/compare/flat_%.txt
$(FLOW_WORK)/views/compare/flat_%.txt: $(VIEWS)/furling_lwc.v $(VIEW_SPEF) flow/views_compare.tcl
	mkdir -p $(@D)
	FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_COMPARE_SIDE=flat FLOW_COMPARE_MODE=$(call compare_mode,$*) \
	  FLOW_COMPARE_SDC=$(abspath constraints/furling_lwc_$(call compare_mode,$*).sdc) \
	  FLOW_COMPARE_ARRIVAL=$(abspath $(@D)/arrival_$*.txt) FLOW_COMPARE_OUT=$(abspath $@) FLOW_COMPARE_EXTRA= \
	  $(ORFS) run OPENROAD_EXE=$(TIMER_EXE) $(call view_corners,$(call compare_corner,$*)) \
	  RUN_SCRIPT=$(abspath flow/views_compare.tcl) RUN_LOG_NAME_STEM=views_compare_flat_$*

$(COMPARE_DIR)/model_%.txt: $(FLOW_WORK)/views/compare/flat_%.txt $(VIEWS)/furling_lwc_%.lib $(VIEWS)/furling_lwc.lef flow/views_compare.tcl $(COMPARE_EXTRA)
	mkdir -p $(@D)
	FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_COMPARE_SIDE=model FLOW_COMPARE_MODE=$(call compare_mode,$*) \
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
