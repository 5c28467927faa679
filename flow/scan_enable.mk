# scan enable tree
# The check reads a database or a DEF and fails unless every load of scan_en reaches the port through the
# port buffer and the tree's own buffers alone. It never names the layout as a prerequisite, so that it
# cannot start the flow.

SCAN_ENABLE_LAYOUT ?= $(FINAL)/furling_lwc.def
SCAN_ENABLE_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
SCAN_ENABLE_CASES  ?= $(CHECKS)/cases/scan_enable
SCAN_ENABLE_SHELL   = SCAN_ENABLE_LEFS="$(SCAN_ENABLE_LEFS)" $(LAYOUT_SHELL)

.PHONY: check_scan_enable check_scan_enable_fails check_scan_enable_fails_trial scan_enable_arrival

check_scan_enable:
	test -s $(SCAN_ENABLE_LAYOUT)
	SCAN_ENABLE_LAYOUT=$(abspath $(SCAN_ENABLE_LAYOUT)) $(SCAN_ENABLE_SHELL) scripts/check_scan_enable.tcl

# a second buffer on the port net with the loads of one leaf, and one load on the port net itself
check_scan_enable_fails:
	test -s $(SCAN_ENABLE_LAYOUT)
	mkdir -p $(SCAN_ENABLE_CASES)
	SCAN_ENABLE_LAYOUT=$(abspath $(SCAN_ENABLE_LAYOUT)) SCAN_ENABLE_CASE=$(abspath $(SCAN_ENABLE_CASES))/scan_enable_split.odb \
	  $(SCAN_ENABLE_SHELL) tests/cases/scan_enable_split.tcl > $(SCAN_ENABLE_CASES)/scan_enable_split.log 2>&1 \
	  || { tail $(SCAN_ENABLE_CASES)/scan_enable_split.log; exit 1; }
	! SCAN_ENABLE_LAYOUT=$(abspath $(SCAN_ENABLE_CASES))/scan_enable_split.odb $(SCAN_ENABLE_SHELL) scripts/check_scan_enable.tcl \
	  > $(SCAN_ENABLE_CASES)/scan_enable_split.txt 2>&1
	grep -E '^(PASS|FAIL|scan enable)' $(SCAN_ENABLE_CASES)/scan_enable_split.txt
	grep -q '^FAIL scan enable: the port net holds 3 cells' $(SCAN_ENABLE_CASES)/scan_enable_split.txt
	grep -q '^FAIL scan enable: 25 loads off the tree' $(SCAN_ENABLE_CASES)/scan_enable_split.txt
	rm $(SCAN_ENABLE_CASES)/scan_enable_split.odb

# release 1.6's flow on the 625 ps netlist of "Speed trial 1", build C, whose port net kept a repair
# buffer beside the port buffer that it took
SCAN_ENABLE_TRIAL ?= build/speed_1/results/asap7/furling_lwc/base/5_1_grt.odb

check_scan_enable_fails_trial:
	test -s $(SCAN_ENABLE_TRIAL)
	mkdir -p $(SCAN_ENABLE_CASES)
	! SCAN_ENABLE_LAYOUT=$(abspath $(SCAN_ENABLE_TRIAL)) $(SCAN_ENABLE_SHELL) scripts/check_scan_enable.tcl \
	  > $(SCAN_ENABLE_CASES)/scan_enable_trial.txt 2>&1
	grep -E '^(PASS|FAIL|scan enable)' $(SCAN_ENABLE_CASES)/scan_enable_trial.txt
	grep -q '^scan enable: 15566 loads from the port .* 8787 on the tree, 6779 off it$$' $(SCAN_ENABLE_CASES)/scan_enable_trial.txt
	grep -q '^FAIL scan enable: 6779 loads off the tree' $(SCAN_ENABLE_CASES)/scan_enable_trial.txt

# arrival of the enable at its pins in SHIFT, at SS and FF
# SCAN_ENABLE_PARASITICS is global for a global-routed database, extract for a routed one, or a SPEF.
SCAN_ENABLE_ARRIVAL_LAYOUT ?= $(FLOW_RESULTS)/5_1_grt.odb
SCAN_ENABLE_PARASITICS     ?= global
SCAN_ENABLE_ARRIVAL        ?= $(FLOW_WORK)/scan_enable_arrival

scan_enable_arrival:
	test -s $(SCAN_ENABLE_ARRIVAL_LAYOUT)
	mkdir -p $(SCAN_ENABLE_ARRIVAL)
	for corner in slow fast; do \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_LAYOUT=$(abspath $(SCAN_ENABLE_ARRIVAL_LAYOUT)) \
	    SCAN_ENABLE_PARASITICS=$(if $(filter global extract,$(SCAN_ENABLE_PARASITICS)),$(SCAN_ENABLE_PARASITICS),$(abspath $(SCAN_ENABLE_PARASITICS))) \
	    SCAN_ENABLE_SDC=$(abspath $(FLOW_CONSTRAINTS)/furling_lwc_shift.sdc) SCAN_ENABLE_ROWS=$(abspath $(SCAN_ENABLE_ARRIVAL))/$$corner.row \
	    $(SCAN_ENABLE_SHELL) flow/scan_enable_arrival.tcl > $(SCAN_ENABLE_ARRIVAL)/$$corner.log 2>&1 \
	    || { tail $(SCAN_ENABLE_ARRIVAL)/$$corner.log; exit 1; }; \
	  grep -q '^scan enable arrival: done' $(SCAN_ENABLE_ARRIVAL)/$$corner.log || exit 1; \
	  grep '^scan enable arrival: [SF][SF] ' $(SCAN_ENABLE_ARRIVAL)/$$corner.log; \
	done
	@printf '%-6s %6s %9s %9s %9s %9s %9s %9s %5s\n' corner pins first last mean spread early slew over
	@cat $(SCAN_ENABLE_ARRIVAL)/slow.row $(SCAN_ENABLE_ARRIVAL)/fast.row | \
	  awk '{ printf "%-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %5d\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }'
