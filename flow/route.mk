# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
