# functional ECO: registers whose next state differs between the old and new netlists
# eqcheck pairs the registers by name, so the old netlist gets a stub flop for every new register.
# One sweep over the points (search: points) decides every point, with exit 2 and the count of
# points that differ. Its list of those points is drawn by threads against a time budget and can
# come out short (48 of 53 at one thread and in one run under load), so sweeps are repeated, up to
# ECO_PROOF_ATTEMPTS, until the union of their lists holds every point that the verdict counts.
# Exit 0 means no change.
ECO_PROOF_ATTEMPTS ?= 6

define eco_changed_points
	rm -rf $(ECO_WORK)/proof
	mkdir -p $(ECO_WORK)/proof/inputs
	python3 flow/eco_functional_cones.py stubs --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
	  $(addprefix --lef ,$(ECO_LEFS)) --out $(ECO_WORK)/proof/inputs/old.v
	cp $(ECO_NEW_NETLIST) $(ECO_WORK)/proof/inputs/new.v
	libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBS)); \
	  sed "s|@LIBERTY@|$${libraries%, }|" tools/eco_job.yaml > $(ECO_WORK)/proof/job.yaml
	complete=0; reports=""; \
	for attempt in $$(seq $(ECO_PROOF_ATTEMPTS)); do \
	  (cd "$$(realpath $(ECO_WORK)/proof)" && timeout 2000 eqcheck --config job.yaml > run.log 2>&1); \
	  status=$$?; grep -h 'Verdict' $(ECO_WORK)/proof/run.log | tail -1; \
	  test $$status -eq 0 -o $$status -eq 2 || { echo "the equivalence check ended with exit $$status"; exit 1; }; \
	  mv $(ECO_WORK)/proof/report.json $(ECO_WORK)/proof/report_$$attempt.json; \
	  reports="$$reports $(ECO_WORK)/proof/report_$$attempt.json"; \
	  python3 tools/eco_points.py $(ECO_WORK)/proof/inputs/old.v $@.new $$reports; status=$$?; \
	  if [ $$status -eq 0 ]; then complete=1; break; fi; \
	  test $$status -eq 3 || exit 1; \
	done; \
	test $$complete -eq 1 || { echo "the differing points were not all listed in $(ECO_PROOF_ATTEMPTS) sweeps"; exit 1; }
	mv $@.new $@
	echo "$$(wc -l < $@) points differ"
endef
