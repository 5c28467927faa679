# final report
# The stock report reads the extracted SPEF once for both corners. Reading it again for
# each corner gives hold at the fast corner as sign-off reads it.
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
