# functional ECO: registers whose next state differs between the old and new netlists
# eqcheck pairs the registers by name, so the old netlist gets a stub flop for every new register.
# One sweep over the points (search: points) decides every point and lists those that differ,
# with exit 2 and the count of points left undecided, which must be 0. Exit 0 means no change.
define eco_changed_points
	rm -rf $(ECO_WORK)/proof
	mkdir -p $(ECO_WORK)/proof/inputs
	python3 flow/eco_functional_cones.py stubs --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
	  $(addprefix --lef ,$(ECO_LEFS)) --out $(ECO_WORK)/proof/inputs/old.v
	cp $(ECO_NEW_NETLIST) $(ECO_WORK)/proof/inputs/new.v
	libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBS)); \
	  sed "s|@LIBERTY@|$${libraries%, }|" tools/eco_job.yaml > $(ECO_WORK)/proof/job.yaml
	(cd "$$(realpath $(ECO_WORK)/proof)" && timeout 2000 eqcheck --config job.yaml > run.log 2>&1); \
	  status=$$?; grep -h 'Verdict' $(ECO_WORK)/proof/run.log | tail -1; \
	  test $$status -eq 0 -o $$status -eq 2 || { echo "the equivalence check ended with exit $$status"; exit 1; }
	jq -e '.verdict == "EQUIVALENT" or ((.why | test(" 0 are not decided")) and (.diagnosis.failing | length) == .diagnosis.failing_found)' \
	  $(ECO_WORK)/proof/report.json > /dev/null || { echo "some points are left undecided or unlisted"; exit 1; }
	jq -r '(.diagnosis.failing // [])[].candidate | sub(":(?<kind>[a-z]+)$$"; " \(.kind)")' \
	  $(ECO_WORK)/proof/report.json > $@.new
	mv $@.new $@
	echo "$$(wc -l < $@) points differ"
endef
