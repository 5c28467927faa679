.DEFAULT_GOAL := all

include $(wildcard tools/*.mk)
include scripts/checks.mk

.PHONY: all
all: flow

# layout

FLOW_WORK    ?= build/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/furling_lwc.v
FLOW_CONSTRAINTS ?= constraints
FLOW_SDC     ?= $(FLOW_CONSTRAINTS)/furling_lwc_full.sdc
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/furling_lwc/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/furling_lwc/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FINAL         = $(FLOW_WORK)/final
VIEWS         = build/views
MODES         = full half shift

# the release that views, power and drop read
RELEASE_RESULTS = $(FLOW_RESULTS)
RELEASE_FINAL   = $(FINAL)

# layout settings
# Release 1.5's outline is derived from its synthesized area by make outline ("Furling-LWC
# specification", section "Outline"), its M7 straps from its macro columns (flow/pdn.tcl), and its
# port buffers are placed at their pins (flow/port_buffers.tcl) and its read registers in their
# channels (flow/read_registers.tcl).
export FLOW_DIE_AREA        ?= 0 0 219.240 109.620
export FLOW_CORE_AREA       ?= 1.080 1.080 218.160 108.540
export FLOW_M7_PITCH        ?= derive
export FLOW_M7_OFFSET       ?= derive
export FLOW_PORT_BUFFERS    ?= pin
export FLOW_READ_CHANNEL    ?= 1
# the pending list of the release's own targets
RELEASE_PENDING             ?= signoff/pending_1_8
export FLOW_START_TOLERANCE ?= 0.5
export FLOW_SCAN_ORDER      ?= gate
export FLOW_SPARES          ?= 1
export FLOW_RECOVER_GUARD   ?= 20
export FLOW_RECOVER_VERSION ?= 4
export FLOW_ECO_VERSION     ?= 3
export FLOW_REPAIR_SETUP_MARGIN ?= 20
export FLOW_LOCK_RATE_MUX   ?= 1
export FLOW_CLOCK_ROUTE     ?= 1
# release 1.6: repairs leave the net between a port and its buffer alone, and the SRAM
# write-mask pins share tie cells
export FLOW_HOLD_PORT_NETS  ?= 1
export FLOW_TIE_SHARE       ?= 1
# release 1.7: the scan enable hangs whole from its port buffer, and the closure at 625 ps
export FLOW_SCAN_ENABLE_WHOLE ?= 1
export FLOW_CLOSURE         ?= 1
export FLOW_SPREAD_FIX      ?= 1
# every clock cell within a reach of its row segment's outermost M5 stripes, and the trees' roots on
# a stripe pair, in um
export FLOW_CLOCK_FEED       ?= 1
export FLOW_CLOCK_FEED_REACH ?= 1.35

# The platform bars every scan flop, clock gate and cell of a fractional drive from the
# repairs. This list bars the weak logic cells alone, so that swapped scan flops can be
# sized, the tree can size the lane gates, and hold repair has the delay cells (HB*xp67).
WEAK_CELLS    = *xp2_ *xp25_ *xp33_ *xp5_ *xp75_ INVxp67_ NAND2xp67_ NOR2xp67_ AOI31xp67_ OAI31xp67_
FLOW_DONT_USE = *x1p*_ASAP7* $(addsuffix ASAP7*,$(WEAK_CELLS)) DFFHQx4_* DFFL* DHL* DLL*

# content stamps
# A stage is redone only when the checksum of its inputs changes. Its stamp keeps its date
# otherwise, because a fresh checkout dates every source file anew.
# Builds that run side by side may check one stamp at once, so each writes its own new copy.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# The scan swap reads the wrappers whose registers stay off the chains from the RTL.
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
  flow/pins.tcl flow/pdn.tcl $(addprefix rtl/,$(addsuffix .v,cell_sync cell_reset_sync cell_clock_mux cell_clock_div2 clock_reset))
CTS_INPUTS       = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/spare_keep.tcl flow/report_timing_stage.tcl \
  flow/closure.tcl flow/useful_skew.tcl
GRT_INPUTS       = flow/route.mk flow/grt_post.tcl flow/clock_route.tcl flow/layout_figures.tcl flow/report_timing_stage.tcl \
  flow/spread_grt_timing.tcl
ROUTE_INPUTS     = flow/route.mk
FLOW_MODE_SDCS   = $(foreach mode,$(MODES),$(FLOW_CONSTRAINTS)/furling_lwc_$(mode).sdc)
ECO_INPUTS       = flow/eco.tcl $(FLOW_MODE_SDCS)
RECOVER_INPUTS   = flow/recover.tcl flow/recover_cells.tcl $(FLOW_MODE_SDCS)
FINAL_INPUTS     = flow/final.mk flow/final.tcl
REPORT_INPUTS    = $(FLOW_SDC) $(FLOW_CONSTRAINTS)/furling_lwc_half.sdc flow/report_placed.tcl flow/report_timing.tcl \
  flow/layout_figures.tcl flow/write_def.tcl flow/picture.tcl

$(FLOW_STAMPS)/floorplan: $(FLOW_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE) $(FLOW_M7_PITCH) $(FLOW_M7_OFFSET) $(FLOW_DIE_AREA) $(FLOW_CORE_AREA))

$(FLOW_STAMPS)/place: FORCE
	$(call content_stamp,flow/scan_stitch.tcl flow/spare_cells.tcl flow/port_buffers.tcl flow/read_registers.tcl flow/tie_share.tcl,$(FLOW_SCAN_ORDER) $(FLOW_SPARES) \
	  $(FLOW_PORT_BUFFERS) $(FLOW_READ_CHANNEL) $(FLOW_TIE_SHARE) \
	  $(FLOW_SCAN_ENABLE_WHOLE) $(FLOW_CLOSURE) $(FLOW_SPREAD_FIX))

$(FLOW_STAMPS)/cts: FORCE
	$(call content_stamp,$(CTS_INPUTS),$(FLOW_CTS_TOOL_ARGS) $(FLOW_HOLD_REPAIR_ARGS) $(FLOW_REPAIR_SETUP_MARGIN) $(FLOW_LOCK_RATE_MUX) $(FLOW_PORT_BUFFERS) \
	  $(FLOW_HOLD_PORT_NETS) \
	  $(FLOW_SCAN_ENABLE_WHOLE) $(FLOW_CLOSURE) $(FLOW_SPREAD_FIX) $(FLOW_CLOCK_FEED) $(FLOW_CLOCK_FEED_REACH))

$(FLOW_STAMPS)/grt: FORCE
	$(call content_stamp,$(GRT_INPUTS),$(FLOW_CTS_TOOL_ARGS) $(FLOW_HOLD_REPAIR_ARGS) $(FLOW_REPAIR_SETUP_MARGIN) $(FLOW_CLOCK_ROUTE) \
	  $(FLOW_HOLD_PORT_NETS) \
	  $(FLOW_SCAN_ENABLE_WHOLE) $(FLOW_CLOSURE) $(FLOW_SPREAD_FIX))

$(FLOW_STAMPS)/route: FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(FLOW_SCAN_ENABLE_WHOLE) $(FLOW_CLOSURE) $(FLOW_SPREAD_FIX))

$(FLOW_STAMPS)/eco: FORCE
	$(call content_stamp,$(ECO_INPUTS),$(FLOW_CTS_TOOL_ARGS) $(FLOW_HOLD_REPAIR_ARGS) $(FLOW_ECO_VERSION) $(FLOW_RECOVER_GUARD) $(FLOW_REPAIR_SETUP_MARGIN) \
	  $(FLOW_HOLD_PORT_NETS) \
	  $(FLOW_SCAN_ENABLE_WHOLE) $(FLOW_CLOSURE) $(FLOW_SPREAD_FIX))

$(FLOW_STAMPS)/recover: FORCE
	$(call content_stamp,$(RECOVER_INPUTS),$(FLOW_HOLD_REPAIR_ARGS) $(FLOW_RECOVER_ARGS) $(FLOW_RECOVER_GUARD) $(FLOW_RECOVER_VERSION) \
	  $(FLOW_HOLD_PORT_NETS) \
	  $(FLOW_SCAN_ENABLE_WHOLE) $(FLOW_CLOSURE) $(FLOW_SPREAD_FIX))

$(FLOW_STAMPS)/final: FORCE
	$(call content_stamp,$(FINAL_INPUTS))

$(FLOW_STAMPS)/reports: FORCE
	$(call content_stamp,$(REPORT_INPUTS))

# stages
# Each stage saves its own database and starts from the one before.
.PHONY: flow floorplan place cts grt route eco recover final views flow_checks
.PHONY: check_floorplan check_floorplan_fails

flow: route eco recover final flow_checks doc/layout.png doc/layout_placed.png

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	mkdir -p $(@D)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	FLOW_MODE_SDC=$(abspath $(FLOW_SDC)) $(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# hold repair on the routed design in every mode, which writes the routed database
# SHIFT and HALF are read ahead of FULL. Each mode's port budgets take the mean clock arrival over
# the scenes loaded so far, and only in FULL does core_pll reach the whole tree.
ECO_MODES = shift half full

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco
	FLOW_ECO_SDC="$(foreach mode,$(ECO_MODES),$(mode) $(abspath $(FLOW_CONSTRAINTS)/furling_lwc_$(mode).sdc))" \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

# power recovery on the routed design, in every mode
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_STAMPS)/recover
	FLOW_RECOVER_FROM=5_4_eco.odb FLOW_RECOVER_TO=5_route.odb \
	  FLOW_ECO_SDC="$(foreach mode,$(ECO_MODES),$(mode) $(abspath $(FLOW_CONSTRAINTS)/furling_lwc_$(mode).sdc))" \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/recover.tcl) RUN_LOG_NAME_STEM=5_5_recover

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(ORFS) do-finish do-gds

cts: $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_3_fillcell.odb

eco: $(FLOW_RESULTS)/5_4_eco.odb

recover: $(FLOW_RESULTS)/5_route.odb

final: $(FINAL)/furling_lwc.def $(FINAL)/furling_lwc.gds $(FINAL)/furling_lwc.odb

$(FINAL)/furling_lwc.%: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.$* $@

# placed design
PLACED = $(FLOW_WORK)/placed

place: $(PLACED)/furling_lwc.def $(PLACED)/report.txt $(PLACED)/timing_full.txt $(PLACED)/timing_half.txt

$(PLACED)/furling_lwc.def: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/reports
	mkdir -p $(@D)
	FLOW_DATABASE=$(abspath $<) FLOW_DEF=$(abspath $@) $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=placed_def

$(PLACED)/report.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/reports
	mkdir -p $(@D)
	FLOW_REPORT_DIR=$(abspath $(@D)) $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=placed_report > $@.log
	mv $@.log $@

$(PLACED)/timing_%.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/reports
	mkdir -p $(@D)
	FLOW_MODE=$(shell echo $* | tr a-z A-Z) FLOW_MODE_SDC=$(abspath $(FLOW_CONSTRAINTS)/furling_lwc_$*.sdc) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=placed_timing_$* > $@.log
	mv $@.log $@

# pictures
$(PLACED)/layout.png: $(PLACED)/furling_lwc.def $(FLOW_STAMPS)/reports
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(ORFS_PICTURE) RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=placed_picture

doc/layout_placed.png: $(PLACED)/layout.png
	$(IMAGE_SHRINK) $< -resize 640x -colors 32 $@

$(FINAL)/layout.png: $(FINAL)/furling_lwc.def $(FLOW_STAMPS)/reports
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(ORFS_PICTURE) RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=final_picture

doc/layout.png: $(FINAL)/layout.png
	$(IMAGE_SHRINK) $< -resize 640x -colors 32 $@

# checks of the routed design, one session a mode
# An endpoint that a mode leaves unclocked by case analysis must be timed in another.
define run_flow_checks
	@status=0; lists=1; for mode in $(MODES); do \
	  FLOW_MODE=$$mode FLOW_MODE_SDC=$(abspath $(FLOW_CONSTRAINTS)/furling_lwc_$$mode.sdc) \
	    FLOW_DATABASE=$(abspath $(1)) FLOW_DRC_REPORT=$(abspath $(2)) \
	    FLOW_PENDING=$(abspath $(RELEASE_PENDING)) FLOW_CLOCKLESS=$(abspath $(3))_$$mode.clockless \
	    $(ORFS_RUN) RUN_SCRIPT=$(abspath scripts/flow_checks.tcl) RUN_LOG_NAME_STEM=$(notdir $(3))_$$mode \
	    > $(3)_$$mode.txt 2>&1; \
	  grep -E '^(PASS|FAIL)' $(3)_$$mode.txt || { echo "FAIL $$mode: no result"; status=1; }; \
	  grep -q '^checks: passed' $(3)_$$mode.txt || status=1; \
	done; \
	sort $(3)_full.clockless > $(3)_unclocked || lists=0; \
	for mode in half shift; do \
	  sort $(3)_$$mode.clockless > $(3)_mode.clockless || lists=0; \
	  comm -12 $(3)_mode.clockless $(3)_unclocked > $(3)_unclocked.new; \
	  mv $(3)_unclocked.new $(3)_unclocked; \
	done; \
	if [ $$lists -eq 0 ]; then \
	  echo "FAIL endpoints that no mode clocks: a mode's list is missing"; status=1; \
	elif [ -s $(3)_unclocked ]; then \
	  echo "FAIL endpoints that no mode clocks: $$(wc -l < $(3)_unclocked) in $(3)_unclocked"; status=1; \
	else echo "PASS endpoints that no mode clocks"; fi; \
	exit $$status
endef

flow_checks: $(FLOW_RESULTS)/5_route.odb
	$(call run_flow_checks,$<,$(FLOW_REPORTS)/5_route_drc.rpt,$(FLOW_WORK)/flow_checks)


# hold buffers by class after the tree, on global routes and in the routed design
.PHONY: hold_buffers
hold_buffers: $(FLOW_RESULTS)/5_route.odb
	@for stage in 4_cts 5_1_grt 5_route; do \
	  FLOW_DATABASE=$(abspath $(FLOW_RESULTS))/$$stage.odb $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/report_hold_buffers.tcl) \
	    RUN_LOG_NAME_STEM=hold_buffers_$$stage | grep -E '^(hold buffers| +[0-9]+  )'; \
	done

# scan chains and spare cells against each stage's database
# SCAN_STAGES and SPARE_STAGES name the databases that exist, so that a report never starts a stage.
SCAN_STAGES  ?= 4_cts 5_1_grt 5_route
SPARE_STAGES ?= 3_place 4_cts 5_1_grt 5_4_eco 5_route 6_final
.PHONY: scan_report spare_report
scan_report:
	@for stage in $(SCAN_STAGES); do \
	  FLOW_DATABASE=$(abspath $(FLOW_RESULTS))/$$stage.odb SCAN_CHAINS=$(abspath $(FLOW_WORK))/scan_chains.txt \
	    $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/report_scan.tcl) RUN_LOG_NAME_STEM=scan_$$stage > $(FLOW_WORK)/scan_$$stage.log 2>&1; \
	  status=$$?; echo "$$stage:"; grep '^scan' $(FLOW_WORK)/scan_$$stage.log; test $$status -eq 0 || exit 1; \
	done

spare_report:
	@for stage in $(SPARE_STAGES); do \
	  FLOW_DATABASE=$(abspath $(FLOW_RESULTS))/$$stage.odb SCAN_CHAINS=$(abspath $(FLOW_WORK))/scan_chains.txt \
	    SPARE_CELLS=$(abspath $(FLOW_WORK))/spare_cells.txt SPARE_TABLE=$(abspath $(FLOW_WORK))/spare_table.rst \
	    $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/report_spares.tcl) RUN_LOG_NAME_STEM=spares_$$stage > $(FLOW_WORK)/spares_$$stage.log 2>&1; \
	  status=$$?; grep '^spares' $(FLOW_WORK)/spares_$$stage.log | grep -v ': flop of '; test $$status -eq 0 || exit 1; \
	done

# the outline from the synthesized area ("Furling-LWC specification", section "Outline")
.PHONY: outline
outline: $(FLOW_NETLIST)
	mkdir -p $(FLOW_WORK)
	python3 scripts/derive_outline.py $(FLOW_NETLIST) $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef | tee $(FLOW_WORK)/outline.txt
	@grep -qx 'FLOW_DIE_AREA = $(strip $(FLOW_DIE_AREA))' $(FLOW_WORK)/outline.txt \
	  && grep -qx 'FLOW_CORE_AREA = $(strip $(FLOW_CORE_AREA))' $(FLOW_WORK)/outline.txt \
	  && echo "outline: the flow's settings hold the derived outline" \
	  || { echo "outline: the flow's settings ($(FLOW_DIE_AREA); $(FLOW_CORE_AREA)) differ from the derived outline"; exit 1; }

check_floorplan: $(PLACED)/furling_lwc.def
	FLOW_DEF=$(abspath $<) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_PENDING=$(abspath $(RELEASE_PENDING)) $(ORFS_RUN) \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# the check must fail on a placed design with one bus pin moved to the west edge
check_floorplan_fails: $(PLACED)/furling_lwc.def
	mkdir -p $(FLOW_WORK)/cases
	FLOW_DEF=$(abspath $<) FLOW_CASE_DEF=$(abspath $(FLOW_WORK)/cases/pin_on_wrong_edge.def) $(ORFS_RUN) \
	  RUN_SCRIPT=$(abspath tests/cases/pin_on_wrong_edge.tcl) RUN_LOG_NAME_STEM=case_pin_on_wrong_edge
	! FLOW_DEF=$(abspath $(FLOW_WORK)/cases/pin_on_wrong_edge.def) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
	  FLOW_PENDING=$(abspath $(RELEASE_PENDING)) $(ORFS_RUN) \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_case

include flow/views.mk
include flow/power.mk
include flow/drop.mk
include $(wildcard flow/centre_line.mk flow/speed_trial.mk flow/scan_enable.mk flow/spread.mk flow/clock_feed.mk)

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

# the bench, coverage and mutants at 1.5 GHz on the same RTL, which stand in for the checks that the
# stall run keeps open at 625 ps ("Bench 1.8"), from copies of the design description and configuration
.PHONY: bench_stand
bench_stand:
	mkdir -p build/bench_stand
	jq '.clocks[0].period_ns = 0.6667 | .clocks[0].target_ns = 0.6667' design.json > build/bench_stand/design.json
	sed -e 's|^design = "design.json"|design = "build/bench_stand/design.json"|' -e '1a name = "furling_lwc-stand"' \
	  signoff/furling_lwc.toml > build/bench_stand/stand.toml
	signoff run -j 8 build/bench_stand/stand.toml --only design,bench,coverage,mutants --out build/bench_stand/out

# the extra bench's runs in sign-off's bench check, from a design description that holds them
.PHONY: bench_extra
bench_extra:
	mkdir -p build/bench_extra
	python3 scripts/extra_design.py design.json signoff/furling_lwc.toml > build/bench_extra/design.json
	signoff run -j 8 signoff/furling_lwc_extra.toml --only design,bench --out build/bench_extra/out
