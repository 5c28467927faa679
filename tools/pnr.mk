# place and route: laypnr runs the stock flow's steps and the project's hooks
PNR          ?= laypnr
PNR_EXE      := $(shell command -v $(PNR))
PNR_THREADS  ?= 8
export FLOW_HOME ?= /opt/orfs/flow
PICTURE_EXE  := $(shell command -v openroad)
IMAGE_SHRINK ?= magick

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(abspath $(FLOW_RESULTS))/1_1_yosys_canonicalize.rtlil \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

ORFS_RUN = $(ORFS) run
ORFS_PICTURE = $(ORFS) run OPENROAD_EXE=$(PICTURE_EXE)

# options of the router's own
# Its hold repair keeps padding ends that already meet the hold margin unless told otherwise,
# which added about 1,250 buffers in the routed repair alone. Its tree builder takes the skew
# limit and builds latencies set on clock pins as skew. Left to itself it also copies gates of
# the clock network: the core test mux into 2 and the ring test mux into 21, which split each
# root; kept whole, the tree stage gave 345 fewer hold buffers and 3.5 ps more core setup.
export FLOW_HOLD_REPAIR_ARGS = -hold_missed_only
export FLOW_CTS_TOOL_ARGS    = -max_skew 45 -latency_as_skew -no_gate_clones

# timing models
# The router's timer takes inputs of one gate on one net as switching together by default.
export FLOW_MODEL_HOOK       = tools/model_hook.tcl
