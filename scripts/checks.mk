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

LAYOUT_DATABASE  = $(call newest,$(wildcard $(addprefix $(LAYOUT_STAGES)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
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
SCAN_CHAINS   = $(FLOW_WORK)/scan_chains.txt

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

CLOCK_LAYOUT = $(firstword $(wildcard $(FLOW_WORK)/final/furling_lwc.def $(LAYOUT_STAGES)/4_cts.odb))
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

.PHONY: port_buffers port_buffers_fails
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

# all own checks

OWN_CHECKS = xcheck slvt_share bench_assert bench_mutations gate_duty gate_enables scan_sim clock_report equivalence drop_straps \
  check_floorplan port_buffers port_buffers_fails centre_line check_scan_enable check_scan_enable_fails \
  check_clock_feed check_clock_feed_fails

check_own:
	@mkdir -p $(CHECKS); \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then result=pass; else result=FAIL; failed="$$failed $$check"; fi; \
	  printf '%-14s %-5s %5d s\n' $$check $$result $$(( $$(date +%s) - start )); \
	done; \
	test -z "$$failed" || { echo "failed:$$failed (logs in $(CHECKS))"; exit 1; }

# the release laid out to GDS, the whole sign-off run on it, the extra bench in sign-off's bench check, then
# the own checks
# The target shares its name with the signoff/ folder and the command, so it must stay phony. Each step
# leaves its status, so that a dry run starts no sign-off.
signoff:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/signoff_*.status
	$(MAKE) --no-print-directory flow > $(CHECKS)/signoff_flow.log 2>&1; echo $$? > $(CHECKS)/signoff_flow.status
	tail -n 3 $(CHECKS)/signoff_flow.log
	sha256sum $(FINAL)/furling_lwc.def | tee $(CHECKS)/signoff_defs.txt
	signoff run -j 8 signoff/furling_lwc.toml --record; echo $$? > $(CHECKS)/signoff_run.status
	$(MAKE) --no-print-directory bench_extra; echo $$? > $(CHECKS)/signoff_extra.status
	$(MAKE) --no-print-directory check_own; echo $$? > $(CHECKS)/signoff_own.status
	@failed=""; \
	for step in flow run extra own; do \
	  test "$$(cat $(CHECKS)/signoff_$$step.status)" = 0 || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "signoff failed:$$failed"; exit 1; }
