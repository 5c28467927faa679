# global route
# The repair on global routes runs in the post hook, so that hold repair takes the same
# options as in the other stages. The guides are written again after it.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl

# clock tree routed ahead of the signals, from release 1.3
ifeq ($(FLOW_CLOCK_ROUTE),1)
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/clock_route.tcl
endif
