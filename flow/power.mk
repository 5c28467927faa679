# workload power of a stage's database at TT
# The netlist of the database runs the bench's workload without delays, and its dump gives the
# activity of every net. make power_estimate POWER_DATABASE=.../3_place.odb judges a placement.

POWER_DATABASE ?= $(RELEASE_RESULTS)/6_final.odb
POWER_SPEF     ?= $(wildcard $(basename $(POWER_DATABASE)).spef)
POWER_DIR      ?= build/power/$(basename $(notdir $(POWER_DATABASE)))
POWER_PLATFORM  = $(FLOW_HOME)/platforms/asap7
POWER_LIBS      = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
  $(POWER_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
POWER_BENCH     = model/furling_lwc_model.sv tb/furling_lwc_tb.sv flow/power_workload.sv
POWER_RUN       = +test=workload +period_ns=$(shell jq -r '.clocks[0].period_ns' design.json)

# sign-off counts each SRAM at the configuration's macro power on top of its Liberty
POWER_MACRO_MW ?= $(shell sed -n 's/^macro_mw = { fakeregfile_64x64 = \([0-9.]*\) }/\1/p' signoff/furling_lwc.limits.toml)

# clock network of a stage that has no tree yet
# The energy per clock pin transition is release 1.0's tree buffers, clock gates and clock logic
# (16.75 mW) over the transitions at the clock pins below the tree (30,831 G per second) on the
# workload. The slew is the mean at those pins there, in ps.
POWER_TREE_FJ    ?= 0.543
POWER_CLOCK_SLEW ?= 16

.PHONY: power_estimate
power_estimate:
	@test -f $(POWER_DATABASE) || { echo "no database $(POWER_DATABASE)"; exit 1; }
	@test -n "$(POWER_MACRO_MW)" || { echo "no macro power in signoff/furling_lwc.limits.toml"; exit 1; }
	mkdir -p $(POWER_DIR)
	POWER_DATABASE=$(abspath $(POWER_DATABASE)) POWER_NETLIST=$(abspath $(POWER_DIR))/netlist.v \
	  $(LAYOUT_SHELL) flow/power_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 || { tail $(POWER_DIR)/netlist.log; exit 1; }
	@# the cell models cover the RVT cells alone, and the other flavours have the same function
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(POWER_DIR)/netlist.v > $(POWER_DIR)/netlist_rvt.v
	timeout 900 $(SIM_GATES) -v models/fakeregfile_64x64.v $(POWER_DIR)/netlist_rvt.v $(POWER_BENCH) \
	  --top power_workload $(POWER_RUN) +power_vcd=$(POWER_DIR)/workload.vcd > $(POWER_DIR)/workload.log 2>&1 \
	  || { tail $(POWER_DIR)/workload.log; exit 1; }
	test "$$(tail -n 1 $(POWER_DIR)/workload.log)" = "BENCH PASS"
	POWER_DATABASE=$(abspath $(POWER_DATABASE)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
	  POWER_VCD=$(abspath $(POWER_DIR))/workload.vcd POWER_SCOPE=power_workload/bench/dut \
	  POWER_LIBS="$(POWER_LIBS)" POWER_MACRO_MW=$(POWER_MACRO_MW) POWER_TREE_FJ=$(POWER_TREE_FJ) POWER_CLOCK_SLEW=$(POWER_CLOCK_SLEW) \
	  POWER_OUT=$(abspath $(POWER_DIR)) RCX_RULES=$(POWER_PLATFORM)/rcx_patterns.rules \
	  SET_RC_TCL=$(POWER_PLATFORM)/setRC.tcl \
	  $(LAYOUT_SHELL) flow/power_estimate.tcl > $(POWER_DIR)/estimate.log 2>&1 || { tail $(POWER_DIR)/estimate.log; exit 1; }
	grep -q '^total: ' $(POWER_DIR)/report.txt
	sed -n '1,/^by unit/p' $(POWER_DIR)/report.txt
	rm $(POWER_DIR)/workload.vcd $(POWER_DIR)/netlist_rvt.v
