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
PNR_EXE = $(shell command -v $(PNR))
PNR_RUN = $(PNR) -no_init -exit

# simulation
SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate

# equivalence
EQUIV ?= eqcheck
EQUIV_SYNTH = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh synth
EQUIV_LAYOUT = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh layout
