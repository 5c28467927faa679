# simulation: Poppy, four states, from unknown
SIM         ?= poppy
SIM_THREADS ?= 4

# RTL and bench with assertions active
SIM_RTL = $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps

# gate netlists without timing, on the platform's cell models
SIM_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SIM_GATES = $(SIM_RTL) -nospecify $(addprefix -v ,$(SIM_CELL_MODELS))
