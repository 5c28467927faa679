# speed trial: a commit laid out with core_pll at 625 ps, placed and globally routed
# make speed_trial builds it into SPEED_WORK from an export of SPEED_COMMIT, so that edits that are
# not committed stay out of it. make speed_report, speed_slvt and speed_power read its global-routed
# database. Nothing here writes into another build folder.

SPEED_WORK     ?= build/speed_1
SPEED_PERIOD   ?= 625.0
SPEED_COMMIT   ?= HEAD
SPEED_SOURCE    = $(SPEED_WORK)/source
SPEED_SDC_DIR   = $(SPEED_WORK)/constraints
SPEED_SDCS      = $(foreach mode,$(MODES),$(SPEED_SDC_DIR)/furling_lwc_$(mode).sdc)
SPEED_SYNTH     = $(SPEED_WORK)/synth
SPEED_NETLIST   = $(SPEED_WORK)/netlist/furling_lwc.v
SPEED_RESULTS   = $(SPEED_WORK)/results/asap7/furling_lwc/base
SPEED_DATABASE ?= $(SPEED_RESULTS)/5_1_grt.odb
SPEED_FLOW      = $(MAKE) --no-print-directory -C $(SPEED_SOURCE) FLOW_WORK=$(abspath $(SPEED_WORK)) \
  FLOW_CONSTRAINTS=$(abspath $(SPEED_SDC_DIR)) FLOW_NETLIST=$(abspath $(SPEED_NETLIST)) PNR_THREADS=4

.PHONY: speed_source speed_constraints speed_constraints_fails speed_synth speed_trial speed_route
.PHONY: speed_report speed_slvt speed_power

# sources of the commit
# The export is made again only when the commit changes. The stages check their inputs by content,
# so a new export of the same files redoes none of them.
speed_source: $(SPEED_SOURCE)/Makefile

$(SPEED_WORK)/source.commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse $(SPEED_COMMIT)^{commit} > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F): $(SPEED_COMMIT) is new"; fi

$(SPEED_SOURCE)/Makefile: $(SPEED_WORK)/source.commit
	rm -rf $(SPEED_SOURCE)
	mkdir -p $(SPEED_SOURCE)
	git archive $$(cat $<) | tar -x -C $(SPEED_SOURCE)
	git log -1 --format='%h %s' $$(cat $<) | cut -c1-100

# constraints
# Only the core_pll clock line may change. core_div2 is derived from core_pll and follows it, and
# the port budgets are absolute, so they stay. SHIFT has no core_pll clock and is copied unchanged.
# $(call speed_sdc,SOURCE,COPY,MODE)
define speed_sdc
	mkdir -p $(dir $(2))
	sed -E 's/^create_clock -name core_pll -period 666\.67 /create_clock -name core_pll -period $(SPEED_PERIOD) /' $(1) > $(2).new
	@clocks=$$(grep -c '^create_clock -name core_pll ' $(1)); \
	expected=1; if [ $(3) = shift ] && [ $$clocks -eq 0 ]; then expected=0; fi; \
	changed=$$(diff $(1) $(2).new | grep -c '^>'); \
	kept=$$(grep -c '^create_clock -name core_pll -period $(SPEED_PERIOD) ' $(2).new); \
	if [ $$clocks -ne $$expected ] || [ $$changed -ne $$expected ] || [ $$kept -ne $$expected ]; then \
	  echo "$(2): $$changed lines changed, expected $$expected (the core_pll clock at 666.67 ps)"; rm $(2).new; exit 1; \
	fi; \
	echo "$(notdir $(2)): core_pll clock lines changed: $$changed"
	mv $(2).new $(2)
endef

speed_constraints: $(SPEED_SDCS)

$(SPEED_SDC_DIR)/furling_lwc_%.sdc: $(SPEED_SOURCE)/Makefile
	$(call speed_sdc,$(SPEED_SOURCE)/constraints/furling_lwc_$*.sdc,$@,$*)

# the rule must fail on a FULL copy whose core_pll clock has another period
speed_constraints_fails:
	mkdir -p $(SPEED_WORK)/cases
	sed 's/^create_clock -name core_pll -period 666\.67 /create_clock -name core_pll -period 666.0 /' \
	  constraints/furling_lwc_full.sdc > $(SPEED_WORK)/cases/furling_lwc_full.sdc
	! $(MAKE) --no-print-directory SPEED_WORK=$(SPEED_WORK)/cases speed_case_sdc
	test ! -f $(SPEED_WORK)/cases/constraints/furling_lwc_full.sdc

.PHONY: speed_case_sdc
speed_case_sdc:
	$(call speed_sdc,$(SPEED_WORK)/furling_lwc_full.sdc,$(SPEED_SDC_DIR)/furling_lwc_full.sdc,full)

# synthesis against the trial's FULL constraints
# The clock steers mapping, so the trial has a netlist of its own.
speed_synth: $(SPEED_NETLIST)

$(SPEED_NETLIST): $(SPEED_SOURCE)/Makefile $(SPEED_SDC_DIR)/furling_lwc_full.sdc
	$(MAKE) --no-print-directory -C $(SPEED_SOURCE) synth SYNTH_DIR=$(abspath $(SPEED_SYNTH)) \
	  SYNTH_SDC=$(abspath $(SPEED_SDC_DIR)/furling_lwc_full.sdc)
	mkdir -p $(@D)
	cp $(SPEED_SYNTH)/furling_lwc.v $@

# layout to the global route, and on to detailed routing where that is asked for
speed_trial: $(SPEED_SDCS) $(SPEED_NETLIST)
	$(SPEED_FLOW) grt

speed_route: $(SPEED_SDCS) $(SPEED_NETLIST)
	$(SPEED_FLOW) route

# figures of the global-routed database in FULL and HALF at SS
# SPEED_DATABASE and SPEED_REPORT_SDC may name another release's database and constraints. The
# report runs in a make of its own on the trial's folder, so that its logs land there too.
SPEED_REPORT     ?= $(SPEED_WORK)/speed_report
SPEED_REPORT_SDC ?= $(SPEED_SDC_DIR)
SPEED_PARASITICS ?= global

speed_report: $(SPEED_SDCS)
	@test -f $(SPEED_DATABASE) || { echo "no database $(SPEED_DATABASE)"; exit 1; }
	$(MAKE) --no-print-directory FLOW_WORK=$(SPEED_WORK) PNR_THREADS=4 SPEED_WORK=$(SPEED_WORK) SPEED_DATABASE=$(SPEED_DATABASE) \
	  SPEED_REPORT=$(SPEED_REPORT) SPEED_REPORT_SDC=$(SPEED_REPORT_SDC) SPEED_PARASITICS=$(SPEED_PARASITICS) speed_report_run

.PHONY: speed_report_run
speed_report_run:
	@test "$(abspath $(FLOW_WORK))" = "$(abspath $(SPEED_WORK))" || { echo "speed_report_run: FLOW_WORK must be $(SPEED_WORK)"; exit 1; }
	mkdir -p $(SPEED_REPORT)
	FLOW_DATABASE=$(abspath $(SPEED_DATABASE)) FLOW_REPORT_DIR=$(abspath $(SPEED_REPORT)) FLOW_PARASITICS=$(SPEED_PARASITICS) \
	  FLOW_MODE_SDCS="$(foreach mode,half full,$(mode) $(abspath $(SPEED_REPORT_SDC)/furling_lwc_$(mode).sdc))" \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/speed_trial_report.tcl) RUN_LOG_NAME_STEM=speed_report \
	  > $(SPEED_REPORT)/report.log 2>&1 || { tail -20 $(SPEED_REPORT)/report.log; exit 1; }
	grep -q '^speed report: done' $(SPEED_REPORT)/report.log
	python3 flow/speed_trial_tables.py $(SPEED_REPORT) > $(SPEED_REPORT)/tables.rst
	cat $(SPEED_REPORT)/tables.rst

# the same on the routed database, on the flow's extraction of its wires
.PHONY: speed_report_routed
speed_report_routed:
	$(MAKE) --no-print-directory speed_report SPEED_DATABASE=$(SPEED_RESULTS)/5_3_fillcell.odb \
	  SPEED_REPORT=$(SPEED_WORK)/speed_report_routed SPEED_PARASITICS=extract

# SLVT share of the global-routed netlist
# The netlist is written as the own checks write theirs, without their copy for the equivalence
# check, which release 1.6's kept port nets stop.
SPEED_CHECKS = $(SPEED_WORK)/checks

speed_slvt: $(SPEED_SOURCE)/Makefile
	@test -f $(SPEED_DATABASE) || { echo "no database $(SPEED_DATABASE)"; exit 1; }
	mkdir -p $(SPEED_CHECKS)/netlist
	CHECK_DATABASE=$(abspath $(SPEED_DATABASE)) CHECK_NETLIST=$(abspath $(SPEED_CHECKS))/netlist/furling_lwc.v \
	  $(LAYOUT_SHELL) flow/speed_trial_netlist.tcl > $(SPEED_CHECKS)/netlist/write_netlist.log 2>&1 \
	  || { tail $(SPEED_CHECKS)/netlist/write_netlist.log; exit 1; }
	$(SPEED_SOURCE)/scripts/slvt_share.sh $(SPEED_CHECKS)/netlist/furling_lwc.v $(SPEED_CHECKS)/slvt_share.txt

# workload power at TT with the workload's core clock at the trial's period
# The bench and model are the commit's. The estimate times no path, so it reads no constraints. It
# reads the detailed-routed database, because the global-routed one has its clock nets drawn and the
# rest open, which the estimate's extraction refuses.
SPEED_POWER_DATABASE ?= $(SPEED_RESULTS)/5_3_fillcell.odb
SPEED_POWER_DIR      ?= $(SPEED_WORK)/power
SPEED_POWER_PERIOD   ?= $(SPEED_PERIOD)

speed_power: $(SPEED_SOURCE)/Makefile
	@test -f $(SPEED_POWER_DATABASE) || { echo "no database $(SPEED_POWER_DATABASE)"; exit 1; }
	$(MAKE) --no-print-directory -C $(SPEED_SOURCE) power_estimate POWER_DATABASE=$(abspath $(SPEED_POWER_DATABASE)) \
	  POWER_DIR=$(abspath $(SPEED_POWER_DIR)) \
	  POWER_RUN="+test=workload +period_ns=$(shell awk 'BEGIN { print $(SPEED_POWER_PERIOD) / 1000 }')"

# path classes of any build against the committed constraints
# The trial's targets above keep their own copies of the constraints. This one reads FLOW_CONSTRAINTS
# as they stand, so it serves the 625 ps builds of release 1.7. It fails as the trial's report does,
# when a class matches nothing or a failing end falls in no class, and when its clock read fails.
CLASS_WORK       ?= build/class_report
CLASS_DATABASE   ?= $(CLASS_WORK)/results/asap7/furling_lwc/base/5_1_grt.odb
CLASS_PARASITICS ?= global
CLASS_REPORT     ?= $(CLASS_WORK)/class_report

.PHONY: class_report class_report_run
class_report:
	@test -f $(CLASS_DATABASE) || { echo "no database $(CLASS_DATABASE)"; exit 1; }
	$(MAKE) --no-print-directory FLOW_WORK=$(CLASS_WORK) PNR_THREADS=4 CLASS_WORK=$(CLASS_WORK) CLASS_DATABASE=$(CLASS_DATABASE) \
	  CLASS_REPORT=$(CLASS_REPORT) CLASS_PARASITICS=$(CLASS_PARASITICS) FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS) class_report_run

class_report_run:
	@test "$(abspath $(FLOW_WORK))" = "$(abspath $(CLASS_WORK))" || { echo "class_report_run: FLOW_WORK must be $(CLASS_WORK)"; exit 1; }
	mkdir -p $(CLASS_REPORT)
	FLOW_DATABASE=$(abspath $(CLASS_DATABASE)) FLOW_REPORT_DIR=$(abspath $(CLASS_REPORT)) FLOW_PARASITICS=$(CLASS_PARASITICS) \
	  FLOW_MODE_SDCS="$(foreach mode,half full,$(mode) $(abspath $(FLOW_CONSTRAINTS)/furling_lwc_$(mode).sdc))" \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/speed_trial_report.tcl) RUN_LOG_NAME_STEM=class_report \
	  > $(CLASS_REPORT)/report.log 2>&1 || { tail -20 $(CLASS_REPORT)/report.log; exit 1; }
	grep -q '^speed report: done' $(CLASS_REPORT)/report.log
	FLOW_DATABASE=$(abspath $(CLASS_DATABASE)) FLOW_REPORT_DIR=$(abspath $(CLASS_REPORT)) FLOW_PARASITICS=$(CLASS_PARASITICS) \
	  FLOW_MODE_SDCS="$(foreach mode,half full,$(mode) $(abspath $(FLOW_CONSTRAINTS)/furling_lwc_$(mode).sdc))" \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/closure_clocks.tcl) RUN_LOG_NAME_STEM=class_clocks \
	  > $(CLASS_REPORT)/clocks.log 2>&1 || { tail -20 $(CLASS_REPORT)/clocks.log; exit 1; }
	grep -q '^closure clocks: done' $(CLASS_REPORT)/clocks.log
	python3 flow/speed_trial_tables.py $(CLASS_REPORT) > $(CLASS_REPORT)/tables.rst
	cat $(CLASS_REPORT)/tables.rst
