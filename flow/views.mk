VIEW_CORNERS = ss tt ff
VIEW_MODELS  = full half
VIEW_INPUTS  = $(wildcard constraints/*.sdc) flow/views.mk flow/views_abstract.tcl flow/views_parasitics.tcl \
  flow/views_timing.tcl flow/views_constraints.tcl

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

$(VIEWS)/furling_lwc.gds: $(FINAL)/furling_lwc.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.v &: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract

# One session for each corner's parasitics and for each corner's timing model of a mode, so
# that no view takes another corner's delays. With several corners loaded, the fast model
# got the slow clock-to-output.
$(VIEW_SPEF): $(VIEWS)/furling_lwc_%.spef: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_SPEF=$(abspath $@) \
	  $(ORFS_RUN) $(call view_corners,$*) RUN_SCRIPT=$(abspath flow/views_parasitics.tcl) RUN_LOG_NAME_STEM=views_spef_$*

$(FLOW_WORK)/views/furling_lwc_%_model.sdc: constraints/furling_lwc_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_LIBERTY): $(VIEWS)/furling_lwc_%.lib: $(FLOW_RESULTS)/6_final.odb $(VIEW_SPEF) \
  $(foreach mode,$(VIEW_MODELS),$(FLOW_WORK)/views/furling_lwc_$(mode)_model.sdc) $(FLOW_STAMPS)/views
	FLOW_DATABASE=$(abspath $<) FLOW_LIBERTY=$(abspath $@) FLOW_LIBRARY=furling_lwc_$* \
	  FLOW_SPEF=$(abspath $(VIEWS)/furling_lwc_$(lastword $(subst _, ,$*)).spef) \
	  FLOW_MODE_SDC=$(abspath $(FLOW_WORK)/views/furling_lwc_$(firstword $(subst _, ,$*))_model.sdc) \
	  $(ORFS_RUN) $(call view_corners,$(lastword $(subst _, ,$*))) \
	  RUN_SCRIPT=$(abspath flow/views_timing.tcl) RUN_LOG_NAME_STEM=views_lib_$*

# The constraints as integration reads them: each port budget names the register nearest the
# mean clock arrival at all three corners.
$(VIEW_SDC): $(VIEWS)/furling_lwc_%.sdc: $(FLOW_RESULTS)/6_final.odb $(VIEW_SPEF) $(FLOW_STAMPS)/views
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
views_load: views
	FLOW_VIEWS=$(abspath $(VIEWS)) $(ORFS) run OPENROAD_EXE=$(TIMER_EXE) $(call view_corners,$(VIEW_CORNERS)) \
	  RUN_SCRIPT=$(abspath flow/views_load.tcl) RUN_LOG_NAME_STEM=views_load
