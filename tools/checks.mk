# Tool commands of the project's own checks.

# a netlist with the kit's cell models and no timing:
# $(call SIM_GATE,FILE_LIST,CELL_MODELS,TOP)
SIM_GATE = $(SIM) -f $(1) $(addprefix -v ,$(2)) -nospecify --timescale 1ns/1ps --top $(3) --seed 1

# a Tcl check in the layout tool, on at most four threads
PNR_CHECK_RUN = $(PNR) -threads 4 -no_init -exit
