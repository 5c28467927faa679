VIEW_INPUTS = $(wildcard constraints/*.sdc) flow/views.mk flow/views_abstract.tcl flow/views_timing.tcl flow/views_constraints.tcl

$(FLOW_STAMPS)/views: FORCE
	$(call content_stamp,$(VIEW_INPUTS))

# hand-off views
views: $(VIEWS)/furling_lwc.gds $(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.v \
  $(VIEWS)/furling_lwc_slow.lib $(VIEWS)/furling_lwc_fast.lib \
  $(VIEWS)/furling_lwc_slow.spef $(VIEWS)/furling_lwc_fast.spef \
  $(addprefix $(VIEWS)/furling_lwc_,$(addsuffix .sdc,$(MODES)))

$(VIEWS)/furling_lwc.gds: $(FINAL)/furling_lwc.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/furling_lwc.lef $(VIEWS)/furling_lwc.v &: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract

# A corner's Liberty and SPEF come from a session with that corner alone, so that the
# fast view never takes the slow clock-to-output.
$(VIEWS)/furling_lwc_%.lib $(VIEWS)/furling_lwc_%.spef: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS)/furling_lwc_timing_model.sdc
	FLOW_CORNER=$* FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) \
	  FLOW_MODE_SDC=$(abspath $(VIEWS)/furling_lwc_timing_model.sdc) \
	  $(ORFS_RUN) CORNERS=$* RUN_SCRIPT=$(abspath flow/views_timing.tcl) RUN_LOG_NAME_STEM=views_$*

$(VIEWS)/furling_lwc_%.sdc: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/views
	mkdir -p $(@D)
	FLOW_MODE=$* FLOW_DATABASE=$(abspath $<) FLOW_VIEWS=$(abspath $(VIEWS)) \
	  FLOW_MODE_SDC=$(abspath constraints/furling_lwc_$*.sdc) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/views_constraints.tcl) RUN_LOG_NAME_STEM=views_sdc_$*
