# nets across the centre line and the lockstep enable's reach
# Both databases are only read. To measure another build, point the databases at it and keep
# FLOW_WORK, where the logs and CENTRE_LINE_DIR go, at a folder of your own.
CENTRE_LINE_GRT     ?= $(FLOW_RESULTS)/5_1_grt.odb
CENTRE_LINE_ROUTED  ?= $(FLOW_RESULTS)/6_final.odb
CENTRE_LINE_DIR     ?= $(FLOW_WORK)/centre_line
CENTRE_LINE_THREADS ?= 4
centre_line_reports  = $(subst /results/,/reports/,$(dir $(CENTRE_LINE_GRT)))
centre_line_grt_log  = $(subst /results/,/logs/,$(dir $(CENTRE_LINE_GRT)))5_1_grt.log

# $(call centre_line_read,DATABASE,SOURCE,STEM,FOLDER)
centre_line_read = CENTRE_LINE_DATABASE=$(abspath $(1)) CENTRE_LINE_SOURCE=$(2) CENTRE_LINE_STEM=$(3) \
  CENTRE_LINE_DIR=$(abspath $(4)) $(ORFS_RUN) NUM_CORES=$(CENTRE_LINE_THREADS) \
  RUN_SCRIPT=$(abspath flow/centre_line.tcl) RUN_LOG_NAME_STEM=centre_line_$(3)

.PHONY: centre_line centre_line_fails

centre_line:
	rm -rf $(CENTRE_LINE_DIR)
	mkdir -p $(CENTRE_LINE_DIR)
	$(call centre_line_read,$(CENTRE_LINE_GRT),guides,grt,$(CENTRE_LINE_DIR)) > $(CENTRE_LINE_DIR)/grt.log 2>&1 \
	  || { tail -3 $(CENTRE_LINE_DIR)/grt.log; exit 1; }
	$(call centre_line_read,$(CENTRE_LINE_ROUTED),wires,route,$(CENTRE_LINE_DIR)) > $(CENTRE_LINE_DIR)/route.log 2>&1 \
	  || { tail -3 $(CENTRE_LINE_DIR)/route.log; exit 1; }
	python3 flow/centre_line.py --dir $(CENTRE_LINE_DIR) --reports $(centre_line_reports) --grt-log $(centre_line_grt_log)

# a database that does not exist, the placement's, which has no global route (from release 1.7 the tree
# stage keeps the guides of the closure's own global route), and the global
# route's read for wires, where only the clock and scan enable trees are routed
centre_line_fails:
	rm -rf $(CENTRE_LINE_DIR)/cases
	mkdir -p $(CENTRE_LINE_DIR)/cases
	! $(call centre_line_read,$(CENTRE_LINE_DIR)/cases/missing.odb,guides,missing,$(CENTRE_LINE_DIR)/cases) \
	  > $(CENTRE_LINE_DIR)/cases/missing.log 2>&1
	grep 'centre line: cannot read .*missing.odb' $(CENTRE_LINE_DIR)/cases/missing.log
	! $(call centre_line_read,$(dir $(CENTRE_LINE_GRT))3_place.odb,guides,unrouted,$(CENTRE_LINE_DIR)/cases) \
	  > $(CENTRE_LINE_DIR)/cases/unrouted.log 2>&1
	grep 'centre line: .*3_place.odb has no global route' $(CENTRE_LINE_DIR)/cases/unrouted.log
	! $(call centre_line_read,$(CENTRE_LINE_GRT),wires,trees,$(CENTRE_LINE_DIR)/cases) \
	  > $(CENTRE_LINE_DIR)/cases/trees.log 2>&1
	grep 'centre line: no net of class broadcast, selects, repair buffers, control crosses' $(CENTRE_LINE_DIR)/cases/trees.log
