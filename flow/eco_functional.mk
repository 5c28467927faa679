# functional ECO on a routed database
ECO_START        ?= $(FLOW_RESULTS)/6_final.odb
ECO_OLD_NETLIST  ?= build/base/synth/furling_lwc.v
ECO_NEW_NETLIST  ?= build/synth/furling_lwc.v
ECO_CHAINS       ?= $(FLOW_WORK)/scan_chains.txt
ECO_WORK         ?= $(FLOW_WORK)/eco
ECO_CONSTRAINTS  ?= $(FLOW_CONSTRAINTS)
ECO_FINAL        ?= $(ECO_WORK)/final
ECO_RESULTS       = $(FLOW_WORK)/results/asap7/furling_lwc/eco
ECO_STAMPS        = $(ECO_WORK)/stamps
ECO_LEFS          = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

ECO_RUN = FLOW_ECO_SDC="$(foreach mode,$(ECO_MODES),$(mode) $(abspath $(ECO_CONSTRAINTS)/furling_lwc_$(mode).sdc))" \
  ECO_WORK=$(abspath $(ECO_WORK)) ECO_THREADS=$(PNR_THREADS) \
  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_functional.tcl)
ECO_SCRIPTS = flow/eco_functional.tcl $(foreach mode,$(MODES),$(ECO_CONSTRAINTS)/furling_lwc_$(mode).sdc)

.PHONY: eco_functional eco_scan_sim

eco_functional: $(ECO_FINAL)/furling_lwc.odb $(ECO_FINAL)/furling_lwc.def $(ECO_FINAL)/furling_lwc.gds $(ECO_WORK)/report.txt

$(ECO_STAMPS)/cones: $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) FORCE
	$(call content_stamp,$(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) flow/eco_functional_cones.py tools/eco.mk tools/eco_job.yaml tools/eco_points.py)

$(ECO_STAMPS)/start: FORCE
	$(call content_stamp,$(ECO_START) flow/eco_functional_nets.tcl)

$(ECO_STAMPS)/place: $(ECO_WORK)/patch.txt FORCE
	$(call content_stamp,$(ECO_WORK)/patch.txt $(ECO_START) $(ECO_CHAINS) $(ECO_SCRIPTS) flow/eco_functional_place.tcl,$(FLOW_DONT_USE))

$(ECO_STAMPS)/route: FORCE
	$(call content_stamp,flow/eco_functional.tcl flow/eco_functional_route.tcl)

$(ECO_STAMPS)/repair: FORCE
	$(call content_stamp,$(ECO_SCRIPTS) flow/eco_functional_repair.tcl,$(FLOW_DONT_USE))

$(ECO_STAMPS)/final: FORCE
	$(call content_stamp,flow/final.mk flow/final.tcl)

$(ECO_STAMPS)/report: FORCE
	$(call content_stamp,flow/eco_functional_report.py)

# points whose next state differs, proved point by point
$(ECO_WORK)/changed_points.txt: $(ECO_STAMPS)/cones
	$(eco_changed_points)

# netlist of the start database
$(ECO_WORK)/database.v: $(ECO_STAMPS)/start
	ECO_STEP=nets ECO_DATABASE=$(abspath $(ECO_START)) ECO_OUTPUT=$(abspath $@) $(ECO_RUN) RUN_LOG_NAME_STEM=eco_0_nets

$(ECO_WORK)/patch.txt: $(ECO_WORK)/changed_points.txt $(ECO_WORK)/database.v
	python3 flow/eco_functional_cones.py patch --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
	  $(addprefix --lef ,$(ECO_LEFS)) --changed $< --database $(ECO_WORK)/database.v \
	  --patch $@.new > $(ECO_WORK)/cones.txt
	head -1 $(ECO_WORK)/cones.txt
	mv $@.new $@

# cones copied, swept and placed, new flops clocked and stitched
$(ECO_RESULTS)/eco_1_placed.odb: $(ECO_STAMPS)/place
	mkdir -p $(ECO_RESULTS)
	ECO_STEP=place ECO_DATABASE=$(abspath $(ECO_START)) ECO_OUTPUT=$(abspath $@) ECO_PATCH=$(abspath $(ECO_WORK)/patch.txt) \
	  ECO_CHAINS=$(abspath $(ECO_CHAINS)) $(ECO_RUN) RUN_LOG_NAME_STEM=eco_1_placed

$(ECO_RESULTS)/eco_2_routed.odb: $(ECO_RESULTS)/eco_1_placed.odb $(ECO_STAMPS)/route
	ECO_STEP=route ECO_DATABASE=$(abspath $<) ECO_OUTPUT=$(abspath $@) $(ECO_RUN) RUN_LOG_NAME_STEM=eco_2_routed

$(ECO_RESULTS)/eco_3_repaired.odb: $(ECO_RESULTS)/eco_2_routed.odb $(ECO_STAMPS)/repair
	ECO_STEP=repair ECO_DATABASE=$(abspath $<) ECO_OUTPUT=$(abspath $@) $(ECO_RUN) RUN_LOG_NAME_STEM=eco_3_repaired

# the stock finish and GDS steps on a database of the eco variant
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_3_repaired.odb $(ECO_STAMPS)/final
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(basename $(ECO_START)).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(basename $(ECO_START)).sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(ECO_FINAL)/furling_lwc.%: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.$* $@

# figures, the frozen table for sign-off and the slacks before and after
$(ECO_WORK)/report.txt: $(ECO_RESULTS)/6_final.odb $(ECO_STAMPS)/report
	python3 flow/eco_functional_report.py $(ECO_WORK) $(basename $(ECO_START)).def > $@.new
	mv $@.new $@
	cat $@

# scan shift through the chains of the ECO database, with its own chain table
# Like the other checks, it never names the database as a prerequisite, so it cannot start the stage.
eco_scan_sim:
	test -s $(ECO_FINAL)/furling_lwc.odb
	$(MAKE) --no-print-directory scan_sim CHECKS=$(ECO_WORK)/checks FLOW_WORK=$(ECO_WORK) ECO_WORK=$(ECO_WORK) \
	  LAYOUT_DATABASE=$(ECO_FINAL)/furling_lwc.odb
