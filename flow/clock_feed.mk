# clock cells against the grid's stripes
# The check reads a database or a DEF and fails unless every cell that drives a clock net stands
# within the flow's feed reach of its row segment's outermost M5 stripes. It never names the
# layout as a prerequisite, so that it cannot start the flow.

CLOCK_FEED_LAYOUT ?= $(FINAL)/furling_lwc.def
CLOCK_FEED_REPORT ?= $(CHECKS)/clock_feed.txt
CLOCK_FEED_CASES  ?= $(CHECKS)/cases/clock_feed
CLOCK_FEED_SHELL   = CLOCK_FEED_LEFS="$(SCAN_ENABLE_LEFS)" CLOCK_FEED_REACH=$(FLOW_CLOCK_FEED_REACH) $(LAYOUT_SHELL)

.PHONY: check_clock_feed check_clock_feed_fails

check_clock_feed:
	test -s $(CLOCK_FEED_LAYOUT)
	mkdir -p $(dir $(CLOCK_FEED_REPORT))
	CLOCK_FEED_LAYOUT=$(abspath $(CLOCK_FEED_LAYOUT)) CLOCK_FEED_REPORT=$(abspath $(CLOCK_FEED_REPORT)) \
	  $(CLOCK_FEED_SHELL) scripts/check_clock_feed.tcl

# one leaf buffer moved to the end of its row segment
check_clock_feed_fails:
	test -s $(CLOCK_FEED_LAYOUT)
	mkdir -p $(CLOCK_FEED_CASES)
	! CLOCK_FEED_LAYOUT=$(abspath $(CLOCK_FEED_LAYOUT)) CLOCK_FEED_REPORT=$(abspath $(CLOCK_FEED_CASES))/clock_cell_at_end.txt \
	  CLOCK_FEED_EXTRA=$(abspath tests/cases/clock_cell_at_end.tcl) $(CLOCK_FEED_SHELL) scripts/check_clock_feed.tcl \
	  > $(CLOCK_FEED_CASES)/clock_cell_at_end.log 2>&1
	grep -E '^(case|clock feed)' $(CLOCK_FEED_CASES)/clock_cell_at_end.log
	grep -qE '^clock feed: [0-9]+ cells drive a clock net, 1 over the reach' $(CLOCK_FEED_CASES)/clock_cell_at_end.txt
