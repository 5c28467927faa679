SYNTH_DIR ?= build/synth
SYNTH_RTL ?= rtl
SYNTH_SDC ?= constraints/furling_lwc_full.sdc
SYNTH_SOURCES = $(wildcard $(SYNTH_RTL)/*.v) $(wildcard constraints/*.sdc) $(filter-out $(wildcard constraints/*.sdc),$(SYNTH_SDC)) \
  tools/synth.tcl

.PHONY: synth synth-units

synth: $(SYNTH_DIR)/furling_lwc.v

# The netlist is remade only when the checksum of its sources changes, since a fresh
# checkout dates every source file anew.
$(SYNTH_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_SOURCES) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/furling_lwc.v: $(SYNTH_DIR)/sources.sha256
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_RTL_DIR=$(abspath $(SYNTH_RTL)) SYNTH_SDC=$(abspath $(SYNTH_SDC)) gatesyn tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)|FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# cell counts by unit, from a run that keeps the top-level units apart
synth-units: $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_DIR)/units
	gatesyn tools/synth.tcl $(SYNTH_DIR)/units units > $(SYNTH_DIR)/units/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/units/synth.log; exit 1)
