# metal-only ECO of release 1.4: the router's own layer setting for the nets that the stage routes
export FLOW_METAL_ROUTE_HOOK = $(abspath tools/metal_route_hook.tcl)
