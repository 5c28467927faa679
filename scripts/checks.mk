# own checks that sign-off does not make

CHECKS       ?= build/checks
DESIGN_JSON  ?= design.json
DESIGN_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
FLOW_WORK    ?= build/flow
LAYOUT_STAGES = $(FLOW_WORK)/results/asap7/furling_lwc/base
rtl_in        = $(patsubst rtl/%,$(1)/%,$(DESIGN_FILES))
newest        = $(firstword $(if $(1),$(shell ls -t $(1))))

# the case's RTL is a copy with one patch from tests/cases
define patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -p1 -d $(1) < $(2)
endef

.PHONY: check_own signoff check_netlist
.PHONY: xcheck xcheck_fails bench_assert bench_assert_fails bench_mutations bench_mutations_fails gate_duty gate_duty_fails scan_sim scan_sim_fails
.PHONY: slvt_share slvt_share_fails clock_report clock_report_fails equivalence equivalence_fails equivalence_synth
.PHONY: gate_enables gate_enables_fails

# reset from an unknown start

XCHECK_RTL ?= rtl
XCHECK_OUT ?= $(CHECKS)/xcheck

xcheck:
	mkdir -p $(XCHECK_OUT)
	timeout 600 $(SIM_RTL) $(call rtl_in,$(XCHECK_RTL)) models/*.v scripts/xcheck_tb.sv --top xcheck_tb \
	  > $(XCHECK_OUT)/sim.log 2>&1 || { tail -12 $(XCHECK_OUT)/sim.log; exit 1; }
	tail -2 $(XCHECK_OUT)/sim.log
	test "$$(tail -n 1 $(XCHECK_OUT)/sim.log)" = "X CHECK PASS"

# the width register without its reset leaves sts_width unknown
xcheck_fails:
	$(call patched_rtl,$(CHECKS)/cases/xcheck,tests/cases/width_without_reset.patch)
	! $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(CHECKS)/cases/xcheck/rtl XCHECK_OUT=$(CHECKS)/cases/xcheck
	grep -q 'sts_width is unknown' $(CHECKS)/cases/xcheck/sim.log

# bench with assertions

bench_assert:
	DESIGN_JSON=$(DESIGN_JSON) SIM_RTL="$(SIM_RTL)" scripts/bench_assert.sh rtl $(CHECKS)/bench_assert

# each mutation of tests/cases on a copy of rtl/, which the bench runs that it names must catch
bench_mutations:
	SIM_RTL="$(SIM_RTL)" scripts/bench_mutations.sh $(CHECKS)/bench_mutations

# a copy whose only change is a comment must be reported as not caught
bench_mutations_fails:
	! SIM_RTL="$(SIM_RTL)" scripts/bench_mutations.sh $(CHECKS)/cases/bench_mutations tests/cases/mutation_comment_only.patch \
	  > $(CHECKS)/cases/bench_mutations.txt
	cat $(CHECKS)/cases/bench_mutations.txt
	grep -q '^mutation_comment_only .* NOT CAUGHT' $(CHECKS)/cases/bench_mutations.txt

# a sixth read stage passes the bench but breaks the acknowledge budget
bench_assert_fails:
	$(call patched_rtl,$(CHECKS)/cases/bench_assert,tests/cases/sixth_read_stage.patch)
	! SIM_RTL="$(SIM_RTL)" scripts/bench_assert.sh $(CHECKS)/cases/bench_assert/rtl $(CHECKS)/cases/bench_assert \
	  > $(CHECKS)/cases/bench_assert/summary.txt
	cat $(CHECKS)/cases/bench_assert/summary.txt
	grep -q '^test=workload  *FAIL, exit 1 .* 1 BENCH PASS' $(CHECKS)/cases/bench_assert/summary.txt

# enabled cycles of every clock gate on the workload run
# No functional check sees an enable that is stuck high, so each class of gate is held below the share of
# cycles that its enable can take on this run.

GATE_DUTY_RTL ?= rtl
GATE_DUTY_OUT ?= $(CHECKS)/gate_duty
BENCH_FILES   := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
BENCH_TOP     := $(shell jq -r '.bench.top' $(DESIGN_JSON))
BENCH_PERIOD  := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))

gate_duty:
	mkdir -p $(GATE_DUTY_OUT)
	timeout 600 $(SIM_RTL) $(call rtl_in,$(GATE_DUTY_RTL)) models/*.v $(BENCH_FILES) tests/gate_duty.sv --top $(BENCH_TOP) \
	  +test=workload +period_ns=$(BENCH_PERIOD) > $(GATE_DUTY_OUT)/workload.log 2>&1; \
	  run=$$?; \
	  awk -f scripts/gate_duty.awk $(GATE_DUTY_OUT)/workload.log > $(GATE_DUTY_OUT)/summary.txt; \
	  duty=$$?; \
	  cat $(GATE_DUTY_OUT)/summary.txt; \
	  test $$run -eq 0 && grep -qx 'BENCH PASS' $(GATE_DUTY_OUT)/workload.log && ! grep -q 'BENCH FAIL' $(GATE_DUTY_OUT)/workload.log \
	    || { echo "workload run failed, exit $$run"; exit 1; }; \
	  exit $$duty

# the read clock gate opened like the removed lane gate passes the workload but clocks the macro every cycle
gate_duty_fails:
	$(call patched_rtl,$(CHECKS)/cases/gate_duty,tests/cases/read_gate_like_lane_gate.patch)
	! $(MAKE) --no-print-directory gate_duty GATE_DUTY_RTL=$(CHECKS)/cases/gate_duty/rtl GATE_DUTY_OUT=$(CHECKS)/cases/gate_duty
	grep -q '^read clock .*FAIL$$' $(CHECKS)/cases/gate_duty/summary.txt

# netlist of the last layout database that the flow wrote
# It is written afresh on every call and never names the database as a prerequisite, so that a check
# cannot start the flow.

# In release 1.2's folder, the functional ECO's final database is the release's.
RELEASE_DATABASE = $(if $(filter $(RELEASE_1_2_WORK),$(FLOW_WORK)),$(wildcard $(FLOW_WORK)/eco/final/furling_lwc.odb))
LAYOUT_DATABASE  = $(or $(RELEASE_DATABASE),$(call newest,$(wildcard $(addprefix $(LAYOUT_STAGES)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))))
CHECK_NETLIST   = $(CHECKS)/netlist/furling_lwc.v
LAYOUT_SHELL    = $(PNR_EXE) -exit -no_splash -threads 4

check_netlist:
	@test -n "$(LAYOUT_DATABASE)" || { echo "no placed or routed database in $(LAYOUT_STAGES)"; exit 1; }
	mkdir -p $(dir $(CHECK_NETLIST))
	CHECK_DATABASE=$(abspath $(LAYOUT_DATABASE)) CHECK_NETLIST=$(abspath $(CHECK_NETLIST)) \
	  CHECK_NETLIST_NO_SCAN=$(abspath $(dir $(CHECK_NETLIST)))/furling_lwc_no_scan.v \
	  $(LAYOUT_SHELL) scripts/write_netlist.tcl > $(CHECKS)/netlist/write_netlist.log 2>&1 \
	  || { tail $(CHECKS)/netlist/write_netlist.log; exit 1; }
	echo $(LAYOUT_DATABASE) > $(CHECKS)/netlist/source.txt

# scan shift through every chain

SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_OUT     ?= $(CHECKS)/scan_sim
SCAN_CHAINS   = $(if $(RELEASE_DATABASE),$(FLOW_WORK)/eco/scan_chains.txt,$(FLOW_WORK)/scan_chains.txt)

scan_sim: $(if $(filter $(CHECK_NETLIST),$(SCAN_NETLIST)),check_netlist)
	mkdir -p $(SCAN_OUT)
	test -s $(SCAN_NETLIST) && test -s $(SCAN_CHAINS)
	awk '$$1 == "chain" {print $$2, $$4, $$5}' $(SCAN_CHAINS) > $(SCAN_OUT)/chains.txt
	@# the platform models only RVT cells, and the other flavours have the same function
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_NETLIST) > $(SCAN_OUT)/netlist_rvt.v
	awk -v include=$(SCAN_OUT)/scan_inputs.svh -f scripts/scan_sim_netlist.awk $(SCAN_OUT)/netlist_rvt.v \
	  > $(SCAN_OUT)/netlist_driven.v
	@# every run gives each scan flop a new random D input every cycle, and the first stages unknown or random
	scan_flops=$$(grep -cE '^ *SDFH' $(SCAN_OUT)/netlist_rvt.v); \
	first_stages=$$(grep -cE '^ *DFFASRHQN[^ ]* +[^ ]*_sync\.stage1' $(SCAN_OUT)/netlist_rvt.v); \
	for clocks in stopped running; do for first in x random; do \
	  log=$(SCAN_OUT)/$${clocks}_$$first.log; \
	  timeout 1200 $(SIM_GATES) +incdir+$(SCAN_OUT) -v models/fakeregfile_64x64.v $(SCAN_OUT)/netlist_driven.v \
	    scripts/scan_sim_tb.sv --top scan_sim_tb +chains=$(SCAN_OUT)/chains.txt +clocks=$$clocks +first=$$first \
	    +scan_flops=$$scan_flops +first_stages=$$first_stages > $$log 2>&1; \
	  status=$$?; \
	  grep -v '^chain.*intact$$' $$log | tail -6; \
	  test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "SCAN SIM PASS" || exit 1; \
	done; done

# a case netlist from the checked database, edited by a script from tests/cases, must fail the shift
define scan_case
	mkdir -p $(CHECKS)/cases/$(1)
	CHECK_DATABASE=$$(realpath $$(cat $(CHECKS)/netlist/source.txt)) CHECK_CHAINS=$(abspath $(SCAN_CHAINS)) \
	  CHECK_NETLIST=$(abspath $(CHECKS)/cases/$(1)/furling_lwc.v) \
	  $(LAYOUT_SHELL) tests/cases/$(2) > $(CHECKS)/cases/$(1)/write_netlist.log 2>&1
	! $(MAKE) --no-print-directory scan_sim SCAN_NETLIST=$(CHECKS)/cases/$(1)/furling_lwc.v SCAN_OUT=$(CHECKS)/cases/$(1)
endef

.PHONY: scan_sim_sync_fails scan_sim_capture_fails

# chain 7 stitched past one of its flops
scan_sim_fails: check_netlist
	$(call scan_case,scan_sim,scan_chain_skips_flop.tcl)
	grep -q 'chain 7: listed' $(CHECKS)/cases/scan_sim/stopped_x.log

# chain 20 stitched through a synchronizer first stage, which the simulation holds unknown
scan_sim_sync_fails: check_netlist
	$(call scan_case,scan_sim_sync,scan_chain_through_sync.tcl)
	grep -q 'chain 20: [0-9]* of [0-9]* scan_out bits unknown after the flush' $(CHECKS)/cases/scan_sim_sync/stopped_x.log

# a flop of chain 30 with its scan enable low and its D on the scan data, caught only by driving D
scan_sim_capture_fails: check_netlist
	$(call scan_case,scan_sim_capture,scan_flop_captures_d.tcl)
	grep -q 'chain 30: .* no delay carries the pattern' $(CHECKS)/cases/scan_sim_capture/stopped_x.log

# SLVT share

slvt_share: check_netlist
	scripts/slvt_share.sh $(CHECK_NETLIST) $(CHECKS)/slvt_share.txt

slvt_share_fails: check_netlist
	mkdir -p $(CHECKS)/cases
	sed -f tests/cases/slvt_heavy.sed $(CHECK_NETLIST) > $(CHECKS)/cases/slvt_heavy.v
	! scripts/slvt_share.sh $(CHECKS)/cases/slvt_heavy.v $(CHECKS)/cases/slvt_share.txt
	grep -q 'limit 35%: over' $(CHECKS)/cases/slvt_share.txt

# clock insertion, skew and slew per mode and corner

CLOCK_LAYOUT = $(firstword $(wildcard $(if $(RELEASE_DATABASE),$(FLOW_WORK)/eco/final/furling_lwc.def) \
  $(FLOW_WORK)/final/furling_lwc.def $(LAYOUT_STAGES)/4_cts.odb))
CLOCK_SIGNOFF ?= build/signoff/furling_lwc
CLOCK_SPEF    = $(call newest,$(shell find $(CLOCK_SIGNOFF) -name '*.spef' 2>/dev/null))
CLOCK_REPORT ?= $(CHECKS)/clock_report.txt
CLOCK_OUT    ?= $(CHECKS)/clock
CLOCK_EXTRA  ?=
CLOCK_CONSTRAINTS ?= constraints

clock_report:
	@test -n "$(CLOCK_LAYOUT)" || { echo "no clock tree yet: neither the final DEF nor 4_cts.odb exists"; exit 1; }
	LAYOUT_SHELL="$(LAYOUT_SHELL)" CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_EXTRA=$(CLOCK_EXTRA) \
	  CLOCK_CONSTRAINTS=$(CLOCK_CONSTRAINTS) \
	  scripts/clock_report.sh $(CLOCK_OUT) $(CLOCK_REPORT)

# a clock root net with 60 fF more load, as a long detour of its first wire would give
clock_report_fails:
	! $(MAKE) --no-print-directory clock_report CLOCK_EXTRA=$(abspath tests/cases/clock_root_detour.tcl) \
	  CLOCK_OUT=$(CHECKS)/cases/clock CLOCK_REPORT=$(CHECKS)/cases/clock_report.txt
	grep -qE '^full +slow +core +insertion .* over ' $(CHECKS)/cases/clock_report.txt

# equivalence of the last netlist with the RTL

EQUIVALENCE_NETLIST ?= $(CHECKS)/netlist/furling_lwc_no_scan.v

equivalence: check_netlist
	$(MAKE) --no-print-directory equivalence_proof EQUIVALENCE_NETLIST=$(EQUIVALENCE_NETLIST)

# the synthesized netlist, without the scan outputs that synthesis ties low
SYNTH_NETLIST         ?= build/synth/furling_lwc.v
SYNTH_NETLIST_NO_SCAN  = $(CHECKS)/synth_netlist/furling_lwc_no_scan.v

equivalence_synth:
	test -s $(SYNTH_NETLIST)
	mkdir -p $(dir $(SYNTH_NETLIST_NO_SCAN))
	scripts/netlist_no_scan.py $(SYNTH_NETLIST) $(SYNTH_NETLIST_NO_SCAN)
	$(MAKE) --no-print-directory equivalence_proof EQUIVALENCE_NETLIST=$(SYNTH_NETLIST_NO_SCAN) \
	  EQUIVALENCE_DIR=$(CHECKS)/equivalence_synth

# clock gate enables from registers on the gate's own root alone, never from a port
GATE_ENABLES_NETLIST ?= $(SYNTH_NETLIST)
GATE_ENABLES_REPORT  ?= $(CHECKS)/gate_enables.txt

gate_enables:
	test -s $(GATE_ENABLES_NETLIST)
	mkdir -p $(dir $(GATE_ENABLES_REPORT))
	scripts/gate_enables.py $(GATE_ENABLES_NETLIST) $(GATE_ENABLES_REPORT)

# one counter snapshot gate enabled from the pclk_rst_n port, as the plan first had it
gate_enables_fails:
	mkdir -p $(CHECKS)/cases
	sed -f tests/cases/snapshot_gate_raw_reset.sed $(GATE_ENABLES_NETLIST) > $(CHECKS)/cases/snapshot_gate_raw_reset.v
	! cmp -s $(GATE_ENABLES_NETLIST) $(CHECKS)/cases/snapshot_gate_raw_reset.v
	! $(MAKE) --no-print-directory gate_enables GATE_ENABLES_NETLIST=$(CHECKS)/cases/snapshot_gate_raw_reset.v \
	  GATE_ENABLES_REPORT=$(CHECKS)/cases/gate_enables.txt
	grep -q 'u_snap_gate.u_icg on .*: port pclk_rst_n' $(CHECKS)/cases/gate_enables.txt

# one gate of the netlist changed
equivalence_fails: check_netlist
	mkdir -p $(CHECKS)/cases
	sed -f tests/cases/netlist_gate_changed.sed $(EQUIVALENCE_NETLIST) > $(CHECKS)/cases/netlist_gate_changed.v
	! cmp -s $(EQUIVALENCE_NETLIST) $(CHECKS)/cases/netlist_gate_changed.v
	! $(MAKE) --no-print-directory equivalence_proof EQUIVALENCE_NETLIST=$(CHECKS)/cases/netlist_gate_changed.v \
	  EQUIVALENCE_DIR=$(CHECKS)/cases/equivalence
	grep -q 'differs from the RTL' $(CHECKS)/cases/equivalence/summary.txt

# every port buffer beside its pin, from release 1.5

PORT_BUFFER_DEF   ?= $(FINAL)/furling_lwc.def
PORT_BUFFER_LIMIT ?= 10
PORT_BUFFER_LEFS   = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
CLOCK_PORTS        = core_pll,pclk,ring_clk,scan_clk

PORT_BUFFER_CHECK  = python3 scripts/port_buffers_check.py
PORT_BUFFER_ARGS   = $(PORT_BUFFER_LIMIT) $(CLOCK_PORTS) $(PORT_BUFFER_LEFS)

.PHONY: port_buffers port_buffers_fails port_buffers_fails_1_5
port_buffers:
	test -s $(PORT_BUFFER_DEF)
	$(PORT_BUFFER_CHECK) $(PORT_BUFFER_DEF) $(PORT_BUFFER_ARGS)

# bus_ready's buffer moved 30 um from its pin, and a delay cell between pipe_rx_data[0] or bus_valid
# and its buffer
port_buffers_fails:
	mkdir -p $(CHECKS)/cases
	python3 tests/cases/port_buffer_moved.py $(PORT_BUFFER_DEF) $(CHECKS)/cases/port_buffer_moved.def
	! $(PORT_BUFFER_CHECK) $(CHECKS)/cases/port_buffer_moved.def $(PORT_BUFFER_ARGS) > $(CHECKS)/cases/port_buffers.txt
	grep -q '^FAIL bus_ready: .* from its pin' $(CHECKS)/cases/port_buffers.txt
	python3 tests/cases/port_net_delay_cell.py $(PORT_BUFFER_DEF) $(CHECKS)/cases/port_net_delay_input.def 'pipe_rx_data[0]'
	! $(PORT_BUFFER_CHECK) $(CHECKS)/cases/port_net_delay_input.def $(PORT_BUFFER_ARGS) > $(CHECKS)/cases/port_net_delay_input.txt
	grep -q '^FAIL pipe_rx_data\[0\]: first cell is case_delay ' $(CHECKS)/cases/port_net_delay_input.txt
	python3 tests/cases/port_net_delay_cell.py $(PORT_BUFFER_DEF) $(CHECKS)/cases/port_net_delay_output.def bus_valid
	! $(PORT_BUFFER_CHECK) $(CHECKS)/cases/port_net_delay_output.def $(PORT_BUFFER_ARGS) > $(CHECKS)/cases/port_net_delay_output.txt
	grep -q '^FAIL bus_valid: first cell is case_delay ' $(CHECKS)/cases/port_net_delay_output.txt

# release 1.5's final layout, in which the tree stage's hold repair put a delay cell ahead of the
# port buffers of 13 PIPE data inputs
RELEASE_1_5_DEF         ?= build/release_1_5/final/furling_lwc.def
RELEASE_1_5_DELAY_PORTS  = 391 427 526 534 559 569 688 891 896 930 935 946 951

port_buffers_fails_1_5:
	test -s $(RELEASE_1_5_DEF)
	mkdir -p $(CHECKS)/cases
	! $(PORT_BUFFER_CHECK) $(RELEASE_1_5_DEF) $(PORT_BUFFER_ARGS) > $(CHECKS)/cases/port_buffers_1_5.txt
	for bit in $(RELEASE_1_5_DELAY_PORTS); do \
	  grep -q "^FAIL pipe_rx_data\[$$bit\]: first cell is hold[0-9]* (HB" $(CHECKS)/cases/port_buffers_1_5.txt || exit 1; \
	done
	grep -qx 'port buffers: FAIL, $(words $(RELEASE_1_5_DELAY_PORTS)) ports' $(CHECKS)/cases/port_buffers_1_5.txt

# the scan enable check must fail on a split made in release 1.6's final layout
.PHONY: check_scan_enable_fails_1_6
check_scan_enable_fails_1_6:
	$(MAKE) --no-print-directory check_scan_enable_fails SCAN_ENABLE_LAYOUT=$(R16_FINAL)/furling_lwc.def

# all own checks

OWN_CHECKS = xcheck slvt_share bench_assert bench_mutations gate_duty gate_enables scan_sim clock_report equivalence drop_straps \
  check_floorplan port_buffers port_buffers_fails_1_5 centre_line check_scan_enable check_scan_enable_fails_1_6

check_own:
	@mkdir -p $(CHECKS); \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then result=pass; else result=FAIL; failed="$$failed $$check"; fi; \
	  printf '%-14s %-5s %5d s\n' $$check $$result $$(( $$(date +%s) - start )); \
	done; \
	test -z "$$failed" || { echo "failed:$$failed (logs in $(CHECKS))"; exit 1; }

# the own checks on release 1.4, at 1.5 GHz on release 1.6's constraints: its RTL, bench and model, its synthesized netlist, and the netlist,
# clock tree and grid of its final database, with release 1.3's chain table, which the ECO keeps
# The equivalence tool gave no answer on the ECO's netlist, so equivalence_1_4 stays out of this list and
# sign-off's equiv and rtl checks of the ECO's configuration stand in for it.
CHECKS_1_4     = $(R14)/checks
OWN_CHECKS_1_4 = $(filter-out equivalence check_floorplan port_buffers port_buffers_fails_1_5 centre_line check_scan_enable \
  check_scan_enable_fails_1_6,$(OWN_CHECKS))

.PHONY: check_own_1_4 equivalence_1_4
check_own_1_4:
	$(MAKE) --no-print-directory check_own CHECKS=$(CHECKS_1_4) OWN_CHECKS="$(OWN_CHECKS_1_4)" \
	  LAYOUT_DATABASE=$(R14_FINAL)/furling_lwc.odb SCAN_CHAINS=$(R13)/scan_chains.txt \
	  CLOCK_LAYOUT=$(R14_FINAL)/furling_lwc.def CLOCK_SIGNOFF=build/signoff/furling_lwc-eco \
	  CLOCK_CONSTRAINTS=$(R16_CONSTRAINTS) DESIGN_JSON=$(R15)/design.json \
	  SYNTH_NETLIST=$(R14_NETLIST) EQUIVALENCE_DIR=$(CHECKS_1_4)/equivalence \
	  DROP_LAYOUT=$(R14_RESULTS) DROP_WORK=$(CHECKS_1_4)/drop

# It gave no answer on the metal-only netlist, with the synthesis stages of release 1.3 or of the patched
# RTL, and is kept as a listed miss.
equivalence_1_4:
	$(MAKE) --no-print-directory equivalence CHECKS=$(CHECKS_1_4) \
	  LAYOUT_DATABASE=$(R14_FINAL)/furling_lwc.odb EQUIVALENCE_DIR=$(CHECKS_1_4)/equivalence

# Release 1.7 laid out to GDS while releases 1.1 to 1.6 are rebuilt beside it, the whole sign-off run on
# release 1.7, then the own checks on release 1.7
# The builds run in two lanes side by side at the flow's fixed thread count, each in its own folder, so that
# each rebuilds byte for byte. The five syntheses and the copies that they read are made first, one at a
# time. The target shares its name with the signoff/ folder and the command, so it must stay phony. Each
# step leaves its status, so that a dry run starts no sign-off.
signoff:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/signoff_*.status
	$(MAKE) --no-print-directory synth release_1_6_synth release_1_5_synth release_1_3_synth base_synth
	{ { $(MAKE) --no-print-directory flow > $(CHECKS)/signoff_flow.log 2>&1; echo $$? > $(CHECKS)/signoff_flow.status; }; \
	  { $(MAKE) --no-print-directory release_1_6 > $(CHECKS)/signoff_release_1_6.log 2>&1; \
	    echo $$? > $(CHECKS)/signoff_release_1_6.status; }; \
	  { $(MAKE) --no-print-directory release_1_2 > $(CHECKS)/signoff_release_1_2.log 2>&1; \
	    echo $$? > $(CHECKS)/signoff_release_1_2.status; }; } & \
	{ { $(MAKE) --no-print-directory release_1_5 > $(CHECKS)/signoff_release_1_5.log 2>&1; \
	    echo $$? > $(CHECKS)/signoff_release_1_5.status; }; \
	  { { $(MAKE) --no-print-directory release_1_3 && $(MAKE) --no-print-directory release_1_4; } \
	    > $(CHECKS)/signoff_release_1_3.log 2>&1; echo $$? > $(CHECKS)/signoff_release_1_3.status; }; } & \
	wait
	tail -n 3 $(CHECKS)/signoff_flow.log $(CHECKS)/signoff_release_1_6.log $(CHECKS)/signoff_release_1_5.log \
	  $(CHECKS)/signoff_release_1_3.log $(CHECKS)/signoff_release_1_2.log
	sha256sum $(RELEASE_1_2_WORK)/final/furling_lwc.def $(RELEASE_1_2_WORK)/eco/final/furling_lwc.def \
	  $(R13_FINAL)/furling_lwc.def $(R14_FINAL)/furling_lwc.def $(R15_FINAL)/furling_lwc.def $(R16_FINAL)/furling_lwc.def \
	  $(FINAL)/furling_lwc.def | tee $(CHECKS)/signoff_defs.txt
	@sed 's/ .*//' $(CHECKS)/signoff_defs.txt | head -6 | paste -sd' ' | grep -q '^$(RELEASE_DEFS)$$'; \
	  echo $$? > $(CHECKS)/signoff_defs.status; \
	  test "$$(cat $(CHECKS)/signoff_defs.status)" = 0 && echo "releases 1.1 to 1.6 rebuilt byte for byte" \
	  || echo "releases 1.1 to 1.6: a final DEF differs from its release"
	signoff run -j 8 signoff/furling_lwc.toml --record; echo $$? > $(CHECKS)/signoff_run.status
	$(MAKE) --no-print-directory check_own; echo $$? > $(CHECKS)/signoff_own.status
	@failed=""; \
	for step in flow release_1_6 release_1_5 release_1_3 release_1_2 defs run own; do \
	  test "$$(cat $(CHECKS)/signoff_$$step.status)" = 0 || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "signoff failed:$$failed"; exit 1; }

# final DEFs of releases 1.1 to 1.4 as signed off ("Sign-off 9"), of release 1.5 ("Sign-off 10") and of
# release 1.6 ("Sign-off 11")
RELEASE_DEFS = dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445 \
  8a97cfa30587aa6e9d4a47dd25a8d99ced024fb8dd432d9e2e64cad7c6a6b894 \
  218bf34c3bc86f30593cce1ad10a6c4129e1964fdb1de07600b02f13718c7293 \
  22a64e3bbf13ecc6a555c5d06ae881f46f726329d9db99df161b7730e9d04afe \
  2795d7fea03b04f45b519815f263d37189625fd2d1495dab3c31df3bdd0c62a3 \
  13c06dc9f9cc8ae7a8d5ba77daac6ccc80f067704975c8181207c9f8c147c07a
