# global route
# The repair on global routes runs in the post hook, so that hold repair takes the same
# options as in the other stages. The guides are written again after it.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl
