# static drop with the SRAMs at their workload power
# The bench's workload runs on the final netlist without delays, and the drop analysis of the open
# timer takes each cell's power from that activity at TT. make drop_view_power counts each SRAM at
# its Liberty's workload power plus the configuration's macro power, as the power check does, and
# again at the configuration's figure alone beside sign-off's drop. It fails where the first case
# drops more than sign-off's limit on either rail. make drop_grid_trial repeats the first case on a
# scratch grid whose M7 straps stand at DROP_M7_PITCH and DROP_M7_OFFSET.

DROP_WORK      ?= build/drop
DROP_LAYOUT    ?= $(RELEASE_RESULTS)
DROP_PLATFORM   = $(FLOW_HOME)/platforms/asap7
DROP_LEFS       = $(DROP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(DROP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(DROP_PLATFORM)/lef/fakeregfile_64x64.lef
DROP_LIBS       = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(DROP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
  $(DROP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
DROP_MACRO_MW  ?= $(shell sed -n 's/^macro_mw = { fakeregfile_64x64 = \([0-9.]*\) }/\1/p' signoff/furling_lwc.limits.toml)
DROP_VOLTS      = 0.7
DROP_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct = //p' signoff/furling_lwc.limits.toml)
DROP_M7_PITCH  ?= 5.4
DROP_M7_OFFSET ?= 2.7
DROP_MACRO_BOX  = 8.36x28
DROP_DIE        = $(FLOW_DIE_AREA)
DROP_TIMER     ?= openroad -no_init -no_splash -threads 3 -exit

drop_environment = DROP_OUT=$(abspath $(1)) DROP_LEFS="$(DROP_LEFS)" DROP_LIBS="$(DROP_LIBS)" \
  DROP_DEF=$(abspath $(DROP_LAYOUT)/6_final.def) DROP_SPEF=$(abspath $(DROP_LAYOUT)/6_final.spef) \
  DROP_SDC=$(abspath constraints/furling_lwc_full.sdc) DROP_RC=$(DROP_PLATFORM)/setRC.tcl \
  DROP_SAIF=$(abspath $(DROP_WORK)/workload_pins.saif) DROP_SAIF_SCOPE=furling_lwc_tb/dut DROP_VOLTS=$(DROP_VOLTS)

.PHONY: drop_view_power drop_grid_trial drop_straps

# workload activity of the final netlist
$(DROP_WORK)/workload_pins.saif: $(DROP_LAYOUT)/6_final.v flow/drop_activity.py
	mkdir -p $(DROP_WORK)
	@# the cell models cover the RVT cells alone, and the other flavours have the same function
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $(DROP_WORK)/netlist_rvt.v
	timeout 900 $(SIM_GATES) -v models/fakeregfile_64x64.v $(DROP_WORK)/netlist_rvt.v model/furling_lwc_model.sv \
	  tb/furling_lwc_tb.sv --top furling_lwc_tb +test=workload $(call SIM_ACTIVITY,$(DROP_WORK)/workload.saif,furling_lwc_tb.dut) \
	  > $(DROP_WORK)/workload.log 2>&1 || { tail $(DROP_WORK)/workload.log; exit 1; }
	test "$$(tail -n 1 $(DROP_WORK)/workload.log)" = "BENCH PASS"
	python3 flow/drop_activity.py $(DROP_WORK)/workload.saif $< $@ furling_lwc_tb/dut
	rm $(DROP_WORK)/netlist_rvt.v

drop_view_power: $(DROP_WORK)/workload_pins.saif
	@test -n "$(DROP_MACRO_MW)" || { echo "no macro power in signoff/furling_lwc.limits.toml"; exit 1; }
	$(call drop_environment,$(DROP_WORK)/view_power) \
	  DROP_CASES="view view $(DROP_MACRO_MW) FULL calibration fixed $(DROP_MACRO_MW) FULL" \
	  $(DROP_TIMER) flow/drop_grid.tcl > $(DROP_WORK)/view_power.log 2>&1 || { tail $(DROP_WORK)/view_power.log; exit 1; }
	test $$(grep -c '^drop ' $(DROP_WORK)/view_power.log) -eq 4
	grep '^drop ' $(DROP_WORK)/view_power.log
	python3 flow/drop_map.py $(DROP_WORK)/view_power/view/VDD.voltage.csv $(DROP_VOLTS) 20 \
	  $(word 3,$(DROP_DIE)) $(word 4,$(DROP_DIE)) $(DROP_WORK)/view_power/vdd_map.png $(DROP_WORK)/view_power/macros.tsv $(DROP_MACRO_BOX)
	@test -n "$(DROP_LIMIT_PCT)" || { echo "no ir_drop_pct in signoff/furling_lwc.limits.toml"; exit 1; }
	awk -F '\t' -v limit=$(DROP_LIMIT_PCT) 'NR > 1 && $$1 == "view" && $$5 > limit { print "drop view " $$2 " over " limit "%"; over = 1 } \
	  END { exit over }' $(DROP_WORK)/view_power/drop.tsv

# M7 straps over each SRAM column
drop_straps: $(DROP_LAYOUT)/6_final.def flow/drop_straps.py
	mkdir -p $(DROP_WORK)
	python3 flow/drop_straps.py $< fakeregfile_64x64 $(DROP_MACRO_BOX) $(DROP_WORK)/straps.tsv

# The layout's own grid is rebuilt in a first session, with the M7 settings of this call, to show
# what the rebuild alone moves. The trial grid differs only in the M7 pitch and offset.
drop_grid_trial: $(DROP_WORK)/workload_pins.saif
	mkdir -p $(DROP_WORK)/grid_trial
	test "$(DROP_M7_PITCH) $(DROP_M7_OFFSET)" != "$(FLOW_M7_PITCH) $(FLOW_M7_OFFSET)"
	for grid in "rebuilt $(FLOW_M7_PITCH) $(FLOW_M7_OFFSET)" "trial $(DROP_M7_PITCH) $(DROP_M7_OFFSET)"; do \
	  set -- $$grid; \
	  $(call drop_environment,$(DROP_WORK)/grid_trial/$$1) DROP_PDN=$(abspath flow/pdn.tcl) \
	    FLOW_M7_PITCH=$$2 FLOW_M7_OFFSET=$$3 DROP_CASES="view view $(DROP_MACRO_MW) FULL" \
	    $(DROP_TIMER) flow/drop_grid.tcl > $(DROP_WORK)/grid_trial/$$1.log 2>&1 || { tail $(DROP_WORK)/grid_trial/$$1.log; exit 1; }; \
	  test $$(grep -c '^drop ' $(DROP_WORK)/grid_trial/$$1.log) -eq 2 || exit 1; \
	  grep '^drop ' $(DROP_WORK)/grid_trial/$$1.log; \
	done
