# release 1.4, a metal-only ECO on release 1.3's final database
# Release 1.4's sources are release 1.5's copies (make release_1_5_copies), and its synthesis is release
# 1.5's, which release 1.5 lays out afresh. Release 1.3's database is built in its own folder (make release_1_3).
R14          = build/release_1_4
R14_STAMPS   = $(R14)/stamps
R14_NETLIST  = $(R15_NETLIST)
R14_METAL    = $(R14)/metal
R14_FINAL    = $(R14)/final
R14_RESULTS  = $(R14)/results/asap7/furling_lwc/eco_metal
R14_START    = $(R13_FINAL)/furling_lwc.odb
R14_SDC      = $(R13_RESULTS)/6_final.sdc
R14_SCRIPTS  = flow/eco_metal.tcl
R14_SDCS     = $(foreach mode,$(MODES),$(R16_CONSTRAINTS)/furling_lwc_$(mode).sdc)

# layers that the new wiring may take
R14_LAYERS  ?= M2-M4

.PHONY: release_1_4 release_1_4_synth release_1_4_metal

release_1_4: release_1_4_synth release_1_4_metal

release_1_4_synth: release_1_5_synth

# metal-only stage
# The stage never names release 1.3's databases as prerequisites, so it cannot start the flow.
# Its stamps take in their content instead.
R14_RUN = METAL_WORK=$(abspath $(R14_METAL)) METAL_THREADS=$(PNR_THREADS) METAL_LAYERS=$(R14_LAYERS) \
  $(ORFS) WORK_HOME=$(abspath $(R14)) FLOW_VARIANT=eco_metal run RUN_SCRIPT=$(abspath flow/eco_metal.tcl)

$(R14_STAMPS)/patch: FORCE
	$(call content_stamp,$(R14_START) $(R14_SCRIPTS) flow/eco_metal_patch.tcl)

$(R14_STAMPS)/route: FORCE
	$(call content_stamp,$(R14_SCRIPTS) flow/eco_metal_route.tcl,$(R14_LAYERS))

$(R14_STAMPS)/merge: FORCE
	$(call content_stamp,$(R14_SCRIPTS) flow/eco_metal_merge.tcl)

$(R14_STAMPS)/final: FORCE
	$(call content_stamp,$(R14_SDC) flow/final.mk flow/final.tcl)

$(R14_STAMPS)/masks: FORCE
	$(call content_stamp,$(R13_FINAL)/furling_lwc.gds flow/eco_metal_masks.py)

$(R14_STAMPS)/picture: FORCE
	$(call content_stamp,$(R14_SCRIPTS) flow/eco_metal_picture.tcl)

$(R14_STAMPS)/report: FORCE
	$(call content_stamp,$(R13_FINAL)/furling_lwc.def $(R14_SCRIPTS) flow/eco_metal_timing.tcl flow/eco_metal_report.py \
	  $(R14_SDCS))

# spares wired to the patch's nets, the touched nets' wiring pruned at the pins they lost
$(R14_METAL)/patched.odb: $(R14_STAMPS)/patch
	mkdir -p $(@D)
	test -s $(R14_START)
	METAL_STEP=patch METAL_START=$(abspath $(R14_START)) $(R14_RUN) RUN_LOG_NAME_STEM=metal_1_patch

# touched nets routed in a scratch session with every other wire held
$(R14_METAL)/wires.txt: $(R14_METAL)/patched.odb $(R14_STAMPS)/route
	METAL_STEP=route $(R14_RUN) RUN_LOG_NAME_STEM=metal_2_route

# new wiring written into the patched database
$(R14_RESULTS)/6_1_fill.odb: $(R14_METAL)/wires.txt $(R14_STAMPS)/merge
	mkdir -p $(@D)
	METAL_STEP=merge METAL_OUTPUT=$(abspath $@) $(R14_RUN) RUN_LOG_NAME_STEM=metal_3_merge

# the stock finish and GDS merge
$(R14_RESULTS)/6_final.odb: $(R14_RESULTS)/6_1_fill.odb $(R14_STAMPS)/final
	cp $(R14_SDC) $(R14_RESULTS)/6_1_fill.sdc
	cp $(R14_SDC) $(R14_RESULTS)/6_final.sdc
	$(ORFS) WORK_HOME=$(abspath $(R14)) FLOW_VARIANT=eco_metal do-6_report do-gds

$(R14_FINAL)/furling_lwc.%: $(R14_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(R14_RESULTS)/6_final.$* $@

# masks that the ECO changes, both GDS files compared layer by layer in the touched nets' box
KLAYOUT ?= klayout

$(R14_METAL)/masks.txt: $(R14_FINAL)/furling_lwc.gds $(R14_STAMPS)/masks
	$(KLAYOUT) -b -r flow/eco_metal_masks.py -rd base=$(R13_FINAL)/furling_lwc.gds -rd eco=$< \
	  -rd window=$(R14_METAL)/window.txt -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd out=$@.new
	mv $@.new $@

# figures against release 1.3 and the slack through the patch, on the flow's extraction
R14_TIMING = FLOW_ECO_SDC="$(foreach mode,full half,$(mode) $(abspath $(R16_CONSTRAINTS)/furling_lwc_$(mode).sdc))" \
  METAL_STEP=timing $(R14_RUN)

$(R14_METAL)/report.txt: $(R14_FINAL)/furling_lwc.def $(R14_METAL)/masks.txt $(R14_STAMPS)/report
	$(R14_TIMING) METAL_DATABASE=$(abspath $(R14_START)) METAL_TIMING=$(abspath $(R14_METAL))/timing_start.txt \
	  RUN_LOG_NAME_STEM=metal_4_timing_start
	$(R14_TIMING) METAL_DATABASE=$(abspath $(R14_RESULTS))/6_final.odb METAL_TIMING=$(abspath $(R14_METAL))/timing.txt \
	  RUN_LOG_NAME_STEM=metal_4_timing
	python3 flow/eco_metal_report.py $(R14_METAL) $(R13_FINAL)/furling_lwc.def $< > $@.new
	mv $@.new $@
	cat $@

# pictures: the routed layout with the used spares marked, and the patch up close
$(R14_FINAL)/layout.png: $(R14_FINAL)/furling_lwc.def $(R14_METAL)/report.txt $(R14_STAMPS)/picture
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) FLOW_CLOSE_IMAGE=$(abspath $(R14_FINAL))/layout_patch.png \
	  METAL_STEP=picture METAL_WORK=$(abspath $(R14_METAL)) METAL_THREADS=$(PNR_THREADS) QT_QPA_PLATFORM=offscreen \
	  $(ORFS_PICTURE) WORK_HOME=$(abspath $(R14)) FLOW_VARIANT=eco_metal RUN_SCRIPT=$(abspath flow/eco_metal.tcl) \
	  RUN_LOG_NAME_STEM=metal_picture

release_1_4_metal: $(R14_FINAL)/furling_lwc.def $(R14_FINAL)/furling_lwc.gds $(R14_FINAL)/furling_lwc.odb \
  $(R14_METAL)/report.txt $(R14_FINAL)/layout.png

# small copy of the routed picture for the README
doc/layout_release_1_4.png: $(R14_FINAL)/layout.png
	$(IMAGE_SHRINK) $< -resize 640x -colors 32 $@
