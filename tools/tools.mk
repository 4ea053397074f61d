# Tools behind each step. The rest of the project reaches them only through
# these variables.

export FLOW_HOME ?= /opt/orfs/flow

# synthesis
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_NETLIST = build/synth/dunker_rm.v
SYNTH_STAGES = build/synth/stages

# layout, with the OpenROAD flow scripts
PNR ?= laypnr
# The router's hold repair also pads ends that meet the margin narrowly: one end under the margin
# on the routed database took 1,279 buffers. It adds delay only where an end misses the margin.
export HOLD_REPAIR_OPTIONS ?= -hold_missed_only
PNR_EXE = $(shell command -v $(PNR))
PNR_RUN = $(PNR) -no_init -exit

# simulation; the RTL instantiates a few kit cells, read from the kit
SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SIM_KIT_MODELS = $(foreach file,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(file).v)
# a unit bench: $(call SIM_UNIT,FILE_LIST,TOP,SEED); SIM_FLAVOR_MODELS names the models of the other
# flavors' cells that the RTL instantiates
SIM_UNIT = $(SIM) -f $(1) $(addprefix -v ,$(SIM_KIT_MODELS) $(SIM_FLAVOR_MODELS)) -nospecify --timescale 1ns/1ps \
  --top $(2) --seed $(3)
# appended to a run that goes side by side with others, to hold it to N threads: $(call SIM_THREADS,N)
SIM_THREADS = --threads $(1) --build-threads $(1)

# pictures and reports that read DEF
OPENROAD ?= openroad

# equivalence
EQUIV ?= eqcheck
EQUIV_SYNTH = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh synth
EQUIV_LAYOUT = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh layout
# the synthesized netlist against an earlier release's sources: $(EQUIV_RELEASE) RTL_FOLDER LABEL
EQUIV_RELEASE = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh release

# every command the flow and the checks call
TOOL_COMMANDS = $(SYNTH) $(PNR) $(firstword $(SIM)) $(EQUIV) $(OPENROAD) verilator signoff
.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "tools: $(TOOL_COMMANDS) found"

# the ECO's changed logic, mapped onto the spare cells' masters: $(ECO_MAP_RUN) SOURCE SDC FOLDER MASTERS..
ECO_MAP_RUN = $(SYNTH) tools/eco_map.tcl
