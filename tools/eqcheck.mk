# equivalence: eqcheck proves a netlist of the layout equal to the RTL, from gatesyn's reference and stages
EQUIVALENCE_DIR  ?= build/checks/equivalence
SYNTH_DIR        ?= build/synth
EQUIVALENCE_LIBS  = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: equivalence_proof

# The tool refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder with a copy of every input one folder below. With four clocks the control rule is off, so
# glitches and clock-domain crossings are left to the crossings check of sign-off.
equivalence_proof:
	test -d $(SYNTH_DIR)/stages && test -s $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	gatesyn ref --top furling_lwc $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/ref.v $(DESIGN_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBS)); \
	  sed "s|@LIBERTY@|$${libraries%, }|" tools/eqcheck_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	(cd "$$(realpath $(EQUIVALENCE_DIR))" && timeout 4000 eqcheck --config job.yaml > run.log 2>&1); \
	  status=$$?; \
	  grep -h 'Verdict' $(EQUIVALENCE_DIR)/run.log | tail -1; \
	  case $$status in \
	    0) echo "netlist equal to the RTL" ;; \
	    1) echo "netlist differs from the RTL" ;; \
	    *) echo "no answer, exit $$status" ;; \
	  esac | tee $(EQUIVALENCE_DIR)/summary.txt; \
	  echo "control_rule off: glitches and clock-domain crossings are not checked here" | tee -a $(EQUIVALENCE_DIR)/summary.txt; \
	  exit $$status
